#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

LEVELS = ["pcr_slice", "pcr_top", "pcr_slice_square", "pcr_top_square"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]


def hand_off_files(build):
    files = []
    for level in LEVELS:
        views = f"{build}/{level}/views"
        files.append((level, "gds", f"{build}/{level}/final/final.gds"))
        files.append((level, "lef", f"{views}/{level}.lef"))
        files += [(level, f"lib {corner}", f"{views}/{level}_{corner}.lib") for corner in CORNERS]
        files.append((level, "netlist", f"{views}/{level}.v"))
        files += [(level, f"spef {corner}", f"{views}/{level}_{corner}.spef") for corner in CORNERS]
        design = level.removesuffix("_square")
        files += [(level, f"sdc {mode}", f"constraints/{design}.{mode}.sdc") for mode in MODES]
        files.append((level, "sdc views", f"{views}/{level}.sdc"))

    return files


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()
    return head + (" with uncommitted changes" if changes else "")


def main():
    parser = argparse.ArgumentParser(description="Release manifest of the hand-off files.")
    parser.add_argument("output")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    files = hand_off_files(args.build)
    missing = [path for _, _, path in files if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"missing {path}")
        if os.path.exists(args.output):
            os.remove(args.output)
        print(f"FAIL manifest: {len(missing)} of {len(files)} files missing, no manifest written")
        return 1

    # The top's GDS is the merged one: its own layout with the slices', the cells' and the SRAMs'.
    lines = [f"Release manifest written by make manifest (scripts/manifest.py) from the build of commit {commit()}.", ""]
    lines.append(f"{'level':<10} {'kind':<10} {'bytes':>10}  {'sha256':<64}  path")
    for level, kind, path in files:
        lines.append(f"{level:<10} {kind:<10} {os.path.getsize(path):>10}  {sha256_of(path)}  {path}")

    # Written whole or not at all, so that a failed run leaves no partial manifest behind.
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    partial = args.output + ".partial"
    with open(partial, "w") as target:
        target.write("\n".join(lines) + "\n")
    os.replace(partial, args.output)
    print(f"PASS manifest: {len(files)} files in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
