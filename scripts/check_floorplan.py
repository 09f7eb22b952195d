#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets of the specification."""

import argparse
import re
import sys
from pathlib import Path

# TARGETS
# From the specification, sections Floorplan and Scan.
TARGETS = {
    "pcr_slice": {
        "utilization": 0.53,
        "max_aspect": 2.0,
        "max_routing_layer": "Metal5",
        "grid_layers": {"TopMetal1"},
        "supply_pin_layer": "TopMetal1",
        "pin_sides": {"*": "bottom"},
        "macro_master": "RM_IHPSG13_1P_512x64_c2_bm_bist",
        "macro_count": 4,
        "chains": {0: "core", 1: "core"},
    },
    "pcr_top": {
        "utilization": 0.52,
        "max_aspect": 3.0,
        "max_routing_layer": "TopMetal1",
        "grid_layers": {"TopMetal2"},
        "supply_pin_layer": "TopMetal2",
        "pin_sides": {
            "tap_*": "left",
            "rec_*": "right",
            "apb_*": "top",
            "pclk": "top",
            "presetn": "top",
        },
        "macro_master": "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "macro_count": 3,
        "slice_count": 4,
        "max_channel_um": 40.0,
        "clock_corner_um": 150.0,
        "chains": {8: "core", 9: "core", 10: "tap_a", 11: "tap_b", 12: "pclk"},
    },
}

# The near-square derivative keeps every target of the level it derives from, in an outline of at most 1.25:1
# with the slices in two rows around the spine.
TARGETS["pcr_slice_square"] = dict(TARGETS["pcr_slice"])
TARGETS["pcr_top_square"] = dict(TARGETS["pcr_top"], max_aspect=1.25, slice_rows=2)

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
MIN_HALO_UM = 10.0


# A level's settings, after those of any settings file that it sources first.
def read_flow(path):
    flow = {}
    for line in Path(path).read_text().splitlines():
        sourced = re.match(r"^source (\S+\.tcl)", line)
        if sourced:
            flow.update(read_flow(sourced.group(1)))
        setting = re.match(r"^set (\w+) +(\S+)", line)
        if setting:
            flow[setting.group(1)] = setting.group(2)
    return flow


def read_settings(path):
    settings = {}
    macros = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        if key == "macro":
            match = re.match(r"(\S+) (\S+) (\S+) \{([^}]*)\}", value)
            if not match:
                raise ValueError(f"unparsed macro line: {line}")
            box = [float(number) for number in match.group(4).split()]
            macros.append({"name": match.group(1), "master": match.group(2), "orient": match.group(3), "box": box})
        else:
            settings[key] = value.strip("{}").split() if value.startswith("{") else value
    settings["macros"] = macros
    return settings


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(number) / units for number in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("no PINS section in the DEF")
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        if not placed:
            raise ValueError(f"pin {name} is not placed")
        pins[name] = (float(placed.group(1)) / units, float(placed.group(2)) / units)
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for line in section.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", line)
        if match:
            components[match.group(1)] = (match.group(2), float(match.group(4)) / units, float(match.group(5)) / units)
    return die, pins, components


