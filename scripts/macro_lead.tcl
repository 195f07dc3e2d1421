# The speed grade's memories close their reads only with a clock that leads
# their read registers', so the lead is measured early against late.

proc fail {message} {
  puts "FAIL macro lead: $message"
  exit 1
}

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set value $::env($name)
  } elseif {$default ne ""} {
    set value $default
  } else {
    fail "$name is not set"
  }
  foreach file $value {
    if {![file readable $file]} {
      fail "$name: cannot read $file"
    }
  }
  return $value
}

# views of the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set lefs [lmap name {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} { string cat $platform/$name.lef }]
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach memory $memories {
  lappend lefs $kit/sg13g2_sram/lef/$memory.lef
  lappend libs $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
set lefs [input CHECK_LEFS $lefs]
set libs [input CHECK_LIBS $libs]
set def [input CHECK_DEF]
set sdc [input CHECK_SDC constraints/gravina_pda.sdc]
if {![info exists ::env(CHECK_AIMS)] || [llength $::env(CHECK_AIMS)] % 2 != 0} {
  fail "CHECK_AIMS must give an aim in ns for each memory cell"
}
set aims $::env(CHECK_AIMS)

# design
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
if {[catch {read_def $def} message]} {
  fail "cannot read $def: $message"
}
set ::MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef [input CHECK_SPEF]
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  set basis "extracted parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set basis "an estimate from placement parasitics"
}
puts "macro lead: core_clk [format %.3f [get_property [get_clocks core_clk] period]] ns, $basis"

# each memory's core-clock port
set failed 0
set checked 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![dict exists $aims $master]} {
    continue
  }
  set name [get_full_name $cell]
  set clock [get_pins $name/A_CLK]
  set outputs [get_pins $name/A_DOUT*]
  set registers {}
  foreach end [get_fanout -from $outputs -endpoints_only] {
    set register_clock [get_pins -quiet "[get_full_name [get_cells -of_objects $end]]/CLK"]
    if {$register_clock ne ""} {
      lappend registers $register_clock
    }
  }
  if {[llength $registers] == 0} {
    puts "FAIL $name: no read register"
    incr failed
    continue
  }
  set earliest ""
  foreach pin $registers {
    set arrival [get_property $pin arrival_min_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set first $pin
    }
  }
  set launch [get_property $clock arrival_max_rise]
  set lead [expr {$earliest - $launch}]
  set aim [dict get $aims $master]
  incr checked
  set line [format "%s: lead %.3f ns (memory %.3f ns late, first of %d read registers %.3f ns early, %s), aim %.2f ns" \
    $name $lead $launch [llength [lsort -unique $registers]] $earliest [get_full_name $first] $aim]
  if {$lead < $aim} {
    puts "FAIL $line"
    incr failed
  } else {
    puts "PASS $line"
  }
}
if {$checked == 0} {
  fail "no memory of [dict keys $aims] in $def"
}
if {$failed > 0} {
  fail "$failed of $checked memories under their aims"
}
puts "PASS macro lead: $checked memories at or over their aims"
