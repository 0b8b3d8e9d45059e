#!/bin/bash
# Supply check on bad Liberty views
# Usage: top_read_bad_supply.sh CASE VIEWS TOP DATABASE OUT
set -uo pipefail
case=$1
views=$2
top=$3
database=$4
out=$5
rm -rf "$out"
mkdir -p "$out"

# Count the opening less the closing braces of a line
depth_function='function depth(line) { return gsub(/\{/, "{", line) - gsub(/\}/, "}", line) }'

# Copy the views for an edit
copy_views() {
  mkdir -p "$out/views"
  cp "$views/$top.lef" "$views/$top.v" "$views"/${top}_*.lib "$out/views/" || exit 1
}

# Make sure that an edit changed the view
changed() {
  if cmp -s "$1" "$2"; then
    echo "top_read_bad_supply: FAILED, the $case edit left $2 as it was"
    exit 1
  fi
}

# Expect views without supply pins to fail at every corner
expect_unsupplied() {
  expected=()
  for corner in slow typ fast; do
    expected+=("^FAIL liberty $corner supply VDD: a signal pin of direction input and no pg_pin, LEF USE POWER$"
      "^FAIL liberty $corner supply VSS: a signal pin of direction input and no pg_pin, LEF USE GROUND$"
      "^FAIL liberty $corner supply related pins: .* without related_power_pin VDD: .* without related_ground_pin VSS: ")
  done
}

case $case in
  given)
    expect_unsupplied
    ;;
  stripped)
    copy_views
    echo "top_read_bad_supply: turning the pg_pin groups into input pins and removing the voltage maps and related pins"
    for corner in slow typ fast; do
      awk "$depth_function"'
        skip { level += depth($0); if (level <= 0) skip = 0; next }
        /^[ \t]*voltage_map[ \t]*\(/ { next }
        /pg_pin[ \t]*\(/ {
          match($0, /pg_pin[ \t]*\([ \t]*"?[A-Za-z_0-9]+/)
          name = substr($0, RSTART, RLENGTH)
          sub(/.*[("]/, "", name)
          indent = $0
          sub(/[^ \t].*/, "", indent)
          printf "%spin(\"%s\") {\n%s  direction : input;\n%s  capacitance : 0.0000;\n%s}\n", indent, name, indent, indent, indent
          level = depth($0)
          skip = level > 0
          next
        }
        gsub(/related_(power|ground)_pin[ \t]*:[^;]*;[ \t]*/, "") && /^[ \t]*$/ { next }
        { print }
      ' "$views/${top}_$corner.lib" > "$out/views/${top}_$corner.lib"
      changed "$views/${top}_$corner.lib" "$out/views/${top}_$corner.lib"
    done
    expect_unsupplied
    ;;
  no_pg_pin)
    copy_views
    echo "top_read_bad_supply: removing the pg_pin groups of the slow view"
    awk "$depth_function"'
      skip { level += depth($0); if (level <= 0) skip = 0; next }
      /pg_pin[ \t]*\(/ { level = depth($0); skip = level > 0; next }
      { print }
    ' "$views/${top}_slow.lib" > "$out/views/${top}_slow.lib"
    changed "$views/${top}_slow.lib" "$out/views/${top}_slow.lib"
    expected=("^FAIL liberty slow supply VDD: absent, LEF USE POWER$" "^FAIL liberty slow supply VSS: absent, LEF USE GROUND$")
    ;;
  voltage_map)
    copy_views
    echo "top_read_bad_supply: mapping VDD to 0.70 V in the slow view"
    sed -E 's/voltage_map[ \t]*\([ \t]*"?VDD"?[ \t]*,[ \t]*[0-9.]+[ \t]*\)/voltage_map (VDD, 0.70)/' \
      "$views/${top}_slow.lib" > "$out/views/${top}_slow.lib"
    changed "$views/${top}_slow.lib" "$out/views/${top}_slow.lib"
    expected=("^FAIL liberty slow supply VDD: pg_pin of type primary_power on voltage VDD of 0.70 V against 0.63 V, ")
    ;;
  bus_bit)
    copy_views
    echo "top_read_bad_supply: removing the related_power_pin of hdr_data[5] in the slow view"
    awk "$depth_function"'
      /pin[ \t]*\([ \t]*"?hdr_data\[5\]"?[ \t]*\)/ { inside = 1; level = 0 }
      inside {
        level += depth($0)
        if (level <= 0) inside = 0
        if (sub(/related_power_pin[ \t]*:[^;]*;[ \t]*/, "") && $0 ~ /^[ \t]*$/) next
      }
      { print }
    ' "$views/${top}_slow.lib" > "$out/views/${top}_slow.lib"
    changed "$views/${top}_slow.lib" "$out/views/${top}_slow.lib"
    expected=("^FAIL liberty slow supply related pins: [0-9]+ signal pins and buses, 1 without related_power_pin VDD: hdr_data\[5\]$")
    ;;
  *)
    echo "top_read_bad_supply: unknown case $case"
    exit 1
    ;;
esac

# Run the pin and supply check, which must fail
if [ "$case" != given ]; then
  views=$out/views
fi
echo "top_read_bad_supply: $case, checking $views, log in $out/pins.log"
TOP_READ_VIEWS=$views TOP_READ_TOP=$top TOP_READ_DATABASE=$database TOP_READ_OUT=$out \
  timeout 600 openroad -no_init -exit -threads 1 scripts/top_read.tcl > "$out/pins.log" 2>&1
status=$?
grep "^FAIL" "$out/pins.log"
if [ $status -eq 0 ]; then
  echo "top_read_bad_supply: FAILED, the supply check passed the $case views"
  exit 1
fi

# Match every failure against the expected lines
failures=0
for pattern in "${expected[@]}"; do
  if ! grep -q -E "$pattern" "$out/pins.log"; then
    echo "top_read_bad_supply: FAILED, no line matches $pattern"
    failures=$((failures + 1))
  fi
done
while read -r line; do
  matched=0
  for pattern in "${expected[@]}"; do
    if grep -q -E "$pattern" <<< "$line"; then
      matched=1
    fi
  done
  if [ $matched -eq 0 ]; then
    echo "top_read_bad_supply: FAILED, unexpected $line"
    failures=$((failures + 1))
  fi
done < <(grep "^FAIL" "$out/pins.log")
if ! grep -q "^top_read: [0-9]* checks failed" "$out/pins.log"; then
  echo "top_read_bad_supply: FAILED, the check stopped before its end: $(tail -1 "$out/pins.log")"
  failures=$((failures + 1))
fi
if [ $failures -ne 0 ]; then
  exit 1
fi
echo "top_read_bad_supply: passed, the check failed on the $case views by name"
