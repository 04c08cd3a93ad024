#!/usr/bin/env bash
# Murphi model runs
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_DIR:-$root/build/models}
threads=${THREADS:-4}
mkdir -p "$work"
status=0

# Build and run one model; expect is "pass" or "fail"
check() {
  local name=$1 source=$2 expect=$3
  echo "== $name (expect $expect)"
  if ! rumur --deadlock-detection stuck --output "$work/$name.c" "$source" >"$work/$name.rumur.log" 2>&1; then
    echo "rumur failed on $name"; tail -5 "$work/$name.rumur.log"; status=1; return
  fi
  if ! gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/$name.gcc.log" 2>&1; then
    echo "gcc failed on $name"; tail -5 "$work/$name.gcc.log"; status=1; return
  fi
  timeout 300 "$work/$name" --threads "$threads" >"$work/$name.log" 2>&1
  local rc=$?
  grep -E "states, .* rules fired" "$work/$name.log" | sed 's/^[[:space:]]*/  /'
  local verdict=undecided
  if [ $rc -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
    verdict=pass
  elif [ $rc -eq 1 ] && grep -q "error(s) found" "$work/$name.log"; then
    verdict=fail
    grep -A2 "The following is the error trace" "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*/  error: /'
  fi
  echo "  $name: $verdict (exit $rc)"
  [ "$verdict" = "$expect" ] || status=1
}

check generation "$root/models/generation.m" pass
check bank_pipeline "$root/models/bank_pipeline.m" pass

# Rerun each model with one rule broken; the check must find it
sed 's/HELD_BLOCKS_RESTART: true;/HELD_BLOCKS_RESTART: false;/' "$root/models/generation.m" >"$work/generation_bad.m"
grep -q "HELD_BLOCKS_RESTART: false;" "$work/generation_bad.m" || { echo "cannot build the faulty generation model"; status=1; }
check generation_bad "$work/generation_bad.m" fail

sed 's/elsif bank.written.valid & bank.written.row = r then/elsif false then/' "$root/models/bank_pipeline.m" >"$work/bank_pipeline_bad.m"
grep -q "elsif false then" "$work/bank_pipeline_bad.m" || { echo "cannot build the faulty pipeline model"; status=1; }
check bank_pipeline_bad "$work/bank_pipeline_bad.m" fail

if [ $status -eq 0 ]; then echo "MODELS PASS"; else echo "MODELS FAIL"; fi
exit $status
