source flow/load.tcl
source flow/scenes.tcl

source flow/port_buffers.tcl

# SRAM CLOCK LEAD
# The bank clock pins get a negative latency, which the tree builder is told to build as
# skew. The banks are then clocked ahead of the bank input registers, which gives the hold
# time at the SRAM inputs without a mass of delay buffers.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] \
  -filter "name == $::env(SRAM_CLOCK_PIN)"]
set_clock_latency -$::env(SRAM_CLOCK_LEAD) $sram_clocks
puts "bank clock pins ahead of the tree: [llength $sram_clocks]"

# PORT INPUT LEAD
# An input may change at the mean clock arrival, so a register behind an input port that the
# tree clocks later than the mean misses hold by the difference. The registers fed from data
# and handshake inputs through buffers alone get a lead too, built the same way.
proc port_registers {net depth} {
  set clock_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend clock_pins [$inst getName]/CLK
    } elseif {[regexp {^(BUF|INV)} $master] && $depth < 3} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_pins {*}[port_registers [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $clock_pins
}

set input_clocks {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in {rst_n presetn scan_en} || [string match "scan_in*" $name]} {
    continue
  }
  lappend input_clocks {*}[port_registers [[sta::sta_to_db_port $port] getNet] 0]
}
set input_clocks [get_pins [lsort -unique $input_clocks]]
set_clock_latency -$::env(PORT_INPUT_LEAD) $input_clocks
puts "port input registers ahead of the tree: [llength $input_clocks]"

# TREE
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  {*}$::env(CLOCK_TREE_ARGS)
# A latency that the builder has not taken into the tree would stay as an ideal one and
# hide the banks' real clock, so none is left on the pins.
unset_clock_latency $sram_clocks
unset_clock_latency $input_clocks

# SCAN ORDER
source flow/scan_order.tcl

# CONSTRAINTS AFTER THE TREE
# The SDC propagates the clocks and moves the port budgets onto the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency

# REPAIR
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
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
