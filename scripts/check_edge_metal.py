import argparse
import re
import sys

import klayout.db as db


def read_areas(tech_lef, layers):
    with open(tech_lef) as source:
        text = source.read()
    areas = {}
    for layer in layers:
        match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
        area = re.search(r"^\s*AREA\s+(\S+)\s*;", match.group(1), re.M) if match else None
        if not area:
            raise ValueError(f"no AREA for {layer} in {tech_lef}")
        areas[layer] = float(area.group(1))
    return areas


def read_map(map_file, layers):
    numbers = {}
    with open(map_file) as source:
        for line in source:
            words = line.split()
            if len(words) == 4 and words[0] in layers and "NET" in words[1].split(","):
                numbers[words[0]] = (int(words[2]), int(words[3]))
    missing = [layer for layer in layers if layer not in numbers]
    if missing:
        raise ValueError(f"no drawing layer for {' '.join(missing)} in {map_file}")
    return numbers


def read_core(def_file):
    units = None
    rows = []
    with open(def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
    if units is None or len(rows) < 2:
        raise ValueError(f"no units or rows in {def_file}")
    heights = sorted({y for _, y, _ in rows})
    height = min(b - a for a, b in zip(heights, heights[1:]))
    x0 = min(x for x, _, _ in rows)
    x1 = max(x + width for x, _, width in rows)
    return units, (x0, heights[0], x1, heights[-1] + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    arguments = parser.parse_args()

    areas = read_areas(arguments.tech_lef, arguments.layers)
    numbers = read_map(arguments.map, arguments.layers)
    units, core = read_core(arguments.def_file)

    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.cell)
    if cell is None:
        sys.exit(f"FAIL check-edge-metal: no cell {arguments.cell} in {arguments.gds}")
    scale = units * layout.dbu
    core_box = db.Box(*(round(value / scale) for value in core))
    print(f"core area {core_box.to_dtype(layout.dbu)} um, outline {cell.bbox().to_dtype(layout.dbu)} um")

    # The block's own wires and pins outside its rows, without the via cells or any other cell
    failures = 0
    for layer in arguments.layers:
        index = layout.find_layer(*numbers[layer])
        if index is None:
            print(f"{layer}: no shapes")
            continue
        shapes = db.Region(cell.shapes(index))
        shapes.merge()
        edge = shapes.not_inside(db.Region(core_box))
        small = [polygon for polygon in edge.each() if polygon.area() * layout.dbu ** 2 < areas[layer] - 1e-9]
        print(f"{layer}: {edge.count()} shapes outside the rows, {len(small)} below {areas[layer]} um2")
        for polygon in small:
            box = polygon.bbox().to_dtype(layout.dbu)
            print(f"  {layer} {polygon.area() * layout.dbu ** 2:.4f} um2 at {box}")
        failures += len(small)

    if failures:
        print(f"FAIL check-edge-metal: {failures} shapes below the minimum area without their vias")
        return 1
    print("PASS check-edge-metal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
