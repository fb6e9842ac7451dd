# Clock insertion delay and skew

set check_name insertion_skew
source [file join [file dirname [info script]] session.tcl]

# Count buffers and delay cells that drive macro inputs, and the chains of them behind each pin
proc hold_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc signal_inputs {iterms} {
    set found {}
    foreach iterm $iterms {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc hold_cells_at_macros {} {
    set cells {}
    set pins 0
    set chained 0
    set longest 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [[$inst getMaster] getName]
        if {![string match fakeregfile* $macro] && ![string match fakeram7* $macro]} continue
        foreach load [$inst getITerms] {
            if {![$load isInputSignal]} continue
            set net [$load getNet]
            if {$net eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$load getMTerm] getName]"]
            if {$pin ne "" && [sta::is_clock $pin]} continue
            set driver [net_driver $net]
            if {$driver eq "" || ![hold_cell $driver]} continue
            incr pins
            dict incr cells [[$driver getMaster] getName]

            # Walk back through single-fanout buffers
            set depth 0
            while {$driver ne "" && [hold_cell $driver] && $depth < 64} {
                incr depth
                set input [lindex [signal_inputs [$driver getITerms]] 0]
                set upstream [expr {$input eq "" ? "NULL" : [$input getNet]}]
                if {$upstream eq "NULL" || [llength [signal_inputs [$upstream getITerms]]] != 1} break
                set driver [net_driver $upstream]
            }
            incr chained $depth
            set longest [expr {max($longest, $depth)}]
        }
    }
    return [list $pins $cells $chained $longest]
}

# Measure one mode at one corner
if {[info exists ::env(CHECK_SESSION)]} {
    lassign $::env(CHECK_SESSION) mode sdc corner
    set libs [setting CHECK_LIBS_[string toupper $corner]]
    set parasitics [load_session $mode $sdc $libs]
    puts "RESULT parasitics $parasitics"
    update_arrivals

    # Find the sinks and their insertion
    set sinks {}
    foreach pin [clock_network_pins] {
        if {[$pin is_top_level_port]} continue
        set edge [active_edge $pin]
        if {$edge eq ""} continue
        lappend sinks [list $pin $edge]
    }
    puts "session $mode: [llength $sinks] register and macro clock pins"

    # Find registers that no clock edge reaches
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        if {![sta::is_clock $pin]} { incr unclocked }
    }
    foreach sink $sinks {
        lassign $sink pin edge
        if {![dict size [clock_arrivals $pin $edge]]} { incr unclocked }
    }
    puts "RESULT unclocked $unclocked"

    # Take each sink's late arrival less the port's, so that the port's driving cell is left out. Skew is the
    # spread of these insertions over the port's sinks, all late, so that derates don't count in it.
    foreach port [concat [setting CHECK_CLOCK_PORT clk] [setting CHECK_REPORT_PORTS reg_clk]] {
        set clocks [clocks_of_port $port]
        if {![llength $clocks]} {
            puts "RESULT missing $port"
            continue
        }
        set port_arrival {}
        dict for {clock time} [clock_arrivals [sta::get_port_pin [get_ports $port]] rise] { dict set port_arrival $clock $time }
        set latencies {}
        foreach sink $sinks {
            lassign $sink pin edge
            dict for {clock time} [clock_arrivals $pin $edge] {
                if {$clock ni $clocks} continue
                set start [expr {[dict exists $port_arrival $clock] ? [dict get $port_arrival $clock] : 0.0}]
                lappend latencies [list [expr {$time - $start}] [get_full_name $pin]]
            }
        }
        if {![llength $latencies]} {
            puts "RESULT empty $port [join $clocks ,]"
            continue
        }
        set latencies [lsort -real -index 0 $latencies]
        set earliest [lindex $latencies 0 0]
        set latest [lindex $latencies end 0]
        puts [format "RESULT clock %s %s %d %.1f %.1f %.1f" $port [join $clocks ,] [llength $latencies] \
            $latest $earliest [expr {$latest - $earliest}]]
        foreach entry [lrange [lreverse $latencies] 0 4] {
            puts [format "RESULT late %s %.1f %s" $port {*}$entry]
        }
        foreach entry [lrange $latencies 0 2] {
            puts [format "RESULT early %s %.1f %s" $port {*}$entry]
        }
    }

    # Count hold cells at macro inputs
    lassign [hold_cells_at_macros] pins cells chained longest
    puts "RESULT macro_hold $pins [list $cells] $chained $longest"
    exit 0
}

