#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

LEVELS = {"lpm_port": "partition", "brezno_lpm": "top"}
LAYERS = {"lpm_port": ["M1", "M2", "M3", "M4", "M5", "M6"], "brezno_lpm": ["M2", "M3", "M4", "M5", "M6", "M7"]}
STAGES = ["place", "cts", "global_route"]
STAGE_NAMES = {"place": "placement", "cts": "clock tree", "global_route": "global route"}


class Stale(Exception):
    pass


def header(title):
    return [title, "~" * len(title), ""]


def list_table(columns, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [columns] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")
    return lines


def fresh(data, log):
    """A data file written after its level's log was written by a later run, such as a bad case."""
    if not data.exists() or not log.exists():
        raise Stale(f"missing {data if not data.exists() else log}")
    if data.stat().st_mtime > log.stat().st_mtime + 1:
        raise Stale(f"{data} is newer than {log}: a later run, such as a bad case, wrote it")


def layer_rc(figures, level, extra=None):
    log = figures / level / "layer_rc.log"
    if not log.exists():
        raise Stale(f"missing {log}")
    values = {}
    lengths = {}
    missing = {}
    sources = {}
    lines = [(line, "") for line in log.read_text().splitlines()]
    # a characterization run fills the layers that the level's own layout leaves without a fit
    if extra:
        if not Path(extra).exists():
            raise Stale(f"missing {extra}")
        lines += [(line, "characterization") for line in Path(extra).read_text().splitlines()]
    fitted = set(re.findall(rf"^layer_rc {level} (M\d) ", log.read_text(), re.M))
    for line, source in lines:
        layer_match = re.match(rf"layer_rc {level} (M\d) ", line)
        if source and layer_match and layer_match.group(1) in fitted:
            continue
        match = re.match(rf"layer_rc {level} (M\d) (resistance|capacitance) flow (\S+) fit (\S+) \S+, ratio \S+ over (\d+) um", line)
        if match:
            layer, key, flow, fit, length = match.groups()
            values[(layer, key)] = (float(flow), float(fit))
            lengths.setdefault(layer, int(length))
            sources[layer] = source
        match = re.match(rf"FAIL: (M\d): (\S+) um of signal wire in {level}", line)
        if match:
            missing[match.group(1)] = float(match.group(2))
    rows = []
    for layer in LAYERS[level]:
        if (layer, "resistance") in values:
            cells = [f"{LEVELS[level]}, {sources[layer]} route" if sources[layer] else LEVELS[level], layer]
            for key in ("resistance", "capacitance"):
                flow, fit = values[(layer, key)]
                cells += [f"{flow:g}", f"{fit:g}", f"{100 * (flow / fit - 1):+.1f}%"]
            rows.append(cells + [f"{lengths[layer]:,}"])
        else:
            wire = missing.get(layer)
            note = f"{wire:g} um of signal wire, no fit" if wire is not None else "not in the log"
            rows.append([LEVELS[level], layer] + ["", "", ""] * 2 + [note])
    return rows


def read_endpoints(path):
    slacks = {}
    for line in path.read_text().splitlines():
        if line.strip():
            slack, endpoint = line.split(None, 1)
            slacks[endpoint] = float(slack)
    return slacks


def stage_margins(figures, level):
    folder = figures / level
    log = folder / "stages.log"
    if not log.exists():
        raise Stale(f"missing {log}")
    text = log.read_text()
    routed_file = folder / "routed.endpoints"
    fresh(routed_file, log)
    routed = read_endpoints(routed_file)
    rows = []
    endpoint_rows = []
    for stage in STAGES:
        match = re.search(rf"^stage {level} {stage} slack (\S+) ps, (\S+) ps lost by \S+ and (\S+) ps by the routed design, margin (\S+)$",
                          text, re.M)
        if not match:
            raise Stale(f"{log}: no worst-slack line for {stage}")
        worst_slack, _, lost_at_worst, margin = (float(value) for value in match.groups())
        data = folder / f"{stage}.endpoints"
        fresh(data, log)
        slacks = read_endpoints(data)
        losses = []
        for endpoint, routed_slack in routed.items():
            if endpoint not in slacks:
                raise Stale(f"{data}: no slack for {endpoint}")
            losses.append((slacks[endpoint] - routed_slack, endpoint))
            endpoint_rows.append((level, stage, endpoint, slacks[endpoint], routed_slack))
        worst_loss, worst_endpoint = max(losses)
        mean = sum(loss for loss, _ in losses) / len(losses)
        beyond = sum(1 for loss, _ in losses if loss > margin)
        rows.append([LEVELS[level], STAGE_NAMES[stage], f"{margin:g}", f"{lost_at_worst:.1f}", f"{mean:.1f}",
                     f"{worst_loss:.1f} (``{worst_endpoint}``)", f"{beyond} of {len(losses)}",
                     f"{max(0, math.ceil(worst_loss)):d}"])
    return rows, endpoint_rows


def correlation(figures, level, tolerance):
    folder = figures / level
    log = folder / "correlation.log"
    data = folder / "paths.tsv.compared"
    fresh(data, log)
    paths = []
    for line in data.read_text().splitlines():
        if line.strip():
            start, end, extracted, estimate, deviation = line.split("\t")
            paths.append((float(deviation), start, end, float(extracted), float(estimate)))
    beyond = sum(1 for path in paths if abs(path[0]) > tolerance)
    worst = max(paths, key=lambda path: abs(path[0]))
    mean = sum(path[0] for path in paths) / len(paths)
    summary = [LEVELS[level], str(len(paths)), f"{beyond}", f"{100 * worst[0]:+.2f}%", f"{100 * mean:+.2f}%"]
    ten = [[LEVELS[level], f"``{start}``", f"``{end}``", f"{extracted:.1f}", f"{estimate:.1f}", f"{100 * deviation:+.2f}%"]
           for deviation, start, end, extracted, estimate in sorted(paths, key=lambda path: -abs(path[0]))[:10]]
    return summary, ten


def port_budgets(folder, corners):
    rows = {}
    for corner in corners:
        log = folder / f"budgets_{corner}.log"
        if not log.exists():
            raise Stale(f"missing {log}")
        found = 0
        for line in log.read_text().splitlines():
            match = re.match(r"budget (\S+)\s+(\S+)\s+(setup|hold)\s+(\d+) ps outside: slack\s+(\S+) ps at (\S+)", line)
            if match:
                group, direction, check, budget, slack, port = match.groups()
                rows.setdefault((group, direction, check), {"budget": budget})[corner] = (float(slack), port)
                found += 1
        if not found:
            raise Stale(f"{log}: no budget line")
    table = []
    for (group, direction, check), entry in rows.items():
        slacks = [entry[corner] for corner in corners if corner in entry]
        worst = min(slacks)
        table.append([f"``{group}``", direction, check, entry["budget"]] +
                     [f"{entry[corner][0]:+.1f}" if corner in entry else "not run" for corner in corners] +
                     [f"``{worst[1]}``"])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", action="append", required=True, help="LEVEL=FOLDER, the folder holding LEVEL/")
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--characterization", action="append", default=[], help="LEVEL=LOG, the layer_rc log of a characterization route")
    parser.add_argument("--budgets", help="the hand-off checks' folder, with a budgets_CORNER.log a corner")
    parser.add_argument("--budget-run", default="not named")
    args = parser.parse_args()

    figures = dict(entry.split("=", 1) for entry in args.figures)
    runs = dict(entry.split("=", 1) for entry in args.run)
    characterizations = dict(entry.split("=", 1) for entry in args.characterization)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = ", ".join(f"{LEVELS[level]} run {runs.get(level, 'not named')}" for level in LEVELS)
    note = [f".. generated by checks/result_tables.py from the figures of the {sources}; do not edit", ""]

    try:
        rc_rows = []
        stage_rows = []
        endpoints = []
        correlation_rows = []
        worst_rows = []
        for level in LEVELS:
            folder = Path(figures[level])
            rc_rows += layer_rc(folder, level, characterizations.get(level))
            rows, listed = stage_margins(folder, level)
            stage_rows += rows
            endpoints += listed
            summary, ten = correlation(folder, level, args.tolerance)
            correlation_rows.append(summary)
            worst_rows += ten
    except (Stale, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    rc = note + list_table(["level", "layer", "R flow (ohm/um)", "R fit", "R difference", "C flow (fF/um)", "C fit",
                            "C difference", "signal wire (um)"], rc_rows)
    (out / "layer_rc.rst").write_text("\n".join(rc))

    stages = note + list_table(["level", "stage", "margin set (ps)", "lost at the worst slack (ps)", "mean loss, 200 endpoints (ps)",
                                "worst loss (ps)", "beyond the margin", "margin that covers the 200 (ps)"], stage_rows)
    (out / "stage_margins.rst").write_text("\n".join(stages))
    with open(out / "stage_endpoints.tsv", "w") as handle:
        handle.write(f"# generated by checks/result_tables.py from the figures of the {sources}\n")
        handle.write("level\tstage\tendpoint\tstage slack (ps)\trouted slack (ps)\tlost (ps)\n")
        for level, stage, endpoint, slack, routed in endpoints:
            handle.write(f"{level}\t{stage}\t{endpoint}\t{slack:.3f}\t{routed:.3f}\t{slack - routed:.3f}\n")

    summary = note + list_table(["level", "paths", f"beyond {100 * args.tolerance:g}%", "worst", "mean"], correlation_rows)
    worst = list_table(["level", "from", "to", "extracted (ps)", "global route (ps)", "difference"], worst_rows)
    (out / "correlation.rst").write_text("\n".join(summary + worst))
    if args.budgets:
        corners = ["slow", "fast", "typical"]
        try:
            budget_rows = port_budgets(Path(args.budgets), corners)
        except Stale as error:
            print(f"FAIL: {error}")
            return 1
        budgets = [f".. generated by checks/result_tables.py from checks/port_budgets.tcl on the views of run {args.budget_run}; do not edit", ""]
        budgets += list_table(["ports", "direction", "check", "budget (ps)"] + [f"slack, {corner} (ps)" for corner in corners] +
                              ["worst port"], budget_rows)
        (out / "port_budgets.rst").write_text("\n".join(budgets))
    print(f"result tables: {len(rc_rows)} layer rows, {len(stage_rows)} stage rows, {len(endpoints)} endpoint rows, "
          f"{len(worst_rows)} listed paths in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
