#!/usr/bin/env bash
# Idle power ratio check

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-${DB:-build/tme/place.odb}}
limit=${2:-${LIMIT:-15}}
work=${IDLE_POWER_WORK:-build/idle_power}
netlist_seconds=600
models_seconds=300
# The Verilator build of the six-way netlist ran past 3600 s beside two sign-offs and a raise round (run release-1.1)
build_seconds=7200
bench_seconds=1200
window_seconds=1800
seed=7
period_ps=${IDLE_POWER_PERIOD_PS:-1300}
host_period_ps=1666
minimum_window_cycles=1000

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}

# Check the tools and inputs
cd "$root" || fail "cannot enter $root"
for tool in yosys verilator openroad python3 timeout sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$database" ] || fail "database $database is missing"
[[ "$limit" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "limit '$limit' is not a percentage"
[[ "$period_ps" =~ ^[1-9][0-9]*$ ]] || fail "core_clk period '$period_ps' is not a whole number of ps"
period_ns=$(awk -v p="$period_ps" 'BEGIN {printf "%.3f", p / 1000}')
export IDLE_POWER_PERIOD_PS=$period_ps
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
echo "idle_power: $database against $limit%, core_clk at $period_ps ps, work in $work"

# Copy the database and its parasitics, so that a rebuild during the check cannot mix two layouts
spef=${SPEF:-}
if [ -z "$spef" ]; then
  for candidate in "${database%.odb}.spef" "${database%.odb}_slow.spef"; do
    if [ -f "$candidate" ]; then
      spef=$candidate
      break
    fi
  done
fi
rm -f "$work/database.odb" "$work/database.spef"
cp "$database" "$work/database.odb" || fail "cannot copy $database"
if [ -n "$spef" ]; then
  cp "$spef" "$work/database.spef" || fail "cannot copy $spef"
  export SPEF=$work/database.spef
  echo "idle_power: copied $database and $spef into $work"
else
  unset SPEF
  echo "idle_power: copied $database into $work"
fi
database=$work/database.odb

# Read the testbench files and defines from the design description in IDLE_POWER_DESIGN
design=${IDLE_POWER_DESIGN:-design.json}
[ -f "$design" ] || fail "$design is missing"
bench=$(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
if bench["top"] != "tme_tb" or bench.get("inc") or bench.get("data"):
    raise SystemExit("the testbench is not tme_tb alone")
print(" ".join(bench["files"]))
' "$design") || fail "$design has no usable bench entry"
read -r -a bench_files <<< "$bench"
defines=$(python3 -c '
import json, sys
print(" ".join("-D" + define for define in json.load(open(sys.argv[1]))["bench"].get("defines", [])))
' "$design") || fail "cannot read the testbench defines from $design"
read -r -a bench_defines <<< "$defines"
[ "$design" = design.json ] || echo "idle_power: testbench of $design, defines ${bench_defines[*]}"

# Write the netlist of the database
rm -f "$work/tme.v"
echo "idle_power: writing the netlist, log in $work/netlist.log"
IDLE_POWER_DB=$database IDLE_POWER_NETLIST=$work/tme.v timeout "$netlist_seconds" \
  openroad -no_init -exit -threads 4 scripts/idle_power/write_netlist.tcl > "$work/netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, log in $work/netlist.log"
[ -s "$work/tme.v" ] || fail "the netlist $work/tme.v is empty"

# Model the kit cells from their Liberty functions
# Liberty gives the clock gates no function, so every size of gate in the netlist takes the project's ICGx1 model.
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
echo "idle_power: writing cell models from Liberty"
TMPDIR=/tmp timeout "$models_seconds" yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not write the cell models, log in $work/cells.log"
: > "$work/gates.v"
for gate in $(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_S\?[LR]' "$work/tme.v" | sort -u); do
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
sources+=("$work/tme.v")
for file in "${bench_files[@]}"; do
  sources+=("$root/$file")
done
sources+=("$root/scripts/idle_power/tme_power_top.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Build the gate-level testbench with Verilator, unless the same sources were built before
# Names from synthesis begin with an underscore, so --trace-underscore keeps those cells in the activity.
# The trace declarations and first dump are most of the C++, so the code that runs once is built at -O0.
flags=(--binary --timing --trace-saif --trace-underscore -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style
       --x-assign unique --x-initial unique --top-module tme_power_top -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"
       "${bench_defines[@]}")
digest=$( (verilator --version; echo "${flags[*]}"; sha256sum "${sources[@]}" | cut -c1-64) | sha256sum | cut -c1-64)
binary=$work/obj/tme_power
if [ -x "$binary" ] && [ "$(cat "$work/obj/sources.sha256" 2> /dev/null)" = "$digest" ]; then
  echo "idle_power: reusing the testbench build of the same sources"
else
  rm -rf "$work/obj"
  echo "idle_power: building the gate-level testbench with Verilator, log in $work/build.log"
  start=$SECONDS
  timeout "$build_seconds" verilator "${flags[@]}" -Mdir "$work/obj" -o tme_power "${sources[@]}" \
    > "$work/build.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "Verilator timed out after $build_seconds s"
  [ $status -eq 0 ] || { tail -20 "$work/build.log"; fail "Verilator could not build the testbench (exit $status)"; }
  echo "$digest" > "$work/obj/sources.sha256"
  echo "idle_power: built in $((SECONDS - start)) s"
fi

# Filter a simulation log down to the testbench's own lines
bench_lines() {
  grep -v -e '^- ' -e '^idle_power: ' "$1"
}

# Run one testbench run in the background
simulate() {
  local seconds=$1
  local name=$2
  shift 2
  (timeout "$seconds" "$binary" +verilator+seed+$seed +verilator+rand+reset+2 +period_ns=$period_ns "$@" \
     > "$work/$name.log" 2>&1
   echo $? > "$work/$name.status") &
}

# Check a finished run
finished() {
  local status
  status=$(cat "$work/$1.status" 2> /dev/null) || fail "run $1 left no status"
  [ "$status" -eq 124 ] && fail "run $1 timed out, log in $work/$1.log"
  [ "$status" -eq 0 ] || fail "run $1 exited with $status, log in $work/$1.log"
}

# Run both tests once in full, which gives the verdict and the window
echo "idle_power: running +test=idle and +test=workload on the netlist"
rm -f "$work"/*.status
simulate "$bench_seconds" idle_bench +test=idle
simulate "$bench_seconds" workload_bench +test=workload
wait
declare -A window_start window_end
for test in idle workload; do
  finished ${test}_bench
  [ "$(bench_lines "$work/${test}_bench.log" | tail -1)" = "BENCH PASS" ] \
    || fail "+test=$test does not pass on the netlist, log in $work/${test}_bench.log"
  start_ns=$(awk -v f="${test}_start_ns" '$1 == "FIGURE" && $2 == f {print $3}' "$work/${test}_bench.log")
  end_ns=$(awk -v f="${test}_end_ns" '$1 == "FIGURE" && $2 == f {print $3}' "$work/${test}_bench.log")
  [[ "$start_ns" =~ ^[0-9]+(\.[0-9]+)?$ && "$end_ns" =~ ^[0-9]+(\.[0-9]+)?$ ]] \
    || fail "+test=$test printed no single ${test}_start_ns and ${test}_end_ns"
  awk -v s="$start_ns" -v e="$end_ns" -v p="$period_ps" -v m="$minimum_window_cycles" \
    'BEGIN {exit !((e - s) * 1000 >= m * p)}' \
    || fail "+test=$test window $start_ns to $end_ns ns is shorter than $minimum_window_cycles cycles"
  window_start[$test]=$start_ns
  window_end[$test]=$end_ns
  echo "idle_power: +test=$test passes, window $start_ns to $end_ns ns"
done

# Record each window, once closed at its start and once at its end
echo "idle_power: recording the activity of both windows"
rm -f "$work"/*_start.saif "$work"/*_end.saif
for test in idle workload; do
  simulate "$window_seconds" ${test}_start +test=$test +window_start_ns=${window_start[$test]} \
    +window_end_ns=${window_start[$test]} +activity="$work/${test}_start.saif"
  simulate "$window_seconds" ${test}_end +test=$test +window_start_ns=${window_start[$test]} \
    +window_end_ns=${window_end[$test]} +activity="$work/${test}_end.saif"
done
wait
for test in idle workload; do
  for part in start end; do
    finished ${test}_$part
    grep -q "^idle_power: activity to " "$work/${test}_$part.log" \
      || fail "run ${test}_$part ended before its window closed, log in $work/${test}_$part.log"
    # The recording runs must repeat the full run, or the window would not be the one that it printed.
    lines=$(bench_lines "$work/${test}_$part.log" | wc -l)
    cmp -s <(bench_lines "$work/${test}_$part.log") <(bench_lines "$work/${test}_bench.log" | head -n "$lines") \
      || fail "run ${test}_$part differs from the full run of +test=$test"
  done
  python3 scripts/idle_power/saif_window.py "$work/${test}_start.saif" "$work/${test}_end.saif" \
    tme_power_top/bench/dut "$work/$test.saif" || exit 1
done

# Check the clocks and test inputs seen in each window
# The core clock must run at the SDC's period within 1%, and the host clock no faster than its own.
for test in idle workload; do
  awk -v name="$test" -v core="$period_ps" -v host="$host_period_ps" '
    { gsub(/[()]/, " ") }
    $1 == "TIMESCALE" { scale = $2 }
    $1 == "DURATION" { duration = $2 + 0 }
    $1 == "core_clk" || $1 == "host_clk" || $1 == "scan_en" || $1 == "test_mode" {
      high[$1] = $5 + 0
      count[$1] = $13 + 0
      seen[$1]++
    }
    END {
      if (scale != "1ps") {
        print "IDLE POWER FAIL: " name " activity is not in ps"
        exit 1
      }
      if (seen["core_clk"] != 1 || seen["host_clk"] != 1 || seen["scan_en"] != 1 || seen["test_mode"] != 1) {
        print "IDLE POWER FAIL: " name " activity lacks a clock or test input of the slice"
        exit 1
      }
      if (count["core_clk"] == 0 || count["host_clk"] == 0) {
        print "IDLE POWER FAIL: " name " activity has a stopped clock"
        exit 1
      }
      core_seen = 2 * duration / count["core_clk"]
      host_seen = 2 * duration / count["host_clk"]
      if (core_seen < 0.99 * core || core_seen > 1.01 * core || host_seen < 0.99 * host) {
        printf "IDLE POWER FAIL: %s clock periods are %.1f and %.1f ps\n", name, core_seen, host_seen
        exit 1
      }
      if (high["scan_en"] + count["scan_en"] + high["test_mode"] + count["test_mode"] != 0) {
        print "IDLE POWER FAIL: " name " activity has scan_en or test_mode other than 0"
        exit 1
      }
      printf "idle_power: %s window of %.1f ns, core_clk %.1f ps, host_clk %.1f ps, scan_en and test_mode 0\n",
        name, duration / 1000, core_seen, host_seen
    }' "$work/$test.saif" || exit 1
done
echo "$database" > "$work/activity_database.txt"

# Compare the standard-cell power of the two windows
bash scripts/idle_power/power_ratio.sh "$work/idle.saif" "$work/workload.saif" "$database" "$limit" "$work"
