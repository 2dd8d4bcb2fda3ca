#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

VT_TAGS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
FREE_VTS = ["RVT", "LVT"]
LIMITED_VTS = ["SLVT"]
SLVT_MAX_SHARE = 0.35

# the platform's own bar on the small cells eases congestion and is kept
PLATFORM_BARS = ["*x1p*_ASAP7*", "*xp*_ASAP7*"]

# cells barred here, each with the reason written into the list
PROJECT_BARS = [
    ("DFFHQx4_ASAP7*", "no scan twin, so the scan swap could not replace it"),
    ("DFFLQx4_ASAP7*", "no scan twin, so the scan swap could not replace it"),
]

# delay cells, barred like other small cells and freed for hold repair only
HOLD_BUFFERS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
CLOCK_BUFFERS = ["BUFx4_ASAP7_75t", "BUFx8_ASAP7_75t", "BUFx12_ASAP7_75t", "BUFx16f_ASAP7_75t"]
CLOCK_INVERTERS = ["CKINVDCx8_ASAP7_75t", "CKINVDCx12_ASAP7_75t", "CKINVDCx16_ASAP7_75t"]

LAYERS = {
    "lpm_port": {"min": "M2", "max": "M6", "supply": "M6"},
    "brezno_lpm": {"min": "M2", "max": "M7", "supply": "M9"},
}
POWER_ONLY_LAYERS = ["M8", "M9"]


def lef_cells(path):
    names = []
    for line in path.read_text().splitlines():
        match = re.match(r"^MACRO\s+(\S+)", line)
        if match:
            names.append(match.group(1))
    return names


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", handle.read(), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lib_dir = platform / "lib" / "NLDM"

    # cells of each flavour, as the kit ships them
    cells = {}
    lefs = {}
    for vt, tag in VT_TAGS.items():
        lef = platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        lefs[vt] = lef
        cells[vt] = lef_cells(lef)
        if not cells[vt]:
            sys.exit(f"no cells read from {lef}")

    libs = {}
    for vt in VT_TAGS:
        corner_files = {}
        for corner in ("SS", "TT", "FF"):
            files = sorted(lib_dir.glob(f"asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*"))
            files = [f for f in files if "250407" not in f.name]
            if len(files) != 5:
                sys.exit(f"expected five {vt} {corner} Liberty files in {lib_dir}, found {len(files)}")
            corner_files[corner] = files
        libs[vt] = corner_files

    # every Liberty cell must have a layout
    for vt in VT_TAGS:
        layout = set(cells[vt])
        for path in libs[vt]["SS"]:
            missing = [name for name in liberty_cells(path) if name not in layout]
            if missing:
                sys.exit(f"{path.name}: cells without a layout: {' '.join(missing[:5])}")

    # logic cells only, fillers and taps being placed by name
    logic = set()
    for vt in VT_TAGS:
        for path in libs[vt]["SS"]:
            logic.update(liberty_cells(path))
    all_cells = sorted(logic)
    hold_names = [f"{base}_ASAP7_75t_{tag}" for base in HOLD_BUFFERS for tag in VT_TAGS.values()]

    barred = {}
    for pattern in PLATFORM_BARS:
        for name in fnmatch.filter(all_cells, pattern):
            if name in hold_names:
                barred[name] = "delay cell, freed for hold repair only"
            else:
                barred[name] = "small cell, barred by the platform to ease congestion"
    for pattern, reason in PROJECT_BARS:
        matched = fnmatch.filter(all_cells, pattern)
        if not matched:
            sys.exit(f"bar {pattern} matches no cell of the kit")
        for name in matched:
            barred[name] = reason

    for kept in ("SDFH*", "ICGx[1-8]_*", "DFFHQN*", "DFFASRHQN*"):
        if any(fnmatch.fnmatch(name, kept) for name in barred):
            sys.exit(f"the dont-use list would bar {kept}")

    with open(out / "dont_use.txt", "w") as handle:
        for name in sorted(barred):
            handle.write(f"{name}\t{barred[name]}\n")

    def flavoured(bases, vts):
        return [f"{base}_{VT_TAGS[vt]}" for vt in vts for base in bases]

    clock_cells = flavoured(CLOCK_BUFFERS, ["RVT"]) + flavoured(CLOCK_INVERTERS, ["RVT"])
    for name in clock_cells + hold_names:
        if name not in all_cells:
            sys.exit(f"{name} is not in the kit")

    settings = {
        "LPM_DONT_USE_CELLS": " ".join(sorted(barred)),
        "LPM_FREE_VTS": " ".join(FREE_VTS),
        "LPM_FREE_VT_TAGS": " ".join(VT_TAGS[vt] for vt in FREE_VTS),
        "LPM_LIMITED_VTS": " ".join(LIMITED_VTS),
        "LPM_SLVT_MAX_SHARE": str(SLVT_MAX_SHARE),
        "LPM_VT_SUFFIXES": " ".join(f"{vt}:_ASAP7_75t_{tag}" for vt, tag in VT_TAGS.items()),
        "LPM_CLOCK_BUFFERS": " ".join(flavoured(CLOCK_BUFFERS, ["RVT"])),
        "LPM_CLOCK_INVERTERS": " ".join(flavoured(CLOCK_INVERTERS, ["RVT"])),
        "LPM_HOLD_BUFFERS": " ".join(f"{base}_ASAP7_75t_R" for base in HOLD_BUFFERS),
        "LPM_POWER_ONLY_LAYERS": " ".join(POWER_ONLY_LAYERS),
    }
    for level, layers in LAYERS.items():
        key = level.upper()
        settings[f"{key}_MIN_LAYER"] = layers["min"]
        settings[f"{key}_MAX_LAYER"] = layers["max"]
        settings[f"{key}_SUPPLY_LAYER"] = layers["supply"]
    for vt in VT_TAGS:
        settings[f"LPM_LEF_{vt}"] = str(lefs[vt])
        for corner, files in libs[vt].items():
            settings[f"LPM_LIBS_{vt}_{corner}"] = " ".join(str(f) for f in files)
    settings["LPM_SRAM_LEF"] = str(platform / "lef" / "fakeram_256x128.lef")
    settings["LPM_SRAM_LIB"] = str(lib_dir / "fakeram_256x128.lib")
    for key in ("LPM_SRAM_LEF", "LPM_SRAM_LIB"):
        if not Path(settings[key]).exists():
            sys.exit(f"missing {settings[key]}")

    with open(out / "settings.mk", "w") as handle:
        for key, value in settings.items():
            handle.write(f"export {key} = {value}\n")
    with open(out / "settings.tcl", "w") as handle:
        for key, value in settings.items():
            handle.write(f"set ::tech({key}) {{{value}}}\n")
    print(f"{len(barred)} cells barred, settings in {out}")


if __name__ == "__main__":
    main()
