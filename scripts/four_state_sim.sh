#!/usr/bin/env bash
# Four-state simulation after reset
set -u -o pipefail

work=${SIM_DIR:-build/simwork}
netlist=""
name=""
replacements=()

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --name) name=$2; shift 2 ;;
    *) echo "usage: $0 [--replace SOURCE=COPY]... [--netlist FILE] [--name NAME]"
       echo "FOUR STATE FAIL: unknown argument $1"
       exit 2 ;;
  esac
done

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

# Collect the sources: the RTL of design.json or a gate netlist
if [ -n "$netlist" ]; then
  [ ${#replacements[@]} -eq 0 ] || fail "--replace applies to the RTL only"
  [ -r "$netlist" ] || fail "$netlist not found"
  sources=("$netlist")
  name=${name:-four_state_netlist}
else
  [ -r design.json ] || fail "design.json not found; run from the project root"
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the source list of design.json"
  for replacement in "${replacements[@]}"; do
    original=${replacement%%=*}
    copy=${replacement#*=}
    found=0
    for i in "${!sources[@]}"; do
      if [ "${sources[$i]}" = "$original" ]; then
        sources[$i]=$copy
        found=1
      fi
    done
    [ $found -eq 1 ] || fail "$original is not a source of design.json"
    echo "Using $copy in place of $original"
  done
  name=${name:-four_state_rtl}
fi
for source in "${sources[@]}" sim/*.sv; do
  [ -r "$source" ] || fail "$source not found"
done

# Build the cell models, which hold the clock gate that the RTL instantiates
scripts/scan_shift_sim.sh --cells-only > /dev/null || fail "no cell models"
cells=$work/cells/asap7_cells.v

# Compile with Icarus
# Icarus 13 has no concurrent assertions, so it skips them and keeps the rest.
run=$work/$name
mkdir -p "$run"
rm -f "$run/four_state.vvp" "$run/sim.log"
start=$SECONDS
echo "Compiling ${#sources[@]} files with Icarus Verilog"
iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$run/four_state.vvp" \
  scripts/four_state_sim.sv "${sources[@]}" sim/*.sv "$cells" > "$run/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$run/four_state.vvp" ]; then
  grep -E 'error|syntax' "$run/compile.log" | awk '!seen[$0]++' | head -20
  fail "Icarus could not compile the design (see $run/compile.log)"
fi
echo "  compiled in $((SECONDS - start)) s"

# Simulate
vvp -n "$run/four_state.vvp" > "$run/sim.log" 2>&1
status=$?
echo "  simulated, $((SECONDS - start)) s in all"
grep -E '^(Reset for|Before reset|At the end|FOUR STATE)|X or Z' "$run/sim.log"
verdict=$(grep -E '^FOUR STATE (PASS|FAIL)' "$run/sim.log" | tail -1)
[ -n "$verdict" ] || { tail -5 "$run/sim.log"; fail "the simulation gave no verdict (exit $status)"; }
[[ $verdict == "FOUR STATE PASS"* ]] || exit 1
[ $status -eq 0 ] || fail "the simulation exited with $status"
