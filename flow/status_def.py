#!/usr/bin/env python3
"""Wiring of a metal-only change on a routed DEF: the routing copy and the splice."""

import argparse
import re
import sys

# default widths of the routing layers (DEF units), from the technology
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}


def sections(text):
    """(head, nets, tail): the text before NETS, the net statements, the text after END NETS."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    body = text[start.end():end.start()]
    nets = {}
    order = []
    for statement in re.split(r"(?<= ;)\n", body.rstrip("\n")):
        if not statement.strip():
            continue
        name = statement.split()[1]
        nets[name] = statement
        order.append(name)
    return text[:start.start()], order, nets, text[end.end():]


def split_net(statement):
    """(name, pins, options, paths): pins as (instance, pin), paths as the text after ROUTED or NEW."""
    parts = re.split(r"\s\+ ROUTED\s|\sNEW\s", statement.rstrip(" ;"))
    head = parts[0]
    name = head.split()[1]
    pins = re.findall(r"\( (\S+) (\S+) \)", head)
    options = head[head.index("+"):].strip() if "+" in head else ""
    return name, pins, options, [path.strip() for path in parts[1:]]


def join_net(name, pins, options, paths):
    lines = [f"    - {name}"]
    line = ""
    for instance, pin in pins:
        piece = f" ( {instance} {pin} )"
        if len(line) + len(piece) > 150:
            lines.append(line)
            line = "     "
        line += piece
    lines[0] += line if len(lines) == 1 else ""
    if len(lines) > 1:
        lines.append(line)
    text = "\n".join(lines) + (f" {options}" if options else "")
    for index, path in enumerate(paths):
        text += f"\n      {'+ ROUTED' if index == 0 else 'NEW'} {path}"
    return text + " ;"


def path_points(path):
    """(layer, items): items are ('pt', x, y, ext) , ('via', name), ('rect', dx1, dy1, dx2, dy2)."""
    layer, rest = path.split(None, 1)
    items = []
    last = None
    for rect, numbers, word in re.findall(r"(RECT )?\(([^)]*)\)|(\S+)", rest):
        if numbers:
            values = numbers.split()
            if rect:
                items.append(("rect", *map(int, values)))
                continue
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            items.append(("pt", x, y, ext))
            last = (x, y)
        elif word:
            items.append(("via", word))
    return layer, items


def special_paths(path):
    """A regular path as special wires, with each end extended as the regular wire is."""
    layer, items = path_points(path)
    width = WIDTHS[layer]
    points = [item for item in items if item[0] == "pt"]
    out = []
    if len(points) >= 2:
        for first, second in zip(points, points[1:]):
            (_, x1, y1, e1), (_, x2, y2, e2) = first, second
            e1 = width // 2 if e1 is None else e1
            e2 = width // 2 if e2 is None else e2
            if y1 == y2:
                if x1 > x2:
                    x1, x2, e1, e2 = x2, x1, e2, e1
                out.append(f"{layer} {width} ( {x1 - e1} {y1} ) ( {x2 + e2} {y2} )")
            else:
                if y1 > y2:
                    y1, y2, e1, e2 = y2, y1, e2, e1
                out.append(f"{layer} {width} ( {x1} {y1 - e1} ) ( {x2} {y2 + e2} )")
    at = points[-1] if points else None
    for item in items:
        if item[0] == "via":
            out.append(f"{layer} 0 ( {at[1]} {at[2]} ) {item[1]}")
        elif item[0] == "rect":
            _, dx1, dy1, dx2, dy2 = item
            x1, y1, x2, y2 = at[1] + dx1, at[2] + dy1, at[1] + dx2, at[2] + dy2
            # A special wire's width must be even, so an odd patch is held one unit wider.
            if x2 - x1 >= y2 - y1:
                height = y2 - y1 + (y2 - y1) % 2
                out.append(f"{layer} {height} ( {x1} {y1 + height // 2} ) ( {x2} {y1 + height // 2} )")
            else:
                width = x2 - x1 + (x2 - x1) % 2
                out.append(f"{layer} {width} ( {x1 + width // 2} {y1} ) ( {x1 + width // 2} {y2} )")
    return out


def via_at(path):
    """(layer, x, y, via) of a path that is a single via, else None."""
    layer, items = path_points(path)
    points = [item for item in items if item[0] == "pt"]
    vias = [item for item in items if item[0] == "via"]
    if len(points) == 1 and len(vias) == 1 and len(items) == 2:
        return layer, points[0][1], points[0][2], vias[0][1]
    return None


def read_changes(path):
    changes = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            instance, pin, net = line.split()[:3]
            changes.append((instance, pin, net))
    return changes


def read_dump(path):
    """pins: {(instance, pin): (net, box)}, shapes: {(instance, pin): [(layer, box)]}, macros: [box]"""
    pins, shapes, macros = {}, {}, []
    for line in open(path):
        fields = line.split()
        if fields[0] == "pin":
            _, instance, pin, net, *box = fields
            pins[(instance, pin)] = (net, tuple(map(int, box)))
        elif fields[0] == "shape":
            _, instance, pin, layer, *box = fields
            shapes.setdefault((instance, pin), []).append((layer, tuple(map(int, box))))
        elif fields[0] == "macro":
            macros.append(tuple(map(int, fields[2:6])))
    return pins, shapes, macros


def def_name(name):
    """The DEF spelling of a database name: brackets stay escaped, as the database keeps them."""
    return name


def plan(changes, pins):
    """new nets, nets that lose pins, nets that gain pins; each with its pins."""
    moved = {(instance, pin): net for instance, pin, net in changes}
    old_nets = {}
    for (instance, pin), net in moved.items():
        was = pins[(instance, pin)][0]
        if was != "-":
            old_nets.setdefault(was, []).append((instance, pin))
    existing = {net for net, _ in pins.values()}
    gained = {}
    for (instance, pin), net in moved.items():
        gained.setdefault(net, []).append((instance, pin))
    new_nets = {net: members for net, members in gained.items() if net not in existing}
    taps = {net: members for net, members in gained.items() if net in existing}
    return moved, old_nets, new_nets, taps


def centre(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def anchor_of(net, members, pins, moved):
    """The pin of a net, kept by the change, that lies nearest to the pins it gains."""
    kept = [key for key, (owner, _) in pins.items() if owner == net and key not in moved]
    targets = [centre(pins[key][1]) for key in members]
    return min(kept, key=lambda key: min(abs(centre(pins[key][1])[0] - x) + abs(centre(pins[key][1])[1] - y)
                                         for x, y in targets))


VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
              "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}


def elements(paths):
    """Each path's conductors: (index, layer, box) with a box of zero width along the wire's axis."""
    found = []
    for index, path in enumerate(paths):
        layer, items = path_points(path)
        points = [item for item in items if item[0] == "pt"]
        for first, second in zip(points, points[1:]):
            found.append((index, layer, (min(first[1], second[1]), min(first[2], second[2]),
                                         max(first[1], second[1]), max(first[2], second[2]))))
        at = points[-1] if points else None
        for item in items:
            if item[0] == "via":
                bottom, top = VIA_LAYERS.get(item[1][:5], (layer, layer))
                for side in (bottom, top):
                    found.append((index, side, (at[1], at[2], at[1], at[2])))
            elif item[0] == "rect":
                found.append((index, layer, (at[1] + item[1], at[2] + item[2], at[1] + item[3], at[2] + item[4])))
        if len(points) == 1 and not any(item[0] != "pt" for item in items):
            found.append((index, layer, (points[0][1], points[0][2], points[0][1], points[0][2])))
    return found


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def cut_paths(paths, released, kept):
    """Paths without what served only the released pins: each element that lands on a released pin
    goes, and then every path that no longer leads to a kept pin."""
    parts = elements(paths)
    dropped = set()
    for index, layer, box in parts:
        if any(layer == pin_layer and touches(box, pin_box) for shapes in released for pin_layer, pin_box in shapes):
            dropped.add(index)
    anchored = {index for index, layer, box in parts
                if any(layer == pin_layer and touches(box, pin_box) for shapes in kept for pin_layer, pin_box in shapes)}
    # A via's enclosure and a wire's end reach up to a width beyond the points that name them, so
    # the search grows every conductor by a width, and a patch (RECT) beside them stays.
    grown = [(index, layer, (box[0] - WIDTHS[layer], box[1] - WIDTHS[layer],
                             box[2] + WIDTHS[layer], box[3] + WIDTHS[layer]))
             for index, layer, box in parts]
    reached = set(anchored - dropped)
    grew = True
    while grew:
        grew = False
        for index, layer, box in grown:
            if index in reached or index in dropped:
                continue
            if any(other in reached and layer == other_layer and touches(box, other_box)
                   for other, other_layer, other_box in grown):
                reached.add(index)
                grew = True
    for shapes in kept:
        if not any(index in reached and layer == pin_layer and touches(box, pin_box)
                   for index, layer, box in parts for pin_layer, pin_box in shapes):
            sys.exit("status_def: a kept pin loses its wiring at a cut")
    kept_paths = [path for index, path in enumerate(paths) if index in reached]
    return kept_paths, len(paths) - len(kept_paths)


def anchor_box(paths, targets):
    """A square of wire width on the net's own wiring (M2 to M4), nearest to the pins it gains."""
    best = None
    for index, layer, box in elements(paths):
        if layer not in ("M2", "M3", "M4") or box[0] == box[2] and box[1] == box[3]:
            continue
        for x, y in targets:
            px, py = min(max(x, box[0]), box[2]), min(max(y, box[1]), box[3])
            distance = abs(px - x) + abs(py - y)
            if best is None or distance < best[0]:
                best = (distance, layer, box, px, py)
    if best is None:
        sys.exit("status_def: a net that gains pins has no wire on M2 to M4")
    # the wire within 0.5 um of the nearest point, so that the terminal spans several tracks
    _, layer, box, x, y = best
    half, reach = WIDTHS[layer] // 2, 500
    return layer, (max(box[0], x - reach) - half, max(box[1], y - reach) - half,
                   min(box[2], x + reach) + half, min(box[3], y + reach) + half)


