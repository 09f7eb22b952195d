#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.001
WALK_DEPTH = 6
TOP_GROUPS = 60

CLOCK_PORTS = {"core_clk": "core", "tap_a_clk": "tap_a", "tap_b_clk": "tap_b", "pclk": "pclk"}
REGIONAL_GATES = {
    "u_clkctl.g_slice_gate[0].u_gate.u_gate": "slice 0",
    "u_clkctl.g_slice_gate[1].u_gate.u_gate": "slice 1",
    "u_clkctl.g_slice_gate[2].u_gate.u_gate": "slice 2",
    "u_clkctl.g_slice_gate[3].u_gate.u_gate": "slice 3",
    "u_clkctl.u_gate_stats.u_gate": "stats",
    "u_clkctl.u_gate_fe.u_gate": "front end",
}
UNGATED = "ungated core"
REGION_ORDER = [UNGATED, "front end", "stats", "slice 0", "slice 1", "slice 2", "slice 3", "tap_a", "tap_b", "pclk"]
KINDS = ["sequential", "clock gate", "clock tree", "combinational", "physical"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
GATE_TYPES = re.compile(r"sg13g2_s?lgcp_")
BUFFER_TYPES = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
SEQUENTIAL_TYPES = re.compile(r"sg13g2_(s?df|dl[hl])")
PHYSICAL_TYPES = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
MEMORY_TYPES = re.compile(r"RM_IHPSG13_")


class CheckError(Exception):
    pass


# NETLIST
TOKEN = re.compile(
    r"\\(\S+)|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)",
    re.S)
ESCAPED, NAME, NUMBER = 1, 2, 3


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name -> direction
        self.widths = {}  # net or port name -> (msb, lsb)
        self.cells = []  # (instance, type, {pin: [nets]})

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = [(match.lastindex, match.group(match.lastindex))
                       for match in TOKEN.finditer(Path(path).read_text()) if match.lastindex]
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: '{expected}' expected, '{token[1]}' found (token {self.position})")
        self.position += 1
        return token

    def name(self):
        kind, text = self.take()
        if kind == ESCAPED:
            return "\\" + text
        if kind == NAME:
            return text
        raise CheckError(f"{self.path}: a name expected, '{text}' found (token {self.position})")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression(module)
                if self.take()[1] == "}":
                    return nets
        if kind == NUMBER:
            self.take()
            return ["const"]
        name = self.name()
        if self.peek()[1] == "[":
            self.take()
            index = self.take()[1]
            if self.peek()[1] == ":":
                raise CheckError(f"{self.path}: part select of {name} is not handled")
            self.take("]")
            return [f"{name}[{index}]"]
        return module.bits(name)


def parse_netlist(path):
    reader = Reader(path)
    modules = {}
    while reader.peek()[0] is not None:
        reader.take("module")
        module = Module(reader.name())
        modules[module.name] = module
        if reader.peek()[1] == "(":
            while reader.take()[1] != ")":
                pass
        reader.take(";")
        while True:
            keyword = reader.take()[1]
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                if reader.peek()[1] in ("wire", "reg"):
                    reader.take()
                width = reader.range()
                while True:
                    name = reader.name()
                    if width:
                        module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                    if reader.take()[1] == ";":
                        break
                continue
            if keyword == "assign":
                raise CheckError(f"{path}: assign statements are not handled")
            cell_type = keyword
            instance = reader.name().lstrip("\\")
            pins = {}
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take()[1]
                reader.take("(")
                pins[pin] = [] if reader.peek()[1] == ")" else reader.expression(module)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            module.cells.append((instance, cell_type, pins))
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def kind_of(cell_type, path):
    if MEMORY_TYPES.match(cell_type):
        return "memory"
    if PHYSICAL_TYPES.match(cell_type):
        return "physical"
    if SEQUENTIAL_TYPES.match(cell_type):
        return "sequential"
    if GATE_TYPES.match(cell_type):
        return "clock gate"
    if cell_type.startswith("sg13g2_"):
        return "combinational"
    raise CheckError(f"{path}: unknown cell type {cell_type}")


def is_output(cell_type, pin):
    return pin in OUTPUT_PINS or (MEMORY_TYPES.match(cell_type) is not None and "DOUT" in pin)


# Leaf cells of one module with their connectivity; hierarchical instances are kept as boundaries.
class Level:
    def __init__(self, module, path, children):
        self.module = module
        self.names = []
        self.types = []
        self.kinds = []
        self.inputs = []
        self.outputs = []
        self.pins = []
        self.index = {}
        self.children = {}  # instance -> pins
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, cell_type, pins in module.cells:
            if cell_type in children:
                self.children[instance] = pins
                for pin, nets in pins.items():
                    if children[cell_type].ports.get(pin) == "output":
                        for net in nets:
                            self.driver[net] = None
                continue
            number = len(self.names)
            self.index[instance] = number
            self.names.append(instance)
            self.types.append(cell_type)
            self.kinds.append(kind_of(cell_type, path))
            self.pins.append({pin: nets[0] for pin, nets in pins.items() if len(nets) == 1})
            inputs, outputs = [], []
            for pin, nets in pins.items():
                output = is_output(cell_type, pin)
                for net in nets:
                    if net == "const":
                        continue
                    if output:
                        outputs.append(net)
                        self.driver[net] = number
                    else:
                        inputs.append(net)
                        self.loads[net].append((number, pin))
            self.inputs.append(inputs)
            self.outputs.append(outputs)


# CLOCK TRACE
# A label is (domain, region, local gate); a regional gate sets the region and any other gate the local gate.
def trace_clocks(level, seeds):
    labels = dict(seeds)
    queue = list(seeds)
    child_feeds = {}
    while queue:
        net = queue.pop()
        domain, region, local = labels[net]
        for cell, pin in level.loads.get(net, ()):
            cell_type = level.types[cell]
            name = level.names[cell]
            if BUFFER_TYPES.match(cell_type) and pin == "A":
                label = (domain, region, local)
                output = level.pins[cell].get("X") or level.pins[cell].get("Y")
            elif GATE_TYPES.match(cell_type) and pin == "CLK":
                if name in REGIONAL_GATES:
                    label = (domain, REGIONAL_GATES[name], None)
                else:
                    label = (domain, region, name)
                output = level.pins[cell].get("GCLK")
            else:
                continue
            if output is None:
                continue
            if output in labels:
                if labels[output] != label:
                    raise CheckError(f"clock net {output} is reached as {labels[output]} and as {label}")
                continue
            labels[output] = label
            queue.append(output)
    for instance, pins in level.children.items():
        for pin, nets in pins.items():
            for net in nets:
                if net in labels:
                    child_feeds[(instance, pin)] = labels[net]
    return labels, child_feeds


def clock_input(level, cell):
    pins = level.pins[cell]
    if GATE_TYPES.match(level.types[cell]) or level.kinds[cell] == "sequential":
        return pins.get("CLK")
    return pins.get("A")


# UNIT AND REGION WALK
def name_unit(name, own):
    if "." in name:
        return name.split(".", 1)[0]
    if "$" in name:
        return own
    return None


def vote(counter):
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]


