# TopMetal2 spacing beside wide lines

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"tm2 spacing: FAIL, cannot read {path}: {error}")
        return 1
    top = layout.top_cell()
    layer = layout.find_layer(*TOPMETAL2)
    if top is None or layer is None:
        print(f"tm2 spacing: FAIL, {path} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
        return 1

    # Merge the metal of every cell, then keep the parts wider than the rule's width
    # Shrinking by half the width and growing back drops every part that is exactly
    # 5 um wide or narrower, which the rule leaves out.
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    print(f"tm2 spacing: {top.name}, {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM:g} um")

    # Find facing edges closer than the space that run side by side for more than the length
    faults = metal.separation_check(
        wide, round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
        round(RUN_UM / dbu) + 1, None)
    print(f"tm2 spacing: {faults.count()} places under {SPACE_UM:g} um along more than {RUN_UM:g} um")
    for pair in list(faults.each())[:10]:
        box = pair.bbox()
        print(f"tm2 spacing:   {pair.distance() * dbu:.2f} um at ({box.left * dbu:.1f}, {box.bottom * dbu:.1f})"
              f" to ({box.right * dbu:.1f}, {box.top * dbu:.1f})")
    if faults.count():
        print("tm2 spacing: FAIL")
        return 1
    print("tm2 spacing: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("tm2 spacing: FAIL, give the layout file")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
