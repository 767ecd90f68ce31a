# {macro file} pairs of one view of the macros of one level, from the macro list alone
proc macro_list {level view} {
    set channel [open flow/macros.txt]
    set found {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line for_level macro kind file
        if {$for_level eq $level && $kind eq $view} {
            lappend found [list $macro [string map [list {$PLATFORM_DIR} $::env(PLATFORM_DIR)] $file]]
        }
    }
    close $channel
    return $found
}

proc macro_views {level view} {
    lmap entry [macro_list $level $view] { lindex $entry 1 }
}
