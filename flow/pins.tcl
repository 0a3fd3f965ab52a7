# Pins by edge, placed by place_pins within these regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Macro edges that bound the north and south pin groups
set pointer_west $die_width
set pointer_east 0.0
set band_west $die_width
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram7_128x64"} {
    set pointer_west [expr {min($pointer_west, [$box xMin] / double($dbu))}]
    set pointer_east [expr {max($pointer_east, [$box xMax] / double($dbu))}]
  } elseif {[string match fakeram_256x* $master]} {
    set band_west [expr {min($band_west, [$box xMin] / double($dbu))}]
  }
}

# West: request port
set_io_pin_constraint -pin_names [get_ports req_*] -region left:*

# East: egress port
set_io_pin_constraint -pin_names [get_ports egr_*] -region right:*

# North: walk master and the fabric clock east of the pointer cache, the core
# clock, its reset and the interrupt west of it
set walk [concat [get_ports walk_*] [get_ports {fabric_clk fabric_rst_n}]]
set_io_pin_constraint -pin_names $walk \
  -region top:[expr {$pointer_east + 4.0}]-[expr {$die_width - 8.0}]
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n irq}] \
  -region top:[expr {$pointer_west - 40.0}]-[expr {$pointer_west - 4.0}]

# South-west: test, beside the lookup band
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}] \
  -region bottom:4.0-[expr {$band_west - 4.0}]
