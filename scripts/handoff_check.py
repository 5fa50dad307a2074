#!/usr/bin/env python3
"""Read-back of the hand-off views of sncp against its netlist and constraints."""

import argparse
import re
import sys

TOP = "sncp"


class Failures:
    def __init__(self):
        self.count = 0
        self.shown = {}

    def add(self, view, text):
        self.count += 1
        shown = self.shown.get(view, 0)
        if shown < 60:
            print(f"FAIL {view}: {text}")
        elif shown == 60:
            print(f"FAIL {view}: further failures left out")
        self.shown[view] = shown + 1


def bits(name, high=None, low=None):
    if high is None:
        return [name]
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


# Netlist: {port bit: direction}, and the inputs that nothing reads
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + TOP + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {TOP} in {path}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(match.group(1)):
        for name in names.split(","):
            name = name.strip()
            width = (int(high), int(low)) if high else (None, None)
            for bit in bits(name, *width):
                ports[bit] = direction
    if not ports:
        raise ValueError(f"no ports in module {TOP} of {path}")

    # Inputs that no cell or assignment reads can carry no arc.
    used = set(re.findall(r"\.\w+\(\s*([^\s()]+)\s*\)", match.group(1)))
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", match.group(1)):
        used.update(right.split())
    unread = {port for port, direction in ports.items() if direction == "input" and port not in used}
    return ports, unread


# LEF: {pin: (direction, use)}, and the layers of the obstructions
def read_lef(path):
    pins = {}
    obstructions = set()
    macro = None
    pin = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif macro != TOP:
            continue
        elif key == "PIN":
            pin = words[1]
            pins[pin] = [None, "SIGNAL"]
        elif key == "DIRECTION" and pin:
            pins[pin][0] = words[1].lower()
        elif key == "USE" and pin:
            pins[pin][1] = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER" and in_obs:
            obstructions.add(words[1])
        elif key == "END":
            if len(words) > 1 and words[1] == pin:
                pin = None
            elif len(words) == 1 and in_obs:
                in_obs = False
            elif len(words) > 1 and words[1] == TOP:
                macro = None
    if not pins:
        raise ValueError(f"no macro {TOP} with pins in {path}")
    return {name: tuple(value) for name, value in pins.items()}, obstructions


# Liberty: a tree of groups (kind, arguments, attributes, children)
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([{}();:,])|\\\n|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    size = len(text)
    while position < size:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise ValueError(f"unreadable Liberty near: {text[position:position + 60]!r}")
        position = match.end()
        quoted, punctuation, word = match.groups()
        if quoted is not None:
            yield ("word", quoted)
        elif punctuation:
            yield ("mark", punctuation)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def group_body(group):
        nonlocal index
        while index < len(stream):
            kind, value = stream[index]
            if (kind, value) == ("mark", "}"):
                index += 1
                return group
            if kind != "word":
                raise ValueError(f"unexpected {value!r} in group {group.kind}")
            name = value
            index += 1
            mark = stream[index][1]
            if mark == ":":
                index += 1
                values = []
                while stream[index] != ("mark", ";"):
                    values.append(stream[index][1])
                    index += 1
                index += 1
                group.attributes[name] = " ".join(values)
            elif mark == "(":
                index += 1
                arguments = []
                while stream[index] != ("mark", ")"):
                    if stream[index][0] == "word":
                        arguments.append(stream[index][1])
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == ("mark", "{"):
                    index += 1
                    group.children.append(group_body(Group(name, arguments)))
                else:
                    if index < len(stream) and stream[index] == ("mark", ";"):
                        index += 1
                    group.attributes.setdefault(name, arguments)
            else:
                raise ValueError(f"unexpected {mark!r} after {name} in group {group.kind}")
        raise ValueError(f"group {group.kind} is not closed")

    root = Group("file", [])
    group_body(root)
    return root


