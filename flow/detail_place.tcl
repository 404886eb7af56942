source flow/load.tcl

# REPAIR
# Scan enable reaches every flop after stitching, so its tree is built here.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# LEGALIZATION
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_tns
report_wns
report_design_area

global_connect
write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def
