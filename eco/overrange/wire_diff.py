#!/usr/bin/env python3
"""Wire comparison of two routed DEF files"""

import argparse
import collections
import re
import sys


def read_section(path, name):
    """Return the statements of one DEF section, keyed by net name."""
    nets = {}
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                if text.startswith(name + " "):
                    inside = True
                continue
            if text.startswith("END " + name):
                break
            if text.startswith("- "):
                current = text[2:].split()[0]
                nets[current] = [text]
            elif current is not None:
                nets[current].append(text)
    if not inside:
        raise SystemExit(f"wire diff: FAIL, no {name} section in {path}")
    return nets


def wiring(statement):
    """Split a net statement into its connections and its wire segments by layer."""
    text = " ".join(statement).rstrip(";").strip()
    head, _, routed = text.partition("+ ROUTED")
    if not routed:
        head, _, routed = text.partition("+ FIXED")
    connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    segments = collections.Counter()
    for part in re.split(r"\s+NEW\s+", routed.strip()) if routed.strip() else []:
        fields = part.split()
        layer = fields[0] if fields else ""
        segments[(layer, " ".join(fields[1:]))] += 1
    for key in re.findall(r"\+ (?:USE|SOURCE|NONDEFAULTRULE) \S+", head):
        segments[("attribute", key)] += 1
    return connections, segments


def layers_of(segments):
    """Name the masks that a set of segments draws: metal layers and via layers."""
    masks = set()
    for layer, rest in segments:
        if layer == "attribute":
            continue
        masks.add(layer)
        for via in re.findall(r"\)\s+([A-Za-z]\S*)(?=\s|$)", rest):
            if via not in ("RECT", "MASK", "VIRTUAL", "NEW"):
                masks.add("via " + via)
    return masks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", help="write the list of changed nets here")
    parser.add_argument("--expect", help="file of the nets that may change, one a line")
    arguments = parser.parse_args()

    print(f"wire diff: reading {arguments.before} and {arguments.after}")
    failed = False
    lines = []
    for section in ("SPECIALNETS", "NETS"):
        before = read_section(arguments.before, section)
        after = read_section(arguments.after, section)
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        changed = []
        masks_added = collections.Counter()
        masks_removed = collections.Counter()
        for name in sorted(set(before) & set(after)):
            if before[name] == after[name]:
                continue
            old_connections, old_segments = wiring(before[name])
            new_connections, new_segments = wiring(after[name])
            gone = old_segments - new_segments
            new = new_segments - old_segments
            kind = "pins" if old_connections != new_connections else "wires"
            if not gone and not new and kind == "wires":
                continue
            changed.append((name, kind, len(gone), len(new)))
            for mask in layers_of(gone):
                masks_removed[mask] += 1
            for mask in layers_of(new):
                masks_added[mask] += 1
        for name in added:
            _, segments = wiring(after[name])
            for mask in layers_of(segments):
                masks_added[mask] += 1
        lines.append(f"{section}: {len(before)} before, {len(after)} after, {len(added)} added, "
                     f"{len(removed)} removed, {len(changed)} with other pins or wires")
        for name in added:
            lines.append(f"  added {name}")
        for name in removed:
            lines.append(f"  removed {name}")
        for name, kind, gone, new in changed:
            lines.append(f"  changed {name}: {kind}, {gone} segments gone, {new} new")
        masks = sorted(set(masks_added) | set(masks_removed))
        lines.append(f"  masks touched: {', '.join(masks) if masks else 'none'}")
        for mask in masks:
            lines.append(f"    {mask}: {masks_added[mask]} nets draw new shapes, "
                         f"{masks_removed[mask]} nets lose shapes")
        if section == "SPECIALNETS" and (added or removed or changed):
            failed = True
        if section == "NETS" and arguments.expect:
            with open(arguments.expect) as stream:
                allowed = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
            outside = [name for name, *_ in changed if name not in allowed] + \
                      [name for name in added + removed if name not in allowed]
            lines.append(f"  nets changed outside the change's own list: {len(outside)}")
            for name in outside[:50]:
                lines.append(f"    {name}")
            if outside:
                failed = True

    for line in lines:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print(f"wire diff: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