# Liberty cell: {pin: direction}, {clock pins}, {pin: [(related pin, timing type)]}
def read_liberty(path):
    root = parse_liberty(open(path).read() + "\n}")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    cells = [cell for cell in library.groups("cell") if cell.arguments == [TOP]]
    if len(cells) != 1:
        raise ValueError(f"{path} holds no cell {TOP}")
    cell = cells[0]
    bus_types = {}
    for bus_type in library.groups("type"):
        attributes = bus_type.attributes
        bus_types[bus_type.arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    directions, clocks, arcs = {}, set(), {}

    def take(pin, direction, group):
        directions[pin] = direction
        if group.attributes.get("clock") == "true":
            clocks.add(pin)
        for timing in group.groups("timing"):
            arcs.setdefault(pin, []).append((timing.attributes.get("related_pin"), timing.attributes.get("timing_type")))

    for pin in cell.groups("pin"):
        take(pin.arguments[0], pin.attributes.get("direction"), pin)
    for bus in cell.groups("bus"):
        name = bus.arguments[0]
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in bus_types:
            raise ValueError(f"bus {name} has no type in {path}")
        listed = {pin.arguments[0]: pin for pin in bus.groups("pin")}
        for bit in bits(name, *bus_types[bus_type]):
            member = listed.pop(bit, None)
            direction = (member.attributes.get("direction") if member else None) or bus.attributes.get("direction")
            take(bit, direction, member or bus)
        for extra in listed:
            directions[extra] = "outside its bus type"
    return directions, clocks, arcs


# SDC: clocks by port, and each port's delay clocks, false paths and constants
def sdc_words(text):
    """Commands of a Tcl-like script as lists of words, with brackets kept as one word."""
    commands, words, word, depth, bracket = [], [], "", 0, 0
    text = re.sub(r"\\\n", " ", text)
    index = 0
    while index < len(text):
        char = text[index]
        if depth == 0 and bracket == 0 and char == "#" and not words and not word:
            index = text.find("\n", index)
            if index < 0:
                break
            continue
        if char == "{" and bracket == 0:
            depth += 1
            if depth == 1:
                index += 1
                continue
        elif char == "}" and bracket == 0 and depth:
            depth -= 1
            if depth == 0:
                index += 1
                continue
        elif char == "[" and depth == 0:
            bracket += 1
        elif char == "]" and depth == 0 and bracket:
            bracket -= 1
        if depth == 0 and bracket == 0 and char in " \t":
            if word:
                words.append(word)
                word = ""
        elif depth == 0 and bracket == 0 and char in "\n;":
            if word:
                words.append(word)
                word = ""
            if words:
                commands.append(words)
                words = []
        else:
            word += char
        index += 1
    if word:
        words.append(word)
    if words:
        commands.append(words)
    if depth or bracket:
        raise ValueError("unbalanced braces or brackets")
    return commands


class Sdc:
    IGNORED = {"set_clock_uncertainty", "set_load", "set_driving_cell", "set_timing_derate", "set_propagated_clock",
               "set_max_delay"}

    def __init__(self, path, ports):
        self.ports = ports
        self.variables = {}
        self.clocks = {}
        self.delays = {}
        self.false_from = set()
        self.false_to = set()
        self.constants = set()
        for words in sdc_words(open(path).read()):
            self.command(words, path)

    def match(self, patterns):
        found = set()
        for pattern in patterns.split():
            # The timer's patterns know only * and ?, so brackets stand for themselves.
            regex = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
            hits = [port for port in self.ports if regex.fullmatch(port) or regex.fullmatch(base(port))]
            if not hits:
                raise ValueError(f"no port matches {pattern}")
            found.update(hits)
        return found

    def objects(self, word):
        if word.startswith("$"):
            name = word[1:]
            if name not in self.variables:
                raise ValueError(f"unknown variable {word}")
            return self.variables[name]
        match = re.fullmatch(r"\[\s*(\w+)\s*(.*?)\s*\]", word, re.S)
        if not match:
            return ("text", word)
        command, argument = match.groups()
        argument = argument.strip().strip("{}")
        if command == "get_ports":
            return ("ports", self.match(argument))
        if command == "all_inputs":
            return ("ports", {port for port, direction in self.ports.items() if direction == "input"})
        if command == "all_outputs":
            return ("ports", {port for port, direction in self.ports.items() if direction == "output"})
        if command in ("get_clocks", "all_clocks", "get_cells", "get_pins", "get_lib_cells"):
            return (command, argument)
        raise ValueError(f"unknown command {command}")

    def ports_of(self, words):
        found = set()
        for word in words:
            kind, value = self.objects(word)
            if kind == "ports":
                found |= value
        return found

    def command(self, words, path):
        name = words[0]
        if name == "set" and len(words) == 3:
            self.variables[words[1]] = self.objects(words[2])
        elif name == "create_clock":
            clock = words[words.index("-name") + 1] if "-name" in words else None
            sources = self.ports_of(words[1:])
            if clock is None or len(sources) != 1:
                raise ValueError(f"unreadable clock in {path}: {' '.join(words)}")
            self.clocks[clock] = sources.pop()
        elif name in ("set_input_delay", "set_output_delay"):
            if "-clock" not in words:
                raise ValueError(f"port delay without a clock in {path}: {' '.join(words)}")
            clock = words[words.index("-clock") + 1]
            for port in self.ports_of(words[-1:]):
                self.delays.setdefault(port, set()).add(clock)
        elif name == "set_false_path":
            if "-hold" in words or "-setup" in words:
                return
            for option, into in (("-from", self.false_from), ("-to", self.false_to)):
                if option in words:
                    into |= self.ports_of([words[words.index(option) + 1]])
        elif name == "set_case_analysis":
            self.constants |= self.ports_of(words[2:])
        elif name not in self.IGNORED:
            raise ValueError(f"unread command in {path}: {' '.join(words)}")


def check_ports(failures, view, ports, directions):
    missing = {}
    for port, direction in sorted(ports.items()):
        if port not in directions:
            missing.setdefault(base(port), []).append(port)
        elif directions[port] != direction:
            failures.add(view, f"{port} is {directions[port]}, the netlist's is {direction}")
    widths, seen = {}, {}
    for port in ports:
        widths[base(port)] = widths.get(base(port), 0) + 1
    for pin in directions:
        seen[base(pin)] = seen.get(base(pin), 0) + 1
    for bus, width in sorted(widths.items()):
        if width > 1 and 0 < seen.get(bus, 0) != width:
            failures.add(view, f"{bus} is {seen.get(bus, 0)} bits wide, the netlist's is {width}")
    for bus, names in sorted(missing.items()):
        text = f"{bus}, all {len(names)} bits," if len(names) == widths[bus] > 1 else " ".join(names)
        failures.add(view, f"{text} missing")
    for pin in sorted(set(directions) - set(ports)):
        failures.add(view, f"{pin} is no port of the netlist")


def check_liberty(failures, view, ports, unread, liberty, sdc):
    directions, clocks, arcs = liberty
    check_ports(failures, view, ports, directions)

    clock_ports = set(sdc.clocks.values())
    for pin in sorted(clock_ports - clocks):
        failures.add(view, f"{pin} is a clock in the SDC and no clock pin")
    for pin in sorted(clocks - clock_ports):
        failures.add(view, f"{pin} is a clock pin and no clock in the SDC")

    counts = {"setup": 0, "hold": 0, "clock_to_output": 0}
    for port, direction in sorted(ports.items()):
        if port in clock_ports or port in sdc.constants or port not in directions:
            continue
        found = arcs.get(port, [])
        related = {pin for pin, kind in found if kind and not kind.startswith(("min_", "max_", "minimum_"))}
        for pin in sorted(related - clock_ports):
            failures.add(view, f"{port} has an arc to {pin}, which is no clock of the SDC")
        clocks_of = sdc.delays.get(port, set())
        exempt = port in unread or port in (sdc.false_from if direction == "input" else sdc.false_to)
        if not clocks_of or exempt:
            continue
        for clock in sorted(clocks_of):
            source = sdc.clocks.get(clock)
            if source is None:
                failures.add(view, f"{port} has a delay on {clock}, which the SDC does not create")
                continue
            kinds = {kind for pin, kind in found if pin == source}
            if direction == "input":
                for check in ("setup", "hold"):
                    if kinds & {f"{check}_rising", f"{check}_falling"}:
                        counts[check] += 1
                    else:
                        failures.add(view, f"{port} has no {check} arc to {source}")
            else:
                if kinds & {"rising_edge", "falling_edge"}:
                    counts["clock_to_output"] += 1
                else:
                    failures.add(view, f"{port} has no clock-to-output arc from {source}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--sdc", action="append", default=[], required=True,
                        help="the constraints of each --liberty, in the same order")
    parser.add_argument("--other-sdc", action="append", default=[],
                        help="constraints of another mode, read for their ports and commands alone")
    options = parser.parse_args()
    if len(options.liberty) != len(options.sdc):
        parser.error("give one --sdc for each --liberty")

    failures = Failures()
    try:
        ports, unread = read_netlist(options.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    print(f"netlist: {len(ports)} port bits, {len(unread)} inputs read by nothing: {' '.join(sorted(unread))}")

    try:
        pins, obstructions = read_lef(options.lef)
        supplies = {name: use for name, (direction, use) in pins.items() if use in ("POWER", "GROUND")}
        check_ports(failures, "lef", ports, {name: direction for name, (direction, use) in pins.items()
                                             if name not in supplies})
        for use in ("POWER", "GROUND"):
            if use not in supplies.values():
                failures.add("lef", f"no {use.lower()} pin")
        if not obstructions:
            failures.add("lef", "no obstructions")
        print(f"lef: {len(pins) - len(supplies)} signal pins, supplies {' '.join(sorted(supplies))},"
              f" obstructions on {len(obstructions)} layers")
    except (OSError, ValueError) as error:
        failures.add("lef", str(error))

    for liberty_path, sdc_path in zip(options.liberty, options.sdc):
        view = liberty_path.rsplit("/", 1)[-1]
        try:
            sdc = Sdc(sdc_path, ports)
            liberty = read_liberty(liberty_path)
            counts = check_liberty(failures, view, ports, unread, liberty, sdc)
            print(f"{view}: clock pins {' '.join(sorted(liberty[1]))}; inputs with setup and hold arcs"
                  f" {counts['setup']} and {counts['hold']}, outputs with clock-to-output arcs"
                  f" {counts['clock_to_output']}, against {sdc_path.rsplit('/', 1)[-1]}")
        except (OSError, ValueError, KeyError, IndexError) as error:
            failures.add(view, f"unreadable: {error}")

    for sdc_path in options.other_sdc:
        view = sdc_path.rsplit("/", 1)[-1]
        try:
            sdc = Sdc(sdc_path, ports)
            print(f"{view}: clocks {' '.join(sorted(sdc.clocks))}, {len(sdc.delays)} ports with delays")
        except (OSError, ValueError) as error:
            failures.add(view, f"unreadable: {error}")

    if failures.count:
        print(f"HANDOFF CHECK FAIL: {failures.count} mismatches")
        return 1
    print("HANDOFF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
