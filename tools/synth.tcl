set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Every flop must have a scan twin (SDFH), so DFFHQx4, the falling-edge and the set/reset flops
# are barred. Scan flops are swapped in after the floorplan, and the design has no latch.
read_liberty -dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDF* DHL* DLL*} \
    {*}$env(SLOW_LIBS)
read_lef $env(TECH_LEF) {*}$env(CELL_LEFS) $env(SRAM_LEF)
flow_source $env(PLATFORM_DIR)/setRC.tcl

# DESIGN
read_rtl -top jtf -ignore_assertions {*}$rtl_files
set units {jtf_west jtf_bank jtf_seq jtf_xbar jtf_lane jtf_reduce jtf_east jtf_regs}
set_keep_hierarchy $units

# REGISTERS
# Registers keep their names, their twins and their polarity until the outline is frozen,
# because the RTL check of sign-off pairs them with the source by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Hold every instantiated clock gate, including one whose enable folds to a constant.
set_dont_touch [get_cells -hierarchical *.u_cell]

# Module of each kept instance
foreach instance [get_cells -hierarchical -filter {is_hierarchical == 1}] {
    dict set unit_of [get_full_name $instance] [get_property $instance ref_name]
}

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages
write_netlist -flat -paths $out_dir/jtf.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 -format end > $out_dir/paths.txt
report_checks >> $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt

# CELLS BY UNIT AND THRESHOLD
# A cell belongs to the kept unit that its name begins with, and to the top otherwise.
dict set unit_of jtf jtf
foreach unit [dict keys $unit_of] {
    set unit_cells($unit) 0
    set unit_flops($unit) 0
    set unit_area($unit) 0.0
}
foreach register [all_registers -cells -edge_triggered] {
    if {![get_property $register is_macro]} {
        set is_flop([get_full_name $register]) 1
    }
}
array set vt_cells {L 0 R 0 SL 0 macro 0}
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set cut [string first / $name]
    set unit [expr {$cut < 0 ? "jtf" : [string range $name 0 [expr {$cut - 1}]]}]
    incr unit_cells($unit)
    incr unit_flops($unit) [info exists is_flop($name)]
    set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        incr vt_cells($vt)
    } else {
        incr vt_cells(macro)
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    }
}

set report [open $out_dir/units.tsv w]
puts $report "instance\tmodule\tcells\tflops\tarea_um2"
foreach unit [lsort -dictionary [dict keys $unit_of]] {
    set module [dict get $unit_of $unit]
    foreach kept $units {
        if {[string match $kept* $module]} {
            set module $kept
        }
    }
    puts $report [format "%s\t%s\t%d\t%d\t%.1f" $unit $module $unit_cells($unit) $unit_flops($unit) \
        $unit_area($unit)]
}
close $report

set logic_cells [expr {$vt_cells(L) + $vt_cells(R) + $vt_cells(SL)}]
set report [open $out_dir/summary.txt w]
puts $report "cells [llength [get_cells *]]"
puts $report "flops [array size is_flop]"
puts $report [format "macros %d, %.1f um2" $vt_cells(macro) $macro_area]
foreach vt {L R SL} {
    puts $report [format "vt_%s %d %.1f%%" $vt $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / $logic_cells}]]
}
puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $report [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $report
report_design_area >> $out_dir/summary.txt
