# cells that the RTL places by hand (clock gates, the output multiplexers and
# the select delay) keep their master and place in the netlist; buffer removal
# and repair would otherwise take the delay cells out of the lag window
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match _* [file tail $name]]} {
    continue
  }
  foreach pattern $::env(KEEP_MASTERS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
      break
    }
  }
}
utl::info FLW 925 "$kept cells placed by the RTL kept as they are"
