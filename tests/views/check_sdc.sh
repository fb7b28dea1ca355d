#!/usr/bin/env bash
# Standalone SDC check: tests/views/check_sdc.sh [--views DIR] [--work DIR] [--metrics FILE]
set -uo pipefail

cd "$(dirname "$0")/../.."
views=build/flow/views
work_dir=build/views_check/sdc
netlist=""
spef=""
metrics=build/flow/reports/final_metrics.json
limit=5

while [[ $# -gt 0 ]]; do
  case $1 in
    --views) views=$2; shift 2 ;;
    --work)  work_dir=$2; shift 2 ;;
    --metrics) metrics=$2; shift 2 ;;
    *) echo "SDC FAIL: unknown argument $1"; exit 2 ;;
  esac
done
netlist=$views/ravine_tmx.v
spef=$views/ravine_tmx.spef

failures=0
fail() {
  echo "SDC FAIL: $1"
  failures=$((failures + 1))
}

mkdir -p "$work_dir"
start=$SECONDS
for file in "$netlist" "$spef" "$views/ravine_tmx_func.sdc" "$views/ravine_tmx_shift.sdc"; do
  [[ -s $file ]] || { echo "SDC FAIL: no $file"; exit 1; }
done

# Nothing left to resolve
for mode in func shift; do
  sdc=$views/ravine_tmx_$mode.sdc
  if grep -nE '^\s*source\b|-reference_pin|at_mean_arrival|mean_clock_arrival|ravine_mode' "$sdc"; then
    fail "$sdc still refers to another file, a reference pin or a Tcl variable"
  fi
done

# One plain OpenSTA session per mode and corner, four at a time on one thread each
for mode in func shift; do
  for corner in SS FF; do
    env CORNER=$corner SDC=$views/ravine_tmx_$mode.sdc NETLIST=$netlist SPEF=$spef \
      timeout 900 sta -no_init -no_splash -threads 1 -exit tests/views/check_sdc.tcl \
      >"$work_dir/${mode}_$corner.log" 2>&1 &
  done
done
wait

for mode in func shift; do
  for corner in SS FF; do
    log=$work_dir/${mode}_$corner.log
    lines=$(grep '^SDC check:' "$log")
    if [[ -z $lines ]]; then
      tail -20 "$log"
      fail "$mode $corner: the session gave no result (log in $log)"
      continue
    fi
    sed "s/^SDC check: /SDC $mode: /" <<<"$lines"
    grep -q '^SDC check: FAIL' <<<"$lines" && fail "$mode $corner: see above"
    grep -qE '^(Error|\[ERROR)' "$log" && fail "$mode $corner: errors while loading (log in $log)"
  done
done

# func against the flow's own final report, which rounds to 0.1 ps
if [[ -f $metrics ]]; then
  read -r flow_setup flow_hold < <(python3 -c "import json,sys; m=json.load(open(sys.argv[1])); print(m['wns_ps'], m['hold_ps'])" "$metrics")
  for pair in "setup SS $flow_setup" "hold FF $flow_hold"; do
    read -r check corner expected <<<"$pair"
    measured=$(sed -nE "s/^SDC check: [a-zA-Z]+, $corner $check: (-?[0-9.]+) ps.*/\1/p" "$work_dir/func_$corner.log")
    if [[ -z $measured ]]; then
      fail "func $corner $check: no slack to compare with $metrics"
      continue
    fi
    if python3 -c "import sys; sys.exit(abs(float(sys.argv[1]) - float(sys.argv[2])) > float(sys.argv[3]))" \
        "$measured" "$expected" "$limit"; then
      echo "SDC func: pass, $corner $check $measured ps against $expected ps in $metrics"
    else
      fail "func $corner $check $measured ps against $expected ps in $metrics"
    fi
  done
else
  fail "no $metrics to compare with"
fi

if [[ $failures -gt 0 ]]; then
  echo "SDC FAIL: $failures failures in $((SECONDS - start)) s"
  exit 1
fi
echo "SDC PASS: $views/ravine_tmx_func.sdc and ravine_tmx_shift.sdc in $((SECONDS - start)) s"
