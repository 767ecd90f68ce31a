# usage: gatesyn tools/synthesize.tcl LEVEL SDC NETLIST RTL_FILES...
lassign $argv level sdc netlist
set rtl_files [lrange $argv 3 end]

source flow/platform.tcl
source flow/macro_views.tcl
set_thread_count $::env(THREADS)

# hardened blocks of this project stay black boxes here; their timing views come in at the floorplan
set boxes {}
set macro_libs {}
foreach line [macro_list $level lib_SS] {
    lassign $line macro file
    if {[file isdirectory flow/$macro]} {
        lappend boxes -blackbox $macro
    } else {
        lappend macro_libs $file
    }
}

# standard cells first, since the first library sets the units
foreach lib [cell_libs SS] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
source $rc_script

# registers stay as written, so the scan swap and the RTL checks can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level {*}$boxes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# inner stages beside the netlist, which guide the equivalence check and leave the netlist as it is
set stages [file join [file dirname $netlist] stages]
file delete -force $stages
synthesize -stages $stages
report_results
report_cell_usage
write_netlist $netlist
