foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The kit's rules give nominal capacitance. The slow and fast files carry the
# same values under a C_UNIT scaled to the corner, as sign-off's RC corners do.
proc scale_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $output "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $output $line
  }
  if {!$found} {
    utl::error FLW 971 "$source has no C_UNIT line of 1 PF"
  }
  fcopy $input $output
  close $input
  close $output
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES) -max_res 50 -coupling_threshold 0.1
set nominal $::env(VIEWS_WORK)/nominal.spef
write_spef $nominal
foreach {file scale} $::env(VIEWS_SPEFS) {
  scale_spef $nominal $file $scale
}
file delete $nominal
