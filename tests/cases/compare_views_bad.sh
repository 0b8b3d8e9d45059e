#!/bin/bash
# Bad inputs for the view comparison
# Usage: compare_views_bad.sh REFERENCE_BUILD WORK
# Lays out the base of REFERENCE_BUILD by links in WORK, with one line added to the slow Liberty view and the typical
# one removed. The comparison must fail and name both.
set -euo pipefail
reference=$1
work=$2
rm -rf "$work"
mkdir -p "$work/tme/views"
for view in final.def final.v final_slow.spef final_fast.spef final.gds; do
  ln -s "$(realpath "$reference/tme/$view")" "$work/tme/$view"
done
for view in tme.lef tme.v tme.sdc tme_fast.lib; do
  ln -s "$(realpath "$reference/tme/views/$view")" "$work/tme/views/$view"
done
{ cat "$reference/tme/views/tme_slow.lib"; echo "/* changed */"; } > "$work/tme/views/tme_slow.lib"

echo "compare_views-bad: comparing a base with a changed slow view and no typical view, which must fail"
if bash scripts/compare_views.sh "$reference" "$work" base > "$work/compare.log" 2>&1; then
  cat "$work/compare.log"
  echo "compare_views-bad: FAILED, the comparison passed bad views"
  exit 1
fi
grep -E "^(FAIL|COMPARE)" "$work/compare.log"
grep -q "^FAIL base views/tme_slow.lib differs" "$work/compare.log" \
  && grep -q "^FAIL base views/tme_typ.lib: missing" "$work/compare.log" \
  && grep -q "^SAME base final.gds without time stamps" "$work/compare.log" \
  || { echo "compare_views-bad: FAILED, the comparison did not name both bad views"; exit 1; }
echo "compare_views-bad: passed, the changed and the missing view failed by name"
