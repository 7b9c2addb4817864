"""Masks that a metal-only change must leave alone: each named layer of the changed GDS against the
start's, drawn shapes merged over the whole hierarchy. Any difference, or a layer with no shape
in either, fails."""

import argparse
import re
import sys

import klayout.db as kdb


def layer_numbers(lyt, names):
    with open(lyt) as technology:
        mapping = re.findall(r"'(\w+) : (\d+)/(\d+)'", technology.read())
    numbers = {name: {(int(layer), int(datatype)) for found, layer, datatype in mapping if found == name}
               for name in names}
    missing = [name for name, found in numbers.items() if not found]
    if missing:
        sys.exit(f"masks: FAIL no GDS number for {' '.join(missing)} in {lyt}")
    return numbers


def regions(path, numbers, store):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"masks: FAIL {path} has {len(tops)} top cells")
    found = {}
    for name, pairs in numbers.items():
        region = kdb.Region()
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += kdb.Region(tops[0].begin_shapes_rec(index), store)
        found[name] = region.merged()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    numbers = layer_numbers(args.lyt, args.layers)
    store = kdb.DeepShapeStore()
    before = regions(args.before, numbers, store)
    after = regions(args.after, numbers, store)
    failed = 0
    for name in args.layers:
        if before[name].is_empty() or after[name].is_empty():
            print(f"masks: FAIL {name} has no shape in one of the two layouts")
            failed += 1
            continue
        difference = (before[name] ^ after[name]).merged()
        count = difference.count()
        area = difference.area() * 1e-6
        verdict = "FAIL" if count else "ok"
        print(f"masks: {verdict} {name}: {count} polygons differ, {area:.6f} um2")
        if count:
            box = difference.bbox()
            print(f"masks:   first at ({box.left / 1000:.3f}, {box.bottom / 1000:.3f})")
            failed += 1
    if failed:
        print(f"masks: {failed} of {len(args.layers)} layers differ")
        sys.exit(1)
    print(f"masks: {len(args.layers)} layers unchanged")


if __name__ == "__main__":
    main()
