source flow/load.tcl
source flow/scenes.tcl

source flow/port_buffers.tcl

set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $cell
}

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

# Root at the top of the channel nearest the clk pin; the trunk runs down that channel and
# ends at its foot, a buffer in the middle of the band at the middle of the die.
set clock_pin_x [expr {([[[$block findBTerm clk] getBBox] xMin] + [[[$block findBTerm clk] getBBox] xMax]) / 2}]
set root_channel [lindex $channels [column_of $clock_pin_x]]
set root [tree_cell clk_root $::env(CLOCK_ROOT_BUFFER) $root_channel $top_row]
[$root findITerm A] connect $clock_net
set foot [tree_cell clk_trunk_0 $::env(CLOCK_SPINE_BUFFER) $die_middle $band_middle]
drive $foot [[$root findITerm Y] getNet]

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
set spine_1 {}
foreach side {0 1} {
  set inst [tree_cell clk_spine_1_$side $::env(CLOCK_SPINE_BUFFER) [lindex $halves $side] $band_middle]
  drive $inst [[$foot findITerm Y] getNet]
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
}

# Bank lines: the root also drives a bank line buffer beside the foot, which drives the
# halves of the column span as on the spine, and these one line buffer in the band under
# each channel. That buffer drives the channel's two bank gates, one at each end of the
# channel beside the clock pins that it serves. The banks skip the
# spine, tap and leaf levels of the registers, which gives their lead.
set bank_row [expr {$band_middle + 4 * 270}]
set bank_0 [tree_cell clk_bank_0 $::env(CLOCK_BANK_BUFFER) $die_middle $bank_row]
drive $bank_0 [[$root findITerm Y] getNet]
set bank_1 {}
foreach side {0 1} {
  set inst [tree_cell clk_bank_1_$side $::env(CLOCK_BANK_BUFFER) [lindex $halves $side] $bank_row]
  drive $inst [[$bank_0 findITerm Y] getNet]
  lappend bank_1 $inst
}
set bank_2 {}
for {set column 0} {$column < $columns} {incr column} {
  set inst [tree_cell clk_bank_2_$column $::env(CLOCK_BANK_BUFFER) [lindex $channels $column] $bank_row]
  drive $inst [[[lindex $bank_1 [expr {$column / 4}]] findITerm Y] getNet]
  lappend bank_2 $inst
}

# Each bank gate gets a copy at the north end of its channel and stands itself at the south
# end, and drives the two clock pins there, 14 um apart.
set bank_gate_nets {}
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
  foreach inst [list $gate $clone] y [list [expr {[$core yMin] + 270}] [expr {[$core yMax] - 2 * 270}]] {
    [$inst findITerm CLK] connect [[[lindex $bank_2 $column] findITerm Y] getNet]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend bank_gate_nets $gclk_net $net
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
  set half [expr {$region in {north upper} ? "upper" : "lower"}]
  return [dict get $::taps $column $half]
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
set tap_cells [dict values [concat {*}[dict values $taps]]]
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
set fixed [concat $root $foot $spine_1 $spine_2 $spine_3 $tap_cells $bank_0 $bank_1 $bank_2 $channel_cells]
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}
global_connect

# TRUNK AND SPINE WIRES
# Double width and spacing on the nets that the script builds above the taps, triple width on
# the trunk and bank lines, whose wires set the banks' lead. The router writes these nets as
# tapers at the default width, so the rules change nothing in the routed layout.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
create_ndr -name clock_line -width {M4:M7 *3} -spacing {M4:M7 *2}
set lines [concat $root $bank_0 $bank_1 $bank_2]
foreach inst $fixed {
  set rule [expr {$inst in $lines ? "clock_line" : "clock_trunk"}]
  assign_ndr -ndr $rule -net [[[$inst findITerm Y] getNet] getName]
}
foreach net $bank_gate_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
assign_ndr -ndr clock_trunk -net [$clock_net getName]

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
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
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
# Each net below a tap reaches its registers in its own time. The nets aim at the mean over
# all registers: one that is early by more than the tolerance gets a cell one size weaker,
# one that is late a cell one size stronger, and the tree is timed again. The cell is the
# lowest level buffer that can still change, since it drives the leaf level's real load,
# else the gate or distribution buffer. The west input registers aim at their planned lead.
set buffer_steps $::env(CLOCK_BALANCE_BUFFERS)
set gate_steps $::env(CLOCK_BALANCE_GATES)
proc next_size {cell steps direction} {
  set index [lsearch -exact $steps $cell]
  set next [expr {$index + $direction}]
  if {$index < 0 || $next < 0 || $next >= [llength $steps]} {
    return ""
  }
  return [lindex $steps $next]
}

proc mean_arrival {net} {
  set total 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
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

proc level_chain {net} {
  set chain {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![string match "clk_level*" [[lindex $loads 0] getName]]} {
      return $chain
    }
    lappend chain [lindex $loads 0]
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set arrivals [dict create]
  set total 0
  set count 0
  foreach net $register_nets {
    lassign [mean_arrival $net] sum number
    dict set arrivals [$net getName] [expr {$sum / $number}]
    set total [expr {$total + $sum}]
    incr count $number
  }
  set mean [expr {$total / $count}]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set changed 0
  foreach net $register_nets {
    set aim $mean
    if {[string match $::env(WEST_INPUT_GATE) [[top_cell $net] getName]]} {
      set aim [expr {$mean - $::env(WEST_INPUT_LEAD)}]
    }
    set offset [expr {[dict get $arrivals [$net getName]] - $aim}]
    if {abs($offset) <= $::env(CLOCK_BALANCE_TOLERANCE)} {
      continue
    }
    set direction [expr {$offset < 0 ? -1 : 1}]
    set step ""
    foreach cell [lreverse [level_chain $net]] {
      set step [next_size [[$cell getMaster] getName] $buffer_steps $direction]
      if {$step ne ""} {
        break
      }
    }
    if {$step eq ""} {
      set cell [top_cell $net]
      set steps [expr {[string match "ICG*" [[$cell getMaster] getName]] ? $gate_steps : $buffer_steps}]
      set step [next_size [[$cell getMaster] getName] $steps $direction]
    }
    if {$step ne ""} {
      $cell swapMaster [master $step]
      incr changed
    }
  }
  puts [format "balance round %d: nets from %.1f to %.1f ps at SS, mean %.1f ps, %d cells resized" $round \
    $earliest $latest $mean $changed]
  if {$changed == 0} {
    break
  }
}
set order [lsort -real -stride 2 -index 1 $arrivals]
puts "earliest nets: [lrange $order 0 5]"
puts "latest nets: [lrange $order end-5 end]"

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
