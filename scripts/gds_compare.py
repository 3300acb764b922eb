#!/usr/bin/env python3
# ============================================================================
# gds_compare.py : two GDS files compared record by record
# ============================================================================

import argparse
import sys

# Record types whose data are the modification and access dates
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
RECORD_NAMES = {0x00: "HEADER", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x06: "STRNAME",
                0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
                0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x10: "XY", 0x11: "ENDEL",
                0x12: "SNAME", 0x19: "STRING"}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if ended:
            if data[offset:].strip(b"\0"):
                raise ValueError(f"{path}: data after ENDLIB at byte {offset}")
            return
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} does not fit")
        kind = data[offset + 2]
        body = data[offset + 4:offset + length]
        yield offset, kind, data[offset + 3], body
        ended = kind == 0x04
        offset += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")


def write_moved_copy(path, copy):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    for offset, kind, _, body in records(path):
        if kind == 0x10 and len(body) >= 4:
            data[offset + 7] ^= 1
            with open(copy, "wb") as stream:
                stream.write(data)
            print(f"GDS compare: {copy} has the coordinate at byte {offset + 4} moved")
            return 0
    print(f"GDS compare: FAIL, {path} has no XY record")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files record by record.")
    parser.add_argument("reference")
    parser.add_argument("candidate", nargs="?")
    parser.add_argument("--moved-copy", metavar="GDS",
                        help="write a copy of the reference with one coordinate moved by one database unit")
    args = parser.parse_args()

    if args.moved_copy:
        return write_moved_copy(args.reference, args.moved_copy)
    if not args.candidate:
        parser.error("give the candidate GDS")

    try:
        reference = list(records(args.reference))
        candidate = list(records(args.candidate))
    except (OSError, ValueError) as error:
        print(f"GDS compare: FAIL, {error}")
        return 1

    dated = 0
    differing = []
    for (offset, kind, datatype, body), (_, other_kind, other_datatype, other_body) in zip(reference, candidate):
        if (kind, datatype) != (other_kind, other_datatype) or len(body) != len(other_body):
            differing.append((offset, kind))
        elif body != other_body:
            if kind in DATED_RECORDS:
                dated += 1
            else:
                differing.append((offset, kind))

    print(f"GDS compare: {len(reference)} records in {args.reference}, {len(candidate)} in {args.candidate}")
    print(f"GDS compare: {dated} BGNLIB and BGNSTR records differ in their dates alone")
    if len(reference) != len(candidate):
        print(f"GDS compare: FAIL, the record counts differ")
        return 1
    if differing:
        for offset, kind in differing[:10]:
            print(f"  record {RECORD_NAMES.get(kind, DATED_RECORDS.get(kind, hex(kind)))} at byte {offset} differs")
        print(f"GDS compare: FAIL, {len(differing)} records differ")
        return 1
    print("GDS compare: PASS, every record is the same apart from the dates of the library and its cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