# Cells take the label of the register (or gate or memory) their output reaches first, else of the one that
# reaches their inputs first. Both walks run from all registers at once, and where several are reached in the
# same step the most frequent label wins. Buffers and inverters are passed without counting a level, because
# repair buffering chains them more than ten deep on reset and other high-fanout nets.
def spread(level, anchors, movable, neighbours):
    labels = {}
    current = dict(anchors)
    waiting = defaultdict(Counter)
    depth = 0
    while True:
        free = defaultdict(Counter)
        for cell, label in current.items():
            for other in neighbours(cell):
                if other in movable and other not in labels:
                    if BUFFER_TYPES.match(level.types[other]):
                        free[other][label] += 1
                    else:
                        waiting[other][label] += 1
        if free:
            current = {cell: vote(counter) for cell, counter in free.items()}
            labels.update(current)
            continue
        depth += 1
        if depth > WALK_DEPTH:
            return labels
        current = {cell: vote(counter) for cell, counter in waiting.items() if cell not in labels}
        waiting = defaultdict(Counter)
        if not current:
            return labels
        labels.update(current)


def walk_labels(level, anchors, movable):
    def drivers(cell):
        for net in level.inputs[cell]:
            source = level.driver.get(net)
            if source is not None:
                yield source

    def sinks(cell):
        for net in level.outputs[cell]:
            for sink, _pin in level.loads.get(net, ()):
                yield sink

    labels = spread(level, anchors, movable, drivers)
    for cell, label in spread(level, anchors, movable, sinks).items():
        labels.setdefault(cell, label)
    return labels


