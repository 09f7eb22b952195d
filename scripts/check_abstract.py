#!/usr/bin/env python3

import argparse
import re
import sys

EDGES = ["south", "west", "north", "east"]


def read_lef(path, macro):
    with open(path) as source:
        text = source.read()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no macro {macro} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"macro {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes_of(pin_body)}
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    obstructions = shapes_of(obstruction.group(1)) if obstruction else []
    return width, height, pins, obstructions


def shapes_of(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    distances = {"south": y0, "west": x0, "north": height - y1, "east": width - x1}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1e-3 else "inside"


def covered_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        top = None
        covered = 0.0
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def netlist_ports(path, module):
    with open(path) as source:
        text = source.read()
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {module} in {path}")
    ports = set()
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                            match.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if bus:
                first, last = (int(value) for value in re.findall(r"\d+", bus))
                ports.update(f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1))
            else:
                ports.add(name)
    return ports


def units(def_file):
    with open(def_file) as source:
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", source.read())
    return int(match.group(1)) if match else 1000


def placements(path, macro):
    found = []
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(rf"\s*-\s+(\S+)\s+{re.escape(macro)}\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    found.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    return found


def main():
    parser = argparse.ArgumentParser(description="A partition's abstract as the level above reads it.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--netlist", required=True, help="netlist that gives the partition's ports")
    parser.add_argument("--top-def", required=True, help="routed top that places the partition")
    parser.add_argument("--pin-edge", required=True, choices=EDGES)
    parser.add_argument("--obstruction-layers", required=True, nargs="+")
    parser.add_argument("--supply-layers", required=True, nargs="+")
    parser.add_argument("--supplies", nargs="+", default=["VDD:POWER", "VSS:GROUND"])
    parser.add_argument("--log", nargs="+", default=[], help="logs of the top whose warnings are read")
    parser.add_argument("--allow-warning", nargs="*", default=[], help="patterns of warnings that may stand")
    args = parser.parse_args()

    failures = []
    width, height, pins, obstructions = read_lef(args.lef, args.macro)
    print(f"abstract {args.lef}: {args.macro} {width} x {height} um, {len(pins)} pins, "
          f"{len(obstructions)} obstruction shapes")

    # SIGNAL PINS
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    by_edge = {}
    for name, pin in signals.items():
        edges = {edge_of(shape, width, height) for shape in pin["shapes"]}
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
        for edge in edges:
            by_edge.setdefault(edge, []).append(name)
        if edges != {args.pin_edge}:
            failures.append(f"pin {name} on {', '.join(sorted(edges))}, not only the {args.pin_edge} edge")
    for edge in EDGES + ["inside"]:
        names = by_edge.get(edge, [])
        if names:
            spans = [shape for name in names for shape in signals[name]["shapes"]]
            along = [value for shape in spans for value in ((shape[1], shape[3]) if edge in ("south", "north")
                                                             else (shape[2], shape[4]))]
            layers = sorted({shape[0] for shape in spans})
            print(f"  {edge:<6} {len(names):4d} pins from {min(along):.2f} to {max(along):.2f} um on "
                  f"{', '.join(layers)}")
    if not by_edge.get(args.pin_edge):
        failures.append(f"no pin on the {args.pin_edge} edge")

    ports = netlist_ports(args.netlist, args.macro)
    absent = sorted(ports - set(pins))
    extra = sorted(set(signals) - ports)
    print(f"  ports in {args.netlist}: {len(ports)}, of which {len(ports) - len(absent)} have a pin")
    failures += [f"port {name} has no pin" for name in absent[:20]]
    failures += [f"pin {name} is no port of the netlist" for name in extra[:20]]

    # OBSTRUCTIONS
    for layer in args.obstruction_layers:
        boxes = [shape[1:] for shape in obstructions if shape[0] == layer]
        share = covered_area(boxes) / (width * height) if boxes else 0.0
        print(f"  obstruction {layer:<10} {len(boxes):3d} shapes, {100 * share:.1f}% of the outline")
        if share < 0.999:
            failures.append(f"obstruction on {layer} covers {100 * share:.1f}% of the outline")

    # SUPPLY PINS
    # Each supply must cross the block from its south to its north end on every named layer, so that every
    # strap of the level above meets it.
    for supply in args.supplies:
        name, use = supply.split(":")
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"no {use.lower()} pin {name}")
            continue
        for layer in args.supply_layers:
            straps = [shape for shape in pin["shapes"] if shape[0] == layer and shape[4] - shape[2] > 0.9 * height]
            print(f"  supply {name:<4} {layer:<10} {len(straps):3d} straps across the block")
            if len(straps) < 2:
                failures.append(f"supply {name} has {len(straps)} straps across the block on {layer}")
        others = sorted({shape[0] for shape in pin["shapes"]} - set(args.supply_layers))
        if others:
            print(f"  supply {name:<4} also on {', '.join(others)}")

    # PLACEMENT IN THE TOP
    # The pin edge must face the spine: a copy unflipped (N) with room below it, or mirrored (FS, pins north)
    # with room above it.
    copies = placements(args.top_def, args.macro)
    with open(args.top_def) as source:
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", source.read())
    die_top = int(die.group(4)) if die else 0
    height_units = round(height * units(args.top_def))
    print(f"  placed in {args.top_def}: {len(copies)} copies")
    if not copies:
        failures.append(f"no copy of {args.macro} in {args.top_def}")
    for name, x, y, orientation in copies:
        print(f"    {name} at ({x}, {y}) {orientation}")
        facing = (orientation == "N" and y > 0) or (orientation == "FS" and y + height_units < die_top)
        if args.pin_edge == "south" and not facing:
            failures.append(f"{name} placed {orientation} at y {y}, its {args.pin_edge} edge does not face the spine")

    # WARNINGS OF THE TOP
    # Any warning that names the partition or one of its copies, and any about blockages, whatever it names.
    instance_names = [re.escape(name) for name, _, _, _ in copies]
    about = re.compile("|".join([re.escape(args.macro)] + instance_names + ["(?i:blockage|obstruct)"]))
    for path in args.log:
        with open(path) as source:
            warnings = [line.rstrip() for line in source if "WARNING" in line and about.search(line)]
        allowed = [line for line in warnings if any(re.search(pattern, line) for pattern in args.allow_warning)]
        print(f"  {path}: {len(warnings)} warnings about {args.macro}, {len(allowed)} of them allowed")
        for line in sorted(set(allowed)):
            print(f"    allowed: {line}")
        failures += [f"{path}: {line}" for line in sorted(set(warnings) - set(allowed))]

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL check-abstract: {len(failures)} faults in the abstract of {args.macro}")
        return 1
    print(f"PASS check-abstract: {args.macro} has its pins on the {args.pin_edge} edge, obstructions on "
          f"{', '.join(args.obstruction_layers)} and supply straps on {', '.join(args.supply_layers)}, "
          f"and the top's logs carry no warning about it beyond those allowed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL check-abstract: {error}")
        sys.exit(1)
