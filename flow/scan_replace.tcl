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
set counts {}

# Flops of the unpacked arrays in SCAN_ELEMENT_ARRAYS (PATH:N ...) are
# renamed from bit b to element N-1-b first, as scripts/name_arrays.py does
# in the copy of the netlist that sign-off reads. Renaming in place keeps the
# database's order, and so the flow's results.
set arrays {}
if {[info exists ::env(SCAN_ELEMENT_ARRAYS)]} {
  foreach spec $::env(SCAN_ELEMENT_ARRAYS) {
    if {![regexp {^(.+):([0-9]+)$} $spec -> path size]} {
      utl::error FLW 902 "Bad array '$spec' in SCAN_ELEMENT_ARRAYS, want PATH:N."
    }
    dict set arrays $path $size
  }
}
set renames {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*?)(\\?\[)([0-9]+)(\\?\])(\$.*)$} [$inst getName] -> path open bit close suffix]} {
    continue
  }
  if {![dict exists $arrays $path] || ![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set size [dict get $arrays $path]
  if {$bit >= $size} {
    utl::error FLW 903 "[$inst getName] lies outside $path of $size elements."
  }
  lappend renames [list $inst "$path$open[expr {$size - 1 - $bit}]$close$suffix"]
  dict incr counts $path
}
dict for {path size} $arrays {
  if {![dict exists $counts $path] || [dict get $counts $path] != $size} {
    utl::error FLW 904 "$path has [expr {[dict exists $counts $path] ? [dict get $counts $path] : 0}] flops in the database, want $size."
  }
}
set number 0
foreach entry $renames {
  [lindex $entry 0] rename "scan_replace_renamed_[incr number]"
}
foreach entry $renames {
  lassign $entry inst name
  if {![$inst rename $name]} {
    utl::error FLW 905 "Cannot rename a flop to $name."
  }
}
utl::info FLW 906 "Flops renamed by element: [llength $renames]."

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
