#!/usr/bin/env python3
# Hand-off constraints

import argparse
import re
import sys

TREE_BLOCK = re.compile(
    r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
    r"\s*set_propagated_clock \[all_clocks\]\n\}\n")
VIEW_BLOCK = re.compile(r"(?:# Leave the driver out .*\n)?if \{!\[info exists ::env\(ABSTRACT_CORNER\)\]\} \{\n((?:  .*\n)+)\}\n")
ARRIVAL_SOURCE = re.compile(r"^source \S*/sdc\.tcl\n", re.M)
ARRIVAL_CALL = re.compile(r"\[at_mean_arrival (\w+)\]")
LEFT_OVER = ("clock_tree_built", "::env", "sdc.tcl", "at_mean_arrival", "mean_clock_arrival")


def fail(message):
    print(f"handoff_sdc: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--header", required=True)
parser.add_argument("--reference-pin", action="append", default=[], metavar="CLOCK=PIN")
args = parser.parse_args()

try:
    text = open(args.source).read()
except OSError as error:
    fail(f"cannot read {args.source}: {error.strerror}")

# Propagate the clocks without a condition, since every delivered database holds its trees
text, count = TREE_BLOCK.subn("set_propagated_clock [all_clocks]\n", text)
if count != 1:
    fail(f"{args.source} has {count} conditional set_propagated_clock blocks, expected 1")

# Keep the input drivers, which the flow leaves out only while it writes the partition's timing views
text = VIEW_BLOCK.sub(lambda match: re.sub(r"^  ", "", match[1], flags=re.M), text)

# Name the reference pin that the flow's arrival helper chose on this database
pins = {}
for entry in args.reference_pin:
    clock, _, pin = entry.partition("=")
    if not clock or not pin:
        fail(f"--reference-pin {entry} is not CLOCK=PIN")
    pins[clock] = pin
calls = set(ARRIVAL_CALL.findall(text))
if calls - pins.keys():
    fail(f"{args.source} takes the mean arrival of {', '.join(sorted(calls - pins.keys()))}, and no --reference-pin names it")
if pins.keys() - calls:
    fail(f"--reference-pin names {', '.join(sorted(pins.keys() - calls))}, which {args.source} does not use")
if calls:
    text, count = ARRIVAL_SOURCE.subn("", text)
    if count != 1:
        fail(f"{args.source} sources the arrival helper {count} times, expected 1")
    text = ARRIVAL_CALL.sub(lambda match: f"[list -clock {match[1]} -reference_pin [get_pins {{{pins[match[1]]}}}]]", text)

# Check that nothing of the flow is left
for word in LEFT_OVER:
    if word in text:
        fail(f"{args.output} would still use {word}")

with open(args.output, "w") as output:
    output.write(f"# {args.header}\n{text}")
print(f"handoff_sdc: wrote {args.output}" + "".join(f", {clock} against {pin}" for clock, pin in sorted(pins.items())))
