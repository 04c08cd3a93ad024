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
# After the release, the router's own checker reads the tiles around the
# routed nets with every net regular again (eco/route_check.py and .tcl),
# since the route itself does not see corner spacing and end-of-line
# keep-out against the held wires. A repair round routes the nets of each
# marker between a routed net and another again, from the released database,
# with every other net held, in up to 20 iterations, and the tiles around
# those nets are read again. The check, not the router's count, decides: the
# router can end on violations against the obstructions, which are not the
# held nets' real outline. A round is kept if the check finds fewer markers
# than before it, else it is dropped and the repair stops; up to
# ECO_ROUTE_REPAIRS rounds (5). Markers left are printed and left to
# sign-off.
# ECO_ROUTE_START_ROUND=N resumes at round N from the previous round's
# violation report, held list and route list, where a run was stopped;
# ECO_ROUTE_START_ROUND=check resumes at the check of BUILD_DIR/5_2_released_0.odb.
set -euo pipefail
build=$1
threads=$2
rounds=3
repairs=${ECO_ROUTE_REPAIRS:-5}
start=${ECO_ROUTE_START_ROUND:-1}
timed() { /usr/bin/time -f "elapsed %e s, peak %M KB" "$@"; }
logs=$build/logs
report=$build/reports/eco_route_drc.rpt
parts=$(( threads / 2 > 0 ? threads / 2 : 1 ))

route() {  # route(held db, end iteration, log): the router on the held database
  rm -f "$report"
  ECO_HELD=$1 ECO_ROUTED=$build/5_2_routed_held.odb ECO_END_ITER=$2 BUILD_DIR=$build \
    timed openroad -exit -no_init -threads "$threads" eco/route.tcl 2>&1 | tee "$3"
  if [ ! -f "$report" ]; then
    echo "== ECO route: the router wrote no violation report"; exit 1
  fi
  violations=$(grep -c '^ *violation type' "$report" || true)
}

release() {  # release(out db, log)
  timed openroad -python -no_init -exit eco/hold_wires.py release "$build/5_2_routed_held.odb" \
    "$1" "$build/held.txt" 2>&1 | tee "$2"
  grep -q '^Released nets: [0-9]*, routed wires changed: 0$' "$2"
  rm -f "$build/5_1_held.odb" "$build/5_2_routed_held.odb"
}

check() {  # check(db, net list, step): markers and the nets to route again
  local step=$3 pids=() part
  openroad -python -no_init -exit eco/route_check.py tiles "$1" "$2" "$build/check_$step" "$parts" \
    2>&1 | tee "$logs/5_2_check_$step.log"
  grep -q '^Route check: [0-9]* tiles' "$logs/5_2_check_$step.log"
  for part in $(seq 0 $((parts - 1))); do
    ECO_CHECK_DB=$1 ECO_CHECK_TILES=$build/check_$step.$part.tiles ECO_CHECK_REPORT=$build/check_$step.$part.rpt \
      openroad -exit -no_init -threads 2 eco/route_check.tcl > "$logs/5_2_check_${step}_$part.log" 2>&1 &
    pids+=($!)
  done
  for part in $(seq 0 $((parts - 1))); do
    if ! wait "${pids[$part]}"; then
      tail -n 20 "$logs/5_2_check_${step}_$part.log"; echo "== ECO route: route check $step part $part failed"; exit 1
    fi
    grep -q '^Route check: [0-9]* tiles checked' "$logs/5_2_check_${step}_$part.log"
  done
  cat "$build"/check_$step.*.rpt > "$build/reports/eco_route_check_$step.rpt"
  rm -f "$build"/check_$step.*.rpt "$build"/check_$step.*.tiles
  python3 eco/route_check.py named "$2" "$build/check_$step.wired" "$build/repair_$step.txt" \
    "$build/reports/eco_route_check_$step.rpt" 2>&1 | tee -a "$logs/5_2_check_$step.log"
  named=$(wc -l < "$build/repair_$step.txt")
  markers=$(sed -n 's/^Route check: \([0-9]*\) markers between a routed net and another.*/\1/p' \
    "$logs/5_2_check_$step.log")
  [ -n "$markers" ]
}

if [ "$start" != check ]; then
  if [ "$start" -eq 1 ]; then
    cp "$build/reroute.txt" "$build/reroute_round.txt"
  fi
  done_round=0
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
    route "$build/5_1_held.odb" "$end_iter" "$logs/5_2_route_$round.log"
    echo "== ECO route round $round: $violations violations"
    if [ "$violations" -eq 0 ]; then
      release "$build/5_2_released_0.odb" "$logs/5_2_release.log"
      echo "== ECO route: $(wc -l < "$build/routed.txt") nets routed in round $round"
      done_round=$round
      break
    fi
  done
  if [ "$done_round" -eq 0 ]; then
    echo "== ECO route: violations left after $rounds rounds"
    exit 1
  fi
fi

# The router's check with every net regular, and repair rounds
db=$build/5_2_released_0.odb
list=$build/routed.txt
step=0
check "$db" "$list" "$step"
echo "== ECO route check $step: $markers markers, $named nets named"
while [ "$named" -gt 0 ]; do
  if [ "$step" -ge "$repairs" ]; then
    echo "== ECO route: $markers markers left after $repairs repair rounds (reports/eco_route_check_$step.rpt)"
    break
  fi
  next=$((step + 1))
  echo "== ECO route repair round $next: $named nets"
  timed openroad -python -no_init -exit eco/hold_wires.py repair "$db" "$build/5_1_held.odb" \
    "$build/5_1_patched.odb" "$build/repair_$step.txt" "$build/held.txt" "$build/routed_repair_$next.txt" \
    2>&1 | tee "$logs/5_2_hold_repair_$next.log"
  grep -q '^Held nets' "$logs/5_2_hold_repair_$next.log"
  route "$build/5_1_held.odb" 20 "$logs/5_2_route_repair_$next.log"
  echo "== ECO route repair round $next: the router ended with $violations violations"
  release "$build/5_2_released_$next.odb" "$logs/5_2_release_repair_$next.log"
  before=$markers
  check "$build/5_2_released_$next.odb" "$build/routed_repair_$next.txt" "$next"
  echo "== ECO route check $next: $markers markers, $named nets named (before the round: $before)"
  if [ "$markers" -ge "$before" ]; then
    echo "== ECO route: repair round $next dropped, its check found no fewer markers;" \
      "$before markers left (reports/eco_route_check_$step.rpt)"
    rm -f "$build/5_2_released_$next.odb"
    markers=$before
    break
  fi
  db=$build/5_2_released_$next.odb
  list=$build/routed_repair_$next.txt
  step=$next
done
cp "$db" "$build/5_2_detail_route.odb"
rm -f "$build"/5_2_released_*.odb
echo "== ECO route: $markers markers left after $step repair rounds kept"
