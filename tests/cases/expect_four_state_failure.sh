#!/usr/bin/env bash
# Four-state simulation on RTL with a reset removed
set -u -o pipefail

work=${SIM_DIR:-build/simwork}
cases=$work/cases
mkdir -p "$cases"

# Remove the reset of put_valid from a copy of the lane, which must leave
# put0_valid to put3_valid unknown and nothing else
copy=$cases/sre_lane_no_reset.sv
grep -v "^      put_valid <= 1'b0;$" rtl/sre_lane.sv > "$copy"
removed=$(( $(wc -l < rtl/sre_lane.sv) - $(wc -l < "$copy") ))
[ "$removed" -eq 1 ] || { echo "expected to remove one reset line from rtl/sre_lane.sv, removed $removed"; exit 1; }
echo "Case lane_no_reset: put_valid without reset in $copy"

# Pass further --replace arguments on to the simulation
scripts/four_state_sim.sh --replace rtl/sre_lane.sv="$copy" "$@" --name lane_no_reset > "$cases/lane_no_reset.log" 2>&1
status=$?
grep -E 'X or Z|^FOUR STATE' "$cases/lane_no_reset.log" | sed 's/^/  /'
unknown=$(grep 'X or Z' "$cases/lane_no_reset.log" | awk '{print $1}' | tr '\n' ' ')
expected="put0_valid put1_valid put2_valid put3_valid "
if [ "$status" -ne 0 ] && [ "$unknown" = "$expected" ] && grep -q '^FOUR STATE FAIL: 4 of 14' "$cases/lane_no_reset.log"; then
  echo "  failed as expected"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "  expected unknown '$expected', saw '$unknown' (exit $status)"
echo "0 passed, 1 failed"
exit 1
