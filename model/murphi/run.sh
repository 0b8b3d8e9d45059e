#!/usr/bin/env bash
# Protocol model checks

set -u

declare -A plants=([messages]=11 [pipeline]=6)

usage() {
  echo "usage: run.sh [--plant MODEL N | --plants]"
  echo "  (none)           check the message model, and the pipeline model at 1 and 2 ways from each start"
  echo "  --plant MODEL N  plant bug N of MODEL (messages 1 to ${plants[messages]}, pipeline 1 to ${plants[pipeline]})"
  echo "                   in every run of that model, which must then fail"
  echo "  --plants         plant each bug in turn and fail unless every one is found"
}

plant_model=""
plant=0
sweep=0
case "${1:-}" in
  "") ;;
  --plant)
    plant_model="${2:-}"
    plant="${3:-}"
    [[ -n "$plant_model" && -n "${plants[$plant_model]:-}" && "$plant" =~ ^[1-9][0-9]?$ ]] \
      && (( plant <= plants[$plant_model] )) || { usage; exit 2; } ;;
  --plants) sweep=1 ;;
  *) usage; exit 2 ;;
esac

here="$(cd "$(dirname "$0")" && pwd)"
work="$(cd "$here/../.." && pwd)/build/model/murphi"
limit="${MODEL_TIME_LIMIT:-300}"
threads=4

# check tools
for tool in rumur gcc timeout sed grep; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (Debian package rumur provides rumur)"
    exit 1
  fi
done
mkdir -p "$work" || { echo "FAIL: cannot create $work"; exit 1; }

# report the last progress line of a verifier log
progress() {
  if tail -n 1 "$1" | grep -q 'liveness'; then
    echo "checking liveness"
  else
    grep 'states in the queue\.$' "$1" | tail -n 1 | sed 's/^[[:space:]]*//'
  fi
}

# check one model with constants set; returns 0 pass, 1 error found, 2 could not run
check() {
  local name=$1 model=$2
  shift 2
  local source="$work/$name.m"
  local log="$work/$name.log"

  cp "$here/$model" "$source" || return 2
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    grep -q "^  $constant: [0-9]*;" "$source" || { echo "FAIL: $model has no constant $constant"; return 2; }
    sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$source"
  done

  echo "[$name] generating verifier ($*)"
  rumur --deadlock-detection stuck --threads "$threads" --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1 \
    || { echo "FAIL: rumur could not translate $model"; cat "$work/$name.rumur.log"; return 2; }

  echo "[$name] compiling"
  gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.gcc.log" 2>&1 \
    || { echo "FAIL: gcc could not compile $name.c"; cat "$work/$name.gcc.log"; return 2; }

  echo "[$name] checking, limit $limit s, $threads threads"
  local start=$SECONDS
  timeout "$limit" "$work/$name" > "$log" 2>&1 &
  local pid=$!
  local last=$SECONDS
  while kill -0 "$pid" 2> /dev/null; do
    sleep 2
    if (( SECONDS - last >= 30 )) && kill -0 "$pid" 2> /dev/null; then
      last=$SECONDS
      echo "[$name]   $((SECONDS - start)) s: $(progress "$log")"
    fi
  done
  wait "$pid"
  local status=$?

  local summary
  summary=$(grep -E '[0-9]+ states, [0-9]+ rules fired' "$log" | sed 's/^[[:space:]]*//')
  if (( status == 124 )); then
    echo "FAIL: [$name] timed out after $limit s; $(grep 'states in the queue\.$' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')"
    return 2
  fi
  if (( status == 0 )) && grep -q 'No error found' "$log"; then
    echo "[$name] pass: $summary"
    return 0
  fi
  if grep -q 'error(s) found' "$log"; then
    if grep -q 'error trace for' "$log"; then
      echo "[$name] ERROR: $(grep -A 2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')"
    else
      echo "[$name] ERROR: $(grep 'not hit' "$log" | head -n 1 | sed 's/^[[:space:]]*//')"
    fi
    echo "[$name]   $summary; trace in $log"
    return 1
  fi
  echo "FAIL: [$name] verifier exited with status $status; see $log"
  return 2
}

# check both models, with the pipeline at 1 and 2 ways per bin
check_all() {
  local result=0
  if [[ -z "$plant_model" || "$plant_model" == messages ]]; then
    check messages tme_messages.m "PLANT=$plant" || result=1
  fi
  if [[ -z "$plant_model" || "$plant_model" == pipeline ]]; then
    for ways in 1 2; do
      check_pipeline "$ways" "$plant" || result=1
    done
  fi
  return $result
}

# check the pipeline in two runs, slot 0 relaxed and slot 0 off, to keep each run in the limit
check_pipeline() {
  local ways=$1 bug=$2 name=pipeline_${1}way
  (( bug != 0 )) && name=${name}_plant$bug
  local first second
  check "${name}_relaxed" tme_pipeline.m "PLANT=$bug" "WAYS=$ways" FIRST_START=0 LAST_START=0
  first=$?
  (( first == 1 && bug != 0 )) && return 1
  check "${name}_off" tme_pipeline.m "PLANT=$bug" "WAYS=$ways" FIRST_START=1 LAST_START=2
  second=$?
  (( first == 1 || second == 1 )) && return 1
  (( first == 2 || second == 2 )) && return 2
  return 0
}

if (( sweep == 0 )); then
  if (( plant != 0 )); then
    echo "planting bug $plant of the $plant_model model; the checks below must fail"
  fi
  if check_all; then
    echo "PASS: protocol models"
    exit 0
  fi
  echo "FAIL: protocol models"
  exit 1
fi

# plant each bug and require that some run of its model finds it
missed=0
for model in messages pipeline; do
  for (( bug = 1; bug <= plants[$model]; bug++ )); do
    echo "planting bug $bug in the $model model"
    found=0
    if [[ $model == messages ]]; then
      check "messages_plant$bug" tme_messages.m "PLANT=$bug"
      (( $? == 1 )) && found=1
    else
      for ways in 1 2; do
        check_pipeline "$ways" "$bug"
        if (( $? == 1 )); then
          found=1
          break
        fi
      done
    fi
    if (( found == 0 )); then
      echo "FAIL: planted bug $bug of the $model model was not found"
      missed=1
    fi
  done
done
if (( missed == 0 )); then
  echo "PASS: every planted bug was found"
  exit 0
fi
echo "FAIL: planted bugs missed"
exit 1
