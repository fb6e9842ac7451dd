# Timing ECO on the routed design
# One round reads the routed layout, repairs on its extracted wires and routes the changes incrementally. The
# flow runs three rounds: flow/5_4_eco.tcl and flow/5_5_eco.tcl set eco_input and eco_output and source this file.

source $::env(RXE_ROOT)/flow/common.tcl
if {![info exists eco_input]} {
  set eco_input 5_2_route
  set eco_output 5_3_eco
}
set flow_corners {slow typical fast}
set ::clock_tree_built 1
load_stage $eco_input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
set test_pins [get_ports {scan_en test_mode}]

proc report_eco_timing {label} {
  global test_pins
  set setup [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  unset_case_analysis $test_pins
  set shift_hold [sta::format_time [sta::worst_slack_cmd min] 1]
  set_case_analysis 0 $test_pins
  progress "$label: setup WNS $setup ps, TNS $tns ps, hold WNS $hold ps ($shift_hold ps with scan_en free),\
    $slew slew and $cap cap misses"
}

# Extract the routed wires in a separate session
# Extraction rewrites the wires it reads, and the router then finds tens of thousands of markers in every
# square of the layout, so the database that gets rerouted must never be extracted.
set spef $build/${eco_output}_routed.spef
set extract_script $build/${eco_output}_extract.tcl
set file [open $extract_script w]
puts $file "read_db $build/$eco_input.odb"
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file $build/platform/asap7/rcx_patterns.rules"
puts $file "write_spef $spef"
close $file
exec openroad -no_init -threads [ord::thread_count] -exit $extract_script >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner typical $spef
read_spef -corner fast $spef

# Read the constraints again on the extracted wires
# The port budgets are timed from the register whose clock arrives nearest the mean (at_mean_arrival), and the
# SDC picks it from the arrivals at the moment it is read. Read with the database, before any parasitics, it
# picked another register than sign-off does on the extracted wires: on route-7's final layout the flow read
# -35.3 ps of setup and sign-off -27.0 ps, and with the SDC read after the extracted parasitics the flow read
# -28.5 ps, on sign-off's worst path.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end > $reports/${eco_output}_setup_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 40 -endpoint_path_count 1 -format end > $reports/${eco_output}_hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/${eco_output}_slew_before.rpt
report_eco_timing "routed, extracted"

# Record every cell and the pins of every net
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}
set cells_before [llength [$block getInsts]]

# Route with the layers and adjustments of global routing
# The repair reads no parasitics source: a net that it makes or changes keeps the extracted parasitics of the
# net before it, and EST-0027 warns of that. Global routing as the source stopped repair_design with RSZ-0074,
# since the routes that the global router takes from the database's guides miss pins of routed nets, and it did
# so after a new global route too. The second round repairs on extracted wires of the first round's changes.
set_routing_layers -signal $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) \
  -clock $flow(MIN_CLK_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$flow(MAX_ROUTING_LAYER) 0.10
global_route -start_incremental

# Trim the clock tree's delay pads on the extracted wires
source $::env(RXE_ROOT)/flow/clock_trim.tcl
progress "took out [trim_clock_pads 4] clock delay pads"
progress "split [split_slow_clock_leaves 64.0] clock leaves"
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_eco_timing "after the clock trim"

# Split the nets whose extracted slew is over the limit
# With no parasitics source, repair_design judges each net on its wire load model, which has no wire: in route-7's
# rounds it left two-pin nets of 70 to 145 um behind small buffers (5.2 kOhm and 43 fF for 116 um) and scan-enable
# nets of 15 to 30 clock gates behind wire repeaters, and in route-8 it passed nets whose new parts it timed
# without wire. So the split runs first, on the extracted wires, and repair_design takes what is left. A buffer
# takes the half of the loads that lies farther from the driver and stands halfway to their centre.
proc split_slow_net {name net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || ![llength $loads]} {
    progress "left $name over the slew limit: [llength $driver] driving pins, [llength $loads] loads"
    return 0
  }
  set terms [list [sta::sta_to_db_pin $driver]]
  foreach load $loads {
    lappend terms [sta::sta_to_db_pin $load]
  }
  if {"NULL" in $terms} {
    progress "left $name over the slew limit: a pin of it has no cell terminal"
    return 0
  }
  lassign [[lindex $terms 0] getAvgXY] - driver_x driver_y
  set by_distance {}
  foreach load $loads term [lrange $terms 1 end] {
    lassign [$term getAvgXY] - x y
    lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $x $y]
  }
  set far [lrange [lsort -real -index 0 $by_distance] [expr {[llength $by_distance] / 2}] end]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load - pin x y
    lappend pins $pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [um [expr {($driver_x + $sum_x / [llength $far]) / 2}]]
  set y [um [expr {($driver_y + $sum_y / [llength $far]) / 2}]]
  set cell [expr {[llength $far] > 4 ? "BUFx8_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
  # Name the buffer and its net, since insert_buffer crashed in makeNewInstName without them
  set options [list -buffer_name eco_slew_buf -net_name eco_slew_net]
  if {[llength $pins] > 1} {
    lappend options -net $net
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] {*}$options
  return 1
}

proc split_slow_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} {
        error "slew report names $pin_name, which is no pin"
      }
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    } elseif {[string match "*VIOLATED*" $line]} {
      error "unparsed slew report line: $line"
    }
  }
  close $file
  set split 0
  dict for {name net} $nets {
    if {[catch {split_slow_net $name $net} done]} {
      progress "left $name over the slew limit: $done"
    } else {
      incr split $done
    }
  }
  return $split
}

