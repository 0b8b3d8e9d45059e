#!/usr/bin/env bash
# Run an ECO on a routed database (the flow's ECO stage or a round of a clock raise), and run it again with every
# signal net routed anew if its incremental route stops
#
# Usage: run_round.sh SCRIPT
#
# The ECO first routes only the nets that it changed. The detailed router gives access points only to the pins of
# the nets that it routes, so when it rips up a routed net next to a changed one to clear a marker, it can stop on a
# pin of that net with none (DRT-1231: round 1 of tme_w6's raise in run repair-1, the base's ECO stage in run
# repair-2). The ECO then runs again from the same database with ECO_ROUTE_ALL=1, which removes the wires of every
# signal net but the clock nets, so that every pin gets its access points, as in the route stage and in ECO 1's
# stage. Any other failure stops at once.

set -u -o pipefail

script=${1:?usage: run_round.sh SCRIPT}
first=$(mktemp)
trap 'rm -f "$first"' EXIT

env -u ECO_ROUTE_ALL openroad -no_init -exit "$script" 2>&1 | tee "$first"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q -E "DRT-1231|detailed routing left [0-9]+ markers" "$first"; then
  echo "run_round: the incremental route of $script stopped; running the ECO again with every signal net routed"
  ECO_ROUTE_ALL=1 openroad -no_init -exit "$script"
  status=$?
fi
exit "$status"
