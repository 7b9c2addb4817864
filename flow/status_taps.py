#!/usr/bin/env python3
"""What the STATUS change adds to each net that it taps: the new wire, and the net's extracted
capacitance before and after, from sign-off's extraction of both layouts."""

import argparse
import re

from status_def import path_points, read_changes, sections, split_net


def capacitances(path, wanted):
    """{net: total capacitance in fF} for the named nets of a SPEF."""
    names, found = {}, {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key)
                if net in wanted:
                    found[net] = 1000.0 * float(total)
            elif line.startswith("*") and len(line.split()) == 2 and line[1].isdigit():
                key, name = line.split()
                plain = name.replace("\\", "")
                if plain in wanted:
                    names[key] = plain
    return found


def wire_length(paths):
    """Length of a net's wires in um, by layer."""
    lengths = {}
    for path in paths:
        layer, items = path_points(path)
        points = [item for item in items if item[0] == "pt"]
        for first, second in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0) + (abs(first[1] - second[1]) + abs(first[2] - second[2])) / 1000.0
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--routed", required=True, help="the routing copy's DEF after routing")
    parser.add_argument("--before", required=True, help="SPEF of the start")
    parser.add_argument("--after", required=True, help="SPEF of the changed layout")
    args = parser.parse_args()

    changes = read_changes(args.changes)
    _, order, routed, _ = sections(open(args.routed).read())
    gained = {}
    for instance, pin, net in changes:
        gained.setdefault(net, []).append(f"{instance}/{pin}")
    wanted = {net.replace("\\", "") for net in gained}
    before = capacitances(args.before, wanted)
    after = capacitances(args.after, wanted)
    print(f"{'net':22} {'new wire um':>12} {'layers':>16} {'C before fF':>12} {'C after fF':>11} {'added fF':>9}  new pins")
    for net, pins in gained.items():
        plain = net.replace("\\", "")
        lengths = wire_length(split_net(routed[net])[3]) if net in routed else {}
        layers = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(lengths.items()))
        was = before.get(plain)
        now = after.get(plain)
        added = f"{now - was:9.2f}" if was is not None and now is not None else f"{'new':>9}"
        print(f"{plain:22} {sum(lengths.values()):12.1f} {layers:>16} "
              f"{was if was is None else round(was, 2)!s:>12} {now if now is None else round(now, 2)!s:>11} {added}  "
              + " ".join(pins))


if __name__ == "__main__":
    main()
