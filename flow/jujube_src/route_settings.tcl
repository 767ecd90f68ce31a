# port buffers
set output_buffer ""

# clock tree
set clock_skew 20
set hold_margin 0

# global route
set routing_adjustment {M2-M7 0.25}

# detailed route: a run that has not closed in this many seconds is stopped
set route_time_limit 3600

# ECO on the routed layout: slew and load limits are met with this much in hand (percent)
set eco_slew_margin 5
