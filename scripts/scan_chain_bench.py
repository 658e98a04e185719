#!/usr/bin/env python3
"""Scan chain file check: reader, netlist bench and verdict"""

import argparse
import hashlib
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

PREFIX = "scan_chain_check"
CHAIN_COUNTS = {"sort_network": 4, "placid_rip": 8, "placid_rip_eco": 8}
IDLE_HIGH = {"spi_cs_n", "interlock"}
PARTITION_SCAN_IN = "scan_in"
PARTITION_SCAN_OUT = "scan_out"
STOP_PAUSE = 200
DEPTH = 1 << 16
SHOWN = 8


class Failure(Exception):
    pass


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


# Cell library

class Cell:
    def __init__(self, group):
        _, names, _, children = group
        self.name = names[0]
        self.direction = {}
        self.functions = {}
        self.kind = None
        self.state = None
        self.state_inverted = None
        self.clock = None
        self.data = None
        self.node = None
        self.table = None
        for child in children:
            if child[0] == "pin":
                for pin in child[1]:
                    self.direction[pin] = child[2].get("direction")
                    function = child[2].get("function") or child[2].get("state_function")
                    if child[2].get("direction") == "output" and function:
                        self.functions[pin] = function
            elif child[0] in ("ff", "latch"):
                self.kind = child[0]
                self.state = child[1][0]
                self.state_inverted = child[1][1] if len(child[1]) > 1 else None
                if child[0] == "ff":
                    self.clock = child[2].get("clocked_on")
                    self.data = child[2].get("next_state")
                else:
                    self.clock = child[2].get("enable")
                    self.data = child[2].get("data_in")
            elif child[0] == "statetable":
                self.kind = "statetable"
                self.node = child[1][1].split()[0]
                self.table = (child[1][0].split(), [row.split(":") for row in child[2]["table"].split(",")])
        self.compiled = {}

    def storage(self):
        return self.kind in ("ff", "latch")

    def state_pin(self):
        for pin, function in self.functions.items():
            if function.strip() == self.state:
                return pin
        return None

    def compile(self, text):
        if text not in self.compiled:
            names = []

            def term(word):
                if word not in names:
                    names.append(word)
                return f"v[{names.index(word)}]"

            code = liberty_models.expression(text, term).replace("1'b0", "0").replace("1'b1", "1")
            self.compiled[text] = (compile(code, self.name, "eval"), names)
        return self.compiled[text]


def read_library(paths):
    cells = {}
    for path in paths:
        library = liberty_models.parse(open(path).read())
        for library_group in library[3]:
            for group in library_group[3]:
                if group[0] == "cell" and group[1][0] not in cells:
                    cells[group[1][0]] = Cell(group)
    return cells


# Netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


