#!/usr/bin/env python3
"""Signals between units in the flat synthesized netlist, against the specification's limits.

A unit is known only at its flops, clock gates and macros, whose names start with the
unit's instance. For each ordered pair of units we count the source unit's flop and macro
output bits that reach a non-clock input of a flop, clock gate or macro of the destination
through combinational cells alone.
"""

import argparse
import concurrent.futures
import gzip
import os
import re
import sys
from collections import defaultdict

EXPECTED = ["u_ingress_w", "u_ingress_p", "u_sel", "u_cmp", "u_arb", "u_regs", "u_cfg_port",
            "u_clocks"] + [f"u_bank{n}" for n in range(8)]
REGISTER_FILE = "u_regs"
BANK = re.compile(r"u_bank\d+$")


class LinkError(Exception):
    pass


# Liberty models
LIBERTY = re.compile(r"\n[ \t]*(?:(cell|pin|bus|ff|ff_bank|latch|latch_bank|statetable|memory)"
                     r"[ \t]*\([ \t]*\"?([^\s\")]*)|(direction|clock|clock_gating_integrated_cell)"
                     r"[ \t]*:[ \t]*\"?(\w+))")


def read_liberty(path):
    """Each cell's pins as {pin: [direction, is_clock]} and whether the cell holds state."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    cells = {}
    cell = pin = None
    for match in LIBERTY.finditer(text):
        group, name, attribute, value = match.groups()
        if group == "cell":
            cell = cells.setdefault(name, {"pins": {}, "state": False})
            pin = None
        elif cell is None:
            continue
        elif group in ("pin", "bus"):
            # Bit pins inside a bus group take the bus's direction unless they give their own.
            base = name.split("[")[0]
            if group == "pin" and base != name and base in cell["pins"]:
                pin = cell["pins"][base]
            else:
                pin = cell["pins"].setdefault(base, [None, False])
        elif group is not None:
            cell["state"] = True
        elif attribute == "clock_gating_integrated_cell":
            cell["state"] = True
        elif pin is None:
            continue
        elif attribute == "direction":
            pin[0] = value
        elif attribute == "clock" and value == "true":
            pin[1] = True
            cell["state"] = True
    if not cells:
        raise LinkError(f"{path}: no cell")
    return cells


def read_libraries(paths):
    models = {}
    workers = min(len(paths), os.cpu_count() or 1)
    with concurrent.futures.ProcessPoolExecutor(max_workers=workers) as pool:
        for cells in pool.map(read_liberty, paths):
            models.update(cells)
    return models


# Netlist
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*?)\s*;$")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"\s*\.([A-Za-z_][\w$]*)\s*\((.*)\)\s*,?$")
ASSIGN = re.compile(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*;$")
TOKEN = re.compile(r"\s*(?:(\\\S+)\s|([A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?"
                   r"|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([{},]))")
SIMPLE_NET = re.compile(r"[A-Za-z_][\w$]*$")


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.ids = {}
        self.instances = []

    def net(self, name):
        number = self.ids.get(name)
        if number is None:
            number = self.ids[name] = len(self.ids)
        return number

    def bits(self, name, high=None, low=None):
        if high is None and name in self.ranges:
            high, low = self.ranges[name]
        if high is None:
            return [self.net(name)]
        if low is None:
            return [self.net(f"{name}[{high}]")]
        step = -1 if high >= low else 1
        return [self.net(f"{name}[{index}]") for index in range(high, low + step, step)]

    def expression(self, text, where):
        """The nets of a connection, most significant first; None stands for a constant bit."""
        if SIMPLE_NET.match(text) and text not in self.ranges:
            return [self.net(text)]
        nets = []
        position = 0
        text = text.strip() + " "
        while position < len(text.rstrip()):
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                raise LinkError(f"{where}: unparsed connection: {text.strip()}")
            escaped, name, high, low, constant, punctuation = match.groups()
            if escaped:
                nets.append(self.net(escaped))
            elif name:
                nets.extend(self.bits(name, None if high is None else int(high),
                                      None if low is None else int(low)))
            elif constant:
                width = int(constant.split("'")[0] or 1)
                nets.extend([None] * width)
            position = match.end()
        return nets


def read_netlist(path):
    netlist = Netlist()
    with open(path) as source:
        lines = source.read().split("\n")
    state = resume = "outside"
    instance = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if state == "comment":
            if "*/" in stripped:
                state = resume
            continue
        if not stripped or stripped.startswith("//"):
            continue
        if stripped.startswith("/*"):
            if "*/" not in stripped:
                resume, state = state, "comment"
            continue
        if state == "outside":
            if not stripped.startswith("module "):
                raise LinkError(f"{where}: unparsed line: {stripped}")
            state = "header" if not stripped.endswith(");") else "body"
            continue
        if state == "header":
            if stripped.endswith(");"):
                state = "body"
            continue
        if state == "instance":
            if stripped in (");", ") ;"):
                netlist.instances.append(instance)
                state = "body"
                continue
            match = CONNECTION.match(line)
            if not match:
                raise LinkError(f"{where}: unparsed line in {instance[1]}: {stripped}")
            instance[2].append((match.group(1), netlist.expression(match.group(2), where)))
            continue
        if stripped == "endmodule":
            state = "done"
            continue
        if state == "done":
            raise LinkError(f"{where}: a second module or text after endmodule: {stripped}")
        match = DECLARATION.match(line)
        if match:
            high, low, names = match.groups()[1:]
            for name in names.split(","):
                name = name.strip()
                if not name:
                    raise LinkError(f"{where}: unparsed declaration: {stripped}")
                if high is not None:
                    netlist.ranges[name] = (int(high), int(low))
            continue
        match = INSTANCE.match(line)
        if match:
            cell, name = match.groups()
            instance = (cell, name.lstrip("\\").rstrip(), [])
            state = "instance"
            continue
        match = ASSIGN.match(line)
        if match:
            target = netlist.expression(match.group(1), where)
            value = netlist.expression(match.group(2), where)
            if len(target) != len(value):
                raise LinkError(f"{where}: assignment of unequal widths: {stripped}")
            netlist.instances.append(("assign", f"assign@{number}",
                                      [("Y", target), ("A", value)]))
            continue
        raise LinkError(f"{where}: unparsed line: {stripped}")
    if state != "done":
        raise LinkError(f"{path}: ends before endmodule")
    if not netlist.instances:
        raise LinkError(f"{path}: no cell instance")
    return netlist


# Units and their links
def unit_of(name, group_banks):
    unit = name.split(".", 1)[0] if "." in name else "top"
    if group_banks and BANK.match(unit):
        return "banks"
    return unit


def build_graph(netlist, models, group_banks):
    """Sink units of each net, the combinational cells' fanout and the source bits."""
    count = len(netlist.ids)
    sinks = [0] * count
    fanout = [[] for _ in range(count)]
    outputs = []
    sources = []
    units = []
    unit_index = {}
    flops = defaultdict(int)
    unknown = []

    for cell, name, pins in netlist.instances:
        if cell == "assign":
            model = {"pins": {"Y": ["output", False], "A": ["input", False]}, "state": False}
        else:
            model = models.get(cell)
            if model is None:
                unknown.append(f"cell {cell} of {name} is in no Liberty model")
                continue
        directions = []
        for pin, nets in pins:
            direction = model["pins"].get(pin)
            if direction is None or direction[0] not in ("input", "output"):
                unknown.append(f"pin {pin} of {cell} ({name}) has no known direction")
                continue
            directions.append((direction[0], direction[1], nets))

        if model["state"]:
            unit = unit_of(name, group_banks)
            if unit not in unit_index:
                unit_index[unit] = len(units)
                units.append(unit)
            bit = 1 << unit_index[unit]
            flops[unit] += 1
            for direction, is_clock, nets in directions:
                if is_clock:
                    continue
                for net in nets:
                    if net is None:
                        continue
                    if direction == "input":
                        sinks[net] |= bit
                    else:
                        sources.append((unit_index[unit], net))
        else:
            index = len(outputs)
            driven = []
            for direction, is_clock, nets in directions:
                for net in nets:
                    if net is None:
                        continue
                    if direction == "input":
                        fanout[net].append(index)
                    else:
                        driven.append(net)
            outputs.append(driven)

    if unknown:
        shown = "\n  ".join(unknown[:20])
        more = f"\n  and {len(unknown) - 20} more" if len(unknown) > 20 else ""
        raise LinkError(f"unknown cells or pin directions:\n  {shown}{more}")
    return sinks, fanout, outputs, sources, units, flops


