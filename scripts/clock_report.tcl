set report [open $stage_dir/clock.rpt w]
set dbu [$block getDbUnitsPerMicron]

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
set band_pins {}
set channel_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] eq $::env(SRAM_MASTER)} {
    continue
  }
  set y [lindex [[sta::sta_to_db_inst $cell] getLocation] 1]
  if {$y >= $band_bottom && $y < $band_top} {
    lappend band_pins $pin
  } else {
    lappend channel_pins $pin
  }
}
set pclk_pins [all_registers -clock pclk -clock_pins]

proc arrivals {pins property} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin $property]
  }
  return $values
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

puts $report "clock arrival by group (ps; slow corner late, fast corner early)"
puts $report [format "%-22s %6s  %7s %7s %7s %6s  %7s %7s %7s %6s" group pins \
  "SS min" "SS mean" "SS max" skew "FF min" "FF mean" "FF max" skew]
foreach {label pins} [list "clk, band registers" $band_pins "clk, channel registers" $channel_pins \
                        "clk, bank clock pins" $sram_pins "pclk registers" $pclk_pins] {
  lassign [summary [arrivals $pins arrival_max_rise]] count slow_low slow_mean slow_high slow_skew
  lassign [summary [arrivals $pins arrival_min_rise]] count fast_low fast_mean fast_high fast_skew
  puts $report [format "%-22s %6d  %7.1f %7.1f %7.1f %6.1f  %7.1f %7.1f %7.1f %6.1f" $label $count \
    $slow_low $slow_mean $slow_high $slow_skew $fast_low $fast_mean $fast_high $fast_skew]
}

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

puts $report "\nbank clock lead over the channel registers by column (ps)"
puts $report [format "%-7s %9s %8s %8s %8s  %8s %8s" column registers "SS regs" "SS banks" "SS lead" \
  "FF lead" "FF least"]
for {set column 0} {$column < [llength $centers]} {incr column} {
  set registers [lindex $column_registers $column]
  set banks [lindex $column_banks $column]
  lassign [summary [arrivals $registers arrival_max_rise]] count slow_low slow_registers
  lassign [summary [arrivals $banks arrival_max_rise]] bank_count bank_low slow_banks
  lassign [summary [arrivals $registers arrival_min_rise]] count fast_low fast_registers
  lassign [summary [arrivals $banks arrival_min_rise]] bank_count bank_low fast_banks fast_bank_high
  puts $report [format "%-7d %9d %8.1f %8.1f %8.1f  %8.1f %8.1f" $column $count $slow_registers $slow_banks \
    [expr {$slow_registers - $slow_banks}] [expr {$fast_registers - $fast_banks}] \
    [expr {$fast_low - $fast_bank_high}]]
}
close $report
puts [exec cat $stage_dir/clock.rpt]