def scratch(args):
    text = open(args.def_in).read()
    head, order, nets, tail = sections(text)
    changes = read_changes(args.changes)
    pins, shapes, macros = read_dump(args.dump)
    moved, old_nets, new_nets, taps = plan(changes, pins)

    special, regular, anchors = [], [], []
    for name in order:
        net, members, options, paths = split_net(nets[name])
        if name in old_nets:
            members = [key for key in members if key not in moved]
            paths, cut = cut_paths(paths, [shapes[key] for key in old_nets[name]], [shapes[key] for key in members])
            print(f"status_def: {name} loses {len(old_nets[name])} pins and {cut} of its paths")
        if name in taps:
            regular.append(join_net(name, taps[name], "+ USE SIGNAL", []))
            layer, box = anchor_box(paths, [centre(pins[key][1]) for key in taps[name]])
            anchors.append(f"{name} {layer} {' '.join(map(str, box))} "
                           + " ".join(f"{instance}/{pin}" for instance, pin in taps[name]))
        wires = [shape for path in paths for shape in special_paths(path)]
        special.append(join_net(name, members, "+ USE SIGNAL", wires))
    for name, members in new_nets.items():
        regular.append(join_net(name, members, "+ USE SIGNAL", []))

    # the original special nets, then the held ones
    match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", head, re.M | re.S)
    count = int(match[1]) + len(special)
    blockages = []
    for box in [tuple(map(int, region)) for region in re.findall(
            r"^\s*- \S+ \( (\d+) (\d+) \) \( (\d+) (\d+) \) \+ TYPE FENCE", head, re.M)] + macros:
        for layer in ("M2", "M3", "M4"):
            blockages.append(f"    - LAYER {layer} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;")
    new_head = (head[:match.start()] + f"BLOCKAGES {len(blockages)} ;\n" + "\n".join(blockages) + "\nEND BLOCKAGES\n"
                + f"SPECIALNETS {count} ;\n" + match[2] + "\n".join(special) + "\nEND SPECIALNETS\n"
                + head[match.end():])
    with open(args.def_out.rsplit("/", 1)[0] + "/taps.txt", "w") as out:
        out.write("".join(f"{line}\n" for line in anchors))
    with open(args.def_out, "w") as out:
        out.write(new_head + f"NETS {len(regular)} ;\n" + "\n".join(regular) + "\nEND NETS\n" + tail)
    print(f"status_def: {len(new_nets)} new nets, {len(taps)} nets gain pins, {len(old_nets)} nets lose pins, "
          f"{len(special)} nets held, {len(blockages)} blockages")


