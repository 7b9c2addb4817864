"""Mesh pins of the abstract, for copies that abut east to west: one layer and one height a bit."""

import argparse
import re
import sys


def read_abstract(path, design):
    """Size and pin boxes {name: [(layer, x0, y0, x1, y1)]} of one macro."""
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path} has no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {design} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = pin.groups()
        if re.search(r"USE\s+(POWER|GROUND)\s*;", pin_body):
            continue
        boxes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise ValueError(f"{path}: pin {name} has a RECT line not understood: {line.strip()}")
                boxes.append((layer, *(float(value) for value in words[1:])))
        if not boxes:
            raise ValueError(f"{path}: pin {name} has no RECT")
        pins[name] = boxes
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(box, width, height):
    layer, x0, y0, x1, y1 = box
    if abs(x0) < 1e-4:
        return "west"
    if abs(x1 - width) < 1e-4:
        return "east"
    if abs(y0) < 1e-4:
        return "south"
    if abs(y1 - height) < 1e-4:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--link-in", default="mesh_in")
    parser.add_argument("--link-out", default="mesh_out")
    args = parser.parse_args()

    try:
        width, height, pins = read_abstract(args.lef, args.design)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL lef: {error}")

    bits = set()
    for name in pins:
        match = re.fullmatch(rf"({re.escape(args.link_in)}|{re.escape(args.link_out)})\[(\d+)\]", name)
        if match:
            bits.add(int(match.group(2)))
    if not bits:
        sys.exit(f"FAIL lef: no {args.link_in} or {args.link_out} pins")

    failures = []
    layers = set()
    for bit in sorted(bits):
        source = pins.get(f"{args.link_out}[{bit}]")
        sink = pins.get(f"{args.link_in}[{bit}]")
        if source is None or sink is None:
            failures.append(f"bit {bit}: no {args.link_out if source is None else args.link_in} pin")
            continue
        east = [box for box in source if edge_of(box, width, height) == "east"]
        west = [box for box in sink if edge_of(box, width, height) == "west"]
        if not east or not west:
            failures.append(f"bit {bit}: {args.link_out} on the east edge {len(east)} times, "
                            f"{args.link_in} on the west edge {len(west)} times")
            continue
        out_layer, _, out_y0, _, out_y1 = east[0]
        in_layer, _, in_y0, _, in_y1 = west[0]
        if out_layer != in_layer:
            failures.append(f"bit {bit}: {args.link_in} on {in_layer}, {args.link_out} on {out_layer}")
        elif abs(out_y0 - in_y0) > 1e-4 or abs(out_y1 - in_y1) > 1e-4:
            failures.append(f"bit {bit}: {args.link_in} at y {(in_y0 + in_y1) / 2:.3f}, "
                            f"{args.link_out} at y {(out_y0 + out_y1) / 2:.3f}")
        else:
            layers.add(in_layer)

    # anything else on the abutting edges faces the neighbour's edge
    for name, boxes in sorted(pins.items()):
        for box in boxes:
            edge = edge_of(box, width, height)
            allowed = {"west": args.link_in, "east": args.link_out}.get(edge)
            if allowed and not name.startswith(f"{allowed}["):
                failures.append(f"{edge} edge: {name} faces the neighbour at y {(box[2] + box[4]) / 2:.3f}")

    for failure in failures:
        print(f"FAIL {failure}")
    facing = len(bits) - sum(1 for failure in failures if failure.startswith("bit "))
    print(f"trial pins: {args.lef}, {facing} of {len(bits)} bits face each other"
          f"{' on ' + ' '.join(sorted(layers)) if layers else ''}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
