# Ravine-TMX ports by interface, used by both modes (ps, fF)

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [get_ports {lane_tx*_data[*] lane_tx*_ctrl}]
set_load 4 [get_ports {fab_rx_* fab_tx_ready fab_tx_slot[*]}]
set_load 4 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 4 [get_ports {scan_out[*]}]

if {$ravine_mode eq "func"} {
  set lane_budget 450
  set fabric_budget 550
  set apb_budget 4000
} else {
  set lane_budget 2000
  set fabric_budget 2000
  set apb_budget 2000
}

# Reference for every budget that counts from the mean clock arrival
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk} {
  set outside($clock) [at_mean_arrival $clock]
}

# Lanes
# In func the PHY abuts the west edge and launches and captures on the clock
# as it leaves the PHY, so lane budgets count from the clock pin. In shift the
# tester drives the lanes like every other port, so the 2 ns budgets count
# from the mean clock arrival.
foreach lane {0 1 2 3} {
  if {$ravine_mode eq "func"} {
    set rx_reference [list -clock rx_clk$lane]
    set tx_reference [list -clock core_clk]
  } else {
    set rx_reference $outside(rx_clk$lane)
    set tx_reference $outside(core_clk)
  }
  set_input_delay {*}$rx_reference $lane_budget [get_ports "lane_rx${lane}_data\[*\] lane_rx${lane}_ctrl"]
  set_output_delay {*}$tx_reference -max $lane_budget [get_ports "lane_tx${lane}_data\[*\] lane_tx${lane}_ctrl"]
  set_output_delay {*}$tx_reference -min 0 [get_ports "lane_tx${lane}_data\[*\] lane_tx${lane}_ctrl"]
}

# Fabric, probe and trigger
set core_outside $outside(core_clk)
set_input_delay {*}$core_outside $fabric_budget [get_ports {fab_tx_data[*] probe_data[*] probe_valid trig_in}]
set_output_delay {*}$core_outside -max $fabric_budget [get_ports {fab_rx_* fab_tx_ready fab_tx_slot[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {fab_rx_* fab_tx_ready fab_tx_slot[*]}]

# APB
set apb_outside $outside(pclk)
set_input_delay {*}$apb_outside $apb_budget [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max $apb_budget [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan, same budgets in both modes
set_input_delay {*}$core_outside 400 [get_ports scan_en]
set chain_clocks [list core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk \
                    rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk]
for {set chain 0} {$chain < 13} {incr chain} {
  set chain_outside $outside([lindex $chain_clocks $chain])
  set_input_delay {*}$chain_outside 400 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max 400 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}
