#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TAP_DISTANCE = 25.0
MARGIN = 1.08
SRAM_STACK = 2 * 84.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"^MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
                name = None
    return sizes


def netlist_masters(path, known):
    counts = {}
    for line in open(path):
        match = re.match(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if match and match.group(1) in known:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.56)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--tap", default="TAPCELL_ASAP7_75t_R")
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a fixed core in um (the outline at RTL freeze); the utilization is then only reported")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    counts = netlist_masters(args.netlist, sizes)
    if not counts:
        sys.exit(f"no known cells in {args.netlist}")

    # scan flops replace the plain ones after the floorplan, so the core is sized for them
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    flops = 0
    for master, count in counts.items():
        swapped = master
        match = re.match(r"DFFHQNx(\d)_(ASAP7_75t_\w+)", master)
        if match:
            swapped = f"SDFHx{match.group(1)}_{match.group(2)}"
            flops += count
        width, height = sizes[swapped]
        if height > 10 * ROW_HEIGHT:
            macro_area += count * width * height
            macros += count
        else:
            cell_area += count * width * height
            cells += count

    tap_width, tap_height = sizes[args.tap]
    width = math.sqrt((cell_area + macro_area) / args.utilization / args.aspect)
    # the SRAM stack sets a least height, and the width then follows from the area
    for _ in range(20):
        height = max(args.aspect * width, SRAM_STACK + 4.0)
        rows = height / ROW_HEIGHT
        taps = rows * (2 + width / TAP_DISTANCE)
        core = (cell_area + macro_area + taps * tap_width * tap_height) / args.utilization
        width = core / height

    width = round(width / SITE_WIDTH) * SITE_WIDTH
    height = math.ceil(height / ROW_HEIGHT) * ROW_HEIGHT
    if args.core:
        width, height = args.core
        if abs(width / SITE_WIDTH - round(width / SITE_WIDTH)) > 1e-6 or abs(height / ROW_HEIGHT - round(height / ROW_HEIGHT)) > 1e-6:
            sys.exit(f"core {width} x {height} um is off the {SITE_WIDTH} um site and {ROW_HEIGHT} um row grid")
        taps = height / ROW_HEIGHT * (2 + width / TAP_DISTANCE)
    tap_area = taps * tap_width * tap_height
    used = cell_area + macro_area + tap_area
    die_width = width + 2 * MARGIN
    die_height = height + 2 * MARGIN

    with open(args.out, "w") as handle:
        handle.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + width:.3f} {MARGIN + height:.3f}\n")
        handle.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        handle.write(f"# cells {cells}, of them flops {flops}, macros {macros}\n")
        handle.write(f"# cell area {cell_area:.1f} um2 with scan flops, taps about {taps:.0f} ({tap_area:.1f} um2), macros {macro_area:.1f} um2\n")
        handle.write(f"# core {width:.3f} x {height:.3f} um = {width * height:.1f} um2, utilization {used / (width * height):.4f}\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
