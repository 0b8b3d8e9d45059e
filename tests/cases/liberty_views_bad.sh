#!/bin/bash
# Nominal view that the liberty step must refuse
# Usage: liberty_views_bad.sh NOMINAL_DIR TOP OUT
set -euo pipefail
nominal=$1
top=$2
out=$3
mkdir -p "$out"

# Move one setup constraint of hdr_data[107] by 1 ps
python3 - "$nominal/${top}_slow.lib" "$out/${top}_slow.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("hdr_data[107]")')
match = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)').search(text, start)
value = float(match.group(1))
text = text[:match.start(1)] + f"{value + 1:.5f}" + text[match.end(1):]
open(sys.argv[2], "w").write(text)
print(f"liberty_views_bad: hdr_data[107] setup rise {value:.5f} -> {value + 1:.5f} ps in {sys.argv[2]}")
PYTHON

# Require the step to fail on that constraint by name
echo "liberty_views_bad: running the liberty step on it, log in $out/write.log"
if python3 scripts/liberty_views.py "$out/${top}_slow.lib" "$nominal/${top}_slow.figures" "$out/corrected.lib" \
  --summary "$out/summary.txt" > "$out/write.log" 2>&1; then
  echo "liberty_views_bad: FAILED, the step accepted the changed view"
  exit 1
fi
grep "^FAIL" "$out/write.log"
grep -q "^FAIL nominal margins: .*1 differ: hdr_data\[107\] setup rise" "$out/write.log" \
  || { echo "liberty_views_bad: FAILED, the step failed for another reason"; exit 1; }
echo "liberty_views_bad: passed, the step refused a view whose constraint differs from the timed margin"
