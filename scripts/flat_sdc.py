#!/usr/bin/env python3
"""Writes a copy of a top-level constraints file for flat timing, with each port budget counted from the
register that the top's own session picked for that clock."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("references")
    parser.add_argument("output")
    args = parser.parse_args()

    references = {}
    with open(args.references) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"flat_sdc: unreadable reference line: {line.rstrip()}")
            references[words[0]] = words[1]

    text = open(args.sdc).read()
    used = set()

    def replace(match):
        clock = match.group(1)
        if clock not in references:
            sys.exit(f"flat_sdc: no reference register for clock {clock}")
        used.add(clock)
        return f"[list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]"

    text = re.sub(r"\[at_mean_arrival\s+(\w+)\]", replace, text)
    if not used:
        sys.exit("flat_sdc: the constraints ask for no mean arrival")
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
