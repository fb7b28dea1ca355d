# Slew, capacitance and hold repair over the whole block after an ECO route,
# with propagated clocks and the routed database's own parasitics. Only new
# and resized cells may move. The nets on changed cells lose their wires and
# get guides from the incremental global route, and OUTPUT_NETS lists them
# for eco/route_rounds.py. With nothing changed the list is empty.
set ::clock_tree_built 1
source flow/scripts/load_design.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

foreach corner {SS FF} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}

proc inst_pins {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }
}

set before [dict create]
set pins [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  dict set pins [$inst getName] [inst_pins $inst]
}
puts [format "ECO repair: before, setup WNS %.2f ps at SS, hold WNS %.2f ps at FF" \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]

global_route -start_incremental -resistance_aware
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# No margins. In release 1.0 the routed database's own extraction gave
# exactly sign-off's worst slew (285.8 ps) and hold (+7.28 against +7.29 ps),
# so a margin only buffers nets that pass. With the 1.0 ECO stage's 10% slew
# margin, the first repair of run eco-03 buffered one net at 293.3 ps, 26.7 ps
# inside the limit, and so changed 89 cells, which would have routed the block
# a second time.
repair_design -slew_margin 0 -cap_margin 0
if {[sta::worst_slack_scene [sta::find_scene SS] max] < 0} {
  repair_timing -setup -setup_margin 0 -verbose
}
repair_timing -hold -hold_margin 0 -verbose

set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [$inst getMaster]} {
    $inst setPlacementStatus PLACED
    lappend moving $name
  }
}
if {[llength $moving]} {
  set_placement_padding -instances [get_cells [lmap name $moving {string map {\\ {}} $name}]] -left 2 -right 2
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on cells that are new, resized or moved, or whose pins changed net
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getMaster] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now
      || [dict get $pins $name] ne [inst_pins $inst]} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -resistance_aware -allow_congestion
check_placement

set list_file [open $::env(OUTPUT_NETS) w]
foreach net $nets {
  puts $list_file [$net getName]
}
close $list_file
puts "ECO repair: $changed cells new, resized, moved or connected anew, [llength $nets] nets to route"
write_db $::env(OUTPUT_ODB)
