#!/bin/bash
# Clean read of Liberty views
# Usage: liberty_read.sh LOGS LIBERTY...
set -uo pipefail
logs=$1
shift
mkdir -p "$logs"
failures=0
echo "liberty_read: $# views in OpenSTA and Yosys, logs in $logs"

# Print one verdict and count a failure
verdict() {
  echo "$1 liberty read $2: $3"
  [ "$1" = PASS ] || failures=$((failures + 1))
}

# Name the first warning or error of a log, else its first line that is not expected
offending() {
  local log=$1 expected=$2
  grep -m 1 -E '^(\[?WARNING|\[?ERROR|Warning|Warnings|Error|ERROR)\b' "$log" \
    || grep -v -E "$expected" "$log" | grep -m 1 -v '^\s*$'
}

for liberty in "$@"; do
  name=$(basename "$liberty" .lib)
  if [ ! -s "$liberty" ]; then
    verdict FAIL "$name sta" "$liberty is missing or empty"
    verdict FAIL "$name yosys" "$liberty is missing or empty"
    continue
  fi

  # Read in OpenSTA, which prints nothing but the cell count on a clean read
  log=$logs/${name}_sta.log
  expected='^liberty_read: [1-9][0-9]* cells$'
  if ! command -v sta > /dev/null; then
    verdict FAIL "$name sta" "sta is not installed"
  else
    printf 'read_liberty {%s}\nputs "liberty_read: [llength [get_lib_cells */*]] cells"\n' "$liberty" > "$logs/${name}_sta.tcl"
    timeout 300 sta -no_init -no_splash -exit -threads 1 "$logs/${name}_sta.tcl" > "$log" 2>&1
    status=$?
    line=$(offending "$log" "$expected")
    if [ $status -eq 124 ]; then
      verdict FAIL "$name sta" "timed out after 300 s"
    elif [ $status -ne 0 ]; then
      verdict FAIL "$name sta" "exit status $status, ${line:-$(tail -1 "$log")}"
    elif [ -n "$line" ]; then
      verdict FAIL "$name sta" "$line"
    elif ! grep -q -E "$expected" "$log"; then
      verdict FAIL "$name sta" "no cell read"
    else
      verdict PASS "$name sta" "cell count $(grep -o -E '[0-9]+' "$log"), no warning"
    fi
  fi

  # Read in Yosys
  log=$logs/${name}_yosys.log
  if ! command -v yosys > /dev/null; then
    verdict FAIL "$name yosys" "yosys is not installed"
    continue
  fi
  timeout 300 yosys -p "read_liberty -lib $liberty" > "$log" 2>&1
  status=$?
  line=$(grep -m 1 -E '^(Warning|Warnings|ERROR|Error)\b' "$log")
  if [ $status -eq 124 ]; then
    verdict FAIL "$name yosys" "timed out after 300 s"
  elif [ $status -ne 0 ]; then
    verdict FAIL "$name yosys" "exit status $status, ${line:-$(tail -1 "$log")}"
  elif [ -n "$line" ]; then
    verdict FAIL "$name yosys" "$line"
  elif ! grep -q -E '^Imported [1-9][0-9]* cell types' "$log" || ! grep -q '^End of script' "$log"; then
    verdict FAIL "$name yosys" "no cell read"
  else
    verdict PASS "$name yosys" "cell count $(grep -o -E '^Imported [0-9]+' "$log" | grep -o -E '[0-9]+'), no warning"
  fi
done

if [ $failures -ne 0 ]; then
  echo "liberty_read: $failures reads failed"
  exit 1
fi
echo "liberty_read: every view read cleanly"
