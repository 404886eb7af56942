proc summary {values} {
  set count [llength $values]
  if {!$count} {
    return {0 {} {} {} {}}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

proc figure {figures name {format %.1f}} {
  if {![dict exists $figures $name]} {
    return missing
  }
  set value [dict get $figures $name]
  if {![string is double -strict $value]} {
    return $value
  }
  return [format $format $value]
}

proc write_clock_figures {figures path} {
  set handle [open $path w]
  dict for {name value} $figures {
    puts $handle "$name\t$value"
  }
  close $handle
}

# REPORT
# Written from the figures alone, so that a flow stage and the stand-alone run, which sets the
# figures of two sessions side by side, give the same report.
proc write_clock_report {figures directory} {
  set report [open $directory/clock.rpt w]

  puts $report "clock arrival by group (ps; slow corner late, fast corner early)"
  puts $report [format "%-22s %6s  %7s %7s %7s %6s  %7s %7s %7s %6s" group pins \
    "SS min" "SS mean" "SS max" skew "FF min" "FF mean" "FF max" skew]
  foreach {label group} {"clk, all registers" clk_registers "clk, band registers" clk_band_registers
                         "clk, channel registers" clk_channel_registers "clk, bank clock pins" clk_bank_pins
                         "pclk registers" pclk_registers} {
    set line [format "%-22s %6s " $label [figure $figures ${group}_count %d]]
    foreach corner {SS FF} {
      foreach statistic {min mean max skew} width {7 7 7 6} {
        append line [format " %${width}s" [figure $figures ${group}_${corner}_$statistic]]
      }
      append line " "
    }
    puts $report [string trimright $line]
  }

  # Tree cells
  puts $report "\nclk tree"
  puts $report [format "tree buffers %s, inverters %s, clock gates %s (%s original, %s clones), other loads %s" \
    [figure $figures clk_tree_buffers %d] [figure $figures clk_tree_inverters %d] [figure $figures clk_gates %d] \
    [figure $figures clk_gate_originals %d] [figure $figures clk_gate_clones %d] [figure $figures clk_other_loads %d]]
  puts $report [format "registers not reached from the clk port through tree cells: %s" \
    [figure $figures clk_registers_unreached %d]]
  puts $report [format "cells from the clk port: registers %s to %s, bank clock pins %s to %s" \
    [figure $figures clk_cells_to_register_min %d] [figure $figures clk_cells_to_register_max %d] \
    [figure $figures clk_cells_to_bank_min %d] [figure $figures clk_cells_to_bank_max %d]]
  puts $report [format "%6s %10s %6s" cells registers banks]
  set depths {}
  foreach name [dict keys $figures clk_cells_*_sinks] {
    lappend depths [lindex [split $name _] 2]
  }
  foreach depth [lsort -integer -unique $depths] {
    puts $report [format "%6d %10s %6s" $depth [figure $figures clk_cells_${depth}_registers %d] \
      [figure $figures clk_cells_${depth}_banks %d]]
  }

  # Taps
  set taps [figure $figures clk_taps %d]
  if {$taps eq "0"} {
    puts $report "\ncells below a tap: none, the layout has no clk_tap_* cell"
  } else {
    puts $report "\ncells below the tap by register"
    puts $report [format "%-14s %10s %6s %6s" tap registers min max]
    foreach name [lsort -dictionary [dict keys $figures clk_tap_*_registers]] {
      set tap [string range $name 0 end-10]
      puts $report [format "%-14s %10s %6s %6s" $tap [figure $figures $name %d] \
        [figure $figures ${tap}_below_min %d] [figure $figures ${tap}_below_max %d]]
    }
    puts $report [format "%-14s %10s %6s %6s" "all taps" [figure $figures clk_registers_below_taps %d] \
      [figure $figures clk_cells_below_tap_min %d] [figure $figures clk_cells_below_tap_max %d]]
    puts $report [format "registers below no tap: %s" [figure $figures clk_registers_outside_taps %d]]
  }

  # Columns
  set columns [figure $figures columns %d]
  puts $report "\nbank clock lead over the channel registers by column (ps)"
  puts $report [format "%-7s %9s %8s %8s %8s  %8s %8s" column registers "SS regs" "SS banks" "SS lead" \
    "FF lead" "FF least"]
  for {set column 0} {$column < $columns} {incr column} {
    set prefix column_${column}
    puts $report [format "%-7d %9s %8s %8s %8s  %8s %8s" $column [figure $figures ${prefix}_channel_registers %d] \
      [figure $figures ${prefix}_channel_SS_mean] [figure $figures ${prefix}_banks_SS_mean] \
      [figure $figures ${prefix}_channel_lead_SS_mean] [figure $figures ${prefix}_channel_lead_FF_mean] \
      [figure $figures ${prefix}_channel_lead_FF_least]]
  }

  puts $report "\nbank clock lead over the registers that drive the bank inputs by column (ps; least is over"
  puts $report "each bank and its own input registers)"
  puts $report [format "%-7s %9s %8s %8s %8s %8s %13s" column registers "SS mean" "SS least" "FF mean" \
    "FF least" "hold buffers"]
  for {set column 0} {$column < $columns} {incr column} {
    set prefix column_${column}_bank_input
    puts $report [format "%-7d %9s %8s %8s %8s %8s %13s" $column [figure $figures ${prefix}_registers %d] \
      [figure $figures ${prefix}_lead_SS_mean] [figure $figures ${prefix}_lead_SS_least] \
      [figure $figures ${prefix}_lead_FF_mean] [figure $figures ${prefix}_lead_FF_least] \
      [figure $figures ${prefix}_hold_buffers %d]]
  }
  puts $report [format "%-7s %9s %8s %8s %8s %8s %13s" all [figure $figures bank_input_registers %d] "" \
    [figure $figures bank_input_lead_SS_least] "" [figure $figures bank_input_lead_FF_least] \
    [figure $figures bank_input_hold_buffers %d]]
  close $report

  write_clock_figures $figures $directory/clock.tsv
}

# CORNERS SIDE BY SIDE
# make clock-report times each corner in a session of its own. Their figures are merged here,
# and a figure that both sessions measure must agree.
if {[info exists ::env(CLOCK_TABLES)]} {
  set figures {}
  foreach path $::env(CLOCK_TABLES) {
    set handle [open $path]
    foreach line [split [string trim [read $handle]] "\n"] {
      if {[llength [split $line "\t"]] != 2} {
        error "$path: '$line' is no figure"
      }
      lassign [split $line "\t"] name value
      if {[dict exists $figures $name] && [dict get $figures $name] ne $value} {
        error "$name is [dict get $figures $name] in one corner and $value in $path"
      }
      dict set figures $name $value
    }
    close $handle
  }
  foreach corner {SS FF} {
    if {![dict exists $figures clk_registers_${corner}_mean]} {
      error "no figures of $corner in $::env(CLOCK_TABLES)"
    }
  }
  write_clock_report $figures $::env(CLOCK_DIR)
  puts [exec cat $::env(CLOCK_DIR)/clock.rpt]
  exit 0
}

# STAND-ALONE SESSION
# A flow stage times both scenes at once, so the late arrival is the slow corner's and the early
# arrival the fast corner's. A stand-alone session reads the libraries of one corner and
# measures that corner only.
if {[info exists ::env(CLOCK_CORNER)]} {
  set_thread_count 4
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(SRAM_LEF)
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CLOCK_DEF)

  # The extraction is read before the constraints, so that the port budgets count from the built
  # tree, and again after them, because a load set by the SDC is timed wrongly until then.
  read_spef $::env(CLOCK_SPEF)
  set ::clock_tree_built 1
  source $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CLOCK_SPEF)

  set block [ord::get_db_block]
  set stage_dir $::env(CLOCK_DIR)
  set corners [list $::env(CLOCK_CORNER)]
} else {
  set corners {SS FF}
}
set arrival_property {SS arrival_max_rise FF arrival_min_rise}
set figures {}
set dbu [$block getDbUnitsPerMicron]

