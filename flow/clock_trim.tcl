# Clock pad trim

# Clock output of a tree cell
proc clock_output {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  return $output
}

proc is_clock_leaf {inst} {
  set name [$inst getName]
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_leaf_* $name]
    || [string match clkbuf_macro_* $name]}]
}

# Tree cells that a tree cell drives
proc clock_children {inst} {
  set children {}
  foreach term [[[clock_output $inst] getNet] getITerms] {
    set child [$term getInst]
    if {[$term isInputSignal] && ([regexp {^(clkbuf_|clkpad_)} [$child getName]] || [is_clock_leaf $child])} {
      lappend children $child
    }
  }
  return $children
}

# Latest rising arrival at an instance pin at the slow corner, in ps
proc latest_arrival {term} {
  set latest 0.0
  set vertex [lindex [[get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival] * 1e12)}]
  }
  $paths finish
  return $latest
}

proc leaf_time {inst} {
  set latest 0.0
  foreach term [[[clock_output $inst] getNet] getITerms] {
    if {[$term isInputSignal]} {
      set latest [expr {max($latest, [latest_arrival $term])}]
    }
  }
  return $latest
}

# Record the earliest and latest leaf below each tree cell, and the latest leaf with no pad above it
proc walk_clock_tree {inst padded} {
  global subtree_span unpadded_latest leaf_times
  set name [$inst getName]
  if {[string match clkpad_* $name]} {
    set padded 1
  }
  if {[is_clock_leaf $inst]} {
    set time [leaf_time $inst]
    dict set leaf_times $name $time
    if {!$padded} {
      set unpadded_latest [expr {max($unpadded_latest, $time)}]
    }
    set span [list $time $time]
  } else {
    set span {Inf 0.0}
    foreach child [clock_children $inst] {
      lassign [walk_clock_tree $child $padded] earliest latest
      set span [list [expr {min([lindex $span 0], $earliest)}] [expr {max([lindex $span 1], $latest)}]]
    }
  }
  dict set subtree_span $name $span
  return $span
}

# Take out a pad, moving its sinks to its input net
proc remove_pad {pad} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  set sinks {}
  foreach term [$output_net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks $term
    }
  }
  foreach term $sinks {
    $term disconnect
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
  foreach term $sinks {
    $term connect $input_net
  }
}

# Driver of a cell's input net, or nothing at the clock port
proc input_driver {inst} {
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Take out the delay pads in front of leaves that arrive after the latest unpadded leaf
# The tree is balanced on placement estimates, and a padded branch whose wires came out slower than estimated
# then arrives after the branches that set the balance target. A pad goes when a leaf below it is late and every
# leaf below it stays no earlier than the earliest leaf of the tree without it, so that skew does not grow. Each
# round takes out the highest such pad of every branch, and times the tree again.
proc trim_clock_pads {rounds} {
  global subtree_span unpadded_latest leaf_times
  set block [ord::get_db_block]
  set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set subtree_span {}
    set leaf_times {}
    set unpadded_latest 0.0
    sta::worst_slack_cmd max
    walk_clock_tree $root 0
    set times [dict values $leaf_times]
    set earliest_leaf [tcl::mathfunc::min {*}$times]
    progress [format "clock round %d: leaves %.1f to %.1f ps at SS, latest without a pad %.1f ps" $round \
      $earliest_leaf [tcl::mathfunc::max {*}$times] $unpadded_latest]
    set late {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match clkpad_* $name] || ![dict exists $subtree_span $name]} {
        continue
      }
      lassign [dict get $subtree_span $name] earliest latest
      set delay [expr {[latest_arrival [$inst findITerm Y]] - [latest_arrival [$inst findITerm A]]}]
      if {$latest > $unpadded_latest + 1.0 && $earliest - $delay >= $earliest_leaf} {
        dict set late $name $inst
      }
    }
    set chosen {}
    dict for {name pad} $late {
      set above [input_driver $pad]
      while {$above ne "" && ![dict exists $late [$above getName]]} {
        set above [input_driver $above]
      }
      if {$above eq ""} {
        lappend chosen $pad
      }
    }
    if {![llength $chosen]} {
      break
    }
    foreach pad $chosen {
      remove_pad $pad
    }
    incr total [llength $chosen]
    progress "clock round $round: took out [llength $chosen] pads"
  }
  return $total
}

# Split the clock leaves whose register pins see a slow edge
# Sign-off limits the slew at register clock pins to 60 ps at the typical corner. On route-6's final layout the
# 38 registers behind u_writeback.copy[0].beat[0].u_beat_gate.u_icg_clone_28, an ICGx8DC with 13.7 fF of wire,
# read 66.0 ps there and 73.8 ps at the slow corner, and no other leaf passed 59.6 ps at the slow corner. A leaf
# whose worst pin passes the limit given at the slow corner gets a copy of its cell, with the same inputs, which
# takes the sinks beyond the median along the wider side of their spread and stands at their centre. The repair
# legalizes the copy with the other new cells.
proc split_slow_clock_leaves {limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[is_clock_leaf $inst] && [[clock_output $inst] getNet] ne "NULL"} {
      lappend leaves $inst
    }
  }
  set split 0
  foreach inst $leaves {
    set output [clock_output $inst]
    set net [$output getNet]
    set sinks {}
    set worst 0.0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lassign [[$term getInst] getLocation] x y
        lappend sinks [list $term $x $y]
      }
    }
    if {$worst <= $limit || [llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
    }
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
      lassign $sink term x y
      $term disconnect
      $term connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    progress [format "split %s: %.1f ps at SS on %d pins, %d moved to its copy" [$inst getName] $worst \
      [llength $sinks] [llength $moved]]
    incr split
  }
  return $split
}
