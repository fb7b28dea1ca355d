# Clock insertion delay and skew per domain, and the lanes' clock-to-output time, at one corner and mode
#   CORNER=SS|FF MODE=func|shift [INPUT_ODB=DB] [SPEF=FILE|placement|global_route] [REPORT=FILE] openroad -exit scripts/report_clocks.tcl
# SPEF=placement estimates the wires from placement (clock wires on M5, as the
# clock tree stage does), and SPEF=global_route from the global route that
# the database holds, to judge a tree before detailed routing. Sign-off
# figures come only from a SPEF file.
set max_insertion 350.0
if {[info exists ::env(MAX_INSERTION_PS)]} {
  set max_insertion $::env(MAX_INSERTION_PS)
}
set max_skew 80.0
if {[info exists ::env(MAX_SKEW_PS)]} {
  set max_skew $::env(MAX_SKEW_PS)
}

# Inputs
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {SS FF}} {
  puts "report_clocks: FAIL, CORNER must be SS or FF, not '$corner'"
  exit 1
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
if {$mode ni {func shift}} {
  puts "report_clocks: FAIL, MODE must be func or shift, not '$mode'"
  exit 1
}
set odb_file build/flow/results/6_final.odb
if {[info exists ::env(INPUT_ODB)]} {
  set odb_file $::env(INPUT_ODB)
}
set spef_file [file rootname $odb_file].spef
if {[info exists ::env(SPEF)]} {
  set spef_file $::env(SPEF)
}
set estimate [expr {$spef_file in {placement global_route}}]
foreach file_name [expr {$estimate ? [list $odb_file] : [list $odb_file $spef_file]}] {
  if {![file readable $file_name]} {
    puts "report_clocks: FAIL, cannot read $file_name"
    exit 1
  }
}

# One corner a session, so that the other corner's libraries and
# parasitics cannot leak into a clock arrival
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach vt {LVT SLVT} {
  foreach lib_file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*]] {
    read_liberty -corner $corner $lib_file
  }
}
read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
read_liberty -corner $corner $lib_dir/fakeram_256x128.lib

read_db $odb_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/ravine_tmx_$mode.sdc

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift the gated sinks would have no clock at all. The tree is the
# same in both modes, so the shift table frees scan_en for the clock arrivals.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
source $platform_dir/setRC.tcl
if {$spef_file eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set spef_file "placement estimate (clock wires on M5)"
} elseif {$spef_file eq "global_route"} {
  if {![grt::have_routes]} {
    puts "report_clocks: FAIL, $odb_file holds no global route"
    exit 1
  }
  estimate_parasitics -global_routing
  set spef_file "global route estimate"
} else {
  read_spef -corner $corner $spef_file
}

# Report lines go to the log and, with REPORT, to a file of their own
set report_channel ""
if {[info exists ::env(REPORT)]} {
  file mkdir [file dirname $::env(REPORT)]
  set report_channel [open $::env(REPORT) w]
}
proc say {line} {
  puts $line
  if {$::report_channel ne ""} {
    puts $::report_channel $line
  }
}

# Arrival of the active edge at a clock pin, midway between the early and
# the late arrival so that the OCV derates cancel
proc nominal_arrival {pin clock edge} {
  set edge_time [[sta::find_clock $clock] time $edge]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> path_clock]
          && $path_clock eq $clock} {
        lappend times [expr {[$path arrival] - $edge_time}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [sta::find_pin "[$inst getName]/clk"]
  }
}

set failures {}

# The arrivals are read off the timing graph, which is built only on demand
worst_slack -max

# Domains
# The specification limits insertion on core_clk and the lane clocks only.
say "Clock insertion and skew, $mode mode at $corner, nominal arrivals (OCV derates cancelled), parasitics from $spef_file"
say [format "%-9s %11s %9s %9s %9s %14s  %s" clock timed_sinks min_ps max_ps skew_ps limits_ps result]
set macro_rows {}
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk} {
  if {[sta::find_clock $clock] eq "NULL"} {
    lappend failures "clock $clock is not defined"
    continue
  }
  set insertion_limit [expr {$clock eq "pclk" ? "" : $max_insertion}]
  set times {}
  set unreached {}
  set sinks 0
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
      incr sinks
      set time [nominal_arrival $pin $clock $edge]
      if {$time eq ""} {
        lappend unreached [get_full_name $pin]
        continue
      }
      lappend times $time
      if {$pin in $sram_pins} {
        lappend macro_rows [list [get_full_name $pin] $clock $time]
      }
    }
  }
  if {![llength $times]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew [expr {$high - $low}]
  set result pass
  if {[llength $unreached]} {
    set result FAIL
    set some [join [lrange $unreached 0 2] ", "]
    lappend failures "$clock has no propagated arrival at [llength $unreached] of $sinks register clock pins ($some ...)"
  }
  if {$insertion_limit ne "" && $high > $insertion_limit} {
    set result FAIL
    lappend failures [format "%s: insertion %.1f ps over %.1f ps" $clock $high $insertion_limit]
  }
  if {$skew > $max_skew} {
    set result FAIL
    lappend failures [format "%s: skew %.1f ps over %.1f ps" $clock $skew $max_skew]
  }
  set limits [expr {$insertion_limit eq "" ? "- / [format %.0f $max_skew]" \
                      : [format "%.0f / %.0f" $insertion_limit $max_skew]}]
  say [format "%-9s %11s %9.1f %9.1f %9.1f %14s  %s" \
    $clock "[llength $times]/$sinks" $low $high $skew $limits $result]
}
say "Limits are insertion / skew. Sinks are register clock pins, the SRAM macros' included."
if {[llength $macro_rows]} {
  say "SRAM macro clock pins:"
}
foreach row $macro_rows {
  say [format "  %-44s %-9s %7.1f ps" {*}$row]
}

