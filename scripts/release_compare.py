#!/usr/bin/env python3
"""Netlists of this build against a release record's manifest"""

import hashlib
import re
import sys
from pathlib import Path

MANIFEST_TITLE = "The hand-off manifest"
MANIFEST_LINE = re.compile(r"([0-9a-f]{64}) (\d+) (\S+)( (?:[0-9a-f]{64}|-))?")


def fail(message):
    print(f"release_compare: FAIL, {message}")
    sys.exit(1)


def read_manifest(record):
    try:
        lines = record.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {record}: {error.strerror}")
    except UnicodeDecodeError as error:
        fail(f"cannot read {record}: {error.reason} at byte {error.start}")
    release = re.search(r"\b[Rr]elease (\d+(?:\.\d+)+)", lines[0] if lines else "")
    release = f"release {release.group(1)}" if release else "record"

    # Find the literal block after the manifest's paragraph
    starts = [index for index, line in enumerate(lines) if line.startswith(MANIFEST_TITLE)]
    if len(starts) != 1:
        fail(f"{record} has {len(starts)} paragraphs that start with '{MANIFEST_TITLE}', not 1")
    index = starts[0]
    while index < len(lines) and lines[index].strip() and not lines[index].rstrip().endswith("::"):
        index += 1
    if index < len(lines) and not lines[index].strip():
        while index < len(lines) and not lines[index].strip():
            index += 1
        if index == len(lines) or lines[index].strip() != "::":
            fail(f"{record}: the paragraph at line {starts[0] + 1} opens no literal block")
    if index == len(lines):
        fail(f"{record}: the paragraph at line {starts[0] + 1} opens no literal block")
    index += 1
    block = []
    while index < len(lines) and (not lines[index].strip() or lines[index][0] in " \t"):
        block.append((index + 1, lines[index].strip()))
        index += 1

    # Read each manifest line
    entries = {}
    for number, line in block:
        if not line or line.startswith("#"):
            continue
        found = MANIFEST_LINE.fullmatch(line)
        if not found:
            fail(f"{record} line {number}: cannot read '{line}'")
        name = found.group(3)
        if name in entries:
            fail(f"{record} line {number}: {name} is listed twice")
        entries[name] = found.group(1)
    if not entries:
        fail(f"{record}: the manifest block after line {starts[0] + 1} holds no file")
    print(f"release_compare: {len(entries)} files in the manifest of {record} ({release})")
    return release, entries


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 3:
        fail("usage: release_compare.py RECORD.rst LEVEL=NETLIST...")
    record = Path(sys.argv[1])
    netlists = []
    for argument in sys.argv[2:]:
        level, separator, netlist = argument.partition("=")
        if not separator or not level or not netlist:
            fail(f"cannot read the argument '{argument}', as in placid_rip=build/placid_rip/final.v")
        netlists.append((level, Path(netlist)))
    release, entries = read_manifest(record)

    # Compare every netlist before judging
    rows = []
    problems = []
    for level, netlist in netlists:
        name = f"{level}/final.v"
        recorded = entries.get(name)
        if recorded is None:
            problems.append(f"no line for {name} in {record}")
        try:
            built = sha256(netlist)
        except OSError as error:
            built = None
            problems.append(f"cannot read {netlist}: {error.strerror}")
        if recorded and built:
            verdict = "same" if recorded == built else "different"
            if verdict == "different":
                problems.append(f"{netlist} differs from {name} of {release}")
        else:
            verdict = "not compared"
        rows.append((level, str(netlist), recorded or "-", built or "-", verdict))

    # Print the table
    heads = ("level", "file", f"{release} SHA-256", "this build's SHA-256", "result")
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]
    for row in [heads] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    levels = " and ".join(level for level, _ in netlists)
    if problems:
        for problem in problems:
            print(f"release_compare: {problem}")
        missed = sum(1 for row in rows if row[4] != "same")
        fail(f"{missed} of {len(rows)} netlists not the same as in {release} ({record})")
    print(f"release_compare: PASS, the netlists of {levels} have the SHA-256 of {release} ({record})")


if __name__ == "__main__":
    main()
