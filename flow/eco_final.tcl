set ::clock_tree_built 1
source flow/load.tcl

# FILLERS PUT BACK
# A filler or decap of the release returns under its own name and in its own place unless a
# cell that the ECO added or moved covers any of its sites. Those are listed, and the gaps
# that are left get new fillers.
set changed_boxes {}
foreach path $::env(ECO_CHANGE_LISTS) {
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    lassign [split $line \t] kind name
    if {$kind ni {added resized moved}} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend changed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
  close $stream
}

set db [ord::get_db]
set stream [open $::env(ECO_FILLERS)]
set restored 0
set left_out [open $stage_dir/fillers_removed.tsv w]
foreach line [split [read $stream] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $changed_boxes $y]} {
    foreach span [dict get $changed_boxes $y] {
      lassign $span low high
      if {$low < $x_max && $high > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    puts $left_out $line
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $stream
close $left_out
puts "fillers and decaps put back: $restored"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# VIEWS
write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $stage_dir/jtf.v
exec $::env(PYTHON_EXE) flow/stream_gds.py --def $stage_dir/jtf.def --out $stage_dir/jtf.gds \
  --tech $::env(KLAYOUT_TECH) --lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(SRAM_LEF) \
  --gds {*}$::env(CELL_GDS) >@ stdout 2>@ stderr
