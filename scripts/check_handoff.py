#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path

VIEWS = [
    "tbl_part.lef",
    "tbl_part.gds",
    "tbl_part_slow.lib",
    "tbl_part_typical.lib",
    "tbl_part_fast.lib",
    "tbl_part.v",
    "tbl_part.spef",
    "tbl_part.func.sdc",
    "tbl_part.shift.sdc",
    "tbl_top.lef",
    "tbl_top.gds",
    "tbl_top_slow.lib",
    "tbl_top_typical.lib",
    "tbl_top_fast.lib",
    "tbl_top.v",
    "tbl_top.spef",
    "tbl_top.func.sdc",
    "tbl_top.shift.sdc",
    "budgets.rst",
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) != 2:
        print("usage: check_handoff.py HANDOFF_DIR")
        return 2
    folder = Path(sys.argv[1])
    faults = []

    sums = {}
    listing = folder / "SHA256SUMS"
    if not listing.is_file() or listing.stat().st_size == 0:
        faults.append("SHA256SUMS is missing or empty")
    else:
        for number, line in enumerate(listing.read_text().splitlines(), 1):
            fields = line.split(maxsplit=1)
            if len(fields) != 2 or len(fields[0]) != 64:
                faults.append(f"SHA256SUMS line {number} cannot be read")
                continue
            sums[fields[1].lstrip("*")] = fields[0]

    for name in VIEWS:
        path = folder / name
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
        elif name not in sums:
            faults.append(f"{name} is not in SHA256SUMS")
        elif digest(path) != sums[name]:
            faults.append(f"{name} does not match its checksum")
        else:
            print(f"ok {name} {path.stat().st_size} bytes")

    # a listed file outside the views is checked too, so that nothing in the list goes unread
    for name in sorted(set(sums) - set(VIEWS)):
        path = folder / name
        if not path.is_file():
            faults.append(f"{name} is in SHA256SUMS but missing")
        elif digest(path) != sums[name]:
            faults.append(f"{name} does not match its checksum")

    for fault in faults:
        print(fault)
    if faults:
        print(f"hand-off check failed: {len(faults)} fault(s) in {folder}")
        return 1
    print(f"hand-off check passed: {len(VIEWS)} views in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