proc arrivals {pins property} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin $property]
  }
  return $values
}

proc record_group {name pins} {
  upvar figures figures
  upvar corners corners
  upvar arrival_property arrival_property
  dict set figures ${name}_count [llength $pins]
  foreach corner $corners {
    lassign [summary [arrivals $pins [dict get $arrival_property $corner]]] count low mean high skew
    foreach statistic {min mean max skew} value [list $low $mean $high $skew] {
      dict set figures ${name}_${corner}_$statistic [expr {$value eq "" ? "-" : [format %.1f $value]}]
    }
  }
}

# BAND
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set sram_cells [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
foreach cell $sram_cells {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  if {[$box yMin] > $core_middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}

# GROUPS
set sram_pins [get_pins -of_objects $sram_cells -filter "name == $::env(SRAM_CLOCK_PIN)"]
set register_pins {}
set band_pins {}
set channel_pins {}
set clock_pin_names {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] eq $::env(SRAM_MASTER)} {
    continue
  }
  lappend register_pins $pin
  dict set clock_pin_names [get_full_name $pin] 1
  set y [lindex [[sta::sta_to_db_inst $cell] getLocation] 1]
  if {$y >= $band_bottom && $y < $band_top} {
    lappend band_pins $pin
  } else {
    lappend channel_pins $pin
  }
}
set pclk_pins [all_registers -clock pclk -clock_pins]

record_group clk_registers $register_pins
record_group clk_band_registers $band_pins
record_group clk_channel_registers $channel_pins
record_group clk_bank_pins $sram_pins
record_group pclk_registers $pclk_pins

