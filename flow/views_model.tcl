foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef $::env(VIEWS_SPEF)
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(VIEWS_LIBERTY)

# the model's arcs timed on the chip, for the read-back check
source [file dirname [info script]]/../scripts/views_arcs.tcl
set output [open $::env(VIEWS_CHIP_ARCS) w]
foreach {name value} [view_arcs] {
  puts $output [list $name $value]
}
close $output
