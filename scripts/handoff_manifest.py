#!/usr/bin/env python3
"""Hand-off manifest with date-free hashes"""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

GDS_HEADER = 0x00
GDS_BGNLIB = 0x01
GDS_ENDLIB = 0x04
GDS_BGNSTR = 0x05
GDS_DATED_LENGTH = 28

SPEF_START = re.compile(rb"\s*\*SPEF\b")
SPEF_DATE = re.compile(rb"^[ \t]*\*DATE\b[^\n]*(\n|$)", re.MULTILINE)

HEADER = """\
# sha256, bytes, file, date-free sha256 (GDS and SPEF only)
# A second build of the same commit repeats the sha256 of every netlist and DEF and the date-free sha256 of
# every GDS and SPEF. The sha256 of a GDS or SPEF changes with its write date.
# GDS: the date-free sha256 is taken with the 12 date fields of every BGNLIB and BGNSTR record set to zero.
# SPEF: the date-free sha256 is taken without the *DATE line."""


def fail(message):
    print(f"handoff manifest: FAIL, {message}")
    sys.exit(1)


def gds_hashes(name, data):
    view = memoryview(data)
    size = len(data)
    date_free = hashlib.sha256()
    copied = 0
    position = 0
    records = 0
    libraries = 0
    structures = 0
    ended = False

    # Walk the records and zero the dates of BGNLIB and BGNSTR
    while position < size:
        if size - position < 4:
            fail(f"{name}: {size - position} bytes at byte {position} are too short for a record header")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if records == 0 and (kind != GDS_HEADER or length != 6):
            fail(f"{name}: no GDS HEADER record at the start")
        if length < 4 or length % 2:
            fail(f"{name}: record {records} at byte {position} has length {length}")
        if position + length > size:
            fail(f"{name}: record {records} at byte {position} runs {position + length - size} bytes past the end")
        if kind == GDS_BGNLIB or kind == GDS_BGNSTR:
            if length != GDS_DATED_LENGTH or data[position + 3] != 2:
                fail(f"{name}: record {records} at byte {position} (type {kind:#04x}) has length {length} "
                     f"and data type {data[position + 3]}, not {GDS_DATED_LENGTH} and 2")
            date_free.update(view[copied:position + 4])
            date_free.update(bytes(GDS_DATED_LENGTH - 4))
            copied = position + GDS_DATED_LENGTH
            if kind == GDS_BGNLIB:
                libraries += 1
            else:
                structures += 1
        position += length
        records += 1
        if kind == GDS_ENDLIB:
            ended = True
            break

    if not ended:
        fail(f"{name}: no ENDLIB record in {records} records")
    if libraries != 1:
        fail(f"{name}: {libraries} BGNLIB records, not 1")
    padding = size - position
    if data.count(0, position) != padding:
        fail(f"{name}: {padding} bytes after ENDLIB are not all zero")
    date_free.update(view[copied:])
    return date_free.hexdigest(), f"{records} records, {structures} structures, {padding} bytes of padding"


def spef_hashes(name, data):
    if not SPEF_START.match(data):
        fail(f"{name}: no *SPEF line at the start")
    dates = list(SPEF_DATE.finditer(data))
    if len(dates) != 1:
        fail(f"{name}: {len(dates)} *DATE lines, not 1")
    start, end = dates[0].span()
    date_free = hashlib.sha256()
    date_free.update(memoryview(data)[:start])
    date_free.update(memoryview(data)[end:])
    return date_free.hexdigest(), f"without {dates[0].group(0).decode(errors='replace').strip()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--header", required=True, help="first line, without the #")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    # Leave no manifest behind from an earlier run
    if args.output.exists():
        args.output.unlink()
    if not args.files:
        fail("no files listed")
    repeated = sorted({name for name in args.files if args.files.count(name) > 1})
    if repeated:
        fail(f"listed more than once: {' '.join(repeated)}")

    # Hash each file
    lines = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            fail(f"no file {name}")
        try:
            data = path.read_bytes()
        except OSError as error:
            fail(f"cannot read {name}: {error.strerror}")
        plain = hashlib.sha256(data).hexdigest()
        date_free, note = "-", "no date-free hash"
        if path.suffix == ".gds":
            date_free, note = gds_hashes(name, data)
        elif path.suffix == ".spef":
            date_free, note = spef_hashes(name, data)
        print(f"handoff manifest: {name}, {len(data)} bytes, {note}")
        lines.append(f"{plain} {len(data)} {name} {date_free}")

    # Write the manifest in one step
    partial = args.output.with_name(args.output.name + ".partial")
    partial.write_text(f"# {args.header}\n{HEADER}\n" + "\n".join(lines) + "\n")
    os.replace(partial, args.output)
    print(f"handoff manifest: {len(lines)} files in {args.output}")


if __name__ == "__main__":
    main()
