#!/usr/bin/env bash
# Placement gate of tme_w6: placed slack at the slow corner must be at least 0 ps before the clock tree and routing
# Usage: place_gate.sh PLACE_LOG

set -u -o pipefail
log=${1:?usage: place_gate.sh PLACE_LOG}

fail() {
  echo "PLACE GATE FAIL: $*"
  exit 1
}

[ -s "$log" ] || fail "$log is missing or empty"

# Take the last report of the stage, after setup repair and legalization
slack=$(grep -E '^worst slack max ' "$log" | tail -1 | awk '{print $4}')
tns=$(grep -E '^tns max ' "$log" | tail -1 | awk '{print $3}')
[ -n "$slack" ] || fail "no 'worst slack max' line in $log"
[ -n "$tns" ] || fail "no 'tns max' line in $log"
echo "$slack" | grep -Eq '^-?[0-9]+(\.[0-9]+)?(e[-+]?[0-9]+)?$' || fail "cannot read the slack '$slack'"

echo "place_gate: worst setup slack $slack ps, total negative slack $tns ps at the slow corner"
if awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
  fail "worst setup slack $slack ps is below 0 ps"
fi
echo "place_gate: passed"
