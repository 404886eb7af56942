set ::clock_tree_built 1
source flow/load.tcl
source flow/scenes.tcl
source flow/clock_rc.tcl

# LAYERS
# Signals use M2 to M7 and the tree M4 to M7, as load.tcl sets. M2 loses more of its
# capacity than the layers above it, because the M1 pins and the rail vias block it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_LOWEST)

# ROUTE
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
# The port budgets' reference register is picked again on the routed estimates (see eco.tcl).
read_sdc $::env(FLOW_SDC)
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED ESTIMATES
# Hold is repaired once, in the ECO stage on the extracted wires. This estimate takes the
# clock's double-width lines at single width and sets the banks' clock up to 80 ps late, so
# hold repair here would pad the bank inputs for nothing.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) {*}$::env(ROUTE_SETUP_REPAIR_ARGS)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
report_tns
report_wns
source flow/summary.tcl
source scripts/clock_report.tcl

global_connect
write_guides $stage_dir/jtf.guide
write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def
