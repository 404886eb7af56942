set ::clock_tree_built 1
source flow/load.tcl
source flow/scenes.tcl

# ROUTE
read_guides $::env(ROUTE_GUIDES)
detailed_route -output_drc $stage_dir/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stage_dir/jtf.spef
read_spef $stage_dir/jtf.spef
report_tns
report_wns
source flow/summary.tcl
source scripts/clock_report.tcl
