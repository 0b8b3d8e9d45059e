#!/bin/bash
# List the hand-off views of each database with their sizes and SHA-256 digests
# Usage: handoff_manifest.sh BUILD_DIR OUT_FILE
# HANDOFF_TOP names the top (tme), HANDOFF_DATABASES the databases listed (base raise by default, and eco1 and
# raise_eco1 for the ECO databases in the eco1 folder of each) and HANDOFF_RAISE_DIR the raised database's folder
# (BUILD_DIR/raise/round2). The ECO databases list their spare groups (spares.txt) with the views.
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
raise_dir=${HANDOFF_RAISE_DIR:-$build/raise/round2}
for database in ${HANDOFF_DATABASES:-base raise}; do
  views=$base_views
  case $database in
    base) dir=$build ;;
    raise) dir=$raise_dir ;;
    eco1) dir=$build/eco1; views="$base_views spares.txt" ;;
    raise_eco1) dir=$raise_dir/eco1; views="$base_views spares.txt" ;;
    *) echo "handoff: FAIL unknown database $database"; exit 1 ;;
  esac
  for view in $views; do
    file=$dir/$view
    if [ ! -s "$file" ]; then
      echo "handoff: FAIL $database view $file is missing or empty"
      missing=1
      continue
    fi
    rows+=("$(printf '%-10s %12d  %s  %s' $database "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$file")")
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
