#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.15
MISSING_ACTIVITY = 0.01  # share of pins left to default activity before the figure no longer counts
WINDOW_FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")


def read_windows(log):
    figures = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE (\w+) (-?[0-9.]+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        raise ValueError(f"the workload run printed no {' '.join(missing)}")
    if not (figures["load_start_ns"] < figures["load_end_ns"] and figures["idle_start_ns"] < figures["idle_end_ns"]):
        raise ValueError(f"empty window in {figures}")
    return [figures[name] for name in WINDOW_FIGURES]


def read_total(report):
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if words and words[0] == "Total" and len(words) >= 5:
            return float(words[4])
    raise ValueError(f"no Total line in {report}")


# The memories' report lists one instance a line, total power in the fourth column.
def read_memories(report):
    total = 0.0
    count = 0
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[4].find("u_macro") >= 0:
            total += float(words[3])
            count += 1
    return total, count


def standard_cells(report):
    total = read_total(report)
    memories, count = read_memories(Path(report).with_suffix(".memories"))
    return total, memories, count, total - memories


# Pins that the dump did not reach take a default activity, so their share is printed beside the figure.
def annotation(report):
    counts = {}
    for line in Path(report).with_suffix(".annotation").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if "unannotated" not in counts or len(counts) < 2:
        raise ValueError(f"unparsed activity annotation beside {report}")
    return counts["unannotated"], sum(counts.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["windows", "judge"])
    parser.add_argument("--log", help="simulation log of the workload run")
    parser.add_argument("--load", help="power report of the full-load window")
    parser.add_argument("--idle", help="power report of the idle window")
    parser.add_argument("--memories", type=int, default=19, help="memory instances expected in each report")
    parser.add_argument("--estimate", default="", help="why the figure is only an estimate")
    parser.add_argument("--load-limit-mw", type=float, help="bound on the standard-cell power at full load")
    arguments = parser.parse_args()

    try:
        if arguments.step == "windows":
            print(" ".join(f"{value:.0f}" for value in read_windows(arguments.log)))
            return 0
        load = standard_cells(arguments.load)
        idle = standard_cells(arguments.idle)
        unannotated = [annotation(arguments.load), annotation(arguments.idle)]
    except (OSError, ValueError) as error:
        print(f"FAIL power: {error}")
        return 1

    print(f"{'window':<8} {'total mW':>10} {'memories mW':>12} {'cells mW':>10} {'pins without activity':>22}")
    for name, (total, memories, count, cells), (missing, pins) in zip(("load", "idle"), (load, idle), unannotated):
        print(f"{name:<8} {total * 1e3:10.3f} {memories * 1e3:12.3f} {cells * 1e3:10.3f} {missing:>12} of {pins}")
        if count != arguments.memories:
            print(f"FAIL power: {count} memories in the {name} report, {arguments.memories} expected")
            return 1
    for name, (missing, pins) in zip(("load", "idle"), unannotated):
        if missing > MISSING_ACTIVITY * pins:
            print(f"FAIL power: {missing} of {pins} pins have no activity from the {name} window")
            return 1
    if load[3] <= 0:
        print("FAIL power: no standard-cell power at full load")
        return 1
    ratio = idle[3] / load[3]
    note = f" (estimate: {arguments.estimate})" if arguments.estimate else ""
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"{verdict} power: idle over full-load standard-cell power {ratio * 100:.1f}% (limit {LIMIT * 100:.0f}%){note}")
    if arguments.load_limit_mw is not None:
        within = load[3] * 1e3 <= arguments.load_limit_mw
        print(f"{'PASS' if within else 'FAIL'} power: full-load standard-cell power {load[3] * 1e3:.3f} mW "
              f"(limit {arguments.load_limit_mw:.1f} mW){note}")
        if not within:
            verdict = "FAIL"
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
