#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TARGETS = {"pcr_slice": 0.53, "pcr_top": 0.52}
BLOCK_MASTER = "pcr_slice"
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        current = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[current] = float(words[1]) * float(words[3].rstrip(";"))
            elif current and words[:2] == ["END", current]:
                current = None
    return sizes


def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"no COMPONENTS section in {path}")
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)", entry)
        if not match:
            raise ValueError(f"unparsed component: {entry[:80]}")
        placed = re.search(r"\+ (PLACED|FIXED|COVER)", entry)
        components.append((match.group(1), match.group(2), placed is not None))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{len(components)} components read, the DEF declares {section.group(1)}")
    rows = [tuple(float(value) for value in row) for row in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M)]
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return components, [(x / units, y / units) for x, y in rows]


# The core outline and the slice footprints, as the floorplan placed them.
def read_floorplan(path):
    core = None
    footprints = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("core_um "):
            values = [float(value) for value in line.split(None, 1)[1].strip("{}").split()]
            if len(values) == 4:
                core = values
        elif line.startswith("macro ") and f" {BLOCK_MASTER} " in line:
            match = re.match(r"macro (\S+) \S+ \S+ \{([^}]*)\}", line)
            if not match:
                raise ValueError(f"unparsed macro line in {path}: {line}")
            x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
            footprints[match.group(1)] = (x1 - x0) * (y1 - y0)
    if core is None:
        raise ValueError(f"no core_um line in {path}")
    return core, footprints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the floorplan, after the scan swap")
    parser.add_argument("--floorplan", required=True, help="floorplan.settings, for the core and slice outlines")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF files")
    parser.add_argument("--memories", nargs="+", required=True, help="memory masters of the level")
    arguments = parser.parse_args()
    target = TARGETS[arguments.level]

    try:
        sizes = read_sizes(arguments.lef)
        components, rows = read_components(arguments.def_file)
        (x0, y0, x1, y1), footprints = read_floorplan(arguments.floorplan)
    except (OSError, ValueError) as error:
        print(f"FAIL utilization {arguments.level}: {error}")
        return 1

    # CORE
    core = (x1 - x0) * (y1 - y0)
    outside = [row for row in rows if not (x0 - 1e-3 <= row[0] <= x1 and y0 - 1e-3 <= row[1] <= y1)]
    if outside:
        print(f"FAIL utilization {arguments.level}: {len(outside)} rows start outside the core {x0} {y0} {x1} {y1}")
        return 1

    # AREAS
    unknown = sorted({master for _, master, _ in components if master not in sizes and master != BLOCK_MASTER})
    # At the floorplan only the memories and slices are placed; the cells count wherever they are.
    unplaced = [name for name, master, placed in components
                if not placed and (master in arguments.memories or master == BLOCK_MASTER)]
    if unknown or unplaced:
        print(f"FAIL utilization {arguments.level}: no LEF size for {unknown[:5]}, {len(unplaced)} unplaced")
        return 1
    cells = [master for _, master, _ in components
             if master not in arguments.memories and master != BLOCK_MASTER and not PHYSICAL_ONLY.match(master)]
    memories = [master for _, master, _ in components if master in arguments.memories]
    blocks = sorted(name for name, master, _ in components if master == BLOCK_MASTER)
    if blocks != sorted(footprints):
        print(f"FAIL utilization {arguments.level}: slices {blocks} in the DEF, {sorted(footprints)} in the floorplan")
        return 1
    cell_area = sum(sizes[master] for master in cells)
    memory_area = sum(sizes[master] for master in memories)
    block_area = sum(footprints.values())
    available = core - block_area
    utilization = (cell_area + memory_area) / available

    print(f"utilization of {arguments.level} ({arguments.def_file})")
    print(f"  {'core':<28} {core / 1e6:9.4f} mm2")
    if blocks:
        print(f"  {f'slice footprints ({len(blocks)})':<28} {block_area / 1e6:9.4f} mm2")
    print(f"  {f'cells ({len(cells)})':<28} {cell_area / 1e6:9.4f} mm2")
    print(f"  {f'memories ({len(memories)})':<28} {memory_area / 1e6:9.4f} mm2")
    print(f"  {'utilization':<28} {utilization * 100:8.2f} %  (target {target * 100:.0f} %)")
    if utilization > target:
        print(f"FAIL utilization {arguments.level}: {utilization * 100:.2f}% over the starting target of {target * 100:.0f}%")
        return 1
    print(f"PASS utilization {arguments.level}: {utilization * 100:.2f}% within the starting target of {target * 100:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
