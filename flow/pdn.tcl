source $::env(FLOORPLAN_TCL_VARS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on Metal1, a TopMetal1 and TopMetal2 mesh, and a ring
# joined to the core supply pads
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# TopMetal2 needs 5 um beside a line wider than 5 um over a run of more than
# 50 um (TM2.bR), which the ring's two 10 um lines are
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memories: Metal5 stripes across their Metal4 supply pins in two bands, one
# at the pin edge over VDD! and one over VDDARRAY!, the rest of Metal5 stays
# free for signals
foreach entry $floorplan_sram_grids {
  lassign $entry cell orient bands
  set name ${cell}_$orient
  define_pdn_grid -macro -name $name -orient $orient -cells $cell -halo 1.0 -voltage_domains CORE
  foreach offset $bands {
    add_pdn_stripe -grid $name -layer Metal5 -width 4.0 -spacing 2.0 -pitch 12.0 \
      -offset $offset -number_of_straps 2
  }
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
