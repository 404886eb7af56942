# BUS REPEATERS
# Wire repair leaves some nets of the buses with a load farther from its driver than the bus
# plan's repeater spacing: it does not count a slew buffer's net of two nearby loads as long.
# Every such net from a station register or a bank's read data to the next register gets a
# repeater halfway to its far loads here, on the legalized placement. The repeaters are then
# fixed and kept from later repair.
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round($::env(BUS_REPEATER_SPACING) * $dbu)}]
set repeater_master [[ord::get_db] findMaster $::env(BUS_REPEATER_CELL)]

proc pin_position {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Data loads only: scan links are stitched again with the clock tree.
proc far_loads {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set start [pin_position $driver]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}
        && [distance $start [pin_position $iterm]] > $::spacing} {
      lappend far $iterm
    }
  }
  return $far
}

# Bus nets
set sources {}
foreach cell [get_cells $::env(BUS_STATION_CELLS)] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isSequential]} {
    lappend sources $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend sources $inst
  }
}
set bus_nets [dict create]
set queue {}
foreach inst $sources {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $bus_nets [$net getName]]} {
    continue
  }
  dict set bus_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "bus nets from [llength $sources] stations and banks: [dict size $bus_nets]"

# Repeater sites
# The point halfway along either bend of the route is tried before the straight middle, so
# that a repeater between the band and a channel lands beside the banks, not on one.
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend bank_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_x}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_x}]]
  }
}

proc on_bank {point} {
  lassign $point x y
  foreach box $::bank_boxes {
    if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} {
      return 1
    }
  }
  return 0
}

proc repeater_site {start end} {
  lassign $start x0 y0
  lassign $end x1 y1
  set half [expr {[distance $start $end] / 2}]
  set across [expr {abs($x1 - $x0)}]
  set sign_x [expr {$x1 >= $x0 ? 1 : -1}]
  set sign_y [expr {$y1 >= $y0 ? 1 : -1}]
  if {$half <= $across} {
    set level_first [list [expr {$x0 + $sign_x * $half}] $y0]
  } else {
    set level_first [list $x1 [expr {$y0 + $sign_y * ($half - $across)}]]
  }
  set upright [expr {abs($y1 - $y0)}]
  if {$half <= $upright} {
    set upright_first [list $x0 [expr {$y0 + $sign_y * $half}]]
  } else {
    set upright_first [list [expr {$x0 + $sign_x * ($half - $upright)}] $y1]
  }
  set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  foreach site [list $level_first $upright_first $middle] {
    if {![on_bank $site]} {
      return $site
    }
  }
  return $middle
}

# Splitting
# The farthest load shares its repeater only with far loads within a tenth of the spacing, so
# loads in two channels get a repeater each and no repeater's wire crosses a bank. The
# repeater stands halfway between the driver and the group's centre, and the new net and what
# remains of the old one are checked again.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set repeaters {}
set queue [dict values $bus_nets]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set far [far_loads $net]
  if {[llength $far] == 0} {
    continue
  }
  set start [pin_position [net_driver $net]]
  set far [lsort -decreasing -command {apply {{a b} {
    expr {[distance $::start [pin_position $a]] - [distance $::start [pin_position $b]]}}}} $far]
  set farthest [pin_position [lindex $far 0]]
  set group {}
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    set at [pin_position $iterm]
    if {[distance $farthest $at] <= $spacing / 10} {
      lappend group $iterm
      incr sum_x [lindex $at 0]
      incr sum_y [lindex $at 1]
    }
  }
  set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  lassign [repeater_site $start $centre] x y

  set name bus_repeater_[llength $repeaters]
  set inst [odb::dbInst_create $block $repeater_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr {$x - [$repeater_master getWidth] / 2}] [expr {$y - $y % $row_height}]
  $inst setPlacementStatus PLACED
  lappend repeaters $inst
  lappend queue $net $output
  puts [format "%s on %s: %d loads, %.1f um from the driver, site (%.1f, %.1f)" $name [$net getName] \
    [llength $group] [expr {[distance $start $farthest] / double($dbu)}] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}
puts "bus repeaters placed: [llength $repeaters]"

# Legalization
# Only the repeaters move, so every other stretch stays as measured above. The fixed status
# keeps later legalization from moving them and set_dont_touch keeps repair from sizing or
# removing them. Their nets stay free, so hold repair can still pad the loads behind them.
if {[llength $repeaters] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $repeaters} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $repeaters {
    $inst setPlacementStatus FIRM
  }
  set_dont_touch [get_cells bus_repeater_*]
}

set longest 0
set over 0
dict for {name net} $bus_nets {
  set start [pin_position [net_driver $net]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
      set length [distance $start [pin_position $iterm]]
      set longest [expr {max($longest, $length)}]
      incr over [expr {$length > $spacing}]
    }
  }
}
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  set start [pin_position [$inst findITerm Y]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set length [distance $start [pin_position $iterm]]
      set longest [expr {max($longest, $length)}]
      incr over [expr {$length > $spacing}]
    }
  }
}
puts [format "bus nets after repeaters: longest driver to load %.1f um, %d loads over %.0f um" \
  [expr {$longest / double($dbu)}] $over $::env(BUS_REPEATER_SPACING)]
