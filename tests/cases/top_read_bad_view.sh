#!/bin/bash
# Bad Liberty view for the top-level read
# Usage: top_read_bad_view.sh VIEWS TOP COPY
set -euo pipefail
views=$1
top=$2
copy=$3
rm -rf "$copy"
mkdir -p "$copy"
cp "$views"/$top.lef "$views"/$top.v "$views"/$top.sdc "$views"/${top}_*.lib "$copy"/

# Rename hdr_valid and remove scan_en in the slow view
echo "top_read_bad_view: renaming hdr_valid to hdr_vld and removing scan_en in $copy/${top}_slow.lib"
awk '
  /pin\("scan_en"\)/ { skip = 1 }
  skip { if ($0 ~ /^    }/) skip = 0; next }
  { sub(/pin\("hdr_valid"\)/, "pin(\"hdr_vld\")"); print }
' "$views/${top}_slow.lib" > "$copy/${top}_slow.lib"
