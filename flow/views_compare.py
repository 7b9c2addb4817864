"""One copy of the block timed the chip's way, on its timing model and chip SDC, against flat timing."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from trial_top_netlist import block_ports  # noqa: E402

METHODS = ("model", "flat")
CORNERS = ("ss", "ff")
HEADER = re.compile(r"views compare: method (\w+) corner (\w+) sdc (\S+)")
PORT = re.compile(r"port (\S+) (input|output) setup (-?\d+\.\d+|INF) hold (-?\d+\.\d+|INF)")
CONSTANT = re.compile(r"port (\S+) (input|output) constant ([01])")
COUNT = re.compile(r"ports (\d+)")
INSERTION = re.compile(r"clock (\S+) insertion (none|-?\d+\.\d+)")
CLOCKS = ("clk", "mesh_clk")

# Each side of a port group, by the slack that it follows: a required setup time and a late
# output arrival grow as the setup slack falls, a hold time grows and an early output arrival
# shrinks as the hold slack falls.
SIDES = {
    "input": (("setup", "setup time", -1), ("hold", "hold time", -1)),
    "output": (("setup", "late arrival", -1), ("hold", "early arrival", +1)),
}


def wrapper(args):
    ports = block_ports(args.netlist, args.design)
    lines = [f"module {args.design}_chip ({', '.join(name for direction, msb, lsb, name in ports)});"]
    for direction, msb, lsb, name in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    pins = ",\n".join(f"    .{name}({name})" for direction, msb, lsb, name in ports)
    lines += [f"  {args.design} copy (\n{pins}\n  );", "endmodule"]
    Path(args.out).write_text("\n".join(lines) + "\n")


def degrade(args):
    """Views of one corner written the release 1.1.1 way, or a chip SDC without its latency."""
    base = Path(args.views) / args.design
    out = Path(args.out) / args.design
    sdc = Path(f"{base}_chip_{args.corner}.sdc").read_text()
    library = Path(f"{base}_{args.corner}.lib").read_text()
    figures = {found[0]: tuple(map(float, found[1:])) for found in re.findall(
        rf"^#\s+(\w+)\s+{args.corner}\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+\d+\s*$", sdc, re.M)}
    spreads = {clock: (float(early), float(late)) for clock, early, late in re.findall(
        r"^#\s+(\w+)\s+early\s+([\d.]+)\s+late\s+([\d.]+)\s*$", sdc, re.M)}
    if set(figures) != {"clk", "mesh_clk"} or set(spreads) != set(figures):
        sys.exit(f"views compare: {base}_chip_{args.corner}.sdc has no insertion of both clocks")
    if args.fault == "no-latency":
        sdc, count = re.subn(r"^set_clock_latency .*\n", "", sdc, flags=re.M)
        if count != 2:
            sys.exit(f"views compare: {count} latencies in {base}_chip_{args.corner}.sdc")
    else:
        # port delays back at the budgets, and the clock ports driven by a BUFx4
        def budget(match):
            command, delay, clock, side = match[1], float(match[2]), match[3], match[4]
            early, late = spreads[clock]
            mean = figures[clock][0]
            offset = late - mean if side == "max" else early - mean
            return f"{command} {delay - (offset if command == 'set_input_delay' else -offset):.4f} -clock " \
                   f"[get_clocks {{{clock}}}] -{side}"
        sdc, count = re.subn(r"^(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max)",
                             budget, sdc, flags=re.M)
        if not count:
            sys.exit(f"views compare: no port delay in {base}_chip_{args.corner}.sdc")
        sdc += "".join(f"set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {{Y}} [get_ports {{{clock}}}]\n"
                       for clock in figures)
        # clock-tree groups at the least and greatest register insertion instead of the mean
        lines = []
        pin = kind = None
        for line in library.splitlines():
            if found := re.match(r'\s*pin\("([^"]+)"\)', line):
                pin = found[1]
            elif found := re.match(r"\s*timing_type : (min|max)_clock_tree_path;", line):
                kind = found[1]
            elif re.match(r"\s*timing\(\)", line):
                kind = None
            elif kind and (found := re.match(r'^(\s*values\(")([^"]+)("\);)$', line)):
                numbers = [float(value) for value in found[2].split(",")]
                target = figures[pin][1 if kind == "min" else 2]
                line = found[1] + ",".join(f"{value - numbers[0] + target:.2f}" for value in numbers) + found[3]
            lines.append(line)
        library = "\n".join(lines) + "\n"
    out.parent.mkdir(parents=True, exist_ok=True)
    Path(f"{out}_chip_{args.corner}.sdc").write_text(sdc)
    Path(f"{out}_{args.corner}.lib").write_text(library)


def port_groups(path):
    """[(group name, patterns)] of the functional mode's port budgets, in the limits' order."""
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"views compare: {path} can't be read: {error}")
    groups = []
    for entry in limits.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        if not any(key in entry for key in ("input_ns", "output_ns", "input_pct", "output_pct")):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if names == ["*"]:
            continue
        groups.append((" ".join(names), names))
    if not groups:
        sys.exit(f"views compare: {path} has no port budget of the functional mode")
    return groups


def read_report(path, method, corner, problems):
    """{port: (direction, {side: slack or None})}, or None after a problem."""
    if not path.is_file():
        problems.append(f"{path} is missing")
        return None
    ports = {}
    insertions = {}
    header = count = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := HEADER.fullmatch(line):
            header = match.groups()
        elif match := PORT.fullmatch(line):
            slacks = {side: None if value == "INF" else float(value)
                      for side, value in (("setup", match[3]), ("hold", match[4]))}
            ports[match[1]] = (match[2], slacks)
        elif match := CONSTANT.fullmatch(line):
            ports[match[1]] = (match[2], {"constant": match[3]})
        elif match := COUNT.fullmatch(line):
            count = int(match[1])
        elif match := INSERTION.fullmatch(line):
            insertions[match[1]] = None if match[2] == "none" else float(match[2])
        else:
            problems.append(f"{path} line {number} not understood: {line}")
            return None
    if header is None or header[:2] != (method, corner):
        problems.append(f"{path} has no header of the {method} method at {corner.upper()}")
        return None
    if count is None or count != len(ports) or not ports:
        problems.append(f"{path} holds {len(ports)} ports against a count of {count}")
        return None
    if method == "model":
        missing = [clock for clock in CLOCKS if clock not in insertions]
        if missing:
            problems.append(f"{path} has no insertion line of {' '.join(missing)}")
            return None
        insertion_reports[corner] = insertions
    return ports


def read_insertion(path, corner, problems):
    """{clock: mean insertion} of one corner, as make views measured it flat."""
    figures = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        problems.append(f"{path} is missing")
        return None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            clock, table_corner, mean = fields[0], fields[1], float(fields[2])
        except (IndexError, ValueError):
            problems.append(f"{path} line {number} not understood: {line}")
            return None
        if table_corner == corner:
            figures[clock] = mean
    missing = [clock for clock in CLOCKS if clock not in figures]
    if missing:
        problems.append(f"{path} has no insertion of {' '.join(missing)} at {corner.upper()}")
        return None
    return figures


insertion_reports = {}


def compare(args):
    groups = port_groups(args.limits)
    problems = []
    reports = {}
    for method in METHODS:
        for corner in CORNERS:
            path = Path(args.dir) / f"compare_{method}_{corner}.rpt"
            reports[method, corner] = read_report(path, method, corner, problems)
    measured = {corner: read_insertion(path, corner, problems)
                for corner, path in zip(CORNERS, args.insertion)}
    if not problems:
        for corner in CORNERS:
            model, flat = reports["model", corner], reports["flat", corner]
            if set(model) != set(flat):
                problems.append(f"model and flat time different ports at {corner.upper()}: "
                                f"{' '.join(sorted(set(model) ^ set(flat))[:5])}")
    if problems:
        for problem in problems:
            print(f"views compare: {problem}")
        sys.exit(1)

    ports = reports["model", "ss"]
    members = {}
    constants = []
    for port, (direction, slacks) in ports.items():
        if "constant" in slacks or any("constant" in reports[key][port][1] for key in reports):
            values = {reports[key][port][1].get("constant") for key in reports}
            if len(values) != 1:
                problems.append(f"{port} is held constant by one method alone")
            constants.append(port)
            continue
        group = next((name for name, patterns in groups
                      if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)), "other")
        members.setdefault((group, direction), []).append(port)

    if problems:
        for problem in problems:
            print(f"views compare: {problem}")
        sys.exit(1)

    bounds = {"input": args.input_bound, "output": args.output_bound}
    print("One copy of the block on its timing model and chip SDC against flat timing, bound "
          f"{args.input_bound:g} ps on inputs and {args.output_bound:g} ps on outputs")
    print()
    print("Differences are model minus flat of each port's required setup or hold time (inputs) or of")
    print("its late or early arrival after the clock (outputs), from the worst slack through the port.")
    print("A positive setup or hold time, a positive late arrival and a negative early arrival are")
    print("pessimistic in the model. Ports of no port budget (other) are listed and never fail.")
    print()
    rule = "  ".join(["=" * 18, "======", "======", "=" * 14, "=====", "=" * 10, "=" * 10, "=" * 16])
    print(rule)
    print(f"{'ports':<20}{'corner':<8}{'side':<8}{'':<16}{'count':<7}{'flat':<12}{'model':<12}difference")
    print(f"{'':<20}{'':<8}{'':<8}{'':<16}{'':<7}{'worst slack':<12}{'worst slack':<12}least to most")
    print(rule)
    failures = set()
    untimed = []
    for (group, direction), names in sorted(members.items(), key=lambda item: (item[0][1], item[0][0])):
        label = f"{group} ({direction[:-3] if direction == 'output' else direction[:2]})"
        for corner in CORNERS:
            model, flat = reports["model", corner], reports["flat", corner]
            for side, quantity, sign in SIDES[direction]:
                pairs = [(name, model[name][1][side], flat[name][1][side]) for name in names]
                timed = [(name, mine, theirs) for name, mine, theirs in pairs if mine is not None and theirs is not None]
                one_sided = [name for name, mine, theirs in pairs if (mine is None) != (theirs is None)]
                for name in one_sided[:3]:
                    failures.add(f"{name} {side} at {corner.upper()}: timed on the "
                                    f"{'model' if model[name][1][side] is not None else 'netlist'} alone")
                if not timed:
                    untimed.append(f"{label} {side} at {corner.upper()}")
                    continue
                differences = [(sign * (mine - theirs), name) for name, mine, theirs in timed]
                least, most = min(differences), max(differences)
                worst_model = min(mine for name, mine, theirs in timed)
                worst_flat = min(theirs for name, mine, theirs in timed)
                print(f"{label:<20}{corner.upper():<8}{side:<8}{quantity:<16}{len(timed):<7}{worst_flat:<12.1f}"
                      f"{worst_model:<12.1f}{least[0]:+.1f} to {most[0]:+.1f}")
                for difference, name in (least, most):
                    if abs(difference) > bounds[direction] and group != "other":
                        failures.add(f"{name} {quantity} at {corner.upper()}: model minus flat "
                                     f"{difference:+.1f} ps, bound {bounds[direction]:g}")
    print(rule)
    print()
    print("Clock insertion: the chip SDC's latency against the mean register insertion that make views")
    print(f"measured flat, bound {args.insertion_bound:g} ps")
    print()
    for corner in CORNERS:
        for clock in CLOCKS:
            latency, flat = insertion_reports[corner][clock], measured[corner][clock]
            shown = "none" if latency is None else f"{latency:.1f} ps"
            print(f"  {clock:<10}{corner.upper():<4}chip SDC {shown:<10} flat {flat:.1f} ps")
            if latency is None:
                failures.add(f"{clock} insertion at {corner.upper()}: the chip SDC gives no latency, flat {flat:.1f} ps")
            elif abs(latency - flat) > args.insertion_bound:
                failures.add(f"{clock} insertion at {corner.upper()}: chip SDC {latency:.1f} ps, flat {flat:.1f} ps, "
                             f"bound {args.insertion_bound:g}")
    if untimed:
        print()
        print(f"No check reaches: {', '.join(untimed)}.")
    if constants:
        print(f"Held by case analysis: {' '.join(sorted(constants))}.")
    print()
    for failure in sorted(failures):
        print(f"FAIL {failure}")
    print(f"views compare: {len(failures)} failures")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper", help="a top with one copy whose ports carry the block's names")
    make.add_argument("--netlist", required=True)
    make.add_argument("--design", required=True)
    make.add_argument("--out", required=True)
    bad = commands.add_parser("degrade", help="a corner's views written the old way, or a chip SDC without latency")
    bad.add_argument("--views", required=True)
    bad.add_argument("--design", required=True)
    bad.add_argument("--corner", required=True)
    bad.add_argument("--fault", choices=("old", "no-latency"), required=True)
    bad.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="port slacks of the model against flat")
    check.add_argument("--dir", required=True, help="folder of the reports")
    check.add_argument("--limits", required=True, help="the grade's locked limits file")
    check.add_argument("--input-bound", type=float, required=True, help="largest difference on an input, ps")
    check.add_argument("--output-bound", type=float, required=True, help="largest difference on an output, ps")
    check.add_argument("--insertion", nargs=2, required=True, metavar=("SS", "FF"),
                       help="insertion files of make views at SS and FF")
    check.add_argument("--insertion-bound", type=float, default=0.1,
                       help="largest difference of a clock's latency, ps")
    args = parser.parse_args()
    {"wrapper": wrapper, "degrade": degrade, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
