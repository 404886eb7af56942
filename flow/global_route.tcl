set ::clock_tree_built 1
source flow/load.tcl
source flow/scenes.tcl

# LAYERS
# Signals use M2 to M7 and the tree M4 to M7, as load.tcl sets. M2 loses more of its
# capacity than the layers above it, because the M1 pins and the rail vias block it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_LOWEST)

# ROUTE
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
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
