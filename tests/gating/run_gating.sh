#!/usr/bin/env bash
# Clock gating check: the testbench's idle, workload and resets runs with the gated clocks watched

set -u -o pipefail

root=${1:-.}
work=${2:-build/checks/gating}
build_seconds=2400
run_seconds=300
minimum_idle_cycles=1000
minimum_test_cycles=10

fail() {
  echo "GATING FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Collect the RTL, the macro models, the clock gate model, the testbench and the watcher of the design in
# GATING_DESIGN
design=${GATING_DESIGN:-design.json}
[ -f "$root/$design" ] || fail "$root/$design is missing"
sources=$(cd "$root" && python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if bench["top"] != "tme_tb" or bench.get("inc") or bench.get("data") or design.get("inc"):
    raise SystemExit("the design or the testbench has include folders or data")
files = list(design["files"])
files += ["macros/%s.v" % name for name in design["macros"]]
files.append("macros/ICGx1_ASAP7_75t_R.v")
files += bench["files"]
files.append("tests/gating/tme_gating_top.sv")
print("\n".join(files))
' "$design") || fail "cannot read the file list from $root/$design"
for file in $sources; do
  [ -f "$root/$file" ] || fail "$root/$file is missing"
done

# Pass the design's and the testbench's defines, and name the slice under a wrapper top in GATING_SLICE
defines=$(cd "$root" && python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join("-D" + define for define in design.get("defines", []) + design["bench"].get("defines", [])))
' "$design") || fail "cannot read the defines from $root/$design"
slice=bench.dut${GATING_SLICE:+.$GATING_SLICE}
[ "$design" = design.json ] || echo "gating: design $design, slice $slice, defines $defines"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
root=$(cd "$root" && pwd)

# Build with Verilator, as the testbench is built, unless the same sources were built before
flags=(--binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
       --top-module tme_gating_top -DTME_GATING_SLICE=$slice $defines)
digest=$( (verilator --version; echo "${flags[*]}"; cd "$root" && sha256sum $sources) | sha256sum | cut -c1-64)
if [ -x "$work/obj/tme_gating" ] && [ "$(cat "$work/obj/sources.sha256" 2> /dev/null)" = "$digest" ]; then
  echo "gating: reusing the build of the same sources"
else
  echo "gating: building $(echo "$sources" | wc -l) files from $root with Verilator, log in $work/build.log"
  rm -rf "$work/obj"
  (cd "$root" && timeout "$build_seconds" verilator "${flags[@]}" -Mdir "$work/obj" -o tme_gating $sources) \
    > "$work/build.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "Verilator timed out after $build_seconds s"
  [ $status -eq 0 ] || { tail -20 "$work/build.log"; fail "Verilator could not build the check (exit $status)"; }
  echo "$digest" > "$work/obj/sources.sha256"
fi

# Run each test and read its verdicts and counts
failed=0
for test in idle workload resets; do
  log=$work/$test.log
  (cd "$root" && timeout "$run_seconds" "$work/obj/tme_gating" +test=$test +period_ns=1.3) > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "+test=$test timed out after $run_seconds s, log in $log"
  [ $status -eq 0 ] || fail "+test=$test exited with $status, log in $log"
  grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" || fail "+test=$test: the testbench did not pass, log in $log"
  summary=$(grep -c "^gating: " "$log")
  [ "$summary" -eq 8 ] || fail "+test=$test: $summary gating lines instead of 8, log in $log"
  grep "^gating: " "$log" | sed "s/^gating: /gating: $test: /"
  if grep -q "^GATING FAIL" "$log"; then
    grep "^GATING FAIL" "$log" | sed "s/^GATING FAIL: /GATING FAIL: +test=$test: /"
    failed=1
    continue
  fi
  grep -q "^GATING PASS$" "$log" || fail "+test=$test printed no verdict, log in $log"
  read -r idle_cycles test_cycles < <(awk '/^gating: [0-9]+ core cycles/ {print $5, $11}' "$log")
  [[ "$idle_cycles" =~ ^[0-9]+$ && "$test_cycles" =~ ^[0-9]+$ ]] || fail "+test=$test: unreadable counts, log in $log"
  # Each test must exercise the rule that it is run for
  case $test in
    idle)
      [ "$idle_cycles" -ge $minimum_idle_cycles ] \
        || { echo "GATING FAIL: +test=idle: only $idle_cycles idle cycles, under $minimum_idle_cycles"; failed=1; } ;;
    workload)
      closed=$(awk '/^gating: [a-z_]+ +[0-9]+ pulses/ && $3 == 0 {print $2}' "$log")
      [ -z "$closed" ] || { echo "GATING FAIL: +test=workload: gates that never pulsed: $closed"; failed=1; } ;;
    resets)
      [ "$test_cycles" -ge $minimum_test_cycles ] \
        || { echo "GATING FAIL: +test=resets: only $test_cycles cycles with test_mode held"; failed=1; } ;;
  esac
done
[ $failed -eq 0 ] || exit 1
echo "GATING PASS"
