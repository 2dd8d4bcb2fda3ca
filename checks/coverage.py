#!/usr/bin/env python3
"""Line and branch coverage of the RTL from a merged coverage file in lcov form."""
import argparse
import glob
import os
import sys


def read_info(path):
    files = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line == "end_of_record":
                current = None
                continue
            key, _, value = line.partition(":")
            if key == "SF":
                current = files.setdefault(os.path.normpath(value), {"lines": {}, "branches": {}})
            elif current is None:
                continue
            elif key == "DA":
                line_number, count = value.split(",")[:2]
                lines = current["lines"]
                lines[int(line_number)] = lines.get(int(line_number), 0) + int(count)
            elif key == "BRDA":
                line_number, block, branch, count = value.split(",")
                branches = current["branches"]
                point = (int(line_number), block, branch)
                branches[point] = branches.get(point, 0) + (0 if count == "-" else int(count))
            elif key not in ("TN", "FN", "FNDA", "FNF", "FNH", "LF", "LH", "BRF", "BRH"):
                sys.exit(f"{path}:{number}: unknown record {key}")
    return files


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--info", required=True)
    parser.add_argument("--sources", default="rtl", help="folder whose .sv files are counted")
    parser.add_argument("--min-lines", type=float, default=90.0)
    parser.add_argument("--min-branches", type=float, default=90.0)
    parser.add_argument("--uncovered", help="write every uncovered line and branch here")
    parser.add_argument("--thin", type=int, default=10, help="also list points hit fewer times than this")
    args = parser.parse_args()

    if not os.path.isfile(args.info):
        sys.exit(f"no coverage file {args.info}")
    files = read_info(args.info)
    sources = sorted(glob.glob(os.path.join(args.sources, "*.sv")))
    if not sources:
        sys.exit(f"no sources in {args.sources}")

    print(f"{'file':28s} {'lines':>13s} {'%':>6s} {'branches':>13s} {'%':>6s}")
    line_hits = line_total = branch_hits = branch_total = 0
    missed = []
    thin = []
    for source in sources:
        record = files.get(os.path.normpath(source))
        if record is None:
            print(f"{os.path.basename(source):28s} {'no coverage points':>41s}")
            continue
        lines = record["lines"]
        branches = record["branches"]
        hit_lines = sum(1 for count in lines.values() if count)
        hit_branches = sum(1 for count in branches.values() if count)
        line_hits += hit_lines
        line_total += len(lines)
        branch_hits += hit_branches
        branch_total += len(branches)
        print(f"{os.path.basename(source):28s} {hit_lines:6d}/{len(lines):<6d} {percent(hit_lines, len(lines)):6.1f} "
              f"{hit_branches:6d}/{len(branches):<6d} {percent(hit_branches, len(branches)):6.1f}")
        with open(source) as handle:
            text = handle.read().splitlines()
        for number in sorted(lines):
            entry = f"{source}:{number}: line: {text[number - 1].strip()}"
            if not lines[number]:
                missed.append(entry)
            elif lines[number] < args.thin:
                thin.append(f"{entry} ({lines[number]} hits)")
        for (number, block, branch), count in sorted(branches.items()):
            entry = f"{source}:{number}: branch {block}.{branch}: {text[number - 1].strip()}"
            if not count:
                missed.append(entry)
            elif count < args.thin:
                thin.append(f"{entry} ({count} hits)")

    if not line_total or not branch_total:
        sys.exit(f"the coverage file holds no points of {args.sources}")
    line_figure = percent(line_hits, line_total)
    branch_figure = percent(branch_hits, branch_total)
    print(f"{'total':28s} {line_hits:6d}/{line_total:<6d} {line_figure:6.1f} "
          f"{branch_hits:6d}/{branch_total:<6d} {branch_figure:6.1f}")

    if args.uncovered:
        with open(args.uncovered, "w") as handle:
            handle.write("\n".join(missed) + "\n")
            handle.write(f"\nhit fewer than {args.thin} times:\n" + "\n".join(thin) + "\n")
        print(f"{len(missed)} uncovered and {len(thin)} thinly covered lines and branches in {args.uncovered}")

    failed = []
    if line_figure < args.min_lines:
        failed.append(f"lines {line_figure:.1f}% below {args.min_lines:g}%")
    if branch_figure < args.min_branches:
        failed.append(f"branches {branch_figure:.1f}% below {args.min_branches:g}%")
    if failed:
        sys.exit("coverage FAIL: " + ", ".join(failed))
    print(f"coverage PASS: lines {line_figure:.1f}%, branches {branch_figure:.1f}%")


if __name__ == "__main__":
    main()
