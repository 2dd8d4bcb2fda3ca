#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *args):
    return subprocess.run(["git", "-C", str(root), *args], capture_output=True, text=True).stdout.strip()


def relative(path, root):
    try:
        return str(Path(path).relative_to(Path(root)))
    except ValueError:
        return str(path)


def origin(name, level, sources, root, view_sdc):
    """Where a hand-off file comes from: its source as the sources list gives it, or the script that wrote it."""
    def source(suffix):
        found = [entry for entry in sources if entry[2].endswith(suffix)]
        if not found:
            return "no source listed"
        size, date, path = found[0]
        return f"{relative(path, root)} of {date}"

    stem = name[len(level):]
    if stem == ".gds":
        return source(".gds")
    if stem == ".v":
        return f"routed netlist, {source('.v')}"
    if stem.endswith(".sdc"):
        return source(f"constraints/{name}")
    corner = next((corner for corner in CORNERS if stem.startswith(f"_{corner}")), None)
    if stem.endswith(".spef"):
        return f"sign-off's extraction, {source('/' + CORNERS[corner] + '.spef')}"
    if level == "lpm_port" and (stem == ".lef" or stem.endswith(".lib")):
        return f"the partition's flow, {source(name)}"
    if stem == ".lef":
        return f"flow/handoff/abstract.tcl on {source('.odb')}"
    if stem.endswith(".lib"):
        return (f"flow/handoff/timing_view.tcl on {source('.odb')} with {source('/' + CORNERS[corner] + '.spef')}, "
                f"lpm_port_{corner}.lib and {relative(view_sdc, root)}")
    if stem.endswith("_clocks.txt"):
        return (f"flow/handoff/clock_arrivals.tcl on {source('.v')} with {source('/' + CORNERS[corner] + '.spef')} "
                f"and {relative(view_sdc, root)}")
    return "unknown"


def gds_cells(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    top = [cell.name for cell in layout.top_cells()]
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    return top, layout.cells(), empty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--view-sdc", default="")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    args = parser.parse_args()

    root = Path(args.root)
    folder = Path(args.folder)
    sources = [line.split(None, 2) for line in Path(args.sources).read_text().splitlines() if line.strip()]

    commit = git(root, "log", "-1", "--format=%h of %cs")
    dirty = git(root, "status", "--porcelain", "--untracked-files=no")
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    print(f"{args.level}: hand-off for chip integration, written {now}")
    print(f"commit: {commit}{' (the working tree held changes)' if dirty else ''}")
    print(f"run: {args.run or 'not named'}")

    report_path = Path(args.signoff) / "report.json"
    signed = {}
    if report_path.exists():
        report = json.loads(report_path.read_text())
        run = [f"{name} {check.get('status')}" for name, check in report.get("checks", {}).items()]
        print(f"sign-off: {relative(args.signoff, root)}, signoff {report.get('version')}, verdict {report.get('verdict')}, "
              f"{len(run)} checks run ({', '.join(run)})")
        signed = report.get("inputs", {})
    else:
        print(f"sign-off: no report in {relative(args.signoff, root)}")

    print()
    print(f"{'file':<28} {'bytes':>11}  {'sha256':<64}  from")
    missing = 0
    sums = {}
    for name in args.files:
        path = folder / name
        if not path.exists():
            print(f"{name:<28} {'missing':>11}")
            missing += 1
            continue
        sums[name] = sha256(path)
        print(f"{name:<28} {path.stat().st_size:>11}  {sums[name]}  {origin(name, args.level, sources, root, args.view_sdc)}")

    # the files that sign-off read, by checksum
    print()
    for key, digest in sorted(signed.items()):
        matched = [name for name, value in sums.items() if value == digest]
        if matched:
            print(f"signed off: {' '.join(matched)} is sign-off's input {key}")
    for key in sorted(signed):
        if key.endswith(".gds") and not any(sums.get(name) == signed[key] for name in sums):
            if Path(key).name != f"{args.level}.gds":
                # a macro's own GDS, such as the partition's at the top, which its own level hands off
                print(f"macro: {key} is the GDS of a macro that sign-off read beside this level's, handed off with its own level")
            else:
                print(f"not signed off: {key} in sign-off's inputs differs from the hand-off's GDS")

    gds = folder / f"{args.level}.gds"
    if gds.exists():
        top, count, empty = gds_cells(gds)
        print(f"GDS: top cell {' '.join(top)}, {count} cells, without shapes: {' '.join(empty) or 'none'}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
