#!/usr/bin/env python3
"""Two GDSII files record by record, with the dates of the library and of each structure left out."""
import struct
import sys

DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: a record of {length} bytes at byte {offset} runs past the file")
        body = data[offset + 4:offset + length]
        yield offset, kind, data[offset + 3], b"" if kind in DATED else body
        offset += length
        if kind == 0x04:
            break


def main():
    first, second = sys.argv[1:3]
    try:
        left = list(records(first))
        right = list(records(second))
    except (OSError, ValueError) as error:
        print(f"FAIL gds: {error}")
        return 1
    dated = sum(1 for record in left if record[1] in DATED)
    for a, b in zip(left, right):
        if a[1:] != b[1:]:
            print(f"FAIL gds: record at byte {a[0]} of {first} (type {a[1]:#04x}) differs from that at byte {b[0]} of {second}")
            return 1
    if len(left) != len(right):
        print(f"FAIL gds: {len(left)} records in {first}, {len(right)} in {second}")
        return 1
    print(f"PASS gds: {len(left)} records equal, the dates of {dated} library and structure records left out")
    return 0


sys.exit(main())
