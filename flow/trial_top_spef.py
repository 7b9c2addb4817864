"""Parasitics of the flat trial top in one SPEF, each copy's nets under its instance name.

The timer keys parasitics by the highest net, so a net that crosses a copy's edge, read in
pieces with read_spef -path, keeps only the top's piece and reaches no cell of the copies.
Here each copy's piece joins the top's piece at the hierarchical pin.
"""

import argparse
import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def read_spef(path):
    """Header, name map and nets {name: {total, conn, cap, res}} with names resolved."""
    header = {}
    names = {}
    nets = {}
    section = "header"
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                name = names.get(words[1], words[1])
                net = nets[name] = {"total": float(words[2]), "conn": [], "cap": [], "res": []}
                section = "conn"
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key[1:].lower()
            elif key == "*END":
                net = None
                section = "between"
            elif section == "header" and key in HEADER_KEYS:
                header[key] = " ".join(words[1:])
            elif section == "map":
                names[key] = words[1]
            elif section == "conn" and key in ("*P", "*I"):
                net["conn"].append((key, resolve(words[1], names), words[2:]))
            elif section == "cap" and len(words) in (3, 4):
                net["cap"].append([resolve(word, names) for word in words[1:-1]] + [words[-1]])
            elif section == "res" and len(words) == 4:
                net["res"].append([resolve(words[1], names), resolve(words[2], names), words[3]])
            elif section in ("conn", "cap", "res") or (section == "header" and key.startswith("*") is False):
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    return header, nets


def resolve(token, names):
    prefix, colon, suffix = token.partition(":")
    return names.get(prefix, prefix) + colon + suffix


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="the block's SPEF")
    parser.add_argument("--top", required=True, help="the top's SPEF, with the copies as instances")
    parser.add_argument("--copies", nargs="+", required=True, help="instance names of the copies")
    parser.add_argument("--design", required=True, help="the top's name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    block_header, block_nets = read_spef(args.block)
    top_header, top_nets = read_spef(args.top)
    for key in HEADER_KEYS:
        if block_header.get(key) != top_header.get(key):
            sys.exit(f"trial spef: {key} differs: {block_header.get(key)} and {top_header.get(key)}")
    divider = top_header["*DIVIDER"]

    # the top net at each copy's pin
    copies = set(args.copies)
    joined = {}
    for name, net in top_nets.items():
        for kind, pin, rest in net["conn"]:
            instance, _, port = pin.partition(":")
            if kind == "*I" and instance in copies:
                joined[(instance, port)] = name

    # Final names: nets of the top as they are, each copy's nets under its instance, and a copy's
    # port net under the top net that it joins. Every source numbers its internal nodes apart, and
    # a copy's port is an internal node of the joined net.
    block_net_names = set(block_nets)
    ports = {}
    for name, net in block_nets.items():
        for kind, pin, rest in net["conn"]:
            if kind == "*P":
                ports[pin] = name
    sources = [("top", None, top_nets)] + [(f"copy{index}", copy, block_nets) for index, copy in enumerate(args.copies)]
    offsets = {"top": 0}
    offsets.update({f"copy{index}": 1000000 * (index + 1) for index in range(len(args.copies))})
    junction = {}

    def final_net(copy, name):
        if copy is None:
            return name
        net = block_nets[name]
        for kind, pin, rest in net["conn"]:
            if kind == "*P":
                if (copy, pin) not in joined:
                    sys.exit(f"trial spef: {copy}/{pin} joins no net of the top")
                return joined[(copy, pin)]
        return f"{copy}{divider}{name}"

    def junction_node(copy, port):
        net = joined[(copy, port)]
        if (copy, port) not in junction:
            junction[(copy, port)] = f"{net}:{9000000 + len(junction)}"
        return junction[(copy, port)]

    def node(source, copy, token):
        name, colon, suffix = token.partition(":")
        if copy is None:
            if colon and name in copies:
                return junction_node(name, suffix)
            if colon and name in top_nets:
                return f"{name}:{int(suffix) + offsets[source]}"
            return token
        if not colon:
            if token not in ports:
                sys.exit(f"trial spef: node {token} of the block is no port")
            return junction_node(copy, token)
        if name in block_net_names and suffix.isdigit():
            return f"{final_net(copy, name)}:{int(suffix) + offsets[source]}"
        return f"{copy}{divider}{token}"

    merged = {}
    for source, copy, nets in sources:
        for name, net in nets.items():
            final = final_net(copy, name)
            target = merged.setdefault(final, {"total": 0.0, "conn": [], "cap": [], "res": []})
            target["total"] += net["total"]
            for kind, pin, rest in net["conn"]:
                if copy is None and kind == "*I" and pin.partition(":")[0] in copies:
                    continue
                if copy is not None and kind == "*P":
                    continue
                target["conn"].append((kind, pin if copy is None else f"{copy}{divider}{pin}", rest))
            for cap in net["cap"]:
                target["cap"].append([node(source, copy, token) for token in cap[:-1]] + [cap[-1]])
            for res in net["res"]:
                target["res"].append([node(source, copy, res[0]), node(source, copy, res[1]), res[2]])

    with open(args.out, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n')
        out.write(f'*DESIGN "{args.design}"\n*DATE ""\n*VENDOR ""\n*PROGRAM "flow/trial_top_spef.py"\n*VERSION ""\n')
        out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        for key in HEADER_KEYS:
            out.write(f"{key} {block_header[key]}\n")
        for name, net in merged.items():
            out.write(f"\n*D_NET {name} {net['total']:g}\n*CONN\n")
            for kind, pin, rest in net["conn"]:
                out.write(" ".join([kind, pin, *rest]) + "\n")
            out.write("*CAP\n")
            for index, cap in enumerate(net["cap"], 1):
                out.write(f"{index} {' '.join(cap)}\n")
            out.write("*RES\n")
            for index, res in enumerate(net["res"], 1):
                out.write(f"{index} {' '.join(res)}\n")
            out.write("*END\n")
    crossing = sum(1 for name in top_nets if any(k == "*I" for k, p, r in top_nets[name]["conn"]))
    print(f"trial spef: {len(merged)} nets, {len(junction)} copy pins joined into {crossing} nets of the top")


if __name__ == "__main__":
    main()
