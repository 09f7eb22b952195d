#!/usr/bin/env python3
"""Functional ECO between a routed netlist and a resynthesized one.

Registers, ports, macro and block outputs keep their names in both netlists and are the free
inputs of the comparison. An endpoint (register data or reset, clock gate enable, macro or block
input, output port) of the new netlist is changed when it is new or when its cone computes
something else than the same endpoint of the routed netlist: random patterns find most of these,
and the rest are sorted out by a combinational equivalence proof. Each changed endpoint gets the
cone of the new netlist, and a net of that cone is taken from the routed netlist instead, where
one there is proved to compute the same.
"""

import argparse
import fnmatch
import hashlib
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

SEQUENTIAL_OUTPUTS = {"Q", "Q_N", "GCLK"}
CLOCK_PINS = {"CLK", "GATE_N"}


# LIBERTY

def parse_liberty(paths):
    """Pin directions and output functions of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"dir": {}, "func": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]:]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                base = re.sub(r"\[.*", "", pin.group(2))
                if direction:
                    cell["dir"].setdefault(base, direction.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and pin.group(1) == "pin":
                    cell["func"][base] = function.group(1)
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced group")


def compile_function(expression):
    """A Liberty function as a Python expression over a dict of pin vectors."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*+^()']", expression)
    output = []
    for token in tokens:
        if token == "!":
            output.append("~")
        elif token == "*":
            output.append("&")
        elif token == "+":
            output.append("|")
        elif token in "^()":
            output.append(token)
        elif token == "0":
            output.append("0")
        elif token == "1":
            output.append("MASK")
        else:
            output.append(f"v[{token!r}]")
    return compile("(" + " ".join(output) + ") & MASK", expression, "eval")


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    # Escaped names are given as the layout database keeps them, with their brackets escaped.
    for token in TOKEN.findall(text):
        yield token[1:].replace("[", "\\[").replace("]", "\\]") if token.startswith("\\") else token


class Netlist:
    """One flat module: instances with per-bit connections, ports and bus widths."""

    def __init__(self, path, library):
        self.library = library
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.parse(list(tokenize(open(path).read())))
        self.index()

    def parse(self, tokens):
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "wire", "inout"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                msb = lsb = None
                if declaration and declaration[0] == "[":
                    msb, lsb = int(declaration[1]), int(declaration[3])
                    declaration = declaration[5:]
                for name in [token for token in declaration if token != ","]:
                    bits = [name] if msb is None else [f"{name}[{i}]" for i in bit_range(msb, lsb)]
                    self.widths[name] = bits
                    if word == "input":
                        self.inputs.extend(bits)
                    elif word == "output":
                        self.outputs.extend(bits)
                position = end + 1
            elif word == "assign":
                raise ValueError("assign statements are not handled")
            else:
                master, name = tokens[position], tokens[position + 1]
                position += 2
                if tokens[position] == "#":
                    raise ValueError(f"parameters on {name} are not handled")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    depth, start = 0, position
                    while depth or tokens[position] != ")":
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                    bits = self.expand(tokens[start:position])
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                position += 2
                self.instances[name] = (master, pins)

    def expand(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits, depth, part = [], 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits.extend(self.expand(part))
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(token, 0)
                part.append(token)
            bits.extend(self.expand(part))
            return bits
        if re.match(r"\d+'", tokens[0]):
            width, value = tokens[0].split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"const:{(number >> i) & 1}" for i in reversed(range(int(width)))]
        name = tokens[0]
        if len(tokens) == 1:
            return list(self.widths.get(name, [name]))
        if len(tokens) == 4:
            return [f"{name}[{tokens[2]}]"]
        return [f"{name}[{i}]" for i in bit_range(int(tokens[2]), int(tokens[4]))]

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            raise KeyError(f"no Liberty view of {master}")
        return cell["dir"].get(re.sub(r"\[.*", "", pin), "input")

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("port", port))

    def is_cell(self, name):
        master = self.instances[name][0]
        return master.startswith("sg13g2_")

    def is_combinational(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        return master.startswith("sg13g2_") and not cell["sequential"] and bool(cell["func"])


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


# SIMULATION

def leaf_vector(name, held):
    if name in held:
        return held[name]
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(PATTERNS)


class Simulation:
    """Pattern vectors of every net; leaves are named by instance and pin or by port."""

    def __init__(self, netlist, held):
        self.netlist = netlist
        self.held = held
        self.values = {}
        self.functions = {}

    def leaf_name(self, net):
        driver = self.netlist.driver.get(net)
        if net.startswith("const:"):
            return None
        if driver is None:
            return f"undriven:{net}"
        name, pin = driver
        if name == "port":
            return f"port:{pin}"
        return f"{name}/{pin}"

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "port" or not self.netlist.is_combinational(driver[0]):
                leaf = self.leaf_name(current)
                if leaf.endswith("/Q_N"):
                    self.values[current] = ~leaf_vector(leaf[:-2], self.held) & MASK
                else:
                    self.values[current] = leaf_vector(leaf, self.held)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if p != pin and self.netlist.direction(master, p) != "output"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(self.netlist.library[master]["func"][pin])
            vectors = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.functions[key], {"MASK": MASK}, {"v": vectors})
            stack.pop()
        return self.values[net]


