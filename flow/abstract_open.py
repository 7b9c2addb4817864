"""Abstract of a block with its obstructions opened around every signal pin.

The openings are cut from the fully blocked abstract that write_abstract_lef writes. Across the
pin's track an opening reaches the layer's width plus its spacing to a wide shape beyond the pin,
and along the track that spacing, both from the technology LEF. Wires of other nets that reach
into an opening stay obstructions, whole.
"""

import argparse
import re
import sys
from collections import defaultdict


def technology_layers(path):
    """{routing layer: (direction, width, spacing)} in microns. The spacing is the largest that the
    layer's rules ask, that of its spacing table where it has one, because the obstruction is wide."""
    layers = {}
    text = open(path, encoding="utf-8").read()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.\s]+((?:WIDTH\s+[\d.\s]+)+);", body, re.M)
        if direction and width and spacing:
            largest = float(spacing.group(1))
            if table:
                largest = max([largest] + [float(row.split()[-1]) for row in re.findall(r"WIDTH\s+[\d.\s]+", table.group(1))])
            layers[name] = (direction.group(1), float(width.group(1)), largest)
    return layers


def edge_shapes(path):
    """Database units, the width of the band along the edges, {pin: net}, and [(net, layer, rect)]
    from the dump of views.tcl."""
    units = None
    band = None
    pin_nets = {}
    shapes = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[0] == "units":
                units = int(fields[1])
            elif fields[0] == "band":
                band = int(fields[1])
            elif fields[0] == "pin" and len(fields) == 3:
                pin_nets[fields[1]] = fields[2]
            elif fields[0] in ("wire", "special") and len(fields) == 7:
                shapes.append((fields[1], fields[2], tuple(int(value) for value in fields[3:])))
            else:
                raise ValueError(f"{path} line {number} not understood")
    if not (units and band):
        raise ValueError(f"{path} gives no units or band")
    return units, band, pin_nets, shapes


def subtract(outline, holes):
    """Rectangles that cover the outline less the holes, merged from one row of holes to the next."""
    x_min, y_min, x_max, y_max = outline
    holes = [(max(x0, x_min), max(y0, y_min), min(x1, x_max), min(y1, y_max)) for x0, y0, x1, y1 in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    rows = sorted({y_min, y_max} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    done = []
    growing = {}
    for bottom, top in zip(rows, rows[1:]):
        spans = sorted((x0, x1) for x0, y0, x1, y1 in holes if y0 <= bottom and y1 >= top)
        free = []
        at = x_min
        for x0, x1 in spans:
            if x0 > at:
                free.append((at, x0))
            at = max(at, x1)
        if at < x_max:
            free.append((at, x_max))
        following = {}
        for span in free:
            start = growing.pop(span, bottom)
            following[span] = start
        for (x0, x1), start in growing.items():
            done.append((x0, start, x1, bottom))
        growing = following
    for (x0, x1), start in growing.items():
        done.append((x0, start, x1, y_max))
    return sorted(done)


def overlap(rect, window):
    return max(rect[0], window[0]) < min(rect[2], window[2]) and max(rect[1], window[1]) < min(rect[3], window[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract blocked over the whole die")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--shapes", required=True, help="wires along the die edges, from views.tcl")
    parser.add_argument("--design", default="pfe")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layers = technology_layers(arguments.tech_lef)
    units, band, pin_nets, shapes = edge_shapes(arguments.shapes)
    text = open(arguments.lef, encoding="utf-8").read()

    def database(value):
        return round(float(value) * units)

    def micron(value):
        return f"{value / units:.4f}".rstrip("0").rstrip(".")

    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (arguments.design, arguments.design), text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {arguments.design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    outline = (0, 0, database(size.group(1)), database(size.group(2)))

    # openings around the signal pins
    holes = defaultdict(list)
    owners = defaultdict(list)
    pins = 0
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin, re.M):
            continue
        if name not in pin_nets:
            raise ValueError(f"pin {name} is not in the shape dump")
        pins += 1
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if not found:
                continue
            if layer not in layers:
                raise ValueError(f"pin {name} has a shape on {layer}, which has no DIRECTION, WIDTH and SPACING")
            direction, width, spacing = layers[layer]
            across = database(width + spacing)
            along = database(spacing)
            x0, y0, x1, y1 = (database(value) for value in found.groups())
            if direction == "HORIZONTAL":
                hole = (x0 - along, y0 - across, x1 + along, y1 + across)
            else:
                hole = (x0 - across, y0 - along, x1 + across, y1 + along)
            if not (hole[2] <= band or hole[3] <= band or hole[0] >= outline[2] - band or hole[1] >= outline[3] - band):
                raise ValueError(f"the opening of pin {name} reaches beyond the band of listed wires")
            holes[layer].append(hole)
            owners[layer].append(pin_nets[name])
    if not pins:
        raise ValueError("no signal pin")

    # obstructions of the pin layers: the die less the openings, and other nets' wires in them
    obstructions = {}
    kept = 0
    cell = units
    for layer, layer_holes in holes.items():
        rects = subtract(outline, layer_holes)
        grid = defaultdict(list)
        for index, (x0, y0, x1, y1) in enumerate(layer_holes):
            for column in range(x0 // cell, x1 // cell + 1):
                for row in range(y0 // cell, y1 // cell + 1):
                    grid[(column, row)].append(index)
        for net, shape_layer, shape in shapes:
            if shape_layer != layer:
                continue
            near = {index for column in range(shape[0] // cell, shape[2] // cell + 1)
                    for row in range(shape[1] // cell, shape[3] // cell + 1) for index in grid.get((column, row), ())}
            inside = [index for index in sorted(near) if overlap(shape, layer_holes[index])]
            own = [layer_holes[index] for index in inside if owners[layer][index] == net]
            if len(own) < len(inside):
                rects += subtract(shape, own) if own else [shape]
                kept += 1
        obstructions[layer] = rects

    obstruction = re.search(r"^(\s*)OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obstruction:
        raise ValueError("no OBS")
    lines = []
    layer = None
    for line in obstruction.group(2).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
            lines.append(line)
            if layer in obstructions:
                lines += [f"     RECT  {' '.join(micron(value) for value in rect)} ;" for rect in obstructions[layer]]
        elif layer not in obstructions and line.strip():
            lines.append(line)
    missing = sorted(set(obstructions) - {re.match(r"\s*LAYER\s+(\S+)", line).group(1)
                                          for line in lines if re.match(r"\s*LAYER\s", line)})
    if missing:
        raise ValueError(f"the abstract has no obstruction on {' '.join(missing)} to open")

    start = macro.start(1) + obstruction.start(2)
    end = macro.start(1) + obstruction.end(2)
    result = text[:start] + "\n" + "\n".join(lines) + "\n" + text[end:].lstrip("\n")
    note = "# obstructions opened around the signal pins by flow/abstract_open.py\n"
    first = result.index("\n") + 1 if result.startswith("#") else 0
    result = result[:first] + note + result[first:]
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write(result)
    counts = " ".join(f"{layer} {len(obstructions[layer])}" for layer in sorted(obstructions))
    print(f"abstract: {pins} signal pins opened; obstruction rectangles {counts}; {kept} wires kept in the openings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
