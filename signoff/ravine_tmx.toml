# Sign-off configuration of the flat Ravine-TMX block
include = ["signoff/ravine_tmx.limits.toml", "signoff/ravine_tmx.common.toml"]
design = "design.json"
patience = 4

[vars]
final = "build/flow/results/6_final"

[files]
synth = "build/flow/results/asap7/ravine_tmx/base/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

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
