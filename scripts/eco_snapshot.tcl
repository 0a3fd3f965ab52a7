# Places, clock tree and scan ports of a database, for scripts/eco_targets.py

read_db $::env(SNAPSHOT_DB)
set block [ord::get_db_block]
set out [open $::env(SNAPSHOT_FILE) w]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set class macro
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set class fill
  } else {
    set class cell
  }
  lassign [$inst getLocation] x y
  puts $out [join [list inst [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus] $class] "\t"]
}

# Clock tree, traced from the clock ports through buffers, inverters and
# clock gates. Every other pin on a clock net is a sink.
set nets {}
foreach port {core_clk fabric_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco_snapshot: no port $port"
  }
  lappend nets [$bterm getNet]
}
array set seen {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  set driver port
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
      puts $out [join [list clock_cell [$inst getName]] "\t"]
    }
    lappend sinks "[$inst getName]/$pin"
  }
  puts $out [join [concat [list clock_net [$net getName] $driver] [lsort $sinks]] "\t"]
}
close $out
