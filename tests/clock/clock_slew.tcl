# Clock tree slew

set check_name clock_slew
source [file join [file dirname [info script]] session.tcl]

# Take the limit from CHECK_SLEW_LIMIT_PS, else the smallest set_max_transition -clock_path of the mode SDCs,
# else the kit's default_max_transition of the standard cells at the first corner
proc slew_limit {modes corners} {
    set given [setting CHECK_SLEW_LIMIT_PS ""]
    if {$given ne ""} { return [list $given "given"] }
    set found {}
    dict for {mode sdc} $modes {
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
            set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
            if {[lindex $words 0] ne "set_max_transition" || "-clock_path" ni $words} continue
            foreach word [lrange $words 1 end] {
                if {[string is double -strict $word]} { lappend found [list $word "set_max_transition -clock_path in $sdc"] }
            }
        }
    }
    if {[llength $found]} { return [lindex [lsort -real -index 0 $found] 0] }
    set libs [lindex $corners 1]
    foreach lib $libs {
        if {![string match asap7sc7p5t_* [file tail $lib]]} continue
        set channel [open $lib rb]
        set text [read $channel]
        close $channel
        if {[string match *.gz $lib]} { set text [zlib gunzip $text] }
        if {![regexp {time_unit\s*:\s*"1ps"} $text]} { fail $::check_name "$lib is not in ps" }
        if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} {
            lappend found [list $value "default_max_transition of the kit's standard cells ([file tail $lib])"]
        }
    }
    if {![llength $found]} { fail $::check_name "no slew limit given, in the SDCs or in the standard-cell Liberty" }
    return [lindex [lsort -real -index 0 $found] 0]
}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} { return other }
    if {[$cell is_buffer] || [$cell is_inverter]} { return buffer }
    if {[string match ICG* [$cell name]]} { return gate }
    if {[string match fake* [$cell name]]} { return macro }
    if {[$pin is_driver]} { return other }
    return register
}

# Measure one mode at one corner
if {[info exists ::env(CHECK_SESSION)]} {
    lassign $::env(CHECK_SESSION) mode sdc corner
    set libs [setting CHECK_LIBS_[string toupper $corner]]
    set parasitics [load_session $mode $sdc $libs]
    puts "RESULT parasitics $parasitics"
    update_arrivals

    # Read the worse of rise and fall, late, at every pin that carries a clock
    set slews {}
    set kinds {}
    set unread 0
    foreach pin [clock_network_pins] {
        set value [get_property $pin slew_max]
        if {![string is double -strict $value]} {
            incr unread
            continue
        }
        set kind [pin_kind $pin]
        dict incr kinds $kind
        lappend slews [list [to_ps $value] $kind [get_full_name $pin]]
    }
    puts "session $mode: [llength $slews] clock tree pins"
    puts "RESULT unread $unread"
    puts "RESULT kinds [list $kinds]"
    set limit [setting CHECK_SLEW_LIMIT_PS]
    set over 0
    foreach entry $slews {
        if {[lindex $entry 0] > $limit} { incr over }
    }
    puts "RESULT over $over [llength $slews]"
    foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
        puts [format "RESULT worst %.1f %s %s" {*}$entry]
    }
    exit 0
}

# Start a session for each mode and corner
puts "$check_name: checking [setting CHECK_DESIGN]"
lassign [session_plan] modes corners
lassign [slew_limit $modes $corners] limit source
if {![string is double -strict $limit] || $limit <= 0} { fail $check_name "limit '$limit' is not a positive number" }
set ::env(CHECK_SLEW_LIMIT_PS) $limit
set results [run_sessions [file normalize [info script]] $modes $corners]

# Judge every session
set problems {}
set seen {}
set worst {}
puts ""
puts "Limit: $limit ps ($source)"
puts [format "%-6s %-6s %8s %8s %10s  %s" mode corner pins over "worst ps" "pins by kind"]
foreach result $results {
    lassign $result mode corner kind
    switch $kind {
        unread {
            if {[lindex $result 3]} { lappend problems "[lindex $result 3] clock pins have no slew in $mode at $corner" }
        }
        kinds { dict set seen $mode,$corner,kinds [lindex $result 3] }
        over {
            lassign [lrange $result 3 end] over count
            dict set seen $mode,$corner,over [list $over $count]
            if {!$count} { lappend problems "no clock tree pins in $mode at $corner" }
            if {$over} { lappend problems "$over pins over $limit ps in $mode at $corner" }
        }
        worst {
            lassign [lrange $result 3 end] slew pin_kind pin
            lappend worst [list $slew $mode $corner $pin_kind $pin]
            if {![dict exists $seen $mode,$corner,worst]} { dict set seen $mode,$corner,worst $slew }
        }
    }
}
dict for {mode sdc} $modes {
    dict for {corner libs} $corners {
        if {![dict exists $seen $mode,$corner,over]} {
            lappend problems "no result in $mode at $corner"
            continue
        }
        lassign [dict get $seen $mode,$corner,over] over count
        set top [expr {[dict exists $seen $mode,$corner,worst] ? [dict get $seen $mode,$corner,worst] : 0}]
        set kinds [expr {[dict exists $seen $mode,$corner,kinds] ? [dict get $seen $mode,$corner,kinds] : {}}]
        puts [format "%-6s %-6s %8d %8d %10.1f  %s" $mode $corner $count $over $top $kinds]
    }
}

# Print the worst pins
puts ""
puts "Worst 10 over all modes and corners:"
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
    lassign $entry slew mode corner pin_kind pin
    puts [format "  %8.1f ps  %-6s %-4s %-9s %s" $slew $mode $corner $pin_kind $pin]
}

if {[llength $problems]} {
    foreach problem $problems { puts "  $problem" }
    fail $check_name [lindex $problems 0][expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
}
puts "PASS $check_name"
exit 0
