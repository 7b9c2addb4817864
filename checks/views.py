"""Hand-off views of a block: what an integrator reading them would trip over."""

import argparse
import os
import re
import sys

ABOVE_M7 = {"V7", "M8", "V8", "M9", "V9", "Pad"}
CORNERS = ("ss", "tt", "ff")
CLOCKS = ("clk", "mesh_clk")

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

def check_lef(path, design, ports, die):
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
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        pins[name] = (use.group(1) if use else "SIGNAL", re.findall(r"^\s*LAYER\s+(\S+)", pin, re.M))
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
    with the clocks' minimum periods under (clock, "period")."""
    delays = {}
    for name, pin in pins.items():
        for timing in subgroups(pin, "timing"):
            if timing["attributes"].get("timing_type") == "minimum_period" and name in CLOCKS:
                periods = [value for table in subgroups(timing, "rise_constraint") for value in table_values(table)]
                if periods:
                    delays[(name, "period")] = max(periods)
            if timing["attributes"].get("timing_type") != "rising_edge":
                continue
            values = [value for kind in ("cell_rise", "cell_fall") for table in subgroups(timing, kind)
                      for value in table_values(table)]
            if values:
                key = (timing["attributes"].get("related_pin"), name)
                delays[key] = max(delays.get(key, 0.0), max(values))
    return delays


def check_liberty(path, design, ports):
    name = os.path.basename(path)
    library = parse_liberty(path)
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", default="pfe")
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
    if ports and die:
        pins = step("lef", lambda: check_lef(base + ".lef", design, ports, die), base + ".lef")
        if pins:
            print(f"lef: {pins} pins, die {die[0]} x {die[1]} um, {len(ports)} signal ports in the netlist")
    else:
        step("lef", lambda: None, base + ".lef")

    delays = {}
    for corner in CORNERS:
        path = f"{base}_{corner}.lib"
        delays[corner] = step(os.path.basename(path), lambda: check_liberty(path, design, ports or []), path)
    if delays.get("ss") and delays.get("ff"):
        common = sorted(set(delays["ff"]) & set(delays["ss"]))
        slower = [key for key in common if delays["ff"][key] >= delays["ss"][key]]
        for clock, pin in slower[:5]:
            fail(f"{design}_ff.lib", f"{clock} {pin} {delays['ff'][(clock, pin)]:.1f} ps is not below SS"
                 f" ({delays['ss'][(clock, pin)]:.1f} ps)")
        if len(slower) > 5:
            fail(f"{design}_ff.lib", f"{len(slower)} clock-to-output arcs not below SS in all")
        if not common:
            fail(f"{design}_ff.lib", "no clock-to-output arc to compare with SS")
    for corner, found in delays.items():
        for clock in CLOCKS:
            worst = [delay for (related, pin), delay in (found or {}).items() if related == clock and pin != "period"]
            if worst:
                print(f"{corner}: {len(worst)} outputs on {clock}, clock-to-output up to {max(worst):.1f} ps")

    nets = step(f"{design}.spef", lambda: check_spef(base + ".spef", design), base + ".spef")
    if nets:
        print(f"spef: {nets} nets")
    for suffix in ("_func.sdc", "_shift.sdc"):
        step(design + suffix, lambda: None, base + suffix)
    gds = step(design + ".gds", lambda: open(base + ".gds", "rb").read(4), base + ".gds")
    if gds is not None and gds != b"\x00\x06\x00\x02":
        fail(design + ".gds", "no GDS header")

    for line in failures:
        print(line)
    print(f"views: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
