# Release start-point digest

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from fractions import Fraction

import klayout.db as db

# Every layer of the kit's layer properties counts as base, except the metal and via
# stack below (every datatype of those layer numbers: drawing, pin, text, fill, blockage
# and the rest) and the pure annotations (the TEXT and prBoundary layers, and the text and
# label purposes of any layer). In the release databases the base layers in use are Activ,
# GatPoly, Cont, pSD, NWell, DigiBnd, SRAM and Recog.diode. Text objects are never digested,
# since they carry no mask geometry.
METAL_STACK = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
ANNOTATION_LAYERS = {"TEXT", "prBoundary"}
ANNOTATION_PURPOSES = {"text", "label"}

PLACEMENT_STATUS = ("PLACED", "FIXED", "COVER")
SHOWN_DIFFERENCES = 10


class CheckError(Exception):
    """The inputs can't be read or classified, so nothing can be compared."""


class Log:
    def __init__(self, path):
        self.start = time.monotonic()
        self.file = None
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            self.file = open(path, "w")

    def __call__(self, message):
        line = f"[{time.monotonic() - self.start:6.1f} s] {message}"
        print(line, flush=True)
        if self.file:
            self.file.write(line + "\n")
            self.file.flush()


def kit_layers():
    """Map (layer, datatype) and bare layer numbers to the kit's names."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set, so the kit's layer names can't be read")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        raise CheckError(f"kit layer properties not found: {path}")

    by_pair = {}
    by_number = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source)
        if not match:
            continue
        layer, datatype = int(match.group(1)), int(match.group(2))
        base_name, _, purpose = name.partition(".")
        by_pair[(layer, datatype)] = (base_name, purpose)
        by_number.setdefault(layer, set()).add(base_name)
    if not by_pair:
        raise CheckError(f"no layers read from {path}")
    return path, by_pair, by_number


def is_base(layer, datatype, kit):
    _, by_pair, by_number = kit
    if (layer, datatype) in by_pair:
        name, purpose = by_pair[(layer, datatype)]
    elif len(by_number.get(layer, ())) == 1:
        name, purpose = next(iter(by_number[layer])), ""
    else:
        raise CheckError(f"GDS layer {layer}/{datatype} is not in the kit's layer properties, so it can't be classified")
    if name in METAL_STACK or name in ANNOTATION_LAYERS or purpose in ANNOTATION_PURPOSES:
        return False
    return True


# DEF placement

def read_components(path):
    """Return {instance: canonical placement line} from the COMPONENTS section."""
    if not os.path.isfile(path):
        raise CheckError(f"DEF not found: {path}")
    with open(path) as handle:
        text = handle.read()

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not design or not units or not section:
        raise CheckError(f"{path}: no DESIGN, UNITS or COMPONENTS section")
    per_micron = int(units.group(1))
    declared = int(section.group(1))

    # Write locations in nanometres, so the record does not depend on the DEF's units.
    def nanometres(value):
        amount = Fraction(int(value), per_micron) * 1000
        return str(amount.numerator) if amount.denominator == 1 else f"{float(amount):.6f}"

    components = {}
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise CheckError(f"{path}: unparsed component statement '{' '.join(tokens[:8])}'")
        name, master = tokens[1], tokens[2]
        place = "unplaced"
        for index, token in enumerate(tokens):
            if token in PLACEMENT_STATUS:
                if len(tokens) < index + 6 or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise CheckError(f"{path}: unparsed location of {name}")
                x, y, orient = tokens[index + 2], tokens[index + 3], tokens[index + 5]
                place = f"{nanometres(x)} {nanometres(y)} {orient}"
                break
        if name in components:
            raise CheckError(f"{path}: instance {name} is placed twice")
        components[name] = f"{master} {place}"
    if len(components) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} instances but holds {len(components)}")
    return design.group(1), components


def placement_digest(components):
    digest = hashlib.sha256()
    for name in sorted(components):
        digest.update(f"{name} {components[name]}\n".encode())
    return digest.hexdigest()


def placement_differences(reference, current):
    lines = []
    for name in sorted(set(reference) | set(current)):
        if name not in current:
            lines.append(f"missing  {name} ({reference[name]})")
        elif name not in reference:
            lines.append(f"added    {name} ({current[name]})")
        elif reference[name] != current[name]:
            lines.append(f"changed  {name}: {reference[name]} -> {current[name]}")
    return lines


# GDS base layers

def base_digest(path, top_name, kit, log):
    """Digest every cell bottom-up from its own base shapes and its instances of cells that
    hold base shapes below, so a cell tree of metal alone contributes nothing."""
    if not os.path.isfile(path):
        raise CheckError(f"GDS not found: {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path}: no cell named {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        log(f"  other top cells, not digested: {' '.join(sorted(others))}")

    base_layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if is_base(info.layer, info.datatype, kit):
            base_layers.append((info.layer, info.datatype, index))
    base_layers.sort()
    log(f"  base layers present: {' '.join(f'{layer}/{datatype}' for layer, datatype, _ in base_layers)}")

    cell_digests = {}
    shape_count = 0
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        lines = [f"dbu {layout.dbu:.9g}"]
        own = 0
        for layer, datatype, index in base_layers:
            polygons = []
            for shape in cell.shapes(index).each():
                polygon = shape.polygon
                if polygon is None:
                    continue
                polygons.append(str(polygon))
            if polygons:
                own += len(polygons)
                lines.append(f"L {layer}/{datatype}")
                lines.extend(sorted(polygons))
        placements = []
        for instance in cell.each_inst():
            child = cell_digests.get(instance.cell_index)
            if child is None:
                continue
            for transformation in instance.cell_inst.each_cplx_trans():
                placements.append(f"I {child} {transformation}")
        if own == 0 and not placements:
            continue
        lines.extend(sorted(placements))
        cell_digests[cell_index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
        shape_count += own

    if top.cell_index() not in cell_digests:
        raise CheckError(f"{path}: {top_name} holds no base-layer shape")
    log(f"  {len(cell_digests)} of {layout.cells()} cells hold base-layer shapes, {shape_count} shapes in them")
    by_name = {layout.cell_name(index): digest for index, digest in cell_digests.items()}
    return cell_digests[top.cell_index()], shape_count, by_name


# Record file

def digest_level(level, def_path, gds_path, kit, log):
    log(f"{level}: reading placement from {def_path}")
    design, components = read_components(def_path)
    if design != level:
        raise CheckError(f"{def_path}: DESIGN is {design}, not {level}")
    placement = placement_digest(components)
    log(f"{level}: placement {placement} ({len(components)} instances)")

    log(f"{level}: reading base layers from {gds_path}")
    base, shapes, cells = base_digest(gds_path, level, kit, log)
    log(f"{level}: base_layers {base} ({shapes} shapes)")
    details = {"placement": components, "base_layers": cells}
    return details, {"placement": (placement, len(components)), "base_layers": (base, shapes)}


def read_record(path):
    if not os.path.isfile(path):
        raise CheckError(f"record not found: {path}")
    record = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if (len(fields) != 4 or fields[1] not in ("placement", "base_layers")
                    or not re.fullmatch(r"[0-9a-f]{64}", fields[2]) or not fields[3].isdigit()):
                raise CheckError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            record[(fields[0], fields[1])] = (fields[2], int(fields[3]))
    return record


def record(arguments, kit, log):
    lines = [f"# Generated by eco/release_digest.py for release {arguments.release} from {' '.join(arguments.sources)}"
             f" and the kit's {os.path.basename(kit[0])}; remake it with 'make release-digest-record'"]
    for level, def_path, gds_path in arguments.level:
        _, items = digest_level(level, def_path, gds_path, kit, log)
        for item, (digest, count) in items.items():
            lines.append(f"{level} {item} {digest} {count}")

    # Write to a temporary file first, so a failed run leaves the old record in place.
    temporary = arguments.record + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, arguments.record)
    log(f"wrote {arguments.record}")
    return 0


def check(arguments, kit, log):
    recorded = read_record(arguments.record)
    references = {level: (def_path, gds_path) for level, def_path, gds_path in arguments.reference or []}
    failures = []
    for level, def_path, gds_path in arguments.level:
        details, items = digest_level(level, def_path, gds_path, kit, log)
        for item, (digest, count) in items.items():
            if (level, item) not in recorded:
                raise CheckError(f"{arguments.record} holds no {level} {item} line")
            expected, expected_count = recorded[(level, item)]
            if digest == expected:
                log(f"{level} {item}: matches release {arguments.release}")
                continue
            failures.append(f"{level} {item}")
            log(f"FAIL: {level} {item} differs from release {arguments.release}: {digest} ({count}),"
                f" recorded {expected} ({expected_count})")
            explain(level, item, details[item], expected, references.get(level), kit, log)

    if failures:
        log(f"FAIL: not release {arguments.release}: {', '.join(failures)}")
        return 1
    log(f"PASS: placement and base layers of {', '.join(level for level, _, _ in arguments.level)}"
        f" match release {arguments.release} as recorded in {arguments.record}")
    return 0


def explain(level, item, current, expected, reference, kit, log):
    """Name the first differing instances or cells against release files that match the record."""
    if not reference:
        log(f"  no reference given for {level}, so the differing {'instances' if item == 'placement' else 'cells'} can't be named")
        return
    def_path, gds_path = reference
    try:
        if item == "placement":
            _, known = read_components(def_path)
            matches = placement_digest(known) == expected
            source = def_path
        else:
            digest, _, known = base_digest(gds_path, level, kit, lambda message: None)
            matches = digest == expected
            source = gds_path
    except CheckError as error:
        log(f"  reference unusable, so the differences can't be named: {error}")
        return
    if not matches:
        log(f"  reference {source} does not match the record either, so the differences can't be named")
        return

    if item == "placement":
        differences = placement_differences(known, current)
        log(f"  {len(differences)} instances differ from {source}; the first:")
    else:
        differences = [f"changed  {name}" for name in sorted(set(known) & set(current)) if known[name] != current[name]]
        differences += [f"missing  {name}" for name in sorted(set(known) - set(current))]
        differences += [f"added    {name}" for name in sorted(set(current) - set(known))]
        log(f"  {len(differences)} cells differ in base layers or base-holding instances from {source}; the first:")
    for line in differences[:SHOWN_DIFFERENCES]:
        log(f"    {line}")


def main():
    parser = argparse.ArgumentParser(description="Record or check the placement and base layers of a release.")
    parser.add_argument("mode", choices=("record", "check"))
    parser.add_argument("--record", required=True, help="digest record file")
    parser.add_argument("--release", required=True, help="release name, such as 2.0")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "GDS"),
                        help="level (top cell and DEF design name), its routed DEF and its GDS")
    parser.add_argument("--reference", nargs=3, action="append", metavar=("NAME", "DEF", "GDS"),
                        help="release DEF and GDS of a level, read only to name what differs")
    parser.add_argument("--log", help="copy of the progress lines")
    arguments = parser.parse_args()
    arguments.sources = [path for _, def_path, gds_path in arguments.level for path in (def_path, gds_path)]

    log = Log(arguments.log)
    try:
        kit = kit_layers()
        log(f"kit layers from {kit[0]}")
        status = record(arguments, kit, log) if arguments.mode == "record" else check(arguments, kit, log)
    except CheckError as error:
        log(f"ERROR: {error}")
        status = 2
    except Exception as error:
        log(f"ERROR: {type(error).__name__}: {error}")
        status = 2
    log(f"done in {time.monotonic() - log.start:.1f} s, exit {status}")
    return status


if __name__ == "__main__":
    sys.exit(main())
