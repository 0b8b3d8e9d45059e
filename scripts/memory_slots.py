#!/usr/bin/env python3
"""Memory slots of the build folder

Usage: memory_slots.py SLOTS -- COMMAND [ARGUMENT...]
"""

import fcntl
import os
import signal
import subprocess
import sys
import time

TOTAL = 5


def say(message):
    line = f"memory_slots: {time.strftime('%H:%M:%S')} {message}"
    print(line, file=sys.stderr, flush=True)
    with open(os.path.join(folder, "log"), "a") as log:
        log.write(f"{line}\n")


def usage(problem):
    print(f"memory_slots: {problem}", file=sys.stderr)
    print(f"usage: memory_slots.py SLOTS -- COMMAND [ARGUMENT...], with SLOTS from 1 to {TOTAL}", file=sys.stderr)
    sys.exit(2)


# Read the arguments
arguments = sys.argv[1:]
if len(arguments) < 3 or arguments[1] != "--":
    usage("expected SLOTS, then --, then a command")
try:
    wanted = int(arguments[0])
except ValueError:
    usage(f"SLOTS must be a whole number, not '{arguments[0]}'")
if not 1 <= wanted <= TOTAL:
    usage(f"SLOTS must lie between 1 and {TOTAL}, not {wanted}")
command = arguments[2:]
folder = os.environ.get("MEMORY_SLOTS_DIR", "build/slots")
retry = float(os.environ.get("MEMORY_SLOTS_RETRY_S", "20"))
os.makedirs(folder, exist_ok=True)
name = " ".join(command)
if len(name) > 100:
    name = name[:97] + "..."

# Stop cleanly on a signal while waiting, and pass it on once the command runs
child = None


def forward(number, frame):
    if child is None:
        sys.exit(128 + number)
    child.send_signal(number)


for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
    signal.signal(number, forward)

# Take the slots together under the mutex, or none of them
# A process that holds some slots while it waits for more could block another one that holds the rest.
held = []
started = time.time()
waiting = False
while True:
    with open(os.path.join(folder, "mutex"), "w") as mutex:
        fcntl.flock(mutex, fcntl.LOCK_EX)
        busy = []
        for index in range(TOTAL):
            slot = open(os.path.join(folder, f"slot{index}"), "a+")
            try:
                fcntl.flock(slot, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                slot.seek(0)
                busy.append(slot.read().strip() or "unknown")
                slot.close()
                continue
            held.append(slot)
            if len(held) == wanted:
                break
        if len(held) == wanted:
            for slot in held:
                slot.seek(0)
                slot.truncate()
                slot.write(f"pid {os.getpid()}: {name}\n")
                slot.flush()
            break
        for slot in held:
            slot.close()
        held = []
    if not waiting:
        say(f"waiting for {wanted} of {TOTAL} slots, held by: " + "; ".join(sorted(set(busy))) + f" ({name})")
        waiting = True
    time.sleep(retry)

# Run the command with the slots held, and return its exit status
say(f"starting with {wanted} of {TOTAL} slots after {time.time() - started:.0f} s: {name}")
try:
    child = subprocess.Popen(command)
except OSError as error:
    say(f"cannot run {command[0]}: {error.strerror}")
    sys.exit(127)
status = child.wait()
if status < 0:
    status = 128 - status
say(f"finished with exit status {status} after {time.time() - started:.0f} s: {name}")
sys.exit(status)
