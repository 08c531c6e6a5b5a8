#!/usr/bin/env python3
"""Changed nets' wiring spliced into the edited channel DEF"""

import argparse
import sys


def net_statements(lines):
    """Map each net of the NETS section to the span of its statement."""
    spans = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        text = line.strip()
        if not inside:
            if text.startswith("NETS "):
                inside = True
            continue
        if text.startswith("END NETS"):
            if name is not None:
                spans[name] = (start, index)
            return spans, index
        if text.startswith("- "):
            if name is not None:
                spans[name] = (start, index)
            name = text[2:].split()[0]
            start = index
    raise SystemExit("splice: FAIL, no NETS section")


def connections(text):
    head = text.split("+ ROUTED")[0]
    return sorted(head.replace("\n", " ").split(" + ")[0].split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="DEF with the new connections and no wires on the changed nets")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("nets", help="list of the changed nets")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.nets) as stream:
        names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    with open(arguments.edited) as stream:
        edited = stream.readlines()
    with open(arguments.routed) as stream:
        routed = stream.readlines()
    edited_spans, _ = net_statements(edited)
    routed_spans, _ = net_statements(routed)
    print(f"splice: {len(names)} nets from {arguments.routed} into {arguments.edited}")

    replacements = {}
    for name in names:
        if name not in edited_spans or name not in routed_spans:
            raise SystemExit(f"splice: FAIL, net {name} is missing from one of the files")
        old = "".join(edited[slice(*edited_spans[name])])
        new = "".join(routed[slice(*routed_spans[name])])
        if connections(old) != connections(new):
            raise SystemExit(f"splice: FAIL, net {name} has other pins in the routed file")
        if "ROUTED" not in new and old.count("(") > 2:
            print(f"splice: note, net {name} has no wire")
        replacements[edited_spans[name][0]] = (edited_spans[name][1], new)

    output = []
    index = 0
    while index < len(edited):
        if index in replacements:
            end, text = replacements[index]
            output.append(text)
            index = end
        else:
            output.append(edited[index])
            index += 1
    with open(arguments.output, "w") as stream:
        stream.writelines(output)
    print(f"splice: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
