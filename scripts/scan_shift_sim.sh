#!/usr/bin/env bash
# Scan shift simulation
set -u -o pipefail

build=${BUILD_DIR:-build/huila_sre}
work=${SIM_DIR:-build/simwork}
threads=${THREADS:-4}
database=$build/3_4_place.odb
listing=$build/reports/scan_chains.txt
netlist=""
chains=""
name=scan
cells_only=0

while [ $# -gt 0 ]; do
  case $1 in
    --db) database=$2; shift 2 ;;
    --listing) listing=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    --cells-only) cells_only=1; shift ;;
    *) echo "usage: $0 [--db FILE] [--listing FILE] [--netlist FILE --chains FILE] [--name NAME] [--cells-only]"
       echo "SCAN SHIFT FAIL: unknown argument $1"
       exit 2 ;;
  esac
done

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Build cell models from the slow Liberty of every Vt
# Yosys models the combinational cells, flip-flops and latches and skips
# the clock gates, whose function is a statetable, so those are written here.
cells=$work/cells/asap7_cells.v
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$work/cells"
echo "Writing cell models to $cells"
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
commands=""
for lib in "${libs[@]}"; do
  [ -r "$lib" ] || fail "$lib not found"
  commands+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$work/cells/yosys.log" -p "$commands write_verilog -noattr $cells.$$" > /dev/null \
  || fail "yosys could not read the Liberty files (see $work/cells/yosys.log)"
gates=$(for lib in "${libs[@]}"; do zcat -f "$lib"; done | sed -n 's/^ *cell (\(ICG[A-Za-z0-9_]*\)).*/\1/p' | sort -u)
[ -n "$gates" ] || fail "no clock gate cells in the Liberty files"
for gate in $gates; do
  cat >> "$cells.$$" <<EOF

module $gate (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done
mv "$cells.$$" "$cells"
echo "  $(grep -c '^module' "$cells") cells, $(echo "$gates" | wc -l) of them clock gates"
[ "$cells_only" -eq 1 ] && exit 0

# Write the netlist and the chain description from the database
run=$work/$name
mkdir -p "$run"
start=$SECONDS
if [ -z "$netlist" ]; then
  [ -z "$chains" ] || fail "--chains needs --netlist"
  [ -r "$database" ] || fail "$database not found"
  [ -r "$listing" ] || fail "$listing not found"
  echo "Writing the netlist and chain description from $database"
  SCAN_DB=$database SCAN_LISTING=$listing SCAN_WORK=$run \
    openroad -exit -no_init -threads "$threads" scripts/scan_shift_sim.tcl > "$run/netlist.log" 2>&1
  status=$?
  grep -E '^(chain|Described|Writing)' "$run/netlist.log" | sed 's/^/  /'
  [ $status -eq 0 ] || { tail -5 "$run/netlist.log"; fail "no netlist or chain description from $database (see $run/netlist.log)"; }
  netlist=$run/huila_sre.v
  chains=$run/chains.txt
fi
[ -r "$netlist" ] || fail "$netlist not found"
[ -r "$chains" ] || fail "$chains not found"

# Build the simulation
echo "Building $netlist with Verilator"
rm -rf "$run/obj"
verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Mdir "$run/obj" -o scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style \
  scripts/scan_shift_sim.sv "$netlist" "$cells" sim/*.sv > "$run/build.log" 2>&1 \
  || { tail -20 "$run/build.log"; fail "Verilator build failed (see $run/build.log)"; }
echo "  built in $((SECONDS - start)) s"

# Shift
"$run/obj/scan_shift_tb" +chains="$chains" > "$run/sim.log" 2>&1
status=$?
echo "  simulated, $((SECONDS - start)) s in all"
grep -E '^(Shifting|chain|SCAN SHIFT)' "$run/sim.log"
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$run/sim.log" | tail -1)
[ -n "$verdict" ] || { tail -5 "$run/sim.log"; fail "the simulation gave no verdict (exit $status)"; }
[[ $verdict == "SCAN SHIFT PASS"* ]] || exit 1
[ $status -eq 0 ] || fail "the simulation exited with $status"
