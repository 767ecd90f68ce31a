# Static IR drop of the routed top with the slices' power, in the layout tool's own solver,
# against the top's share of the drop.
#
# The sign-off command's ir check hands each slice's whole power to its solver as one
# instance, and that solver draws it at the middle of each of the slice's supply pins, about
# 7 mA a point (runs/2026-12-22-whole-pair.rst). Inside the slice the cells draw that current
# all along each M6 pin, through the slice's M5 straps every 5.4 um. The layout tool's solver
# spreads an instance's current over the grid nodes on its supply pins: cutting the pins into
# pieces of 5.4 um left its voltages the same to the bit. This check stands in for the
# sign-off's figure at the top while that figure is open.
#
# Inputs: the top's routed DEF, the slice's abstract, the per-instance power of the top's
# sign-off run (power/instances.tsv), and the slice's power from the slice's own run. The
# resistances are the platform's per-micron values at each layer's minimum width and its
# per-cut values for the vias, with M8 and M9 from the extraction rules as in the flow. The
# nets are fed over their pins, which are the top's M9 straps.
#
# Environment: OUT (a folder of its own), TOP_RUN and SLICE_RUN (sign-off run folders), and
# POWER_SCALE (default 1), which scales every instance's power, for a bad input. Prints one
# line a rail and a verdict line, and exits 1 on a miss; a missing input or figure fails.

source flow/platform.tcl

proc fail {message} {
    puts "ir_spread FAIL: $message"
    exit 1
}

foreach name {OUT TOP_RUN SLICE_RUN} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : 1}]
set out $::env(OUT)
set top_run $::env(TOP_RUN)
set slice_run $::env(SLICE_RUN)
file mkdir $out

proc read_file {path} {
    if {[catch {open $path} channel]} { fail "cannot read $path" }
    set text [read $channel]
    close $channel
    return $text
}

# the top's share of the drop, from the specification's limits
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read_file signoff/jujube_src.limits.toml] -> limit]} {
    fail "signoff/jujube_src.limits.toml gives no ir_drop_pct"
}

# the slice's power on the workload, from its own run
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} [read_file $slice_run/report.json] -> slice_mw]} {
    fail "$slice_run/report.json gives no power_mw"
}

# the top's run must have judged the routed top that is read here
if {![regexp {"build/jujube_src/10_finish.def":\s*"([0-9a-f]+)"} [read_file $top_run/report.json] -> digest]} {
    fail "$top_run/report.json names no build/jujube_src/10_finish.def"
}
if {[lindex [exec sha256sum build/jujube_src/10_finish.def] 0] ne $digest} {
    fail "$top_run was made from another build/jujube_src/10_finish.def than the current one"
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef build/src_slice/views/src_slice.lef
read_def build/jujube_src/10_finish.def
foreach lib [cell_libs TT] { read_liberty $lib }
read_liberty build/src_slice/views/src_slice_TT.lib

# resistances: ohms a square from the platform's per-micron values at the minimum width
set tech [ord::get_db_tech]
set per_micron {M8 8.4e-3 M9 8.9e-3}
set per_cut {}
foreach line [split [read_file $rc_script] \n] {
    if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name value]} { dict set per_micron $name $value }
    if {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> name value]} { dict set per_cut $name $value }
}
dict for {name value} $per_micron {
    set tech_layer [$tech findLayer $name]
    $tech_layer setResistance [expr {$value * 1000 * [ord::dbu_to_microns [$tech_layer getWidth]]}]
}
dict for {name value} $per_cut {
    set tech_layer [$tech findLayer $name]
    if {$tech_layer ne "NULL"} { $tech_layer setResistance [expr {$value * 1000}] }
}

# power of each instance from the top's sign-off run; the slices get their own run's
set block [ord::get_db_block]
set set_count 0
set total 0.0
set lines [split [read_file $top_run/power/instances.tsv] \n]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$top_run/power/instances.tsv has an unknown header"
}
set slices 0
foreach line [lrange $lines 1 end] {
    if {$line eq ""} continue
    lassign [split $line \t] name cell internal switching leakage watts
    if {$cell eq "src_slice"} {
        set watts [expr {$slice_mw / 1000.0}]
        incr slices
    }
    if {$watts == 0} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name in the routed top" }
    set watts [expr {$watts * $scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr set_count
    set total [expr {$total + $watts}]
}
if {$slices != 4} { fail "$slices slices in the power table, not 4" }
puts [format "ir_spread: %d instances draw %.1f mW, each slice %.1f mW" $set_count [expr {$total * 1000}] [expr {$slice_mw * $scale}]]

set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set failed 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
    # the worst drop of any instance, and of the slices, from the solver's voltage file
    set worst 0.0
    set worst_at ""
    set slice_worst 0.0
    set channel [open $out/$net.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set value [lindex $fields 5]
        set drop [expr {$net eq "VDD" ? $volts - $value : $value}]
        if {$drop > $worst} { set worst $drop; set worst_at [lindex $fields 0] }
        if {[string match u_slice? [lindex $fields 0]] && $drop > $slice_worst} { set slice_worst $drop }
    }
    close $channel
    if {$worst_at eq ""} { fail "$out/$net.voltage.csv holds no drop" }
    set percent [expr {100 * $worst / $volts}]
    set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "ir_spread %s %s: %.3f%% (%.1f mV) at %s, at most %s%%; at the slices %.3f%%" \
        $verdict $net $percent [expr {$worst * 1000}] $worst_at $limit [expr {100 * $slice_worst / $volts}]]
}
puts "ir_spread [expr {$failed ? "FAIL" : "PASS"}]: power scaled by $scale"
exit $failed
