"""Hand-off views of a block: what an integrator reading them would trip over."""

import argparse
import fnmatch
import os
import re
import sys

ABOVE_M7 = {"V7", "M8", "V8", "M9", "V9", "Pad"}
CORNERS = ("ss", "tt", "ff")
CLOCKS = ("clk", "mesh_clk")
SCAN_INPUTS = ("scan_in", "scan_en")
SCAN_OUTPUTS = ("scan_out",)
INTERNAL = ("get_pins", "get_cells", "get_nets", "get_lib_pins", "all_registers", "-reference_pin")

failures = []


def fail(name, message):
    failures.append(f"FAIL {name}: {message}")


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# netlist and DEF

def netlist_ports(path, design):
    text = read_text(path)
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(design), text, re.S)
    if not header:
        raise ValueError(f"no module {design}")
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$\\\[\]]+)\s*;", re.M)
    for _, msb, lsb, name in declaration.findall(header.group(2)):
        if msb:
            step = 1 if int(lsb) >= int(msb) else -1
            ports += [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]
        else:
            ports.append(name)
    if not ports:
        raise ValueError(f"module {design} declares no port")
    return ports


def def_die(path):
    units = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise ValueError("no UNITS and DIEAREA")


# LEF

def technology_spacing(path):
    """{routing layer: [(width from which it applies, spacing)]} in um, from the technology LEF's
    SPACING and the rows of its SPACINGTABLE."""
    spacing = {}
    text = read_text(path)
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        found = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if not (re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and found):
            continue
        rules = [(0.0, float(found.group(1)))]
        table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.\s]+((?:WIDTH\s+[\d.\s]+)+);", body, re.M)
        if table:
            rows = [row.split()[1:] for row in re.findall(r"WIDTH\s+[\d.\s]+", table.group(1))]
            rules += [(float(row[0]), float(row[-1])) for row in rows]
        spacing[name] = rules
    if not spacing:
        raise ValueError("no routing layer with a SPACING")
    return spacing


def required_spacing(rules, *rects):
    """Spacing between shapes, looked up at the wider of their widths."""
    width = max(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in rects)
    return max(spacing for start, spacing in rules if width >= start - 1e-6)


def layer_rects(text):
    """{layer: [rect]} of the LAYER and RECT lines of a PIN or OBS body."""
    rects = {}
    layer = None
    for line in text.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found and layer:
            rects.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    return rects


def check_openings(signal_pins, obstructions, spacing):
    """Every signal pin shape must keep its layer's spacing to the obstructions of that layer."""
    closed = []
    for name, shapes in signal_pins.items():
        for layer, rects in shapes.items():
            if layer not in spacing:
                fail("lef", f"pin {name} is on {layer}, which has no spacing in the technology LEF")
                continue
            for pin in rects:
                limits = []
                for obstruction in obstructions.get(layer, []):
                    limit = required_spacing(spacing[layer], pin, obstruction)
                    gap = max(obstruction[0] - pin[2], pin[0] - obstruction[2], obstruction[1] - pin[3], pin[1] - obstruction[3])
                    if gap < limit - 1e-4:
                        limits.append(limit)
                if limits:
                    closed.append((name, layer, max(limits)))
                    break
    for name, layer, limit in closed[:5]:
        fail("lef", f"pin {name} has no opening on {layer}: an obstruction lies within {limit} um")
    if len(closed) > 5:
        fail("lef", f"{len(closed)} signal pins have no opening in all")
    return len(closed)


def check_lef(path, design, ports, die, spacing):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (design, design), text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    if abs(width - die[0]) > 1e-3 or abs(height - die[1]) > 1e-3:
        fail("lef", f"die {width} x {height} um differs from the DEF's {die[0]} x {die[1]} um")

    pins = {}
    signal_pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        pins[name] = (use.group(1) if use else "SIGNAL", re.findall(r"^\s*LAYER\s+(\S+)", pin, re.M))
        if pins[name][0] not in ("POWER", "GROUND") and name not in ("VDD", "VSS"):
            signal_pins[name] = layer_rects(pin)
    missing = [port for port in ports if port not in pins]
    for port in missing[:5]:
        fail("lef", f"port {port} has no PIN")
    if len(missing) > 5:
        fail("lef", f"{len(missing)} ports have no PIN in all")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins:
            fail("lef", f"no PIN {supply}")
            continue
        if pins[supply][0] != use:
            fail("lef", f"{supply} is USE {pins[supply][0]}, not {use}")
        layers = set(pins[supply][1])
        if layers != {"M7"}:
            fail("lef", f"{supply} has shapes on {' '.join(sorted(layers)) or 'no layer'}, not on M7 alone")

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = set(re.findall(r"^\s*LAYER\s+(\S+)", obstruction.group(1), re.M)) if obstruction else set()
    closed = check_openings(signal_pins, layer_rects(obstruction.group(1)) if obstruction else {}, spacing)
    print(f"lef: {len(signal_pins) - closed} of {len(signal_pins)} signal pins opened on their layer")
    unblocked = [f"M{level}" for level in range(1, 8) if f"M{level}" not in blocked]
    if unblocked:
        fail("lef", f"no obstruction on {' '.join(unblocked)}")
    high = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)", body, re.M)) & ABOVE_M7)
    if high:
        fail("lef", f"shapes above M7, on {' '.join(high)}")
    return len(pins)


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+)', re.S)