# CLK TREE
# The clk nets are walked from the port through buffers, inverters and clock gates. Each clock
# pin is reached with the count of cells above it, and with the count above the clk_tap_* cell
# that it hangs from, if any.
set sinks {}
foreach pin [concat $register_pins $sram_pins] {
  dict set sinks [sta::sta_to_db_inst [$pin instance]] [get_property $pin lib_pin_name]
}
set bank_cells {}
foreach cell $sram_cells {
  dict set bank_cells [sta::sta_to_db_inst $cell] 1
}

set register_depths {}
set bank_depths {}
set tap_depths {}
set outside_taps 0
set cell_kinds {buffer 0 inverter 0 gate 0 clone 0 other 0}
set pending [list [list [[$block findBTerm clk] getNet] 0 {} 0]]
set visited {}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net depth tap tap_depth
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $sinks $inst] && [dict get $sinks $inst] eq $pin} {
      if {[dict exists $bank_cells $inst]} {
        lappend bank_depths $depth
      } else {
        lappend register_depths $depth
        if {$tap eq ""} {
          incr outside_taps
        } else {
          dict lappend tap_depths $tap [expr {$depth - $tap_depth}]
        }
      }
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set kind [expr {[regexp {_clone_[0-9a-z_]+$} $name] ? "clone" : "gate"}]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set kind buffer
    } elseif {[string match INV* $master]} {
      set kind inverter
    } else {
      dict incr cell_kinds other
      continue
    }
    if {[dict exists $visited $inst]} {
      continue
    }
    dict set visited $inst 1
    dict incr cell_kinds $kind
    set below [expr {$depth + 1}]
    set next [list $below $tap $tap_depth]
    if {[string match clk_tap_* $name]} {
      set next [list $below $name $below]
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] {*}$next]
      }
    }
  }
}

dict set figures clk_tree_buffers [dict get $cell_kinds buffer]
dict set figures clk_tree_inverters [dict get $cell_kinds inverter]
dict set figures clk_gates [expr {[dict get $cell_kinds gate] + [dict get $cell_kinds clone]}]
dict set figures clk_gate_originals [dict get $cell_kinds gate]
dict set figures clk_gate_clones [dict get $cell_kinds clone]
dict set figures clk_other_loads [dict get $cell_kinds other]
dict set figures clk_registers_unreached [expr {[llength $register_pins] - [llength $register_depths]}]
foreach {kind depths} [list register $register_depths bank $bank_depths] {
  lassign [summary $depths] count low mean high
  dict set figures clk_cells_to_${kind}_min [expr {$count ? $low : "-"}]
  dict set figures clk_cells_to_${kind}_max [expr {$count ? $high : "-"}]
}
set histogram {}
foreach depth $register_depths {
  dict incr histogram $depth,registers
}
foreach depth $bank_depths {
  dict incr histogram $depth,banks
}
foreach depth [lsort -integer -unique [concat $register_depths $bank_depths]] {
  dict set figures clk_cells_${depth}_registers [expr {[dict exists $histogram $depth,registers] ? \
    [dict get $histogram $depth,registers] : 0}]
  dict set figures clk_cells_${depth}_banks [expr {[dict exists $histogram $depth,banks] ? \
    [dict get $histogram $depth,banks] : 0}]
  dict set figures clk_cells_${depth}_sinks [expr {[dict get $figures clk_cells_${depth}_registers] + \
    [dict get $figures clk_cells_${depth}_banks]}]
}

# Taps
dict set figures clk_taps [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clk_tap_*]]
dict set figures clk_registers_outside_taps $outside_taps
set below_taps {}
foreach tap [lsort -dictionary [dict keys $tap_depths]] {
  set depths [dict get $tap_depths $tap]
  lassign [summary $depths] count low mean high
  dict set figures ${tap}_registers $count
  dict set figures ${tap}_below_min $low
  dict set figures ${tap}_below_max $high
  lappend below_taps {*}$depths
}
lassign [summary $below_taps] count low mean high
dict set figures clk_registers_below_taps $count
dict set figures clk_cells_below_tap_min [expr {$count ? $low : "none"}]
dict set figures clk_cells_below_tap_max [expr {$count ? $high : "none"}]

# COLUMNS
# A column's channel registers are those nearest its bank clock pins along x.
set centers {}
foreach pin $sram_pins {
  set x [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1]
  set known 0
  foreach center $centers {
    if {abs($center - $x) < 20 * $dbu} {
      set known 1
    }
  }
  if {!$known} {
    lappend centers $x
  }
}
set centers [lsort -integer $centers]
dict set figures columns [llength $centers]

proc nearest {centers x} {
  set best 0
  for {set index 1} {$index < [llength $centers]} {incr index} {
    if {abs([lindex $centers $index] - $x) < abs([lindex $centers $best] - $x)} {
      set best $index
    }
  }
  return $best
}

