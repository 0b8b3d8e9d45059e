#!/bin/bash
# Top-level read of a hand-off database
# Usage: top_read.sh VIEWS TOP PERIOD_PS [DATABASE]
# TOP_READ_ARRIVALS names the views whose comments give the reference arrivals, VIEWS by default.
set -uo pipefail
views=$1
top=$2
period=$3
database=${4:-$(dirname "$views")}
limits=${TOP_READ_LIMITS:-signoff/$top.limits.toml}
out=${TOP_READ_DIR:-build/checks/top_read/$top}
tolerance=5
mkdir -p "$out"
export TOP_READ_VIEWS=$views TOP_READ_TOP=$top TOP_READ_DATABASE=$database TOP_READ_OUT=$out
export TOP_READ_ARRIVALS=${TOP_READ_ARRIVALS:-$views}
failures=0

# Pins, supplies and placement in the top
echo "top_read: $views, top $top, core_clk $period ps, log in $out/pins.log"
timeout 600 openroad -no_init -exit -threads 1 scripts/top_read.tcl > "$out/pins.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|top_read:)" "$out/pins.log"
if [ $status -ne 0 ]; then
  failures=$((failures + 1))
  grep -q "^top_read: wrote" "$out/pins.log" || { tail -5 "$out/pins.log"; echo "FAIL top_read: no top netlist"; exit 1; }
fi

# Read each corner's Liberty view in OpenSTA and Yosys
bash scripts/liberty_read.sh "$out/liberty_read" "$views/${top}_slow.lib" "$views/${top}_typ.lib" "$views/${top}_fast.lib" \
  || failures=$((failures + 1))

# Check the SDC's periods and port budgets against the limits' shares
python3 - "$views/$top.sdc" "$limits" "$period" <<'EOF' || failures=$((failures + 1))
import fnmatch, re, sys, tomllib
sdc, limits, period = sys.argv[1], tomllib.load(open(sys.argv[2], "rb")), float(sys.argv[3])
text = open(sdc).read()
periods = {name: float(value) for name, value in re.findall(r"create_clock -name (\S+) -period (\S+)", text)}
ok = abs(periods.get("core_clk", 0) - period) < 0.01
print(f"{'PASS' if ok else 'FAIL'} sdc period: core_clk {periods.get('core_clk')} ps, host_clk {periods.get('host_clk')} ps, expected core_clk {period:g}")
entries = [entry for entry in limits["timing"]["port"] if "func" in entry.get("modes", ["func"]) and "input_pct" in entry]
wrong = []
checked = 0
for kind, value, clock, port in re.findall(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(\S+)\}\]", text):
    names = lambda entry: entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    entry = next(entry for entry in entries if any(fnmatch.fnmatchcase(port, name) for name in names(entry)))
    share = entry[f"{kind}_pct"][1] / 100
    checked += 1
    if abs(float(value) - share * periods[clock]) > 0.05:
        wrong.append(f"{port} {value} against {share * periods[clock]:.1f}")
print(f"{'PASS' if checked and not wrong else 'FAIL'} sdc budgets: {checked} maximum port delays, {len(wrong)} off their share"
      + (": " + ", ".join(wrong[:4]) if wrong else ""))
sys.exit(0 if ok and checked and not wrong else 1)
EOF

# Time the ports at each corner, on the Liberty view at the top and on the block, one session at a time
: > "$out/slack.txt"
for corner in slow typ fast; do
  tag=$(case $corner in slow) echo SS;; typ) echo TT;; fast) echo FF;; esac)
  for side in top block; do
    log=$out/timing_${side}_$corner.log
    echo "top_read: timing $side at $tag, log in $log"
    TOP_READ_CORNER=$corner TOP_READ_SIDE=$side timeout 900 sta -no_init -no_splash -exit -threads 1 \
      scripts/top_read_timing.tcl > "$log" 2>&1
    if [ $? -ne 0 ] || ! grep -q "^slack $side $tag reset hold" "$log"; then
      grep -E "Error|error" "$log" | head -5
      echo "FAIL timing $side $tag: sta did not finish"
      failures=$((failures + 1))
    fi
    grep "^slack " "$log" >> "$out/slack.txt"
  done
done

# Compare the top with the block interface by interface
# The top may be at most 5 ps more optimistic than the block. More pessimism than 5 ps is listed for its cause to be
# named, and more than 25 ps is listed as open, since it costs the neighbours budget.
awk -v tolerance=$tolerance -v open_limit=25 '
  $1 == "slack" { key = $3 " " $4 " " $5; slack[$2, key] = $6; if (!(key in seen)) { seen[key] = 1; order[++count] = key } }
  END {
    printf "%-4s %-6s %-6s %10s %10s %10s\n", "corner", "iface", "check", "top ps", "block ps", "diff ps"
    for (i = 1; i <= count; i++) {
      split(order[i], part, " ")
      top = slack["top", order[i]]; block = slack["block", order[i]]
      if (top == "none" && block == "none") { printf "%-6s %-6s %-6s %10s %10s %10s\n", part[1], part[2], part[3], "none", "none", "-"; continue }
      if (top == "" || block == "" || top == "none" || block == "none") {
        printf "%-6s %-6s %-6s %10s %10s %10s\n", part[1], part[2], part[3], top, block, "?"; missing++; continue
      }
      difference = top - block
      printf "%-6s %-6s %-6s %10.1f %10.1f %+10.1f\n", part[1], part[2], part[3], top, block, difference
      if (top < 0) negative[part[1]] = negative[part[1]] " " part[2] "/" part[3]
      if (difference > tolerance) apart[part[1]] = apart[part[1]] " " part[2] "/" part[3]
      if (difference < -open_limit) opened[part[1]] = opened[part[1]] " " part[2] "/" part[3]
      else if (difference < -tolerance) pessimistic[part[1]] = pessimistic[part[1]] " " part[2] "/" part[3]
      corners[part[1]] = 1
    }
    split("SS TT FF", tags, " ")
    for (t = 1; t <= 3; t++) {
      corner = tags[t]
      if (!(corner in corners)) continue
      print (negative[corner] == "" ? "PASS" : "FAIL") " top slack " corner ": " (negative[corner] == "" ? "no negative slack" : "negative on" negative[corner])
      print (apart[corner] == "" ? "PASS" : "FAIL") " top against block " corner ": " (apart[corner] == "" ? "no interface more than " tolerance " ps optimistic" : "more than " tolerance " ps optimistic on" apart[corner])
      if (pessimistic[corner] != "") print "NOTE top against block " corner ": " tolerance " to " open_limit " ps pessimistic on" pessimistic[corner]
      if (opened[corner] != "") print "OPEN top against block " corner ": more than " open_limit " ps pessimistic on" opened[corner]
      failed += (negative[corner] != "") + (apart[corner] != "")
    }
    if (missing) print "FAIL top against block: " missing " interfaces timed on one side only"
    exit (failed + missing > 0)
  }' "$out/slack.txt" || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
  echo "TOP READ FAIL: $top from $views, $failures groups of checks failed"
  exit 1
fi
echo "TOP READ PASS: $top from $views"
