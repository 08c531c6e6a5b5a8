#!/usr/bin/env python3
"""Spare group grid"""

import argparse
import sys

import numpy as np

ROW_HEIGHT = 3.78
HALF_WIDTH = 0.0
BIN = 20.0
PERCENTILES = (50, 90, 99, 100)


def read_plan(path):
    global HALF_WIDTH
    reach = None
    rows = []
    regions = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "reach" and len(words) == 2:
            reach = float(words[1])
        elif words[0] == "width" and len(words) == 2:
            HALF_WIDTH = float(words[1]) / 2
        elif words[0] == "row" and len(words) == 5:
            rows.append(tuple(float(word) for word in words[1:]))
        elif words[0] == "region" and len(words) == 7 and words[6] in ("member", "closed"):
            regions.append((words[1], *(float(word) for word in words[2:6]), words[6]))
        else:
            sys.exit(f"spare grid: line {number} of {path} not understood: {line.strip()}")
    if reach is None or not rows:
        sys.exit(f"spare grid: {path} gives no reach or no rows")
    return reach, rows, regions


def sample(rows, step, room=0.0):
    """Points along the centre line of every logic row, one each step, at least room from its ends."""
    points = []
    for x_low, y_low, x_high, y_high in rows:
        y = (y_low + y_high) / 2
        for x in np.arange(x_low + step / 2, x_high, step):
            if x - room >= x_low and x + room <= x_high:
                points.append((x, y))
    return np.array(points).reshape(-1, 2)


def inside(points, regions):
    mask = np.zeros(len(points), dtype=bool)
    for _, x_low, y_low, x_high, y_high, _ in regions:
        mask |= (points[:, 0] >= x_low) & (points[:, 0] <= x_high) & (points[:, 1] >= y_low) & (points[:, 1] <= y_high)
    return mask


def distances(points, groups):
    """Distance from each point to each group, cells centred on the group's point and a half width across."""
    groups = np.asarray(groups, dtype=float).reshape(len(groups), -1)
    half = groups[:, 2] if groups.shape[1] > 2 else np.zeros(len(groups))
    across = np.maximum(0.0, np.abs(points[:, None, 0] - groups[None, :, 0]) - half[None, :])
    return across + np.abs(points[:, None, 1] - groups[None, :, 1])


def places(rows, regions):
    """Points where a group fits: one row where the row is long enough, else two rows of half the width."""
    found = []
    for x_low, y_low, x_high, y_high in rows:
        y = (y_low + y_high) / 2
        length = x_high - x_low
        if length >= 2 * HALF_WIDTH + 2.0:
            half = HALF_WIDTH
        elif length >= HALF_WIDTH + 2.0:
            half = HALF_WIDTH / 2
        else:
            continue
        for x in np.arange(x_low + half + 1.0, x_high - half - 1.0 + 0.01, 4.0):
            found.append((x, y, half))
        if not len(found) or found[-1][1] != y:
            found.append(((x_low + x_high) / 2, y, half))
    found = np.array(found).reshape(-1, 3)
    return found[~inside(found, regions)]


def plan(points, candidates, forced, reach, pitch, offset_x, offset_y):
    """Groups on a staggered grid snapped to the rows, then filled where a point is out of reach and thinned."""
    groups = list(forced)
    x_low, y_low = points.min(axis=0)
    x_high, y_high = points.max(axis=0)
    lattice = []
    row = 0
    y = y_low - pitch + offset_y * pitch
    while y <= y_high + pitch:
        x = x_low - 2 * pitch + offset_x * 2 * pitch + (pitch if row % 2 else 0)
        while x <= x_high + 2 * pitch:
            lattice.append((x, y))
            x += 2 * pitch
        y += pitch
        row += 1
    lattice = np.array(lattice)
    snapped = np.argmin(distances(lattice, candidates), axis=1)
    groups += [tuple(candidates[k]) for k in sorted(set(snapped.tolist()))]

    groups = fill(points, candidates, groups, reach)
    return thin(points, groups, len(forced), reach)


def bands(rows):
    """Rectangles of rows that share their ends and follow one another."""
    rows = sorted(rows, key=lambda row: (row[0], row[2], row[1]))
    rectangles = []
    for x_low, y_low, x_high, y_high in rows:
        last = rectangles[-1] if rectangles else None
        if last and last[0] == x_low and last[2] == x_high and abs(last[3] - y_low) < 0.01:
            rectangles[-1] = (x_low, last[1], x_high, y_high)
        else:
            rectangles.append((x_low, y_low, x_high, y_high))
    return rectangles


