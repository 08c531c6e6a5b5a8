#!/usr/bin/env python3
"""Antenna markers of a KLayout report"""

import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    report = sys.argv[1]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna markers: FAIL, cannot read {report}: {error}")
        return 1
    if root.find("categories") is None or root.find("items") is None:
        print(f"antenna markers: FAIL, {report} has no categories or items")
        return 1

    # Count the markers of each rule and where they lie
    rules = [category.findtext("name") for category in root.iter("category")]
    counts = {}
    places = {}
    for item in root.find("items").iter("item"):
        rule = item.findtext("category", "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        text = " ".join(value.text or "" for value in item.iter("value"))
        numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*", text)]
        if len(numbers) >= 2:
            places.setdefault(rule, []).append((numbers[0], numbers[1]))

    print(f"antenna markers: {len(rules)} rules in {report}")
    for rule in sorted(counts):
        spots = sorted({round(x) for x, _ in places.get(rule, [])})
        where = f" at x = {', '.join(str(x) for x in spots[:6])} um" if spots else ""
        print(f"antenna markers: {rule} {counts[rule]}{where}")
    total = sum(counts.values())
    if total:
        print(f"antenna markers: FAIL, {total} markers")
        return 1
    print("antenna markers: PASS, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
