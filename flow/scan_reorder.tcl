# Scan chains regrouped by clock leaf once the tree is built

# Two neighbours on a chain that hang on different leaves see the skew
# between those leaves on their shift hold path, and every such link needs
# hold buffers. Each chain keeps its flops, its ports and the order in which
# its leaves first appear, and the flops of one leaf now follow one another.
set block [ord::get_db_block]

# Driver instance and pin name of a net, or an empty list
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

set relinked 0
set leaf_changes_before 0
set leaf_changes_after 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # Chain as stitched, traced back from scan_out to scan_in
  set driver [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set out_buffer [lindex $driver 0]
  if {![string match BUF* [[$out_buffer getMaster] getName]]} {
    utl::error FLW 940 "scan_out\[$chain\] is not driven by its buffer."
  }
  set members {}
  set net [[$out_buffer findITerm A] getNet]
  while {$net ne $in_net} {
    lassign [scan_driver $net] inst pin
    if {$inst eq "" || $pin ne "QN" || ![string match SDF* [[$inst getMaster] getName]]} {
      utl::error FLW 941 "Chain $chain is broken at net [$net getName]."
    }
    set members [linsert $members 0 $inst]
    set net [[$inst findITerm SI] getNet]
  }

  # Flops grouped by leaf, leaves in order of first appearance
  set groups [dict create]
  set previous ""
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous} {
      incr leaf_changes_before
    }
    set previous $leaf
    dict lappend groups $leaf $inst
  }
  set ordered [concat {*}[dict values $groups]]
  incr leaf_changes_after [dict size $groups]

  # Relink SI pins and the scan_out buffer
  set net $in_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
      incr relinked
    }
    set net [[$inst findITerm QN] getNet]
  }
  set a [$out_buffer findITerm A]
  if {[$a getNet] ne $net} {
    $a disconnect
    $a connect $net
  }
}
utl::info FLW 942 "Scan chains by leaf: $relinked scan inputs moved, leaf changes along the chains from $leaf_changes_before to $leaf_changes_after."
