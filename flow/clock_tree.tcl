source flow/load.tcl
source flow/scenes.tcl
source flow/clock_rc.tcl

source flow/port_buffers.tcl

set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

source flow/clock_balance.tcl

# BANK COLUMNS
# The pins of a column's two banks of one row face each other across its channel, so each
# channel's middle is the mean of the clock pins on either side of it. The band lies between
# the bank rows.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  lappend sram_clock_pins [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set box [$inst getBBox]
  if {[$box yMin] > $core_middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]

set pin_xs {}
foreach iterm $sram_clock_pins {
  lappend pin_xs [lindex [$iterm getAvgXY] 1]
}
set pin_xs [lsort -integer -unique $pin_xs]
set channels {}
set group {}
foreach x $pin_xs {
  if {[llength $group] > 0 && $x - [lindex $group end] > 20 * $dbu} {
    lappend channels [expr {([lindex $group 0] + [lindex $group end]) / 2}]
    set group {}
  }
  lappend group $x
}
lappend channels [expr {([lindex $group 0] + [lindex $group end]) / 2}]
set columns [llength $channels]
if {$columns != 8} {
  error "found $columns bank columns, expected 8"
}
puts "channel middles (um): [lmap x $channels {format %.2f [microns $x]}]"
puts "band (um): [format %.2f [microns $band_bottom]] to [format %.2f [microns $band_top]]"

proc column_of {x} {
  set best 0
  for {set column 1} {$column < [llength $::channels]} {incr column} {
    if {abs([lindex $::channels $column] - $x) < abs([lindex $::channels $best] - $x)} {
      set best $column
    }
  }
  return $best
}

# RESET SYNCHRONIZERS
# The placer puts the clk reset synchronizer beside its pin in column 4's north channel, where
# its leaf arrives about 35 ps late by wire. It is moved to the band's upper edge below its pin,
# onto a band group's net.
set reset_pin [[$block findBTerm $::env(RESET_SYNC_PORT)] getBBox]
set reset_x [expr {([$reset_pin xMin] + [$reset_pin xMax]) / 2}]
set row 2
foreach cell [get_cells $::env(RESET_SYNC_CELLS)] {
  set inst [sta::sta_to_db_inst $cell]
  $inst setLocation $reset_x [expr {($band_top - $row * 270) / 270 * 270}]
  $inst setPlacementStatus PLACED
  incr row
}

# CLOCK NET AS SYNTHESIZED
# Before the tree, the clk port drives every ungated register and every clock gate directly.
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set sram_gates {}
set ungated {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if {[string match "ICG*" $cell]} {
    set to_banks 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq $::env(SRAM_MASTER)} {
        incr to_banks
      }
    }
    if {$to_banks > 0} {
      lappend sram_gates $inst
    } else {
      lappend gates $inst
    }
  } elseif {[$iterm isInputSignal]} {
    if {[regexp {^(BUF|INV)} $cell]} {
      error "clk meets [$inst getName] ($cell) before the tree is built"
    }
    lappend ungated $iterm
  }
}
puts "clk as synthesized: [llength $ungated] ungated clock pins, [llength $gates] register gates,\
  [llength $sram_gates] bank gates"