def liberty_tokens(text):
    tokens = [match.group(1) for match in TOKEN.finditer(text) if match.group(1)]
    if sum(len(match.group(0)) for match in TOKEN.finditer(text)) != len(text):
        raise ValueError("text the tokenizer does not take")
    return tokens


def parse_group(tokens, at):
    """Group body from the token after '{' to its '}': attributes and subgroups."""
    group = {"attributes": {}, "groups": []}
    while True:
        if at >= len(tokens):
            raise ValueError("a group is not closed")
        if tokens[at] == "}":
            break
        name = tokens[at]
        if tokens[at + 1] == ":":
            end = tokens.index(";", at)
            group["attributes"][name] = " ".join(tokens[at + 2:end]).strip('"')
            at = end + 1
        elif tokens[at + 1] == "(":
            end = tokens.index(")", at)
            arguments = [token.strip('"') for token in tokens[at + 2:end] if token != ","]
            at = end + 1
            if tokens[at] == "{":
                child, at = parse_group(tokens, at + 1)
                child.update(kind=name, arguments=arguments)
                group["groups"].append(child)
            else:
                group["attributes"].setdefault(name, arguments)
                at += tokens[at] == ";"
        else:
            raise ValueError(f"unexpected '{name}' at token {at}")
    return group, at + 1


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path))
    if tokens[:2] != ["library", "("]:
        raise ValueError("no library group")
    start = tokens.index("{") + 1
    library, end = parse_group(tokens, start)
    if end != len(tokens):
        raise ValueError("text after the library group")
    library["arguments"] = [token.strip('"') for token in tokens[2:start - 2] if token != ","]
    return library


def subgroups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def table_values(group):
    values = group["attributes"].get("values", [])
    return [float(number) for row in values for number in row.split(",") if number.strip()]


def liberty_pins(cell):
    pins = {pin["arguments"][0]: pin for pin in subgroups(cell, "pin")}
    for bus in subgroups(cell, "bus"):
        pins.update({pin["arguments"][0]: pin for pin in subgroups(bus, "pin")})
    return pins


def clock_to_output(pins):
    """{(clock, output pin): largest clock-to-output delay (ps) over its rising_edge tables},
    with the clocks' minimum periods under (clock, "period") and the least and greatest value of
    their clock-tree groups at zero clock slew under (clock, "tree")."""
    delays = {}
    for name, pin in pins.items():
        for timing in subgroups(pin, "timing"):
            if timing["attributes"].get("timing_type") == "minimum_period" and name in CLOCKS:
                periods = [value for table in subgroups(timing, "rise_constraint") for value in table_values(table)]
                if periods:
                    delays[(name, "period")] = max(periods)
            if timing["attributes"].get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path"):
                firsts = [table_values(table)[0] for kind in ("cell_rise", "cell_fall")
                          for table in subgroups(timing, kind) if table_values(table)]
                low, high = delays.get((name, "tree"), (min(firsts, default=0.0), max(firsts, default=0.0)))
                delays[(name, "tree")] = (min([low, *firsts]), max([high, *firsts]))
            if timing["attributes"].get("timing_type") != "rising_edge":
                continue
            values = [value for kind in ("cell_rise", "cell_fall") for table in subgroups(timing, kind)
                      for value in table_values(table)]
            if values:
                key = (timing["attributes"].get("related_pin"), name)
                delays[key] = max(delays.get(key, 0.0), max(values))
    return delays


def check_scan_arcs(name, pins, ports):
    """Shift model: every scan input has a setup and a hold arc, every scan output a clock-to-output arc."""
    scan = [port for port in ports if port.split("[")[0] in SCAN_INPUTS + SCAN_OUTPUTS]
    for kind in SCAN_INPUTS + SCAN_OUTPUTS:
        if not any(port.split("[")[0] == kind for port in scan):
            fail(name, f"the netlist has no port {kind}")
    for port in scan:
        types = {timing["attributes"].get("timing_type") for timing in subgroups(pins.get(port, {"groups": []}), "timing")}
        if port.split("[")[0] in SCAN_INPUTS:
            if not any(kind.startswith("setup") for kind in types) or not any(kind.startswith("hold") for kind in types):
                fail(name, f"{port} has no setup or hold arc")
        elif not types & {"rising_edge", "falling_edge"}:
            fail(name, f"{port} has no clock-to-output arc")


