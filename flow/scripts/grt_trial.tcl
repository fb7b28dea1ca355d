# Global-route trial on a clock-tree database, to judge a routing option by
# the clock report before the global route stage is changed
#   INPUT_ODB=build/flow/4_cts.odb OUTPUT_ODB=trial.odb [GRT_ARGS="-resistance_aware"] \
#     openroad -exit flow/scripts/grt_trial.tcl
# then: CORNER=SS MODE=func INPUT_ODB=trial.odb SPEF=global_route openroad -exit scripts/report_clocks.tcl
# The layers and adjustments are those of route.tcl; no repair is made.
set ::clock_tree_built 1
source flow/scripts/load_design.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set_wire_rc -clock -layer M5
estimate_parasitics -placement
pin_access
set grt_args {}
if {[info exists ::env(GRT_ARGS)]} {
  set grt_args $::env(GRT_ARGS)
}
global_route -congestion_iterations 100 -allow_congestion -verbose {*}$grt_args
write_db $::env(OUTPUT_ODB)
