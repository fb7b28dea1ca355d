#!/usr/bin/env bash
# Workload run of the testbench, failing when link_gbps is below 128 or missing
set -uo pipefail

cd "$(dirname "$0")/../.."
work_dir=build/sim/link
mkdir -p "$work_dir"

fail() {
  echo "LINK FAIL: $1"
  exit 1
}

sources=(rtl/*.sv)
if ! verilator --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work_dir/obj" --cc --main --exe \
     --top-module ravine_tmx_tb --prefix Vbench -o bench --x-initial unique --x-assign unique \
     --output-groups 4 --output-split-cfuncs 1000 \
     -Itb -Irtl tb/models/*.v "${sources[@]}" tb/ravine_tmx_tb.sv >"$work_dir/build.log" 2>&1; then
  tail -20 "$work_dir/build.log"
  fail "Verilator error (log in $work_dir/build.log)"
fi

# The default -Os takes many minutes on the bench's large functions
if ! make -s -C "$work_dir/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
     >"$work_dir/compile.log" 2>&1; then
  tail -20 "$work_dir/compile.log"
  fail "C++ compile error (log in $work_dir/compile.log)"
fi

# The run may fail its own checks; only the figure is judged here
"$work_dir/obj/bench" +verilator+seed+1 +test=workload +seed=1 +verilator+error+limit+1000 \
  +period_ns=1 >"$work_dir/workload.log" 2>&1
figure=$(awk '/^FIGURE link_gbps / {print $3}' "$work_dir/workload.log" | tail -1)
[[ -n $figure ]] || fail "the workload run printed no link_gbps (log in $work_dir/workload.log)"
grep -m1 "window edges" "$work_dir/workload.log"
if awk -v f="$figure" 'BEGIN {exit !(f < 128)}'; then
  fail "link_gbps $figure is below 128"
fi
echo "LINK PASS: link_gbps $figure"
