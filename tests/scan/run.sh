#!/usr/bin/env bash
# Scan shift test: tests/scan/run.sh [--odb FILE | --netlist FILE --chains FILE] [--work DIR]
set -uo pipefail

cd "$(dirname "$0")/../.."
odb=build/flow/3_3_place.odb
netlist=""
chains=""
work_dir=build/sim/scan
build_limit=1800
run_limit=600

while [[ $# -gt 0 ]]; do
  case $1 in
    --odb)     odb=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains)  chains=$2; shift 2 ;;
    --work)    work_dir=$2; shift 2 ;;
    *) echo "SCAN FAIL: unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "SCAN FAIL: $1"
  exit 1
}

mkdir -p "$work_dir"
start=$SECONDS

# Netlist and chain report from the database, unless both are given
if [[ -z $netlist || -z $chains ]]; then
  [[ -n $netlist || -n $chains ]] && fail "--netlist and --chains go together"
  [[ -f $odb ]] || fail "no database $odb"
  netlist=$work_dir/ravine_tmx_scan.v
  chains=$work_dir/chains.txt
  rm -f "$netlist" "$chains"
  SCAN_ODB=$odb SCAN_NETLIST=$netlist timeout "$run_limit" \
    openroad -no_init -no_splash -threads 4 -exit tests/scan/export_netlist.tcl >"$chains" 2>&1
  status=$?
  cat "$chains"
  [[ $status -eq 0 ]] || fail "netlist export or chain report failed on $odb (status $status)"
  echo "SCAN: netlist written from $odb in $((SECONDS - start)) s"
fi
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $chains ]] || fail "no chain report $chains"

# Expected length and polarity of each chain
plusargs=()
for chain in $(seq 0 12); do
  row=$(awk -v chain="$chain" '$1 == chain && $3 ~ /^[0-9]+$/ && ($5 == "true" || $5 == "inverted")' "$chains")
  [[ $(wc -l <<<"$row") -eq 1 && -n $row ]] || fail "chain $chain has no single row in $chains"
  read -r _ _ length _ polarity _ <<<"$row"
  plusargs+=("+length$chain=$length" "+inverted$chain=$([[ $polarity == inverted ]] && echo 1 || echo 0)")
done

# Cell models
python3 tests/scan/cell_models.py --netlist "$netlist" --provided tb/models/*.v \
  --output "$work_dir/cells.v" || fail "cell models could not be generated"

# Build
build_start=$SECONDS
rm -rf "$work_dir/obj"
timeout "$build_limit" verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -Mdir "$work_dir/obj" \
  tests/scan/scan_shift_tb.sv "$netlist" "$work_dir/cells.v" tb/models/*.v \
  >"$work_dir/build.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "Verilator build timed out after $build_limit s"
if [[ $status -ne 0 ]]; then
  tail -30 "$work_dir/build.log"
  fail "Verilator build failed (log in $work_dir/build.log)"
fi
echo "SCAN: built in $((SECONDS - build_start)) s"

# Shift
run_start=$SECONDS
timeout "$run_limit" "$work_dir/obj/Vscan_shift_tb" "${plusargs[@]}" >"$work_dir/sim.log" 2>&1
status=$?
cat "$work_dir/sim.log"
[[ $status -eq 124 ]] && fail "simulation timed out after $run_limit s"
[[ $status -eq 0 ]] || fail "simulation exited with status $status"
grep -q '^SCAN FAIL' "$work_dir/sim.log" && fail "chain mismatch, see above"
grep -q '^SCAN PASS' "$work_dir/sim.log" || fail "the simulation ended without a verdict"
echo "SCAN PASS: $netlist, simulated in $((SECONDS - run_start)) s, $((SECONDS - start)) s in all"
