# Clock insertion delay and skew per domain at SS and FF
#   INPUT_ODB=DB [SPEF=FILE] [MAX_INSERTION_PS=350] [MAX_SKEW_PS=80] openroad -exit scripts/report_clocks.tcl
set max_insertion 350.0
if {[info exists ::env(MAX_INSERTION_PS)]} {
  set max_insertion $::env(MAX_INSERTION_PS)
}
set max_skew 80.0
if {[info exists ::env(MAX_SKEW_PS)]} {
  set max_skew $::env(MAX_SKEW_PS)
}
if {![info exists ::env(INPUT_ODB)]} {
  set ::env(INPUT_ODB) build/flow/results/6_final.odb
}
if {![file exists $::env(INPUT_ODB)]} {
  puts "report_clocks: FAIL, no database $::env(INPUT_ODB)"
  exit 1
}

set ::clock_tree_built 1
source flow/scripts/load_design.tcl

# Parasitics: a given SPEF, else the SPEF beside the database, else
# extraction of a routed design, else the global route, else the placement
# estimate
proc load_parasitics {} {
  set spef [file rootname $::env(INPUT_ODB)].spef
  if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
    if {![file exists $spef]} {
      puts "report_clocks: FAIL, no SPEF $spef"
      exit 1
    }
  }
  if {[file exists $spef]} {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
    return "SPEF $spef"
  }
  set routed 0
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
    return "extraction, written to $spef"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global route estimate"
  }
  # Clock wires as the tree builder estimated them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "placement estimate, clock wires on M5"
}
set parasitics [load_parasitics]
sta::worst_slack_cmd max

# Arrival of the active edge at a clock pin, midway between early and late,
# so that the derates cancel: {scene ps ...}
proc arrivals {pin clock edge} {
  set edge_time [[sta::find_clock $clock] time $edge]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> scene path_clock]
          && $path_clock eq $clock} {
        dict lappend found $scene [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      }
    }
    $paths finish
  }
  return [dict map {scene times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [sta::find_pin "[$inst getName]/clk"]
  }
}

set failures {}
set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk}
set macro_rows {}

puts "Clock insertion and skew, parasitics from $parasitics"
puts [format "%-9s %-5s %6s %9s %9s %9s %9s  %s" clock scene sinks min_ps mean_ps max_ps skew_ps result]
foreach clock $clocks {
  if {[sta::find_clock $clock] eq "NULL"} {
    lappend failures "clock $clock is not defined"
    continue
  }
  set times {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
      if {$pin in $sram_pins} {
        continue
      }
      set pin_times [arrivals $pin $clock $edge]
      if {![dict size $pin_times]} {
        lappend failures "$clock reaches [get_full_name $pin] without a propagated arrival"
        continue
      }
      dict for {scene time} $pin_times {
        dict lappend times $scene $time
      }
    }
  }
  foreach pin $sram_pins {
    set pin_times [arrivals $pin $clock rise]
    dict for {scene time} $pin_times {
      dict lappend times $scene $time
    }
    if {[dict size $pin_times]} {
      lappend macro_rows [list $clock [get_full_name $pin] $pin_times]
    }
  }
  if {![dict size $times]} {
    lappend failures "$clock reaches no register"
    continue
  }
  foreach scene {SS FF} {
    if {![dict exists $times $scene]} {
      lappend failures "$clock has no arrival at $scene"
      continue
    }
    set values [dict get $times $scene]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    set result pass
    if {$high > $max_insertion} {
      set result FAIL
      lappend failures [format "%s at %s: insertion %.1f ps over %.1f ps" $clock $scene $high $max_insertion]
    }
    if {$skew > $max_skew} {
      set result FAIL
      lappend failures [format "%s at %s: skew %.1f ps over %.1f ps" $clock $scene $skew $max_skew]
    }
    set mean_of($clock,$scene) $mean
    puts [format "%-9s %-5s %6d %9.1f %9.1f %9.1f %9.1f  %s" \
      $clock $scene [llength $values] $low $mean $high $skew $result]
  }
}

# SRAMs, counted in their domain above and listed here against its mean
if {[llength $macro_rows]} {
  puts ""
  puts [format "%-44s %-9s %10s %10s" "SRAM clock pin" clock SS_ps FF_ps]
  foreach row $macro_rows {
    lassign $row clock name pin_times
    set offsets {}
    foreach scene {SS FF} {
      lappend offsets [format "%+.1f" [expr {[dict get $pin_times $scene] - $mean_of($clock,$scene)}]]
    }
    puts [format "%-44s %-9s %10s %10s" $name $clock {*}$offsets]
  }
  puts "(offset from the domain's mean register arrival)"
}

puts [format "Limits: insertion %.1f ps, skew %.1f ps" $max_insertion $max_skew]
if {[llength $failures]} {
  foreach failure $failures {
    puts "report_clocks: FAIL, $failure"
  }
  exit 1
}
puts "report_clocks: all clocks within limits"
