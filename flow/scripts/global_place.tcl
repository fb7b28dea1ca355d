# Ravine-TMX global placement, timing driven
source flow/scripts/load_design.tcl

# Signals route on M2 to M7, clocks on M4 to M7, with the platform's derating
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# A first placement without pins, so that pins can follow their logic
global_placement -skip_io -density 0.62
source flow/scripts/pins.tcl

global_placement -timing_driven -routability_driven -density 0.62

# Lane output registers go next to their own pins, so that the PHY sees
# lane-to-lane output skew from the pin groups alone. Their inputs come from
# logic that all lanes share, which pulls some of them inwards otherwise.
# Detailed placement legalizes them where they land.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_x [expr { [[$block getCoreArea] xMin] + 2 * $dbu }]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { ![regexp {^g_lane_tx\[(\d)\]\.u_lane_tx\.lane_(data\[\d+\]|ctrl)} $name -> lane bit] } {
    continue
  }
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  set port [$block findBTerm lane_tx${lane}_$bit]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 - [[$inst getMaster] getHeight] / 2 }]
  $inst setLocation $edge_x $y
  incr moved
}
puts "lane output registers moved to their pins: $moved"

estimate_parasitics -placement
source flow/scripts/report.tcl

write_db $::env(OUTPUT_ODB)
