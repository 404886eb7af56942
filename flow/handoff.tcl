set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# Only this corner is loaded, because with several the timing model of every corner gets the slow
# clock-to-output.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# DESIGN
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
set view $::env(STAGE_DIR)/$::env(DESIGN)_$::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $view.spef
read_spef $view.spef
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$::env(HANDOFF_CORNER) -cell_name $::env(DESIGN) $view.lib
