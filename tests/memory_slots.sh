#!/bin/bash
# Memory slots with stand-in commands
# Usage: memory_slots.sh WORK
set -uo pipefail
work=$1
rm -rf "$work"
mkdir -p "$work"
export MEMORY_SLOTS_DIR=$work/slots MEMORY_SLOTS_RETRY_S=1
failures=0

# Run a stand-in that records its start and end: NAME SLOTS SECONDS
stand_in() {
  python3 scripts/memory_slots.py "$2" -- sh -c "echo \$(date +%s.%N) start $1 $2 >> $work/events; sleep $3; \
    echo \$(date +%s.%N) end $1 $2 >> $work/events" > "$work/$1.log" 2>&1
}

# Start two sign-offs, then a third one and two rounds while both sign-offs hold their slots
echo "memory_slots: two sign-offs of 4 and 8 s, then a third of 2 s and two rounds of 3 s"
stand_in signoff_a 2 4 &
stand_in signoff_b 2 8 &
sleep 0.5
stand_in signoff_c 2 2 &
sleep 0.2
stand_in round_a 3 3 &
sleep 0.2
stand_in round_b 3 3 &
wait
cat "$MEMORY_SLOTS_DIR/log"

# Replay the events: at most 5 slots, never two rounds, never a round beside two sign-offs, never three sign-offs
python3 - "$work/events" <<'END' || failures=$((failures + 1))
import sys
events = sorted((float(time), kind, name, int(slots)) for time, kind, name, slots in (line.split() for line in open(sys.argv[1])))
running = {}
bad = []
for time, kind, name, slots in events:
    if kind == "end":
        del running[name]
        continue
    running[name] = slots
    rounds = [other for other, held in running.items() if held == 3]
    signoffs = [other for other, held in running.items() if held == 2]
    if sum(running.values()) > 5 or len(rounds) > 1 or (rounds and len(signoffs) > 1) or len(signoffs) > 2:
        bad.append(f"{name} started beside {', '.join(sorted(running))}")
start = {name: time for time, kind, name, slots in events if kind == "start"}
print(f"memory_slots: {len(start)} stand-ins ran, starting at " +
      ", ".join(f"{name} {start[name] - min(start.values()):.1f} s" for name in sorted(start, key=start.get)))
if len(start) != 5 or bad:
    print("FAIL memory_slots: " + ("; ".join(bad) if bad else f"{len(start)} of 5 stand-ins ran"))
    sys.exit(1)
print("PASS memory_slots: no round beside another round or beside two sign-offs, at most two sign-offs together")
END
for name in signoff_c round_a round_b; do
  grep -q "waiting for [23] of 5 slots" "$work/$name.log" \
    || { echo "FAIL memory_slots: $name did not wait"; failures=$((failures + 1)); }
done

# Pass the command's exit status on
python3 scripts/memory_slots.py 1 -- sh -c 'exit 3' 2> /dev/null
status=$?
echo "memory_slots: a command that exits with 3 gives $status"
[ $status -eq 3 ] || failures=$((failures + 1))

# Refuse a wrong use
for arguments in "6 -- true" "0 -- true" "two -- true" "2 true" "2 --"; do
  if python3 scripts/memory_slots.py $arguments 2> "$work/wrong.log"; then
    echo "FAIL memory_slots: 'memory_slots.py $arguments' ran"
    failures=$((failures + 1))
  else
    echo "memory_slots: 'memory_slots.py $arguments' refused: $(head -1 "$work/wrong.log")"
  fi
done

if [ $failures -ne 0 ]; then
  echo "MEMORY SLOTS FAIL: $failures failures"
  exit 1
fi
echo "MEMORY SLOTS PASS"
