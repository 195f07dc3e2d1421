set out_dir $::env(SYNTH_OUT_DIR)
set top $::env(SYNTH_TOP)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# slow corner first, it sets the units and the timing
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef {*}$::env(SYNTH_LEFS)

# the layout flow and the sign-off rtl check pair registers by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

set rtl_options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $top

read_sdc $::env(SYNTH_SDC)

# instantiated clock gates, multiplexers, delay cells, gates, inverters and buffers stay as written
set kept [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp* || ref_name =~ sg13g2_mux2* || ref_name =~ sg13g2_dlygate* || ref_name =~ sg13g2_and2* || ref_name =~ sg13g2_inv* || ref_name =~ sg13g2_buf*"]
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_results > $out_dir/results.rpt
