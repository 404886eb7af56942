# CHANGE TRACKING
# A cell's state is its master and place, and a net's state its pins. Every net of a new, moved
# or resized cell, and every net whose pins changed, loses its wires and is routed again.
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

proc unroute_touched {cells_before nets_before} {
  set block [ord::get_db_block]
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
  return [dict keys $touched]
}

# ROUTING AND VIEWS
# The touched nets are routed again from the incremental global route, and the stage writes its
# database, DEF and extraction, and reports the slack on the extraction.
proc route_and_write {cells_before nets_before} {
  set stage_dir $::env(STAGE_DIR)
  set touched [unroute_touched $cells_before $nets_before]
  puts "nets routed again: [llength $touched]"
  set report [open $stage_dir/rerouted.txt w]
  puts $report [join [lsort $touched] \n]
  close $report
  global_route -end_incremental
  if {[llength $touched] > 0} {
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
  report_worst_slack -max
  report_worst_slack -min
}