# Start a session for each mode and corner
puts "$check_name: checking [setting CHECK_DESIGN]"
# The limits bind CHECK_CLOCK_PORT, and CHECK_REPORT_PORTS are only reported
lassign [session_plan] modes corners
set limited [setting CHECK_CLOCK_PORT clk]
set reported [setting CHECK_REPORT_PORTS reg_clk]
set max_insertion [setting CHECK_MAX_INSERTION_PS 350]
set max_skew [setting CHECK_MAX_SKEW_PS 80]
set results [run_sessions [file normalize [info script]] $modes $corners]

# Judge the limited port and print the others
set problems {}
set seen {}
puts ""
puts [format "%-6s %-6s %-8s %-10s %6s %10s %10s %8s  %s" mode corner port clock sinks "insertion" earliest skew verdict]
foreach result $results {
    lassign $result mode corner kind
    switch $kind {
        unclocked {
            set count [lindex $result 3]
            if {$count} { lappend problems "$count register or macro clock pins get no active clock edge in $mode at $corner" }
        }
        missing - empty {
            set port [lindex $result 3]
            dict set seen $mode,$corner,$port 1
            lappend problems "$port has [expr {$kind eq {missing} ? {no SDC clock} : {no sinks}}] in $mode at $corner"
        }
        clock {
            lassign [lrange $result 3 end] port clocks count latest earliest skew
            dict set seen $mode,$corner,$port 1
            set verdict "report only"
            if {$port eq $limited} {
                set verdict ok
                if {$latest > $max_insertion} {
                    set verdict "over"
                    lappend problems [format "insertion %.1f ps over %s ps in %s at %s" $latest $max_insertion $mode $corner]
                }
                if {$skew > $max_skew} {
                    set verdict "over"
                    lappend problems [format "skew %.1f ps over %s ps in %s at %s" $skew $max_skew $mode $corner]
                }
            }
            puts [format "%-6s %-6s %-8s %-10s %6d %10.1f %10.1f %8.1f  %s" $mode $corner $port $clocks $count \
                $latest $earliest $skew $verdict]
        }
    }
}

# Check that every port was measured everywhere
dict for {mode sdc} $modes {
    dict for {corner libs} $corners {
        foreach port [concat $limited $reported] {
            if {![dict exists $seen $mode,$corner,$port]} { lappend problems "no result for $port in $mode at $corner" }
        }
    }
}
puts ""
if {[llength $reported]} {
    puts "Limits ($max_insertion ps insertion, $max_skew ps skew) apply to $limited only, and [join $reported {, }] is reported without a limit."
} else {
    puts "Limits ($max_insertion ps insertion, $max_skew ps skew) apply to $limited."
}

# Print the worst sinks
foreach result $results {
    lassign $result mode corner kind port time pin
    if {$kind eq "late"} { puts [format "  latest   %-6s %-4s %-8s %8.1f ps  %s" $mode $corner $port $time $pin] }
    if {$kind eq "early"} { puts [format "  earliest %-6s %-4s %-8s %8.1f ps  %s" $mode $corner $port $time $pin] }
}

# Report hold cells at macro inputs
set counts {}
foreach result $results {
    if {[lindex $result 2] eq "macro_hold"} { lappend counts [lrange $result 3 end] }
}
if {![llength $counts]} { lappend problems "no count of hold cells at macro inputs" }
if {[llength [lsort -unique $counts]] > 1} { lappend problems "sessions disagree on hold cells at macro inputs" }
lassign [lindex $counts 0] pins cells chained longest
puts ""
puts "Buffers and delay cells (BUF*, HB*) driving macro inputs (fakeregfile*, fakeram7*), clock pins aside: $pins pins"
dict for {master count} $cells { puts [format "  %-28s %6d" $master $count] }
puts "  $chained cells in single-fanout chains behind those pins, at most $longest in one chain"

if {[llength $problems]} {
    foreach problem $problems { puts "  $problem" }
    fail $check_name [lindex $problems 0][expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
}
puts "PASS $check_name"
exit 0
