# Scan chain order by clock leaf
# The chains are stitched at global placement, before the tree, so neighbours in a chain often hang on different
# leaves, and each such hop needs hold delay at the fast corner (design review, T5). Once the tree is built, each
# chain keeps its flops and its ends but takes them leaf by leaf, each leaf in a walk to the nearest flop. A
# synchronizer pair stays one unit. Chain 7, on reg_clk, keeps its order.

source $::env(RXE_ROOT)/flow/common.tcl
load_stage 4_1_cts
set block [ord::get_db_block]

set clk_chains {0 1 2 3 4 5 6}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The one load of a net that is a scan input, or the scan-out gate, through the buffers that repair put on the net
proc next_on_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst]
    } elseif {[string match scan_out_*_gate [$inst getName]] && $pin eq "A"} {
      lappend found [list gate $inst]
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set next [next_on_chain_or_none [$output getNet]]
        if {$next ne ""} {
          lappend found $next
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] feeds [llength $found] scan inputs or scan-out gates, not one"
  }
  return [lindex $found 0]
}

proc next_on_chain_or_none {net} {
  if {[catch {next_on_chain $net} next]} {
    return ""
  }
  return $next
}

# Remove the buffers that drive nothing once the chains are stitched again
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Read a chain as it stands
proc read_chain {c} {
  set block [ord::get_db_block]
  set buffer [$block findInst scan_in_${c}_buffer]
  if {$buffer eq "NULL"} {
    error "no scan-in buffer for chain $c"
  }
  set net [[$buffer findITerm Y] getNet]
  set order {}
  while {1} {
    lassign [next_on_chain $net] kind inst
    if {$kind eq "gate"} {
      return [list $order $inst]
    }
    lappend order $inst
    if {[llength $order] > 100000} {
      error "chain $c does not end"
    }
    set net [[$inst findITerm QN] getNet]
  }
}

# Keep each synchronizer's first stage with the flop that follows it
proc units_of {order} {
  set units {}
  for {set i 0} {$i < [llength $order]} {incr i} {
    set inst [lindex $order $i]
    if {[regexp {^(.*u_[^.]*sync[^.]*)\.stage1} [$inst getName] -> prefix]} {
      set follower [lindex $order [expr {$i + 1}]]
      if {$follower eq "" || ![string match "$prefix.*" [$follower getName]]} {
        error "synchronizer stage [$inst getName] is not followed by its second stage"
      }
      lappend units [list $inst $follower]
      incr i
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Walk a leaf's units from a point, always to the nearest one left
proc nearest_walk {units from} {
  set left $units
  set walk {}
  while {[llength $left]} {
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $left]} {incr i} {
      set d [distance $from [center [lindex $left $i 0]]]
      if {$best < 0 || $d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set unit [lindex $left $best]
    lappend walk $unit
    set from [center [lindex $unit end]]
    set left [lreplace $left $best $best]
  }
  return $walk
}

# Order a chain's units leaf by leaf
# From the scan-in port, the next leaf is the one with the flop nearest to the last flop taken, and each leaf is
# walked from its flop nearest to that point.
proc leaf_order {units scan_in scan_out} {
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set from [port_location $scan_in]
  set order {}
  set left $leaves
  while {[dict size $left]} {
    set best ""
    set best_distance 0
    dict for {leaf members} $left {
      foreach unit $members {
        set d [distance $from [center [lindex $unit 0]]]
        if {$best eq "" || $d < $best_distance} {
          set best $leaf
          set best_distance $d
        }
      }
    }
    set walk [nearest_walk [dict get $left $best] $from]
    lappend order {*}$walk
    set from [center [lindex $walk end end]]
    dict unset left $best
  }
  return [list [concat {*}$order] 0 [dict size $leaves]]
}

# Count the hops between leaves and the SI wire length of an order
proc chain_figures {order gate} {
  set hops 0
  set length 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set a [lindex $order $i-1]
    set b [lindex $order $i]
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
      incr hops
    }
    set length [expr {$length + [distance [center $a] [center $b]]}]
  }
  return [list $hops [expr {$length + [distance [center [lindex $order end]] [center $gate]]}]]
}

set before_hops 0
set after_hops 0
set before_length 0
set after_length 0
set records {}
foreach c $clk_chains {
  lassign [read_chain $c] order gate
  lassign [chain_figures $order $gate] hops length
  incr before_hops $hops
  incr before_length $length
  lassign [leaf_order [units_of $order] "scan_in\[$c\]" "scan_out\[$c\]"] new_order - leaves
  if {[llength $new_order] != [llength $order] || [lsort $new_order] ne [lsort $order]} {
    error "chain $c: the new order does not hold the same flops"
  }

  # Stitch the chain again in the new order
  set net [[[$block findInst scan_in_${c}_buffer] findITerm Y] getNet]
  foreach inst $new_order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $net

  # Read it back
  lassign [read_chain $c] check_order check_gate
  if {$check_order ne $new_order || $check_gate ne $gate} {
    error "chain $c does not read back in its new order"
  }
  units_of $check_order
  lassign [chain_figures $new_order $gate] new_hops new_length
  incr after_hops $new_hops
  incr after_length $new_length
  progress [format "chain %d: %d flops on %d leaves, hops between leaves %d -> %d, SI wires %.0f -> %.0f um" \
    $c [llength $order] $leaves $hops $new_hops [um $length] [um $new_length]]
  set position 0
  foreach inst $new_order {
    lappend records "$c $position [$inst getName]"
    incr position
  }
}
progress "removed [remove_idle_buffers] buffers left driving nothing"
progress [format "chains on clk: hops between leaves %d -> %d, SI wires %.0f -> %.0f um" \
  $before_hops $after_hops [um $before_length] [um $after_length]]

# Record the new order
set report [open $build/reports/scan_chains_reordered.txt w]
puts $report "# Scan chain order after the tree, written by 4_1_scan_reorder.tcl; chain 7 keeps its order"
puts $report "# chain position instance"
puts $report [join $records "\n"]
close $report

save_stage 4_1_scan_reorder