# PROOFS

def truth_table(expression, pins):
    code = compile_function(expression)
    rows = []
    for index in range(1 << len(pins)):
        values = {pin: (index >> (len(pins) - 1 - k)) & 1 for k, pin in enumerate(pins)}
        if eval(code, {"MASK": 1}, {"v": values}):
            rows.append("".join(str(values[pin]) for pin in pins) + " 1")
    return rows


def write_blif(netlist, outputs, inputs, held, path):
    """The cones of (name, net) outputs as BLIF, with every leaf an input named as in leaf_name."""
    simulation = Simulation(netlist, held)
    lines = []
    seen = set()
    leaves = set()
    stack = [net for _, net in outputs]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("const:"):
            lines.append(f".names n:{net}" + ("\n1" if net.endswith("1") else ""))
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or not netlist.is_combinational(driver[0]):
            leaf = simulation.leaf_name(net)
            if leaf in held:
                lines.append(f".names n:{net}" + ("\n1" if held[leaf] else ""))
            elif leaf.endswith("/Q_N"):
                leaves.add(leaf[:-2])
                lines.append(f".names {leaf[:-2]} n:{net}\n0 1")
            else:
                leaves.add(leaf)
                lines.append(f".names {leaf} n:{net}\n1 1")
            continue
        name, pin = driver
        master, pins = netlist.instances[name]
        inputs_of = [p for p in sorted(pins) if p != pin and netlist.direction(master, p) != "output"]
        rows = truth_table(netlist.library[master]["func"][pin], inputs_of)
        lines.append(f".names {' '.join('n:' + pins[p] for p in inputs_of)} n:{net}" + "".join("\n" + r for r in rows))
        stack.extend(pins[p] for p in inputs_of)
    with open(path, "w") as out:
        out.write(".model cones\n")
        out.write(".inputs " + " ".join(sorted(inputs)) + "\n")
        out.write(".outputs " + " ".join(name for name, _ in outputs) + "\n")
        for name, net in outputs:
            out.write(f".names n:{net} {name}\n1 1\n")
        out.write("\n".join(lines) + "\n.end\n")
    return leaves


def prove_pairs(routed, new, pairs, held, folder, label, conflicts=20000):
    """Indexes of the (routed net, new net) pairs that are proved to compute the same."""
    if not pairs:
        return set()
    names = [f"p{i:07d}" for i in range(len(pairs))]  # the miter pairs outputs in name order
    leaves = write_blif(routed, list(zip(names, [a for a, _ in pairs])), set(), held, "/dev/null")
    leaves |= write_blif(new, list(zip(names, [b for _, b in pairs])), set(), held, "/dev/null")
    first = f"{folder}/{label}_routed.blif"
    second = f"{folder}/{label}_new.blif"
    result = f"{folder}/{label}_miter.blif"
    write_blif(routed, list(zip(names, [a for a, _ in pairs])), leaves, held, first)
    write_blif(new, list(zip(names, [b for _, b in pairs])), leaves, held, second)
    log = subprocess.run(["yosys-abc", "-c", f"miter -m {first} {second}; fraig -C {conflicts}; write_blif {result}"],
                         capture_output=True, text=True, timeout=3600)
    if log.returncode != 0:
        raise RuntimeError(f"the proof of {label} did not run: {log.stderr[-2000:]}")
    text = open(result).read().replace("\\\n", " ")
    outputs = re.search(r"\.outputs ([^\n]*)", text).group(1).split()
    if len(outputs) != len(pairs):
        raise RuntimeError(f"the proof of {label} has {len(outputs)} outputs for {len(pairs)} pairs")
    zero = set(re.findall(r"\.names (\S+)\n 0\n", text))
    return {i for i, name in enumerate(outputs) if name in zero}


