read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# CONGESTION
# The map comes from a global route of the same placement in this session, with the
# flow's layers and capacity adjustments.
if {[info exists ::env(CONGESTION_PICTURE)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_LOWEST)
  global_route -allow_congestion
}

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(CONGESTION_PICTURE)]} {
    gui::set_heatmap Routing rebuild
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(CONGESTION_PICTURE)
    gui::set_display_controls "Heat Maps/Routing Congestion" visible false
  }
  if {[info exists ::env(ROUTED_PICTURE)]} {
    # Signal wires only, since the supply mesh on M8 and M9 would cover everything.
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(ROUTED_PICTURE)
  }
  if {[info exists ::env(CLOCK_PICTURE)]} {
    # Clock wires alone over the cells, with the tree's own cells highlighted.
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    select -type Inst -name clk_* -highlight 0
    select -type Inst -name *gate* -highlight 1
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(CLOCK_PICTURE)
  }
}
gui::show $view false
