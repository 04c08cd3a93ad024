#!/bin/bash
# Placed design check on faulty inputs
# Each case must fail on exactly the checks that its faults break and pass
# the rest.
set -u
build=${BUILD_DIR:-build/huila_sre}
threads=${THREADS:-4}
placed=${PLACED_DB:-$build/3_2_scan_stitch.odb}
tests=$build/tests
mkdir -p "$tests"

echo "Writing faulty constraints and databases from $placed"
PLACED_DB=$placed openroad -exit -no_init -threads "$threads" tests/cases/bad_place.tcl > "$tests/bad_place.log" 2>&1 \
  || { tail -20 "$tests/bad_place.log"; exit 1; }
grep '^fault:' "$tests/bad_place.log"

passed=0
failed=0
run_case() {
  local name=$1 database=$2 sdc=$3 expected=$4
  local log=$tests/check_place_$name.log
  echo "Case $name"
  PLACED_DB=$database MODE_SDC=$sdc openroad -exit -no_init -threads "$threads" scripts/check_place.tcl > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|PLACE)' "$log" | sed 's/^/  /'
  local found
  found=$(sed -n 's/^FAIL \([a-z_A-Z]*\):.*/\1/p' "$log" | sort | tr '\n' ' ' | sed 's/ $//')
  if [ "$status" -ne 0 ] && grep -q '^PLACE CHECK FAIL' "$log" && [ "$found" = "$expected" ]; then
    echo "  failed as expected on: $found"
    passed=$((passed + 1))
  else
    echo "  expected failures '$expected', saw '$found' (exit $status)"
    failed=$((failed + 1))
  fi
}

run_case names "$placed" "$tests/bad_names.sdc" "sdc_read"
run_case unconstrained "$placed" "$tests/bad_unconstrained.sdc" "unconstrained_endpoints"
run_case macros "$tests/bad_macros.odb" constraints/huila_sre_func.sdc \
  "macro_in_core macro_keepout macro_orientation macro_overlap power_grid_VDD power_grid_VSS"
run_case supply "$tests/bad_supply.odb" constraints/huila_sre_func.sdc \
  "power_grid_VDD power_grid_VSS supply_pins"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
