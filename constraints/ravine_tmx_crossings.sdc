# Ravine-TMX clock domain crossings and asynchronous inputs, both modes

# The six clocks are asynchronous, so every crossing is bounded at 700 ps
# without clock latency, and its hold check is cut because the receiving
# synchronizer or handshake tolerates any arrival.
set crossing_bound 700

foreach lane {0 1 2 3} {
  set lane_rx "g_lane\[$lane\].u_lane_rx"

  # Gray write pointer into the core clock. The bound keeps the bits within
  # one core period of each other at the first synchronizer flop.
  set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $lane_rx.wr_gray*] -to [get_cells $lane_rx.u_sync_wr_gray.stage1*]
  set_false_path -hold \
    -from [get_cells $lane_rx.wr_gray*] -to [get_cells $lane_rx.u_sync_wr_gray.stage1*]

  # Gray read pointer back into the lane clock, bounded like the write pointer
  set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $lane_rx.rd_gray*] -to [get_cells $lane_rx.u_sync_rd_gray.stage1*]
  set_false_path -hold \
    -from [get_cells $lane_rx.rd_gray*] -to [get_cells $lane_rx.u_sync_rd_gray.stage1*]

  # Reset handshake state bits, one synchronizer in each direction. Each step
  # changes one bit except settle to stop, which changes both, and the 00 or
  # 11 that the other side may then see for one cycle leads nowhere that 01 or
  # 10 would not.
  set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $lane_rx.rx_state_sent*] -to [get_cells $lane_rx.u_sync_rx_state.stage1*]
  set_false_path -hold \
    -from [get_cells $lane_rx.rx_state_sent*] -to [get_cells $lane_rx.u_sync_rx_state.stage1*]
  set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $lane_rx.core_state_sent*] -to [get_cells $lane_rx.u_sync_core_state.stage1*]
  set_false_path -hold \
    -from [get_cells $lane_rx.core_state_sent*] -to [get_cells $lane_rx.u_sync_core_state.stage1*]

  # Elastic buffer storage is read in the core clock only after the
  # synchronized write pointer shows the entry written, so the word is stable.
  set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $lane_rx.buffer*] -to [get_clocks core_clk]
  set_false_path -hold \
    -from [get_cells $lane_rx.buffer*] -to [get_clocks core_clk]
}

# APB request and acknowledge, four-phase handshake through two-flop synchronizers
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells u_apb_bridge.req_pclk*] -to [get_cells u_apb_bridge.u_sync_req.stage1*]
set_false_path -hold \
  -from [get_cells u_apb_bridge.req_pclk*] -to [get_cells u_apb_bridge.u_sync_req.stage1*]
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells u_apb_bridge.ack_core*] -to [get_cells u_apb_bridge.u_sync_ack.stage1*]
set_false_path -hold \
  -from [get_cells u_apb_bridge.ack_core*] -to [get_cells u_apb_bridge.u_sync_ack.stage1*]

# APB held data. Address, write data and direction stay still in pclk while
# the request is up, and read data and error stay still in the core clock
# while the acknowledge is up, so neither side samples them as they change.
set apb_held_pclk [get_cells {u_apb_bridge.addr_pclk* u_apb_bridge.wdata_pclk* u_apb_bridge.write_pclk*}]
set apb_held_core [get_cells {u_apb_bridge.rdata_core* u_apb_bridge.err_core*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_held_pclk -to [get_clocks core_clk]
set_false_path -hold -from $apb_held_pclk -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_held_core -to [get_clocks pclk]
set_false_path -hold -from $apb_held_core -to [get_clocks pclk]

# Reset ports are asynchronous and reach only the first flop of their
# synchronizers, which tolerates any arrival.
set reset_ports [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_apb_n}]
set reset_stages [get_cells u_rst_sync_*.stage1*]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages
