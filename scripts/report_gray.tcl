# Gray pointer and handshake state crossings at SS: each bit's delay to its first synchronizer flop, and each bus's spread
#   INPUT_ODB=DB [SPEF=FILE] [MAX_DELAY_PS=700] [MAX_SPREAD_PS=120] openroad -exit scripts/report_gray.tcl
set max_delay 700.0
if {[info exists ::env(MAX_DELAY_PS)]} {
  set max_delay $::env(MAX_DELAY_PS)
}
set max_spread 120.0
if {[info exists ::env(MAX_SPREAD_PS)]} {
  set max_spread $::env(MAX_SPREAD_PS)
}
if {![info exists ::env(INPUT_ODB)]} {
  set ::env(INPUT_ODB) build/flow/results/6_final.odb
}
if {![file exists $::env(INPUT_ODB)]} {
  puts "report_gray: FAIL, no database $::env(INPUT_ODB)"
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
      puts "report_gray: FAIL, no SPEF $spef"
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

# First synchronizer flops by lane, bus and bit
set bus_widths {wr_gray 4 rd_gray 4 rx_state 2 core_state 2}
set stages {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*u_lane_rx[^.]*)\.u_sync_([a-z_]+)\.stage1\[(\d+)\]} $name -> lane bus bit]
      && [dict exists $bus_widths $bus]} {
    dict set stages $lane $bus $bit $inst
  }
}

set failures {}
if {[dict size $stages] != 4} {
  lappend failures "found [dict size $stages] receive lanes with synchronizers, not 4"
}

puts "Gray crossings at SS, parasitics from $parasitics"
puts [format "%-36s %-9s %-34s %8s %9s  %s" bus from delays_ps max_ps spread_ps result]
foreach lane [lsort -dictionary [dict keys $stages]] {
  dict for {bus width} $bus_widths {
    set launch [dict get {wr_gray wr_gray rd_gray rd_gray rx_state rx_state_sent core_state core_state_sent} $bus]
    set label $lane.$launch
    if {![dict exists $stages $lane $bus]} {
      lappend failures "$label has no synchronizer"
      continue
    }
    set bits [dict get $stages $lane $bus]
    if {[dict size $bits] != $width} {
      lappend failures "$label has [dict size $bits] synchronized bits, not $width"
    }
    set delays {}
    set domains {}
    foreach bit [lsort -integer [dict keys $bits]] {
      set inst [dict get $bits $bit]
      set data_pin [sta::find_pin "[$inst getName]/D"]
      set path_end ""
      set starts {}
      foreach candidate [find_timing_paths -to $data_pin -scenes SS -path_delay max \
                           -group_path_count 20 -endpoint_path_count 20] {
        set start [[$candidate path] start_path]
        set start_pin [string map {\\ {}} [get_full_name [$start pin]]]
        lappend starts $start_pin
        if {[$candidate is_path_delay] && [string first $label $start_pin] == 0} {
          set path_end $candidate
          break
        }
      }
      if {$path_end eq ""} {
        lappend failures "$label\[$bit\] has no path bounded by set_max_delay from its register (paths from [lsort -unique $starts])"
        continue
      }
      # The bound ignores clock latency, so the arrival counts from the
      # launching register's clock pin.
      lappend delays [sta::time_sta_ui [$path_end data_arrival_time]]
      regexp {^\S+ \S+ \S+ (\S+)} [$start tag] -> clock
      lappend domains $clock
    }
    if {![llength $delays]} {
      continue
    }
    set high [tcl::mathfunc::max {*}$delays]
    set spread [expr {$high - [tcl::mathfunc::min {*}$delays]}]
    set result pass
    if {$high > $max_delay} {
      set result FAIL
      lappend failures [format "%s: %.1f ps over %.1f ps" $label $high $max_delay]
    }
    if {$spread > $max_spread} {
      set result FAIL
      lappend failures [format "%s: spread %.1f ps over %.1f ps" $label $spread $max_spread]
    }
    puts [format "%-36s %-9s %-34s %8.1f %9.1f  %s" $label [lindex $domains 0] \
      [join [lmap delay $delays {format %.1f $delay}] " "] $high $spread $result]
  }
}

puts [format "Limits: delay %.1f ps, spread %.1f ps" $max_delay $max_spread]
if {[llength $failures]} {
  foreach failure $failures {
    puts "report_gray: FAIL, $failure"
  }
  exit 1
}
puts "report_gray: all buses within limits"
