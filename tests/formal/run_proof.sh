#!/usr/bin/env bash
# Strict gate write-back proof

set -u -o pipefail

root=${1:-.}
work=${2:-build/checks/proof}
task_seconds=${PROOF_SECONDS:-3600}

fail() {
  echo "PROOF FAIL: $*"
  exit 1
}

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$root/tests/formal/strict_writeback_proof.sby" ] || fail "$root/tests/formal/strict_writeback_proof.sby is missing"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
root=$(cd "$root" && pwd)

# Take the harness's WAYS from PROOF_WAYS, which the .sby file reads
ways=${PROOF_WAYS:-}
if [ -n "$ways" ]; then
  [[ "$ways" =~ ^[1-9][0-9]*$ ]] || fail "PROOF_WAYS '$ways' is not a number of ways"
  echo "proof: harness at WAYS = $ways"
fi

# Run one task of the proof and print its result
run_task() {
  local task=$1
  echo "proof: running task $task, log in $work/$task.log"
  rm -rf "$work/$task"
  (cd "$root/tests/formal" && timeout "$task_seconds" sby -f strict_writeback_proof.sby "$task" -d "$work/$task") \
    > "$work/$task.log" 2>&1
  status=$?
  [ "$status" -eq 124 ] && fail "task $task did not finish in $task_seconds s"
  grep -E "engine_0: (Proved output|Output .* was asserted)" "$work/$task.log" | sed 's/^.*engine_0: /proof: /'
  grep -E "summary: +failed assertion" "$work/$task.log" | sed 's/^.*summary: */proof: /'
  result=$(grep -o "DONE ([A-Z]*" "$work/$task.log" | tail -1 | cut -c7-)
  [ -n "$result" ] || fail "task $task ended without a result (exit status $status)"
  if [ -n "$ways" ]; then
    grep -q -e "-G WAYS=$ways " "$work/$task/config.sby" || fail "task $task did not read the RTL at WAYS = $ways"
  fi
}

# Judge each task
for task in ${PROOF_TASKS:-prove reach}; do
  run_task "$task"
  case "$task" in
    prove)
      [ "$result" = PASS ] || fail "task prove returned $result"
      proved=$(grep -c "engine_0: Proved output" "$work/prove.log")
      [ "$proved" -eq 6 ] || fail "task prove reported $proved proved assertions, not 6"
      echo "proof: prove: the six assertions hold in every reachable state";;
    reach)
      [ "$result" = FAIL ] || fail "task reach returned $result, so no waiting write-back was reached"
      frame=$(sed -n 's/^.*Output 0 of miter .* was asserted in frame \([0-9]*\)\..*$/\1/p' "$work/reach.log")
      [ -n "$frame" ] || fail "task reach failed without reaching its one assertion"
      echo "proof: reach: a write-back waits for an issue slot in solver step $frame";;
    bmc)
      [ "$result" = PASS ] || fail "task bmc returned $result"
      echo "proof: bmc: no assertion fails within the bound";;
    *)
      fail "unknown task $task";;
  esac
done

echo "PROOF PASS"
