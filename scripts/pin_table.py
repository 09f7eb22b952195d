#!/usr/bin/env python3

import argparse
import re
import sys

from check_abstract import EDGES, edge_of, read_lef


def bit_range(bits):
    if not bits:
        return ""
    if len(bits) == 1:
        return f"[{min(bits)}]"
    return f"[{max(bits)}:{min(bits)}]"


def span(positions):
    if min(positions) == max(positions):
        return f"{min(positions):,.2f}"
    return f"{min(positions):,.2f} to {max(positions):,.2f}"


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a LEF macro by edge, as a reStructuredText table.")
    parser.add_argument("lef")
    parser.add_argument("macro")
    args = parser.parse_args()

    width, height, pins, _ = read_lef(args.lef, args.macro)
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        bus = re.sub(r"\[\d+\]$", "", name)
        bits = [int(bit) for bit in re.findall(r"\[(\d+)\]$", name)]
        for shape in pin["shapes"]:
            edge = edge_of(shape, width, height)
            # Position along the edge: x on the south and north edges, y on the west and east edges.
            along = (shape[1] + shape[3]) / 2 if edge in ("south", "north") else (shape[2] + shape[4]) / 2
            group = groups.setdefault((edge, bus), {"bits": set(), "along": [], "layers": set()})
            group["bits"].update(bits)
            group["along"].append(along)
            group["layers"].add(shape[0])

    order = {edge: index for index, edge in enumerate(EDGES + ["inside"])}
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 12 30 10 28 20")
    print()
    for cells in [("Edge", "Pins", "Count", "Position (um)", "Layers")] + [
        (edge, f"``{bus}{bit_range(group['bits'])}``",
         str(len(group["along"])), span(group["along"]),
         ", ".join(sorted(group["layers"])))
        for (edge, bus), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["along"])))
    ]:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
