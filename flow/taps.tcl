source flow/load.tcl

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# ROW CHECK
# Every row piece must hold a tap, the short channel rows included.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set rows_by_width {}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {[$box dx] / double([$block getDbUnitsPerMicron])}]
  dict incr rows_by_width [format %.1f $width]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    incr bare
  }
}
puts "rows by width (um: count): $rows_by_width"
if {$bare > 0} {
  error "$bare rows have no tap"
}

write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def
