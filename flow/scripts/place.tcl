# Ravine-TMX resizing, legalization and timing repair at both corners
source flow/scripts/load_design.tcl

# Signals route on M2 to M7, clocks on M4 to M7, with the platform's derating
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

estimate_parasitics -placement

# Electrical repair
# The func SDC holds scan_en at 0, and the timer then sees no transition on
# its net of 15,000 loads, so neither buffer_ports nor repair_design would
# buffer it. The case analysis is lifted for these two steps only.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

# Legalization
detailed_placement
optimize_mirroring

# Setup repair over SS and FF. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/scripts/report.tcl

write_db $::env(OUTPUT_ODB)
write_def $::env(OUTPUT_DEF)

# Congestion on M2 to M7 as the global router sees it, for the record only
global_route -allow_congestion -verbose
