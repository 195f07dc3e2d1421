# Clock insertion from the pad to every register and macro clock pin at the slow
# corner, against the specification's 3.5 ns for core_clk, bunch_clk and ring_clk.
#
#   CHECK_DEF=layout.def [CHECK_SPEF=slow.spef] openroad -no_init -exit scripts/clock_insertion.tcl
#
# Optional: CHECK_SDC (default constraints/gravina_pda.sdc, read in func mode),
# CHECK_LEFS and CHECK_LIBS in place of the kit's views, CHECK_LIMIT_NS.
# Without CHECK_SPEF the parasitics are estimated from the placement.

set limit 3.5
if {[info exists ::env(CHECK_LIMIT_NS)]} {
  set limit $::env(CHECK_LIMIT_NS)
}
set clocks {core_clk bunch_clk ring_clk}

proc fail {message} {
  puts "FAIL clock insertion: $message"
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
set_propagated_clock [get_clocks $clocks]

# parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef [input CHECK_SPEF]
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated} $annotation]} {
    fail "cannot read the parasitic annotation report: $annotation"
  }

  # The sign-off extraction leaves out the ports' nets between the pads and
  # their bond pads, which carry no path of the core. Open outputs, such as
  # those of spare cells, have no net to extract.
  set missing {}
  foreach driver [split $annotation \n] {
    set driver [string trim $driver]
    if {$driver eq "" || [string match Found* $driver] || [string first / $driver] < 0 || [string match */pad $driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    lappend missing $driver
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] nets have no parasitics in $spef, such as the one driven by [lindex $missing 0]"
  }
  set basis "extracted parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set basis "an estimate from placement parasitics, before the clock tree and routing are final"
}

# The latest arrival of the clock at a pin, less the time of the edge that it
# follows, in ns; empty if the clock does not reach the pin.
proc insertion {pin clock} {
  set edges [lmap time [[get_clocks $clock] waveform] { sta::time_sta_ui $time }]
  set latest ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ \\S+ \\S+ $clock (\[\\^v\]) \\(clock (?:prop|ideal)\\)" [$path tag] -> edge]} {
          continue
        }
        set value [expr {[sta::time_sta_ui [$path arrival]] - [lindex $edges [expr {$edge eq "^" ? 0 : 1}]]}]
        if {$latest eq "" || $value > $latest} {
          set latest $value
        }
      }
      $paths finish
    }
  }
  return $latest
}

sta::worst_slack_cmd max
puts "clock insertion at the slow corner, $basis, limit $limit ns"
set failed 0
foreach clock $clocks {
  set worst ""
  set worst_pin ""
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set value [insertion $pin $clock]
    if {$value eq ""} {
      continue
    }
    set total [expr {$total + $value}]
    incr count
    if {$worst eq "" || $value > $worst} {
      set worst $value
      set worst_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    puts "FAIL $clock: reaches no register or macro clock pin"
    incr failed
    continue
  }
  set passed [expr {$worst < $limit}]
  puts [format "%s %s: %d clock pins, mean %.3f ns, latest %.3f ns at %s" \
    [expr {$passed ? "PASS" : "FAIL"}] $clock $count [expr {$total / $count}] $worst $worst_pin]
  incr failed [expr {!$passed}]
}
if {$failed} {
  puts "FAIL clock insertion: $failed clocks over $limit ns or unclocked, $def"
  exit 1
}
puts "PASS clock insertion: every clock under $limit ns, $def"
