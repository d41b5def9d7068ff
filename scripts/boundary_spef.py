import argparse
import fnmatch
import re
import sys

# OpenSTA looks a net's parasitics up under the top-level net that it joins, so a block net that ends on a port
# and is read with read_spef -path is never used. This writes those nets again at the top, one network for each
# top net: each copy's part, its port node joined to the top port or to the other parts by a 1 milliohm resistor,
# and the exchange registers' pins on the same junction. The top's own wire is taken as ideal, as in the
# Liberty read-back.

JOIN_OHM = 1e-3
R_SCALE = {"OHM": 1.0, "KOHM": 1e3}
C_SCALE = {"FF": 1.0, "PF": 1e3}
HEADER = ("*SPEF", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def fail(message):
    sys.exit(f"boundary_spef: {message}")


def read_array(path, design):
    """Top ports with their direction, net widths, and per top net bit: the cluster port bits and leaf pins on it."""
    widths = {}
    ports = {}
    joined = {}
    with open(path) as file:
        for line in file:
            declared = re.match(r"\s*(input|output|wire)\s+(?:\[(\d+):0\]\s+)?(\S+);", line)
            if declared:
                kind, top, name = declared.groups()
                widths[name] = int(top) + 1 if top else 0
                if kind != "wire":
                    ports[name] = "I" if kind == "input" else "O"
                continue
            instance = re.match(r"\s*(\S+)\s+(\S+)\s*\((.*)\);\s*$", line)
            if not instance or instance.group(1) == "module":
                continue
            cell, name, connections = instance.groups()
            for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", connections):
                if cell != design:
                    joined.setdefault(net, []).append(("pin", f"{name}:{pin}", cell))
                    continue
                width = widths.get(net)
                if width is None:
                    fail(f"{path}: {name}.{pin} is on {net}, which is not declared")
                for bit in range(width) if width else [None]:
                    suffix = "" if bit is None else f"[{bit}]"
                    joined.setdefault(net + suffix, []).append(("cluster", name, pin + suffix))
    bits = {}
    for name, direction in ports.items():
        for bit in range(widths[name]) if widths[name] else [None]:
            bits[name if bit is None else f"{name}[{bit}]"] = direction
    return bits, joined


def read_block(path):
    """Header lines, the units of resistance (ohm) and capacitance (fF), and every net that ends on a port: its
    port, conn, cap and res lines with names resolved."""
    header = []
    names = {}
    nets = {}
    ohm = None
    femtofarad = None
    net = None
    section = None

    def resolve(token):
        if token.startswith("*"):
            key, _, rest = token.partition(":")
            if key in names:
                return names[key] + (":" + rest if rest else "")
        return token

    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if net is None and key in HEADER:
                header.append(line.rstrip("\n"))
                if key == "*R_UNIT":
                    ohm = float(fields[1]) * R_SCALE[fields[2].upper()]
                if key == "*C_UNIT":
                    femtofarad = float(fields[1]) * C_SCALE[fields[2].upper()]
            elif net is None and section == "names" and re.match(r"^\*\d+$", key):
                names[key] = fields[1]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                net = {"name": resolve(fields[1]), "ports": [], "conn": [], "cap": [], "res": []}
                section = None
            elif net is None:
                section = None
            elif key == "*END":
                if net["ports"]:
                    nets[net["name"]] = net
                net = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key.startswith("*") and section != "*CONN":
                section = None
            elif section == "*CONN":
                if key == "*P":
                    net["ports"].append(resolve(fields[1]))
                elif key == "*I":
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                    net["conn"].append((resolve(fields[1]), fields[2], cell))
            elif section == "*CAP":
                # a coupling capacitor counts to ground on this net's node, as read_spef takes it without
                # -keep_capacitive_coupling
                own = resolve(fields[1])
                if len(fields) == 4 and not own.startswith(net["name"] + ":") and own not in net["ports"] \
                        and own not in [pin for pin, _, _ in net["conn"]]:
                    own = resolve(fields[2])
                net["cap"].append((own, float(fields[-1])))
            elif section == "*RES":
                net["res"].append((resolve(fields[1]), resolve(fields[2]), float(fields[3])))
    if ohm is None or femtofarad is None or not header or not header[0].startswith("*SPEF"):
        fail(f"{path} has no SPEF header with *R_UNIT and *C_UNIT")
    return header, ohm, femtofarad, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the array netlist (scripts/cluster_array.tcl)")
    parser.add_argument("spef", help="the block's extracted SPEF")
    parser.add_argument("out")
    parser.add_argument("--design", default="vc_cluster")
    parser.add_argument("--load", action="append", default=[], metavar="NETS=FF",
                        help="a capacitor at the junction of the top nets that match, in place of set_load on them, "
                        "which would make OpenSTA drop their parasitics")
    args = parser.parse_args()

    ports, joined = read_array(args.netlist, args.design)
    header, ohm, femtofarad, block_nets = read_block(args.spef)
    loads = [(pattern, float(value)) for pattern, value in (load.split("=") for load in args.load)]
    by_port = {}
    for net in block_nets.values():
        if len(net["ports"]) > 1:
            fail(f"block net {net['name']} joins the ports {' '.join(net['ports'])}")
        by_port[net["ports"][0].replace("\\", "")] = net

    lines = [header[0], f'*DESIGN "{args.design}_array"'] + header[1:] + [""]
    written = 0
    parts = 0
    join = JOIN_OHM / ohm
    for top_net, members in joined.items():
        clusters = [(cluster, by_port[port]) for kind, cluster, port in members
                    if kind == "cluster" and port in by_port]
        if not clusters:
            continue

        # pins take the copy's path, and the block's own nodes, its port node too, a number on the top net
        numbers = {}

        def node(cluster, block, name):
            if name != block["ports"][0] and not name.startswith(block["name"] + ":"):
                return f"{cluster}/{name}"
            key = (cluster, name)
            if key not in numbers:
                numbers[key] = len(numbers) + 1
            return f"{top_net}:{numbers[key]}"

        conn = [f"*P {top_net} {ports[top_net]}"] if top_net in ports else []
        caps = []
        resistors = []
        junctions = []
        for cluster, block in clusters:
            parts += 1
            junctions.append(node(cluster, block, block["ports"][0]))
            conn += [f"*I {cluster}/{pin} {direction}" + (f" *D {cell}" if cell else "")
                     for pin, direction, cell in block["conn"]]
            caps += [(node(cluster, block, name), value) for name, value in block["cap"]]
            resistors += [(node(cluster, block, first), node(cluster, block, second), value)
                          for first, second, value in block["res"]]
        hub = top_net if top_net in ports else junctions[0]
        caps += [(hub, value / femtofarad) for pattern, value in loads if fnmatch.fnmatchcase(top_net, pattern)]
        resistors += [(hub, junction, join) for junction in junctions if junction != hub]
        for kind, pin, cell in members:
            if kind == "pin":
                direction = "O" if pin.endswith(":Q") or pin.endswith(":QN") else "I"
                conn.append(f"*I {pin} {direction} *D {cell}")
                resistors.append((hub, pin, join))

        lines.append(f"*D_NET {top_net} {sum(value for _, value in caps):g}")
        lines.append("*CONN")
        lines += conn
        lines.append("*CAP")
        lines += [f"{index} {name} {value:g}" for index, (name, value) in enumerate(caps, 1)]
        lines.append("*RES")
        lines += [f"{index} {first} {second} {value:g}" for index, (first, second, value) in enumerate(resistors, 1)]
        lines.append("*END")
        lines.append("")
        written += 1

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"boundary_spef: {written} top nets from {parts} port nets of the copies, {len(block_nets)} port nets "
          f"in {args.spef}")


if __name__ == "__main__":
    main()
