#!/usr/bin/env python3
"""Copy a SPEF file with every capacitance scaled by one factor."""
import argparse
import sys


def scale(source, factor, target):
    section = None
    for line in source:
        words = line.split()
        if words and words[0].startswith("*"):
            keyword = words[0]
            if keyword == "*D_NET" and len(words) == 3:
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES", "*END"):
                section = keyword
        elif section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
        elif section == "*CAP" and words:
            raise ValueError(f"unparsed capacitance line: {line.strip()}")
        target.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("factor", type=float)
    parser.add_argument("target")
    arguments = parser.parse_args()
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        scale(source, arguments.factor, target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
