#!/bin/bash
# Hand-off views of the released databases against a reference build
# Usage: compare_views.sh REFERENCE_BUILD BUILD [DATABASE...]
# DATABASE is base (tme), raise (tme/raise/round2) or w6 (tme_w6), all three by default. DEF, netlists, LEF, Liberty
# and SDC must be equal byte for byte, SPEF but for its *DATE line, and GDS by scripts/gds_digest.py, which clears the
# time stamps. A missing view on either side fails.
set -uo pipefail
reference=$1
build=$2
shift 2
databases=${*:-base raise w6}
failures=0
compared=0

# Compare one view of one database
compare() {
  local database=$1 view=$2 old=$3/$2 new=$4/$2
  compared=$((compared + 1))
  if [ ! -s "$old" ] || [ ! -s "$new" ]; then
    echo "FAIL $database $view: missing or empty ($( [ -s "$old" ] || echo "$old ")$( [ -s "$new" ] || echo "$new"))"
    failures=$((failures + 1))
    return
  fi
  case $view in
    *.spef)
      if cmp -s <(grep -v '^\*DATE' "$old") <(grep -v '^\*DATE' "$new"); then
        echo "SAME $database $view but the date line"
      else
        echo "FAIL $database $view differs beyond the date line"
        failures=$((failures + 1))
      fi ;;
    *.gds)
      local old_digest new_digest
      old_digest=$(python3 scripts/gds_digest.py "$old" | cut -d' ' -f1)
      new_digest=$(python3 scripts/gds_digest.py "$new" | cut -d' ' -f1)
      if [ -n "$old_digest" ] && [ "$old_digest" = "$new_digest" ]; then
        echo "SAME $database $view without time stamps ($new_digest)"
      else
        echo "FAIL $database $view: digest ${new_digest:-none} against ${old_digest:-none}"
        failures=$((failures + 1))
      fi ;;
    *)
      if cmp -s "$old" "$new"; then
        echo "SAME $database $view"
      else
        echo "FAIL $database $view differs: $(cmp "$old" "$new" 2>&1 | head -1)"
        failures=$((failures + 1))
      fi ;;
  esac
}

echo "compare_views: $build against $reference, databases: $databases"
for database in $databases; do
  case $database in
    base) folder=tme; top=tme ;;
    raise) folder=tme/raise/round2; top=tme ;;
    w6) folder=tme_w6; top=tme_w6 ;;
    *) echo "FAIL compare_views: unknown database $database"; exit 2 ;;
  esac
  for view in final.def final.v final_slow.spef final_fast.spef final.gds views/$top.lef views/$top.v views/$top.sdc \
    views/${top}_slow.lib views/${top}_typ.lib views/${top}_fast.lib; do
    compare $database $view "$reference/$folder" "$build/$folder"
  done
done

if [ $failures -ne 0 ]; then
  echo "COMPARE VIEWS FAIL: $failures of $compared views differ or are missing"
  exit 1
fi
echo "COMPARE VIEWS PASS: $compared views equal"
