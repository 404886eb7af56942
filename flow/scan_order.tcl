source flow/scan_common.tcl

# SCAN ORDER AFTER THE TREE
# A chain link has no logic, so at hold the derate on the part of the tree that two neighbours
# do not share costs about as much as the flop's own delay. Each chain keeps its strip and its
# ports, and is stitched again along the tree: it visits the branches of the tree depth first,
# so that most links join flops of one leaf net and most of the rest join flops of sibling
# leaves. Branches and flops are taken nearest first, from the chain's scan_in pin on.
proc clock_parent {net} {
  if {[llength [$net getBTerms]] > 0} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    return [[$inst findITerm CLK] getNet]
  }
  return [[lindex [input_of $inst] 0] getNet]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Depth first from net, each time to the nearest flop or branch centre. With a goal, the flop
# or branch nearest the goal is kept for last, and that branch is ordered towards the goal in
# turn, so that the chain ends beside its scan_out pin.
proc tree_order {net position {goal ""}} {
  global branches flops_on centre_of
  set items {}
  if {[dict exists $flops_on $net]} {
    foreach inst [dict get $flops_on $net] {
      lappend items [list flop $inst [centre [$inst getBBox]]]
    }
  }
  if {[dict exists $branches $net]} {
    foreach child [dict keys [dict get $branches $net]] {
      lappend items [list branch $child [dict get $centre_of $child]]
    }
  }
  set last {}
  if {$goal ne "" && [llength $items] > 0} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $items]} {incr i} {
      set d [distance $goal [lindex $items $i 2]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set last [lindex $items $best]
    set items [lreplace $items $best $best]
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $items]} {incr i} {
      set d [distance $position [lindex $items $i 2]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    lassign [lindex $items $best] kind object point
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set position $point
    } else {
      set below [tree_order $object $position]
      lappend order {*}$below
      set position [centre [[lindex $below end] getBBox]]
    }
  }
  if {[llength $last] > 0} {
    lassign $last kind object point
    if {$kind eq "flop"} {
      lappend order $object
    } else {
      lappend order {*}[tree_order $object $position $goal]
    }
  }
  return $order
}

# The net that feeds the chain's first SI pin, through the port's buffers and inverters, and
# the input pin at which the chain's last QN is to enter the path to the scan_out port. That
# path keeps the buffers and inverters that serve the port alone.
proc single_input_cell {inst} {
  return [expr {[inst_is_buffer $inst] && [llength [input_of $inst]] == 1}]
}

proc inst_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc chain_head {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads [input_loads $net]
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    if {[llength $loads] != 1 || ![single_input_cell [[lindex $loads 0] getInst]]} {
      break
    }
    set net [[connected_output [[lindex $loads 0] getInst]] getNet]
  }
  error "scan_in\[$chain\] reaches no SI pin through buffers"
}

proc chain_tail {chain} {
  global block
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set pin ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![single_input_cell [$driver getInst]]} {
      break
    }
    set pin [lindex [input_of [$driver getInst]] 0]
    set upstream [$pin getNet]
    set source [driver_of $upstream]
    if {[llength [$upstream getBTerms]] > 0 || [llength [input_loads $upstream]] > 1
        || $source eq "NULL" || ![single_input_cell [$source getInst]]} {
      break
    }
    set net $upstream
  }
  if {$pin eq ""} {
    error "scan_out\[$chain\] has no buffer or inverter ahead of it"
  }
  return $pin
}

# TREE BRANCHES OF EACH CHAIN
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set branches {}
  set flops_on {}
  set points {}
  set root ""
  foreach inst [lindex $members $chain] {
    set net [[$inst findITerm CLK] getNet]
    dict lappend flops_on [$net getName] $inst
    set point [centre [$inst getBBox]]
    while {$net ne ""} {
      dict lappend points [$net getName] $point
      set parent [clock_parent $net]
      if {$parent eq ""} {
        set root [$net getName]
      } else {
        dict set branches [$parent getName] [$net getName] 1
      }
      set net $parent
    }
  }
  set centre_of {}
  dict for {net list} $points {
    set x 0
    set y 0
    foreach point $list {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set centre_of $net [list [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]]
  }
  # The walk starts in the band, at the upper edge of the band (50 um above the core's middle,
  # the band being 101 um tall) below the chain's scan_in pin, and ends at its scan_out pin.
  # The register behind scan_in then takes the clock of a band group, near the mean, as
  # sign-off's port register rule asks (within 40 ps): started at the pin on the north edge, a
  # chain began in a north channel group, 44.5 ps after the mean at SS (signoff-6). Its last
  # register stays beside the scan_out pin, in a north channel group (38.7 ps after the mean
  # in trial 23b). Started and ended in the band's middle, the chains left 1.4 ps of hold at
  # FF on a long link (runs/tree-2.rst, trial 22).
  set band_edge [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2 + 50000}]
  set start [list [lindex [centre [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]] 0] $band_edge]
  set goal [centre [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]]
  set order [tree_order $root $start $goal]
  if {[llength $order] != [llength [lindex $members $chain]]} {
    error "chain $chain: the tree order holds [llength $order] of [llength [lindex $members $chain]] flops"
  }
  lappend orders [end_off_first_stages $order $first_stages]
}

# STITCHING AGAIN
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heads [chain_head $chain]
  lappend tails [chain_tail $chain]
}
foreach inst $scan_flops {
  [$inst findITerm SI] disconnect
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [lindex $heads $chain]
  set same_leaf 0
  set last_leaf ""
  foreach inst [lindex $orders $chain] {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_link"]
    }
    set previous [$output getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq $last_leaf} {
      incr same_leaf
    }
    set last_leaf $leaf
  }
  # The port's buffers are kept from repair, which also bars this change to them.
  set tail [lindex $tails $chain]
  set tail_inst [$tail getInst]
  set kept [$tail_inst isDoNotTouch]
  $tail_inst setDoNotTouch 0
  $tail disconnect
  $tail connect $previous
  $tail_inst setDoNotTouch $kept
  puts [format "chain %2d  %5d flops  %5d links within a leaf net" $chain \
    [llength [lindex $orders $chain]] $same_leaf]
}