# ENDPOINTS

def endpoints(netlist):
    """(instance, pin) of every input that ends a cone, and ("port", name) of every output."""
    result = []
    for name, (master, pins) in netlist.instances.items():
        if netlist.is_combinational(name):
            continue
        if master.startswith("sg13g2_") and not netlist.library[master]["sequential"]:
            continue
        for pin in pins:
            if pin in CLOCK_PINS or pin in ("SCD", "SCE"):
                continue
            if netlist.direction(master, pin) != "output":
                result.append((name, pin))
    result.extend(("port", port) for port in netlist.outputs)
    return result


def endpoint_net(netlist, endpoint):
    name, pin = endpoint
    if name == "port":
        return pin
    return netlist.instances[name][1].get(pin)


# ECO PLAN

def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    return "{" + text + "}" if re.search(r"[\s$\[\]\\;\"{}]", text) or not text else text


def write_frozen(plan, path):
    """The exceptions that sign-off's comparison with the frozen layout needs for this plan."""
    with open(path, "w") as out:
        out.write("# Written by scripts/eco_diff.py from the ECO plan (make eco-plan).\n")
        out.write("[frozen]\nexcept = [\n")
        for name in plan["removed"]:
            out.write(f"  '{name}',\n")
        for flop in plan["flops"]:
            out.write(f"  '{flop['name']}',\n")
        out.write('  "eco_clock_*",\n]\n')
        out.write('reason = "The cells listed first drive nothing once the changed endpoints take their new cones, '
                  'so the ECO removes them. The new registers join the clock tree of their regional gate as sinks, '
                  'and where the leaves near them are full they hang eight at a time on new leaf buffers '
                  '(eco_clock_*) under the level above."\n')


