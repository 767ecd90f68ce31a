source flow/platform.tcl

set level $::env(LEVEL)
set build build/$level
source flow/$level/settings.tcl

source flow/macro_views.tcl

# one corner a session: SS unless CORNER names another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
proc read_timing_libraries {} {
    global level corner
    foreach lib [cell_libs $corner] { read_liberty $lib }
    foreach lib [macro_views $level lib_$corner] { read_liberty $lib }
}

proc read_libraries {} {
    global tech_lef cell_lefs level
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef [macro_views $level lef] { read_lef $lef }
    read_timing_libraries
}

proc load_stage {stage} {
    global build rc_script dont_use
    read_timing_libraries
    read_db $build/$stage.odb
    read_sdc $::env(SDC)
    source $rc_script
    set_dont_use $dont_use
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}

proc report_stage {stage} {
    global build
    estimate_parasitics -placement
    report_design_area
    report_worst_slack -max
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
