#!/usr/bin/env python3

import argparse
import random
import sys
from pathlib import Path

WINDOW = 256            # bits compared at each candidate length
TAIL = 16
SEED = 20261222
SLICE_CHAINS = 2
SLICES = 4
TOP_CHAINS = 13


def read_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"unparsed chain line in {path}: {line}")
            lengths[int(fields[1])] = (fields[2], int(fields[3]))
        elif line.strip() and not line.startswith("  "):
            raise ValueError(f"unparsed line in {path}: {line}")
    if not lengths:
        raise ValueError(f"no chain in {path}")
    return lengths


# Expected chains of a level by scan port. The top's ports 0 to 7 pass through to slice s chain c at 2s + c.
def expected_chains(level, chains, slice_chains):
    own = read_lengths(chains)
    if level == "pcr_slice":
        expected = {index: own[index] for index in range(SLICE_CHAINS) if index in own}
        count = SLICE_CHAINS
    else:
        inner = read_lengths(slice_chains)
        expected = {}
        for index in range(SLICES * SLICE_CHAINS):
            if index % SLICE_CHAINS in inner:
                domain, length = inner[index % SLICE_CHAINS]
                expected[index] = (f"{domain} (u_slice_{index // SLICE_CHAINS})", length)
        expected.update({index: value for index, value in own.items() if index >= SLICES * SLICE_CHAINS})
        count = TOP_CHAINS
    missing = [index for index in range(count) if index not in expected]
    if missing:
        raise ValueError(f"no chain record for scan port(s) {missing}")
    return count, expected


def prepare(arguments):
    count, expected = expected_chains(arguments.level, arguments.chains, arguments.slice_chains)
    cycles = max(length for _, length in expected.values()) + WINDOW + TAIL
    generator = random.Random(SEED)
    lines = ["".join(generator.choice("01") for _ in range(count)) for _ in range(cycles)]
    directory = Path(arguments.dir)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "pattern.txt").write_text("\n".join(lines) + "\n")
    (directory / "cycles").write_text(f"{cycles}\n")
    print(f"scan: {count} chains, {cycles} shift cycles")
    return 0


# A chain of n flops shows the bit applied in cycle t in cycle t + n. Every lag at which a whole window of the
# pattern reappears is a candidate length, and exactly one must be found.
def measure(sent, seen):
    lengths = []
    for lag in range(1, len(seen) - WINDOW + 1):
        if seen[lag:lag + WINDOW] == sent[:WINDOW]:
            lengths.append(lag)
    return lengths


def judge(arguments):
    count, expected = expected_chains(arguments.level, arguments.chains, arguments.slice_chains)
    directory = Path(arguments.dir)
    sent_lines = (directory / "pattern.txt").read_text().split()
    output = directory / "scan_out.txt"
    if not output.exists():
        print(f"FAIL scan: the simulation wrote no {output}")
        return 1
    seen_lines = output.read_text().split()
    if len(seen_lines) != len(sent_lines):
        print(f"FAIL scan: {len(seen_lines)} output cycles for {len(sent_lines)} shifted")
        return 1
    for line in seen_lines:
        if len(line) != count:
            print(f"FAIL scan: unparsed output line '{line}'")
            return 1

    failures = 0
    print(f"{'port':>4}  {'domain':<20} {'expected':>8} {'measured':>8}  verdict")
    for index in range(count):
        column = count - 1 - index
        sent = "".join(line[column] for line in sent_lines)
        seen = "".join(line[column] for line in seen_lines)
        domain, length = expected[index]
        found = measure(sent, seen)
        unknown = sum(1 for bit in seen[length:] if bit not in "01")
        if len(found) == 1 and found[0] == length:
            verdict = "pass"
        elif not found:
            verdict = f"FAIL no shift seen ({unknown} unknown bits)"
        elif len(found) > 1:
            verdict = f"FAIL several lengths {found[:4]}"
        else:
            verdict = "FAIL length differs"
        failures += verdict != "pass"
        measured = ",".join(str(value) for value in found) if found else "-"
        print(f"{index:>4}  {domain:<20} {length:>8} {measured:>8}  {verdict}")

    total = sum(length for _, length in expected.values())
    if failures:
        print(f"FAIL scan {arguments.level}: {failures} of {count} chains wrong ({arguments.netlist})")
        return 1
    print(f"PASS scan {arguments.level}: {count} chains, {total} flops, each of its recorded length ({arguments.netlist})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--level", required=True, choices=["pcr_slice", "pcr_top"])
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--slice-chains", help="scan_chains.txt of the slice, for the top")
    parser.add_argument("--dir", required=True, help="work folder of the simulation")
    parser.add_argument("--netlist", default="", help="netlist named in the verdict")
    arguments = parser.parse_args()
    if arguments.level == "pcr_top" and not arguments.slice_chains:
        parser.error("the top needs --slice-chains")
    try:
        return prepare(arguments) if arguments.step == "prepare" else judge(arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL scan {arguments.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
