source flow/load.tcl
estimate_parasitics -placement

set report [open $stage_dir/timing.rpt w]
set dbu [$block getDbUnitsPerMicron]

# SUMMARY
set cells 0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match "TAPCELL*" [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isSequential]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts $report [format "cells %d (flops %d), cell area %.0f um2, utilization %.1f%% with banks" \
  $cells $flops $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, ideal clocks at the slow corner" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# STATIONS
# Centre and spread of each register group of the bus plan.
proc station {report label pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach cell [get_cells -quiet $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  if {[llength $xs] == 0} {
    puts $report [format "%-30s none matched %s" $label $pattern]
    return
  }
  set count [llength $xs]
  puts $report [format "%-30s %5d  centre %6.1f %6.1f  x %6.1f to %6.1f  y %6.1f to %6.1f" $label $count \
    [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

puts $report "\nstations (um)"
station $report "west input register" u_west.input_data*
station $report "west encode register" u_west.encode_data*
station $report "write band station 1" u_west.first_station_data*
station $report "write band station 2" u_west.write_data*
station $report "read address register" u_xbar.read_address*
for {set column 0} {$column < 8} {incr column} {
  set banks [list [expr {4 * $column}] [expr {4 * $column + 1}] [expr {4 * $column + 2}] [expr {4 * $column + 3}]]
  set bank_cells {}
  foreach bank $banks {
    lappend bank_cells gen_bank\[$bank\].u_bank.data* gen_bank\[$bank\].u_bank.address*
  }
  station $report "bank input registers, col $column" $bank_cells
  station $report "read capture, column $column" u_xbar.gen_column\[$column\].*_capture*
  station $report "column register, column $column" u_xbar.gen_column\[$column\].column_data*
  station $report "band station, column $column" u_xbar.gen_column\[$column\].band_station*
}
station $report "lane select register" u_xbar.lane_code*
station $report "lane 0 output register" gen_lane\[0\].u_lane.out_sample*
station $report "lane 1 output register" gen_lane\[1\].u_lane.out_sample*
station $report "east station" u_east.station_sample*
station $report "filtered FIFO output" u_east.u_beat_fifo.out_data*
station $report "result FIFO output" u_east.u_result_fifo.out_data*

# NAMED PATHS
proc worst {report label from to} {
  set paths [find_timing_paths -path_delay max -from [get_cells -quiet $from] -to [get_cells -quiet $to] \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-30s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts $report [format "%-30s %8.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts $report "\nworst setup slack by path group (ps)"
worst $report "high-pass loop" gen_lane*u_highpass.* gen_lane*u_highpass.*
worst $report "low-pass loop" gen_lane*u_lowpass.* gen_lane*u_lowpass.*
worst $report "lane decode" u_xbar.lane_code* gen_lane*
worst $report "SRAM inputs" gen_bank*u_bank.* *u_sram
worst $report "SRAM read to capture" *u_sram u_xbar.gen_column*_capture*
worst $report "capture to column register" u_xbar.gen_column*_capture* u_xbar.gen_column*column_data*
worst $report "column register to station" u_xbar.gen_column*column_data* u_xbar.gen_column*band_station*
worst $report "band station to lane select" u_xbar.gen_column*band_station* u_xbar.lane_code*
worst $report "write bus to banks" u_west.write_* gen_bank*
worst $report "write band stations" u_west.* u_west.*
worst $report "lane to east" gen_lane*u_lane.out_* u_east.*
worst $report "reducers" gen_lane*u_reduce.* gen_lane*u_reduce.*
worst $report "east packer and FIFOs" u_east.* u_east.*
worst $report "sequencer" u_seq.* *
worst $report "APB register file" u_regs.* u_regs.*
close $report

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