def constant_bits(text):
    width, value = text.split("'")
    width = int(width)
    if re.search(r"[xXzZ]", value):
        return ["1'bx"] * width
    base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.module = None
        self.ports = {}
        self.port_bits = []
        self.ranges = {}
        self.instances = {}
        self.order = []
        self.assigns = {}
        self.parse()
        self.tokens = None

    def error(self, message):
        raise Failure(f"cannot read {self.path}: {message}")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            self.error(f"expected {expected!r}, found {token!r}")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    @staticmethod
    def bits(name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def reference(self):
        """One operand of a connection, as a list of bit names, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.reference()
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.error(f"expected ',' or '}}' in a concatenation, found {token!r}")
        if "'" in token:
            return constant_bits(token)
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name, self.ranges.get(name))

    def parse(self):
        self.take("module")
        self.module = self.name(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.name(self.take())
                    if span is not None:
                        self.ranges[name] = span
                    if token != "wire":
                        self.ports[name] = (token, span)
                        self.port_bits += [(bit, token) for bit in self.bits(name, span)]
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator != ",":
                        self.error(f"expected ',' or ';' in a declaration, found {separator!r}")
            elif token == "assign":
                left = self.reference()
                self.take("=")
                right = self.reference()
                self.take(";")
                if len(left) != len(right):
                    self.error(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.assigns[target] = source
            else:
                master = token
                if self.peek() == "#":
                    self.error(f"parameters on an instance of {master}")
                instance = self.name(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.reference()
                    self.take(")")
                    pins[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if instance in self.instances:
                    self.error(f"instance {instance} appears twice")
                self.instances[instance] = (master, pins)
                self.order.append(instance)


class Design:
    """The level's netlist with its partition instances, resolved bit by bit under the shift conditions."""

    def __init__(self, top, partition, library):
        self.top = top
        self.partition = partition
        self.library = library
        self.contexts = {"": top}
        for name, (master, _) in top.instances.items():
            if partition is not None and master == partition.module:
                self.contexts[name] = partition
        self.pins = {}
        self.drivers = {}
        for context, netlist in self.contexts.items():
            self.pins[context] = {}
            drivers = self.drivers[context] = {}
            for instance, (master, connections) in netlist.instances.items():
                flat = {}
                if master in self.library:
                    for pin, bits in connections.items():
                        if len(bits) == 1:
                            flat[pin] = bits[0]
                        elif bits:
                            netlist.error(f"{len(bits)} bits on pin {pin} of {instance}")
                    directions = self.library[master].direction
                elif partition is not None and master == partition.module:
                    directions = {}
                    for pin, bits in connections.items():
                        if pin not in partition.ports:
                            netlist.error(f"{instance} connects {pin}, which {master} does not have")
                        direction, span = partition.ports[pin]
                        names = Netlist.bits(pin, span)
                        if bits and len(bits) != len(names):
                            netlist.error(f"{len(bits)} bits on pin {pin} of {instance}, which has {len(names)}")
                        for bit, net in zip(names, bits):
                            flat[bit] = net
                            directions[bit] = direction
                else:
                    continue
                self.pins[context][instance] = flat
                for pin, net in flat.items():
                    if directions.get(pin) == "output":
                        drivers[net] = (instance, pin)
        self.inputs = {}
        self.memo = {}

    # Values are 0, 1, ("signal", source, parity) or ("unknown", reason)
    def resolve(self, context, net, stop=False):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if net.endswith("'bx") or net.endswith("'bz"):
            return ("unknown", f"constant {net}")
        key = (context, net, stop)
        if key in self.memo:
            value = self.memo[key]
            return ("unknown", f"a loop through {net}") if value is None else value
        self.memo[key] = None
        value = self.lookup(context, net, stop)
        self.memo[key] = value
        return value

    def lookup(self, context, net, stop):
        netlist = self.contexts[context]
        if net in netlist.assigns:
            return self.resolve(context, netlist.assigns[net], stop)
        if net in self.drivers[context]:
            instance, pin = self.drivers[context][net]
            master = netlist.instances[instance][0]
            if instance in self.contexts and context == "":
                return self.resolve(instance, pin, stop)
            return self.output(context, instance, self.library[master], pin, stop)
        if context == "":
            if net in self.inputs:
                return self.inputs[net]
            return ("unknown", f"net {net} has no driver")
        port = net.split("[")[0]
        if netlist.ports.get(port, ("",))[0] == "input":
            if stop and port == PARTITION_SCAN_IN:
                return ("signal", ("port", context, net), 0)
            outer = self.pins[""][context].get(net)
            if outer is None:
                return ("unknown", f"pin {net} of {context} is not connected")
            return self.resolve("", outer, stop)
        return ("unknown", f"net {context}/{net} has no driver")

    def output(self, context, instance, cell, pin, stop):
        function = cell.functions.get(pin)
        if function is None:
            return ("unknown", f"{cell.name} pin {pin} has no function")
        full = instance if context == "" else f"{context}/{instance}"
        return self.evaluate(context, instance, cell, function, stop, full)

    def statetable(self, context, instance, cell, stop):
        """The node of a clock gate's state table, where it settles to one value whatever the clock does."""
        inputs, rows = cell.table
        values = {pin: self.resolve(context, self.pins[context][instance].get(pin, "1'bx"), stop) for pin in inputs}
        results = set()
        for row in rows:
            levels, _, result = (part.split() for part in row)
            if result[0] == "N":
                continue
            if all(level == "-" or not isinstance(values[pin], int) or values[pin] == (level == "H")
                   for pin, level in zip(inputs, levels)):
                results.add(result[0])
        if len(results) == 1:
            return int(results.pop() == "H")
        return ("unknown", f"{instance} state follows its inputs")

    def evaluate(self, context, instance, cell, text, stop, full):
        code, names = cell.compile(text)
        values = []
        for name in names:
            if name == cell.state:
                values.append(("signal", ("cell", full), 0))
            elif name == cell.state_inverted:
                values.append(("signal", ("cell", full), 1))
            elif name == cell.node:
                values.append(self.statetable(context, instance, cell, stop))
            else:
                net = self.pins[context][instance].get(name)
                if net is None:
                    values.append(("unknown", f"pin {name} of {instance} is not connected"))
                else:
                    values.append(self.resolve(context, net, stop))
        return combine(code, values)


def combine(code, values):
    """Value of a cell function whose inputs are constants or signals."""
    free = []
    for value in values:
        if not isinstance(value, int):
            key = value[1] if value[0] == "signal" else ("unknown", value[1])
            if key not in free:
                free.append(key)
    if len(free) > 8:
        return ("unknown", f"{len(free)} free inputs")

    def at(assignment):
        bits = []
        for value in values:
            if isinstance(value, int):
                bits.append(value)
            elif value[0] == "signal":
                bits.append(assignment[free.index(value[1])] ^ value[2])
            else:
                bits.append(assignment[free.index(("unknown", value[1]))])
        return eval(code, {}, {"v": bits}) & 1

    table = {}
    for number in range(1 << len(free)):
        assignment = [(number >> bit) & 1 for bit in range(len(free))]
        table[number] = at(assignment)
    depends = [index for index in range(len(free))
               if any(table[number] != table[number ^ (1 << index)] for number in table)]
    if not depends:
        return table[0]
    unknown = [free[index] for index in depends if free[index][0] == "unknown"]
    if unknown:
        return ("unknown", unknown[0][1])
    if len(depends) > 1:
        return ("unknown", "it depends on " + " and ".join(str(free[index][1]) for index in depends))
    # the value with the one free signal at 0 is the parity of the path from it
    return ("signal", free[depends[0]], table[0])


# Chain file reader

NUMBER = r"(0|[1-9][0-9]*)"
CHAIN = re.compile(rf"chain {NUMBER} length {NUMBER} cells {NUMBER} scan_in (\S+) (\S+) scan_out (\S+) (\S+) "
                   r"inverted ([01])")
CELL = re.compile(rf"cell {NUMBER} (rise|fall|low) ([01]) (flop|lockup) (\S+)")
SEGMENT = re.compile(rf"segment (begin|end) (\S+) {NUMBER} (\S+)")
PROCEDURE = re.compile(r"procedure( [A-Za-z_][A-Za-z0-9_\[\]]*=[^ =]+)+")
SHARED = {("rise", "fall"), ("rise", "low")}


def read_chain_file(path):
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    records = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if line == "" or "  " in line or line != line.strip() or "\t" in line or "\\" in line:
            raise Failure(f"line {number} of {path} is not a record: {line!r}")
        records.append((number, line))
    position = 0

    def next_record(what):
        nonlocal position
        if position >= len(records):
            raise Failure(f"{path} ends where {what} should follow")
        position += 1
        return records[position - 1]

    def unparsed(number, line, what):
        raise Failure(f"line {number} of {path} is not {what}: {line!r}")

    number, line = next_record("the design record")
    match = re.fullmatch(r"design (\S+)", line)
    if not match:
        unparsed(number, line, "a design record")
    chains = {"design": match[1], "procedure": {}, "chains": []}

    number, line = next_record("the procedure record")
    if not PROCEDURE.fullmatch(line):
        unparsed(number, line, "a procedure record")
    for field in line.split(" ")[1:]:
        key, value = field.split("=")
        if key in chains["procedure"]:
            raise Failure(f"line {number} of {path} gives {key} twice")
        chains["procedure"][key] = value
    if "clock" not in chains["procedure"]:
        raise Failure(f"line {number} of {path}: the procedure names no clock")
    for key, value in chains["procedure"].items():
        if key != "clock" and value not in ("0", "1"):
            raise Failure(f"line {number} of {path}: {key}={value} is not 0 or 1")

    number, line = next_record("the chains record")
    match = re.fullmatch(rf"chains {NUMBER}", line)
    if not match:
        unparsed(number, line, "a chains record")
    count = int(match[1])
    names = {}
    for index in range(count):
        number, line = next_record(f"chain {index}")
        match = CHAIN.fullmatch(line)
        if not match:
            unparsed(number, line, "a chain record")
        if int(match[1]) != index:
            raise Failure(f"line {number} of {path}: chain {match[1]} where chain {index} should come")
        chain = {"index": index, "line": number, "length": int(match[2]), "count": int(match[3]),
                 "scan_in": match[4], "scan_in_pad": match[5], "scan_out": match[6], "scan_out_pad": match[7],
                 "inverted": int(match[8]), "cells": [], "segments": []}
        segment = None
        while True:
            number, line = next_record(f"the cells or end of chain {index}")
            if line == f"end {index}":
                break
            if line.startswith("cell "):
                match = CELL.fullmatch(line)
                if not match:
                    unparsed(number, line, "a cell record")
                name = match[5]
                if name in names:
                    raise Failure(f"line {number} of {path}: {name} is listed again, first on line {names[name]}")
                names[name] = number
                chain["cells"].append({"slot": int(match[1]), "edge": match[2], "inv": int(match[3]),
                                       "kind": match[4], "name": name, "line": number,
                                       "segment": None if segment is None else segment["key"]})
                if segment is not None:
                    segment["cells"].append(len(chain["cells"]) - 1)
            elif line.startswith("segment "):
                match = SEGMENT.fullmatch(line)
                if not match:
                    unparsed(number, line, "a segment record")
                key = (match[2], int(match[3]), match[4])
                if match[1] == "begin":
                    if segment is not None:
                        raise Failure(f"line {number} of {path}: a segment begins inside another")
                    segment = {"key": key, "line": number, "cells": []}
                else:
                    if segment is None or segment["key"] != key:
                        raise Failure(f"line {number} of {path}: the segment end matches no open segment")
                    if not segment["cells"]:
                        raise Failure(f"line {number} of {path}: the segment holds no cell")
                    chain["segments"].append(segment)
                    segment = None
            else:
                unparsed(number, line, f"a cell, segment or end record of chain {index}")
        if segment is not None:
            raise Failure(f"line {segment['line']} of {path}: the segment is not closed in chain {index}")
        chains["chains"].append(chain)
    if position != len(records):
        number, line = records[position]
        raise Failure(f"line {number} of {path} follows the last chain: {line!r}")
    return chains


def check_slots(chains, path):
    for chain in chains["chains"]:
        cells = chain["cells"]
        if not cells:
            raise Failure(f"chain {chain['index']} has no cells")
        if chain["count"] != len(cells):
            raise Failure(f"chain {chain['index']} says cells {chain['count']}, {len(cells)} are listed")
        slot = 0
        previous = None
        for cell in cells:
            if cell["kind"] == "lockup" and cell["edge"] != "low":
                raise Failure(f"line {cell['line']} of {path}: lockup latch {cell['name']} with edge {cell['edge']}")
            if cell["kind"] == "flop" and cell["edge"] == "low":
                raise Failure(f"line {cell['line']} of {path}: flip-flop {cell['name']} with edge low")
            slot = slot if previous is not None and (previous, cell["edge"]) in SHARED else slot + 1
            if cell["slot"] != slot:
                raise Failure(f"chain {chain['index']}: cell {cell['name']} ({cell['edge']} after "
                              f"{previous or 'scan in'}) has slot {cell['slot']}, the edges give {slot}")
            previous = cell["edge"]
        if chain["length"] != slot:
            raise Failure(f"chain {chain['index']} says length {chain['length']}, its cells take {slot} shift clocks")


# Checks of the file against the netlist

def port_direction(netlist, bit):
    for name, direction in netlist.port_bits:
        if name == bit:
            return direction
    return None


def check_design(level, chains, design, path):
    top = design.top
    library = design.library
    if chains["design"] != top.module:
        raise Failure(f"{path} is for design {chains['design']}, the netlist holds {top.module}")
    expected = CHAIN_COUNTS[level]
    if len(chains["chains"]) != expected:
        raise Failure(f"{path} lists {len(chains['chains'])} chains, {level} has {expected}")

    # shift conditions and idle inputs
    procedure = chains["procedure"]
    clock = procedure["clock"]
    if clock in procedure:
        raise Failure(f"the procedure sets the clock {clock} to a level")
    if port_direction(top, clock) != "input":
        raise Failure(f"the procedure's clock {clock} is not an input of {top.module}")
    for key in procedure:
        if key != "clock" and port_direction(top, key) != "input":
            raise Failure(f"the procedure sets {key}, which is not an input of {top.module}")
    scan_ins = [chain["scan_in"] for chain in chains["chains"]]
    scan_outs = [chain["scan_out"] for chain in chains["chains"]]
    for ports, kind in ((scan_ins, "scan-in"), (scan_outs, "scan-out")):
        for port in ports:
            if ports.count(port) > 1:
                raise Failure(f"{kind} port {port} serves more than one chain")
    for bit, direction in top.port_bits:
        if direction != "input":
            continue
        if bit == clock:
            design.inputs[bit] = ("signal", ("port", "", bit), 0)
        elif bit in scan_ins:
            if bit in procedure:
                raise Failure(f"scan-in port {bit} is also set by the procedure")
            design.inputs[bit] = ("signal", ("port", "", bit), 0)
        elif bit in procedure:
            design.inputs[bit] = int(procedure[bit])
        else:
            design.inputs[bit] = int(bit in IDLE_HIGH)

    # ports and pads
    has_pads = level != "sort_network"
    for chain in chains["chains"]:
        index = chain["index"]
        for side, wanted in (("scan_in", "input"), ("scan_out", "output")):
            port, pad = chain[side], chain[side + "_pad"]
            direction = port_direction(top, port)
            if direction != wanted:
                raise Failure(f"chain {index}: scan-{side[5:]} port {port} is not an {wanted} of {top.module}")
            pads = []
            for instance, (master, connections) in top.instances.items():
                cell = library.get(master)
                if cell is not None and "pad" in cell.direction and connections.get("pad") == [port]:
                    pads.append(instance)
            if not has_pads:
                if pad != "-":
                    raise Failure(f"chain {index}: scan-{side[5:]} pad {pad}, but {level} has no pads")
                continue
            if len(pads) != 1:
                raise Failure(f"chain {index}: port {port} reaches {len(pads)} pad cells in the netlist")
            if pad != pads[0]:
                raise Failure(f"chain {index}: scan-{side[5:]} pad {pad} in the file, port {port} is on pad "
                              f"{pads[0]} in the netlist")

    # segments
    partitions = {name for name in design.contexts if name}
    segments = {}
    for chain in chains["chains"]:
        for segment in chain["segments"]:
            module, index, instance = segment["key"]
            if instance not in partitions or design.partition.module != module:
                raise Failure(f"chain {chain['index']}: segment of {module} at {instance}, which is not a partition "
                              f"instance of this netlist with the partition netlist given")
            width = len(Netlist.bits(PARTITION_SCAN_IN, design.partition.ports[PARTITION_SCAN_IN][1]))
            if index >= width:
                raise Failure(f"chain {chain['index']}: segment of {module} chain {index}, which has {width} chains")
            if (instance, index) in segments:
                raise Failure(f"chain {chain['index']}: {instance} chain {index} is also in chain "
                              f"{segments[(instance, index)]}")
            segments[(instance, index)] = chain["index"]
    for instance in partitions:
        width = len(Netlist.bits(PARTITION_SCAN_IN, design.partition.ports[PARTITION_SCAN_IN][1]))
        for index in range(width):
            if (instance, index) not in segments:
                raise Failure(f"chain {index} of {instance} is in no segment")

    # cells: present, storage elements of the right kind, clocked as the file says
    total = 0
    for chain in chains["chains"]:
        for cell in chain["cells"]:
            total += 1
            name = cell["name"]
            context = ""
            local = name
            if cell["segment"] is not None:
                instance = cell["segment"][2]
                if not name.startswith(instance + "/"):
                    raise Failure(f"line {cell['line']} of {path}: {name} lies in a segment of {instance} but is "
                                  f"not named under it")
                context, local = instance, name[len(instance) + 1:]
            netlist = design.contexts[context]
            if local not in netlist.instances:
                inside = [instance for instance in partitions if name.startswith(instance + "/")]
                if context == "" and inside:
                    raise Failure(f"line {cell['line']} of {path}: {name} lies in {inside[0]} but outside a segment")
                raise Failure(f"line {cell['line']} of {path}: {name} is not an instance of "
                              f"{netlist.module} ({netlist.path})")
            master = netlist.instances[local][0]
            library_cell = library.get(master)
            if library_cell is None or not library_cell.storage():
                raise Failure(f"line {cell['line']} of {path}: {name} is a {master}, not a storage element")
            wanted = {"flop": "ff", "lockup": "latch"}[cell["kind"]]
            if library_cell.kind != wanted:
                raise Failure(f"line {cell['line']} of {path}: {name} is a {master}, not a {cell['kind']}")
            if library_cell.state_pin() is None:
                raise Failure(f"line {cell['line']} of {path}: {master} has no output of its stored bit")
            edge = clock_edge(design, context, local, library_cell, clock)
            if edge != cell["edge"]:
                raise Failure(f"chain {chain['index']} slot {cell['slot']}: {name} is '{cell['edge']}' in the file, "
                              f"the netlist gives '{edge}'")
        say(f"chain {chain['index']}: {len(chain['cells'])} cells in the netlist, edges agree, "
            f"{chain['length']} shift clocks, {chain['scan_in']} to {chain['scan_out']}")

    # nothing left out: each cell's scan input and each scan-out port come from a listed cell or a scan-in port.
    # Order and inversion are left to the simulation.
    listed = {cell["name"] for chain in chains["chains"] for cell in chain["cells"]}

    def source_of(value, what):
        if not (isinstance(value, tuple) and value[0] == "signal"):
            raise Failure(f"{what} does not trace to a storage element or scan-in port in shift ({describe(value)})")
        if value[1][0] == "cell" and value[1][1] not in listed:
            raise Failure(f"{what} comes from {value[1][1]}, which the file does not list")
        if value[1][0] == "port" and value[1][2] not in scan_ins:
            raise Failure(f"{what} comes from port {value[1][2]}, which is no chain's scan-in port")

    for chain in chains["chains"]:
        for cell in chain["cells"]:
            context, local = "", cell["name"]
            if cell["segment"] is not None:
                context, local = cell["segment"][2], local[len(cell["segment"][2]) + 1:]
            library_cell = library[design.contexts[context].instances[local][0]]
            value = design.evaluate(context, local, library_cell, library_cell.data, False, cell["name"])
            source_of(value, f"chain {chain['index']} slot {cell['slot']}: the scan input of {cell['name']}")
        source_of(design.resolve("", chain["scan_out"]), f"chain {chain['index']}: {chain['scan_out']}")
    say("every scan input and scan-out port is driven from a listed cell or a scan-in port")

    # partition chains: the segment starts at the partition's scan-in bit and ends at its scan-out bit
    for chain in chains["chains"]:
        for segment in chain["segments"]:
            _, index, instance = segment["key"]
            first = chain["cells"][segment["cells"][0]]
            last = chain["cells"][segment["cells"][-1]]
            local = first["name"][len(instance) + 1:]
            library_cell = library[design.partition.instances[local][0]]
            source = design.evaluate(instance, local, library_cell, library_cell.data, True, first["name"])
            wanted = ("port", instance, f"{PARTITION_SCAN_IN}[{index}]")
            if not (isinstance(source, tuple) and source[0] == "signal" and source[1] == wanted):
                raise Failure(f"chain {chain['index']}: segment {instance} chain {index} begins with {first['name']}, "
                              f"whose scan input comes from {describe(source)}, not {PARTITION_SCAN_IN}[{index}]")
            end = design.resolve(instance, f"{PARTITION_SCAN_OUT}[{index}]", True)
            if not (isinstance(end, tuple) and end[0] == "signal" and end[1] == ("cell", last["name"])):
                raise Failure(f"chain {chain['index']}: segment {instance} chain {index} ends with {last['name']}, "
                              f"but {PARTITION_SCAN_OUT}[{index}] comes from {describe(end)}")
            say(f"chain {chain['index']}: segment {design.partition.module} {index} at {instance}, "
                f"{len(segment['cells'])} cells from {PARTITION_SCAN_IN}[{index}] to {PARTITION_SCAN_OUT}[{index}]")
    for context in partitions:
        count = sum(1 for chain in chains["chains"] for cell in chain["cells"]
                    if cell["segment"] and cell["segment"][2] == context)
        say(f"{count} cells of {context} listed in segments")
    return total


def describe(value):
    if isinstance(value, int):
        return f"constant {value}"
    if value[0] == "unknown":
        return f"an unresolved net ({value[1]})"
    kind, *where = value[1]
    text = "port " + "/".join(part for part in where if part) if kind == "port" else f"cell {where[0]}"
    return text + (" inverted" if value[2] else "")


def clock_edge(design, context, local, cell, clock):
    full = local if context == "" else f"{context}/{local}"
    value = design.evaluate(context, local, cell, cell.clock, False, full)
    if isinstance(value, tuple) and value[0] == "signal" and value[1] == ("port", "", clock):
        if cell.kind == "ff":
            return "fall" if value[2] else "rise"
        return "low" if value[2] else "high"
    return f"not clocked by {clock} in shift ({describe(value)})"


# Bench

def bench_key(paths, clock):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(open(path, "rb").read())
    digest.update(clock.encode())
    return digest.hexdigest()[:16]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_bench(design, clock, directory):
    top = design.top
    inputs = [bit for bit, direction in top.port_bits if direction == "input" and bit != clock]
    outputs = [bit for bit, direction in top.port_bits if direction == "output"]
    storage = []
    for context, netlist in design.contexts.items():
        for instance in netlist.order:
            cell = design.library.get(netlist.instances[instance][0])
            if cell is not None and cell.storage():
                path = "dut." + (escaped(context) + "." if context else "") + escaped(instance)
                full = instance if context == "" else f"{context}/{instance}"
                storage.append((full, f"{path}.{cell.state_pin()}"))

    connections = []
    for name, (direction, span) in top.ports.items():
        bits = Netlist.bits(name, span)
        if direction == "input":
            terms = ["clock" if bit == clock else f"stimulus_bits[{inputs.index(bit)}]" for bit in bits]
        else:
            terms = [f"output_bits[{outputs.index(bit)}]" for bit in bits]
        connections.append(f"    .{escaped(name)}({{{', '.join(terms)}}})")

    ports = ",\n".join(connections)
    samples = "\n".join(f"    cells[{index}] = {path};" for index, (_, path) in enumerate(storage))
    text = f"""// Generated by scripts/scan_chain_bench.py from {top.path}
`timescale 1ns/1ps

module scan_chain_tb;

  localparam int INPUTS = {len(inputs)};
  localparam int OUTPUTS = {len(outputs)};
  localparam int CELLS = {len(storage)};
  localparam int DEPTH = {DEPTH};

  logic clock = 1'b0;
  logic [INPUTS-1:0] stimulus_bits = '0;
  wire [OUTPUTS-1:0] output_bits;
  logic [INPUTS:0] stimulus [DEPTH];
  logic [CELLS-1:0] cells;

  {top.module} dut (
{ports}
  );

  task automatic sample();
{samples}
  endtask

  // drive one period from the table: inputs in the low phase, rising edge at 10 ns, falling at 30 ns
  initial begin
    string table_path;
    string log_path;
    int periods;
    int log;

    if (!$value$plusargs("stimulus=%s", table_path) || !$value$plusargs("log=%s", log_path)
        || !$value$plusargs("periods=%d", periods)) begin
      $display("scan_chain_tb: give +stimulus=, +log= and +periods=");
      $finish;
    end
    $readmemb(table_path, stimulus, 0, periods - 1);
    log = $fopen(log_path, "w");
    for (int period = 1; period <= periods; period++) begin
      stimulus_bits = stimulus[period - 1][INPUTS-1:0];
      #10 clock = 1'b1;
      #10;
      if (stimulus[period - 1][INPUTS]) begin
        sample();
        $fwrite(log, "H %0d %b\\n", period, cells);
      end
      #10 clock = 1'b0;
      #5 $fwrite(log, "O %0d %b\\n", period, output_bits);
      if (stimulus[period - 1][INPUTS]) begin
        #{STOP_PAUSE};
        sample();
        $fwrite(log, "L %0d %b\\n", period, cells);
      end
      #5;
      if (period % 1000 == 0) begin
        $display("scan_chain_tb: %0d of %0d periods", period, periods);
      end
    end
    $fwrite(log, "END %0d\\n", periods);
    $fclose(log);
    $display("scan_chain_tb: %0d periods done", periods);
    $finish;
  end

endmodule
"""
    with open(os.path.join(directory, "scan_chain_tb.sv"), "w") as out:
        out.write(text)
    with open(os.path.join(directory, "ports.json"), "w") as out:
        json.dump({"inputs": inputs, "outputs": outputs, "cells": [full for full, _ in storage]}, out)
    return len(storage)


def strip_physical(source, target):
    """Copy a netlist without the instances that connect nothing (fillers, corners)."""
    pattern = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+ |[A-Za-z_]\S*)\s*\(\s*\)\s*;\s*$")
    removed = 0
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if pattern.match(line):
                removed += 1
            else:
                out.write(line)
    return removed


