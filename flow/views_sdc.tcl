source [file dirname [info script]]/load_layout.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
write_sdc $::env(VIEWS_SDC)
