#!/usr/bin/env bash
# Scan shift simulation on faulty netlists
set -u -o pipefail

build=${BUILD_DIR:-build/huila_sre}
work=${SIM_DIR:-build/simwork}
listing=${SCAN_LISTING:-$build/reports/scan_chains.txt}
good=${SCAN_RUN:-$work/scan}
cases=$work/cases
mkdir -p "$cases"
passed=0
failed=0

result() {
  if [ "$1" -eq 1 ]; then
    echo "  failed as expected"
    passed=$((passed + 1))
  else
    echo "  $2"
    failed=$((failed + 1))
  fi
}

for file in "$listing" "$good/huila_sre.v" "$good/chains.txt"; do
  [ -r "$file" ] || { echo "$file not found: run scripts/scan_shift_sim.sh first"; exit 1; }
done

# Tie the scan input of the middle flip-flop of chain 5 low, which must
# fail that chain alone
chain=5
flop=$(awk -v chain=$chain '
  /^chain / { current = $2; next }
  current == chain { names[count++] = $1 }
  END { if (count) print names[int(count / 2)] }' "$listing" | tr -d '\\')
[ -n "$flop" ] || { echo "chain $chain not in $listing"; exit 1; }
echo "Case cut_link: scan input of $flop (chain $chain) tied low"
awk -v flop="$flop" '
  BEGIN { escaped = "\\" flop }
  $2 == flop || $2 == escaped { inside = 1 }
  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut++ }
  inside && /\);$/ { inside = 0 }
  { print }
  END { if (cut != 1) exit 1 }' "$good/huila_sre.v" > "$cases/cut_link.v" \
  || { echo "  could not cut $flop in $good/huila_sre.v"; exit 1; }
scripts/scan_shift_sim.sh --netlist "$cases/cut_link.v" --chains "$good/chains.txt" --name cut_link > "$cases/cut_link.log" 2>&1
status=$?
grep -E '^(chain .*FAIL|SCAN SHIFT)' "$cases/cut_link.log" | sed 's/^/  /'
failing=$(grep -E '^chain .*FAIL' "$cases/cut_link.log" | awk '{print $2}' | tr '\n' ' ')
[ "$status" -ne 0 ] && [ "$failing" = "$chain " ] && grep -q '^SCAN SHIFT FAIL: 1 of 16 chains' "$cases/cut_link.log"
result $(( $? == 0 )) "expected chain $chain alone to fail, saw '$failing' (exit $status)"

# Give a netlist that does not exist, which must fail before simulation
echo "Case missing_netlist"
scripts/scan_shift_sim.sh --netlist "$cases/missing.v" --chains "$good/chains.txt" --name missing > "$cases/missing.log" 2>&1
status=$?
grep -E '^SCAN SHIFT' "$cases/missing.log" | sed 's/^/  /'
[ "$status" -ne 0 ] && grep -q '^SCAN SHIFT FAIL: .*missing.v not found' "$cases/missing.log"
result $(( $? == 0 )) "expected a failure on the missing file (exit $status)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
