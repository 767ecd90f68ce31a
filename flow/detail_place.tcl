source flow/common.tcl
load_stage 5_stitch

# buffers for slew, load and the scan enable's fanout, then legal sites
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max

save_stage 6_detail_place
write_def $build/6_detail_place.def
write_verilog $build/6_detail_place.v
