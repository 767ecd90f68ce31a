# What a reader keeps of an abstract, read with the kit's technology LEF alone
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $::env(LEVEL)]
if {$master eq "NULL"} { error "$::env(LEF) holds no macro $::env(LEVEL)" }
set layers {}
foreach box [$master getObstructions] { dict incr layers [[$box getTechLayer] getName] }
set channel [open $::env(REPORT) w]
puts $channel "pins [llength [$master getMTerms]]"
puts $channel "obstructions [llength [$master getObstructions]]"
dict for {layer count} $layers { puts $channel "layer $layer $count" }
close $channel
