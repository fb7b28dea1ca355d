# Sign-off configuration of the flat Ravine-TMX block
include = "signoff/ravine_tmx.limits.toml"
design = "design.json"
patience = 4

[vars]
final = "build/flow/results/6_final"

[files]
synth = "build/flow/results/asap7/ravine_tmx/base/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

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
reason = "elastic buffer reset handshake states, Gray coded"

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

# Planted bugs that the project's own figures and checks must catch. The
# throughput bubbles are judged by the workload's link_gbps through an own
# command, because the faults check takes no fault on goals.
[[fault]]
name = "rx_bubble"
patch = "tests/faults/rx_bubble.patch"
command = "tests/link/run.sh"
says = "LINK FAIL: link_gbps"

[[fault]]
name = "tx_bubble"
patch = "tests/faults/tx_bubble.patch"
command = "tests/link/run.sh"
says = "LINK FAIL: link_gbps"

# Own checks. A build damages the copy's built files through relative paths,
# and a command calls its script directly, because a make target in the copy
# would rerun synthesis.

# One Gray write pointer bit routed fifty times as long
[[fault]]
name = "gray_bit_detour"
build = "python3 tests/faults/stretch_nets.py build/flow/results/6_final.spef 50 'g_lane[1].u_lane_rx.wr_gray[1]*/QN' 'g_lane[1].u_lane_rx.u_sync_wr_gray.stage1[1]*/D'"
command = "env CORNER=SS INPUT_ODB=build/flow/results/6_final.odb SPEF=build/flow/results/6_final.spef openroad -no_init -no_splash -exit scripts/report_gray.tcl"
says = "report_gray: FAIL at SS, g_lane[1].u_lane_rx.wr_gray: spread"
needs = ["build/flow/results/6_final.odb", "build/flow/results/6_final.spef"]
release = true

# One core_clk leaf net routed twenty times as long
[[fault]]
name = "clock_leaf_detour"
build = "python3 tests/faults/stretch_nets.py build/flow/results/6_final.spef 20 clkbuf_leaf_0_core_clk_regs/Y"
command = "env MODE=func CORNER=SS INPUT_ODB=build/flow/results/6_final.odb SPEF=build/flow/results/6_final.spef openroad -no_init -no_splash -exit scripts/report_clocks.tcl"
says = "report_clocks: FAIL in func at SS, core_clk: skew"
needs = ["build/flow/results/6_final.odb", "build/flow/results/6_final.spef"]
release = true

# Standard cells swapped to SLVT until 30% of the final cells are SLVT
[[fault]]
name = "slvt_swap"
build = "env FAULT_ODB=build/flow/results/6_final.odb openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "env DATABASES='build/flow/2_1_floorplan.odb build/flow/3_3_place.odb build/flow/results/6_final.odb' openroad -no_init -no_splash -exit scripts/report_vt.tcl"
says = "report_vt: FAIL, SLVT share"
needs = ["build/flow/2_1_floorplan.odb", "build/flow/3_3_place.odb", "build/flow/results/6_final.odb"]
release = true

# A ring macro turned to R180 in the placed database
[[fault]]
name = "flipped_ring_macro"
build = "env FAULT_ODB=build/flow/3_3_place.odb openroad -no_init -no_splash -exit tests/faults/flip_macro.tcl"
command = "env PLACED_ODB=build/flow/3_3_place.odb FLOW_CONFIG=flow/config.mk openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl"
says = "not N or MY"
needs = ["build/flow/3_3_place.odb"]

# Scan enable of one chain 8 flop tied low in the final database
[[fault]]
name = "scan_enable_tied"
build = "env FAULT_ODB=build/flow/results/6_final.odb openroad -no_init -no_splash -exit tests/faults/scan_enable_tie.tcl"
command = "tests/scan/run.sh --odb build/flow/results/6_final.odb --work build/sim/scan_final"
says = "SCAN FAIL: chain mismatch"
needs = ["build/flow/results/6_final.odb"]
release = true

# apb_prdata without its reset value
[[fault]]
name = "prdata_reset"
patch = "tests/faults/prdata_reset.patch"
command = "tests/xcheck/run.sh"
says = "XCHECK FAIL: apb_prdata is unknown"

# Lane 1's control port fed from lane 0's register net
[[fault]]
name = "lane_port_swap"
build = "env FAULT_ODB=build/flow/results/6_final.odb openroad -no_init -no_splash -exit tests/faults/lane_port_swap.tcl"
command = "env INPUT_ODB=build/flow/results/6_final.odb openroad -no_init -no_splash -exit scripts/check_lane_outputs.tcl"
says = "FAIL lane_tx1_ctrl is driven by"
needs = ["build/flow/results/6_final.odb"]
release = true
