foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef $::env(VIEWS_SPEF)

# the chip's own arcs under its constraints, for the read-back check
source [file dirname [info script]]/../scripts/views_arcs.tcl
set output [open $::env(VIEWS_CHIP_ARCS) w]
foreach {name value} [view_arcs] {
  puts $output [list $name $value]
}
close $output

# The model writer leaves out exceptions with -through, and without the select
# delay's two false paths on one edge of its join gate out_data's window would
# be up to 0.8 ns wider than the chip's. Case analysis, which the writer keeps,
# drops the same paths: a false rise through a pin leaves it falling only, and
# a false fall leaves it rising only.
set stream [open $::env(VIEWS_MODEL_SDC)]
set constraints [read $stream]
close $stream
foreach {line edge pins} [regexp -all -inline -line {^\s*set_false_path\s+-(rise|fall)_through\s+(\[get_pins [^]]+\])\s*$} \
                            $constraints] {
  set_case_analysis [expr {$edge eq "rise" ? "falling" : "rising"}] [subst $pins]
  puts "model: $edge through $pins held off by case analysis"
}

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(VIEWS_LIBERTY)
