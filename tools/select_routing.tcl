# The select delay's wires keep to the layers of SELECT_DELAY_LAYERS, where
# the router gives them a steady via count, because the lag moves with it.
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SELECT_DELAY) [string map {\\ {}} [$inst getName]]]} {
    lappend nets [get_nets -of_objects [get_pins "[$inst getName]/*" -filter "direction == output"]]
  }
}
set_net_routing -layers $::env(SELECT_DELAY_LAYERS) $nets
utl::info FLW 951 "select delay: [llength $nets] nets on $::env(SELECT_DELAY_LAYERS)"