# TREE CELLS
# Root, spine, taps and bank lines are placed at the positions derived in the physical
# design notes and fixed before the leaves are built.
proc tree_cell {name cell x y} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  set half_width [expr {[[master $cell] getWidth] / 2}]
  $inst setLocation [expr {$x - $half_width}] [expr {$y - $y % 270}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc drive {inst net} {
  [$inst findITerm A] connect $net
}

set die_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set top_row [expr {[$core yMax] - 2 * 270}]

# Root at the top of the channel nearest the clk pin; the trunk runs down that channel, with
# its repeaters, and ends at its foot, a buffer in the middle of the band at the middle of the
# die. The root also feeds the north bank line, so a repeater keeps the trunk off its load.
set clock_pin_x [expr {([[[$block findBTerm clk] getBBox] xMin] + [[[$block findBTerm clk] getBBox] xMax]) / 2}]
set root_channel [lindex $channels [column_of $clock_pin_x]]
set root [tree_cell clk_root $::env(CLOCK_ROOT_BUFFER) $root_channel $top_row]
[$root findITerm A] connect $clock_net
set trunk_net [[$root findITerm Y] getNet]
set trunk_cells {}
for {set step 1} {$step <= $::env(CLOCK_TRUNK_REPEATERS)} {incr step} {
  set y [expr {($top_row + ($band_middle - $top_row) * $step / ($::env(CLOCK_TRUNK_REPEATERS) + 1)) / 270 * 270}]
  set inst [tree_cell clk_trunk_$step $::env(CLOCK_ROOT_BUFFER) $root_channel $y]
  drive $inst $trunk_net
  set trunk_net [[$inst findITerm Y] getNet]
  lappend trunk_cells $inst
}
set foot [tree_cell clk_trunk_0 $::env(CLOCK_SPINE_BUFFER) $die_middle $band_middle]
drive $foot $trunk_net

# Spine: from the foot to the halves and quarters of the column span, then one buffer under
# each column, which drives two taps in the middles of the band's upper and lower halves.
# Every tap is the same wire length from the foot.
set quarters {}
foreach quarter {0 1 2 3} {
  lappend quarters [expr {([lindex $channels [expr {2 * $quarter}]] + [lindex $channels [expr {2 * $quarter + 1}]]) / 2}]
}
set halves {}
foreach side {0 1} {
  lappend halves [expr {([lindex $quarters [expr {2 * $side}]] + [lindex $quarters [expr {2 * $side + 1}]]) / 2}]
}
# The south bank lines branch at the foot. The registers' side gets further buffers beside the
# foot before the halves, so that the banks lead by the cells that they skip; on the kit's
# extraction the lines' wire takes most of the lead that the spine levels give.
set spine_0 {}
set spine_net [[$foot findITerm Y] getNet]
for {set level 1} {$level <= $::env(CLOCK_FOOT_LEVELS)} {incr level} {
  set inst [tree_cell clk_spine_0_$level $::env(CLOCK_SPINE_BUFFER) $die_middle [expr {$band_middle + $level * 2 * 270}]]
  drive $inst $spine_net
  set spine_net [[$inst findITerm Y] getNet]
  lappend spine_0 $inst
}
set spine_1 {}
foreach side {0 1} {
  set inst [tree_cell clk_spine_1_$side $::env(CLOCK_SPINE_BUFFER) [lindex $halves $side] $band_middle]
  drive $inst $spine_net
  lappend spine_1 $inst
}
set spine_2 {}
foreach quarter {0 1 2 3} {
  set parent [lindex $spine_1 [expr {$quarter / 2}]]
  set inst [tree_cell clk_spine_2_$quarter $::env(CLOCK_SPINE_BUFFER) [lindex $quarters $quarter] $band_middle]
  drive $inst [[$parent findITerm Y] getNet]
  lappend spine_2 $inst
}
set spine_3 {}
set taps [dict create]
set half_height [expr {($band_top - $band_bottom) / 4}]
for {set column 0} {$column < $columns} {incr column} {
  set parent [lindex $spine_2 [expr {$column / 2}]]
  set inst [tree_cell clk_spine_3_$column $::env(CLOCK_SPINE_BUFFER) [lindex $channels $column] $band_middle]
  drive $inst [[$parent findITerm Y] getNet]
  lappend spine_3 $inst
  foreach half {upper lower} sign {1 -1} {
    set tap [tree_cell clk_tap_${column}_$half $::env(CLOCK_TAP_BUFFER) [lindex $channels $column] \
      [expr {$band_middle + $sign * $half_height}]]
    drive $tap [[$inst findITerm Y] getNet]
    dict set taps $column $half $tap
  }
  foreach region {north south} y [list $band_top [expr {$band_bottom - 270}]] {
    set tap [tree_cell clk_tap_${column}_$region $::env(CLOCK_TAP_BUFFER) [lindex $channels $column] $y]
    drive $tap [[$inst findITerm Y] getNet]
    dict set taps $column $region $tap
  }
}

# NORTH BANKS
# The north bank clock pins lie along the top edge beside the root, so their gates at the top
# of each channel are fed from the root along that edge, over the north bank row, by a line
# buffer for each half of the columns. The gate of each column stays at the south end; its
# copy at the north end drives the north pins.
set north_0 [tree_cell clk_north_0 $::env(CLOCK_BANK_BUFFER) $root_channel [expr {$top_row - 2 * 270}]]
drive $north_0 [[$root findITerm Y] getNet]
set north_1 {}
foreach side {0 1} {
  set column [lindex $::env(NORTH_LINE_COLUMNS) $side]
  set inst [tree_cell clk_north_1_$side $::env(CLOCK_BANK_BUFFER) [lindex $channels $column] $top_row]
  drive $inst [[$north_0 findITerm Y] getNet]
  lappend north_1 $inst
}

# SOUTH BANKS
# The trunk's foot drives a line buffer in each half of the band, which drives one at the foot
# of each channel. From there a repeated line runs down the channel to the gate at its south end.
set bank_row [expr {$band_middle - 4 * 270}]
set south_1 {}
foreach side {0 1} {
  set inst [tree_cell clk_south_1_$side $::env(CLOCK_BANK_BUFFER) [lindex $halves $side] $bank_row]
  drive $inst [[$foot findITerm Y] getNet]
  lappend south_1 $inst
}
set south_lines {}
set south_gate_y [expr {[$core yMin] + 270}]
for {set column 0} {$column < $columns} {incr column} {
  set y [expr {$band_bottom + 270}]
  set inst [tree_cell clk_south_2_$column $::env(CLOCK_BANK_BUFFER) [lindex $channels $column] $y]
  drive $inst [[[lindex $south_1 [expr {$column / 4}]] findITerm Y] getNet]
  lappend south_lines $inst
  set net [[$inst findITerm Y] getNet]
  set bank_repeaters $::env(CLOCK_BANK_REPEATERS)
  for {set step 1} {$step <= $bank_repeaters} {incr step} {
    set y_step [expr {($y + ($south_gate_y - $y) * $step / ($bank_repeaters + 1)) / 270 * 270}]
    set inst [tree_cell clk_south_line_${column}_$step $::env(CLOCK_BANK_BUFFER) [lindex $channels $column] $y_step]
    drive $inst $net
    set net [[$inst findITerm Y] getNet]
    lappend south_lines $inst
  }
  dict set south_ends $column $net
}

# BANK GATES
set bank_gate_nets {}
set north_gates {}
foreach gate $sram_gates {
  set gclk_net [[$gate findITerm GCLK] getNet]
  set north {}
  set xs {}
  foreach load [$gclk_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lappend xs [lindex [$load getAvgXY] 1]
    if {[lindex [$load getAvgXY] 2] > $core_middle} {
      lappend north $load
    }
  }
  set column [column_of [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  $gate swapMaster [master $::env(CLOCK_BANK_GATE)]
  set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_north]
  foreach pin {ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block [$gate getName]_clone_north_net]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach load $north {
    $load disconnect
    $load connect $net
  }
  set x [expr {[lindex $channels $column] - [[$gate getMaster] getWidth] / 2}]
  [$gate findITerm CLK] connect [dict get $south_ends $column]
  $gate setLocation $x $south_gate_y
  $gate setPlacementStatus PLACED
  set side [expr {$column / 4}]
  [$clone findITerm CLK] connect [[[lindex $north_1 $side] findITerm Y] getNet]
  $clone setLocation $x [expr {$top_row - 4 * 270}]
  $clone setPlacementStatus PLACED
  lappend bank_gate_nets $gclk_net $net
  lappend north_gates $clone
}

# CHANNEL LINES
# The registers in a column's north or south channel lie up to 200 um from its tap. Their
# gates and distribution buffers stand among them, and a line of repeaters runs to them from
# the tap, in the channel's middle. The repeaters count as levels below the tap, so the
# channel's nets get that many fewer levels of their own.
proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$y > $::band_top} {
    set region north
  } elseif {$y < $::band_bottom} {
    set region south
  } elseif {$y >= $::band_middle} {
    set region upper
  } else {
    set region lower
  }
  return [list [column_of $x] $region]
}

