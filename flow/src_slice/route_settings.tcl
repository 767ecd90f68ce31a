# port buffers
set output_buffer BUFx4_ASAP7_75t_R

# clock tree
set clock_skew 20

# Flat timing reads hold inside a block a few ps worse than the block alone, so the slice
# keeps that much in hand.
set hold_margin 6

# global route
# M5 and M6 keep nearly all their tracks: over the SRAMs they alone carry the buses that
# cross the inner column.
set routing_adjustment {M2-M3 0.25 M4 0.15 M5-M6 0.05}

# detailed route: a run that has not closed in this many seconds is stopped
set route_time_limit 3600

# ECO on the routed layout: slew and load limits are met with this much in hand (percent)
set eco_slew_margin 5
