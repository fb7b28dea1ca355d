# Ravine-TMX clocks, used by both modes (ps)

# Periods
if {$ravine_mode eq "func"} {
  set core_period 1000
  set rx_period 999.8
} else {
  set core_period 10000
  set rx_period 10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
}
create_clock -name pclk -period 10000 [get_ports pclk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they get twice the
# design's derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Clock reconvergence pessimism removal
set ::sta_crpr_enabled 1