proc in_band {region} {
  return [expr {$region in {upper lower}}]
}

proc tap_of {column region} {
  return [dict get $::taps $column $region]
}

# A channel's line is laid when its first group is placed, towards that group's registers.
set repeaters $::env(CLOCK_CHANNEL_REPEATERS)
set line_ends [dict create]
set channel_cells {}
proc source_net {column region loads} {
  if {[in_band $region]} {
    return [[[tap_of $column $region] findITerm Y] getNet]
  }
  set place [list $column $region]
  if {![dict exists $::line_ends $place]} {
    set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
    set target [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set tap [tap_of $column $region]
    set start [lindex [$tap getLocation] 1]
    set net [[$tap findITerm Y] getNet]
    for {set step 1} {$step <= $::repeaters} {incr step} {
      set y [expr {($start + ($target - $start) * $step / ($::repeaters + 1)) / 270 * 270}]
      set inst [tree_cell clk_channel_${column}_${region}_$step $::env(CLOCK_TAP_BUFFER) \
        [lindex $::channels $column] $y]
      drive $inst $net
      set net [[$inst findITerm Y] getNet]
      lappend ::channel_cells $inst
    }
    dict set ::line_ends $place $net
  }
  return [dict get $::line_ends $place]
}

# CLOCK GATES UNDER THE TAPS
# A gate whose registers lie in more than one group (column and place), each lane gate among
# them, gets one copy for each further group, beside that group's tap or among its channel
# registers. Copies share the gate's enable and test enable. The gate itself keeps its
# largest group.
proc place_group {inst column region loads} {
  if {![in_band $region]} {
    set x 0
    set y 0
    foreach load $loads {
      lassign [$load getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads] / 270 * 270}]
    $inst setPlacementStatus PLACED
    return
  }
  place_beside $inst $column $region
}

