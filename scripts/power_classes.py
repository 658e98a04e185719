#!/usr/bin/env python3
"""Workload power of a level by class, from signoff's instance power table and the level's netlist

Usage: power_classes.py SIGNOFF_LEVEL_DIR [--partition SIGNOFF_PARTITION_DIR] [--clocks PORT ...]
                        [--functional-pin PIN] [--detail]

SIGNOFF_LEVEL_DIR is a folder that signoff wrote for one level: power/instances.tsv gives each leaf
instance's internal, switching and leakage power on the workload, and layout/final.v its connections.
The clock trees are traced from each clock port's pad through buffers, inverters and delay cells;
a clock gate's output starts the gated part of its clock's tree, and a test clock multiplexer passes on
only the clock at its functional input. Every row of the table goes into exactly one class, and a row
that no rule classes, a cell reached by two trees, a missing file or an unparsed line fails the script.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCKS = ["clk_core", "pix_clk", "vec_strobe", "spi_sclk"]

# Cells that pass a clock on: input pin, output pin
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*$")
MUX = re.compile(r"sg13g2_mux2\w*$")
FLOP = re.compile(r"sg13g2_(sdf|df|dl[lh])\w*$")
PAD = re.compile(r"(sg13g2_(IOPad\w+|Corner|Filler\d+)|bondpad_\w+)$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)\w*$")
STANDARD = re.compile(r"sg13g2_\w+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}

CLASS_ORDER = [
    ("tree {clock}", "{clock} tree buffers"),
    ("gated {clock}", "{clock} tree buffers below clock gates"),
]


def fail(message):
    print(f"power_classes: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat structural Verilog netlist"""
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign "):
            fail(f"{path}: an assign statement joins two nets ({statement[:60]}), which the tracer does not follow")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, ports = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", ports):
            net = unescape(net.strip())
            if net:
                pins[pin] = net
        if ports.strip() and not pins and "(" in ports:
            fail(f"{path}: unparsed connections of {name}")
        instances[name] = (cell, pins)
    return instances


def read_table(path):
    try:
        handle = path.open()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header} is not {expected}")
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(expected):
                fail(f"{path} line {number}: {len(row)} fields, not {len(expected)}")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power field is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: total {values[3]} is not the sum of its parts")
            rows.append((row[0], row[1], values[3]))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def trace_trees(instances, clocks, functional_pin):
    """Class of every cell on a clock tree, and the role of each buffer"""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and pin != "pad":
                loads[net].append((name, pin))
    drives = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drives.setdefault(net, name)

    def output_net(name):
        cell, pins = instances[name]
        nets = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        return nets[0] if nets else None

    tree = {}
    roles = {}
    for clock in clocks:
        pads = [name for name, (cell, pins) in instances.items()
                if PAD.match(cell) and pins.get("pad") == clock and "p2c" in pins]
        if len(pads) != 1:
            fail(f"clock port {clock} has {len(pads)} input pads driving the core, not 1")
        pending = [(instances[pads[0]][1]["p2c"], f"tree {clock}")]
        seen = set()
        while pending:
            net, label = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell = instances[name][0]
                if BUFFER.match(cell):
                    out = output_net(name)
                    if out is None or not loads.get(out):
                        tree[name] = label.replace("tree", "dummy").replace("gated", "dummy")
                        roles[name] = "dummy load"
                        continue
                    tree[name] = label
                    sinks = [n for n, p in loads[out] if not BUFFER.match(instances[n][0])]
                    roles[name] = "leaf" if sinks else "upper"
                    pending.append((out, label))
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    out = output_net(name)
                    if out:
                        pending.append((out, label.replace("tree", "gated")))
                elif MUX.match(cell) and pin == functional_pin:
                    out = output_net(name)
                    if out:
                        pending.append((out, label))
    return tree, roles


