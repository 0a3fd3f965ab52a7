# Scan chain targets on a database (CHECK_DB): chains by domain, at most 500 flops, every scan flop once

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set chain_limit 500
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# The driver of a net as {instance pin}, or an empty list
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# Clock domain of a flop: back from its clock pin through the tree's buffers,
# inverters and clock gates to a clock port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {[llength $driver] == 0} {
      return ""
    }
    set cell [lindex $driver 0]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops and the scan_in ports
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
puts "[llength $scan_flops] scan flops, $chains scan_in ports"
if {$chains == 0 || [llength $scan_flops] == 0} {
  fail "no scan chains or no scan flops"
}

# Source of a scan net: back through buffers and inverters to a scan flop's
# QN or a scan_in port, as {flop} or {port name}
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {[llength $driver] == 0} {
      return {}
    }
    lassign $driver cell pin
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master] && $pin eq "QN"} {
      return [list flop $cell]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [list cell [$cell getName]]
    }
  }
  return {}
}

# Chains, traced back from each scan_out to its scan_in
array set seen {}
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  set members {}
  set domains {}
  set head ""
  set source [expr {$out eq "NULL" ? {} : [scan_source [$out getNet]]}]
  while {[lindex $source 0] eq "flop"} {
    set inst [lindex $source 1]
    if {[info exists seen([$inst getId])]} {
      fail "[$inst getName] is reached twice, from chain $chain"
      break
    }
    set seen([$inst getId]) $chain
    lappend members $inst
    set domain [clock_root $inst]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set source [scan_source [[$inst findITerm SI] getNet]]
  }
  if {[lindex $source 0] eq "port"} {
    set head [lindex $source 1]
  }

  set length [llength $members]
  incr total $length
  set last [expr {$length > 0 ? [[lindex $members 0] getName] : "none"}]
  puts [format "chain %2d  %4d flops  %-22s last %s" $chain $length [join $domains ,] $last]
  if {$head ne "scan_in\[$chain\]"} {
    fail "chain $chain starts at '[join $source]', not at scan_in\[$chain\]"
  }
  if {$length == 0 || $length > $chain_limit} {
    fail "chain $chain has $length flops, the limit is $chain_limit"
  }
  if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
    fail "chain $chain is clocked from '[join $domains ,]'"
  }
  if {$length > 0 && [regexp {sync_stage1} $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
}

# Every scan flop on exactly one chain
if {$total != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - $total}] scan flops are on no chain"
}

if {$failures > 0} {
  puts "check_scan: $failures failures"
  exit 1
}
puts "check_scan: $chains chains, $total flops, all targets met"