def snap(groups, candidates):
    """Each group moved to the nearest place where it fits."""
    groups = np.asarray(groups, dtype=float).reshape(-1, 3)
    gap = np.abs(groups[:, None, 0] - candidates[None, :, 0]) + np.abs(groups[:, None, 1] - candidates[None, :, 1])
    return [tuple(candidates[k]) for k in np.argmin(gap, axis=1)]


def fitted(rectangle, reach, candidates=None):
    """The fewest groups in rows across one rectangle, with every row point in reach, judged where they land if places are given."""
    x_low, y_low, x_high, y_high = rectangle
    points = sample([(x_low, y, x_high, y + ROW_HEIGHT) for y in np.arange(y_low, y_high - 0.01, ROW_HEIGHT)], 8.0)
    if not len(points):
        return []
    width = x_high - x_low
    height = y_high - y_low
    best = None
    for rows in range(1, int(height / (reach / 2)) + 3):
        for inset in (0.0, 0.5):
            if rows == 1:
                ys = [(y_low + y_high) / 2]
            else:
                step = height / (rows - 1 + 2 * inset)
                ys = [y_low + (inset + j) * step for j in range(rows)]
            for stagger in (False, True):
                for count in range(1, int(width / (reach / 2)) + 3):
                    if best is not None and rows * count >= len(best) + rows:
                        break
                    groups = []
                    for j, y in enumerate(ys):
                        if stagger and j % 2:
                            xs = [x_low + i * width / count for i in range(count + 1)]
                        else:
                            xs = [x_low + (i + 0.5) * width / count for i in range(count)]
                        groups += [(x, y, HALF_WIDTH) for x in xs]
                    if best is not None and len(groups) >= len(best):
                        continue
                    if candidates is not None:
                        groups = snap(groups, candidates)
                    if distances(points, groups).min(axis=1).max() <= reach:
                        best = groups
                        break
    return best


def thin(points, groups, fixed, reach):
    """Drop, one at a time, the group that alone covers the fewest points."""
    covered = distances(points, groups) <= reach
    count = covered.sum(axis=1)
    keep = np.ones(len(groups), dtype=bool)
    movable = np.arange(len(groups)) >= fixed
    while True:
        sole = (covered & (count == 1)[:, None]).sum(axis=0)
        free = np.where((sole == 0) & keep & movable)[0]
        if not len(free):
            break
        drop = free[np.argmin(covered[:, free].sum(axis=0))]
        keep[drop] = False
        count -= covered[:, drop]
    return [groups[k] for k in range(len(groups)) if keep[k]]


def fill(points, candidates, groups, reach):
    """Add a group where it covers most of the points still out of reach."""
    while True:
        nearest = distances(points, groups).min(axis=1)
        worst = int(np.argmax(nearest))
        if nearest[worst] <= reach:
            return groups
        uncovered = points[nearest > reach]
        near = candidates[np.abs(candidates[:, 0] - points[worst, 0]) + np.abs(candidates[:, 1] - points[worst, 1]) <= reach]
        gain = (distances(uncovered, near) <= reach).sum(axis=0)
        groups.append(tuple(near[int(np.argmax(gain))]))


def measure(rows, boxes):
    """Distance of every row point to the nearest cell of any group and to the nearest group centre."""
    points = sample(rows, 2.0)
    cells = np.array([box for _, box in boxes])
    to_cell = np.empty(len(points))
    for start in range(0, len(points), 5000):
        chunk = points[start:start + 5000]
        gap_x = np.maximum(0.0, np.maximum(cells[None, :, 0] - chunk[:, None, 0], chunk[:, None, 0] - cells[None, :, 2]))
        gap_y = np.maximum(0.0, np.maximum(cells[None, :, 1] - chunk[:, None, 1], chunk[:, None, 1] - cells[None, :, 3]))
        to_cell[start:start + 5000] = (gap_x + gap_y).min(axis=1)
    names = sorted(set(name for name, _ in boxes))
    centres = []
    for name in names:
        members = np.array([box for group, box in boxes if group == name])
        centres.append(((members[:, 0].min() + members[:, 2].max()) / 2, (members[:, 1].min() + members[:, 3].max()) / 2))
    to_centre = distances(points, centres).min(axis=1)
    return len(names), points, to_cell, to_centre