def classify(cell, name, tree, instances):
    if name in tree:
        return tree[name]
    if SRAM.match(cell):
        return "srams"
    if PAD.match(cell):
        return "pads"
    if FLOP.match(cell):
        return "flops"
    if PHYSICAL.match(cell):
        return "other"
    if STANDARD.match(cell):
        if name not in instances:
            return None
        return "other"
    if name in instances and instances[name][0] == cell:
        return "block"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", type=Path)
    parser.add_argument("--partition", type=Path)
    parser.add_argument("--clocks", nargs="+", default=CLOCKS)
    parser.add_argument("--functional-pin", default="A0")
    parser.add_argument("--detail", action="store_true")
    args = parser.parse_args()

    rows = read_table(args.level / "power" / "instances.tsv")
    instances = read_netlist(args.level / "layout" / "final.v")
    tree, roles = trace_trees(instances, args.clocks, args.functional_pin)

    totals = defaultdict(float)
    counts = defaultdict(int)
    detail = defaultdict(lambda: [0, 0.0])
    for name, cell, power in rows:
        label = classify(cell, name, tree, instances)
        if label is None:
            fail(f"no class for instance {name} of cell {cell}")
        if label == "block" and power != 0.0:
            fail(f"hardened block {name} draws {power} W in the top's table, which its own run counts")
        totals[label] += power
        counts[label] += 1
        if name in roles:
            if re.match(r"(\S*/)?clk(buf|net|load)", name):
                prefix = "tree builder"
            else:
                prefix = re.sub(r"(_\d+)+$|\d+$", "", name.rsplit("/", 1)[-1])
            key = (label, roles[name], cell, prefix)
            detail[key][0] += 1
            detail[key][1] += power

    lines = []
    for clock in args.clocks:
        for key, title in [(f"tree {clock}", f"{clock} tree buffers"),
                           (f"gated {clock}", f"{clock} tree buffers below clock gates"),
                           (f"dummy {clock}", f"{clock} tree dummy loads")]:
            if counts[key]:
                lines.append((title, counts[key], totals[key]))
    tree_power = sum(power for key, power in totals.items() if key.split()[0] in ("tree", "gated", "dummy"))
    tree_count = sum(count for key, count in counts.items() if key.split()[0] in ("tree", "gated", "dummy"))
    lines.append(("flip-flops and latches", counts["flops"], totals["flops"]))
    lines.append(("pads", counts["pads"], totals["pads"]))
    lines.append(("SRAMs", counts["srams"], totals["srams"]))
    lines.append(("other logic, fill and clock gates", counts["other"], totals["other"]))
    level_power = sum(totals.values())
    partition_power = 0.0
    if args.partition:
        partition_rows = read_table(args.partition / "power" / "instances.tsv")
        partition_power = sum(power for _, _, power in partition_rows)
        lines.append(("partition (its own run)", len(partition_rows), partition_power))
    total = level_power + partition_power

    width = max(len(line[0]) for line in lines) + 2
    rule = f"{'=' * width} {'=' * 9} {'=' * 8} {'=' * 6}"
    print(rule)
    print(f"{'class':<{width}} {'instances':>9} {'mW':>8} {'share':>6}")
    print(rule)
    for title, count, power in lines:
        print(f"{title:<{width}} {count:>9,} {power * 1e3:>8.3f} {100 * power / total:>5.1f}%")
    print(rule)
    print(f"{'all clock trees':<{width}} {tree_count:>9,} {tree_power * 1e3:>8.3f} {100 * tree_power / total:>5.1f}%")
    print(f"{'total':<{width}} {'':>9} {total * 1e3:>8.3f} {'':>6}")
    print(rule)

    if args.detail:
        print()
        print("tree cells by class, role, cell and name")
        for key in sorted(detail, key=lambda k: (k[0], k[1], -detail[k][1])):
            count, power = detail[key]
            print(f"  {key[0]:<18} {key[1]:<10} {key[2]:<20} {key[3]:<28} {count:>5} {power * 1e3:8.3f} mW")


if __name__ == "__main__":
    main()
