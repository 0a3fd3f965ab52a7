# Clock tree figures of a database (CLOCK_DB) at SS and FF in the functional mode: insertion delay, skew, port-register offsets

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM

# Corners
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner [glob $libraries/asap7sc7p5t_SEQ_${vt}_${code}_nldm_*.lib]
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty -corner $corner $libraries/$sram.lib
  }
}
read_db $::env(CLOCK_DB)

# Parasitics: the SPEF if one is given, else the placement estimate
set ::clock_tree_built 1
read_sdc $project/constraints/iommu_func.sdc
read_sdc $project/constraints/iommu_common.sdc
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Clock tree of $::env(CLOCK_DB), $parasitics"

# Register clock-pin latencies, SRAMs and clock gates aside
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict size $latencies] == 0} {
  puts "FAIL no register has a propagated clock"
  exit 1
}

# Registers at the ports: the first flop behind each input and the last
# before each output, clock, reset and test pins aside
proc port_registers {} {
  set found {}
  set skip {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $skip $name] >= 0 || [string match scan_* $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 64 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set side endpoint
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
      set side startpoint
    }
    foreach path $paths {
      set pin [get_property $path $side]
      if {[get_property $pin is_port]} {
        continue
      }
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $found]
}
set port_cells [port_registers]

puts ""
puts [format "%-11s %-6s %9s %9s %9s %9s %9s %9s %6s" clock corner registers min_ps mean_ps max_ps skew_ps port_off_ps ports]
dict for {clock pins} $latencies {
  foreach corner {slow fast} {
    set values {}
    set port_values {}
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        continue
      }
      set ps [expr {[dict get $corners $corner] * 1e12}]
      lappend values $ps
      set inst [get_full_name [$pin instance]]
      if {$inst in $port_cells} {
        lappend port_values $ps
      }
    }
    if {[llength $values] == 0} {
      puts "FAIL $clock has no latency at $corner"
      exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set offset 0.0
    foreach ps $port_values {
      set offset [expr {max($offset, abs($ps - $mean))}]
    }
    puts [format "%-11s %-6s %9d %9.1f %9.1f %9.1f %9.1f %11.1f %6d" $clock $corner [llength $values] \
      $low $mean $high [expr {$high - $low}] $offset [llength $port_values]]
  }
}

# SRAM clock pins
puts ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set line [format "%-32s" [$inst getName]]
  dict for {clock corners} $arrival {
    dict for {corner seconds} $corners {
      append line [format "  %s %s %.1f ps" $clock $corner [expr {$seconds * 1e12}]]
    }
  }
  puts $line
}
