# Cell counts, area and Vt shares of a database (COUNT_DB), failing above SLVT_LIMIT percent SLVT

read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set counts [dict create cells 0 taps 0 fill 0 macros 0 flops 0 scan_flops 0 clock_gates 0 buffers 0]
set flavours [dict create L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  switch -glob -- $name {
    TAPCELL* { dict incr counts taps; continue }
    FILLER* - DECAP* { dict incr counts fill; continue }
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
  switch -glob -- $name {
    SDF* { dict incr counts scan_flops; dict incr counts flops }
    DFF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
    BUF* - HB* { dict incr counts buffers }
  }
}

set cells [dict get $counts cells]
puts "database      [file tail $::env(COUNT_DB)]"
dict for {key value} $counts {
  puts [format "%-13s %d" $key $value]
}
puts [format "%-13s %.1f um2" cell_area $cell_area]
dict for {flavour value} $flavours {
  puts [format "%-13s %d (%.1f%%)" ${flavour}VT $value [expr {100.0 * $value / max($cells, 1)}]]
}

set slvt_share [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]
if {[info exists ::env(SLVT_LIMIT)] && $slvt_share > $::env(SLVT_LIMIT)} {
  puts [format "SLVT share %.1f%% is above %s%%" $slvt_share $::env(SLVT_LIMIT)]
  exit 1
}
