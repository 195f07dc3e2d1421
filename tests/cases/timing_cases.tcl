# Writes the placed layout of a case of this folder (timing_case.def from
# timing_case.v, select_case.def from select_case.v) for the own tests of the
# clock insertion and lag window checks:
#   CASE=timing_case|select_case openroad -no_init -exit tests/cases/timing_cases.tcl
set here [file dirname [file normalize [info script]]]
set case $::env(CASE)
set pads {
  timing_case {{u_pad_core_clk u_pad_bunch_clk u_pad_ring_clk u_pad_test_mode u_pad_d} {u_pad_out_data0 u_pad_out_clk u_pad_q}}
  select_case {{u_pad_bunch_clk u_pad_test_mode u_pad_d} {u_pad_out_data0 u_pad_out_clk}}
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_verilog $here/$case.v
link_design $case

initialize_floorplan -die_area {0 0 1000 1000} -core_area {260 260 740 740} -site CoreSite
make_tracks
set block [ord::get_db_block]
set x 260
foreach name [lindex [dict get $pads $case] 0] {
  set inst [$block findInst $name]
  $inst setLocation [expr {$x * 1000}] 0
  $inst setPlacementStatus FIRM
  incr x 100
}
set y 300
foreach name [lindex [dict get $pads $case] 1] {
  set inst [$block findInst $name]
  $inst setOrient R90
  $inst setLocation 1000000 [expr {$y * 1000}]
  $inst setPlacementStatus FIRM
  incr y 120
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 0 -min_distance 1
global_placement -skip_io -density 0.3
detailed_placement
write_def $here/$case.def.tmp

set output [open $here/$case.def w]
puts $output "# written by tests/cases/timing_cases.tcl (CASE=$case)"
set input [open $here/$case.def.tmp]
fcopy $input $output
close $input
close $output
file delete $here/$case.def.tmp
