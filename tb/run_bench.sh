#!/usr/bin/env bash
# Testbench runs on the RTL with the reset synchronizer check

set -u -o pipefail

root=${1:-.}
work=${2:-build/checks/bench}
shift 2 2> /dev/null
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=("+test=resets")
design=${BENCH_DESIGN:-design.json}
build_seconds=1200
run_seconds=600

fail() {
  echo "BENCH RUN FAIL: $*"
  exit 1
}

# Collect the RTL, the macro and clock gate models, the testbench and the defines of the design
[ -f "$root/$design" ] || fail "$root/$design is missing"
read -r -d '' select << 'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
files = list(design["files"]) + ["macros/%s.v" % name for name in design["macros"]]
files += ["macros/ICGx1_ASAP7_75t_R.v"] + design["bench"]["files"]
defines = design.get("defines", []) + design["bench"].get("defines", [])
print(" ".join(files))
print(" ".join("-D" + define for define in defines))
PYTHON
{ read -r sources; read -r defines; } < <(cd "$root" && python3 -c "$select" "$design") \
  || fail "cannot read $root/$design"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# Build with Verilator as the sign-off builds the bench, with the synchronizer check added
# Compile the C++ without optimization, because the runs are short and an optimized build takes about nine minutes.
flags=(--binary --timing -j 1 --build-jobs 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DTME_TB_RESET_SYNC_CHECK $defines
       --top-module tme_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
echo "bench: building $design from $root with Verilator, log in $work/build.log"
rm -rf "$work/obj"
start=$SECONDS
(cd "$root" && timeout "$build_seconds" verilator "${flags[@]}" -Mdir "$work/obj" -o bench $sources) \
  > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator timed out after $build_seconds s"
[ $status -eq 0 ] || { tail -20 "$work/build.log"; fail "Verilator could not build the bench (exit $status)"; }
echo "bench: built in $((SECONDS - start)) s"

# Run each test and print its verdict
failed=0
for test in "${tests[@]}"; do
  name=$(echo "$test" | tr -c 'a-z0-9=\n' '_')
  log=$work/run.$name.log
  start=$SECONDS
  (cd "$root" && timeout "$run_seconds" "$work/obj/bench" $test +period_ns=1.3) > "$log" 2>&1
  status=$?
  grep "^ERROR at .*reset synchronizer" "$log" | head -2
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "bench: $test: BENCH PASS in $((SECONDS - start)) s"
  else
    echo "bench: $test: BENCH FAIL (exit $status) in $((SECONDS - start)) s, log in $log"
    failed=1
  fi
done
exit $failed
