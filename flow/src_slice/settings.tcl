# floorplan
# Eight SRAMs stand in two columns of four at the west edge; the height follows the columns
# and the width the area at the target utilization. The cell area counts the standard cells
# and taps after the scan swap, as measured with 23 streams (67,687 synthesized cells).
set sram_master fakeram7_64x256
set sram_width 33.25
set sram_height 46.8
set sram_count 8
set cell_area 10299.4
set utilization 0.63

set row_height 0.27
set site_width 0.054
set core_margin 1.08
set stack_margin 5.4
set column_gap 17.28
# SRAMs in a column stand apart by this much, the stack staying centred: the lowest pin
# (rd_out[0]) lies 0.048 um above the SRAM's edge, and the M4 obstruction of the SRAM
# below it asks 0.072 um of a wire there.
set bank_gap 0.108
set sram_halo {1.08 1.08}

proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set core_height [snap [expr {4 * $sram_height + 2 * $stack_margin}] $row_height]
set core_width [snap [expr {($cell_area + $sram_count * $sram_width * $sram_height) / $utilization / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# pins: the east edge faces the spine in every placement. The band starts 4 um above the
# depth of the top's notch, one eighth of the top's height (two slices, a channel and the margins).
set top_channel 5.4
set top_margin 1.08
set notch_depth [expr {(2 * $die_height + $top_channel + 2 * $top_margin) / 8.0}]
set pin_band [list [expr {$notch_depth + 4.0}] [expr {$die_height - 1.0}]]
set pin_layers {M4 M6}
set pin_order {
    ret_valid ret_tag* ret_poison ret_data*
    req_credit* req_valid req_chan* req_tag* req_addr*
    clk rst_n ring_clk ring_rst_n scan_mode scan_en scan_in* scan_out*
    dmd_valid dmd_addr* dmd_rsp_valid dmd_rsp_hit
    ins_valid ins_base* ins_stride* ins_length* ins_credit slice_ready
    ring_in* ring_out*
    rel_credit rel_valid rel_poison rel_dmd rel_addr* rel_data*
}

# taps
set tap_distance 25

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set supply_top M6

# power grid: M1 and M2 rails, M5 and M6 straps, pins on M6
# M6 straps stand four times as far apart as M5 ones, to leave M6 free for the buses that cross
# the inner SRAM column. At a 5.4 um M5 pitch the rails at the edges of the SRAM gaps ran up to
# 4 um to a strap, and the bank muxes there dropped 1.14% (sign-off of d57bae4); at 2.7 um no
# rail runs more than 1.5 um.
set m5_straps {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513}

# placement
set placement_density 0.68

# scan chains
set scan_strip 5.4