proc place_beside {inst column region} {
  set tap [tap_of $column $region]
  set location [$tap getLocation]
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + 270}]
  $inst setPlacementStatus PLACED
}

# A band group smaller than the limit joins the group of the other half of the band in the
# same column, so that few gate copies or distribution buffers serve a handful of registers.
# A channel group stays, since joined to a band group it would stretch that group's net.
proc merge_small {groups} {
  set merged $groups
  foreach place [dict keys $groups] {
    lassign $place column region
    set others [expr {$region in {north upper} ? [list upper lower] : [list lower upper]}]
    if {![in_band $region] || ![dict exists $merged $place] ||
        [llength [dict get $merged $place]] >= $::env(CLOCK_GROUP_MIN)} {
      continue
    }
    foreach other $others {
      set target [list $column $other]
      if {$other ne $region && [dict exists $merged $target] && \
          [llength [dict get $merged $target]] >= [llength [dict get $merged $place]]} {
        dict set merged $target [concat [dict get $merged $target] [dict get $merged $place]]
        dict unset merged $place
        break
      }
    }
  }
  return $merged
}

# A group larger than the limit is halved across its longer side until each part is within
# it, so that the builder's nets stay at one to three levels and alike in delay.
proc split_large {groups} {
  set result [dict create]
  foreach {place loads} $groups {
    set parts [list $loads]
    set done {}
    while {[llength $parts] > 0} {
      set part [lindex $parts 0]
      set parts [lrange $parts 1 end]
      if {[llength $part] <= $::env(CLOCK_GROUP_MAX)} {
        lappend done $part
        continue
      }
      set xs [lmap load $part {lindex [$load getAvgXY] 1}]
      set ys [lmap load $part {lindex [$load getAvgXY] 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}}} $axis] $part]
      set middle [expr {[llength $sorted] / 2}]
      lappend parts [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
    }
    set index 0
    foreach part $done {
      dict set result [concat $place [expr {[llength $done] > 1 ? $index : ""}]] $part
      incr index
    }
  }
  return $result
}

proc gate_size {registers} {
  foreach {limit cell} $::env(CLOCK_GATE_SIZES) {
    if {$registers <= $limit} {
      return $cell
    }
  }
  return [lindex $::env(CLOCK_GATE_SIZES) end]
}

