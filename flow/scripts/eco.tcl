# Ravine-TMX ECO on the routed database: electrical repair with extracted parasitics
source flow/scripts/load_design.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

foreach corner {SS FF} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}

# Cells before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Only new and resized cells may move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

repair_design -slew_margin 10 -cap_margin 10

set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [$inst getMaster]} {
    $inst setPlacementStatus PLACED
    lappend moving [$inst getName]
  }
}

# New and resized cells keep two sites from their neighbours, so that no pin
# beside them loses its access (eco-01 stopped with DRT-1231 without this).
if {[llength $moving]} {
  set_placement_padding -instances [get_cells $moving] -left 2 -right 2
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Cells that are new, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getMaster] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}

# Their neighbours within 2 um lose pin access to the new shapes (DRT-1231
# stopped the first ECO on an untouched neighbour's pin), so the wires of
# every net on a changed cell or a neighbour are routed again.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set regions {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend regions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set touched [dict create]
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set changed [llength $changed]
if {$changed == 0} {
  # Nothing to route again
  global_route -end_incremental
  puts "ECO: no cell new, resized or moved, the routing stands"
  global_connect
  check_placement
  write_db $::env(OUTPUT_ODB)
  exit 0
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new, resized or moved, $neighbours cells near them, [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 1
puts "ECO: [drt::detailed_route_num_drvs] detailed route violations"

# finish.tcl fills again
global_connect
check_placement

write_db $::env(OUTPUT_ODB)
