#!/bin/bash
# Functional ECO: detailed route of the patched nets with every other net held
# Usage: eco/route.sh BUILD_DIR THREADS
# Starts from BUILD_DIR/5_1_patched.odb and BUILD_DIR/reroute.txt (the nets
# that the patch touched), writes BUILD_DIR/5_2_detail_route.odb. A round
# holds the wires of the nets that are not to be routed (eco/hold_wires.py),
# routes the others (eco/route.tcl) and gives the held wires back. If the
# router ends a round with violations, the held nets that the violations name
# are routed too in the next round, from the patched database again. The
# last round runs the router's full 64 iterations; a violation left after it
# fails the stage.
# ECO_ROUTE_START_ROUND=N resumes at round N from the previous round's
# violation report, held list and route list, where a run was stopped.
set -euo pipefail
build=$1
threads=$2
rounds=3
start=${ECO_ROUTE_START_ROUND:-1}
timed() { /usr/bin/time -f "elapsed %e s, peak %M KB" "$@"; }
logs=$build/logs
report=$build/reports/eco_route_drc.rpt
if [ "$start" -eq 1 ]; then
  cp "$build/reroute.txt" "$build/reroute_round.txt"
fi
for round in $(seq "$start" $rounds); do
  if [ "$round" -gt 1 ]; then
    # Route the held nets that the last round's violations name
    python3 - "$report" "$build/held.txt" "$build/reroute_round.txt" <<'PY'
import sys
report, held_path, reroute_path = sys.argv[1:]
held = {line.split()[0] for line in open(held_path) if line.strip()}
named = set()
for line in open(report):
    line = line.strip()
    if line.startswith("srcs:"):
        for word in line[5:].split():
            for prefix in ("net:", "Net:"):
                if word.startswith(prefix):
                    word = word[len(prefix):]
            if word in held:
                named.add(word)
reroute = {line.strip() for line in open(reroute_path) if line.strip()}
print(f"held nets named by a violation: {len(named)}, {len(named - reroute)} of them new: "
      + " ".join(sorted(named - reroute)))
with open(reroute_path, "w") as out:
    for name in sorted(reroute | named):
        out.write(name + "\n")
PY
  fi
  if [ "$round" -lt "$rounds" ]; then end_iter=20; else end_iter=64; fi
  echo "== ECO route round $round: up to $end_iter iterations"
  timed openroad -python -no_init -exit eco/hold_wires.py hold "$build/5_1_patched.odb" "$build/5_1_held.odb" \
    "$build/patch.txt" "$build/reroute_round.txt" "$build/held.txt" "$build/routed.txt" \
    2>&1 | tee "$logs/5_2_hold_$round.log"
  grep -q '^Held nets' "$logs/5_2_hold_$round.log"
  rm -f "$report"
  ECO_HELD=$build/5_1_held.odb ECO_ROUTED=$build/5_2_routed_held.odb ECO_END_ITER=$end_iter BUILD_DIR=$build \
    timed openroad -exit -no_init -threads "$threads" eco/route.tcl 2>&1 | tee "$logs/5_2_route_$round.log"
  if [ ! -f "$report" ]; then
    echo "== ECO route round $round: the router wrote no violation report"; exit 1
  fi
  violations=$(grep -c '^ *violation type' "$report" || true)
  echo "== ECO route round $round: $violations violations"
  if [ "$violations" -eq 0 ]; then
    timed openroad -python -no_init -exit eco/hold_wires.py release "$build/5_2_routed_held.odb" \
      "$build/5_2_detail_route.odb" "$build/held.txt" 2>&1 | tee "$logs/5_2_release.log"
    grep -q '^Released nets: [0-9]*, routed wires changed: 0$' "$logs/5_2_release.log"
    rm -f "$build/5_1_held.odb" "$build/5_2_routed_held.odb"
    echo "== ECO route: $(wc -l < "$build/routed.txt") nets routed in round $round"
    exit 0
  fi
done
echo "== ECO route: violations left after $rounds rounds"
exit 1
