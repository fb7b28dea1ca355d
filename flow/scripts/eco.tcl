# Ravine-TMX ECO on the routed database: electrical repair with extracted parasitics
# The tree is built: the constraints then propagate the clocks and count the
# port budgets from the measured arrivals, so that slew and hold repair see
# the real clock arrivals.
set ::clock_tree_built 1
source flow/scripts/load_design.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

foreach corner {SS FF} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}

# The net on each pin of a cell, in pin order
proc inst_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

# Cells and their connections before the change
set before [dict create]
set pins [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  dict set pins [$inst getName] [inst_pins $inst]
}

remove_fillers
# Resistance-aware, as the first global route (route.tcl), so that rerouted
# clock nets keep low-resistance layers
global_route -start_incremental -resistance_aware

# Only new and resized cells may move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

repair_design -slew_margin 10 -cap_margin 10

# Hold at FF on the extracted parasitics. Global-route repair works on
# estimated wires, and in route-05 it left the ring macros' data inputs, with
# their 50 ps hold time, at -4.9 ps.
repair_timing -hold -hold_margin 8 -verbose

set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [$inst getMaster]} {
    $inst setPlacementStatus PLACED
    lappend moving [$inst getName]
  }
}

# New and resized cells keep two sites from their neighbours.
if {[llength $moving]} {
  set_placement_padding -instances [get_cells $moving] -left 2 -right 2
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Cells that are new, resized or moved, and cells whose pins changed net
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getMaster] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  } elseif {[dict get $pins $name] ne [inst_pins $inst]} {
    lappend changed $inst
  }
}
set changed [llength $changed]
if {$changed == 0} {
  # Nothing to route again
  global_route -end_incremental -resistance_aware
  puts "ECO: no cell new, resized, moved or connected anew, the routing stands"
  global_connect
  check_placement
  write_db $::env(OUTPUT_ODB)
  exit 0
}

# Routing only the nets on and around the changed cells stopped the detailed
# router with DRT-1231 (a flop's scan enable pin without an access point) in
# three attempts on route-02 (eco-01) and once on route-03, each time on the
# scan enable pin of a flop that the repair had not touched. Every signal wire is
# therefore taken out and the block routed again from the incremental global
# route's guides. Power and ground wires stay.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $changed cells new, resized, moved or connected anew; wires of $destroyed signal nets taken out"

global_route -end_incremental -resistance_aware
detailed_route -output_drc build/flow/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO: $violations detailed route violations"
check_antennas -report_file build/flow/reports/5_3_eco_antennas.rpt
puts "ECO: [ant::antenna_violation_count] antenna violations"
if {![design_is_routed]} {
  puts "ECO: FAIL, open nets remain"
  exit 1
}

# finish.tcl fills again
global_connect
check_placement

write_db $::env(OUTPUT_ODB)
