#!/usr/bin/env bash
# Counter saturation simulation
set -u -o pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 PATCHED_SOURCE_DIR"
  echo "SATURATION FAIL: no source folder given"
  exit 2
fi

fail() {
  echo "SATURATION FAIL: $*"
  exit 1
}

[ -f "$1/design.json" ] || fail "$1/design.json not found"
source_dir=$(cd "$1" && pwd)
work=${SIM_DIR:-build/saturation}
threads=${THREADS:-4}
optimize=${SATURATION_OPT:--O2}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Read the sources and the clock period of the patched design
sources=$(cd "$source_dir" && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  || fail "cannot read $source_dir/design.json"
period=$(cd "$source_dir" && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in $source_dir/design.json"

# Write the clock gate model of the bench target
printf '%s\n' '// Clock gate model for simulation' \
  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
  '  logic enable;' '  always_latch if (!CLK) enable = ENA | SE;' '  assign GCLK = CLK & enable;' \
  'endmodule' > "$work/cells.sv"

# Build with the bench target's flags, at a higher C++ optimization for the long run
echo "Building the testbench from $source_dir with OPT_FAST=$optimize"
begin=$(date +%s)
rm -rf "$work/obj"
(cd "$source_dir" && verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
  --top-module huila_sre_tb -Mdir "$work/obj" -o huila_sre_tb $sources sim/*.sv "$work/cells.sv") \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "Verilator did not build the testbench"; }

# Compile the test sequence at -O0 first, because it is one coroutine of
# about 200,000 lines that takes over ten minutes at -O1. The precompiled
# header must match each level, so it is made again, and make is told to
# keep those objects.
keep=()
for file in $(grep -l 'eval_initial__TOP__Vtiming' "$work/obj"/*.cpp | grep -v '__Slow'); do
  object=$(basename "$file" .cpp).o
  make -s -C "$work/obj" -f Vhuila_sre_tb.mk OPT_FAST=-O0 OPT_GLOBAL=-O1 "$object" \
    >> "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the C++ compile of $file failed"; }
  keep+=(-o "$object")
done
[ ${#keep[@]} -gt 0 ] || fail "no C++ file holds the test sequence"
rm -f "$work"/obj/*__pch.h.fast.gch

# Compile the design and the model at the higher level
make -s -C "$work/obj" -f Vhuila_sre_tb.mk -j "$threads" "${keep[@]}" OPT_FAST="$optimize" OPT_GLOBAL=-O1 \
  >> "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the C++ compile failed"; }
echo "Built in $(( $(date +%s) - begin )) s"

# Run the test from the source folder, as the bench runs are
echo "Running +test=saturation, about 17 million cycles"
begin=$(date +%s)
(cd "$source_dir" && stdbuf -oL "$work/obj/huila_sre_tb" +test=saturation +period_ns="$period") 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - begin ))
echo "Ran in $seconds s"

# Judge the last verdict line and the exit status
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -1)
[ "$verdict" = "BENCH PASS" ] || fail "${verdict:-no verdict from the testbench}"
[ "$status" -eq 0 ] || fail "the testbench exited with status $status"
echo "SATURATION PASS"
