#!/usr/bin/env python3
# Compare two GDS files record by record, apart from their time stamps

import sys

# Record types whose data is the library's or a structure's dates
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            if length == 0 and not data[offset:].strip(b"\0"):
                return
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        yield offset, data[offset + 2], data[offset + 4:offset + length]
        offset += length


def main():
    if len(sys.argv) != 3:
        print("usage: compare_gds.py FIRST.gds SECOND.gds")
        return 2
    first, second = sys.argv[1:]
    print(f"compare gds: {first} against {second}")
    count = 0
    dated = 0
    try:
        pairs = zip(records(first), records(second), strict=True)
        for (offset, kind, body), (_, other_kind, other_body) in pairs:
            count += 1
            if kind != other_kind:
                print(f"compare gds: FAIL, record {count} at byte {offset} is of type {kind:#04x} and {other_kind:#04x}")
                return 1
            if kind in DATED:
                if len(body) != len(other_body):
                    print(f"compare gds: FAIL, {DATED[kind]} record {count} differs in length")
                    return 1
                dated += body != other_body
            elif body != other_body:
                print(f"compare gds: FAIL, record {count} (type {kind:#04x}) at byte {offset} differs")
                return 1
    except ValueError as error:
        print(f"compare gds: FAIL, {error}")
        return 1
    print(f"compare gds: PASS, {count} records equal, {dated} of them differ only in their time stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
