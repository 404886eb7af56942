source flow/load.tcl

# OUTLINE
set side $::env(CORE_SIDE)
set margin $::env(CORE_MARGIN)
set die_side [expr {$side + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
puts [format "core %.3f %.3f to %.3f %.3f" $core_left $core_bottom $core_right $core_top]

# SRAM PIN SIDES
# The orientations follow from where the LEF puts the signal pins and the
# read data, so another memory view with the same footprint keeps its rules.
set ram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set pin_x 0.0
set pin_count 0
set read_y 0.0
set read_count 0
foreach mterm [$ram getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pin_x [expr {$pin_x + $x}]
  incr pin_count
  if {$pin_count == 1} {
    set pin_offset [expr {round($y * $dbu)}]
    set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  }
  if {[string match "rd_out*" [$mterm getName]]} {
    set read_y [expr {$read_y + $y}]
    incr read_count
  }
}
set pins_west [expr {$pin_x / $pin_count < $ram_width / 2}]
set read_low [expr {$read_y / $read_count < $ram_height / 2}]
puts "SRAM signal pins on the [expr {$pins_west ? "west" : "east"}] edge, read data at the [expr {$read_low ? "bottom" : "top"}]"

# Row north faces its read data south, to the band, and row south faces it
# north. The west macro of a pair faces its pins east, the east one west.
proc ram_orientation {row member_side pins_west read_low} {
  set flip_x [expr {($member_side eq "west") == $pins_west}]
  set flip_y [expr {($row eq "north") != $read_low}]
  return [lindex {R0 MY MX R180} [expr {$flip_x + 2 * $flip_y}]]
}

# The pins are off the track grid where a row is flush with the core edge,
# so each row moves inward by less than one track pitch.
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_pitch
proc on_track_inward {y row orientation} {
  global dbu ram_height pin_offset track_origin track_pitch
  set bottom [expr {round($y * $dbu)}]
  if {$orientation in {R0 MY}} {
    set pin_y [expr {$bottom + $pin_offset}]
  } else {
    set pin_y [expr {$bottom + round($ram_height * $dbu) - $pin_offset}]
  }
  set off [expr {($pin_y - $track_origin) % $track_pitch}]
  if {$off == 0} {
    return $y
  }
  if {$row eq "north"} {
    return [expr {($bottom - $off) / double($dbu)}]
  }
  return [expr {($bottom + $track_pitch - $off) / double($dbu)}]
}

# SRAM BANKS
# Bank b sits in column b / 4. Banks 4q and 4q+1 are the north pair of column
# q, west and east; banks 4q+2 and 4q+3 are its south pair.
set columns 8
set ram_width_dbu [$ram getWidth]
set channel_dbu [expr {([$core dx] - 2 * $columns * $ram_width_dbu) / $columns}]
if {[$core dx] != $columns * (2 * $ram_width_dbu + $channel_dbu)} {
  error "core width [$core dx] leaves no whole channel width in database units"
}
puts [format "pin channel %.3f um, band %.3f um" [expr {$channel_dbu / double($dbu)}] \
  [expr {$side - 2 * $ram_height}]]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> bank]} {
    error "no bank number in [$inst getName]"
  }
  lappend banks [list [scan $bank %d] $inst]
}
if {[llength $banks] != 4 * $columns} {
  error "found [llength $banks] banks, expected [expr {4 * $columns}]"
}
foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry bank inst
  set column [expr {$bank / 4}]
  set member [expr {$bank % 4}]
  set row [expr {$member < 2 ? "north" : "south"}]
  set member_side [expr {$member % 2 == 0 ? "west" : "east"}]
  set x_dbu [expr {[$core xMin] + $column * (2 * $ram_width_dbu + $channel_dbu)}]
  if {$member_side eq "east"} {
    incr x_dbu [expr {$ram_width_dbu + $channel_dbu}]
  }
  set x [expr {$x_dbu / double($dbu)}]
  set y [expr {$row eq "north" ? $core_top - $ram_height : $core_bottom}]
  set orientation [ram_orientation $row $member_side $pins_west $read_low]
  set y [on_track_inward $y $row $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "bank %2d  column %d  %s %s  %-4s  %8.3f %8.3f  %s" $bank $column $row $member_side \
    $orientation $x $y [$inst getName]]
}

# PINS
# Pins run in order along each edge from the first position given, on tracks
# of the layer, and every pin is fixed.
proc place_pin_row {ports edge layer start step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set track [expr {round(($start * $dbu - $origin) / double($pitch))}]
  set track_step [expr {max(1, round($step * $dbu / double($pitch)))}]
  foreach port $ports {
    set along [expr {($origin + $track * $pitch) / double($dbu)}]
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr track $track_step
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set band_bottom [expr {$core_bottom + $ram_height}]
set band_middle [expr {($core_bottom + $core_top) / 2}]

set west_ports [concat [bus tie_data 128] tie_valid tie_ready]
set step $::env(SIDE_PIN_PITCH)
set span [expr {([llength $west_ports] - 1) * $step}]
place_pin_row $west_ports west $::env(SIDE_PIN_LAYER) [expr {$band_middle - $span / 2}] $step

set east_ports [concat [bus win_data 64] win_valid win_ready [bus ftie_data 128] ftie_valid ftie_ready]
set span [expr {([llength $east_ports] - 1) * $step}]
if {$band_middle - $span / 2 < $band_bottom} {
  error "east pins span [format %.1f $span] um, more than the band"
}
place_pin_row $east_ports east $::env(SIDE_PIN_LAYER) [expr {$band_middle - $span / 2}] $step

# North edge: APB, clocks and resets in one group at the middle, and each
# scan chain's pair above the strip of the die that the chain covers.
set chains $::env(SCAN_CHAINS)
set clk_chains [expr {$chains - 1}]
set group_ports [concat "scan_in\[$clk_chains\]" "scan_out\[$clk_chains\]" pclk presetn \
  [bus paddr 12] psel penable pwrite [bus pwdata 32] [bus prdata 32] pready pslverr irq \
  clk rst_n scan_en]
set step $::env(TOP_PIN_PITCH)
set span [expr {([llength $group_ports] - 1) * $step}]
set group_left [expr {($core_left + $core_right) / 2 - $span / 2}]
set group_right [expr {$group_left + $span}]
place_pin_row $group_ports north $::env(TOP_PIN_LAYER) $group_left $step
set strip [expr {$side / $clk_chains}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $strip}]
  if {$x > $group_left - 2 && $x < $group_right + 2} {
    set x [expr {$x < ($group_left + $group_right) / 2 ? $group_left - 2 - $step : $group_right + 2}]
  }
  place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north $::env(TOP_PIN_LAYER) $x $step
}

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$port getName] has no pin"
  }
}

write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def