set column_registers [lrepeat [llength $centers] {}]
set column_banks [lrepeat [llength $centers] {}]
foreach pin $channel_pins {
  set column [nearest $centers [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1]]
  lset column_registers $column [concat [lindex $column_registers $column] [list $pin]]
}
foreach pin $sram_pins {
  set column [nearest $centers [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1]]
  lset column_banks $column [concat [lindex $column_banks $column] [list $pin]]
}

for {set column 0} {$column < [llength $centers]} {incr column} {
  set registers [lindex $column_registers $column]
  set banks [lindex $column_banks $column]
  dict set figures column_${column}_channel_registers [llength $registers]
  foreach corner $corners {
    set property [dict get $arrival_property $corner]
    lassign [summary [arrivals $registers $property]] count register_low register_mean
    lassign [summary [arrivals $banks $property]] count bank_low bank_mean bank_high
    dict set figures column_${column}_channel_${corner}_mean [format %.1f $register_mean]
    dict set figures column_${column}_banks_${corner}_mean [format %.1f $bank_mean]
    dict set figures column_${column}_channel_lead_${corner}_mean [format %.1f [expr {$register_mean - $bank_mean}]]
    dict set figures column_${column}_channel_lead_${corner}_least [format %.1f [expr {$register_low - $bank_high}]]
  }
}

# BANK INPUT REGISTERS
# The registers whose output reaches a bank input through logic alone, found by a fan-in trace
# from the bank's input pins. A bank's lead is taken over its own input registers, and the hold
# buffers in the same cones are counted.
set all_drivers {}
set all_hold_buffers {}
set least_by_column {}
for {set column 0} {$column < [llength $centers]} {incr column} {
  set drivers {}
  set hold_buffers {}
  set least {}
  foreach bank_pin [lindex $column_banks $column] {
    set inputs {}
    foreach pin [get_pins -of_objects [$bank_pin instance] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne $::env(SRAM_CLOCK_PIN)} {
        lappend inputs $pin
      }
    }
    set bank_drivers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[dict exists $clock_pin_names [get_full_name $pin]]} {
        lappend bank_drivers $pin
        dict set drivers [get_full_name $pin] $pin
      }
    }
    foreach cell [get_fanin -to $inputs -flat -only_cells] {
      if {[string match hold* [get_full_name $cell]]} {
        dict set hold_buffers [get_full_name $cell] 1
      }
    }
    if {![llength $bank_drivers]} {
      continue
    }
    foreach corner $corners {
      set property [dict get $arrival_property $corner]
      dict lappend least $corner [expr {[tcl::mathfunc::min {*}[arrivals $bank_drivers $property]] - \
        [get_property $bank_pin $property]}]
    }
  }

  set prefix column_${column}_bank_input
  dict set figures ${prefix}_registers [dict size $drivers]
  dict set figures ${prefix}_hold_buffers [dict size $hold_buffers]
  set all_drivers [dict merge $all_drivers $drivers]
  set all_hold_buffers [dict merge $all_hold_buffers $hold_buffers]
  set banks [lindex $column_banks $column]
  foreach corner $corners {
    set property [dict get $arrival_property $corner]
    set bank_leads [expr {[dict exists $least $corner] ? [dict get $least $corner] : {}}]
    # A bank without input registers leaves its column without a figure.
    if {[llength $bank_leads] < [llength $banks]} {
      dict set figures ${prefix}_lead_${corner}_mean -
      dict set figures ${prefix}_lead_${corner}_least -
      dict lappend least_by_column $corner -
      continue
    }
    lassign [summary [arrivals [dict values $drivers] $property]] count low register_mean
    lassign [summary [arrivals $banks $property]] count low bank_mean
    set column_least [tcl::mathfunc::min {*}$bank_leads]
    dict set figures ${prefix}_lead_${corner}_mean [format %.1f [expr {$register_mean - $bank_mean}]]
    dict set figures ${prefix}_lead_${corner}_least [format %.1f $column_least]
    dict lappend least_by_column $corner $column_least
  }
}
dict set figures bank_input_registers [dict size $all_drivers]
dict set figures bank_input_hold_buffers [dict size $all_hold_buffers]
foreach corner $corners {
  set values [expr {[dict exists $least_by_column $corner] ? [dict get $least_by_column $corner] : {-}}]
  dict set figures bank_input_lead_${corner}_least [expr {"-" in $values ? "-" : \
    [format %.1f [tcl::mathfunc::min {*}$values]]}]
}

# OUTPUT
if {[info exists ::env(CLOCK_CORNER)]} {
  write_clock_figures $figures $stage_dir/clock_$::env(CLOCK_CORNER).tsv
} else {
  write_clock_report $figures $stage_dir
  puts [exec cat $stage_dir/clock.rpt]
}