def side_of(point, die, tolerance=1.0):
    x, y = point
    if abs(x - die[0]) <= tolerance:
        return "left"
    if abs(x - die[2]) <= tolerance:
        return "right"
    if abs(y - die[1]) <= tolerance:
        return "bottom"
    if abs(y - die[3]) <= tolerance:
        return "top"
    return "inside"


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            _, index, domain, length = line.split()
            current = int(index)
            chains[current] = {"domain": domain, "length": int(length), "flops": []}
        elif line.strip():
            if current is None:
                raise ValueError(f"unparsed chain line: {line}")
            chains[current]["flops"].append(line.strip())
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--settings", required=True, help="flow/pcr_LEVEL.tcl")
    parser.add_argument("--floorplan", required=True, help="floorplan.settings written by the floorplan stage")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--chains", required=True, help="scan_chains.txt written by the stitch")
    arguments = parser.parse_args()
    target = TARGETS[arguments.level]
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # FLOW SETTINGS
    flow = read_flow(arguments.settings)
    check(abs(float(flow.get("utilization", "nan")) - target["utilization"]) < 1e-6,
          f"utilization setting {flow.get('utilization')} equals the target {target['utilization']}")
    check(flow.get("max_routing_layer") == target["max_routing_layer"],
          f"top routing layer {flow.get('max_routing_layer')} is {target['max_routing_layer']}")
    check(flow.get("supply_pin_layer") == target["supply_pin_layer"],
          f"supply pin layer {flow.get('supply_pin_layer')} is {target['supply_pin_layer']}")

    # FLOORPLAN
    floorplan = read_settings(arguments.floorplan)
    die_box = [float(number) for number in floorplan["die_um"]]
    width = die_box[2] - die_box[0]
    height = die_box[3] - die_box[1]
    aspect = max(width, height) / min(width, height)
    check(aspect <= target["max_aspect"], f"outline {width:.1f} x {height:.1f} um, aspect {aspect:.2f} <= {target['max_aspect']}")
    check(set(floorplan["grid_layers"]) >= target["grid_layers"],
          f"grid layers {' '.join(floorplan['grid_layers'])} include {' '.join(sorted(target['grid_layers']))}")
    routing = floorplan["routing_layers"]
    check(LAYER_ORDER.index(routing[-1]) <= LAYER_ORDER.index(target["max_routing_layer"]),
          f"routing layers {routing[0]} to {routing[-1]} stay at or below {target['max_routing_layer']}")
    halo = float(floorplan["macro_halo_um"])
    check(halo >= MIN_HALO_UM, f"macro keep-out {halo} um >= {MIN_HALO_UM} um")

    # PLACED LAYOUT
    die, pins, components = read_def(arguments.def_file)
    macros = [component for component in components.values() if component[0] == target["macro_master"]]
    check(len(macros) == target["macro_count"], f"{len(macros)} macros of {target['macro_master']} placed")
    for pattern, side in target["pin_sides"].items():
        names = [name for name in pins if glob_match(pattern, name)]
        wrong = [name for name in names if side_of(pins[name], die) != side]
        check(names and not wrong, f"pins {pattern} ({len(names)}) on the {side} edge" + (f", not: {' '.join(wrong[:5])}" if wrong else ""))

    memory_boxes = [macro for macro in floorplan["macros"] if macro["master"] == target["macro_master"]]
    if arguments.level.startswith("pcr_slice"):
        orientations = [macro["orient"] for macro in sorted(memory_boxes, key=lambda macro: macro["box"][1])]
        facing = all({orientations[index], orientations[index + 1]} == {"MX", "R0"} for index in range(0, len(orientations) - 1, 2))
        check(facing, f"banks in facing pairs, bottom to top {' '.join(orientations)}")
    else:
        check(all(macro["orient"] == "MX" for macro in memory_boxes), "statistics memories flipped so their pins face north")
        middle = (die[0] + die[2]) / 2
        east = [macro for macro in memory_boxes if (macro["box"][0] + macro["box"][2]) / 2 > middle]
        check(len(east) >= 2, f"{len(east)} of {len(memory_boxes)} statistics memories stand in the east half")
        slices = sorted((macro for macro in floorplan["macros"] if macro["master"] == "pcr_slice"), key=lambda macro: macro["box"][0])
        check(len(slices) == target["slice_count"], f"{len(slices)} slices placed")
        core_top = float(floorplan["core_um"][3])
        core_bottom = float(floorplan["core_um"][1])
        if target.get("slice_rows", 1) == 1:
            rows = [slices]
            check(all(abs(macro["box"][3] - core_top) < 1.0 for macro in slices), "slices stand in a row along the north edge")
        else:
            north = [macro for macro in slices if abs(macro["box"][3] - core_top) < 1.0]
            south = [macro for macro in slices if abs(macro["box"][1] - core_bottom) < 1.0]
            rows = [north, south]
            check(len(north) == len(south) == len(slices) // 2,
                  f"slices in two rows, {len(north)} along the north edge and {len(south)} along the south edge")
            check(all(macro["orient"] == "R0" for macro in north) and all(macro["orient"] == "MX" for macro in south),
                  "north row faces south (R0), south row is mirrored to face north (MX)")
        channels = [row[index + 1]["box"][0] - row[index]["box"][2] for row in rows for index in range(len(row) - 1)]
        check(all(0 < channel <= target["max_channel_um"] + 0.01 for channel in channels),
              f"channels between slices {' '.join(f'{channel:.1f}' for channel in channels)} um <= {target['max_channel_um']}")
        clock = pins.get("core_clk")
        corner = target["clock_corner_um"]
        check(clock is not None and clock[0] - die[0] <= corner and clock[1] - die[1] <= corner,
              f"core_clk within {corner} um of the southwest corner")

    # SCAN
    chains = read_chains(arguments.chains)
    check(sorted(chains) == sorted(target["chains"]), f"chains {sorted(chains)} are {sorted(target['chains'])}")
    for index, domain in target["chains"].items():
        chain = chains.get(index)
        if chain is None:
            continue
        check(chain["domain"] == domain, f"chain {index} in domain {chain['domain']}, expected {domain}")
        check(chain["length"] == len(chain["flops"]) and chain["length"] > 0, f"chain {index} lists {len(chain['flops'])} flops")
        last = chain["flops"][-1] if chain["flops"] else ""
        check("stage1_q" not in last, f"chain {index} does not end on a synchronizer's first stage ({last})")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