def check_liberty(path, design, ports, library_name, scan=False):
    name = os.path.basename(path)
    library = parse_liberty(path)
    if library["arguments"] != [library_name]:
        fail(name, f"library {' '.join(library['arguments'])}, not {library_name}")
    if library["attributes"].get("time_unit") != "1ps":
        fail(name, f"time unit {library['attributes'].get('time_unit')}, not 1ps")
    cells = [cell for cell in subgroups(library, "cell") if cell["arguments"] == [design]]
    if not cells:
        fail(name, f"no cell {design}")
        return {}
    pins = liberty_pins(cells[0])
    missing = [port for port in ports if port not in pins]
    for port in missing[:5]:
        fail(name, f"port {port} missing")
    if len(missing) > 5:
        fail(name, f"{len(missing)} ports missing in all")

    kinds = {}
    for pin in pins.values():
        for timing in subgroups(pin, "timing"):
            key = (timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"))
            kinds[key] = kinds.get(key, 0) + 1
    for clock in CLOCKS:
        if clock not in pins or pins[clock]["attributes"].get("clock") != "true":
            fail(name, f"{clock} is no clock pin")
        for kind in ("setup_rising", "hold_rising", "rising_edge"):
            if not kinds.get((clock, kind)):
                fail(name, f"no {kind} arc on {clock}")
    if scan:
        check_scan_arcs(name, pins, ports)
    return clock_to_output(pins)


# SPEF

def check_spef(path, design):
    name = os.path.basename(path)
    spef_design = None
    nets = 0
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                spef_design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    if spef_design != design:
        fail(name, f"design {spef_design}, not {design}")
    if nets == 0:
        fail(name, "no *D_NET")
    return nets


# SDC for the chip

def check_chip_sdc(path, ports, corner):
    """Clocks and port delays on the block's ports alone, the clock insertion of every corner, and
    the latency of its own corner."""
    name = os.path.basename(path)
    text = read_text(path)
    figures = {}
    for clock, table_corner, mean, low, high in re.findall(
            r"^#\s+(\w+)\s+(ss|tt|ff)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+\d+\s*$", text, re.M):
        figures[(clock, table_corner)] = (float(mean), float(low), float(high))
    for clock in CLOCKS:
        for table_corner in CORNERS:
            if (clock, table_corner) not in figures:
                fail(name, f"no insertion delay of {clock} at {table_corner.upper()}")
                continue
            mean, low, high = figures[(clock, table_corner)]
            if not low <= mean <= high or mean <= 0:
                fail(name, f"insertion of {clock} at {table_corner.upper()}: mean {mean} ps outside {low} to {high} ps")
        if (clock, "ss") in figures and (clock, "ff") in figures and figures[(clock, "ff")][0] >= figures[(clock, "ss")][0]:
            fail(name, f"insertion of {clock} at FF is not below SS")

    commands = re.sub(r"\\\n", " ", "\n".join(line.split("#", 1)[0] for line in text.splitlines()))
    for word in INTERNAL:
        if re.search(r"(?<![\w-])%s\b" % re.escape(word), commands):
            fail(name, f"names {word}")
    patterns = []
    for group in re.findall(r"get_ports\s+(\{[^}]*\}|[^\s\]]+)", commands):
        patterns += group.strip("{}").split()
    names = set(ports)
    unknown = sorted({pattern for pattern in set(patterns) if pattern not in names
                      and not any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for port in ports)})
    for pattern in unknown[:5]:
        fail(name, f"get_ports {pattern} matches no port of the block")
    latencies = {}
    for clock in CLOCKS:
        if not re.search(r"create_clock\b[^\n]*-name\s+%s\b[^\n]*get_ports\s+\{?%s\}?\]" % (clock, clock), commands):
            fail(name, f"no clock {clock} on its port")
        latency = re.search(r"set_clock_latency\s+([\d.]+)\s+\[get_clocks\s+\{?%s\}?\]" % clock, commands)
        if not latency:
            fail(name, f"no latency on {clock}")
        else:
            latencies[clock] = float(latency.group(1))
            if (clock, corner) in figures and abs(latencies[clock] - figures[(clock, corner)][0]) > 0.05:
                fail(name, f"latency of {clock} {latencies[clock]:.1f} ps is not its mean insertion at {corner.upper()}")
        # The models were written without a driver on the clock ports, and OpenSTA would look their
        # clock-tree groups up at its slew.
        if re.search(r"set_driving_cell\b[^\n]*get_ports\s+\{?%s\}?\]" % clock, commands):
            fail(name, f"driving cell on the clock port {clock}")
    for command in ("set_input_delay", "set_output_delay"):
        if command not in commands:
            fail(name, f"no {command}")
    return len(patterns), latencies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", default="pfe")
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    design = arguments.design
    base = os.path.join(arguments.views, design)

    def step(name, action, *inputs):
        for path in inputs:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                fail(name, f"{os.path.basename(path)} missing or empty" if name == "def" else "missing or empty")
                return None
        try:
            return action()
        except (ValueError, IndexError, KeyError, OSError) as error:
            fail(name, f"cannot be read: {error}")
            return None

    ports = step(f"{design}.v", lambda: netlist_ports(base + ".v", design), base + ".v")
    die = step("def", lambda: def_die(arguments.def_file), arguments.def_file)
    spacing = step("tech lef", lambda: technology_spacing(arguments.tech_lef), arguments.tech_lef)
    if ports and die and spacing:
        pins = step("lef", lambda: check_lef(base + ".lef", design, ports, die, spacing), base + ".lef")
        if pins:
            print(f"lef: {pins} pins, die {die[0]} x {die[1]} um, {len(ports)} signal ports in the netlist")
    else:
        step("lef", lambda: None, base + ".lef")

    models = {}
    for mode in ("", "_shift"):
        delays = {}
        for corner in CORNERS:
            model = f"{design}{mode}_{corner}"
            path = f"{base}{mode}_{corner}.lib"
            delays[corner] = step(model + ".lib", lambda: check_liberty(path, design, ports or [], model, bool(mode)), path)
        fast = f"{design}{mode}_ff.lib"
        if delays.get("ss") and delays.get("ff"):
            common = sorted(set(delays["ff"]) & set(delays["ss"]))
            slower = [key for key in common if delays["ff"][key] >= delays["ss"][key]]
            for clock, pin in slower[:5]:
                fail(fast, f"{clock} {pin} {delays['ff'][(clock, pin)]:.1f} ps is not below SS"
                     f" ({delays['ss'][(clock, pin)]:.1f} ps)")
            if len(slower) > 5:
                fail(fast, f"{len(slower)} clock-to-output arcs not below SS in all")
            if not common:
                fail(fast, "no clock-to-output arc to compare with SS")
        models[mode] = delays
        for corner, found in delays.items():
            for clock in CLOCKS:
                worst = [delay for (related, pin), delay in (found or {}).items()
                         if related == clock and pin not in ("period", "tree")]
                if worst:
                    print(f"{design}{mode}_{corner}: {len(worst)} outputs on {clock}, clock-to-output up to {max(worst):.1f} ps")

    nets = step(f"{design}.spef", lambda: check_spef(base + ".spef", design), base + ".spef")
    if nets:
        print(f"spef: {nets} nets")
    for suffix in ("_func.sdc", "_shift.sdc"):
        step(design + suffix, lambda: None, base + suffix)
    for mode in ("", "_shift"):
        for corner in CORNERS:
            suffix = f"_chip{mode}_{corner}.sdc"
            path = base + suffix
            found = step(design + suffix, lambda: check_chip_sdc(path, ports or [], corner), path)
            if not found:
                continue
            patterns, latencies = found
            print(f"{design}{suffix}: {patterns} port patterns checked")
            # Under ideal clocks OpenSTA subtracts the models' clock-tree groups where the chip SDC
            # adds its latency, so the two must hold the same insertion.
            model = models.get(mode, {}).get(corner)
            if model is None:
                continue
            for clock, latency in latencies.items():
                if (clock, "tree") not in model:
                    fail(f"{design}{mode}_{corner}.lib", f"no clock-tree group on {clock}")
                    continue
                low, high = model[(clock, "tree")]
                if abs(low - latency) > 0.06 or abs(high - latency) > 0.06:
                    fail(f"{design}{mode}_{corner}.lib", f"clock-tree groups of {clock} from {low:.1f} to {high:.1f} ps "
                         f"at zero slew, not the latency {latency:.1f} ps of {design}{suffix}")
    gds = step(design + ".gds", lambda: open(base + ".gds", "rb").read(4), base + ".gds")
    if gds is not None and gds != b"\x00\x06\x00\x02":
        fail(design + ".gds", "no GDS header")

    for line in failures:
        print(line)
    print(f"views: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