def main():
    parser = argparse.ArgumentParser(description="Place spare groups within reach of every point of the logic rows, or measure their reach.")
    parser.add_argument("plan", help="reach, logic rows and regions, in um")
    parser.add_argument("groups", help="group centres to write")
    parser.add_argument("--measure", metavar="CELLS", help="measure the groups whose cells this file lists (group x_low y_low x_high y_high)")
    args = parser.parse_args()

    reach, rows, regions = read_plan(args.plan)
    if args.measure:
        boxes = []
        for line in open(args.measure):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"spare grid: line not understood in {args.measure}: {line.strip()}")
            boxes.append((words[0], tuple(float(word) for word in words[1:])))
        if not boxes:
            sys.exit(f"spare grid: no spare cells in {args.measure}")
        count, points, to_cell, to_centre = measure(rows, boxes)
        to_cell = np.round(to_cell, 3)
        to_centre = np.round(to_centre, 3)
        cell_worst = int(np.argmax(to_cell))
        centre_worst = int(np.argmax(to_centre))
        print(f"spare reach: {count} groups, farthest row point {to_cell[cell_worst]:.1f} um from the nearest cell of a group, "
              f"and {to_centre[centre_worst]:.1f} um from the nearest group centre")
        bins = np.arange(0.0, to_centre.max() + BIN, BIN)
        histogram, _ = np.histogram(to_centre, bins)
        with open(args.groups, "w") as output:
            output.write(f"groups {count}\n")
            output.write(f"cell {to_cell[cell_worst]:.3f} {points[cell_worst, 0]:.3f} {points[cell_worst, 1]:.3f}\n")
            output.write(f"centre {to_centre[centre_worst]:.3f} {points[centre_worst, 0]:.3f} {points[centre_worst, 1]:.3f}\n")
            output.write("percentiles " + " ".join(f"{p} {np.percentile(to_centre, p):.3f}" for p in PERCENTILES) + "\n")
            output.write(f"histogram {BIN} " + " ".join(str(n) for n in histogram) + "\n")
        return

    points = sample(rows, 4.0)
    candidates = places(rows, regions)
    forced = [((x_low + x_high) / 2, (y_low + y_high) / 2, HALF_WIDTH) for _, x_low, y_low, x_high, y_high, kind in regions if kind == "member"]
    print(f"spare grid: {len(rows)} row segments, {len(points)} points, {len(regions)} regions, {len(forced)} groups in regions, reach {reach} um")

    # Try the grid at several pitches and offsets and keep the plan with the fewest groups
    best = None
    for pitch in (0.9 * reach, reach, 1.1 * reach):
        for offset_x in (0.0, 0.25, 0.5, 0.75):
            for offset_y in (0.0, 0.5):
                groups = plan(points, candidates, forced, reach, pitch, offset_x, offset_y)
                if best is None or len(groups) < len(best):
                    best = groups

    # Fit groups to each rectangle of rows, judged once at their ideal points and once where
    # they land in a row, and keep the plan with the fewest groups
    # A short group loses reach when it is moved into a row, and the fill then adds groups
    # that the second fit avoids. Neither fit needs the fewest groups on every level.
    print(f"spare grid: {len(best)} groups on the grid")
    for judged, label in ((None, "fitted to the row rectangles"), (candidates, "fitted where they land")):
        groups = list(forced)
        for rectangle in bands(rows):
            groups += snap(fitted(rectangle, reach, judged) or [], candidates)
        groups = thin(points, fill(points, candidates, groups, reach), len(forced), reach)
        print(f"spare grid: {len(groups)} groups {label}")
        if len(groups) < len(best):
            best = groups
    worst = distances(sample(rows, 2.0), best).min(axis=1).max()
    print(f"spare grid: {len(best)} groups, farthest row point {worst:.1f} um from the cells of a group")

    with open(args.groups, "w") as output:
        for index, (x, y, half) in enumerate(best):
            region = "-"
            for name, x_low, y_low, x_high, y_high, kind in regions:
                if x_low <= x <= x_high and y_low <= y <= y_high:
                    region = name
            rows_used = 1 if half >= HALF_WIDTH else 2
            output.write(f"{index} {x:.3f} {y:.3f} {rows_used} {region}\n")


if __name__ == "__main__":
    main()
