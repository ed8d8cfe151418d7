#!/usr/bin/env python3
"""SHA-256 of a GDS stream without its dates.

The writer stamps the library and every structure with the time it ran (BGNLIB, BGNSTR), so two
streams of the same layout differ in those bytes alone. This sums every record as it stands but
with those two records' twelve date words set to zero, and prints the file's own SHA-256 beside
it. A stream that ends before ENDLIB, or a record shorter than its header, fails.
"""
import argparse
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400


def sums(path):
    whole = hashlib.sha256()
    undated = hashlib.sha256()
    records = 0
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    whole.update(data)
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record at byte {offset} has length {length}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record at byte {offset} has length {length}, not 28")
            record = record[:4] + bytes(24)
            dated += 1
        undated.update(record)
        records += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return whole.hexdigest(), undated.hexdigest(), records, dated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    failed = False
    for path in arguments.gds:
        try:
            whole, undated, records, dated = sums(path)
        except (OSError, ValueError) as error:
            print(f"gds_sum: {error}")
            failed = True
            continue
        print(f"{path}: sha256 {whole}, without dates {undated} ({records} records, {dated} dated)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