def reach(sinks, fanout, outputs, names):
    """The units that each combinational cell's outputs reach, by depth-first search."""
    cells = len(outputs)
    masks = [0] * cells
    state = bytearray(cells)
    successors = [sorted({d for net in driven for d in fanout[net]}) for driven in outputs]
    for root in range(cells):
        if state[root]:
            continue
        state[root] = 1
        stack = [(root, 0)]
        while stack:
            cell, position = stack[-1]
            following = successors[cell]
            while position < len(following) and state[following[position]] == 2:
                position += 1
            if position < len(following):
                stack[-1] = (cell, position + 1)
                successor = following[position]
                if state[successor] == 1:
                    raise LinkError("combinational loop through cell "
                                    f"{names[successor]}")
                state[successor] = 1
                stack.append((successor, 0))
                continue
            mask = 0
            for net in outputs[cell]:
                mask |= sinks[net]
            for successor in following:
                mask |= masks[successor]
            masks[cell] = mask
            state[cell] = 2
            stack.pop()
    return masks


def count_links(netlist, models, group_banks):
    sinks, fanout, outputs, sources, units, flops = build_graph(netlist, models, group_banks)
    names = [name for cell, name, pins in netlist.instances
             if cell == "assign" or not models[cell]["state"]]
    masks = reach(sinks, fanout, outputs, names)

    links = defaultdict(int)
    for unit, net in set(sources):
        mask = sinks[net]
        for cell in fanout[net]:
            mask |= masks[cell]
        mask &= ~(1 << unit)
        destination = 0
        while mask:
            if mask & 1:
                links[(units[unit], units[destination])] += 1
            mask >>= 1
            destination += 1
    return links, flops


