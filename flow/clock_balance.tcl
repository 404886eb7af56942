# CLOCK BALANCE
# Each net below a tap reaches its registers in its own time. The nets aim at the mean over
# all registers, the west input registers at their planned lead. A net that is off its aim by
# more than the tolerance tries every size of the balance lists on each of its level buffers,
# the builder's buffers below them (all of one size) and its gate or distribution buffer, and
# keeps the one change that brings it nearest; the tree is then timed again. A weaker cell is
# not always slower, since a stronger one loads the cell above it more. A single cell may
# become a delay cell (HB), but not a distribution buffer, which drives the whole group.
proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $cell
}

proc mean_arrival {net} {
  set total 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lassign [mean_arrival [[$inst findITerm Y] getNet]] sum number
      set total [expr {$total + $sum}]
      incr count $number
    } else {
      set total [expr {$total + [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
      incr count
    }
  }
  return [list $total $count]
}

proc top_cell {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return $driver
}

# The padding puts each level buffer on the driver's side of the net, so a register net is
# driven by its lowest level buffer, and the gate or distribution buffer stands at the top.
proc balance_cells {net} {
  set groups {}
  set cell [top_cell $net]
  while {[string match "clk_level*" [$cell getName]]} {
    lappend groups [list $cell]
    set cell [top_cell [[$cell findITerm A] getNet]]
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] > 0 && [llength [lsearch -all -regexp [lmap load $loads {[$load getMaster] getName}] {^(BUF|HB)}]] == [llength $loads]} {
    lappend groups $loads
  }
  lappend groups [list $cell]
  return $groups
}
# A buffer that drives registers keeps to the tree builder's own buffers, since a weaker one
# breaks the clock pin slew limit (60.03 ps at TT against 60 ps behind a BUFx2, run tree-3).
proc drives_registers {cells} {
  foreach cell $cells {
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc net_arrivals {nets} {
  set arrivals [dict create]
  set total 0
  set count 0
  foreach net $nets {
    lassign [mean_arrival $net] sum number
    dict set arrivals [$net getName] [expr {$sum / $number}]
    set total [expr {$total + $sum}]
    incr count $number
  }
  return [list $arrivals [expr {$total / $count}]]
}

# Returns the mean and the cells that changed.
proc balance_nets {nets rounds estimate} {
  set buffer_steps $::env(CLOCK_BALANCE_BUFFERS)
  set gate_steps $::env(CLOCK_BALANCE_GATES)
  set sizes_before [dict create]
  foreach net $nets {
    foreach cell [concat {*}[balance_cells $net]] {
      dict set sizes_before $cell [[$cell getMaster] getName]
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    lassign [net_arrivals $nets] arrivals mean
    set changed 0
    set worst 0
    foreach net $nets {
      set aim $mean
      set cells [balance_cells $net]
      if {[string match $::env(WEST_INPUT_GATE) [[lindex $cells end 0] getName]]} {
        set aim [expr {$mean - $::env(WEST_INPUT_LEAD)}]
      }
      set offset [expr {[dict get $arrivals [$net getName]] - $aim}]
      set worst [expr {max($worst, abs($offset))}]
      if {abs($offset) <= $::env(CLOCK_BALANCE_TOLERANCE)} {
        continue
      }
      set choice {}
      set nearest [expr {abs($offset)}]
      foreach group $cells {
        set sizes [lmap cell $group {[$cell getMaster] getName}]
        set size [lindex $sizes 0]
        set steps [expr {[string match "ICG*" $size] ? $gate_steps : $buffer_steps}]
        set slow_allowed [expr {[llength $group] == 1 && ![string match "clk_dist*" [[lindex $group 0] getName]]}]
        set leaf [expr {![string match "ICG*" $size] && [drives_registers $group]}]
        foreach step $steps {
          if {$step eq $size || $size ni $steps || ([string match "HB*" $step] && !$slow_allowed) ||
              ($leaf && $step ni $::env(CLOCK_BUFFERS))} {
            continue
          }
          foreach cell $group {
            $cell swapMaster [master $step]
          }
          lassign [mean_arrival $net] sum number
          foreach cell $group old $sizes {
            $cell swapMaster [master $old]
          }
          set trial [expr {abs($sum / $number - $aim)}]
          if {$trial < $nearest - 0.5} {
            set nearest $trial
            set choice [list $group $step]
          }
        }
      }
      if {[llength $choice]} {
        foreach cell [lindex $choice 0] {
          $cell swapMaster [master [lindex $choice 1]]
        }
        incr changed
      }
    }
    puts [format "balance round %d: mean %.1f ps at SS, worst net %.1f ps from its aim, %d cells resized" \
      $round $mean $worst $changed]
    if {$changed == 0} {
      break
    }
  }

  lassign [net_arrivals $nets] arrivals mean
  set values [dict values $arrivals]
  puts [format "balanced: mean %.1f ps at SS, nets from %.1f to %.1f ps" $mean [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
  foreach net $nets {
    set offset [expr {[dict get $arrivals [$net getName]] - $mean}]
    if {abs($offset) > 2 * $::env(CLOCK_BALANCE_TOLERANCE)} {
      puts [format "net off the mean: %+6.1f ps %5d registers %s (%s)" $offset [lindex [mean_arrival $net] 1] \
        [$net getName] [lmap group [balance_cells $net] {[[lindex $group 0] getMaster] getName}]]
    }
  }
  set changed {}
  dict for {cell size} $sizes_before {
    if {[[$cell getMaster] getName] ne $size} {
      lappend changed $cell
    }
  }
  return [list $mean $changed]
}

# Register nets of a built tree: below every register gate and distribution buffer that the
# designed levels reach from clk, past its level buffers.
proc register_nets {} {
  set tops {}
  set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match "ICG*" $name]} {
        lappend tops [$inst findITerm GCLK]
      } elseif {[string match "clk_dist_*" [$inst getName]]} {
        lappend tops [$inst findITerm Y]
      } elseif {[regexp {^(BUF|HB)} $name] && [string match "clk_*" [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  set nets {}
  foreach output $tops {
    set net [$output getNet]
    set banks 0
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $loads] == 1 && [string match "clk_level*" [[lindex $loads 0] getName]]} {
        set net [[[lindex $loads 0] findITerm Y] getNet]
        continue
      }
      foreach load $loads {
        if {[[$load getMaster] isBlock] || [string match "clk_bank_delay*" [$load getName]]} {
          set banks 1
        }
      }
      break
    }
    if {!$banks} {
      lappend nets $net
    }
  }
  return $nets
}
