# every flip-flop becomes its scan twin; the chains are stitched after the
# first global placement
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[[$block findInst $::env(SCAN_ENABLE_PAD)] findITerm p2c] getNet]
if {$scan_en == "NULL"} {
  utl::error FLW 931 "the scan enable pad drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $::env(SCAN_TWINS) $master]} {
    continue
  }
  set twin [$db findMaster [dict get $::env(SCAN_TWINS) $master]]
  if {$twin == "NULL"} {
    utl::error FLW 932 "no master [dict get $::env(SCAN_TWINS) $master] for [$inst getName]"
  }

  # the twin has more pins, so it is a new instance that takes over the nets
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}.scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SCE] connect $scan_en
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] == "NULL"
      && ![string match *lgcp* [$master getName]]} {
    incr plain
    utl::warn FLW 933 "[$inst getName] ([$master getName]) has no scan twin"
  }
}
utl::info FLW 934 "$swapped flip-flops swapped to scan twins, $plain left without scan"

# the timer drops exceptions whose instances were replaced, so the
# constraints are read again onto the scan twins
read_sdc $::env(CONSTRAINTS_SDC)
