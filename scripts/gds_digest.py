# GDS digest without time stamps

import hashlib
import struct
import sys

# Record types whose payload holds the modification and access times
TIMED_RECORDS = {0x01, 0x05}  # BGNLIB, BGNSTR


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as gds:
        while True:
            header = gds.read(4)
            if not header:
                break
            if len(header) < 4:
                raise SystemExit(f"gds_digest: {path}: truncated record header after {records} records")
            length, record_type = struct.unpack(">HB", header[:3])
            if length < 4:
                raise SystemExit(f"gds_digest: {path}: record {records} has length {length}")
            payload = gds.read(length - 4)
            if len(payload) != length - 4:
                raise SystemExit(f"gds_digest: {path}: record {records} is cut short")
            if record_type in TIMED_RECORDS:
                payload = bytes(len(payload))
            sha.update(header)
            sha.update(payload)
            records += 1
            if record_type == 0x04:  # ENDLIB
                break
    if records == 0:
        raise SystemExit(f"gds_digest: {path}: no records")
    return sha.hexdigest(), records


for path in sys.argv[1:]:
    value, count = digest(path)
    print(f"{value}  {count} records  {path}")
