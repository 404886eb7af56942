read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# ECO CELLS
# The cells that the ECO added are highlighted over the placed design, the registers in a
# colour of their own.
set added {}
foreach path $::env(ECO_CHANGE_LISTS) {
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    lassign [split $line \t] kind name master
    if {$kind eq "added"} {
      dict set added $name $master
    }
  }
  close $stream
}

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  dict for {name master} $added {
    set group [expr {[string match "SDF*" $master] ? 1 : 0}]
    gui::highlight_inst $name $group
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(ECO_PICTURE)
}
gui::show $view false
