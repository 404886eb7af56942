set ::clock_tree_built 1
source flow/load.tcl
source flow/scenes.tcl
source flow/eco_common.tcl

# TIMING ON EXTRACTED WIRES
read_spef $::env(ECO_ROUTED_SPEF)
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Slew, capacitance, setup and hold are repaired as in the release's ECO stage. Cells of the
# release are locked, so that repair neither moves nor resizes them: only the patch's cells and
# those that repair adds may change.
set patch_cells {}
set changes [open $::env(ECO_PATCH_CHANGES)]
foreach line [split [read $changes] \n] {
  lassign [split $line \t] kind name
  if {$kind eq "added"} {
    dict set patch_cells $name 1
  }
}
close $changes
set cells_before [cell_states]
set nets_before [net_pins]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $patch_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# RESIZED AND ADDED CELLS
set changes [open $stage_dir/changes.tsv w]
dict for {name state} [cell_states] {
  if {![dict exists $cells_before $name]} {
    puts $changes "added\t$name\t[lindex $state 0]"
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    puts $changes "resized\t$name\t[lindex [dict get $cells_before $name] 0]\t[lindex $state 0]"
  } elseif {[dict get $cells_before $name] ne $state} {
    puts $changes "moved\t$name\t[lindex $state 0]"
  }
}
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    puts $changes "removed\t$name\t[lindex $state 0]"
  }
}
close $changes

# ROUTING
route_and_write $cells_before $nets_before
source flow/summary.tcl
