#!/usr/bin/env bash
# Scan step between two flow stages, skipped with a warning until its script exists
set -euo pipefail

warn() {
  echo "**********************************************************************" >&2
  echo "WARNING: $1 does not exist yet, so the scan step was skipped" >&2
  echo "WARNING: and the database passed on without scan." >&2
  echo "**********************************************************************" >&2
}

if [[ $1 == --warn ]]; then
  [[ -f $2 ]] || warn "$2"
  exit 0
fi

script=$1 in_odb=$2 out_odb=$3 log=$4
if [[ -f $script ]]; then
  SCAN_IN_ODB=$in_odb SCAN_OUT_ODB=$out_odb \
    openroad -no_init -no_splash -threads "${THREADS:-4}" -exit -log "$log" "$script"
  [[ -f $out_odb ]] || { echo "ERROR: $script wrote no $out_odb" >&2; exit 1; }
else
  warn "$script"
  cp "$in_odb" "$out_odb"
fi
