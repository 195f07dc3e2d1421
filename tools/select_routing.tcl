# The select delay's wires stay on Metal2 and Metal3, whose resistance the
# lag window was designed with; the router would otherwise take the long
# ones higher, where the wire's share of the delay falls.
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SELECT_DELAY) [string map {\\ {}} [$inst getName]]]} {
    lappend nets [get_nets -of_objects [get_pins "[$inst getName]/*" -filter "direction == output"]]
  }
}
set_net_routing -layers $::env(SELECT_DELAY_LAYERS) $nets
utl::info FLW 951 "select delay: [llength $nets] nets on $::env(SELECT_DELAY_LAYERS)"
