set ::clock_tree_built 1
source flow/load.tcl
source flow/scenes.tcl

# TIMING ON EXTRACTED WIRES
# The input stage's own extraction is read, since extracting here would drop the router's
# patches from the database that goes on.
read_spef [file rootname $::env(STAGE_INPUT)].spef
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read. Read at load, without wires, it picked a register whose arrival at FF lay
# 7 ps from the one that sign-off picks on its extraction (run tree-17a, scan_in[13]); read
# again on the extracted wires, it picks as sign-off does.
read_sdc $::env(FLOW_SDC)
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Only the cells that repair adds or resizes may move. Every net of those cells, and every
# net whose pins change, loses its wires and is routed again from an incremental global route.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

proc net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set cells_before [cell_states]
set nets_before [net_pins]
source flow/port_buffers.tcl
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# CLOCK BALANCE
# The tree stage balances on the placement estimate; on the extracted wires the nets below the
# taps are balanced again by size. Resized cells may move to legal sites.
source flow/clock_balance.tcl
lassign [balance_nets [register_nets] $::env(ECO_BALANCE_ROUNDS) 0] mean resized
foreach inst $resized {
  $inst setPlacementStatus PLACED
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
# Sign-off reads the hold of two endpoint classes below the flow's: the bank inputs, whose
# clock comes down long lines, and the registers behind input ports, scan inputs among them,
# whose budget counts from the mean arrival that sign-off finds on its own extraction. Hold repair counts those gaps
# at their clock pins.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] \
  -filter "name == $::env(SRAM_CLOCK_PIN)"]
proc input_registers {net depth} {
  set clock_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] in {D SI}} {
      lappend clock_pins [$inst getName]/CLK
    } elseif {[regexp {^(BUF|INV)} $master] && $depth < 4} {
      lappend clock_pins {*}[input_registers [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $clock_pins
}
set input_clocks {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in {rst_n presetn scan_en}} {
    continue
  }
  lappend input_clocks {*}[input_registers [[sta::sta_to_db_port $port] getNet] 0]
}
set input_clocks [get_pins [lsort -unique $input_clocks]]
set_clock_uncertainty -hold [expr {8 + $::env(BANK_HOLD_GAP)}] $sram_clocks
set_clock_uncertainty -hold [expr {8 + $::env(PORT_HOLD_GAP)}] $input_clocks
# Hold repair keeps the setup margin: left at its default of 0, it took the setup slack from
# 31 to 16 ps in the flow with its buffers (run tree-19).
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
set_clock_uncertainty -hold 8 [concat $sram_clocks $input_clocks]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
dict for {name state} [cell_states] {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again after repair: [dict size $touched]"
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
global_connect

write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stage_dir/jtf.spef
read_spef $stage_dir/jtf.spef
report_tns
report_wns
source flow/summary.tcl
source scripts/clock_report.tcl