set leaf_nets {}
set line_cells [dict create]
set clones 0
foreach gate $gates {
  set gclk_net [[$gate findITerm GCLK] getNet]
  set by_column [dict create]
  foreach load [$gclk_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    dict lappend by_column [place_of $load] $load
  }
  set by_column [split_large [merge_small $by_column]]
  set home [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $by_column] 0]
  set name [$gate getName]
  foreach place [dict keys $by_column] {
    set loads [dict get $by_column $place]
    lassign $place column region part
    set suffix [join $place _]
    if {$place eq $home} {
      set inst $gate
      $inst swapMaster [master [gate_size [llength $loads]]]
      set net $gclk_net
    } else {
      set inst [odb::dbInst_create $block [master [gate_size [llength $loads]]] ${name}_clone_$suffix]
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clone_${suffix}_net]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      incr clones
    }
    [$inst findITerm CLK] connect [source_net $column $region $loads]
    place_group $inst $column $region $loads
    lappend leaf_nets $net
    dict set line_cells [$net getName] [expr {[in_band $region] ? 0 : $repeaters}]
  }
}
puts "clock gate copies: $clones"

# DISTRIBUTION BUFFERS
# The ungated registers of each group hang from a buffer in the place that a gate takes for
# the gated ones, so that every register has the same cells above its leaf.
set by_place [dict create]
foreach iterm $ungated {
  dict lappend by_place [place_of $iterm] $iterm
}
set by_place [split_large [merge_small $by_place]]
foreach place [lsort [dict keys $by_place]] {
  lassign $place column region
  set inst [tree_cell clk_dist_[join $place _] $::env(CLOCK_DIST_BUFFER) 0 0]
  drive $inst [source_net $column $region [dict get $by_place $place]]
  set net [[$inst findITerm Y] getNet]
  dict set line_cells [$net getName] [expr {[in_band $region] ? 0 : $repeaters}]
  foreach load [dict get $by_place $place] {
    $load disconnect
    $load connect $net
  }
  place_group $inst $column $region [dict get $by_place $place]
  lappend leaf_nets $net
  puts "column $column, $region: [llength [dict get $by_place $place]] ungated registers"
}

# TAP FANOUT
# A column whose tap would drive more gates and distribution buffers than the limit gets
# further tap buffers of the same level beside it, fed from the same column buffer.
set tap_cells {}
dict for {column places} $taps {
  lappend tap_cells {*}[dict values $places]
}
foreach tap $tap_cells {
  set loads [lmap iterm [[[$tap findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set count [expr {([llength $loads] + $::env(CLOCK_TAP_FANOUT) - 1) / $::env(CLOCK_TAP_FANOUT)}]
  set location [$tap getLocation]
  for {set part 1} {$part < $count} {incr part} {
    set inst [tree_cell [$tap getName]_$part $::env(CLOCK_TAP_BUFFER) [lindex $location 0] [lindex $location 1]]
    drive $inst [[$tap findITerm A] getNet]
    foreach load [lrange $loads [expr {$part * [llength $loads] / $count}] [expr {($part + 1) * [llength $loads] / $count - 1}]] {
      $load disconnect
      $load connect [[$inst findITerm Y] getNet]
    }
    lappend tap_cells $inst
  }
}

# LEGAL SITES
# The fixed cells are legalized once, with the rest, before the leaves are built.
detailed_placement
set fixed [concat $root $trunk_cells $foot $spine_0 $spine_1 $spine_2 $spine_3 $tap_cells $north_0 $north_1 $south_1 $south_lines $channel_cells]
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}
global_connect

# TRUNK AND SPINE WIRES
# On M4 to M7 the kit allows only the widths of each layer's width table: 0.024 and 0.12 um
# upward on M4 and M5, 0.032 and 0.16 um upward on M6 and M7. The router writes a rule of any
# other width, such as twice the least, as tapers at the least width and without the rule's
# spacing. The lines named in CLOCK_WIDE_LINES therefore take the narrowest wide width with the
# spacing that wide metal needs; the other nets above the leaves take double spacing. The kit's
# extraction rules hold one width a layer, so sign-off's extraction reads a wide line with the
# resistance of the least width (3.4 times the flow's on the bank lines): the lines stay at
# the least width, where both agree, unless other rules are used.
create_ndr -name clock_line -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 0.072}
create_ndr -name clock_spaced -spacing {M4:M7 *2}
set line_groups [dict create trunk [concat $root $trunk_cells $foot] spine [concat $spine_0 $spine_1 $spine_2 $spine_3] \
  north [concat $north_0 $north_1] south [concat $south_1 $south_lines] channel $channel_cells]
set lines {}
foreach group $::env(CLOCK_WIDE_LINES) {
  lappend lines {*}[dict get $line_groups $group]
}
foreach inst $fixed {
  set rule [expr {$inst in $lines ? "clock_line" : "clock_spaced"}]
  assign_ndr -ndr $rule -net [[[$inst findITerm Y] getNet] getName]
}
foreach net $bank_gate_nets {
  assign_ndr -ndr clock_spaced -net [$net getName]
}
assign_ndr -ndr clock_spaced -net [$clock_net getName]

# LEAVES
# The tree builder builds only below the gates, their copies and the distribution buffers.
# pclk keeps a small tree of its own.
lappend leaf_nets [[$block findBTerm pclk] getNet]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_LEAF_ROOT_BUFFER) \
  -clk_nets [lmap net $leaf_nets {$net getName}] -no_gate_clones {*}$::env(CLOCK_TREE_ARGS)

# EQUAL DEPTH
# The builder gives each net the levels that its spread and fanout need. A net with fewer
# levels than the deepest gets buffers after its gate or distribution buffer until every
# register has the same number of cells below its tap.
proc levels_below {net} {
  set deepest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set deepest [expr {max($deepest, 1 + [levels_below [[$inst findITerm Y] getNet]])}]
    }
  }
  return $deepest
}

