#!/usr/bin/env bash
# Scan shift check

set -u -o pipefail

netlist=${1:?netlist}
chain_file=${2:?chain list}
work=${3:?work folder}
root=$(cd "$(dirname "$0")/../.." && pwd)
top=${SCAN_TOP:-tme}
models_seconds=300
build_seconds=1800
run_seconds=900

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in yosys verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
grep -q "^module $top\b" "$netlist" || fail "netlist $netlist has no module $top (set SCAN_TOP)"
[ -f "$chain_file" ] || fail "chain list $chain_file is missing"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -rf "$work/obj" "$work/cells.v" "$work/sim.log"

# Read the chain lengths and check them against the instances listed
lengths=()
for chain in $(seq 0 15); do
  stated=$(awk -v c="$chain" '$1 == "chain" && $2 == c {print $4}' "$chain_file")
  listed=$(awk -v c="$chain" '$1 == c {n++} END {print n + 0}' "$chain_file")
  [ -n "$stated" ] || fail "chain $chain is missing from $chain_file"
  [ "$stated" -eq "$listed" ] || fail "chain $chain states $stated flops but lists $listed"
  [ "$stated" -gt 0 ] || fail "chain $chain is empty"
  lengths+=("+length$chain=$stated")
done
echo "scan_shift: chain lengths ${lengths[*]//+length/}"

# Model the kit cells from their Liberty functions
# Liberty gives the clock gate no function, so the project's own model of ICGx1 stands in for it, and for every
# other size of gate in the netlist (the clock tree stage sizes the unit gates up to ICGx4).
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for flavour in L R SL; do
  for group in AO_${flavour}VT_TT_nldm_211120.lib.gz INVBUF_${flavour}VT_TT_nldm_220122.lib.gz \
               OA_${flavour}VT_TT_nldm_211120.lib.gz SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz \
               SEQ_${flavour}VT_TT_nldm_220123.lib; do
    [ -f "$liberty/asap7sc7p5t_$group" ] || fail "$liberty/asap7sc7p5t_$group is missing"
    reads="$reads read_liberty -ignore_miss_func $liberty/asap7sc7p5t_$group;"
  done
done
echo "scan_shift: writing cell models from Liberty"
TMPDIR=/tmp timeout "$models_seconds" yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not write the cell models, log in $work/cells.log"
: > "$work/gates.v"
for gate in $(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_S\?[LR]' "$netlist" | sort -u); do
  [ "$gate" = ICGx1_ASAP7_75t_R ] && continue
  cat >> "$work/gates.v" << EOF
module $gate (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
EOF
done
sources=("$work/cells.v" "$work/gates.v" "$root/macros/ICGx1_ASAP7_75t_R.v")
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64; do
  sources+=("$root/macros/$macro.v")
done
sources+=("$netlist" "$root/scripts/scan_shift/tme_scan_shift_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Build the bench with Verilator
# A random start state for every flop shows that the check never depends on one.
echo "scan_shift: building $(basename "$netlist") with Verilator, log in $work/build.log"
timeout "$build_seconds" verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module tme_scan_shift_tb -DTME_SCAN_DUT="$top" -Mdir "$work/obj" \
  -o tme_scan_shift "${sources[@]}" > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator timed out after $build_seconds s"
[ $status -eq 0 ] || { tail -20 "$work/build.log"; fail "Verilator could not build the bench (exit $status)"; }

# Shift every chain
echo "scan_shift: simulating, log in $work/sim.log"
timeout "$run_seconds" "$work/obj/tme_scan_shift" +verilator+seed+7 +verilator+rand+reset+2 "${lengths[@]}" \
  2>&1 | tee "$work/sim.log"
status=$?
[ $status -eq 124 ] && fail "the simulation timed out after $run_seconds s"
[ $status -eq 0 ] || fail "the simulation exited with $status"
grep -q "^SCAN SHIFT FAIL" "$work/sim.log" && fail "see $work/sim.log"
# Verilator closes the log with its own report, whose lines begin with a dash
[ "$(grep -v "^- " "$work/sim.log" | tail -1)" = "SCAN SHIFT PASS" ] \
  || fail "the bench did not finish with SCAN SHIFT PASS, log in $work/sim.log"
[ "$(grep -c "^scan_shift: chain .* passed" "$work/sim.log")" -eq 16 ] || fail "not every chain reported a pass"
echo "scan_shift: passed, 16 chains"
