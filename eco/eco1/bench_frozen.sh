#!/usr/bin/env bash
# Patched testbench on the frozen RTL

set -u -o pipefail

out=${1:?usage: bench_frozen.sh OUTDIR}
src=${ECO1_SRC:-build/eco1/src}
build_seconds=1800
run_seconds=300

fail() {
  echo "bench_frozen: FAIL: $*"
  exit 2
}

# Collect the frozen RTL and macro models of design.json with the patched model and testbench
[ -f design.json ] || fail "run from the project's root"
for file in "$src/model/tme_model.sv" "$src/tb/tme_tb.sv"; do
  [ -f "$file" ] || fail "$file is missing; run make eco1_src first"
done
read -r -d '' select << 'PYTHON'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
files = list(design["files"]) + ["macros/%s.v" % name for name in design["macros"]]
files += ["macros/ICGx1_ASAP7_75t_R.v"]
files += [sys.argv[1] + "/" + path for path in bench["files"]]
print(" ".join(files))
print(design["clocks"][0]["period_ns"])
for plusargs in bench["plusargs"]:
    print(plusargs)
PYTHON
mapfile -t lines < <(python3 -c "$select" "$src") || fail "cannot read design.json"
[ ${#lines[@]} -ge 3 ] || fail "design.json names no bench runs"
sources=${lines[0]}
period=${lines[1]}
runs=("${lines[@]:2}")
for file in $sources; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)

# Build as the sign-off builds the bench
# Compile the C++ without optimization, because the runs take seconds and an optimized build takes over ten minutes.
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
       -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
       --top-module tme_tb --output-groups 4 --output-split-cfuncs 1000 -j 4 --build-jobs 4
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
echo "bench_frozen: building the frozen RTL with $src/model and $src/tb, log in $out/build.log"
rm -rf "$out/obj"
start=$SECONDS
timeout "$build_seconds" verilator "${flags[@]}" -Mdir "$out/obj" -o bench $sources > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator timed out after $build_seconds s"
[ $status -eq 0 ] || { tail -20 "$out/build.log"; fail "Verilator could not build the bench (exit $status)"; }
echo "bench_frozen: built in $((SECONDS - start)) s"

# Run every entry and sort its errors into the counter of record 6 and the rest
counter_only=0
passed=0
other=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$out/run.$name.log
  start=$SECONDS
  timeout "$run_seconds" "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  errors=$(grep -c "ERROR" "$log")
  counter=$(grep "ERROR" "$log" | grep -c "record 6 counter")
  total=$(sed -n "s/^test .*: \([0-9]*\) errors$/\1/p" "$log" | tail -1)
  at_counter=$(sed -n "s/^test .*: \([0-9]*\) errors at the record 6 counter$/\1/p" "$log" | tail -1)
  last=$(tail -n 1 "$log")
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "bench_frozen: $name: BENCH PASS in $seconds s"
    passed=$((passed + 1))
  elif [ $status -eq 0 ] && grep -q "^BENCH FAIL" "$log" && ! grep -q "%Error" "$log" && [ "$errors" -gt 0 ] \
      && [ "$counter" -eq "$errors" ] && [ -n "$total" ] && [ "$total" = "$at_counter" ]; then
    echo "bench_frozen: $name: BENCH FAIL in $seconds s, all $total errors at the record 6 counter"
    counter_only=$((counter_only + 1))
  else
    echo "bench_frozen: $name: BENCH FAIL (exit $status) in $seconds s, ${total:-unknown} errors, ${at_counter:-no count} at the record 6 counter, last line: $last"
    other=$((other + 1))
  fi
  grep "ERROR" "$log" | head -n 3 | sed 's/^/    /'
done

# The frozen RTL leaves bits 119:104 of record 6 at 0, and every run reads the counter in its fences
echo "bench_frozen: ${#runs[@]} runs: $counter_only failed at record 6 bits 119:104 alone, $passed passed, $other failed otherwise"
if [ $other -eq 0 ] && [ $passed -eq 0 ] && [ $counter_only -eq ${#runs[@]} ]; then
  echo "bench_frozen: every failure is at record 6 bits 119:104 alone, as expected of the frozen RTL"
  exit 0
fi
echo "bench_frozen: not every failure is at record 6 bits 119:104 alone"
exit 1
