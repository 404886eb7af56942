set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# Only this corner is loaded, because with several the timing model of every corner gets the slow
# clock-to-output.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# DESIGN
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
set view $::env(STAGE_DIR)/$::env(DESIGN)_$::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $view.spef
read_spef $view.spef

# CONSTRAINTS
# Read once the wires are extracted, so that the port budgets count from the register that
# sign-off picks as the one nearest the mean clock arrival; read without wires, the SDC picked
# another, and hold from registers to the east output ports read about -6 ps at FF on release
# 2.0's layout.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
report_worst_slack -max
report_worst_slack -min

# HOLD BY LAUNCH
# The model SDC has no driving cells, so its input ports switch with a zero slew, and hold from
# them reads tighter here than under the project SDC. The worst hold is given apart for paths
# that registers and banks launch and for paths from input ports.
proc worst_hold {label from} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -from $from -group_path_count 1] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "no hold path from $label" }
  puts [format "worst hold slack from %s %.2f" $label [sta::time_sta_ui $worst]]
}
worst_hold registers [all_registers -clock_pins]
worst_hold ports [all_inputs]

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$::env(HANDOFF_CORNER) -cell_name $::env(DESIGN) $view.lib