def classify(level, clock_labels, own, region_of_label):
    clock_nets = set(clock_labels)
    kinds = list(level.kinds)
    for cell, kind in enumerate(kinds):
        if kind == "combinational" and BUFFER_TYPES.match(level.types[cell]) and level.pins[cell].get("A") in clock_nets:
            kinds[cell] = "clock tree"
    units = [None] * len(kinds)
    regions = [None] * len(kinds)
    anchors = {}
    movable = set()
    for cell, kind in enumerate(kinds):
        name = level.names[cell]
        if kind == "physical":
            units[cell], regions[cell] = "physical", "physical"
            continue
        if kind == "clock tree":
            units[cell] = "clock tree"
            regions[cell] = region_of_label(clock_labels[level.pins[cell]["A"]])
            continue
        if kind in ("sequential", "clock gate", "memory"):
            if kind == "memory":
                clock = level.pins[cell].get("A_CLK") or level.pins[cell].get("B_CLK")
            else:
                clock = clock_input(level, cell)
            if clock not in clock_labels:
                raise CheckError(f"{level.names[cell]}: its clock pin ({clock}) is reached from no clock port")
            units[cell] = name_unit(name, own) or "unassigned"
            regions[cell] = region_of_label(clock_labels[clock])
            anchors[cell] = (units[cell], regions[cell])
            continue
        movable.add(cell)
    labels = walk_labels(level, anchors, movable)
    for cell in movable:
        label = labels.get(cell, ("unassigned", "unassigned"))
        units[cell] = name_unit(level.names[cell], own) or label[0]
        regions[cell] = label[1]
    return kinds, units, regions


# POWER REPORTS
def read_instances(path):
    power = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) != 5:
                continue
            try:
                values = [float(word) for word in words[:4]]
            except ValueError:
                continue
            name = re.sub(r"\\(.)", r"\1", words[4])
            if name in power:
                raise CheckError(f"{path}: {name} is listed twice")
            power[name] = values
    if not power:
        raise CheckError(f"{path}: no instance lines")
    return power


def read_summary(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[words[0]] = float(words[4])
    if "Total" not in rows or "Macro" not in rows:
        raise CheckError(f"{path}: no Total or Macro line")
    return rows


# DUMP
def read_dump_header(handle, scope, levels):
    path = []
    timescale = None
    codes = {}  # (level, instance) -> {pin: code}
    ports = {}
    depth = len(scope)
    words_pending = None
    for raw in handle:
        line = raw.decode(errors="replace")
        if words_pending is not None:
            words_pending += line.split()
            if "$end" in words_pending:
                timescale = " ".join(words_pending[:words_pending.index("$end")])
                words_pending = None
            continue
        words = line.split()
        if not words:
            continue
        command = words[0]
        if command == "$enddefinitions":
            break
        if command == "$scope":
            path.append(words[2])
        elif command == "$upscope":
            path.pop()
        elif command == "$timescale":
            rest = words[1:]
            if "$end" in rest:
                timescale = " ".join(rest[:rest.index("$end")])
            else:
                words_pending = rest
        elif command == "$var" and path[:depth] == scope:
            width, code, reference = int(words[2]), words[3].encode(), words[4]
            inner = path[depth:]
            if not inner:
                ports[reference] = (code, width)
            elif len(inner) == 1 and inner[0] in levels[""]:
                codes.setdefault(("", inner[0]), {})[reference] = (code, width)
            elif len(inner) == 2 and inner[0] in levels and inner[1] in levels[inner[0]]:
                codes.setdefault((inner[0], inner[1]), {})[reference] = (code, width)
    else:
        raise CheckError("the dump ends inside its header")
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", timescale or "")
    if not match:
        raise CheckError(f"no timescale in the dump header ({timescale})")
    steps_per_ns = 1.0 / (int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)])
    return steps_per_ns, codes, ports


TIME_MARK = re.compile(rb"\n#(\d+)")


def line_position(segment, line):
    position = segment.find(b"\n" + line + b"\n")
    if position < 0 and segment.endswith(b"\n" + line):
        position = len(segment)
    return position


# The dump is read once up to the end of the window. Each time step is split into lines and matched against
# the watched lines as a set, which keeps the per-line work in C.
def scan_dump(handle, begin, end, clock_codes, data_owners):
    watched = set()
    for code in set(clock_codes) | set(data_owners):
        for value in b"01xzXZ":
            watched.add(bytes([value]) + code)
    values = {}
    rises = Counter()
    rises_before = Counter()
    flops_last = {}
    changed = Counter()
    carry = b"\n"
    time = 0
    finished = reached = False
    while not finished:
        block = handle.read(1 << 24)
        data = carry + block
        if block:
            cut = data.rfind(b"\n#")
            if cut <= 0:
                carry = data
                continue
            piece, carry = data[:cut], data[cut:]
        else:
            piece, carry = data, b""
            finished = True
        parts = TIME_MARK.split(piece)
        steps = [(time, parts[0])] + [(int(parts[index]), parts[index + 1]) for index in range(1, len(parts), 2)]
        for time, segment in steps:
            if time >= end:
                finished = reached = True
                break
            hits = watched.intersection(segment.split(b"\n"))
            if not hits:
                continue
            hits = list(hits)
            if len(hits) > 1 and len({hit[1:] for hit in hits}) < len(hits):
                hits.sort(key=lambda hit: line_position(segment, hit))
            inside = time >= begin
            for hit in hits:
                code = hit[1:]
                if code in clock_codes:
                    if hit[0] == 49 and values.get(code) == 48:
                        if inside:
                            rises[code] += 1
                        else:
                            rises_before[code] += 1
                    values[code] = hit[0]
            if not inside:
                continue
            for hit in hits:
                for flop, clock in data_owners.get(hit[1:], ()):
                    cycle = rises[clock]
                    if cycle and flops_last.get(flop) != cycle:
                        flops_last[flop] = cycle
                        changed[flop] += 1
    if not reached:
        raise CheckError(f"the dump ends at step {time}, before the end of the window (step {end})")
    return rises, rises_before, changed


