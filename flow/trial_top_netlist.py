"""Netlist and constraints of the two-copy trial top, from the block's netlist and SDC views."""

import argparse
import re
import sys
from pathlib import Path


def block_ports(netlist, design):
    """Ports of the block's module in order, as (direction, msb, lsb, name); msb is None for a bit."""
    text = Path(netlist).read_text()
    module = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{netlist} has no module {design}")
    order = [name.strip().lstrip("\\") for name in module.group(1).split(",")]
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                             module.group(2), re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            declared[name.strip()] = (direction, None if msb is None else int(msb),
                                      None if lsb is None else int(lsb))
    missing = [name for name in order if name not in declared]
    if missing:
        raise ValueError(f"{netlist}: ports without a declaration: {' '.join(missing)}")
    return [(*declared[name], name) for name in order]


def block_constraints(sdc):
    """Clocks, uncertainties, derates, case analysis and reset exceptions of the block's resolved SDC."""
    clocks = {}
    uncertainty = []
    derates = []
    cases = []
    resets = set()
    text = Path(sdc).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            match = re.search(r"-name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line)
            if not match:
                raise ValueError(f"{sdc}: create_clock line not understood: {line}")
            name, period, port = match.groups()
            clocks[name] = (float(period), port)
        elif words[0] == "set_clock_uncertainty":
            uncertainty.append(line.strip())
        elif words[0] == "set_timing_derate":
            derates.append(line.strip())
        elif words[0] == "set_case_analysis":
            match = re.match(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", line.strip())
            if not match:
                raise ValueError(f"{sdc}: set_case_analysis line not understood: {line}")
            cases.append(match.groups())
        elif words[0] == "set_false_path" and "-hold" in words:
            resets.update(re.findall(r"\[get_ports \{(\S+)\}\]", line))
    if not clocks:
        raise ValueError(f"{sdc} creates no clock")
    return clocks, uncertainty, derates, cases, sorted(resets)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the block's netlist view")
    parser.add_argument("--sdc", required=True, help="the block's resolved functional SDC")
    parser.add_argument("--design", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--link-in", default="mesh_in")
    parser.add_argument("--link-out", default="mesh_out")
    parser.add_argument("--own-clocks", nargs="*", default=[],
                        help="clock ports that get a top port for each copy, so that one copy's clock can be moved")
    parser.add_argument("--out", required=True, help="folder for the netlist and the constraints")
    args = parser.parse_args()

    ports = block_ports(args.netlist, args.design)
    clocks, uncertainty, derates, cases, resets = block_constraints(args.sdc)
    clock_ports = {port for period, port in clocks.values()}
    names = {name: (direction, msb, lsb) for direction, msb, lsb, name in ports}
    for needed in [args.link_in, args.link_out, *clock_ports]:
        if needed not in names:
            sys.exit(f"trial top: the block has no port {needed}")
    for port in args.own_clocks:
        if port not in clock_ports:
            sys.exit(f"trial top: {port} is no clock port of {args.sdc}")
    shared_clocks = clock_ports - set(args.own_clocks)
    if names[args.link_in][1:] != names[args.link_out][1:]:
        sys.exit(f"trial top: {args.link_in} and {args.link_out} differ in width")

    # top ports and the connections of each copy
    top_ports = []
    connections = {"west": [], "east": []}
    for direction, msb, lsb, name in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if name in shared_clocks:
            top_ports.append((direction, width, name))
        for copy in ("west", "east"):
            if name in shared_clocks:
                net = name
            elif (copy, name) in (("west", args.link_out), ("east", args.link_in)):
                net = "mesh_link"
            elif (copy, name) == ("west", args.link_in):
                net = args.link_in
                top_ports.append((direction, width, net))
            elif (copy, name) == ("east", args.link_out):
                net = args.link_out
                top_ports.append((direction, width, net))
            else:
                net = f"{copy}_{name}"
                top_ports.append((direction, width, net))
            connections[copy].append((name, net))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    link_width = names[args.link_out]
    lines = [f"// generated by flow/trial_top_netlist.py from {args.netlist}",
             f"module {args.top} ({', '.join(name for direction, width, name in top_ports)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in top_ports]
    lines.append(f"  wire [{link_width[1]}:{link_width[2]}] mesh_link;")
    for copy in ("west", "east"):
        pins = ",\n".join(f"    .{name}({net})" for name, net in connections[copy])
        lines.append(f"  {args.design} {copy} (\n{pins}\n  );")
    lines.append("endmodule")
    (out / f"{args.top}.v").write_text("\n".join(lines) + "\n")

    # constraints shared by both timing methods
    sdc = [f"# generated by flow/trial_top_netlist.py from {args.sdc}", ""]
    sdc.append("# clocks")
    sdc.append("# A clock of its own port in each copy stays one clock, so that a source latency on one port")
    sdc.append("# moves that copy's edges and every check between the copies keeps its edges.")
    for name, (period, port) in clocks.items():
        sources = port if port in shared_clocks else f"west_{port} east_{port}"
        sdc.append(f"create_clock -name {name} -period {period:g} [get_ports {{{sources}}}]")
    sdc += uncertainty
    sdc.append("set_propagated_clock [all_clocks]")
    sdc += ["", "# mode of both copies"]
    for value, port in cases:
        sdc.append(f"set_case_analysis {value} [get_ports {{west_{port} east_{port}}}]")
    if resets:
        sdc += ["", "# asynchronous resets, as in the block"]
        reset_ports = " ".join(f"{copy}_{port}" for port in resets for copy in ("west", "east"))
        sdc.append(f"set_false_path -hold -from [get_ports {{{reset_ports}}}]")
    (out / f"{args.top}.sdc").write_text("\n".join(sdc) + "\n")

    # Derates: the flat netlist takes the block's own, and the timing models already hold the
    # block's cell derates, so only the top's wires get them there.
    (out / f"{args.top}_flat_derate.sdc").write_text("\n".join(derates) + "\n")
    net_derates = [re.sub(r"^set_timing_derate ", "set_timing_derate -net_delay ", line)
                   for line in derates if re.fullmatch(r"set_timing_derate -(early|late) \S+", line)]
    if len(net_derates) != 2:
        sys.exit(f"trial top: {args.sdc} has no global early and late derate")
    (out / f"{args.top}_model_derate.sdc").write_text("\n".join(net_derates) + "\n")
    print(f"trial top: {len(top_ports)} ports, {len(ports)} pins on each copy, "
          f"{link_width[1] - link_width[2] + 1} mesh links, clocks {' '.join(sorted(clock_ports))}, "
          f"{len(args.own_clocks)} of them a port for each copy")


if __name__ == "__main__":
    main()
