# Ravine-TMX routing, one step a run: ROUTE_STEP=global (global route and repair) or detailed
set ::clock_tree_built 1
source flow/scripts/load_design.tcl
set report_dir build/flow/reports
file mkdir $report_dir
set step $::env(ROUTE_STEP)

# Total overflow from the congestion table that global_route logs last
proc routed_overflow {log} {
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "no congestion table in the global route log"
  }
  return $overflow
}

# ASAP7's technology LEF has no antenna rules and the kit has no diode
proc antenna_rules {} {
  set count 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      incr count
    }
  }
  return $count
}

# Signals on M2 to M7 and clocks on M4 to M7. M1 carries the cell pins,
# which the detailed router reaches without a global route on it.
set_routing_layers -signal M2-M7 -clock M4-M7

if {$step eq "global"} {
  # Capacity held back for pin access on M2 and M3, and for repair and the
  # detailed router above. With these the first global route of the block
  # ended without overflow and with M6 and M7 lightly used, so there is no
  # case for lowering them.
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.20

  # Resistance-aware layer assignment. Without it, the overflow iterations
  # of route-05 and of this tree's first route moved the clock net
  # clknet_5_23_0_core_clk_regs off its layer range through the channel
  # between the ring banks: 32 um of M3 and a detour of about 60 um, which
  # made its two leaf buffers 58 ps late and the core_clk skew 107 ps by the
  # global route's own estimate (100.6 ps routed in route-05). With it, the
  # same tree gave 257.1 to 298.5 ps and a skew of 41.5 ps at SS, and the
  # total wire length fell by 0.4% (run route-06, global route trials).
  # The option needs slacks, so the wires are first estimated from placement.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  pin_access
  utl::teeStringBegin
  global_route -congestion_iterations 100 -allow_congestion -verbose -resistance_aware \
    -congestion_report_file $report_dir/5_1_congestion.rpt
  set overflow [routed_overflow [utl::teeStringEnd]]
  puts "Global route: total overflow $overflow"

  estimate_parasitics -global_routing
  report_clock_skew -setup -digits 1

  # Repair with the global route's parasitics. Moved and new cells are
  # routed again incrementally.
  if {$overflow == 0} {
    # Each global_route call sets the option anew, so the incremental
    # route is resistance-aware too.
    global_route -start_incremental -resistance_aware
    # Sign-off's extraction gave slews up to 23 ps over the 320 ps limit on
    # pins that the global-route estimate had just inside it (route-02). With
    # a 15% margin (route-03) the routed database still had 11 nets within
    # 10% of the limit by the flow's own extraction, which reads lower than
    # sign-off's, so the margin is 25%.
    repair_design -slew_margin 25 -cap_margin 20
    repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 10 -verbose
    detailed_placement
    utl::teeStringBegin
    global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/5_1_congestion_repair.rpt
    set repair_log [utl::teeStringEnd]
    if {[regexp -line {^Total} $repair_log]} {
      set overflow [routed_overflow $repair_log]
    }
    check_placement -verbose
    estimate_parasitics -global_routing
  }

  source flow/scripts/report.tcl

  write_db $::env(OUTPUT_ODB)
  if {$overflow > 0} {
    puts "Global route: FAIL, overflow $overflow; see $report_dir/5_1_congestion.rpt"
    exit 1
  }
} elseif {$step eq "detailed"} {
  if {![grt::have_routes]} {
    error "$::env(INPUT_ODB) holds no global route"
  }

  # Antennas
  # Without rules there is nothing to repair, and checking the global route
  # alone took over ten minutes, so the check waits for the detailed route.
  if {[antenna_rules]} {
    repair_antennas -iterations 5
  } else {
    puts "Antennas: the technology LEF has no antenna rules, repair_antennas not run"
  }

  detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "Detailed route: $violations violations"

  check_antennas -report_file $report_dir/5_2_route_antennas.rpt
  set antennas [ant::antenna_violation_count]
  puts "Detailed route: $antennas antenna violations"

  write_db $::env(OUTPUT_ODB)

  # Open nets stop the flow. Violations go on to the ECO stage, and sign-off's
  # routing check judges what is left.
  if {![design_is_routed]} {
    puts "Detailed route: FAIL, open nets remain"
    exit 1
  }
  if {$violations > 0 || $antennas > 0} {
    puts "Detailed route: WARNING, $violations violations and $antennas antenna violations left for the ECO stage"
  }
} else {
  error "ROUTE_STEP must be global or detailed, not $step"
}
