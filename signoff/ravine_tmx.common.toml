# Sign-off settings shared by release 1.0 and its ECOs: modes, port budgets
# and loads that follow the implementation, macros, scan, power and crossings

[[mode]]
name = "func"
sdc = ["constraints/ravine_tmx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ravine_tmx_shift.sdc"]

# Port budgets and loads that the specification leaves to the implementation.
# Lane outputs drive the abutting PHY, hence the small load.
[[timing.port]]
name = "lane_tx*"
load_ff = 2

# Scan ports keep their budgets in both modes, on the chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.4, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.4]

# Shift mode runs every clock at 10 ns, and every port gets 2 ns there,
# counted from the mean clock arrival.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Scan flops, chains and their ports are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[power]
workload = "test=workload,seed=1,verilator+error+limit+100"

# Clock-domain crossings, one entry for each scheme of the specification
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane_rx.wr_gray*", "g_lane*.u_lane_rx.rd_gray*"]
reason = "elastic buffer Gray pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane_rx.rx_state_sent*", "g_lane*.u_lane_rx.core_state_sent*"]
reason = "elastic buffer reset handshake states, one bit per step except settle to stop, whose one-cycle 00 or 11 leads nowhere that 01 or 10 would not"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane_rx.buffer*"]
reason = "elastic buffer words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_pclk*", "u_apb_bridge.ack_core*"]
reason = "APB four-phase request and acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.addr_pclk*", "u_apb_bridge.wdata_pclk*", "u_apb_bridge.write_pclk*", "u_apb_bridge.rdata_core*", "u_apb_bridge.err_core*"]
reason = "APB address, write data, read data and error, held while the handshake is up"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n", "rst_apb_n"]
reason = "asynchronous reset ports, each into two-flop reset synchronizers"

# Inputs that the design reads on purpose not at all
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on apb_psel and always inserts wait states, so the access phase needs no separate sampling"