# Repair slew and capacitance with the test pins free
# Global routing repaired with scan_en under case analysis, so its net into the clock gates was never buffered.
# With detailed_routing as the parasitics source it stops with RSZ-0074 as well.
unset_case_analysis $test_pins
report_check_types -max_slew -violators > $reports/${eco_output}_slew_split.rpt
progress "split [split_slow_nets $reports/${eco_output}_slew_split.rpt] nets over the slew limit"
repair_design
set_case_analysis 0 $test_pins
report_eco_timing "after repair_design"

# Repair setup
# The margin covers the parasitics that the repaired nets take once routed: in a third round tried by hand on
# route-7's layout the repair read +3.1 ps and sign-off -10.1 ps.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations 400 -verbose
report_eco_timing "after setup repair"

# Repair hold with the delay cells and the shift paths
# The setup margin keeps delay cells off nets such as sr_ready, where one hold buffer cost 198 ps of setup in
# route-6.
unset_dont_use $flow(HOLD_CELLS)
unset_case_analysis $test_pins
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 10 -verbose
set_case_analysis 0 $test_pins
set_dont_use $flow(HOLD_CELLS)
report_eco_timing "after hold repair"
progress "the repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find kept wires that were split over their own pin
# The router splits a wire at the edges of its routing windows and stores each piece with an unextended end on
# the gcell line. In the incremental route, a window whose edge falls on that line takes the pin from such an
# end, and when every access point of the pin lies across the edge, detailed_route stops with DRT-1231. This
# hits the long M2 SE pin of the SDFH scan flops, so those nets are routed again with the touched ones.
set grid_x {}
foreach x [[$block getGCellGrid] getGridX] {
  dict set grid_x $x 1
}
set grid_y {}
foreach y [[$block getGCellGrid] getGridY] {
  dict set grid_y $y 1
}
set decoder [odb::dbWireDecoder]
proc wire_split_on_pin {net} {
  global grid_x grid_y decoder
  set points {}
  set ends {}
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      dict incr points "[$decoder getLayer] [$decoder getPoint]"
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      set point [list [$decoder getLayer] $x $y]
      dict incr points $point
      if {$extension == 0 && ([dict exists $grid_x $x] || [dict exists $grid_y $y])} {
        lappend ends $point
      }
    }
  }
  foreach point $ends {
    lassign $point layer x y
    if {[dict get $points $point] < 2} {
      continue
    }
    foreach term [$net getITerms] {
      foreach geometry [$term getGeometries] {
        lassign $geometry pin_layer rect
        if {$pin_layer eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax]
            && [$rect yMin] <= $y && $y <= [$rect yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Restate the wide-rule clock wires for the router
# The router writes a wide wire of a non-default rule back to the database as a path whose width the rule
# gives. Read back from the database, such a path is not counted as wide in the router's check, which then holds
# its neighbours to the thin wire's spacing (0.024 um on M5) instead of the LEF's wide-wire spacing (0.072 um):
# on route-6's final layout the check found none of the 67 spacing misses that sign-off found beside
# clknet_clkbuf_L5_167 and the L4 nets, which the ECO's incremental route had put there. The DEF that sign-off's
# routing check reads holds a rectangle of each wide path's shape besides the path, and with those rectangles
# on clknet_clkbuf_L5_167 alone the router's check found them. So before the incremental route every wide path
# of a rule's net gets that rectangle, through DEF, and the route keeps new wires at the wide-wire spacing. The
# shapes do not change.
proc restate_rule_wires {prefix} {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      dict set names [$net getName] $net
    }
  }
  write_def $prefix.def
  set in [open $prefix.def]
  set out [open ${prefix}_rule.def w]
  set found 0
  set rectangles 0
  set section ""
  set copy 0
  set stanzas {}
  set segment {^\s*(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) (\d+) \) \( (\*|-?\d+) (\*|-?\d+) (\d+) \)\s*;?$}
  while {[gets $in line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) } $line]} {
        puts $out $line
      } elseif {[regexp {^NETS } $line]} {
        set section nets
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set copy [dict exists $names $name]
      set extra {}
      if {$copy} {
        incr found
      }
    }
    if {!$copy} {
      continue
    }
    if {[regexp $segment $line -> layer x1 y1 half x2 y2 -]} {
      if {$x2 eq "*"} {
        set x2 $x1
      }
      if {$y2 eq "*"} {
        set y2 $y1
      }
      set x [expr {min($x1, $x2)}]
      set y [expr {min($y1, $y2)}]
      lappend extra "      NEW $layer ( $x $y ) RECT ( -$half -$half [expr {abs($x2 - $x1) + $half}]\
        [expr {abs($y2 - $y1) + $half}] )"
    }
    if {[regexp {^(.*\S)\s*;\s*$} $line -> body]} {
      lappend stanzas $body {*}$extra "      ;"
      incr rectangles [llength $extra]
      set copy 0
    } else {
      lappend stanzas $line
    }
  }
  close $in
  if {$found != [dict size $names]} {
    error "found $found of [dict size $names] wide-rule nets in $prefix.def"
  }
  puts $out "NETS $found ;"
  puts $out [join $stanzas \n]
  puts $out "END NETS\nEND DESIGN"
  close $out
  dict for {name net} $names {
    odb::dbWire_destroy [$net getWire]
  }
  read_def -floorplan_initialize ${prefix}_rule.def
  foreach name [dict keys $names] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "$name has no wire after reading ${prefix}_rule.def"
    }
  }
  file delete $prefix.def
  progress "restated the wires of [dict size $names] non-default-rule nets with $rectangles rectangles"
}

