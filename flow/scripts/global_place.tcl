# Ravine-TMX global placement, timing driven
source flow/scripts/load_design.tcl

# Signals route on M2 to M7, clocks on M4 to M7, with the platform's derating
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# A first placement without pins, so that pins can follow their logic
global_placement -skip_io -density 0.62
source flow/scripts/pins.tcl

global_placement -timing_driven -routability_driven -density 0.62
estimate_parasitics -placement
source flow/scripts/report.tcl

write_db $::env(OUTPUT_ODB)
