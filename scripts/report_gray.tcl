# Gray-coded crossings at one corner, each bit from its launching clock edge to the first synchronizer flop
#   CORNER=SS|FF [INPUT_ODB=DB] [SPEF=FILE] [REPORT=FILE] openroad -exit scripts/report_gray.tcl
set max_delay 700.0
if {[info exists ::env(MAX_DELAY_PS)]} {
  set max_delay $::env(MAX_DELAY_PS)
}
set max_spread 120.0
if {[info exists ::env(MAX_SPREAD_PS)]} {
  set max_spread $::env(MAX_SPREAD_PS)
}

# Inputs
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {SS FF}} {
  puts "report_gray: FAIL, CORNER must be SS or FF, not '$corner'"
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
foreach file_name [list $odb_file $spef_file] {
  if {![file readable $file_name]} {
    puts "report_gray: FAIL, cannot read $file_name"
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
read_sdc constraints/ravine_tmx_func.sdc
source $platform_dir/setRC.tcl
read_spef -corner $corner $spef_file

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

# Launching and first synchronizer flops by name
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[regexp {^g_lane\[(\d)\]\.u_lane_rx\.(wr_gray|rd_gray|rx_state_sent|core_state_sent)\[(\d+)\]} \
         $plain -> lane bus bit]} {
    dict set flops $lane $bus launch $bit $name
  } elseif {[regexp {^g_lane\[(\d)\]\.u_lane_rx\.u_sync_(wr_gray|rd_gray|rx_state|core_state)\.stage1\[(\d+)\]} \
               $plain -> lane sync bit]} {
    set bus [dict get {wr_gray wr_gray rd_gray rd_gray rx_state rx_state_sent core_state core_state_sent} $sync]
    dict set flops $lane $bus capture $bit $name
  }
}

# Latest arrival over both edges, with the launching and capturing clocks
proc latest {paths} {
  set arrivals {}
  foreach path_end $paths {
    set path [$path_end path]
    regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock edge
    set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    lappend arrivals [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    set target [$path_end target_clk]
  }
  set capture [expr {$target eq "NULL" ? "-" : [get_name $target]}]
  return [list [tcl::mathfunc::max {*}$arrivals] $clock $capture]
}

set failures {}
say "Gray crossings at $corner, late arrivals with OCV derates, parasitics from $spef_file"
say "Delay counts from the launching clock edge at its port, so it includes the launch clock's insertion delay."
say [format "%-36s %-9s %-9s %-28s %8s %9s  %s" bus from to delays_ps max_ps spread_ps result]
foreach lane {0 1 2 3} {
  foreach {bus width} {wr_gray 4 rd_gray 4 rx_state_sent 2 core_state_sent 2} {
    set label "g_lane\[$lane\].u_lane_rx.$bus"
    set delays {}
    set from ""
    set to ""
    for {set bit 0} {$bit < $width} {incr bit} {
      if {![dict exists $flops $lane $bus launch $bit] || ![dict exists $flops $lane $bus capture $bit]} {
        lappend failures "$label\[$bit\] has no launching flop or no first synchronizer flop"
        continue
      }
      set launch [dict get $flops $lane $bus launch $bit]
      set capture [dict get $flops $lane $bus capture $bit]
      set clock_pin [sta::find_pin $launch/CLK]
      set data_pin [sta::find_pin $capture/D]
      set paths [find_timing_paths -from $clock_pin -to $data_pin -path_delay max \
                   -group_path_count 4 -endpoint_path_count 4]
      set bounded [lmap path_end $paths {expr {[$path_end is_path_delay] ? $path_end : [continue]}}]
      if {![llength $bounded]} {
        lappend failures "$label\[$bit\] has no path to its synchronizer under the crossing's set_max_delay"
        continue
      }
      lassign [latest $bounded] delay from to
      lappend delays $delay
    }
    if {[llength $delays] != $width} {
      say [format "%-36s %-9s %-9s %-28s %8s %9s  %s" $label - - - - - FAIL]
      continue
    }
    set high [tcl::mathfunc::max {*}$delays]
    set spread [expr {$high - [tcl::mathfunc::min {*}$delays]}]
    set result pass
    if {$high > $max_delay} {
      set result FAIL
      lappend failures [format "%s: delay %.1f ps over %.1f ps" $label $high $max_delay]
    }
    if {$spread > $max_spread} {
      set result FAIL
      lappend failures [format "%s: spread %.1f ps over %.1f ps" $label $spread $max_spread]
    }
    say [format "%-36s %-9s %-9s %-28s %8.1f %9.1f  %s" $label $from $to \
      [join [lmap delay $delays {format %.1f $delay}] " "] $high $spread $result]
  }
}

say [format "Limits: delay %.1f ps, spread %.1f ps" $max_delay $max_spread]
foreach failure $failures {
  say "report_gray: FAIL at $corner, $failure"
}
if {![llength $failures]} {
  say "report_gray: all 16 buses within limits at $corner"
}
if {$report_channel ne ""} {
  close $report_channel
}
exit [expr {[llength $failures] > 0}]
