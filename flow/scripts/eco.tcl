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

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getMaster]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getMaster] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new, resized or moved, [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 1
puts "ECO: [drt::detailed_route_num_drvs] detailed route violations"

# finish.tcl fills again
global_connect
check_placement

write_db $::env(OUTPUT_ODB)
