# the held observation registers are released for their scan twins
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::env(KEEP_REGISTERS) {
    if {[string match $pattern $name]} {
      $inst setDoNotTouch 0
    }
  }
}
source $::env(FLOW_REPO)/flow/scan_swap.tcl
