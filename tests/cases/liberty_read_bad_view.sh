#!/bin/bash
# Bad Liberty views for the clean read
# Usage: liberty_read_bad_view.sh VIEWS TOP COPY
set -uo pipefail
views=$1
top=$2
copy=$3
source=$views/${top}_slow.lib
rm -rf "$copy"
mkdir -p "$copy"
[ -s "$source" ] || { echo "liberty_read_bad_view: $source is missing"; exit 1; }

# Write one edit of the slow view and make sure that it changed
edit() {
  local name=$1 script=$2
  awk "$script" "$source" > "$copy/${top}_$name.lib" || exit 1
  if cmp -s "$source" "$copy/${top}_$name.lib"; then
    echo "liberty_read_bad_view: FAILED, the $name edit left the view as it was"
    exit 1
  fi
  echo "liberty_read_bad_view: wrote $copy/${top}_$name.lib"
}

# Give the first bus an undefined type
edit bus_type '!done && sub(/bus_type[ \t]*:[^;]*;/, "bus_type : undefined_type;") { done = 1 } { print }'

# Time the first arc from an undefined pin
edit related_pin '!done && sub(/related_pin[ \t]*:[ \t]*"[^"]*"/, "related_pin : \"undefined_clock\"") { done = 1 } { print }'

# Remove the direction of the first pin
edit direction '!done && /^[ \t]*direction[ \t]*:/ { done = 1; next } { print }'
