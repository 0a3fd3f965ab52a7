# Pins and obstructions of a master, without the threshold implant layers.
# Two threshold flavours of a cell may swap on a routed database only where
# these are equal: a swap of cells whose pins are drawn otherwise left nets
# open (runs/closure-vt.rst).
proc drawn {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
    if {![string match *VT* $name]} {
      lappend shapes [list OBS $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
