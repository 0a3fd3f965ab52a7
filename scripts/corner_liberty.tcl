# Liberty of the cells and SRAMs at one corner (slow, typical or fast)

# The SRAMs have only a typical view, which serves every corner.
proc read_corner_liberty {corner} {
  set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $libraries/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
    }
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $libraries/$sram.lib
  }
}
