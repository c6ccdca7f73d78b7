#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
# The library and structure headers carry the time of the write, so two writes
# of one layout differ in them alone.
TIMED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}


def records(path):
    data = open(path, "rb").read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        yield kind, data[position:position + length]
        position += length
        if kind == ENDLIB:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    print(f"sha256 {digest(args.reference)}  {args.reference}")
    print(f"sha256 {digest(args.candidate)}  {args.candidate}")
    try:
        left = list(records(args.reference))
        right = list(records(args.candidate))
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    if len(left) != len(right):
        print(f"FAIL {len(left)} records against {len(right)}")
        return 1

    timed = 0
    for number, ((kind_a, record_a), (kind_b, record_b)) in enumerate(zip(left, right)):
        if record_a == record_b:
            continue
        if kind_a == kind_b and kind_a in TIMED and len(record_a) == len(record_b) == 28:
            timed += 1
            continue
        print(f"FAIL record {number} differs (type 0x{kind_a:04x} against 0x{kind_b:04x})")
        return 1

    print(f"PASS {len(left)} records, identical apart from the write times of {timed} "
          f"BGNLIB and BGNSTR records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