# Limits and tables
def read_limits(path):
    limits = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            if len(text) != 3 or not text[2].isdigit():
                raise LinkError(f"{path}:{number}: unparsed line: {line.strip()}")
            limits[(text[0], text[1])] = int(text[2])
    if not limits:
        raise LinkError(f"{path}: no limit")
    return limits


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", action="extend")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--group-banks", action="store_true",
                        help="count the eight bank controllers as one unit, banks")
    args = parser.parse_args()

    try:
        limits = read_limits(args.limits)
        with concurrent.futures.ThreadPoolExecutor(max_workers=1) as side:
            libraries = side.submit(read_libraries, args.liberty)
            netlist = read_netlist(args.netlist)
            models = libraries.result()
        links, flops = count_links(netlist, models, args.group_banks)

        expected = [unit for unit in EXPECTED if not (args.group_banks and BANK.match(unit))]
        expected += ["banks"] if args.group_banks else []
        missing = [unit for unit in expected if not flops.get(unit)]
        if missing:
            raise LinkError(f"no flop or macro of unit {', '.join(missing)}")
        unmatched = sorted({unit for pair in limits for unit in pair if not flops.get(unit)})
        if unmatched:
            raise LinkError(f"{args.limits}: no flop or macro of unit {', '.join(unmatched)}")
    except (OSError, LinkError) as error:
        print(f"unit_links: {error}", file=sys.stderr)
        return 1

    over = []
    rows = []
    pairs = sorted(set(links) | set(limits), key=lambda pair: (-links.get(pair, 0), pair))
    for pair in pairs:
        bits = links.get(pair, 0)
        limit = limits.get(pair)
        verdict = "-" if limit is None else ("FAIL" if bits > limit else "pass")
        if verdict == "FAIL":
            over.append((pair, bits, limit))
        rows.append([pair[0], pair[1], bits, "-" if limit is None else limit, verdict])

    out = [f".. Generated by scripts/unit_links.py from {args.netlist}.", ""]
    out.append("Source bits reaching another unit through combinational cells alone")
    out.append("")
    out.extend(simple_table(["Source", "Destination", "Bits", "Limit", "Verdict"], rows))
    readers = sorted(((pair[1], bits) for pair, bits in links.items() if pair[0] == REGISTER_FILE),
                     key=lambda row: (-row[1], row[0]))
    out += ["", "Register file bits reaching each reader", ""]
    out.extend(simple_table(["Reader", "Bits"], [list(row) for row in readers]))
    out += ["", "Flops, clock gates and macros by unit", ""]
    out.extend(simple_table(["Unit", "Cells"], [[unit, flops[unit]] for unit in sorted(flops)]))
    if over:
        out.append("")
    for (source, destination), bits, limit in over:
        out.append(f"FAIL {source} -> {destination}: {bits} bits, limit {limit}")
    print("\n".join(out))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
