# Scan flops: every plain flop of the synthesized database becomes its scan
# twin, synchronizers aside. Environment: SCAN_DB, rewritten in place.
#
# This runs in a session of its own, before the flow reads the constraints.
# The scan twin has two more pins, so each flop is rebuilt under its own name,
# and an exception that named the old instance would lose it and be written
# out empty. The flow's flattened SDC names the flops, so it finds the new
# ones.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer stages stay plain flops, so that nothing but the crossing
# drives their first stage.
set synchronizer {(^|\.)u_\w*sync\w*\.}

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $synchronizer $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach term {D CLK QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] $name]
  foreach {term net} $nets {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
utl::info FLW 900 "Scan flops: $replaced replaced now, $scan_flops in all, $kept synchronizer stages kept."
if {$scan_flops == 0} {
  utl::error FLW 901 "The database has no scan flop."
}
if {$replaced > 0} {
  write_db $::env(SCAN_DB)
}
