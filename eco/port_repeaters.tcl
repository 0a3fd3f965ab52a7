# Midpoint repeaters on long output nets, shared by the closure stage and the
# late change.
#
# An output port whose driver sits far away sees the slew of the whole wire:
# sign-off found scan_out[21] at 0.3226 ns against 0.32 ns at SS, its port
# buffer 267 um from the port. Each output net whose driver lies more than
# limit_um (Manhattan) from its port gets one buffer at the midpoint, which
# halves the wire that each stage drives. note is a command that takes one
# line of report; prefix names the new cells and nets. Returns the new
# instances.
proc port_repeaters {limit_um buffer prefix note} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set created_insts {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set port_box [$bterm getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set driver_box [[$driver getInst] getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set distance [expr {abs($driver_x - $port_x) + abs($driver_y - $port_y)}]
    if {$distance <= $limit} {
      continue
    }
    set name ${prefix}_[llength $created_insts]
    # insert_buffer appends a number to the names that it is given
    set created [insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer \
      -location [list [expr {($driver_x + $port_x) / 2.0 / $dbu}] [expr {($driver_y + $port_y) / 2.0 / $dbu}]] \
      -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_full_name $created]]
    if {$inst eq "NULL"} {
      utl::error FLW 980 "port_repeaters: no repeater on [$net getName]."
    }
    lappend created_insts $inst
    {*}$note [format "port %s: driver %.1f um away, repeater %s at the midpoint" [$bterm getName] \
      [expr {$distance / double($dbu)}] [$inst getName]]
  }
  {*}$note "ports: [llength $created_insts] repeaters on output nets longer than $limit_um um"
  return $created_insts
}
