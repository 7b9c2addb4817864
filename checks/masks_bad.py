"""Two small layouts for the mask check's bad case: the same box on every layer, and in the second
one more box on M1, which the check must find."""

import argparse
import re

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    with open(args.lyt) as technology:
        mapping = {name: (int(layer), int(datatype))
                   for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", technology.read())}
    for path, extra in ((args.before, False), (args.after, True)):
        layout = kdb.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("masks_bad")
        for name in args.layers:
            index = layout.layer(*mapping[name])
            top.shapes(index).insert(kdb.Box(0, 0, 1000, 1000))
            if extra and name == "M1":
                top.shapes(index).insert(kdb.Box(2000, 0, 2018, 500))
        layout.write(path)


if __name__ == "__main__":
    main()
