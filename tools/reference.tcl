# usage: gatesyn tools/reference.tcl LEVEL FOLDER RTL_FILES...
lassign $argv level folder
set rtl_files [lrange $argv 2 end]

source flow/platform.tcl
source flow/macro_views.tcl
set_thread_count $::env(THREADS)

# the same libraries and black boxes as synthesis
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
set libraries [concat [cell_libs SS] $macro_libs]
foreach lib $libraries { read_liberty $lib }

# reference without the scan outputs, which the RTL ties off and the flow stitches
read_rtl -top $level {*}$boxes {*}$rtl_files
remove_ports scan_out
write_reference -findings $folder/in/findings.txt $folder/in/ref.v

# every clock of both modes
set clocks {}
foreach mode {func shift} {
    read_sdc -read_dir /opt/signoff constraints/${level}_$mode.sdc
    foreach clock [get_clocks *] {
        foreach port [get_property $clock sources] { lappend clocks [get_full_name $port] }
    }
}
set clocks [lsort -unique $clocks]

# Values that the RTL leaves open (x, undriven, full_case, parallel_case) may take any
# value in the netlist, so the golden's x is then a don't-care.
set golden_x free
set channel [open $folder/in/findings.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) } $line -> kind] && $kind in {x undriven full_case parallel_case}} {
        set golden_x dont_care
        puts "open value in the RTL: $line"
    }
}
close $channel

# job file from the template
proc quoted {items} { join [lmap item $items { format '%s' $item }] {, } }

set channel [open tools/equivalence.yaml]
set job [string map [list \
    @LEVEL@ $level \
    @LIBRARIES@ [quoted $libraries] \
    @GOLDEN_X@ $golden_x \
    @CLOCKS@ [quoted $clocks] \
    @THREADS@ $::env(THREADS)] [read $channel]]
close $channel
set channel [open $folder/job.yaml w]
puts -nonewline $channel $job
close $channel
puts "clocks: $clocks, golden_x: $golden_x"
