source flow/load.tcl
source flow/scenes.tcl

# PORT BUFFERS
# Timing repair takes out port buffers where the logic can drive the pin itself. A port whose
# net meets any cell but a buffer or inverter gets its buffer back here, and keeps it.
set port_buffers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [[sta::sta_to_db_port $port] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name [string map {\[ _ \] _} [get_full_name $port]]
  if {[get_property $port direction] eq "input"} {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
      -buffer_name port_${name} -net_name port_${name}]
  } else {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $port \
      -buffer_name port_${name} -net_name port_${name}]
  }
  lappend port_buffers $buffer
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
puts "port buffers put back: [llength $port_buffers]"

# SRAM CLOCK LEAD
# The bank clock pins get a negative latency, which the tree builder is told to build as
# skew. The banks are then clocked ahead of the bank input registers, which gives the hold
# time at the SRAM inputs without a mass of delay buffers.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] \
  -filter "name == $::env(SRAM_CLOCK_PIN)"]
set_clock_latency -$::env(SRAM_CLOCK_LEAD) $sram_clocks
puts "bank clock pins ahead of the tree: [llength $sram_clocks]"

# TREE
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  {*}$::env(CLOCK_TREE_ARGS)
# A latency that the builder has not taken into the tree would stay as an ideal one and
# hide the banks' real clock, so none is left on the pins.
unset_clock_latency $sram_clocks

# CONSTRAINTS AFTER THE TREE
# The SDC propagates the clocks and moves the port budgets onto the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency

# REPAIR
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_tns
report_wns
source flow/summary.tcl
source scripts/clock_report.tcl

global_connect
write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def