# Patterns

def plan(chains, level):
    longest = max(chain["length"] for chain in chains["chains"])
    codes = max(1, math.ceil(math.log2(longest + 1)))
    loads = codes + 1
    periods = (loads + 1) * longest
    generator = random.Random(f"{level} {longest}")
    streams = []
    for chain in chains["chains"]:
        stream = [generator.randint(0, 1) for _ in range(periods)]
        for load in range(codes):
            stop = (load + 1) * longest
            for slot in range(1, chain["length"] + 1):
                stream[stop - slot] = (slot >> load) & 1
        streams.append(stream)
    return {"longest": longest, "codes": codes, "loads": loads, "periods": periods, "streams": streams}


def prepare(options):
    library = read_library(options.liberty)
    say(f"{len(library)} cells read from the Liberty files")
    chains = read_chain_file(options.chains)
    check_slots(chains, options.chains)
    say(f"{options.chains}: design {chains['design']}, {len(chains['chains'])} chains, "
        f"{sum(len(chain['cells']) for chain in chains['chains'])} cells, slots agree with the edges")

    top = Netlist(options.netlist)
    say(f"{options.netlist}: module {top.module}, {len(top.instances)} instances")
    partition = None
    if options.partition:
        partition = Netlist(options.partition)
        say(f"{options.partition}: module {partition.module}, {len(partition.instances)} instances")
    if options.level != "sort_network" and partition is None:
        raise Failure(f"{options.level} needs the partition's netlist")
    if partition is not None and partition.module not in {master for master, _ in top.instances.values()}:
        raise Failure(f"{top.module} has no instance of {partition.module}")
    design = Design(top, partition, library)
    total = check_design(options.level, chains, design, options.chains)
    say(f"{total} cells are storage elements of the netlist, clocked as the file says")
    listed = {cell["name"] for chain in chains["chains"] for cell in chain["cells"]}
    unlisted = []
    for context, netlist in design.contexts.items():
        for instance, (master, _) in netlist.instances.items():
            if master in library and library[master].storage():
                full = instance if context == "" else f"{context}/{instance}"
                if full not in listed:
                    unlisted.append(full)
    if unlisted:
        say(f"{len(unlisted)} storage elements of the netlist are on no chain of the file: "
            + " ".join(sorted(unlisted)[:SHOWN]) + (" ..." if len(unlisted) > SHOWN else ""))

    # bench of the netlist, shared by every chain file of the same netlists
    clock = chains["procedure"]["clock"]
    sources = [options.netlist] + ([options.partition] if options.partition else [])
    key = bench_key(sources + [os.path.abspath(__file__)] + options.liberty, clock)
    bench = os.path.join(options.bench, key)
    os.makedirs(bench, exist_ok=True)
    if not os.path.exists(os.path.join(bench, "ports.json")):
        for index, source in enumerate(sources):
            removed = strip_physical(source, os.path.join(bench, f"netlist{index}.v"))
            say(f"{source}: {removed} instances without connections left out of the bench")
        count = write_bench(design, clock, bench)
        say(f"bench {bench}: {count} storage elements sampled")
    with open(os.path.join(bench, "ports.json")) as text:
        ports = json.load(text)

    # stimulus: one line a period, the stop flag first, then the inputs from the last to the first
    patterns = plan(chains, options.level)
    if patterns["periods"] > DEPTH:
        raise Failure(f"{patterns['periods']} periods do not fit the bench's table of {DEPTH}")
    say(f"{patterns['codes']} coded loads and 1 random load of {patterns['longest']} periods, "
        f"{patterns['periods']} periods in all")
    scan_ins = {chain["scan_in"]: chain["index"] for chain in chains["chains"]}
    with open(os.path.join(options.build, "stimulus.txt"), "w") as out:
        for period in range(1, patterns["periods"] + 1):
            stop = int(period % patterns["longest"] == 0 and period <= patterns["loads"] * patterns["longest"])
            bits = []
            for bit in ports["inputs"]:
                if bit in scan_ins:
                    bits.append(patterns["streams"][scan_ins[bit]][period - 1])
                else:
                    bits.append(design.inputs[bit])
            out.write(str(stop) + "".join(str(bit) for bit in reversed(bits)) + "\n")
    with open(os.path.join(options.build, "expected.json"), "w") as out:
        json.dump({"level": options.level, "chains": chains["chains"], "patterns": patterns, "bench": bench}, out)
    print(bench)


