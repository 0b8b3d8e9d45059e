#!/bin/bash
# List the hand-off views of the base and of the raised database with their sizes and SHA-256 digests
# Usage: handoff_manifest.sh BUILD_DIR OUT_FILE
# HANDOFF_TOP names the top (tme), HANDOFF_DATABASES the databases listed (base raise) and HANDOFF_RAISE_DIR the
# raised database's folder (BUILD_DIR/raise/round2).
# Fails when a view is missing or empty. The GDS files carry the time of their writing, so their digests differ
# between two builds of the same layout; the DEF, netlists, LEF, Liberty and SDC files do not.
set -euo pipefail
build=$1
out=$2
top=${HANDOFF_TOP:-tme}
base_views="final.gds final.def views/$top.lef views/${top}_slow.lib views/${top}_typ.lib views/${top}_fast.lib views/$top.v
  views/$top.sdc final_slow.spef final_fast.spef"
missing=0
rows=()
for database in ${HANDOFF_DATABASES:-base raise}; do
  if [ $database = base ]; then dir=$build; else dir=${HANDOFF_RAISE_DIR:-$build/raise/round2}; fi
  for view in $base_views; do
    file=$dir/$view
    if [ ! -s "$file" ]; then
      echo "handoff: FAIL $database view $file is missing or empty"
      missing=1
      continue
    fi
    rows+=("$(printf '%-5s %12d  %s  %s' $database "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$file")")
  done
done
if [ $missing -ne 0 ]; then
  exit 1
fi
mkdir -p "$(dirname "$out")"
{
  echo "# Hand-off views of $top, written by scripts/handoff_manifest.sh: database, bytes, SHA-256, file"
  printf '%s\n' "${rows[@]}"
} > "$out"
echo "handoff: ${#rows[@]} views listed in $out"
