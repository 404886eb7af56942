source flow/load.tcl

# REPAIR
# Scan enable reaches every flop after stitching, so its tree is built here.
# The port registers keep their blocks at the edges while repair runs, and move
# only to legalize. No wire runs longer than the bus plan's repeater spacing.
set port_registers {}
foreach cell [get_cells [concat $::env(WEST_INPUT_CELLS) $::env(EAST_OUTPUT_CELLS)]] {
  set inst [sta::sta_to_db_inst $cell]
  $inst setPlacementStatus FIRM
  lappend port_registers $inst
}
estimate_parasitics -placement
repair_design -max_wire_length $::env(REPEATER_SPACING)
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
detailed_placement
improve_placement

source flow/bus_repeaters.tcl
check_placement

estimate_parasitics -placement
report_tns
report_wns
report_design_area

global_connect
write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def
