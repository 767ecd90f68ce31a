# floorplan
# The slices stand in two rows on both sides of the spine, west ones as drawn and east ones
# mirrored, so that every slice's pin edge faces the spine. The notch under the spine holds
# the channel scheduler: it is as wide as the spine and an eighth of the die's height deep.
set slice_master src_slice
set spine_width 150.12
set row_channel 5.4
set notch_share 0.125
set core_margin 1.08
set slice_halo {1.08 1.08}
# Slices stand on the common pitch of the M4 and M6 tracks (0.048 and 0.064 um): their pins
# lie on the slice's own tracks, and the router reaches an M4 pin only on a track of the top.
set track_pitch 0.192
set row_height 0.27

# pins: mesh, install, demand, ring, clock and test on the north edge over the spine, and
# the scheduler's returns and requests on the notch's north edge, west to east
set pin_layers {M3 M5 M7}
set pin_length 0.2

# The router counts the area outside the notched outline as an obstruction, so a pin that
# touches the notch edge is a short and an end-of-line fault against it. Notch pins stand
# this far inside the edge, and the scheduler's wires enter the block by as much.
set notch_pin_setback 0.075
set north_pin_order {
    mesh2_* mesh0_*
    ins_* dmd_*
    clk ring_clk scan_clk rst_n ring_rst_n scan_mode scan_en scan_in* scan_out*
    ring_in* ring_out*
    mesh1_* mesh3_*
}
set notch_pin_order {
    ret0_* req0_* ret1_* req1_* ret2_* req2_* ret3_* req3_*
}

# taps
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top M9

# power grid: M1 and M2 rails, M5 and M6 straps in the spine, M7 straps over everything
# (they meet the slices' M6 pins), then the M8 and M9 mesh
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513}

# The spine draws about 1 W/mm2. M7 and M8 straps every 10.8 um keep each strap's share of
# current small. The M7 offset puts a strap pair just inside each spine edge, and the M8
# offset puts one 2 um above the notch, where a coarser mesh left 40 um of spine without M8.
set m7_straps {-width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.82}
set m8_straps {-width 1.6 -spacing 1.0 -pitch 10.8 -offset 8.72}
set m9_straps {-width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.0}

# placement
set placement_density 0.68

# scan chains
set scan_strip 5.4
