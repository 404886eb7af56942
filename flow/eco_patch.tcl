set ::clock_tree_built 1
source flow/load.tcl
source flow/scan_common.tcl
source flow/eco_common.tcl

set db [ord::get_db]
source $::env(ECO_PATCH)
set log [open $stage_dir/changes.tsv w]

proc db_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc placed_at {inst} {
  return [$inst getLocation]
}

# FILLERS
# Every filler and decap leaves, so that new cells find free sites. The final stage puts back
# each one that no new cell overlaps, under its own name and in its own place.
set filler_masters $::env(FILL_CELLS)
set fillers [open $stage_dir/fillers.tsv w]
set removed_fillers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_masters} {
    puts $fillers [join [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]] \t]
    odb::dbInst_destroy $inst
    incr removed_fillers
  }
}
close $fillers
puts "fillers and decaps taken out: $removed_fillers"
set cells_before [cell_states]
set nets_before [net_pins]
global_route -start_incremental

# OLD CONES
# The cells that drive a rewired pin, back to registers, macros and ports. Only these may be
# swept once the pins have moved to the new cones.
proc fanin_cells {iterm} {
  set cells {}
  set stack [list [$iterm getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram)} $master] || [dict exists $cells $inst]} {
      continue
    }
    dict set cells $inst 1
    foreach input [input_of $inst] {
      lappend stack [$input getNet]
    }
  }
  return [dict keys $cells]
}

proc port_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    error "output $port is not driven by a port buffer"
  }
  return [$driver getInst]
}

set old_cone {}
foreach rewire [dict get $patch rewires] {
  if {[dict exists $rewire port]} {
    set buffer [port_driver [dict get $rewire port]]
    set pin [lindex [input_of $buffer] 0]
  } else {
    set pin [[$block findInst [db_name [dict get $rewire register]]] findITerm [dict get $rewire pin]]
  }
  foreach inst [fanin_cells $pin] {
    dict set old_cone $inst 1
  }
}
puts "cells in the old cones: [dict size $old_cone]"

# NETS OF THE PATCH
# A leaf of a new cone is the register output or port of the release. An input port is met
# after its port buffer, and an inverting port buffer gets a new inverter behind it.
set new_cells {}
set created_nets {}
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]

proc new_inst {master name} {
  global block new_cells log
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ([$master getName])"
  }
  lappend new_cells $inst
  puts $log "added\t$name\t[$master getName]"
  return $inst
}

proc patch_net {key} {
  global block created_nets inverter_master
  if {[dict exists $key new]} {
    set name [dict get $key new]
    if {![dict exists $created_nets $name]} {
      dict set created_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $created_nets $name]
  }
  if {[dict exists $key register]} {
    set inst [$block findInst [db_name [dict get $key register]]]
    if {$inst eq "NULL"} {
      error "register [dict get $key register] is not in the database"
    }
    set iterm [$inst findITerm [dict get $key pin]]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block "[$inst getName]_[dict get $key pin]_eco"]
    }
    return [$iterm getNet]
  }
  set port [dict get $key port]
  set name eco_port_[string map {\[ _ \] _} $port]
  if {[dict exists $created_nets $name]} {
    return [dict get $created_nets $name]
  }
  set net [[$block findBTerm $port] getNet]
  set buffer ""
  set inverter ""
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set buffer [$iterm getInst]
    } elseif {[string match INV* $master] && $inverter eq ""} {
      set inverter [$iterm getInst]
    }
  }
  if {$buffer ne ""} {
    set net [[connected_output $buffer] getNet]
  } elseif {$inverter ne ""} {
    set inst [new_inst $inverter_master eco_port_inverter_[string map {\[ _ \] _} $port]]
    [$inst findITerm A] connect [[connected_output $inverter] getNet]
    set net [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $net
  } else {
    error "input $port has no port buffer"
  }
  dict set created_nets $name $net
  return $net
}

# NEW CONE CELLS
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [new_inst $master [db_name [dict get $cell name]]]
  dict for {pin key} [dict get $cell pins] {
    [$inst findITerm $pin] connect [patch_net $key]
  }
}

# NEW REGISTERS
# Each takes the scan twin of its synthesized flop.
set twin {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set twin $plain $scan
}
set new_registers {}
foreach register [dict get $patch registers] {
  regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [dict get $register master] -> plain vt
  if {![dict exists $twin $plain]} {
    error "no scan twin for [dict get $register master]"
  }
  set master [$db findMaster [dict get $twin $plain]_ASAP7_75t_$vt]
  set inst [new_inst $master [db_name [dict get $register name]]]
  dict for {pin key} [dict get $register pins] {
    [$inst findITerm $pin] connect [patch_net $key]
  }
  lappend new_registers [list $inst [dict get $register clock]]
}

