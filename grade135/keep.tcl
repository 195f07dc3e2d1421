# The observation register of the select gate's enable drives only its scan
# output, which the chains join after placement, so the floorplan's removal
# of dead logic would take it out. It is held until the scan flip-flops are
# swapped in (grade135/scan_swap.tcl).
source $::env(FLOW_REPO)/flow/keep.tcl

set held 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::env(KEEP_REGISTERS) {
    if {[string match $pattern $name]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
if {$held != [llength $::env(KEEP_REGISTERS)]} {
  utl::error FLW 965 "$held registers match KEEP_REGISTERS ($::env(KEEP_REGISTERS))"
}
utl::info FLW 966 "$held observation registers held through the floorplan"