# Lane outputs
# Counted from the core_clk edge at its port, as the abutting PHY sees
# them, so the clock insertion delay is in. The earliest port comes from
# the early (hold) analysis and the latest from the late (setup) analysis.
proc port_arrivals {port side} {
  set result {}
  foreach path_end [find_timing_paths -to $port -path_delay $side -group_path_count 2 -endpoint_path_count 2] {
    set path [$path_end path]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock edge]} {
      continue
    }
    set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    lappend result [list [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]] \
                      [sta::time_sta_ui [$path_end slack]] $clock]
  }
  return $result
}

if {$mode eq "func"} {
  say ""
  say "Lane outputs, core_clk to lane_txN_data and lane_txN_ctrl, with OCV derates"
  say [format "%-6s %6s %9s %9s %15s %16s  %s" lane ports min_ps max_ps hold_slack_ps setup_slack_ps result]
  set lane_min {}
  set lane_max {}
  foreach lane {0 1 2 3} {
    set ports [get_ports -quiet [list lane_tx${lane}_data* lane_tx${lane}_ctrl]]
    set early {}
    set late {}
    set hold_slacks {}
    set setup_slacks {}
    set problems {}
    foreach port $ports {
      foreach {side arrivals slacks} {min early hold_slacks max late setup_slacks} {
        set found [port_arrivals $port $side]
        if {![llength $found]} {
          lappend problems "[get_name $port] has no $side path"
          continue
        }
        foreach entry $found {
          lassign $entry time slack clock
          if {$clock ne "core_clk"} {
            lappend problems "[get_name $port] is launched by $clock"
          }
          lappend $arrivals $time
          lappend $slacks $slack
        }
      }
    }
    if {[llength $ports] != 33} {
      lappend problems "lane $lane has [llength $ports] output ports, not 33"
    }
    if {![llength $early] || ![llength $late]} {
      lappend failures {*}[lsort -unique $problems]
      say [format "%-6s %6d %9s %9s %15s %16s  %s" $lane [llength $ports] - - - - FAIL]
      continue
    }
    set low [tcl::mathfunc::min {*}$early]
    set high [tcl::mathfunc::max {*}$late]
    set hold_slack [tcl::mathfunc::min {*}$hold_slacks]
    set setup_slack [tcl::mathfunc::min {*}$setup_slacks]
    if {$hold_slack < 0} {
      lappend problems [format "hold slack %.1f ps" $hold_slack]
    }
    if {$setup_slack < 0} {
      lappend problems [format "setup slack %.1f ps" $setup_slack]
    }
    set result pass
    if {[llength $problems]} {
      set result FAIL
      foreach problem [lsort -unique $problems] {
        lappend failures "lane $lane outputs: $problem"
      }
    }
    lappend lane_min $low
    lappend lane_max $high
    say [format "%-6s %6d %9.1f %9.1f %15.1f %16.1f  %s" \
      $lane [llength $ports] $low $high $hold_slack $setup_slack $result]
  }
  if {[llength $lane_min] == 4} {
    say [format "%-6s %6s %9.1f %9.1f" spread "" \
      [expr {[tcl::mathfunc::max {*}$lane_min] - [tcl::mathfunc::min {*}$lane_min]}] \
      [expr {[tcl::mathfunc::max {*}$lane_max] - [tcl::mathfunc::min {*}$lane_max]}]]
    say "The spread row is the largest minus the smallest of the four lanes' figures."
  }
}

say ""
foreach failure $failures {
  say "report_clocks: FAIL in $mode at $corner, $failure"
}
if {![llength $failures]} {
  say "report_clocks: all clocks within limits in $mode at $corner"
}
if {$report_channel ne ""} {
  close $report_channel
}
exit [expr {[llength $failures] > 0}]