def split_at(paths, points):
    """Two-point paths split where a point of the same layer lies inside them, so that the
    extraction finds a node at every place where one path meets another."""
    out = []
    for path in paths:
        layer, items = path_points(path)
        if len(items) != 2 or items[0][0] != "pt" or items[1][0] != "pt":
            out.append(path)
            continue
        (_, x1, y1, e1), (_, x2, y2, e2) = items
        inside = sorted({(x, y) for point_layer, x, y in points if point_layer == layer
                         and (x == x1 == x2 and min(y1, y2) < y < max(y1, y2)
                              or y == y1 == y2 and min(x1, x2) < x < max(x1, x2))},
                        key=lambda point: abs(point[0] - x1) + abs(point[1] - y1))
        if not inside:
            out.append(path)
            continue
        corners = [(x1, y1, e1)] + [(x, y, None) for x, y in inside] + [(x2, y2, e2)]
        for (ax, ay, ae), (bx, by, be) in zip(corners, corners[1:]):
            first = f"( {ax} {ay} {ae} )" if ae is not None else f"( {ax} {ay} )"
            second = f"( {bx} {by} {be} )" if be is not None else f"( {bx} {by} )"
            out.append(f"{layer} {first} {second}")
    return out


def end_points(paths):
    """(layer, x, y) of every path end and via, on each layer that a via joins."""
    found = set()
    for path in paths:
        layer, items = path_points(path)
        points = [item for item in items if item[0] == "pt"]
        for item in points:
            found.add((layer, item[1], item[2]))
        for item in items:
            if item[0] == "via" and points:
                for side in VIA_LAYERS.get(item[1][:5], (layer,)):
                    found.add((side, points[-1][1], points[-1][2]))
    return found


