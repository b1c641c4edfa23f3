#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# floorplan_sizes.sh
# Partition utilization and top channels
# ----------------------------------------------------------------------------
set -uo pipefail

name=floorplan_sizes
out=build/checks/$name
mkdir -p "$out"

command -v openroad >/dev/null || { echo "CHECK $name FAIL missing=openroad -"; exit 1; }

openroad -no_init -no_splash -exit checks/floorplan_sizes.tcl >"$out/run.log" 2>&1
status=$?
grep -E '^(build/|channel |logic region )' "$out/run.log"
line=$(grep "^CHECK $name " "$out/run.log" | tail -1)
if [ -z "$line" ]; then
  tail -5 "$out/run.log"
  echo "CHECK $name FAIL crashed=$out/run.log -"
  exit 1
fi
echo "$line"
[ $status -eq 0 ] && [[ "$line" == "CHECK $name PASS "* ]]
