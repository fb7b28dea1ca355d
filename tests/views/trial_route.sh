#!/usr/bin/env bash
# Trial route of the abstract LEF: tests/views/trial_route.sh [--views DIR] [--work DIR]
set -uo pipefail

cd "$(dirname "$0")/../.."
views=build/flow/views
work_dir=build/views_check/trial
run_limit=1800

while [[ $# -gt 0 ]]; do
  case $1 in
    --views) views=$2; shift 2 ;;
    --work)  work_dir=$2; shift 2 ;;
    *) echo "Trial route: FAIL, unknown argument $1"; exit 2 ;;
  esac
done

for file in "$views/ravine_tmx.lef" "$views/ravine_tmx_SS.lib"; do
  [[ -s $file ]] || { echo "Trial route: FAIL, no $file"; exit 1; }
done
rm -rf "$work_dir"
mkdir -p "$work_dir"

# The threads come from THREADS, as for the flow
env LEF="$views/ravine_tmx.lef" LIB="$views/ravine_tmx_SS.lib" WORK_DIR="$work_dir" THREADS="${THREADS:-4}" \
  timeout "$run_limit" openroad -no_init -no_splash -exit -log "$work_dir/trial_route.log" tests/views/trial_route.tcl \
  >/dev/null 2>&1
status=$?
grep -E '^Trial route:|^\[INFO DRT-0199\]|^\[ERROR' "$work_dir/trial_route.log" | tail -12
[[ $status -eq 124 ]] && { echo "Trial route: FAIL, timed out after $run_limit s"; exit 1; }
[[ $status -eq 0 ]] || { echo "Trial route: FAIL, exit status $status (log in $work_dir/trial_route.log)"; exit 1; }
grep -q '^Trial route: PASS' "$work_dir/trial_route.log" || { echo "Trial route: FAIL, no verdict in the log"; exit 1; }
