# Clock check sessions

proc fail {name reason} {
    puts "FAIL $name: $reason"
    exit 1
}

proc setting {key {default "\0"}} {
    set value [expr {[info exists ::env($key)] ? [string trim $::env($key)] : ""}]
    if {$value ne ""} { return $value }
    if {$default eq "\0"} { fail $::check_name "setting $key is missing" }
    if {[info exists ::env($key)]} { return "" }
    return $default
}

proc require_file {path what} {
    if {![file readable $path]} { fail $::check_name "$what $path cannot be read" }
}

# Read the modes, corners and files from the environment, because openroad passes no script arguments.
# CHECK_MODES holds mode=sdc pairs and CHECK_CORNERS corner names, each with its Liberty list in CHECK_LIBS_<NAME>.
# CHECK_DESIGN is a routed .odb, or a .def with CHECK_LEFS. Without CHECK_SPEF the parasitics are estimated.
proc session_plan {} {
    set modes {}
    foreach pair [setting CHECK_MODES] {
        if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $pair -> mode sdc]} {
            fail $::check_name "CHECK_MODES entry '$pair' is not mode=sdc"
        }
        require_file $sdc "SDC of mode $mode"
        lappend modes $mode [file normalize $sdc]
    }
    set corners {}
    foreach corner [setting CHECK_CORNERS] {
        set libs [setting CHECK_LIBS_[string toupper $corner]]
        foreach lib $libs { require_file $lib "Liberty of corner $corner" }
        lappend corners $corner $libs
    }
    set design [setting CHECK_DESIGN]
    require_file $design "design"
    if {[string match *.def $design]} {
        foreach lef [setting CHECK_LEFS] { require_file $lef "LEF" }
    }
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        require_file $::env(CHECK_SPEF) "SPEF"
    }
    return [list $modes $corners]
}

# Read the layout, from a database or from a DEF with its LEFs
proc load_layout {} {
    set design [setting CHECK_DESIGN]
    if {[string match *.def $design]} {
        foreach lef [setting CHECK_LEFS] { read_lef $lef }
        read_def $design
    } else {
        read_db $design
    }
}

# Load one mode at one corner with its parasitics
proc load_session {mode sdc libs} {
    suppress_message STA 1212
    foreach lib $libs { read_liberty $lib }
    load_layout
    puts "session $mode: reading $sdc"
    read_sdc $sdc
    open_held_gates $mode
    set_propagated_clock [all_clocks]
    set spef [setting CHECK_SPEF ""]
    if {$spef ne ""} {
        puts "session $mode: reading parasitics $spef"
        read_spef $spef
        return "extracted ($spef)"
    }
    set rc [setting CHECK_SET_RC ""]
    if {$rc ne ""} {
        source $rc
    } else {
        set_wire_rc -layer M4
    }
    estimate_parasitics -placement
    puts "session $mode: NOTE no SPEF given, parasitics estimated from placement"
    return "estimated from placement"
}

# Free the enables of clock gates that case analysis holds open. OpenSTA passes no rising edge through an ICG
# whose SE or ENA is constant 1, which would leave the gated branches out of shift mode. The enable is
# disconnected in this session only, and the case analysis is toggled on it so that constants are found again.
proc open_held_gates {mode} {
    set held {}
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
        foreach name {SE ENA} {
            set pin [get_pins -quiet [get_full_name $gate]/$name]
            if {$pin eq "" || [sta::pin_sim_logic_value $pin] ne "1"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            lappend held [list $pin $net]
        }
    }

    # Disconnect all of them before the constants are found again, which takes a second or two each time
    foreach entry $held {
        lassign $entry pin net
        disconnect_pin [get_full_name $net] $pin
    }
    if {[llength $held]} {
        set pins [lmap entry $held {lindex $entry 0}]
        set_case_analysis 0 $pins
        unset_case_analysis $pins
        puts "session $mode: NOTE [llength $held] clock-gate enables held at 1 by case analysis are left open for timing"
    }
}

