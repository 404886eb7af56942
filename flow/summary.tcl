set summary [open $stage_dir/summary.rpt w]
set dbu [$block getDbUnitsPerMicron]

# CELLS AND AREA
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts $summary [format "cells %d (SLVT %.1f%%), cell area %.0f um2, utilization %.1f%% with banks" $cells \
  [expr {100.0 * $slvt / $cells}] $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# SLACK
proc worst {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
  set slack 1e9
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at SS, %.1f ps at FF" \
  [worst max slow] [sta::total_negative_slack_cmd max] [worst min slow] [worst min fast]]
close $summary
puts [exec cat $stage_dir/summary.rpt]
