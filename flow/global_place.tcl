source flow/load.tcl

# CHANNEL KEEP-OUTS
# Channels take only the bank registers, the read capture and hold buffers, so
# a partial blockage over each gap between banks keeps the rest of the logic
# in the band.
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set keep_outs {}
dict for {bottom macros} $rows {
  set macros [lsort -integer -index 0 $macros]
  foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    set left [expr {[lindex $west 1] + $halo_x}]
    set right [expr {[lindex $east 0] - $halo_x}]
    if {$right > $left} {
      set region [list [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {[lindex $west 2] / double($dbu)}]]
      lappend keep_outs [create_blockage -region $region -max_density $::env(CHANNEL_DENSITY)]
    }
  }
}
puts "channel keep-outs: [llength $keep_outs]"

# BANK INPUT REGISTERS
# Left to the placer, the registers that drive the bank inputs land halfway
# between the write stations and the pins. Each one is placed beside its pin
# instead, with the inverter or buffer that joins them, so the wire into the
# macro stays short for hold. They are held during global placement and
# released for legalization.
proc only_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : "NULL"}]
}

set moved 0
set held {}
foreach ram [$block getInsts] {
  if {[[$ram getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set ram_box [$ram getBBox]
  foreach pin [$ram getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set east [expr {$pin_x > ([$ram_box xMin] + [$ram_box xMax]) / 2}]
    set path {}
    set net [$pin getNet]
    for {set depth 0} {$depth < 3} {incr depth} {
      set driver [only_driver $net]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        break
      }
      set cell [$driver getInst]
      lappend path $cell
      if {[[$cell getMaster] isSequential]} {
        break
      }
      set inputs {}
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    set register [lindex $path end]
    if {$register eq "" || ![[$register getMaster] isSequential]
        || [string match "ICG*" [[$register getMaster] getName]]} {
      continue
    }
    set x [expr {$east ? [$ram_box xMax] + $halo_x : [$ram_box xMin] - $halo_x}]
    foreach cell $path {
      set width [[$cell getMaster] getWidth]
      if {!$east} {
        set x [expr {$x - $width}]
      }
      $cell setLocation $x [expr {$pin_y - [[$cell getMaster] getHeight] / 2}]
      $cell setPlacementStatus FIRM
      lappend held $cell
      if {$east} {
        set x [expr {$x + $width}]
      }
    }
    incr moved
  }
}
puts "bank input registers placed at their pins: $moved"

# WRITE BUS ANCHORS AND PORT REGISTERS
# The second write station drives every column, and a driver anywhere within
# its loads' span gives the same wire length, so the placer leaves it beside
# the first station. It is held at the middle of the band instead, the west
# input register beside the west pins and the east FIFO outputs beside the
# east pins, each in a block of rows. The
# encoder and the first station find their places between them.
proc hold_block {pattern center_x center_y across} {
  set block [ord::get_db_block]
  set cells {}
  foreach cell [get_cells $pattern] {
    lappend cells [sta::sta_to_db_inst $cell]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cell_width [[[lindex $cells 0] getMaster] getWidth]
  set rows [expr {([llength $cells] + $across - 1) / $across}]
  set left [expr {round($center_x - $across * $cell_width / 2.0)}]
  set bottom [expr {round($center_y - $rows * $row_height / 2.0)}]
  set bottom [expr {$bottom - $bottom % $row_height}]
  set index 0
  foreach cell $cells {
    $cell setLocation [expr {$left + ($index % $across) * $cell_width}] \
      [expr {$bottom + ($index / $across) * $row_height}]
    $cell setPlacementStatus FIRM
    incr index
  }
  puts "held [llength $cells] cells of $pattern"
  return $cells
}

set core [$block getCoreArea]
set band_middle [expr {([$core yMin] + [$core yMax]) / 2}]
lappend held {*}[hold_block $::env(WRITE_STATION_CELLS) [expr {([$core xMin] + [$core xMax]) / 2}] $band_middle 12]
lappend held {*}[hold_block $::env(WEST_INPUT_CELLS) \
  [expr {[$core xMin] + round($::env(WEST_INPUT_OFFSET) * $dbu)}] $band_middle 12]
lappend held {*}[hold_block $::env(EAST_OUTPUT_CELLS) \
  [expr {[$core xMax] - round($::env(EAST_OUTPUT_OFFSET) * $dbu)}] $band_middle 8]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The keep-outs go once the cells have spread, because the legality checks
# would take them as hard blockages over the channel taps.
foreach keep_out $keep_outs {
  odb::dbBlockage_destroy $keep_out
}
foreach cell $held {
  $cell setPlacementStatus PLACED
}

estimate_parasitics -placement
report_tns
report_wns

write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def
