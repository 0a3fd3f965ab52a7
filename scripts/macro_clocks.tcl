# SRAM clock latency and skew to the flops around each SRAM, one corner a session
#   MACRO_DB       database
#   MACRO_CORNER   slow or fast
#   MACRO_SPEF     optional SPEF; the placement estimate without it

set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/corner_liberty.tcl
read_corner_liberty $::env(MACRO_CORNER)
read_db $::env(MACRO_DB)

set ::clock_tree_built 1
read_sdc $project/constraints/iommu_func.sdc
read_sdc $project/constraints/iommu_common.sdc
if {[info exists ::env(MACRO_SPEF)] && $::env(MACRO_SPEF) ne ""} {
  read_spef $::env(MACRO_SPEF)
  set parasitics "SPEF"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Clock arrival at a clock pin (ps)
proc clock_arrival {pin delay} {
  set value [get_property $pin arrival_${delay}_rise]
  if {$value eq "" || ![string is double $value]} {
    return ""
  }
  return $value
}

# Registers in the fan-in (or fan-out) cone of some pins, through
# combinational cells, by the database's connections
proc cone_registers {iterms direction} {
  set registers {}
  set seen {}
  set queue $iterms
  while {[llength $queue] > 0} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      if {$direction eq "in" ? ![$other isOutputSignal] : [$other isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL" && ($direction eq "in" ? [$next isInputSignal] : [$next isOutputSignal])} {
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $registers]
}

puts "SRAM clocks of $::env(MACRO_DB) at $::env(MACRO_CORNER), $parasitics"
puts [format "%-28s %8s %8s %9s %9s %9s %9s %9s %9s %9s  %s" sram gate_ps sram_ps \
  launches skew_min skew_max captures skew_min skew_max enable_ps enable_from]
set failed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set late [clock_arrival $clock_pin max]
  if {$late eq ""} {
    puts "FAIL $name: no clock arrival at its clock pin"
    set failed 1
    continue
  }

  # gate clock pin and the worst setup path to its enable, where the SRAM
  # has a gate of its own
  set gate_ps "-"
  set enable_slack "-"
  set enable_start "-"
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
  if {[llength $driver] == 1} {
    set gate [get_full_name [get_cells -of_objects $driver]]
    set gate_clock [get_pins -quiet $gate/CLK]
    if {[llength $gate_clock] == 1} {
      set gate_ps [format %.1f [clock_arrival $gate_clock max]]
      set path [lindex [find_timing_paths -to [get_pins $gate/ENA] -path_delay max -group_path_count 1] 0]
      if {$path eq ""} {
        puts "FAIL $gate: no timed path to its enable"
        set failed 1
      } else {
        set enable_slack [format %.1f [get_property $path slack]]
        set enable_start [get_full_name [get_property $path startpoint]]
      }
    }
  }

  # launch: the SRAM's clock less each launching flop's
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ne "clk"} {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
  }
  set launch_skews {}
  foreach register [cone_registers $inputs in] {
    set arrival [clock_arrival [get_pins $register/CLK] max]
    if {$arrival ne ""} {
      lappend launch_skews [expr {$late - $arrival}]
    }
  }

  # capture: each capturing flop's clock less the SRAM's
  set capture_skews {}
  foreach register [cone_registers $outputs out] {
    set arrival [clock_arrival [get_pins $register/CLK] max]
    if {$arrival ne ""} {
      lappend capture_skews [expr {$arrival - $late}]
    }
  }
  if {[llength $launch_skews] == 0 || [llength $capture_skews] == 0} {
    puts "FAIL $name: [llength $launch_skews] launching and [llength $capture_skews] capturing paths"
    set failed 1
    continue
  }
  puts [format "%-28s %8s %8.1f %9d %9.1f %9.1f %9d %9.1f %9.1f %9s  %s" $name $gate_ps $late \
    [llength $launch_skews] [tcl::mathfunc::min {*}$launch_skews] [tcl::mathfunc::max {*}$launch_skews] \
    [llength $capture_skews] [tcl::mathfunc::min {*}$capture_skews] [tcl::mathfunc::max {*}$capture_skews] \
    $enable_slack $enable_start]
}
if {$failed} {
  exit 1
}