# REPORT
def milliwatts(value):
    return f"{value * 1e3:.4f}"


def duty(value):
    return "-" if value is None else f"{value:.4f}"


def table(lines, header, rows, widths):
    def row_text(cells):
        parts = []
        for cell, width in zip(cells, widths):
            parts.append(f"{cell:<{-width}}" if width < 0 else f"{cell:>{width}}")
        return "  ".join(parts).rstrip()
    lines.append(row_text(header))
    for row in rows:
        lines.append(row_text([str(cell) for cell in row]))
    lines.append("")


CSV_COLUMNS = ["table", "level", "name", "kind", "cells", "registers", "copies", "clock", "load_w", "idle_w",
               "summary_w", "clock_run", "change", "local_gates", "gate_open", "gate"]


def csv_row(table_name, level, name, **values):
    row = dict.fromkeys(CSV_COLUMNS, "")
    row.update(table=table_name, level=level, name=name, **values)
    return [row[column] for column in CSV_COLUMNS]


def group_name(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$", 1)[0])


def main():
    parser = argparse.ArgumentParser(description="Power of the chip by level, kind, unit, regional gate and register group")
    parser.add_argument("--load", required=True, help="instance power report of the load window")
    parser.add_argument("--load-summary", help="summary power report of the load window (default: beside --load, .rpt)")
    parser.add_argument("--idle", help="instance power report of the idle window")
    parser.add_argument("--idle-summary", help="summary power report of the idle window (default: beside --idle, .rpt)")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--vcd", required=True, help="dump of the workload run")
    parser.add_argument("--scope", default="pcr_tb/dut", help="scope of the design in the dump")
    parser.add_argument("--window", nargs=2, type=float, required=True, metavar=("BEGIN_NS", "END_NS"))
    parser.add_argument("--output", required=True, help="text report; the CSV goes beside it")
    arguments = parser.parse_args()

    try:
        return report(arguments)
    except (OSError, CheckError, ValueError) as error:
        print(f"FAIL power groups: {error}")
        return 1


def report(arguments):
    windows = [("load", arguments.load, arguments.load_summary)]
    if arguments.idle:
        windows.append(("idle", arguments.idle, arguments.idle_summary))
    inputs = [arguments.top_netlist, arguments.slice_netlist, arguments.vcd]
    for _name, instances, summary in windows:
        inputs += [instances, summary or str(Path(instances).with_suffix(".rpt"))]
    for path in inputs:
        if not Path(path).is_file():
            raise CheckError(f"{path} is missing")
    begin_ns, end_ns = arguments.window
    if not begin_ns < end_ns:
        raise CheckError(f"empty window {begin_ns} to {end_ns} ns")

    # NETLISTS
    top_modules = parse_netlist(arguments.top_netlist)
    slice_modules = parse_netlist(arguments.slice_netlist)
    if len(slice_modules) != 1:
        raise CheckError(f"{arguments.slice_netlist}: one module expected, {len(slice_modules)} found")
    slice_module = next(iter(slice_modules.values()))
    top_module = next(iter(top_modules.values()))
    top = Level(top_module, arguments.top_netlist, slice_modules)
    part = Level(slice_module, arguments.slice_netlist, {})
    slices = sorted(instance for instance, cell_type, _ in top_module.cells if cell_type == slice_module.name)
    if not slices:
        raise CheckError(f"{top_module.name} holds no {slice_module.name}")
    for gate in REGIONAL_GATES:
        if gate not in top.index:
            raise CheckError(f"regional gate {gate} is not in {arguments.top_netlist}")

    # CLOCKS
    seeds = {}
    for port, domain in CLOCK_PORTS.items():
        if port not in top_module.ports:
            raise CheckError(f"{top_module.name} has no clock port {port}")
        seeds[port] = (domain, UNGATED if domain == "core" else domain, None)
    top_clocks, feeds = trace_clocks(top, seeds)
    slice_regions = {}
    for instance in slices:
        label = feeds.get((instance, "core_clk"))
        if label is None or label[0] != "core" or not label[1].startswith("slice"):
            raise CheckError(f"{instance}/core_clk comes from no slice gate ({label})")
        if label[1] != "slice " + instance.rsplit("_", 1)[1]:
            raise CheckError(f"{instance}/core_clk comes from the gate of {label[1]}")
        slice_regions[instance] = label[1]
    part_clocks, _ = trace_clocks(part, {"core_clk": ("core", "slice", None)})

    def top_region(label):
        return label[1]

    top_kinds, top_units, top_regions = classify(top, top_clocks, "(pcr_top)", top_region)
    part_kinds, part_units, _ = classify(part, part_clocks, f"({slice_module.name})", lambda label: "slice")

    # POWER
    cells = []  # (level, name, type, kind, unit, region, local gate, clock net)
    for cell, name in enumerate(top.names):
        clock = clock_input(top, cell) if top_kinds[cell] in ("sequential", "clock gate") else None
        local = top_clocks[clock][2] if clock else None
        cells.append(("", name, top.types[cell], top_kinds[cell], top_units[cell], top_regions[cell], local, clock))
    for instance in slices:
        for cell, name in enumerate(part.names):
            clock = clock_input(part, cell) if part_kinds[cell] in ("sequential", "clock gate") else None
            local = part_clocks[clock][2] if clock else None
            region = "physical" if part_kinds[cell] == "physical" else slice_regions[instance]
            cells.append((instance, name, part.types[cell], part_kinds[cell], part_units[cell], region, local, clock))

    power = {}
    summaries = {}
    checks = []
    for window, path, summary_path in windows:
        instances = read_instances(path)
        summary = read_summary(summary_path or Path(path).with_suffix(".rpt"))
        values = []
        for level, name, *_ in cells:
            key = f"{level}/{name}" if level else name
            entry = instances.pop(key, None)
            if entry is None:
                raise CheckError(f"{path}: no line for {key} of the netlist")
            values.append(entry[3])
        if instances:
            extra = sorted(instances)
            raise CheckError(f"{path}: {len(extra)} instances the netlists lack, for example {extra[0]}")
        power[window] = values
        summaries[window] = summary
        standard = sum(value for value, cell in zip(values, cells) if cell[3] != "memory")
        memories = sum(value for value, cell in zip(values, cells) if cell[3] == "memory")
        expected = summary["Total"] - summary["Macro"]
        difference = (standard - expected) / expected if expected else float("inf")
        checks.append((window, summary_path or str(Path(path).with_suffix(".rpt")), summary["Total"], summary["Macro"],
                       expected, standard, memories, difference))

    # ACTIVITY
    watched_cells = {"": set(), **{instance: set() for instance in slices}}
    for level, name, _type, kind, *_ in cells:
        if kind in ("sequential", "clock gate"):
            watched_cells[level].add(name)
    with open(arguments.vcd, "rb") as handle:
        scope = [word for word in re.split(r"[./]", arguments.scope) if word]
        steps_per_ns, codes, ports = read_dump_header(handle, scope, watched_cells)
        clock_codes = {}
        for port in CLOCK_PORTS:
            if port not in ports:
                raise CheckError(f"the dump has no {'.'.join(scope)}.{port}")
            clock_codes[port] = ports[port][0]
        pin_codes = {}
        for number, (level, name, _type, kind, *_rest) in enumerate(cells):
            if kind not in ("sequential", "clock gate"):
                continue
            pins = codes.get((level, name))
            wanted = ("CLK", "Q") if kind == "sequential" else ("CLK", "GCLK")
            if pins is None or any(pin not in pins for pin in wanted):
                where = ".".join(scope + ([level] if level else []) + [name])
                raise CheckError(f"the dump has no pins {' '.join(wanted)} of {where}")
            for pin in wanted:
                if pins[pin][1] != 1:
                    raise CheckError(f"{name}.{pin} is {pins[pin][1]} bits wide in the dump")
            pin_codes[number] = tuple(pins[pin][0] for pin in wanted)
        all_clocks = set(clock_codes.values())
        data_owners = defaultdict(list)
        for number, (clock, other) in pin_codes.items():
            all_clocks.add(clock)
            if cells[number][3] == "sequential":
                data_owners[other].append((number, clock))
            else:
                all_clocks.add(other)
        begin = round(begin_ns * steps_per_ns)
        end = round(end_ns * steps_per_ns)
        rises, rises_before, changed = scan_dump(handle, begin, end, all_clocks, data_owners)

    cycles = {}
    for port, domain in CLOCK_PORTS.items():
        cycles[domain] = rises[clock_codes[port]]
        if cycles[domain] == 0:
            raise CheckError(f"{'.'.join(scope)}.{port} has no rising edge in the window")

    # TOTALS
    load = power["load"]
    idle = power.get("idle")
    lines = []
    rows_csv = []
    idle_text = f", idle {arguments.idle}" if arguments.idle else ""
    lines.append(f"power groups: load {arguments.load}{idle_text}, netlists {arguments.top_netlist} "
                 f"{arguments.slice_netlist}, dump {arguments.vcd} scope {'.'.join(scope)}, "
                 f"window {begin_ns:g} to {end_ns:g} ns")
    lines.append("")

    lines.append("CHECK AGAINST THE SUMMARY REPORT")
    verdict = 0
    rows = []
    for window, summary_path, total, macro, expected, standard, memories, difference in checks:
        state = "PASS" if abs(difference) <= TOLERANCE else "FAIL"
        if state == "FAIL":
            verdict = 1
        rows.append([window, milliwatts(total), milliwatts(macro), milliwatts(expected), milliwatts(standard),
                     milliwatts(memories), f"{difference * 100:+.4f}%", state])
        rows_csv.append(csv_row("check", window, summary_path, **{f"{window}_w": standard, "summary_w": expected}))
    table(lines, ["window", "summary mW", "Macro mW", "less Macro mW", "cells here mW", "memories mW", "difference",
                  "verdict"], rows, [-6, 11, 9, 13, 13, 11, 10, -7])
    lines.append(f"The standard-cell sum must equal the summary total less Macro within {TOLERANCE * 100:.1f}%.")
    lines.append("")

    lines.append("KINDS AGAINST THE SUMMARY GROUPS (mW, for information)")
    rows = []
    for window, summary in summaries.items():
        values = power[window]
        for group, kinds in (("Sequential", ["sequential"]), ("Clock", ["clock tree", "clock gate"]),
                             ("Combinational", ["combinational", "physical"])):
            here = sum(value for value, cell in zip(values, cells) if cell[3] in kinds)
            rows.append([window, group, " + ".join(kinds), milliwatts(summary.get(group, 0.0)), milliwatts(here)])
    table(lines, ["window", "summary group", "kinds here", "summary mW", "here mW"], rows, [-6, -13, -26, 10, 9])

    lines.append("CLOCKS IN THE WINDOW")
    rows = []
    for port, domain in CLOCK_PORTS.items():
        period = (end_ns - begin_ns) / cycles[domain]
        rows.append([f"{'.'.join(scope)}.{port}", cycles[domain], f"{period:.3f}", f"{1e3 / period:.2f}"])
    table(lines, ["port", "rising edges", "period ns", "MHz"], rows, [-22, 12, 9, 7])

    def add(sums, key, number):
        sums[key][0] += load[number]
        if idle:
            sums[key][1] += idle[number]
        sums[key][2] += 1

    def blank():
        return [0.0, 0.0, 0]

    lines.append("TOTALS BY LEVEL AND KIND (mW, load window)")
    by_level = defaultdict(blank)
    for number, (level, _name, _type, kind, *_rest) in enumerate(cells):
        groups = [level or "top", "chip"] + (["slices"] if level else [])
        for group in groups:
            add(by_level, (group, kind), number)
    rows = []
    for group in ["top", f"slices"] + slices + ["chip"]:
        label = f"slices ({len(slices)})" if group == "slices" else group
        standard = sum(by_level[(group, kind)][0] for kind in KINDS)
        count = sum(by_level[(group, kind)][2] for kind in KINDS + ["memory"])
        idle_standard = sum(by_level[(group, kind)][1] for kind in KINDS)
        row = [label, count] + [milliwatts(by_level[(group, kind)][0]) for kind in KINDS]
        row += [milliwatts(standard), milliwatts(idle_standard) if idle else "-", milliwatts(by_level[(group, "memory")][0])]
        rows.append(row)
        for kind in KINDS + ["memory"]:
            values = by_level[(group, kind)]
            rows_csv.append(csv_row("level", group, "", kind=kind, cells=values[2], load_w=values[0],
                                    idle_w=values[1] if idle else ""))
    table(lines, ["level", "cells", "sequential", "clock gates", "clock tree", "combinational", "physical",
                  "standard cells", "idle", "memories"], rows, [-12, 7, 10, 11, 10, 13, 8, 14, 8, 8])
    lines.append("Memories are listed apart and are not in the standard-cell total.")
    lines.append("")

    lines.append("MEMORIES")
    rows = []
    for number, (level, name, cell_type, kind, _unit, region, *_rest) in enumerate(cells):
        if kind == "memory":
            rows.append([f"{level}/{name}" if level else name, cell_type, region, milliwatts(load[number]),
                         milliwatts(idle[number]) if idle else "-"])
    rows.sort(key=lambda row: -float(row[3]))
    table(lines, ["instance", "type", "region", "load mW", "idle mW"], rows, [-30, -32, -10, 8, 8])

    # UNITS
    chip_standard = sum(value for value, cell in zip(load, cells) if cell[3] != "memory")
    lines.append("BY UNIT (mW, standard cells)")
    by_unit = defaultdict(blank)
    registers = Counter()
    copies_power = defaultdict(float)
    for number, (level, _name, _type, kind, unit, region, *_rest) in enumerate(cells):
        if kind in ("memory", "physical"):
            continue
        if kind == "clock tree" and not level:
            unit = f"clock tree ({region})"
        key = ("slice" if level else "top", unit)
        add(by_unit, key, number)
        if kind == "sequential":
            registers[key] += 1
        if level:
            copies_power[(unit, level)] += load[number]
    rows = []
    for key in sorted(by_unit, key=lambda key: (key[0] != "top", -by_unit[key][0])):
        values = by_unit[key]
        spread = ""
        if key[0] == "slice":
            spread = " ".join(milliwatts(copies_power[(key[1], instance)]) for instance in slices)
        rows.append([key[0], key[1], values[2], registers[key], milliwatts(values[0]),
                     milliwatts(values[1]) if idle else "-", f"{values[0] / chip_standard * 100:.1f}%", spread])
        rows_csv.append(csv_row("unit", key[0], key[1], cells=values[2], registers=registers[key], load_w=values[0],
                                idle_w=values[1] if idle else ""))
    table(lines, ["level", "unit", "cells", "registers", "load mW", "idle mW", "share", "per copy (slices)"], rows,
          [-5, -28, 6, 9, 9, 9, 6, -40])
    unassigned = [by_unit[key][2] for key in by_unit if key[1] == "unassigned"]
    lines.append(f"Cells with synthesized names take the unit of the register, clock gate or memory their output "
                 f"reaches first within {WALK_DEPTH} logic levels (buffers and inverters not counted), else of the one that "
                 f"reaches their inputs first. "
                 f"{sum(unassigned)} cells found neither and are unassigned (slice cells counted once per copy).")
    lines.append("")

    # REGIONS
    gate_duty = {}
    for number, (level, name, _type, kind, *_rest) in enumerate(cells):
        if kind == "clock gate":
            clock, gated = pin_codes[number]
            if rises[clock] + rises_before[clock] == 0:
                raise CheckError(f"clock gate {name} sees no clock edge in the dump")
            gate_duty[(level, name)] = rises[gated] / rises[clock] if rises[clock] else None
    lines.append("BY REGIONAL GATE (mW, standard cells)")
    by_region = defaultdict(blank)
    region_registers = Counter()
    for number, (_level, _name, _type, kind, _unit, region, *_rest) in enumerate(cells):
        if kind in ("memory", "physical"):
            continue
        add(by_region, region, number)
        if kind == "sequential":
            region_registers[region] += 1
    gates_by_region = {region: gate for gate, region in REGIONAL_GATES.items()}
    rows = []
    for region in REGION_ORDER + sorted(set(by_region) - set(REGION_ORDER)):
        if region not in by_region:
            continue
        values = by_region[region]
        gate = gates_by_region.get(region, "")
        open_duty = gate_duty.get(("", gate)) if gate else None
        rows.append([region, gate or "-", duty(open_duty), values[2], region_registers[region], milliwatts(values[0]),
                     milliwatts(values[1]) if idle else "-", f"{values[0] / chip_standard * 100:.1f}%"])
        rows_csv.append(csv_row("region", "", region, cells=values[2], registers=region_registers[region],
                                load_w=values[0], idle_w=values[1] if idle else "",
                                gate_open="" if open_duty is None else open_duty, gate=gate))
    table(lines, ["region", "gate", "open duty", "cells", "registers", "load mW", "idle mW", "share"], rows,
          [-12, -38, 9, 6, 9, 9, 9, 6])
    lines.append("Open duty is the gated clock's rising edges per rising edge of its input in the window. The slice "
                 "regions hold their own slice copy and the clock buffers of the top between gate and slice.")
    lines.append("")

    # REGISTER GROUPS
    groups = defaultdict(list)
    for number, (level, name, _type, kind, *_rest) in enumerate(cells):
        if kind == "sequential":
            groups[("slice" if level else "top", group_name(name))].append(number)
    results = []
    for key, members in groups.items():
        domains = set()
        clock_runs, change_runs, gate_runs = [], [], []
        gates = set()
        stopped = True
        for number in members:
            level, name, _type, _kind, _unit, _region, local, clock_net = cells[number]
            labels = part_clocks if level else top_clocks
            domain = labels[clock_net][0]
            domains.add(domain)
            clock_code = pin_codes[number][0]
            if rises[clock_code] + rises_before[clock_code] > 0:
                stopped = False
            clock_runs.append(rises[clock_code] / cycles[domain])
            if rises[clock_code]:
                change_runs.append(changed[number] / rises[clock_code])
            if local:
                gates.add((level, local))
                gate_runs.append(gate_duty.get((level, local)))
        # A local gate that sees its clock and never opens is a real zero; only a dead clock is an error.
        held_by_gate = bool(gates) and all(gate_duty.get(gate) is not None for gate in gates) and all(
            cells[number][6] for number in members)
        if stopped and not held_by_gate:
            raise CheckError(f"register group {key[1]} ({key[0]}): no rising edge at its clock pins in the dump")
        if len(domains) != 1:
            raise CheckError(f"register group {key[1]} ({key[0]}) spans the clocks {sorted(domains)}")
        domain = domains.pop()
        copies = len(slices) if key[0] == "slice" else 1
        total = sum(load[number] for number in members)
        known_gate_runs = [value for value in gate_runs if value is not None]
        results.append({
            "level": key[0], "group": key[1], "copies": copies, "bits": len(members) // copies, "power": total,
            "idle": sum(idle[number] for number in members) if idle else None, "domain": domain,
            "clock": sum(clock_runs) / len(clock_runs),
            "change": sum(change_runs) / len(change_runs) if change_runs else None,
            "gates": len({gate for _level, gate in gates}),
            "gate": sum(known_gate_runs) / len(known_gate_runs) if known_gate_runs else None,
        })
    results.sort(key=lambda result: -result["power"])
    flops_total = sum(result["power"] for result in results)
    lines.append(f"REGISTER GROUPS (top {TOP_GROUPS} of {len(results)} by load power)")
    rows = []
    for result in results[:TOP_GROUPS]:
        per = "core" if result["domain"] == "core" else result["domain"]
        local = f"{duty(result['gate'])} ({result['gates']})" if result["gates"] else "-"
        rows.append([result["level"], result["group"], result["copies"], result["bits"],
                     result["bits"] * result["copies"], milliwatts(result["power"]), duty(result["clock"]), per,
                     duty(result["change"]), local])
    rest = results[TOP_GROUPS:]
    if rest:
        rows.append(["", f"{len(rest)} other groups", "", "", sum(item["bits"] * item["copies"] for item in rest),
                     milliwatts(sum(item["power"] for item in rest)), "", "", "", ""])
    rows.append(["", "all flip-flops", "", "", sum(item["bits"] * item["copies"] for item in results),
                 milliwatts(flops_total), "", "", "", ""])
    for result in results:
        rows_csv.append(csv_row("register", result["level"], result["group"], registers=result["bits"] * result["copies"],
                                copies=result["copies"], clock=result["domain"], load_w=result["power"],
                                idle_w=result["idle"] if idle else "", clock_run=result["clock"],
                                change="" if result["change"] is None else result["change"],
                                local_gates=result["gates"], gate_open="" if result["gate"] is None else result["gate"]))
    table(lines, ["level", "group", "copies", "bits", "flops", "load mW", "clock run", "per cycle of", "change",
                  "local gate open (gates)"], rows, [-5, -52, 6, 5, 6, 8, 9, -12, 6, -22])
    lines.append("Bits are per copy, flops and power cover every copy. Clock run is the rising edges at the flops' clock pins per cycle of the "
                 "named clock, change the cycles in which Q changed per cycle in which the clock ran, both means "
                 "over the group. A local gate is any clock gate other than the regional ones.")

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    with open(output.with_suffix(".csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(CSV_COLUMNS)
        writer.writerows(rows_csv)
    for window, summary_path, total, macro, expected, standard, _memories, difference in checks:
        state = "PASS" if abs(difference) <= TOLERANCE else "FAIL"
        print(f"{state} power groups: {window} standard cells {standard * 1e3:.4f} mW here, "
              f"{expected * 1e3:.4f} mW in {summary_path} (total less Macro), {difference * 100:+.4f}%")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