def ordered(paths, known):
    """New paths in an order in which each starts at a point already drawn, turned round where
    their far end is the one drawn: the database joins a path to the net's tree only at its start."""
    known = set(known)
    left = list(paths)
    out = []
    while left:
        for index, path in enumerate(left):
            layer, items = path_points(path)
            points = [item for item in items if item[0] == "pt"]
            vias = [item[1] for item in items if item[0] == "via"]
            start = (layer, points[0][1], points[0][2])
            if start in known:
                choice = path
            elif len(items) == 2 and len(points) == 2 and (layer, points[1][1], points[1][2]) in known:
                (_, x1, y1, e1), (_, x2, y2, e2) = points
                first = f"( {x2} {y2} {e2} )" if e2 is not None else f"( {x2} {y2} )"
                second = f"( {x1} {y1} {e1} )" if e1 is not None else f"( {x1} {y1} )"
                choice = f"{layer} {first} {second}"
            elif len(items) == 2 and len(vias) == 1 and len(points) == 1:
                other = [side for side in VIA_LAYERS.get(vias[0][:5], ()) if side != layer]
                if other and (other[0], points[0][1], points[0][2]) in known:
                    choice = f"{other[0]} ( {points[0][1]} {points[0][2]} ) {vias[0]}"
                else:
                    continue
            else:
                continue
            out.append(choice)
            known |= end_points([choice])
            del left[index]
            break
        else:
            sys.exit(f"status_def: {len(left)} new paths meet no drawn point, first {left[0]}")
    return out


def segment(path):
    """(layer, x1, y1, x2, y2) of a two-point path, ends sorted, or None."""
    layer, items = path_points(path)
    if len(items) != 2 or items[0][0] != "pt" or items[1][0] != "pt":
        return None
    (_, x1, y1, _), (_, x2, y2, _) = items
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def covered(path, old):
    """A new wire that lies along an old one of its net. The router may draw such a wire on a
    terminal that covers the old wire, and the extraction reads the two as a loop."""
    mine = segment(path)
    if mine is None:
        return False
    layer, x1, y1, x2, y2 = mine
    for other in filter(None, map(segment, old)):
        if other[0] == layer and other[1] <= x1 and other[2] <= y1 and x2 <= other[3] and y2 <= other[4] \
                and (x1 == x2 == other[1] == other[3] or y1 == y2 == other[2] == other[4]):
            return True
    return False


