# CI checks of one database in one mode
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "CI FAIL: $message"
}

source flow/scripts/load_design.tcl
set mode [file rootname [file tail $sdc_file]]
set report_dir build/flow/reports
file mkdir $report_dir

# Constraints: every SDC object matches
foreach line [split $sdc_messages "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    fail "$mode: $line"
  }
}

# In shift, OpenSTA lets the conditional CLK to GCLK arc of the ASAP7 clock
# gate win once SE is held at 1, and that arc passes only the falling edge,
# so every gated register would read as unclocked. For this session only,
# scan_en is held at 1 on the scan flops instead of at the port, which
# leaves the gates passing the clock as they do in silicon.
if {[string match *shift $mode]} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
  puts "CI NOTE: $mode: scan_en held at 1 on [llength $scan_flops] scan flops, clock gates left free"
}

# Constraints: no unconstrained endpoint, and no input left without a delay
# unless set_max_delay bounds every path from it
proc bounded_only {paths} {
  if {![llength $paths]} {
    return 0
  }
  foreach path_end $paths {
    if {![$path_end is_path_delay]} {
      return 0
    }
  }
  return 1
}

set setup_report $report_dir/ci_check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set kind ""
set stream [open $setup_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  switch -glob -- $kind {
    "unconstrained endpoint*" {
      if {![bounded_only [find_timing_paths -to [get_pins $name] -path_delay max]]} {
        fail "$mode: unconstrained endpoint $name"
      }
    }
    "input port* missing set_input_delay" {
      if {![bounded_only [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1000]]} {
        fail "$mode: input $name has neither an input delay nor a bound on every path"
      }
    }
    default {
      fail "$mode: check_setup: $kind: $name"
    }
  }
}
close $stream

# Constraints: every path between two clocks is bounded by set_max_delay
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_full_name $clock]
}
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch eq $capture} {
      continue
    }
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                        -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      if {![$path_end is_path_delay]} {
        fail "$mode: $launch to $capture has no bound at [get_full_name [$path_end pin]]"
      }
    }
  }
}

# Macros: inside the core, on the M4 track grid, N or MY, no overlap
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set track_pitch [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($pin_y - $track_offset) % $track_pitch != 0} {
      fail "macro $name pin [$mterm getName] is off the M4 tracks"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "macros $name_a and $name_b overlap"
    }
  }
}
if {[llength $macros] != 10} {
  fail "found [llength $macros] macros instead of 10"
}

# Placement legality. A global placement is legalized here first, in memory only.
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE)} {
  detailed_placement
}
if {[catch {check_placement -verbose -report_file_name $report_dir/ci_placement_$mode.rpt} message]} {
  fail "check_placement: $message"
}

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "CI checks in $mode: [llength $failures] failures"
  exit 1
}
puts "CI checks in $mode: all passed"
