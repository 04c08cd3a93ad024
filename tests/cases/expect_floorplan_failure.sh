#!/bin/sh
# Floorplan check on a faulty database
# The check must fail on exactly the checks that the five planted faults
# break (the cut chain fails both chain checks) and pass the rest.
set -u
build=${BUILD_DIR:-build/huila_sre}
threads=${THREADS:-4}
placed=${PLACED_DB:-$build/3_2_scan_stitch.odb}
log=$build/tests/bad_floorplan.log

echo "Planting faults in a copy of $placed"
PLACED_DB=$placed openroad -exit -no_init -threads "$threads" tests/cases/bad_floorplan.tcl || exit 1

echo "Running the floorplan check on it"
FLOORPLAN_DB=$build/2_3_scan_swap.odb PLACED_DB=$build/tests/bad_floorplan.odb \
  SETTINGS=$build/tests/bad_settings.tcl \
  openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|FLOORPLAN)' "$log"

expected="keepout_routing macro_orientation pin_sides routing_layers scan_balance scan_chains"
found=$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$log" | sort | tr '\n' ' ' | sed 's/ $//')
if [ "$status" -ne 0 ] && grep -q '^FLOORPLAN CHECK FAIL' "$log" && [ "$found" = "$expected" ]; then
  echo "1 passed, 0 failed: the check caught every planted fault"
  exit 0
fi
echo "0 passed, 1 failed: expected failures '$expected', saw '$found' (exit $status)"
exit 1
