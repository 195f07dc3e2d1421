foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# the congestion map needs a global route of this session
if {[info exists ::env(FLOW_ROUTE)]} {
  source $::env(FLOW_ROUTE)
  global_route -allow_congestion
}

proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  foreach layer $::env(FLOW_HIDDEN_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible false
  }
  if {$::env(FLOW_HEATMAP) != ""} {
    gui::set_heatmap Routing rebuild
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/$::env(FLOW_HEATMAP)" visible true
  }
  save_image -resolution $::env(FLOW_RESOLUTION) $::env(FLOW_IMAGE)
}
gui::show draw false
