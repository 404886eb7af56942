# CLOCK BALANCE
# Each net below a tap reaches its registers in its own time. The nets aim at the mean over
# all registers at SS and at FF (the west input registers at SS at their planned lead), and a
# net's offset is the larger of its offsets at the two corners. In a session with several
# scenes, a pin's latest arrival is that of the slow scene and its earliest that of the fast.
# A net off its aim by more than the tolerance (CLOCK_PORT_TOLERANCE for a net that clocks a
# port register of the ports in CLOCK_PORT_BALANCE, else CLOCK_BALANCE_TOLERANCE) tries every
# size of the balance lists on each of its level buffers, on each level of the builder's
# buffers below them (all of a level one size) and on its gate or distribution buffer, and
# keeps the one change that brings it nearest; where no one change brings it within the
# tolerance, it tries every pair of changes on two of those groups. The tree is then timed
# again. A weaker cell is not always slower, since a stronger one loads the cell above it more.
# A single cell may become a delay cell (HB), but not a distribution buffer, which drives the
# whole group.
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

# Sums of the latest (SS) and earliest (FF) arrivals at a net's registers, and their count.
proc corner_arrivals {net} {
  set late 0
  set early 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lassign [corner_arrivals [[$inst findITerm Y] getNet]] sum_late sum_early number
      set late [expr {$late + $sum_late}]
      set early [expr {$early + $sum_early}]
      incr count $number
    } else {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set late [expr {$late + [get_property $pin arrival_max_rise]}]
      set early [expr {$early + [get_property $pin arrival_min_rise]}]
      incr count
    }
  }
  return [list $late $early $count]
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
# Groups: each level buffer, the builder's buffers level by level (all of a level one size)
# down to the first level of more than one, and the gate or distribution buffer.
proc balance_cells {net} {
  set groups {}
  set cell [top_cell $net]
  while {[string match "clk_level*" [$cell getName]]} {
    lappend groups [list $cell]
    set cell [top_cell [[$cell findITerm A] getNet]]
  }
  # The builder's buffers: the net's loads, and below a single one its own loads, down to the
  # first level with more than one.
  set below $net
  while {1} {
    set loads [lmap iterm [$below getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 0 ||
        [llength [lsearch -all -regexp [lmap load $loads {[$load getMaster] getName}] {^(BUF|HB)}]] != [llength $loads]} {
      break
    }
    lappend groups $loads
    if {[llength $loads] > 1} {
      break
    }
    set below [[[lindex $loads 0] findITerm Y] getNet]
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
  set late 0
  set early 0
  set count 0
  foreach net $nets {
    lassign [corner_arrivals $net] sum_late sum_early number
    dict set arrivals [$net getName] [list [expr {$sum_late / $number}] [expr {$sum_early / $number}]]
    set late [expr {$late + $sum_late}]
    set early [expr {$early + $sum_early}]
    incr count $number
  }
  return [list $arrivals [list [expr {$late / $count}] [expr {$early / $count}]]]
}

proc net_offset {net aims} {
  lassign [corner_arrivals $net] late early number
  lassign $aims aim_late aim_early
  return [expr {max(abs($late / $number - $aim_late), abs($early / $number - $aim_early))}]
}

# Those of the nets that clock a port register of CLOCK_PORT_BALANCE (one that an input reaches
# or that reaches an output), found from the register's clock pin up through the builder's
# buffers.
proc port_register_nets {nets} {
  set found {}
  if {$::env(CLOCK_PORT_BALANCE) eq ""} {
    return $found
  }
  set names [dict create]
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set inputs [get_ports -quiet $::env(CLOCK_PORT_BALANCE) -filter "direction == input"]
  set outputs [get_ports -quiet $::env(CLOCK_PORT_BALANCE) -filter "direction == output"]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $clock eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    while {$net ne "NULL" && ![dict exists $names [$net getName]]} {
      set driver [top_cell $net]
      if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net ne "NULL"} {
      dict set found [$net getName] 1
    }
  }
  puts "nets that clock the registers behind $::env(CLOCK_PORT_BALANCE): [dict size $found]"
  return $found
}

# The changes that a net may try: for each of its cell groups, every allowed size.
proc net_steps {cells} {
  set buffer_steps $::env(CLOCK_BALANCE_BUFFERS)
  set gate_steps $::env(CLOCK_BALANCE_GATES)
  set options {}
  foreach group $cells {
    set sizes [lmap cell $group {[$cell getMaster] getName}]
    set size [lindex $sizes 0]
    set steps [expr {[string match "ICG*" $size] ? $gate_steps : $buffer_steps}]
    set slow_allowed [expr {[llength $group] == 1 && ![string match "clk_dist*" [[lindex $group 0] getName]]}]
    set leaf [expr {![string match "ICG*" $size] && [drives_registers $group]}]
    set group_steps {}
    foreach step $steps {
      if {$step eq $size || $size ni $steps || ([string match "HB*" $step] && !$slow_allowed) ||
          ($leaf && $step ni $::env(CLOCK_BUFFERS))} {
        continue
      }
      lappend group_steps $step
    }
    lappend options [list $group $sizes $group_steps]
  }
  return $options
}

proc set_size {group size} {
  foreach cell $group {
    $cell swapMaster [master $size]
  }
}

proc restore_sizes {group sizes} {
  foreach cell $group old $sizes {
    $cell swapMaster [master $old]
  }
}

# Returns the mean at SS and the cells that changed.
proc balance_nets {nets rounds estimate} {
  set sizes_before [dict create]
  foreach net $nets {
    foreach cell [concat {*}[balance_cells $net]] {
      dict set sizes_before $cell [[$cell getMaster] getName]
    }
  }
  set port_nets [port_register_nets $nets]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    lassign [net_arrivals $nets] arrivals means
    lassign $means mean mean_early
    set changed 0
    set pairs 0
    set worst 0
    foreach net $nets {
      set cells [balance_cells $net]
      set aims $means
      if {[string match $::env(WEST_INPUT_GATE) [[lindex $cells end 0] getName]]} {
        set aims [list [expr {$mean - $::env(WEST_INPUT_LEAD)}] $mean_early]
      }
      set tolerance [expr {[dict exists $port_nets [$net getName]] ? $::env(CLOCK_PORT_TOLERANCE) :
        $::env(CLOCK_BALANCE_TOLERANCE)}]
      lassign [dict get $arrivals [$net getName]] late early
      set offset [expr {max(abs($late - [lindex $aims 0]), abs($early - [lindex $aims 1]))}]
      set worst [expr {max($worst, $offset)}]
      if {$offset <= $tolerance} {
        continue
      }
      set choice {}
      set nearest $offset
      set options [net_steps $cells]
      foreach option $options {
        lassign $option group sizes steps
        foreach step $steps {
          set_size $group $step
          set trial [net_offset $net $aims]
          restore_sizes $group $sizes
          if {$trial < $nearest - 0.5} {
            set nearest $trial
            set choice [list [list $group $step]]
          }
        }
      }
      if {$nearest > $tolerance} {
        for {set a 0} {$a < [llength $options] - 1} {incr a} {
          lassign [lindex $options $a] group_a sizes_a steps_a
          for {set b [expr {$a + 1}]} {$b < [llength $options]} {incr b} {
            lassign [lindex $options $b] group_b sizes_b steps_b
            foreach step_a $steps_a {
              set_size $group_a $step_a
              foreach step_b $steps_b {
                set_size $group_b $step_b
                set trial [net_offset $net $aims]
                restore_sizes $group_b $sizes_b
                if {$trial < $nearest - 0.5} {
                  set nearest $trial
                  set choice [list [list $group_a $step_a] [list $group_b $step_b]]
                }
              }
              restore_sizes $group_a $sizes_a
            }
          }
        }
        if {[llength $choice] == 2} {
          incr pairs
        }
      }
      foreach change $choice {
        set_size {*}$change
      }
      if {[llength $choice]} {
        incr changed
      }
    }
    puts [format "balance round %d: mean %.1f ps at SS and %.1f ps at FF, worst net %.1f ps from its aim, %d nets changed (%d by two cells)" \
      $round $mean $mean_early $worst $changed $pairs]
    if {$changed == 0} {
      break
    }
  }

  lassign [net_arrivals $nets] arrivals means
  lassign $means mean mean_early
  set lates [lmap value [dict values $arrivals] {lindex $value 0}]
  set earlies [lmap value [dict values $arrivals] {lindex $value 1}]
  puts [format "balanced: mean %.1f ps at SS, nets from %.1f to %.1f ps; mean %.1f ps at FF, nets from %.1f to %.1f ps" \
    $mean [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
    $mean_early [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$earlies]]
  foreach net $nets {
    lassign [dict get $arrivals [$net getName]] late early
    set offset [expr {$late - $mean}]
    set offset_early [expr {$early - $mean_early}]
    set tolerance [expr {[dict exists $port_nets [$net getName]] ? $::env(CLOCK_PORT_TOLERANCE) :
      2 * $::env(CLOCK_BALANCE_TOLERANCE)}]
    if {max(abs($offset), abs($offset_early)) > $tolerance} {
      puts [format "net off the mean: %+6.1f ps at SS %+6.1f ps at FF %5d registers %s (%s)" $offset $offset_early \
        [lindex [corner_arrivals $net] 2] [$net getName] [lmap group [balance_cells $net] {[[lindex $group 0] getMaster] getName}]]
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
