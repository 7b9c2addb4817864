"""Mesh paths of the trial top on the timing models and flat, against the mesh budgets of the limits."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

METHODS = ("model", "flat")
CORNERS = {"ss": ("setup", "hold"), "ff": ("hold",)}
NUMBER = r"(-?\d+\.\d+)"
HEADER = re.compile(rf"trial timing: method (\w+) corner (\w+) period {NUMBER}(?: insertion {NUMBER}| registers \d+ \d+)")
CLOCK = re.compile(rf"clock offset {NUMBER} west {NUMBER} east {NUMBER}")
PATH = re.compile(rf"(setup|hold) offset {NUMBER} bit (\d+) out {NUMBER} in {NUMBER} wire {NUMBER} slack {NUMBER}")
COUNT = re.compile(rf"paths (setup|hold) offset {NUMBER} (\d+) of (\d+)")


def picoseconds(nanoseconds):
    return round(1000 * nanoseconds, 3)


def mesh_limits(path):
    """Period, hold and setup uncertainty and the mesh budgets of the functional mode, in ps."""
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"trial compare: {path} can't be read: {error}")

    def functional(entry):
        return "func" in entry.get("modes", ["func"])

    def names(entry):
        name = entry.get("name", [])
        return [name] if isinstance(name, str) else name

    timing = limits.get("timing", {})
    clocks = [entry for entry in timing.get("clock", []) if "mesh_clk" in names(entry) and functional(entry)]
    if len(clocks) != 1 or "period_ns" not in clocks[0] or len(clocks[0].get("uncertainty_ns", [])) != 2:
        sys.exit(f"trial compare: {path} has no single period and uncertainty of mesh_clk")
    found = {"period": picoseconds(clocks[0]["period_ns"])}
    found["hold_uncertainty"], found["setup_uncertainty"] = map(picoseconds, clocks[0]["uncertainty_ns"])

    for port, key in (("mesh_in[0]", "input_ns"), ("mesh_out[0]", "output_ns")):
        entries = [entry for entry in timing.get("port", []) if key in entry and functional(entry)
                   and any(fnmatch.fnmatchcase(port, pattern) for pattern in names(entry))]
        if len(entries) != 1 or len(entries[0][key]) != 2:
            sys.exit(f"trial compare: {path} has no single {key} of {port.split('[')[0]}")
        found[key] = tuple(map(picoseconds, entries[0][key]))
    return found


def read_report(path, method, corner, offsets, problems):
    """{(check, offset): {bit: fields}}, {offset: clocks} and the period, or None after a problem."""
    if not path.is_file():
        problems.append(f"{path} is missing")
        return None
    paths = {}
    counts = {}
    clocks = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := HEADER.fullmatch(line):
            header = match.groups()
        elif match := CLOCK.fullmatch(line):
            clocks[float(match[1])] = (float(match[2]), float(match[3]))
        elif match := PATH.fullmatch(line):
            check, offset, bit = match[1], float(match[2]), int(match[3])
            fields = dict(zip(("out", "in", "wire", "slack"), map(float, match.group(4, 5, 6, 7))))
            paths.setdefault((check, offset), {})[bit] = fields
        elif match := COUNT.fullmatch(line):
            counts[(match[1], float(match[2]))] = (int(match[3]), int(match[4]))
        else:
            problems.append(f"{path} line {number} not understood: {line}")
            return None
    if header is None or header[:2] != (method, corner):
        problems.append(f"{path} has no header of the {method} method at {corner.upper()}")
        return None
    for offset in offsets:
        if offset not in clocks:
            problems.append(f"{path} has no register clocks at offset {offset:.1f}")
        for check in CORNERS[corner]:
            found = len(paths.get((check, offset), {}))
            count, bits = counts.get((check, offset), (None, None))
            if count is None:
                problems.append(f"{path} has no {check} paths at offset {offset:.1f}")
            elif not count == found == bits > 0:
                problems.append(f"{path} holds {found} {check} bits at offset {offset:.1f}, "
                                f"of {count} paths and {bits} mesh bits")
    return paths, clocks, float(header[2])


def worst(rows, field, pick):
    bit = pick(rows, key=lambda bit: rows[bit][field])
    return rows[bit][field], bit


def verdict(ok):
    return "met" if ok else "MISSED"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the timing reports")
    parser.add_argument("--limits", required=True, help="the grade's locked limits file")
    parser.add_argument("--early", type=float, required=True, help="east clock early by, ps")
    parser.add_argument("--late", type=float, required=True, help="east clock late by, ps")
    args = parser.parse_args()

    limits = mesh_limits(args.limits)
    offsets = (0.0, -args.early, args.late)
    problems = []
    reports = {}
    for method in METHODS:
        for corner in CORNERS:
            path = Path(args.dir) / f"timing_{method}_{corner}.rpt"
            reports[method, corner] = read_report(path, method, corner, offsets, problems)
            if reports[method, corner] and reports[method, corner][2] != limits["period"]:
                problems.append(f"{path}: mesh_clk period {reports[method, corner][2]:g} ps, "
                                f"limits {limits['period']:g} ps")
    if problems:
        for problem in problems:
            print(f"trial compare: {problem}")
        sys.exit(1)

    # budgets
    # The west copy's mesh_out must leave the east copy its whole input budget, which is tighter
    # than its own output budget, so its outside delay is the larger of the two.
    period = limits["period"]
    setup_uncertainty = limits["setup_uncertainty"]
    hold_uncertainty = limits["hold_uncertainty"]
    input_min, input_max = limits["input_ns"]
    output_min, output_max = limits["output_ns"]
    outside = max(output_max, period - input_max)
    out_late = period - outside - setup_uncertainty
    out_early = hold_uncertainty - output_min
    failures = []

    print(f"Mesh between two copies, with the limits of {args.limits} (ps)")
    print()
    print(f"mesh_clk period {period:g}, uncertainty {hold_uncertainty:g} hold and {setup_uncertainty:g} setup;")
    print(f"mesh_in input delay {input_min:g} to {input_max:g}, mesh_out output delay {output_min:g} to {output_max:g}.")
    print(f"The west copy's mesh_out sees an outside delay of max({output_max:g}, {period:g} - {input_max:g}) = "
          f"{outside:g}, so it")
    print(f"must arrive by {period:g} - {outside:g} - {setup_uncertainty:g} = {out_late:g} after its clock "
          f"(SS), and not before {hold_uncertainty:g} - {output_min:g} = {out_early:g}")
    print(f"(SS and FF). The east copy's mesh_in takes data from {input_min:g} to {input_max:g} after its own clock.")
    print("Every arrival counts from the mean clock edge at the mesh_clk registers of its copy: the")
    print("models take the copy's clock pin and the insertion of the chip SDC at the corner, flat")
    print("timing the registers themselves.")
    print()

    # offset window, from the top's wire on the models (the copies' pins meet there)
    wires_late = [fields["wire"] for (check, offset), rows in reports["model", "ss"][0].items()
                  if check == "setup" for fields in rows.values()]
    wires_early = [fields["wire"] for corner in CORNERS for (check, offset), rows in reports["model", corner][0].items()
                   if check == "hold" for fields in rows.values()]
    early_window = input_max - out_late - max(wires_late)
    late_window = out_early - input_min + min(wires_early)
    for side, offset, window, text in (
            ("early", args.early, early_window, f"{input_max:g} - {out_late:g} - {max(wires_late):.1f} (wire)"),
            ("late", args.late, late_window, f"{out_early:g} - {input_min:g} + {min(wires_early):.1f} (wire)")):
        ok = abs(offset - window) <= 0.5
        print(f"East clock {side} by {offset:.1f}, window {text} = {window:.1f}, "
              f"{'matches' if ok else 'DIFFERS'}")
        if not ok:
            failures.append(f"{side} offset {offset:.1f} ps differs from its window of {window:.1f} ps")
    print()

    # budgets and slacks of every method, corner and offset
    rule = "  ".join(["======"] * 3 + ["=============="] * 6)
    print(rule)
    print(f"{'method':<8}{'corner':<8}{'offset':<8}" + "".join(f"{title:<16}" for title in (
        "setup slack", "hold slack", "west out late", "east in late", "west out early")) + "east in early")
    print(" " * 24 + "".join(f"{title:<16}" for title in (
        "", "", f"max {out_late:g}", f"max {input_max:g}", f"min {out_early:g}")) + f"min {input_min:g}")
    print(rule)
    for method in METHODS:
        for corner, checks in CORNERS.items():
            paths = reports[method, corner][0]
            for offset in offsets:
                where = f"{method} {corner} offset {offset:+.1f}"
                cells = []
                if "setup" in checks:
                    rows = paths["setup", offset]
                    slack, bit = worst(rows, "slack", min)
                    cells.append(f"{slack:+.1f} ({bit})")
                    if slack < 0:
                        failures.append(f"NEGATIVE setup slack {slack:.1f} ps (bit {bit}), {where}")
                else:
                    cells.append("")
                rows = paths["hold", offset]
                slack, bit = worst(rows, "slack", min)
                cells.append(f"{slack:+.1f} ({bit})")
                if slack < 0:
                    failures.append(f"NEGATIVE hold slack {slack:.1f} ps (bit {bit}), {where}")
                if "setup" in checks:
                    for name, field, limit in (("west mesh_out", "out", out_late), ("east mesh_in", "in", input_max)):
                        value, bit = worst(paths["setup", offset], field, max)
                        cells.append(f"{value:.1f} {verdict(value <= limit)}")
                        if value > limit:
                            failures.append(f"{name} {value:.1f} ps after its clock (bit {bit}), "
                                            f"late limit {limit:g}, MISSED, {where}")
                else:
                    cells += ["", ""]
                for name, field, limit in (("west mesh_out", "out", out_early), ("east mesh_in", "in", input_min)):
                    value, bit = worst(rows, field, min)
                    cells.append(f"{value:.1f} {verdict(value >= limit)}")
                    if value < limit:
                        failures.append(f"{name} {value:.1f} ps after its clock (bit {bit}), "
                                        f"early limit {limit:g}, MISSED, {where}")
                print(f"{method:<8}{corner:<8}{offset:<+8.1f}" + "".join(f"{cell:<16}" for cell in cells[:-1])
                      + cells[-1])
    print(rule)
    print()

    # worst paths, models against flat
    print("Worst paths: out and in from each copy's clock to the arrival at the pins, wire from the west")
    print("copy's last point to the east copy's first, change the flat slack minus the models' slack.")
    for corner, checks in CORNERS.items():
        for check in checks:
            for offset in offsets:
                model = reports["model", corner][0][check, offset]
                flat = reports["flat", corner][0][check, offset]
                print()
                print(f"{check.capitalize()} at {corner.upper()}, east clock {offset:+.1f}")
                print()
                bits = []
                for rows in (model, flat):
                    for bit in sorted(rows, key=lambda bit: rows[bit]["slack"])[:3]:
                        if bit not in bits:
                            bits.append(bit)
                bits.sort(key=lambda bit: model[bit]["slack"] if bit in model else float("inf"))
                table = "=====  =====  =====  =====  ======  =====  =====  =====  ======  ======"
                print(table)
                print("mesh   model                        flat")
                print("bit    out    in     wire   slack   out    in     wire   slack   change")
                print(table)
                for bit in bits:
                    line = f"{bit:<5}"
                    for rows in (model, flat):
                        fields = rows.get(bit)
                        for name, width in (("out", 5), ("in", 5), ("wire", 5), ("slack", 6)):
                            line += f"  {fields[name]:<{width}.1f}" if fields else f"  {'--':<{width}}"
                    change = flat[bit]["slack"] - model[bit]["slack"] if bit in model and bit in flat else None
                    line += "  --" if change is None else f"  {change:+.1f}"
                    print(line)
                print(table)
                changes = [flat[bit]["slack"] - model[bit]["slack"] for bit in model if bit in flat]
                if len(changes) != len(model) or len(changes) != len(flat):
                    failures.append(f"models and flat time different bits, {check} at {corner.upper()}, "
                                    f"offset {offset:+.1f}")
                elif changes:
                    print(f"All {len(changes)} paths: flat minus models from {min(changes):+.1f} to "
                          f"{max(changes):+.1f}, mean {sum(changes) / len(changes):+.1f}.")
    print()

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"trial compare: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