# Search every arrival, which path iterators alone don't start
proc update_arrivals {} {
    sta::worst_slack_cmd max
}

# Picoseconds from the session's time unit
proc to_ps {value} {
    return [expr {[sta::time_ui_sta $value] * 1e12}]
}

# The active clock edge of a register or macro clock pin, or "" for a pin that drives a clock on (a clock gate)
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq "NULL" || $vertex eq ""} { return "" }
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role ni {"Reg Clk to Q" "Latch En to Q" "setup" "hold" combinational}} continue
        if {$role eq "combinational" && [sta::is_clock [$edge to_pin]]} { set active ""; break }
        if {$role eq "combinational"} continue
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# Late arrival of each clock at a pin's given transition, in ps from that clock's edge
proc clock_arrivals {pin transition} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set time [expr {([$path arrival] - $edge_time) * 1e12}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
    }
    $paths finish
    return $found
}

# SDC clocks whose source is the given port
proc clocks_of_port {port} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} { lappend names [get_name $clock] }
        }
    }
    return [lsort -unique $names]
}

# Every pin in the clock network, ports included
proc clock_network_pins {} {
    set found {}
    set pins [get_pins -hierarchical *]
    foreach port [get_ports *] { lappend pins [sta::get_port_pin $port] }
    foreach pin $pins {
        if {[sta::is_clock $pin]} { lappend found $pin }
    }
    return $found
}

# Run each mode and corner in its own openroad session and gather their RESULT lines
proc run_sessions {script modes corners} {
    set jobs {}
    dict for {mode sdc} $modes {
        dict for {corner libs} $corners { lappend jobs [list $mode $sdc $corner] }
    }
    set limit [setting CHECK_THREADS 4]
    set ::session_results {}
    set ::session_running 0
    set ::session_failed {}
    while {[llength $jobs] || $::session_running} {
        while {[llength $jobs] && $::session_running < $limit} {
            lassign [lindex $jobs 0] mode sdc corner
            set jobs [lrange $jobs 1 end]
            set ::env(CHECK_SESSION) [list $mode $sdc $corner]
            set channel [open "|openroad -no_init -no_splash -exit [list $script] 2>@1" r]
            unset ::env(CHECK_SESSION)
            fconfigure $channel -blocking 0 -buffering line
            set ::session_tail($channel) {}
            fileevent $channel readable [list session_output $channel $mode $corner]
            incr ::session_running
            puts "$::check_name: started $mode at $corner"
        }
        vwait ::session_running
    }
    if {[llength $::session_failed]} {
        fail $::check_name "session [join $::session_failed {, }] did not finish cleanly"
    }

    # Order the results by mode, then corner
    set ordered {}
    dict for {mode sdc} $modes {
        dict for {corner libs} $corners {
            foreach result $::session_results {
                if {[lindex $result 0] eq $mode && [lindex $result 1] eq $corner} { lappend ordered $result }
            }
        }
    }
    foreach result $ordered {
        if {[lindex $result 2] eq "parasitics" && [string match estimated* [lrange $result 3 end]]} {
            puts "NOTE [lindex $result 0]/[lindex $result 1]: parasitics [lrange $result 3 end]"
        }
    }
    return $ordered
}

proc session_output {channel mode corner} {
    if {[gets $channel line] >= 0} {
        set ::session_tail($channel) [lrange [concat $::session_tail($channel) [list $line]] end-11 end]
        if {[string match "RESULT *" $line]} {
            lappend ::session_results [list $mode $corner {*}[lrange $line 1 end]]
        } elseif {[regexp {^(\[ERROR|Error|session |NOTE)} $line]} {
            puts "  $mode/$corner: $line"
        }
        return
    }
    if {![eof $channel]} return
    fconfigure $channel -blocking 1
    if {[catch {close $channel} message]} {
        puts "  $mode/$corner: session ended with an error, its last lines:"
        foreach line $::session_tail($channel) { puts "    $line" }
        lappend ::session_failed "$mode/$corner"
    }
    incr ::session_running -1
}
