#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy as np


def read_blockages(path):
    die = None
    tracks = {}
    wires = []
    macros = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "die":
                die = [int(value) for value in words[1:5]]
            elif words[0] == "tracks":
                tracks[words[1]] = (words[2], int(words[3]), int(words[4]), int(words[5]))
            elif words[0] == "wire":
                wires.append((words[1], *[int(value) for value in words[2:6]]))
            elif words[0] == "macro":
                macros.append([int(value) for value in words[2:6]])
            else:
                sys.exit(f"unread line in {path}: {line.strip()}")
    if die is None or not tracks:
        sys.exit(f"{path} has no die or no tracks")
    return die, tracks, wires, macros


def read_guides(path):
    boxes = []
    nets = []
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    net = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = pattern.match(line)
            if match:
                boxes.append((match.group(5), *[int(match.group(index)) for index in range(1, 5)]))
                nets.append(net)
            elif line not in ("(", ")"):
                net = line
    if not boxes:
        sys.exit(f"no guides read from {path}")
    return boxes, nets


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--blockages", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--adjustment", default="0.25",
                        help="the router's track reduction, one figure or LAYER=FIGURE for each layer")
    parser.add_argument("--macro-layers", default="M1 M2 M3 M4 M5 M6")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    args = parser.parse_args()

    die, tracks, wires, macros = read_blockages(args.blockages)
    guides, guide_nets = read_guides(args.guides)
    layers = args.layers.split()
    if "=" in args.adjustment:
        adjustments = {layer: float(figure) for layer, figure in (entry.split("=") for entry in args.adjustment.split())}
    else:
        adjustments = {layer: float(args.adjustment) for layer in layers}
    missing = [layer for layer in layers if layer not in adjustments]
    if missing:
        sys.exit(f"no track reduction given for {' '.join(missing)}")
    macro_layers = set(args.macro_layers.split())

    # the router's tiles, from the smallest guide
    tile = min(min(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in guides if x2 > x1 and y2 > y1)
    columns = (die[2] - die[0] + tile - 1) // tile
    rows = (die[3] - die[1] + tile - 1) // tile

    def span(low, high, origin, count):
        first = max(0, (low - origin) // tile)
        last = min(count - 1, (high - 1 - origin) // tile)
        return first, last

    demand = {layer: np.zeros((rows, columns)) for layer in layers}
    for layer, x1, y1, x2, y2 in guides:
        if layer in demand:
            column_first, column_last = span(x1, x2, die[0], columns)
            row_first, row_last = span(y1, y2, die[1], rows)
            demand[layer][row_first:row_last + 1, column_first:column_last + 1] += 1

    # free tracks of each tile, less the supply wires and the partitions, then the router's reduction
    capacity = {}
    for layer in layers:
        # M2's tracks come in groups, so positions are spread evenly from the first to the last
        direction, first, last, count = tracks[layer]
        positions = np.linspace(first, last, count)
        pitch = (last - first) / max(count - 1, 1)
        free = np.ones((count, columns if direction == "horizontal" else rows), dtype=bool)
        blocks = [box for name, *box in wires if name == layer]
        if layer in macro_layers:
            blocks += macros
        for x1, y1, x2, y2 in blocks:
            across_low, across_high = (y1, y2) if direction == "horizontal" else (x1, x2)
            along_low, along_high = (x1, x2) if direction == "horizontal" else (y1, y2)
            hit = (positions > across_low - pitch / 2) & (positions < across_high + pitch / 2)
            tile_first, tile_last = span(along_low, along_high, die[0] if direction == "horizontal" else die[1],
                                         columns if direction == "horizontal" else rows)
            free[hit, tile_first:tile_last + 1] = False
        tile_of_track = np.clip((positions - (die[1] if direction == "horizontal" else die[0])) // tile, 0,
                                (rows if direction == "horizontal" else columns) - 1).astype(int)
        sums = np.zeros((rows if direction == "horizontal" else columns, free.shape[1]))
        np.add.at(sums, tile_of_track, free)
        capacity[layer] = (sums if direction == "horizontal" else sums.T) * (1.0 - adjustments[layer])

    band_bottom = max(box[3] for box in macros)
    band_rows = slice((band_bottom - die[1]) // tile + 1, rows)
    centre = ((die[0] + die[2]) // 2 - die[0]) // tile

    reductions = ", ".join(f"{layer} {adjustments[layer]:.2f}" for layer in layers)
    print(f"tile {tile / 1000:.3f} um, {columns} x {rows} tiles, router reduction {reductions}")
    print(f"crossbar band from y = {band_bottom / 1000:.1f} um to the north edge")
    print(f"{'layer':6} {'dir':10} {'band use':>9} {'overflow tiles':>15} {'centre cut':>16}")
    cut_demand = 0
    cut_capacity = 0
    for layer in layers:
        direction = tracks[layer][0]
        used = demand[layer][band_rows].sum()
        room = capacity[layer][band_rows].sum()
        over = int((demand[layer] > capacity[layer] + 1e-9).sum())
        cut = ""
        if direction == "horizontal":
            wires_across = demand[layer][band_rows, centre].sum()
            tracks_across = capacity[layer][band_rows, centre].sum()
            cut_demand += wires_across
            cut_capacity += tracks_across
            cut = f"{wires_across:.0f} / {tracks_across:.0f}"
        print(f"{layer:6} {direction:10} {100 * used / max(room, 1):8.1f}% {over:15d} {cut:>16}")
    print(f"wires across the centre of the band: {cut_demand:.0f} on {cut_capacity:.0f} usable tracks, "
          f"{100 * cut_demand / max(cut_capacity, 1):.1f}%")

    # nets across upright cuts of the band, at each channel and at the centre, the flow table's own apart
    horizontal = [layer for layer in layers if tracks[layer][0] == "horizontal"]
    cuts = sorted({(right[0] + left[2]) // 2 for left, right in zip(sorted(macros), sorted(macros)[1:])}
                  | {(die[0] + die[2]) // 2})
    print(f"{'cut x um':>9} {'nets':>6} {'flow table':>11} {'others':>7} {'usable tracks':>14}")
    for cut in cuts:
        crossing = set()
        for (layer, x1, y1, x2, y2), net in zip(guides, guide_nets):
            if layer in horizontal and x1 <= cut < x2 and y2 > band_bottom:
                crossing.add(net)
        own = sum(1 for net in crossing if net.startswith("u_flow_table."))
        column = (cut - die[0]) // tile
        room = sum(capacity[layer][band_rows, column].sum() for layer in horizontal)
        print(f"{cut / 1000:9.1f} {len(crossing):6d} {own:11d} {len(crossing) - own:7d} {room:14.0f}")

    # picture, a pixel a tile: the busier direction of each tile, blue empty, green half, yellow 85 %,
    # red full and over, the partitions darkened
    usage = np.zeros((rows, columns))
    for direction in ("horizontal", "vertical"):
        used = sum(demand[layer] for layer in layers if tracks[layer][0] == direction)
        room = sum(capacity[layer] for layer in layers if tracks[layer][0] == direction)
        usage = np.maximum(usage, np.where(room > 0, used / np.maximum(room, 1e-9), 0.0))
    stops = np.array([0.0, 0.5, 0.85, 1.0])
    colours = np.array([[20, 30, 120], [40, 170, 60], [240, 220, 40], [220, 30, 30]], dtype=float)
    rgb = np.stack([np.interp(np.minimum(usage, 1.0), stops, colours[:, channel]) for channel in range(3)], axis=-1)
    for x1, y1, x2, y2 in macros:
        column_first, column_last = span(x1, x2, die[0], columns)
        row_first, row_last = span(y1, y2, die[1], rows)
        rgb[row_first:row_last + 1, column_first:column_last + 1] = rgb[row_first:row_last + 1, column_first:column_last + 1] * 0.35
    write_png(args.picture, rgb[::-1])
    print(f"map: {args.picture}")


if __name__ == "__main__":
    main()
