#!/usr/bin/env bash
# Four-state reset check

set -u -o pipefail

root=${1:-.}
work=${2:-build/checks/xcheck}
compile_seconds=300
run_seconds=600

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# Check the tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Require Icarus 13, because version 12 cannot parse the labelled immediate assertions of the RTL
banner=$(iverilog -V 2>&1 | head -1)
major=$(echo "$banner" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$major" ] && [ "$major" -ge 13 ] || fail "needs Icarus Verilog 13 or later, found: $banner"
echo "xcheck: $banner"

# Collect the RTL, the macro models and the clock gate model of the design in XCHECK_DESIGN
design=${XCHECK_DESIGN:-design.json}
[ -f "$root/$design" ] || fail "$root/$design is missing"
sources=$(cd "$root" && python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
files = list(design["files"])
files += ["macros/%s.v" % name for name in design["macros"]]
files.append("macros/ICGx1_ASAP7_75t_R.v")
files.append("tests/xcheck/tme_xcheck_tb.sv")
print("\n".join(files))
' "$design") || fail "cannot read the file list from $root/$design"
top=$(cd "$root" && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") \
  || fail "cannot read the top from $root/$design"
defines=$(cd "$root" && python3 -c '
import json, sys
print(" ".join("-D" + define for define in json.load(open(sys.argv[1])).get("defines", [])))
' "$design") || fail "cannot read the defines from $root/$design"
for file in $sources; do
  [ -f "$root/$file" ] || fail "$root/$file is missing"
done
[ "$design" = design.json ] || echo "xcheck: design $design, top $top"
echo "xcheck: compiling $(echo "$sources" | wc -l) files from $root"

mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -f "$work/tme_xcheck.vvp" "$work/compile.log" "$work/sim.log"

# Compile with Icarus, the harness around the design's top
(cd "$root" && timeout "$compile_seconds" iverilog -g2012 -DTME_XCHECK_DUT="$top" $defines -o "$work/tme_xcheck.vvp" \
  -s tme_xcheck_tb $sources) \
  > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out after $compile_seconds s"
if [ $status -ne 0 ]; then
  grep -v "constant selects in always_" "$work/compile.log" | head -30
  fail "iverilog could not compile the RTL (exit $status), log in $work/compile.log"
fi

# Accept only messages known to leave the simulation exact
# Icarus makes a process with a constant part select sensitive to the whole vector, warns that $error is not
# synthesizable, and does not check unique case at compile time.
unknown=$(grep -v -E \
  -e "sorry: constant selects in always_\* processes are not fully supported" \
  -e "warning: System task \(\\\$error\) cannot be synthesized in an always_ff process" \
  -e "vvp.tgt sorry: Case unique/unique0 qualities are ignored" \
  "$work/compile.log")
if [ -n "$unknown" ]; then
  echo "$unknown" | head -30
  fail "iverilog printed $(echo "$unknown" | wc -l) lines that this check does not know, log in $work/compile.log"
fi
echo "xcheck: compiled, $(wc -l < "$work/compile.log") known Icarus notes"

# Run the bench
echo "xcheck: simulating"
timeout "$run_seconds" vvp -n "$work/tme_xcheck.vvp" 2>&1 | tee "$work/sim.log"
status=$?
[ $status -eq 124 ] && fail "vvp timed out after $run_seconds s"
[ $status -ne 0 ] && fail "vvp exited with $status"

# Read every line of the log
# A unique case may see no match only before the first reset has been released, while the state is unknown.
released=0
failures=0
assertions=0
line_number=0
expect_scope=0
while IFS= read -r line; do
  line_number=$((line_number + 1))
  if [ $expect_scope -eq 1 ]; then
    expect_scope=0
    [[ "$line" =~ ^[[:space:]]+Time:\ [0-9]+\ +Scope: ]] && continue
  fi
  case "$line" in
    "xcheck: releasing"*)
      released=1 ;;
    "xcheck: "*) ;;
    "XCHECK PASS") ;;
    "XCHECK FAIL"*)
      failures=$((failures + 1)) ;;
    *": \$finish called at "*) ;;
    "WARNING: "*"value is unhandled for priority or unique case statement")
      expect_scope=1
      if [ $released -eq 1 ]; then
        echo "xcheck: after reset: $line"
        failures=$((failures + 1))
      fi ;;
    "ERROR: "*)
      assertions=$((assertions + 1))
      [ $assertions -le 5 ] && echo "xcheck: RTL assertion: $line"
      expect_scope=1
      failures=$((failures + 1)) ;;
    *)
      echo "xcheck: line $line_number of $work/sim.log is not understood: $line"
      failures=$((failures + 1)) ;;
  esac
done < "$work/sim.log"

[ $assertions -gt 0 ] && echo "xcheck: $assertions RTL assertions failed"
first=$(grep -m1 "^XCHECK FAIL: " "$work/sim.log")
[ -n "$first" ] && echo "xcheck: first failure: ${first#XCHECK FAIL: }"
last=$(grep -E "^XCHECK (PASS|FAIL)" "$work/sim.log" | tail -1)
[ "$last" = "XCHECK PASS" ] || fail "the bench did not finish with XCHECK PASS, log in $work/sim.log"
[ $failures -eq 0 ] || fail "$failures problems in $work/sim.log"
echo "xcheck: passed"
