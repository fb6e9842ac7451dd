# Pin placement

source $::env(RXE_ROOT)/flow/common.tcl
load_stage 2_3_macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

proc ports_like {args} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no ports match $args"
  }
  return [lsort -dictionary $names]
}

# Spread groups of ports along an edge in order, each over a share that follows its port count
proc constrain_edge {edge from to groups} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set position $from
  foreach group $groups {
    set next [expr {$position + ($to - $from) * [llength $group] / double($total)}]
    set low [expr {min($position, $next)}]
    set high [expr {max($position, $next)}]
    set_io_pin_constraint -pin_names $group -region [format "%s:%.2f-%.2f" $edge $low $high]
    set position $next
  }
}

# Main clock at the southwest corner, where the clock spine ends
place_pin -pin_name clk -layer M5 -location {1.5 0.0} -pin_size {0.024 0.4} -force_to_die_boundary

# Link channels on the west edge, store channel north
constrain_edge left [expr {$die_height - 2.0}] 2.0 [list \
  [ports_like st_*] [ports_like sn_*] [ports_like gt_*] [ports_like rq_*] [ports_like sr_*]]

# Device-cache channels on the east edge, writeback north
constrain_edge right [expr {$die_height - 2.0}] 2.0 [list [ports_like wb_*] [ports_like oq_*] [ports_like oa_*]]

# Resets and scan on the south edge by the clock, register port under the banks
constrain_edge bottom 4.0 [expr {0.35 * $die_width}] [list \
  [ports_like rst_n test_mode scan_en] [ports_like scan_in*] [ports_like scan_out*]]
constrain_edge bottom [expr {0.55 * $die_width}] [expr {$die_width - 4.0}] [list \
  [ports_like reg_clk reg_rst_n] [ports_like rg_*]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 2_4_pins
