#!/usr/bin/env python3
"""Files of this build against the hashes of release records"""

import hashlib
import re
import sys
from pathlib import Path

BLOCK_TITLES = ("The hand-off manifest", "The reference hashes")
RECORD_LINE = re.compile(r"([0-9a-f]{64}) (\d+) (\S+)( (?:[0-9a-f]{64}|-))?")

# Yosys names the source of every cell by its path from the flow folder, which holds the checkout's folder. The
# path-free form drops that folder, so that clones in different places give the same hash.
SOURCE_ATTRIBUTE = b'(* src = "'
CHECKOUT_FOLDER = re.compile(rb'(?<=["|])[^"|\n]*/(?=rtl/[^/"|\n]+:)')
USAGE = ("usage: release_compare.py [--not-compared FILE=REASON]... RECORD.rst NAME=PATH... "
         "[RECORD.rst NAME=PATH...]...")


def fail(message):
    print(f"release_compare: FAIL, {message}")
    sys.exit(1)


def read_record(record):
    try:
        lines = record.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {record}: {error.strerror}")
    except UnicodeDecodeError as error:
        fail(f"cannot read {record}: {error.reason} at byte {error.start}")
    release = re.search(r"\b[Rr]elease (\d+(?:\.\d+)+)", lines[0] if lines else "")
    release = f"release {release.group(1)}" if release else "record"

    # Find the literal block after the hashes' paragraph
    starts = [index for index, line in enumerate(lines) if line.startswith(BLOCK_TITLES)]
    if len(starts) != 1:
        titles = " or ".join(f"'{title}'" for title in BLOCK_TITLES)
        fail(f"{record} has {len(starts)} paragraphs that start with {titles}, not 1")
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

    # Read each line of hashes
    entries = {}
    for number, line in block:
        if not line or line.startswith("#"):
            continue
        found = RECORD_LINE.fullmatch(line)
        if not found:
            fail(f"{record} line {number}: cannot read '{line}'")
        name = found.group(3)
        if name in entries:
            fail(f"{record} line {number}: {name} is listed twice")
        second = (found.group(4) or " -").strip()
        entries[name] = (found.group(1), None if second == "-" else second)
    if not entries:
        fail(f"{record}: the block after line {starts[0] + 1} holds no file")
    print(f"release_compare: {len(entries)} files in {record} ({release})")
    return release, entries


def sha256(path, path_free=False):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        if path_free:
            for line in stream:
                if line.lstrip().startswith(SOURCE_ATTRIBUTE):
                    line = CHECKOUT_FOLDER.sub(b"", line)
                digest.update(line)
        else:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def read_arguments(arguments):
    groups = []
    left_out = []
    index = 0
    while index < len(arguments):
        argument = arguments[index]
        if argument == "--not-compared":
            if index + 1 == len(arguments):
                fail(f"--not-compared takes FILE=REASON; {USAGE}")
            name, separator, reason = arguments[index + 1].partition("=")
            if not separator or not name or not reason:
                fail(f"cannot read '--not-compared {arguments[index + 1]}', as in placid_rip/final.v=REASON")
            left_out.append((name, reason))
            index += 2
            continue
        name, separator, path = argument.partition("=")
        if not separator:
            groups.append((Path(argument), []))
        elif not groups:
            fail(f"'{argument}' comes before any record; {USAGE}")
        elif not name or not path:
            fail(f"cannot read the argument '{argument}', as in sort_network/final.v=build/sort_network/final.v")
        else:
            groups[-1][1].append((name, Path(path)))
        index += 1
    if not groups:
        fail(USAGE)
    for record, files in groups:
        if not files:
            fail(f"no file to compare with {record}; {USAGE}")
    return groups, left_out


def main():
    groups, left_out = read_arguments(sys.argv[1:])

    # Compare every file before judging
    rows = []
    problems = []
    releases = []
    for record, files in groups:
        release, entries = read_record(record)
        releases.append(f"{record} ({release})")
        for name, path in files:
            # Compare synthesized netlists in their path-free form
            path_free = name.endswith("synth.v")
            form = "path-free" if path_free else "whole file"
            print(f"release_compare: hashing {path} ({form})")
            recorded = None
            if name not in entries:
                problems.append(f"no line for {name} in {record}")
            else:
                whole, second = entries[name]
                recorded = second if path_free else whole
                if recorded is None:
                    problems.append(f"the line for {name} in {record} gives no path-free SHA-256")
            try:
                built = sha256(path, path_free)
            except OSError as error:
                built = None
                problems.append(f"cannot read {path}: {error.strerror}")
            if recorded and built:
                verdict = "same" if recorded == built else "different"
                if verdict == "different":
                    problems.append(f"{path} differs from {name} of {release} ({form})")
            else:
                verdict = "not compared"
            rows.append((name, form, recorded or "-", built or "-", verdict))

    # Print the table
    heads = ("file", "form", "recorded SHA-256", "this build's SHA-256", "result")
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]
    for row in [heads] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for name, reason in left_out:
        print(f"release_compare: not compared: {name}, {reason}")

    names = ", ".join(row[0] for row in rows)
    if problems:
        for problem in problems:
            print(f"release_compare: {problem}")
        missed = sum(1 for row in rows if row[4] != "same")
        fail(f"{missed} of {len(rows)} files not the same as recorded in {' and '.join(releases)}")
    print(f"release_compare: PASS, {names} have the SHA-256 recorded in {' and '.join(releases)}")


if __name__ == "__main__":
    main()