def write_tcl(plan, path):
    """Lists for the layout stage: new cells, new registers, endpoint connections and removed cells."""
    with open(path, "w") as out:
        out.write("# Written by scripts/eco_diff.py.\n")
        out.write("set eco_cells " + tcl([[c["name"], c["master"], c["output"],
                                          [[pin, source[0], source[1]] for pin, source in c["pins"].items()]]
                                         for c in plan["cells"]]) + "\n")
        out.write("set eco_flops " + tcl([[f["name"], f["master"], f["clock_gate"]] for f in plan["flops"]]) + "\n")
        out.write("set eco_connections " + tcl([[c["endpoint"][0], c["endpoint"][1], c["source"][0], c["source"][1],
                                                c["old_net"] or ""] for c in plan["connections"]]) + "\n")
        out.write("set eco_removed " + tcl(plan["removed"]) + "\n")

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old-synth", required=True, help="netlist of the frozen RTL, for the register lists")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--skip-ports", nargs="*", default=[], help="output ports left out, as glob patterns")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--plan", required=True, help="JSON plan for the layout stage")
    parser.add_argument("--report", required=True, help="readable comparison")
    parser.add_argument("--tcl", required=True, help="the plan as Tcl lists for the layout stage")
    parser.add_argument("--frozen", required=True, help="the [frozen] exceptions of the plan, as TOML")
    args = parser.parse_args()

    library = parse_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[f"port:{port}"] = MASK if value == "1" else 0
    routed = Netlist(args.routed, library)
    old = Netlist(args.old_synth, library)
    new = Netlist(args.synth, library)
    routed_sim = Simulation(routed, held)
    new_sim = Simulation(new, held)

    old_registers = {n for n, (m, _) in old.instances.items() if library[m]["sequential"]}
    new_registers = {n for n, (m, _) in new.instances.items() if library[m]["sequential"]}
    dropped = sorted(old_registers - new_registers)
    if dropped:
        sys.exit(f"registers of the frozen design missing from the new one: {dropped[:10]}")
    absent = sorted(n for n in old_registers if n not in routed.instances)
    if absent:
        sys.exit(f"registers of the frozen synthesis missing from the routed netlist: {absent[:10]}")
    added_registers = sorted(new_registers - old_registers)

    # ENDPOINTS
    changed = []
    candidates = []
    for endpoint in endpoints(new):
        name, pin = endpoint
        new_net = endpoint_net(new, endpoint)
        if new_net is None:
            continue
        if name == "port" and any(fnmatch.fnmatchcase(pin, p) for p in args.skip_ports):
            continue
        if name != "port" and name not in routed.instances:
            changed.append((endpoint, "new register" if name in new_registers else "new"))
            continue
        old_net = endpoint_net(routed, endpoint)
        if old_net is None:
            changed.append((endpoint, "new pin"))
        elif routed_sim.value(old_net) != new_sim.value(new_net):
            changed.append((endpoint, "differs on random patterns"))
        else:
            candidates.append(endpoint)
    proved = prove_pairs(routed, new, [(endpoint_net(routed, e), endpoint_net(new, e)) for e in candidates],
                         held, args.work, "endpoints")
    # What the proof over all endpoints leaves open is tried again one endpoint at a time, with more effort.
    for i, endpoint in enumerate(candidates):
        if i not in proved:
            pair = [(endpoint_net(routed, endpoint), endpoint_net(new, endpoint))]
            if prove_pairs(routed, new, pair, held, args.work, "endpoint", conflicts=1000000):
                proved.add(i)
    kept = [e for i, e in enumerate(candidates) if i in proved]
    changed.extend((e, "not proved equal") for i, e in enumerate(candidates) if i not in proved)

    # Nets of the routed netlist by their patterns, for reuse.
    by_value = defaultdict(list)
    for net, (name, pin) in routed.driver.items():
        if name == "port" or routed.is_combinational(name) or name.startswith("u_slice") or "u_macro" in name:
            value = routed_sim.value(net)
            if 8 <= bin(value).count("1") <= PATTERNS - 8:
                by_value[value].append(net)

    # CONES
    # A net that equals a routed one on every pattern but is not proved equal differs on rare inputs,
    # as a wide decode does. It is refused, its gate is built, and the cone goes on below it.
    refused = set()
    proved_pairs = set()
    for attempt in range(1, 201):
        cells = []
        built = {}
        reused = {}

        def build(net):
            if net in built:
                return built[net]
            driver = new.driver.get(net)
            if driver is None:
                raise ValueError(f"net {net} of the new netlist has no driver")
            name, pin = driver
            if name == "port":
                built[net] = ("old", [net])
                return built[net]
            if not new.is_combinational(name):
                if name in routed.instances:
                    routed_net = routed.instances[name][1].get(pin)
                    if routed_net is None:
                        raise ValueError(f"{name}/{pin} is not connected in the routed netlist")
                    built[net] = ("old", [routed_net])
                else:
                    built[net] = ("new", f"{name}/{pin}")
                return built[net]
            matches = [] if net in refused else by_value.get(new_sim.value(net), [])
            if matches:
                built[net] = ("old", matches)
                reused[net] = matches
                return built[net]
            master, pins = new.instances[name]
            cell = {"name": f"eco_{len(cells)}", "source": name, "master": master, "output": pin, "pins": {}}
            cells.append(cell)
            built[net] = ("cell", cell["name"])
            for input_pin, input_net in sorted(pins.items()):
                if new.direction(master, input_pin) != "output":
                    cell["pins"][input_pin] = build(input_net)
            return built[net]

        connections = []
        for endpoint, reason in changed:
            name, pin = endpoint
            source = build(endpoint_net(new, endpoint))
            old_net = endpoint_net(routed, endpoint) if (name == "port" or name in routed.instances) else None
            if source[0] == "old" and old_net in source[1]:
                continue
            connections.append({"endpoint": [name, pin], "reason": reason, "source": source, "old_net": old_net})

        pairs = [(m, net) for net, matches in reused.items() for m in matches if (m, net) not in proved_pairs]
        good = prove_pairs(routed, new, pairs, held, args.work, "reuse")
        proved_pairs.update(pair for i, pair in enumerate(pairs) if i in good)
        failed = [pair for i, pair in enumerate(pairs) if i not in good]
        print(f"reuse round {attempt}: {len(cells)} cells, {len(pairs)} pairs, {len(failed)} not proved")
        if not failed:
            break
        refused.update(net for _, net in failed)
    else:
        sys.exit("reused nets still fail their proofs after 200 rounds")

    flops = []
    for name in added_registers:
        master, pins = new.instances[name]
        clock_driver = new.driver.get(pins.get("CLK"), ("", ""))[0]
        flops.append({"name": name, "master": master, "clock_gate": clock_driver,
                      "outputs": [p for p in pins if new.direction(master, p) == "output"]})

    # Cells of the routed netlist that drive nothing once the endpoints are moved.
    remaining = {net: len(loads) for net, loads in routed.loads.items()}
    for matches in reused.values():
        for net in matches:
            remaining[net] = remaining.get(net, 0) + 1
    for item in connections:
        if item["old_net"] is not None:
            remaining[item["old_net"]] -= 1
    removed = []
    work = [item["old_net"] for item in connections if item["old_net"] is not None]
    while work:
        net = work.pop()
        if remaining.get(net, 0) > 0:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in removed:
            continue
        name = driver[0]
        master, pins = routed.instances[name]
        if library[master]["sequential"] or not master.startswith("sg13g2_"):
            continue
        outputs = [n for p, n in pins.items() if routed.direction(master, p) == "output"]
        if any(remaining.get(n, 0) > 0 for n in outputs):
            continue
        removed.append(name)
        for pin, input_net in pins.items():
            if routed.direction(master, pin) != "output":
                remaining[input_net] -= 1
                work.append(input_net)

    plan = {"cells": cells, "flops": flops, "connections": connections, "removed": sorted(removed)}
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    write_tcl(plan, args.tcl)
    write_frozen(plan, args.frozen)

    # REPORT
    with open(args.report, "w") as out:
        out.write(f"routed netlist: {len(routed.instances)} instances\n")
        out.write(f"frozen synthesis: {len(old.instances)} instances, {len(old_registers)} registers\n")
        out.write(f"new synthesis: {len(new.instances)} instances, {len(new_registers)} registers, "
                  f"{len(added_registers)} added, none dropped\n")
        out.write(f"endpoints proved unchanged: {len(kept)}\n")
        out.write(f"reuse proofs: {attempt} rounds, {len(refused)} nets of the new cones refused\n")
        out.write(f"\nchanged endpoints: {len(changed)}\n")
        for endpoint, reason in changed:
            out.write(f"  {endpoint[0]}/{endpoint[1]}  {reason}\n")
        out.write(f"\nnew registers: {len(flops)}\n")
        for flop in flops:
            out.write(f"  {flop['name']}  {flop['master']}  clock from {flop['clock_gate']}\n")
        masters = defaultdict(int)
        for cell in cells:
            masters[cell["master"]] += 1
        out.write(f"\nnew cells in the cones: {len(cells)}\n")
        for master in sorted(masters):
            out.write(f"  {masters[master]:5d} {master}\n")
        for cell in cells:
            inputs = " ".join(f"{pin}={source[1] if source[0] != 'old' else source[1][0]}"
                              for pin, source in cell["pins"].items())
            out.write(f"  {cell['name']} {cell['master']} from {cell['source']}: {inputs}\n")
        out.write(f"\nnets of the new cones taken from the routed design: {len(reused)}\n")
        for net, matches in sorted(reused.items()):
            out.write(f"  {net} = {matches[0]}" + (f" (or {len(matches) - 1} more)" if len(matches) > 1 else "") + "\n")
        out.write(f"\nremoved cells (drive nothing after the change): {len(removed)}\n")
        for name in sorted(removed):
            out.write(f"  {name}  {routed.instances[name][0]}\n")
        out.write(f"\nendpoint connections: {len(connections)}\n")
        for item in connections:
            source = item["source"][1] if item["source"][0] != "old" else item["source"][1][0]
            out.write(f"  {item['endpoint'][0]}/{item['endpoint'][1]}: {item['old_net']} -> {source}\n")


if __name__ == "__main__":
    main()
