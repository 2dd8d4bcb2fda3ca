import argparse
import gzip
import re
import sys

import numpy


class Unreadable(Exception):
    pass


def read_routes(path, layers):
    """Wire length in um per layer and via count per cut of every routed signal net."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line")
    dbu = float(units.group(1))
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no NETS section")

    nets = {}
    skipped = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: unexpected net statement '{' '.join(words[:6])}'")
        name = words[1].replace("\\", "")
        if "NONDEFAULTRULE" in words or "TAPER" in words or "TAPERRULE" in words:
            skipped += 1
            continue
        lengths = dict.fromkeys(layers, 0.0)
        vias = {}
        position = 2
        layer = None
        previous = None
        routed = False
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                routed = True
                layer = words[position + 1]
                previous = None
                position += 2
                continue
            if not routed:
                position += 1
                continue
            if word == "(":
                close = words.index(")", position)
                coordinates = words[position + 1:close]
                if len(coordinates) not in (2, 3):
                    raise Unreadable(f"{path}: net {name}: point '{' '.join(coordinates)}'")
                x = previous[0] if coordinates[0] == "*" else int(coordinates[0])
                y = previous[1] if coordinates[1] == "*" else int(coordinates[1])
                if previous is not None:
                    if layer not in lengths:
                        raise Unreadable(f"{path}: net {name}: wire on {layer}, outside {' '.join(layers)}")
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                previous = (x, y)
                position = close + 1
            elif word == "RECT":
                position = words.index(")", position) + 1
            elif word == "VIRTUAL":
                position = words.index(")", position) + 1
                previous = None
            elif word in ("MASK", "STYLE", "SHAPE"):
                position += 2
            elif word == "+":
                routed = False
                position += 1
            else:
                cut = re.match(r"^VIA(\d)(\d)", word, re.I)
                if not cut:
                    raise Unreadable(f"{path}: net {name}: via or keyword '{word}'")
                vias[f"V{cut.group(1)}"] = vias.get(f"V{cut.group(1)}", 0) + 1
                position += 1
                if position < len(words) and words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    position += 1
        if any(lengths.values()):
            nets[name] = (lengths, vias)
    return nets, skipped


def read_parasitics(path):
    """Total capacitance in fF and summed resistance in ohm of each net."""
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    totals = {}
    cap_scale = None
    res_scale = None
    net = None
    section = None
    with opener(path, "rt") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] == "*C_UNIT":
                cap_scale = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
            elif words[0] == "*R_UNIT":
                res_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise Unreadable(f"{path}: no *C_UNIT or *R_UNIT before the nets")
                name = words[1]
                net = names.get(name, name).replace("\\", "")
                totals[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif words[0] in ("*CONN", "*CAP"):
                section = words[0]
            elif words[0] == "*RES":
                section = "res"
            elif words[0] == "*END":
                net = None
                section = None
            elif section == "names" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "res":
                if len(words) != 4:
                    raise Unreadable(f"{path}: resistor line '{line.strip()}'")
                totals[net][1] += float(words[3]) * res_scale
    if not totals:
        raise Unreadable(f"{path}: no *D_NET")
    return totals


def read_flow_rc(paths, liberty):
    """Per-unit-length resistance (ohm/um) and capacitance (fF/um) that the flow sets per layer."""
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as handle:
        header = handle.read(200000)
    resistance = re.search(r'pulling_resistance_unit\s*:\s*"?(\d+(?:\.\d+)?)\s*(k?ohm)', header, re.I)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*(\d+(?:\.\d+)?)\s*,\s*(ff|pf)\s*\)", header, re.I)
    if not resistance or not capacitance:
        raise Unreadable(f"{liberty}: no resistance or capacitance unit")
    ohms = float(resistance.group(1)) * (1e3 if resistance.group(2).lower() == "kohm" else 1.0)
    femtofarads = float(capacitance.group(1)) * (1e3 if capacitance.group(2).lower() == "pf" else 1.0)
    values = {"units": {"resistance": ohms, "capacitance": femtofarads}}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if not re.match(r"\s*set_layer_rc\s", line) or "-via" in line:
                    continue
                layer = re.search(r"-layer\s+(\S+)", line)
                if not layer:
                    raise Unreadable(f"{path}: set_layer_rc without a layer: '{line.strip()}'")
                entry = values.setdefault(layer.group(1), {})
                for key, scale in (("resistance", ohms), ("capacitance", femtofarads)):
                    found = re.search(rf"-{key}\s+(\S+)", line)
                    if found:
                        entry[key] = float(found.group(1)) * scale
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--flow-rc", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--least-length", type=float, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--write")
    options = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL: {text}")

    try:
        routes, skipped = read_routes(options.layout, options.layers)
        parasitics = read_parasitics(options.spef)
        flow = read_flow_rc(options.flow_rc, options.liberty)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        print("layer rc check: 1 findings")
        return 1

    missing = [name for name in routes if name not in parasitics]
    if missing:
        fail(f"{len(missing)} routed nets have no parasitics, such as {missing[0]}")
    names = [name for name in routes if name in parasitics]
    cuts = sorted({cut for name in names for cut in routes[name][1]})
    print(f"nets {options.design} {len(names)} routed nets fitted, {skipped} with wider rules left out")

    # least squares over the nets: capacitance on wire length, resistance on wire length and vias
    lengths = numpy.array([[routes[name][0][layer] for layer in options.layers] for name in names])
    vias = numpy.array([[routes[name][1].get(cut, 0) for cut in cuts] for name in names])
    capacitance = numpy.array([parasitics[name][0] for name in names])
    resistance = numpy.array([parasitics[name][1] for name in names])
    used = [index for index, layer in enumerate(options.layers) if lengths[:, index].sum() >= options.least_length]
    fitted = {}
    if used:
        cap_fit = numpy.linalg.lstsq(lengths[:, used], capacitance, rcond=None)[0]
        res_fit = numpy.linalg.lstsq(numpy.hstack([lengths[:, used], vias]), resistance, rcond=None)[0]
        for position, index in enumerate(used):
            fitted[options.layers[index]] = {"resistance": res_fit[position], "capacitance": cap_fit[position]}
        residual = capacitance - lengths[:, used] @ cap_fit
        print(f"fit {options.design} capacitance residual {numpy.sqrt(numpy.mean(residual ** 2)):.3f} fF rms over nets of {capacitance.mean():.3f} fF mean")

    for index, layer in enumerate(options.layers):
        total = lengths[:, index].sum()
        if layer not in fitted:
            fail(f"{layer}: {total:.1f} um of signal wire in {options.design}, under the {options.least_length:g} um needed for a fit")
            continue
        for key, unit in (("resistance", "ohm/um"), ("capacitance", "fF/um")):
            if key not in flow.get(layer, {}):
                fail(f"{layer}: the flow sets no {key}")
                continue
            value = fitted[layer][key]
            ratio = flow[layer][key] / value if value > 0 else float("inf")
            print(f"layer_rc {options.design} {layer} {key} flow {flow[layer][key]:.4g} fit {value:.4g} {unit}, "
                  f"ratio {ratio:.3f} over {total:.0f} um, within {options.tolerance:g}")
            if abs(ratio - 1) > options.tolerance:
                fail(f"{layer} {key}: the flow's {flow[layer][key]:.4g} {unit} is {ratio:.3f} times the fit {value:.4g}")

    if options.write and fitted:
        units = flow["units"]
        with open(options.write, "w") as handle:
            for layer, values in fitted.items():
                handle.write(f"set_layer_rc -layer {layer} -resistance {values['resistance'] / units['resistance']:.5e} "
                             f"-capacitance {values['capacitance'] / units['capacitance']:.5e}\n")

    if failures:
        print(f"layer rc check: {len(failures)} findings")
        return 1
    print("layer rc check: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
