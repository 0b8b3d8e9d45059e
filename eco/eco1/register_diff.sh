#!/bin/bash
# Register difference between two netlists

set -uo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 GOLD_NETLIST GATE_NETLIST EXPECTED_LIST WORK_DIR"
  exit 2
fi
gold=$1
gate=$2
expected=$3
work=$4

# Check the inputs and tools
for file in "$gold" "$gate" "$expected"; do
  if [ ! -r "$file" ]; then
    echo "REGISTER DIFF FAIL: cannot read $file"
    exit 1
  fi
done
for tool in yosys yosys-abc; do
  if ! command -v $tool > /dev/null; then
    echo "REGISTER DIFF FAIL: $tool not found"
    exit 1
  fi
done
if [ -z "${FLOW_HOME:-}" ]; then
  echo "REGISTER DIFF FAIL: FLOW_HOME is not set"
  exit 1
fi

# Run the proof
mkdir -p "$work"
rm -f "$work"/cone_* "$work"/sweep_status.txt "$work"/diff.log
echo "register_diff: gold $gold, gate $gate, expected list $expected, work in $work"
DIFF_GOLD=$gold DIFF_GATE=$gate DIFF_EXPECTED=$expected DIFF_WORK=$work \
  timeout 1800 yosys -q -l "$work/yosys.log" -c "$(dirname "$0")/register_diff.tcl" | tee "$work/diff.log"
status=${PIPESTATUS[0]}

# Fail a run that ended without a verdict
verdict=$(tail -n 1 "$work/diff.log")
case "$verdict" in
  "REGISTER DIFF PASS:"*)
    [ "$status" -eq 0 ] && exit 0
    echo "REGISTER DIFF FAIL: yosys exited with status $status after a pass line, see $work/yosys.log"
    ;;
  "REGISTER DIFF FAIL:"*)
    ;;
  *)
    echo "REGISTER DIFF FAIL: yosys exited with status $status without a verdict, see $work/yosys.log"
    ;;
esac
exit 1