set register_nets [lrange $leaf_nets 0 end-1]
set depth [dict create]
set deepest $::env(CLOCK_LEAF_LEVELS)
foreach net $register_nets {
  set levels [expr {[levels_below $net] + [dict get $line_cells [$net getName]]}]
  dict set depth [$net getName] $levels
  set deepest [expr {max($deepest, $levels)}]
}
set padded 0
foreach net $register_nets {
  for {set level [dict get $depth [$net getName]]} {$level < $deepest} {incr level} {
    insert_buffer -buffer_cell $::env(CLOCK_LEVEL_BUFFER) -net [$net getName] -buffer_name clk_level \
      -net_name clk_level_net
    incr padded
  }
}
puts "leaf levels below the gates: up to $deepest; level buffers added: $padded"

# BALANCE
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
lassign [balance_nets $register_nets $::env(CLOCK_BALANCE_ROUNDS) 1] mean changed

# BANK DELAY
# A bank path that leads the registers by more than the planned lead at SS gets delay cells
# after its gate, where they switch only while the bank is enabled. The first drives the two
# clock pins; each further one goes between the gate and the cells already there, since the
# insertion puts the new cell on the driver's side of the net.
set pin_driver_added [dict create]
for {set round 1} {$round <= $::env(BANK_DELAY_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach gate [concat $north_gates $sram_gates] {
    set net [[$gate findITerm GCLK] getNet]
    lassign [mean_arrival $net] sum number
    set lead [expr {$mean - $sum / $number}]
    if {$lead <= $::env(BANK_LEAD) + $::env(BANK_LEAD_TOLERANCE)} {
      continue
    }
    set cell [expr {[dict exists $pin_driver_added $gate] ? $::env(BANK_DELAY_CELL) : $::env(BANK_PIN_DRIVER)}]
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name clk_bank_delay -net_name clk_bank_delay_net
    dict set pin_driver_added $gate 1
    [top_cell $net] setLocation {*}[$gate getLocation]
    incr added
  }
  puts [format "bank delay round %d: %d cells added" $round $added]
  if {$added == 0} {
    break
  }
}
foreach gate [concat $north_gates $sram_gates] {
  lassign [mean_arrival [[$gate findITerm GCLK] getNet]] sum number
  puts [format "bank lead at SS, %s: %.1f ps" [$gate getName] [expr {$mean - $sum / $number}]]
}

# SCAN ORDER
source flow/scan_order.tcl

# CONSTRAINTS AFTER THE TREE
# The SDC propagates the clocks and moves the port budgets onto the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency

# REPAIR
# The chains stitched along the tree end where the tree's order ends, and a chain's last link
# to its scan_out buffer can cross the die unbuffered (-1.1 ns of setup on scan_out[1] in a
# trial); slew and wire repair buffers it before setup repair.
# Hold is repaired in the ECO stage on the extracted wires. The placement estimate puts the
# bank clock up to 90 ps away from where the routed bank lines put it, so hold repair here
# would pad the bank inputs for nothing.
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_tns
report_wns
source flow/summary.tcl
source scripts/clock_report.tcl

global_connect
write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def