# Take the wires off every net whose pins changed or moved, and off the split ones
set touched {}
set split_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set inst_name [$inst getName]
    if {![dict exists $cells $inst_name]
        || [dict get $cells $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend touched $net
  } elseif {[$net getWire] ne "NULL" && [wire_split_on_pin $net]} {
    lappend split_nets $net
  }
}
if {[llength $touched]} {
  lappend touched {*}$split_nets
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {![llength $touched]} {
  progress "the repair changed no net, so the routed wires stand"
  global_connect
  save_stage $eco_output
  exit
}
progress "rerouting [llength $touched] nets, [llength $split_nets] of them for a wire split on their own pin"

# Route the touched nets globally
# Congestion is allowed because only the touched nets are routed globally. Otherwise every net through a
# crowded cell is pulled in and its guides are marked congested, which stops the detailed router.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_output}_congestion.rpt
write_guides $build/$eco_output.guide
global_connect
restate_rule_wires $build/${eco_output}_wires
save_stage ${eco_output}_placed

# Route in detail in a session of its own, and route again in full when the router finds a pin without access
# A stop on DRT-1231 that the split-wire search above does not foresee takes every wire off, and the block is
# routed again on the ECO's guides, as in detailed routing.
proc route_session {attempt} {
  global build eco_output
  set ::env(ECO_STAGE) $eco_output
  set log $build/logs/${eco_output}_route_$attempt.log
  set status [catch {exec openroad -no_init -threads [ord::thread_count] -exit \
    $::env(RXE_ROOT)/flow/5_3_eco_route.tcl > $log 2>@1} message]
  set lines [split [read [set file [open $log]]] "\n"]
  close $file
  foreach line $lines {
    if {[string match "flow:*" $line]} {
      puts $line
    }
  }
  return [list $status $lines]
}
set attempt 1
while {1} {
  lassign [route_session $attempt] status lines
  if {!$status} {
    break
  }
  set pins {}
  foreach line $lines {
    if {[string match "*DRT-1231*" $line]} {
      foreach word [regexp -all -inline {\S+/\S+} $line] {
        lappend pins [string trim $word ".,;:()"]
      }
    }
  }
  if {![llength $pins] || $attempt >= 2} {
    error "detailed route of the ECO failed (attempt $attempt), see $build/logs/${eco_output}_route_$attempt.log"
  }
  set cleared 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  progress "attempt 1 stopped on [llength [lsort -unique $pins]] pins ([lindex $pins 0]):\
    $cleared nets cleared for a full route"
  save_stage ${eco_output}_placed
  incr attempt
}
progress "ECO routed in $attempt attempts"
