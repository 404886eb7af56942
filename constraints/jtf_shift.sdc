# CLOCKS
# The tester runs both clocks at the shift rate.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Propagate the clocks when the flow reads this file again after the tree is built, because
# create_clock makes them ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en is high for the whole of shift, so every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports tie_ready]
set_load 20 [get_ports {ftie_valid ftie_data* win_valid win_data*}]
set_load 10 [get_ports {prdata* pready pslverr irq scan_out*}]

source /opt/signoff/sdc.tcl

# CLK PORTS
# Chains 0 to 14 hold the clk flops. Every clk port gets 40% of the shift period outside.
set tester_budget [expr {0.4 * $shift_period}]
set outside [at_mean_arrival clk]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_chain_in "scan_in\[$chain\]"
    lappend clk_chain_out "scan_out\[$chain\]"
}
set clk_in [get_ports [concat {tie_valid tie_data* ftie_ready win_ready} $clk_chain_in]]
set clk_out [get_ports [concat {tie_ready ftie_valid ftie_data* win_valid win_data*} $clk_chain_out]]
set_input_delay {*}$outside -max $tester_budget $clk_in
set_input_delay {*}$outside -min 0 $clk_in
set_output_delay {*}$outside -max $tester_budget $clk_out
set_output_delay {*}$outside -min 0 $clk_out

# PCLK PORTS
# Chain 15 holds the pclk flops.
set outside [at_mean_arrival pclk]
set pclk_in [get_ports {paddr* psel penable pwrite pwdata* scan_in[15]}]
set pclk_out [get_ports {prdata* pready pslverr irq scan_out[15]}]
set_input_delay {*}$outside -max $tester_budget $pclk_in
set_input_delay {*}$outside -min 0 $pclk_in
set_output_delay {*}$outside -max $tester_budget $pclk_out
set_output_delay {*}$outside -min 0 $pclk_out

# RESETS
# Both resets stay asynchronous in shift, with the functional bound of one clk period from the
# pins to the first synchronizer stage. The zero input delay only starts the paths.
set clk_period 800
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLK AND PCLK CROSSINGS
# The two clocks stay unrelated in shift, and no chain mixes them. The functional paths between
# their registers keep their functional bound of one clk period.
set clk_registers [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
set_max_delay -ignore_clock_latency $clk_period -from $clk_registers -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from $pclk_registers -to [get_clocks clk]
set_false_path -hold -from $clk_registers -to [get_clocks pclk]
set_false_path -hold -from $pclk_registers -to [get_clocks clk]
