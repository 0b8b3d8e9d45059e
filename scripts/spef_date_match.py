#!/usr/bin/env python3
# SPEF comparison by digest across builds

import hashlib
import re
import sys
from multiprocessing import Pool

USAGE = ("usage: spef_date_match.py SPEF SHA256 'Saturday December 26, 2026' HH:MM HH:MM [WORKERS]\n"
         "Finds the *DATE line, within the given minutes of that day, that gives SPEF the digest of a manifest.")

if len(sys.argv) not in (6, 7):
    raise SystemExit(USAGE)
path, digest, day, first, last = sys.argv[1:6]
workers = int(sys.argv[6]) if len(sys.argv) == 7 else 4
if not re.fullmatch(r"[0-9a-f]{64}", digest):
    raise SystemExit(f"spef_date_match: '{digest}' is not a SHA-256 digest")

# Split the file around its date line
data = open(path, "rb").read()
date_line = re.search(rb'\*DATE "[^"\n]*"\n', data[:1000])
if not date_line:
    raise SystemExit(f"spef_date_match: {path} has no *DATE line in its header")
head_digest = hashlib.sha256(data[:date_line.start()])
tail = data[date_line.end():]


def seconds(clock):
    hours, minutes = map(int, clock.split(":"))
    return hours * 3600 + minutes * 60


def candidate(second):
    return b'*DATE "%02d:%02d:%02d %s"\n' % (second // 3600, second // 60 % 60, second % 60, day.encode())


def matches(second):
    sha = head_digest.copy()
    sha.update(candidate(second))
    sha.update(tail)
    return second if sha.hexdigest() == digest else None


# Try every second of the window
# The SPEF writer puts the time of writing in the header, so two extractions of the same layout differ only there.
# A manifest keeps no copy of the old file, but the old digest is matched once the old date line is put back.
if __name__ == "__main__":
    span = range(seconds(first), seconds(last) + 60)
    print(f"spef_date_match: {path}: trying {len(span)} date lines of {day} on {workers} workers", flush=True)
    with Pool(workers) as pool:
        for second in pool.imap_unordered(matches, span, chunksize=16):
            if second is not None:
                pool.terminate()
                print(f"SPEF MATCH: {path} equals the digest with {candidate(second).decode().strip()}")
                sys.exit(0)
    print(f"SPEF MISMATCH: no date line of {day} from {first} to {last} gives {path} the digest {digest}")
    sys.exit(1)
