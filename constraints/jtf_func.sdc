# CLOCKS
set clk_period 800
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Propagate the clocks when the flow reads this file again after the tree is built, because
# create_clock makes them ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# WEST, RECORD STREAM FROM THE EDGE-TIMING BLOCK
set outside [at_mean_arrival clk]
set west_in [get_ports {tie_valid tie_data*}]
set_input_delay {*}$outside -max 360 $west_in
set_input_delay {*}$outside -min 0 $west_in
# The abutting block takes tie_ready straight into its read enable.
set_output_delay {*}$outside -max 440 [get_ports tie_ready]
set_output_delay {*}$outside -min 0 [get_ports tie_ready]

# EAST, FILTERED SAMPLES AND WINDOW RESULTS
set east_out [get_ports {ftie_valid ftie_data* win_valid win_data*}]
set_output_delay {*}$outside -max 400 $east_out
set_output_delay {*}$outside -min 0 $east_out
# The ready inputs come from the same distant controller as the outputs go to.
set_input_delay {*}$outside -max 400 [get_ports {ftie_ready win_ready}]
set_input_delay {*}$outside -min 0 [get_ports {ftie_ready win_ready}]

# NORTH, APB
set outside [at_mean_arrival pclk]
set apb_budget [expr {0.4 * $pclk_period}]
set apb_in [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_out [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$outside -max $apb_budget $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max $apb_budget $apb_out
set_output_delay {*}$outside -min 0 $apb_out

# RESETS
# Both resets are asynchronous and each enters a two-flop synchronizer. The zero input delay only
# starts the paths. One clk period bounds the wire from the north pins to the first stage, so
# the minimum reset length counts from the pins.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# SCAN ENABLE
# scan_en is low in functional operation and changes only in test, between shift cycles of
# 10 ns of which the tester takes 40%. The remaining 6 ns bound its buffer tree to every scan
# flop and clock gate of both clocks.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival pclk] 0 -add_delay [get_ports scan_en]
set_max_delay -ignore_clock_latency [expr {0.6 * $pclk_period}] -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# SCAN CHAINS
# Chains 0 to 14 hold the clk flops and chain 15 the pclk flops. The chain ports carry data
# only in shift. Here they keep the tester's share of 40% of their chain's period outside.
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_chain_in "scan_in\[$chain\]"
    lappend clk_chain_out "scan_out\[$chain\]"
}
set outside [at_mean_arrival clk]
set chain_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $chain_budget [get_ports $clk_chain_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_chain_in]
set_output_delay {*}$outside -max $chain_budget [get_ports $clk_chain_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_chain_out]

set outside [at_mean_arrival pclk]
set chain_budget [expr {0.4 * $pclk_period}]
set_input_delay {*}$outside -max $chain_budget [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max $chain_budget [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# CLK AND PCLK CROSSINGS
# clk and pclk are asynchronous. Every path between their registers ends at a two-flop
# synchronizer, or at a register that loads only after a synchronized level has passed both
# stages, two or more capturing edges after its launch. Bounding the paths to one clk period
# leaves the held data a full clk period ahead of that load in both directions. The bounds start
# at the registers, so that scan_en, whose input delays name both clocks, stays under its own
# bound alone.
set clk_registers [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
set_max_delay -ignore_clock_latency $clk_period -from $clk_registers -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from $pclk_registers -to [get_clocks clk]
set_false_path -hold -from $clk_registers -to [get_clocks pclk]
set_false_path -hold -from $pclk_registers -to [get_clocks clk]