# Verdict

def judge(options):
    with open(os.path.join(options.build, "expected.json")) as text:
        expected = json.load(text)
    with open(os.path.join(expected["bench"], "ports.json")) as text:
        ports = json.load(text)
    patterns = expected["patterns"]
    chains = expected["chains"]
    index_of = {name: index for index, name in enumerate(ports["cells"])}
    samples = {}
    outputs = {}
    ended = False
    for line in open(options.log):
        fields = line.split()
        if fields[0] == "END" and len(fields) == 2:
            ended = int(fields[1]) == patterns["periods"]
        elif fields[0] in ("H", "L") and len(fields) == 3 and len(fields[2]) == len(ports["cells"]):
            samples[(fields[0], int(fields[1]))] = fields[2][::-1]
        elif fields[0] == "O" and len(fields) == 3 and len(fields[2]) == len(ports["outputs"]):
            outputs[int(fields[1])] = fields[2][::-1]
        else:
            raise Failure(f"cannot read the simulation log line {line.strip()!r}")
    if not ended:
        raise Failure("the simulation log ends early")

    # every listed cell at each stop, with the clock stopped low and in the high phase before it, where a fall
    # or low element still holds the bit of the slot after its own
    longest = patterns["longest"]
    mismatches = []
    wrong_cells = set()
    for load in range(patterns["loads"]):
        stop = (load + 1) * longest
        kind = "coded" if load < patterns["codes"] else "random"
        for chain in chains:
            stream = patterns["streams"][chain["index"]]
            matched = 0
            for cell in chain["cells"]:
                position = index_of.get(cell["name"])
                if position is None:
                    raise Failure(f"{cell['name']} is not sampled in the bench")
                seen_low = int(samples[("L", stop)][position])
                want_low = stream[stop - cell["slot"]] ^ cell["inv"]
                delay = 0 if cell["edge"] == "rise" else 1
                seen_high = int(samples[("H", stop)][position])
                checks = [("stopped low", want_low, seen_low)]
                if stop - cell["slot"] - delay >= 0:
                    want_high = stream[stop - cell["slot"] - delay] ^ cell["inv"]
                    checks.append(("clock high", want_high, seen_high))
                good = True
                for phase, want, seen in checks:
                    if want != seen:
                        good = False
                        wrong_cells.add(cell["name"])
                        mismatches.append(f"chain {chain['index']}, slot {cell['slot']}, cell {cell['name']}, "
                                          f"expected {want}, seen {seen} (load {load + 1}, {kind}, {phase})")
                matched += good
            cells = len(chain["cells"])
            count = f"{matched} cells match" if matched == cells else f"{matched} of {cells} cells match"
            say(f"chain {chain['index']}, load {load + 1} of {patterns['loads']}, {count}")

    # every bit at the scan-out port, while loading and unloading
    wrong_bits = 0
    for chain in chains:
        stream = patterns["streams"][chain["index"]]
        position = ports["outputs"].index(chain["scan_out"])
        bits = 0
        wrong = 0
        for period in range(chain["length"], patterns["periods"] + 1):
            shifted = period - chain["length"]
            want = stream[shifted] ^ chain["inverted"]
            seen = int(outputs[period][position])
            bits += 1
            if want != seen:
                wrong += 1
                load = shifted // longest + 1
                mismatches.append(f"chain {chain['index']}, scan-out {chain['scan_out']} before rising edge "
                                  f"{period + 1}, bit {shifted % longest} of load {load}, expected {want}, seen {seen}")
        say(f"chain {chain['index']}, {bits - wrong} of {bits} bits match at {chain['scan_out']}")
        wrong_bits += wrong

    if mismatches:
        for line in mismatches[:SHOWN]:
            say(f"mismatch: {line}")
        cells = f"{len(wrong_cells)} cell" + ("" if len(wrong_cells) == 1 else "s")
        raise Failure(f"{cells} and {wrong_bits} scan-out bits differ from the file, first: "
                      f"{mismatches[0]}")
    cells = sum(len(chain["cells"]) for chain in chains)
    say(f"PASS, {expected['level']}: {len(chains)} chains, {cells} cells, {patterns['loads']} loads")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--level", required=True, choices=sorted(CHAIN_COUNTS))
    first.add_argument("--chains", required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--partition")
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--build", required=True)
    first.add_argument("--bench", required=True)
    second = commands.add_parser("judge")
    second.add_argument("--build", required=True)
    second.add_argument("--log", required=True)
    options = parser.parse_args()
    sys.setrecursionlimit(20000)
    try:
        if options.command == "prepare":
            prepare(options)
        else:
            judge(options)
    except Failure as failure:
        say(f"FAIL, {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
