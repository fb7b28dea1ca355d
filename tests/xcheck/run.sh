#!/usr/bin/env bash
# Four-state reset check in Icarus: tests/xcheck/run.sh [--rtl DIR] [--work DIR] [--time-limit S]
set -uo pipefail

cd "$(dirname "$0")/../.."
rtl_dir=rtl
work_dir=build/sim/xcheck
time_limit=600

while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl)  rtl_dir=$2; shift 2 ;;
    --work) work_dir=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    *) echo "XCHECK FAIL: unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

# The delivered deskew depth, from the flow's settings, unless make passes one
depth=${DESKEW_DEPTH:-$(sed -n 's/^DESKEW_DEPTH ?= *\([0-9][0-9]*\) *$/\1/p' flow/config.mk)}
[[ $depth =~ ^[0-9]+$ ]] || fail "no DESKEW_DEPTH in flow/config.mk"

sources=("$rtl_dir"/*.sv)
[[ -f ${sources[0]} ]] || fail "no RTL in $rtl_dir"
mkdir -p "$work_dir"
start=$SECONDS

# Compile
if ! iverilog -g2012 -s xcheck_tb -P xcheck_tb.DESKEW_DEPTH="$depth" -o "$work_dir/xcheck.vvp" \
     "${sources[@]}" tb/models/*.v tests/xcheck/xcheck_tb.sv >"$work_dir/compile.log" 2>&1; then
  cat "$work_dir/compile.log"
  fail "Icarus compile error (log in $work_dir/compile.log)"
fi
if grep -qi 'sorry' "$work_dir/compile.log"; then
  cat "$work_dir/compile.log"
  fail "Icarus left a construct unsupported (log in $work_dir/compile.log)"
fi

# Simulate
timeout "$time_limit" vvp -n "$work_dir/xcheck.vvp" >"$work_dir/sim.log" 2>&1
status=$?
cat "$work_dir/sim.log"
elapsed=$((SECONDS - start))

if [[ $status -eq 124 ]]; then
  fail "simulation timed out after $time_limit s"
fi
if [[ $status -ne 0 ]]; then
  fail "vvp exited with status $status"
fi
if grep -q '^XCHECK FAIL' "$work_dir/sim.log"; then
  fail "unknown output or bad APB answer, see above ($elapsed s)"
fi
if ! grep -q '^XCHECK PASS' "$work_dir/sim.log"; then
  fail "the simulation ended without a verdict"
fi
echo "XCHECK PASS: $rtl_dir, DESKEW_DEPTH $depth, $elapsed s"
