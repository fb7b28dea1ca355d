# Sign-off configuration of release 1.1, the software trigger ECO on the 1.0 database
include = ["signoff/ravine_tmx.limits.toml", "signoff/ravine_tmx.common.toml"]
design = "eco/soft_trigger.json"
patience = 4

[vars]
eco = "build/eco/soft_trigger"
final = "build/eco/soft_trigger/results/6_final"

# The patched RTL resynthesized with the 1.0 settings is the reference for equivalence
[files]
synth = "$eco/synth/results/asap7/ravine_tmx/base/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

# M1 is left out because every new cell pin is reached by a via on it. The
# placement keep holds every 1.0 cell, and the grid check covers the rails.
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "release 1.1 is an ECO on the 1.0 final database: the gates and repair buffers are added in free sites, and no 1.0 cell, pin, clock tree cell or supply mesh shape may change"

# Gates of the software trigger and any repair buffers
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"

# Own checks on the ECO database, planted as for 1.0

# One Gray write pointer bit routed fifty times as long
[[fault]]
name = "gray_bit_detour"
build = "python3 tests/faults/stretch_nets.py build/eco/soft_trigger/results/6_final.spef 50 'g_lane[1].u_lane_rx.wr_gray[1]*/QN' 'g_lane[1].u_lane_rx.u_sync_wr_gray.stage1[1]*/D'"
command = "env CORNER=SS INPUT_ODB=build/eco/soft_trigger/results/6_final.odb SPEF=build/eco/soft_trigger/results/6_final.spef openroad -no_init -no_splash -exit scripts/report_gray.tcl"
says = "report_gray: FAIL at SS, g_lane[1].u_lane_rx.wr_gray: spread"
needs = ["build/eco/soft_trigger/results/6_final.odb", "build/eco/soft_trigger/results/6_final.spef"]
release = true

# One core_clk leaf net routed twenty times as long
[[fault]]
name = "clock_leaf_detour"
build = "python3 tests/faults/stretch_nets.py build/eco/soft_trigger/results/6_final.spef 20 clkbuf_leaf_0_core_clk_regs/Y"
command = "env MODE=func CORNER=SS INPUT_ODB=build/eco/soft_trigger/results/6_final.odb SPEF=build/eco/soft_trigger/results/6_final.spef openroad -no_init -no_splash -exit scripts/report_clocks.tcl"
says = "report_clocks: FAIL in func at SS, core_clk: skew"
needs = ["build/eco/soft_trigger/results/6_final.odb", "build/eco/soft_trigger/results/6_final.spef"]
release = true

# Standard cells swapped to SLVT until 30% of the final cells are SLVT
[[fault]]
name = "slvt_swap"
build = "env FAULT_ODB=build/eco/soft_trigger/results/6_final.odb openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "env DATABASES='build/flow/2_1_floorplan.odb build/flow/3_3_place.odb build/eco/soft_trigger/results/6_final.odb' openroad -no_init -no_splash -exit scripts/report_vt.tcl"
says = "report_vt: FAIL, SLVT share"
needs = ["build/flow/2_1_floorplan.odb", "build/flow/3_3_place.odb", "build/eco/soft_trigger/results/6_final.odb"]
release = true

# Scan enable of one chain 8 flop tied low in the final database
[[fault]]
name = "scan_enable_tied"
build = "env FAULT_ODB=build/eco/soft_trigger/results/6_final.odb openroad -no_init -no_splash -exit tests/faults/scan_enable_tie.tcl"
command = "tests/scan/run.sh --odb build/eco/soft_trigger/results/6_final.odb --work build/eco/soft_trigger/sim/scan"
says = "SCAN FAIL: chain mismatch"
needs = ["build/eco/soft_trigger/results/6_final.odb"]
release = true

# Lane 1's control port fed from lane 0's register net
[[fault]]
name = "lane_port_swap"
build = "env FAULT_ODB=build/eco/soft_trigger/results/6_final.odb openroad -no_init -no_splash -exit tests/faults/lane_port_swap.tcl"
command = "env INPUT_ODB=build/eco/soft_trigger/results/6_final.odb openroad -no_init -no_splash -exit scripts/check_lane_outputs.tcl"
says = "FAIL lane_tx1_ctrl is driven by"
needs = ["build/eco/soft_trigger/results/6_final.odb"]
release = true

# Four-state reset check on the patched RTL, with apb_prdata left without its reset value
[[fault]]
name = "prdata_reset"
build = "patch -p1 -d build/eco/soft_trigger/src < tests/faults/prdata_reset.patch"
command = "tests/xcheck/run.sh --rtl build/eco/soft_trigger/src/rtl --work build/eco/soft_trigger/sim/xcheck"
says = "XCHECK FAIL: apb_prdata is unknown"
needs = [
  "build/eco/soft_trigger/src/rtl/sync_2ff.sv",
  "build/eco/soft_trigger/src/rtl/reset_sync.sv",
  "build/eco/soft_trigger/src/rtl/clock_gate.sv",
  "build/eco/soft_trigger/src/rtl/sram_256x64.sv",
  "build/eco/soft_trigger/src/rtl/sram_256x128.sv",
  "build/eco/soft_trigger/src/rtl/lane_rx.sv",
  "build/eco/soft_trigger/src/rtl/lane_deskew.sv",
  "build/eco/soft_trigger/src/rtl/deskew_ctrl.sv",
  "build/eco/soft_trigger/src/rtl/rx_slot.sv",
  "build/eco/soft_trigger/src/rtl/rx_scatter.sv",
  "build/eco/soft_trigger/src/rtl/rx_trace.sv",
  "build/eco/soft_trigger/src/rtl/tx_slot.sv",
  "build/eco/soft_trigger/src/rtl/tx_gather.sv",
  "build/eco/soft_trigger/src/rtl/tx_trace.sv",
  "build/eco/soft_trigger/src/rtl/lane_tx.sv",
  "build/eco/soft_trigger/src/rtl/probe_compress.sv",
  "build/eco/soft_trigger/src/rtl/trace_merge.sv",
  "build/eco/soft_trigger/src/rtl/ring_ctrl.sv",
  "build/eco/soft_trigger/src/rtl/apb_bridge.sv",
  "build/eco/soft_trigger/src/rtl/csr.sv",
  "build/eco/soft_trigger/src/rtl/ravine_tmx.sv",
]
