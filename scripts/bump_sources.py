# Supply bumps on the top straps

import argparse
import math
import os
import re
import sys

NETS = ("VDD", "VSS")
LAYER = "TopMetal2"


def read_straps(path, layer):
    """Straps of each supply net on the layer, in um."""
    straps = {net: [] for net in NETS}
    scale = None
    net = None
    in_special = False
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+.*?\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as stream:
        for line in stream:
            if scale is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    scale = float(found.group(1))
                continue
            if not in_special:
                in_special = line.startswith("SPECIALNETS")
                continue
            if line.startswith("END SPECIALNETS"):
                break
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1) if start.group(1) in straps else None
            if net is None:
                continue
            found = wire.search(line)
            if not found or found.group(1) != layer:
                continue
            width = int(found.group(2)) / scale
            x0, y0 = float(found.group(3)), float(found.group(4))
            x1 = x0 if found.group(5) == "*" else float(found.group(5))
            y1 = y0 if found.group(6) == "*" else float(found.group(6))
            straps[net].append(strap_from(x0 / scale, y0 / scale, x1 / scale, y1 / scale, width))
    if scale is None:
        sys.exit(f"bump sources: FAIL, no UNITS DISTANCE in {path}")
    return straps


def strap_from(x0, y0, x1, y1, width):
    """A strap as its axis, its centre across the axis and its extent along it."""
    if y0 == y1:
        return {"axis": "x", "centre": y0, "low": min(x0, x1), "high": max(x0, x1), "width": width}
    return {"axis": "y", "centre": x0, "low": min(y0, y1), "high": max(y0, y1), "width": width}


def grid(low, high, pitch):
    """Positions at the pitch, centred in the span."""
    count = int(math.floor((high - low) / pitch + 1e-9)) + 1
    first = (low + high) / 2 - (count - 1) * pitch / 2
    return [first + index * pitch for index in range(count)]


def snap(straps, x, y):
    """Move a bump across onto the nearest strap that runs past it."""
    best = None
    for strap in straps:
        along, across = (x, y) if strap["axis"] == "x" else (y, x)
        if not strap["low"] + strap["width"] / 2 <= along <= strap["high"] - strap["width"] / 2:
            continue
        distance = abs(across - strap["centre"])
        if best is None or distance < best[0]:
            best = (distance, strap)
    if best is None:
        return None
    strap = best[1]
    point = (x, strap["centre"]) if strap["axis"] == "x" else (strap["centre"], y)
    return point, best[0]


def main():
    parser = argparse.ArgumentParser(description="Write a sign-off configuration fed from a bump array on the supply straps.")
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("pitch", type=float, help="bump pitch in um")
    parser.add_argument("out", help="configuration to write")
    parser.add_argument("--include", default="signoff/dahlgren_ec.toml", help="configuration that the new one adds to")
    parser.add_argument("--layer", default=LAYER, help="strap layer")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        sys.exit(f"bump sources: FAIL, missing {args.def_file}")

    straps = read_straps(args.def_file, args.layer)
    for net in NETS:
        if not straps[net]:
            sys.exit(f"bump sources: FAIL, {net} has no {args.layer} strap in {args.def_file}")
        axes = sorted({strap["axis"] for strap in straps[net]})
        print(f"bump sources: {net}, {len(straps[net])} {args.layer} straps along {' and '.join(axes)}")

    # Span the array over the straps' centre lines of both nets
    every = straps["VDD"] + straps["VSS"]
    x_low = min(strap["low"] if strap["axis"] == "x" else strap["centre"] for strap in every)
    x_high = max(strap["high"] if strap["axis"] == "x" else strap["centre"] for strap in every)
    y_low = min(strap["centre"] if strap["axis"] == "x" else strap["low"] for strap in every)
    y_high = max(strap["centre"] if strap["axis"] == "x" else strap["high"] for strap in every)
    columns = grid(x_low, x_high, args.pitch)
    rows = grid(y_low, y_high, args.pitch)
    print(f"bump sources: {len(columns)} columns x {len(rows)} rows at {args.pitch:g} um,"
          f" x {columns[0]:.2f} to {columns[-1]:.2f}, y {rows[0]:.2f} to {rows[-1]:.2f}")

    # Give VDD and VSS alternate sites in a checkerboard, VDD at the south-west corner
    sources = {net: [] for net in NETS}
    moves = {net: 0.0 for net in NETS}
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            net = NETS[(row + column) % 2]
            placed = snap(straps[net], x, y)
            if placed is None:
                print(f"bump sources: no {net} strap runs past ({x:.2f}, {y:.2f}), bump left out")
                continue
            (source_x, source_y), distance = placed
            sources[net].append((round(source_x, 3), round(source_y, 3)))
            moves[net] = max(moves[net], distance)
    for net in NETS:
        if not sources[net]:
            sys.exit(f"bump sources: FAIL, no {net} bump lands on a strap")
        print(f"bump sources: {net}, {len(sources[net])} bumps, moved at most {moves[net]:.2f} um onto a strap")

    # Write the configuration
    with open(args.out, "w") as stream:
        stream.write(f"# Top fed from a {args.pitch:g} um bump array, VDD and VSS in a checkerboard,\n")
        stream.write(f"# written by scripts/bump_sources.py from {args.def_file}\n")
        stream.write(f'include = "{args.include}"\n\n[power]\n')
        for net in NETS:
            points = ",\n".join(f'  ["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
            stream.write(f"sources.{net} = [\n{points},\n]\n")
    print(f"bump sources: wrote {args.out}")


if __name__ == "__main__":
    main()
