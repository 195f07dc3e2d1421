define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