# REWIRES
# A register pin or an output port buffer moves to its new cone. An inverting port buffer gets
# the new cone through a new inverter.
foreach rewire [dict get $patch rewires] {
  set net [patch_net [dict get $rewire net]]
  if {[dict exists $rewire port]} {
    set buffer [port_driver [dict get $rewire port]]
    set pin [lindex [input_of $buffer] 0]
    if {[string match INV* [[$buffer getMaster] getName]]} {
      set inst [new_inst $inverter_master eco_port_inverter_[string map {\[ _ \] _} [dict get $rewire port]]]
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block eco_port_[string map {\[ _ \] _} [dict get $rewire port]]]
      [$inst findITerm Y] connect $net
    }
  } else {
    set pin [[$block findInst [db_name [dict get $rewire register]]] findITerm [dict get $rewire pin]]
  }
  # A port buffer is held as dont_touch; it is freed for the change and held again.
  set held [[$pin getInst] isDoNotTouch]
  [$pin getInst] setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  [$pin getInst] setDoNotTouch $held
  puts $log "rewired\t[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# SWEEP
# Old cone cells left without a load go, with their nets.
set swept 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $old_cone] {
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    puts $log "removed\t[$inst getName]\t[[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    dict unset old_cone $inst
    incr swept
    set changed 1
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "cells removed: $swept"

# CLOCK LEAVES
# A new flop joins a leaf net of its own clock or clock gate: the leaf whose sinks lie nearest
# to the flop's data, with at most two new flops on any leaf.
proc clock_leaves {net} {
  set leaves {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && ![string match "ICG*" $master]} {
        lappend stack [[connected_output $inst] getNet]
      } elseif {[string match "SDF*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Placed neighbours of a cell, found through new cells up to ten steps away.
proc placed_neighbours {inst} {
  global new_cell_set
  set found {}
  set frontier [list $inst]
  set seen [dict create $inst 1]
  for {set step 0} {$step < 10 && [llength $found] == 0} {incr step} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $seen $neighbour]} {
            continue
          }
          dict set seen $neighbour 1
          if {[dict exists $new_cell_set $neighbour]} {
            lappend next $neighbour
          } else {
            lappend found $neighbour
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set new_cell_set {}
foreach inst $new_cells {
  dict set new_cell_set $inst 1
}

# A flop of the leaf whose scan input comes from another flop of the leaf, or nothing.
proc chain_link {sinks} {
  foreach next_flop $sinks {
    set source [data_source [[$next_flop findITerm SI] getNet]]
    if {[lindex $source 0] eq "inst" && [lsearch -exact $sinks [lindex $source 1]] >= 0} {
      return $next_flop
    }
  }
  return ""
}

set leaves_of {}
set use_of_leaf {}
foreach entry $new_registers {
  lassign $entry inst clock
  if {[dict exists $clock port]} {
    set source [[$block findBTerm [dict get $clock port]] getNet]
  } else {
    set gate [$block findInst [db_name [dict get $clock register]]]
    set source [[$gate findITerm [dict get $clock pin]] getNet]
  }
  if {![dict exists $leaves_of $source]} {
    dict set leaves_of $source [clock_leaves $source]
  }
  set data [placed_neighbours $inst]
  if {[llength $data] == 0} {
    error "[$inst getName] has no placed neighbour"
  }
  lassign [centre $data] x y
  set best ""
  foreach leaf [dict get $leaves_of $source] {
    lassign $leaf net sinks
    if {[dict exists $use_of_leaf $net] && [dict get $use_of_leaf $net] >= 2} {
      continue
    }
    lassign [centre $sinks] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set next_flop [chain_link $sinks]
    if {$next_flop ne ""} {
      set best $leaf
      set best_distance $distance
      set link $next_flop
    }
  }
  if {$best eq ""} {
    error "no clock leaf with a chain link between two of its flops left for [$inst getName]"
  }
  lassign $best net sinks
  dict incr use_of_leaf $net
  [$inst findITerm CLK] connect $net

  # SCAN LINK
  # The flop goes into a chain between two flops of its leaf: previous -> flop -> next.
  set si_net [[$link findITerm SI] getNet]
  [$inst findITerm SE] connect [[$link findITerm SE] getNet]
  [$inst findITerm SI] connect $si_net
  [$link findITerm SI] disconnect
  [$link findITerm SI] connect [[$inst findITerm QN] getNet]
  lassign [centre $sinks] sx sy
  $inst setLocation [expr {($sx + $x) / 2}] [expr {($sy + $y) / 2}]
  $inst setPlacementStatus PLACED
  puts $log "clock\t[$inst getName]\t[$net getName]\t[llength $sinks] sinks\tscan before [$link getName]"
}

# PLACEMENT
# New cells start at the centre of their placed neighbours, and only they move when the rows
# are legalized.
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    continue
  }
  set data [placed_neighbours $inst]
  if {[llength $data] == 0} {
    error "[$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}[centre $data]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cell_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
close $log
puts "cells added: [llength $new_cells], registers added: [llength $new_registers], removed: $swept"

# ROUTING
route_and_write $cells_before $nets_before