def bridges(old, new):
    """Short wires from a patch's own point to each new path end that lies inside the patch: the
    router may land on a patch (RECT) of the old wiring, which the database does not take as a
    point of the net's tree."""
    known = end_points(old)
    ends = end_points(new) - known
    out = []
    for path in old:
        layer, items = path_points(path)
        points = [item for item in items if item[0] == "pt"]
        for item in items:
            if item[0] != "rect" or len(points) != 1:
                continue
            _, x, y, _ = points[0]
            x1, y1, x2, y2 = x + item[1], y + item[2], x + item[3], y + item[4]
            for end_layer, px, py in sorted(ends):
                if end_layer == layer and x1 <= px <= x2 and y1 <= py <= y2 and (px == x) != (py == y):
                    out.append(f"{layer} ( {x} {y} ) ( {px if px != x else '*'} {py if py != y else '*'} )")
    return out


def joined(old, new):
    """A net's wiring with new paths: each side split where the other meets it inside, new wires
    along old ones left out, and the rest ordered to grow from the old wiring."""
    old = split_at(old, end_points(new))
    new = [path for path in split_at(new, end_points(old)) if not covered(path, old)]
    return old + ordered(bridges(old, new) + new, end_points(old))


def splice(args):
    text = open(args.def_in).read()
    head, order, nets, tail = sections(text)
    changes = read_changes(args.changes)
    pins, shapes, _ = read_dump(args.dump)
    moved, old_nets, new_nets, taps = plan(changes, pins)
    _, routed_order, routed, _ = sections(open(args.routed).read())

    out = []
    for name in order:
        net, members, options, paths = split_net(nets[name])
        if name in old_nets:
            members = [key for key in members if key not in moved]
            paths, cut = cut_paths(paths, [shapes[key] for key in old_nets[name]], [shapes[key] for key in members])
        if name in taps:
            members = members + taps[name]
            paths = joined(paths, split_net(routed[name])[3])
        out.append(join_net(name, members, options, paths) if name in old_nets or name in taps else nets[name])
    for name, members in new_nets.items():
        out.append(join_net(name, members, "+ USE SIGNAL", split_net(routed[name])[3]))
    with open(args.def_out, "w") as handle:
        handle.write(head + f"NETS {len(out)} ;\n" + "\n".join(out) + "\nEND NETS\n" + tail)
    lengths = {name: len(split_net(routed[name])[3]) for name in list(taps) + list(new_nets)}
    empty = [name for name, count in lengths.items() if count == 0]
    print(f"status_def: spliced {len(lengths)} routed nets into {args.def_out}")
    if empty:
        sys.exit(f"status_def: no wiring routed for {' '.join(empty)}")


def name(args):
    """A copy of the changed netlist in which the spare flop that takes a listed D input carries the
    name of the synthesized register of the patched RTL."""
    flops = [instance for instance, pin, _ in read_changes(args.changes) if "_flop_" in instance and pin == "D"]
    registers = sorted(set(re.findall(rf"\\({re.escape(args.register)}\S*)", open(args.synth).read())))
    if len(flops) != 1 or len(registers) != 1:
        sys.exit(f"status_def: {len(flops)} listed spare flops, {len(registers)} registers {args.register} in {args.synth}")
    text = open(args.netlist).read()
    pattern = re.compile(rf"(?<=\s){re.escape(flops[0])}(?=\s)")
    if len(pattern.findall(text)) != 1:
        sys.exit(f"status_def: {flops[0]} is not named once in {args.netlist}")
    with open(args.out, "w") as out:
        out.write(pattern.sub(lambda match: "\\" + registers[0] + " ", text))
    print(f"status_def: {flops[0]} named {registers[0]} in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["scratch", "splice", "name"])
    parser.add_argument("--def-in")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--dump")
    parser.add_argument("--routed")
    parser.add_argument("--def-out")
    parser.add_argument("--netlist")
    parser.add_argument("--synth")
    parser.add_argument("--out")
    parser.add_argument("--register", default="u_config.status_reg")
    args = parser.parse_args()
    {"scratch": scratch, "splice": splice, "name": name}[args.step](args)


if __name__ == "__main__":
    main()
