# Macro placement and the whitespace for the late change

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Band geometry, in microns
set band_west_margin 24.0
set pin_channel 21.6
set halo 2.16

# Channel between the two SRAMs of a stacked column (descriptor and
# sub-window columns). The miss buffer's flops and gates sit in the pin
# channels on both sides of the sub-window column, and its nets cross the
# column. Over an SRAM only M6 runs east-west (M1 to M4 are the macro's
# obstruction, M5 and M7 run north-south, M8 and M9 are the grid), so with
# the stacked SRAMs 1.2 um apart the global router sent such nets round the
# columns (a net to 17 loads took 700 um) and the detailed router through the
# 1.2 um gap on M2 and M3; their flops saw slews of up to 1.1 ns. With a
# 10.8 um channel, the same netlist at global route (global-route
# parasitics, SS) went from -295 to -38 ps of setup, from -526 to -32 ps of
# hold and from 1.48 to 0.60 ns of worst slew (runs/signoff-second.rst).
set stack_channel 10.8

# Macros go on the site grid in x and on a 2.16 um grid in y, a multiple of
# both the row height and the M4 pitch, so that rows stay whole and the
# macros' M4 pins land on tracks.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set y_grid 2.16

# The single instance of a master whose name matches a pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "Expected one $master matching '$pattern', found [llength $found]."
  }
  return [lindex $found 0]
}

# A coordinate rounded up onto a grid that starts at origin
proc snap {value origin grid} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

# Stacks macros upwards from x, y in one orientation, each with its halo and
# each on the y grid from the first, with a routing channel between them
proc place_column {macros x y orientation halo y_grid channel} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  set bottom $y
  foreach inst $macros {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $margin $margin $margin $margin
    set y [snap [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $channel}] $bottom $y_grid]
  }
}

# Lookup band along the south edge, west to east: descriptor, sub-windows,
# ways 0 to 3. All pins of a macro are on one vertical edge, so neighbours
# are mirrored in pairs around a shared pin channel.
set desc [list [find_macro fakeram_256x64 {desc\w*lo}] [find_macro fakeram_256x64 {desc\w*hi}]]
set subwindows {}
set ways {}
foreach k {0 1 2 3} {
  lappend subwindows [find_macro fakeram_256x64 "subwin\\W*$k\\W"]
  lappend ways [find_macro fakeram_256x128 "way\\W*$k\\W"]
}

# MY puts the pins on the east edge, R0 on the west edge.
set band_columns [list \
  [list $desc MY] \
  [list [lrange $subwindows 0 1] R0] \
  [list [lrange $subwindows 2 3] MY] \
  [list [lindex $ways 0] R0] \
  [list [lindex $ways 1] MY] \
  [list [lindex $ways 2] R0] \
  [list [lindex $ways 3] MY]]

set column_width [expr {[[[lindex $ways 0] getMaster] getWidth] / double($dbu)}]
set x [expr {$core_left + $band_west_margin}]
set band_top $core_bottom
foreach column $band_columns {
  lassign $column macros orientation
  set x [snap $x $core_left $site_width]
  place_column $macros $x $core_bottom $orientation $halo $y_grid $stack_channel
  foreach inst $macros {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
  # A west-facing column follows its partner's channel, an east-facing one
  # is followed by a channel.
  set x [expr {$x + $column_width}]
  if {$orientation eq "MY"} {
    set x [expr {$x + $pin_channel}]
  }
}
if {$x > $core_right} {
  utl::error FLW 911 "The lookup band needs [expr {$x - $core_left}] um, the core is [expr {$core_right - $core_left}] um wide."
}

# Pointer cache, a mirrored pair on the north edge, west of the walk_ pins
set pointer_ways [list [find_macro fakeram7_128x64 {way\W*0\W}] [find_macro fakeram7_128x64 {way\W*1\W}]]
set pointer_height [expr {[[[lindex $pointer_ways 0] getMaster] getHeight] / double($dbu)}]
set pointer_width [expr {[[[lindex $pointer_ways 0] getMaster] getWidth] / double($dbu)}]
set pointer_pair_width [expr {2 * $pointer_width + $pin_channel / 2}]
set pointer_east [expr {$core_left + 0.55 * ($core_right - $core_left)}]
set pointer_y [expr {$core_bottom + floor(($core_top - $pointer_height - $core_bottom) / $y_grid) * $y_grid}]
set pointer_west [snap [expr {$pointer_east - $pointer_pair_width}] $core_left $site_width]
place_column [lrange $pointer_ways 0 0] $pointer_west $pointer_y MY $halo $y_grid 0
place_column [lrange $pointer_ways 1 1] [snap [expr {$pointer_east - $pointer_width}] $core_left $site_width] \
  $pointer_y R0 $halo $y_grid 0

# Whitespace for a late change: a soft blockage north-east of the band,
# between way 3 and the egress buffer, which keeps the global placer out and
# lets the legalizer in. The miss buffer's ORD logic stands about 150 um
# further west, by the sub-window pin channels.
set way_east [expr {[[[lindex $ways 3] getBBox] xMax] / double($dbu)}]
set whitespace_west [expr {$way_east + 2 * $halo}]
set whitespace_south [expr {$band_top + 2 * $halo}]
create_blockage -region [list $whitespace_west $whitespace_south \
  [expr {$whitespace_west + 30.0}] [expr {$whitespace_south + 16.2}]] -soft

# Egress buffer along the east edge
# egr_ready reaches the egress read pointer, count and valid flops through a
# few gates, and egr_* leave from the entry flops, so the egress flops are
# held in a strip at the east edge, next to their pins. Without it they sat
# 100 um west of the pins and egr_ready missed by 59 ps after the tree.
set egress_west [expr {$core_right - 20.0}]
set egress_region [odb::dbRegion_create $block egress]
odb::dbBox_create $egress_region [expr {round($egress_west * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]
set egress_group [odb::dbGroup_create $egress_region egress]
set egress_flops 0
foreach inst [$block getInsts] {
  if {[string match u_egress.* [$inst getName]]} {
    $egress_group addInst $inst
    incr egress_flops
  }
}
utl::info FLW 912 "$egress_flops egress cells held east of x = [format %.1f $egress_west] um."
