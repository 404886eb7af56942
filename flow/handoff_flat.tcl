set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] handoff_ports.tcl]

# LIBRARIES
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)

# DESIGN
read_def $::env(FINAL_DEF)
read_spef $::env(COMPARE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_worst_slack -max
report_worst_slack -min

# PORT FIGURES
write_group_figures $::env(FLAT_FIGURES)
