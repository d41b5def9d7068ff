"""usage: openroad -python -exit -no_init eco/derive.py DATABASE PLAN REPORT SPARES --x1-max-load-ff FF --split-bit N

Derives the saturating stall counter from the netlist of DATABASE and maps it onto free spare cells. PLAN lists the
edits for eco/apply.tcl, REPORT the gates, spares, distances and load estimates, SPARES the used spare cells.
"""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

import odb

COUNTER = re.compile(r"u_config\.stall_count\[(\d+)\]_reg")
SEEN = "u_config.stall_seen_reg"
SPARE = re.compile(r"spare_(c\d+r\d+)_(\w+)")
WIDTH = 32

# estimate of a signal wire's capacitance, the platform's set_wire_rc -signal value (fF/um), and a detour factor
WIRE_FF_PER_UM = 0.173
DETOUR = 1.25

# each function onto the spare masters that can take it; LOW leaves the pin on its cluster's tie net. A pin pair
# given one net (AOI21 as a NOR) costs nothing in the logic, and a substitute is taken only when it lies closer
# by more than the penalty.
MAPPINGS = {
    "nor": [("NOR2x1", {"A": "x", "B": "y"}, 0.0), ("AOI21x1", {"A1": "x", "A2": "x", "B": "y"}, 4.0)],
    "nand": [("NAND2x1", {"A": "x", "B": "y"}, 0.0), ("OAI21x1", {"A1": "x", "A2": "LOW", "B": "y"}, 4.0),
             ("AOI21x1", {"A1": "x", "A2": "y", "B": "LOW"}, 4.0)],
    "inv": [("INVx1", {"A": "x"}, 0.0), ("NAND2x1", {"A": "x", "B": "x"}, 4.0),
            ("NOR2x1", {"A": "x", "B": "x"}, 4.0)],
    "oai": [("OAI21x1", {"A1": "x", "A2": "y", "B": "z"}, 0.0)],
}
EXPECTED = {
    "nor": lambda v: ~(v["x"] | v["y"]),
    "nand": lambda v: ~(v["x"] & v["y"]),
    "inv": lambda v: ~v["x"],
    "oai": lambda v: ~((v["x"] | v["y"]) & v["z"]),
}
X1 = re.compile(r"x1_ASAP7")


class Liberty:
    """functions and input capacitances of the kit's cells at SS"""

    def __init__(self, platform, vts):
        self.functions = {}
        self.caps = {}
        names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
        files = []
        for vt in vts:
            files += glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{names[vt]}_SS_nldm_*.lib*")
        if not files:
            raise FileNotFoundError(f"no SS Liberty under {platform}/lib/NLDM")
        for path in sorted(files):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as file:
                self.read(file.read())

    def read(self, text):
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)\"?\s*\)", block)[1]
            functions = {}
            caps = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                body = block[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                if direction is None:
                    continue
                if direction[1] == "input":
                    cap = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", body)
                    if cap:
                        caps[pin[1]] = float(cap[1])
                elif direction[1] == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", body)
                    if function:
                        functions[pin[1]] = function[1]
            self.functions[name] = functions
            self.caps[name] = caps

    def evaluate(self, cell, output, values, mask):
        expression = self.functions[cell][output]
        python = re.sub(r"[A-Za-z_]\w*", lambda m: f"values[{m[0]!r}]", expression)
        python = python.replace("!", "~").replace("*", "&").replace("+", "|")
        return eval(python, {"values": values}) & mask


def centre(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def output_iterm(inst):
    terms = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(terms) != 1:
        raise ValueError(f"{inst.getName()} has {len(terms)} signal outputs")
    return terms[0]


def is_sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or master.isSequential() or "DFF" in master.getName() or "ICG" in master.getName()


class Netlist:
    def __init__(self, block, liberty):
        self.block = block
        self.liberty = liberty

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def cone(self, nets):
        """combinational cells behind nets, back to register outputs and ports"""
        seen = set()
        cells = {}
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            driver = self.driver(net)
            if driver is None or is_sequential(driver.getInst()):
                continue
            inst = driver.getInst()
            cells[inst.getName()] = inst
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    stack.append(iterm.getNet())
        return cells

    def support(self, net, leaves, limit=24):
        """leaf nets behind net, or None where the cone reaches anything else"""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            name = current.getName()
            if name in seen:
                continue
            seen.add(name)
            if name in leaves:
                found.add(name)
                continue
            driver = self.driver(current)
            if driver is None or is_sequential(driver.getInst()) or len(seen) > 400:
                return None
            for iterm in driver.getInst().getITerms():
                if iterm.isInputSignal():
                    if iterm.getNet() is None:
                        return None
                    stack.append(iterm.getNet())
        return found if len(found) <= limit else None

    def truth_table(self, net, order, memo=None):
        """the net's function over the leaves in order, as a bit vector of all their values"""
        size = 1 << len(order)
        mask = (1 << size) - 1
        if memo is None:
            memo = {}
            for index, name in enumerate(order):
                pattern = 0
                block = 1 << index
                for start in range(0, size, 2 * block):
                    pattern |= ((1 << block) - 1) << (start + block)
                memo[name] = pattern
        name = net.getName()
        if name in memo:
            return memo[name]
        driver = self.driver(net)
        inst = driver.getInst()
        values = {}
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                values[iterm.getMTerm().getName()] = self.truth_table(iterm.getNet(), order, memo)
        memo[name] = self.liberty.evaluate(inst.getMaster().getName(), driver.getMTerm().getName(), values, mask)
        return memo[name]


def and_table(order, members, invert):
    size = 1 << len(order)
    mask = (1 << size) - 1
    table = 0
    for row in range(size):
        if all((row >> order.index(name)) & 1 == 0 for name in members):
            table |= 1 << row
    # leaves are the registers' QN, so a counter bit is one where its leaf reads zero
    return (~table & mask) if invert else table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("plan")
    parser.add_argument("report")
    parser.add_argument("spares")
    parser.add_argument("--x1-max-load-ff", type=float, required=True)
    parser.add_argument("--split-bit", type=int, required=True)
    args = parser.parse_args()
    for name in ("PLATFORM_DIR", "SYNTH_VT"):
        if name not in os.environ:
            raise KeyError(f"{name} is not set")
    if not os.path.isfile(args.database):
        raise FileNotFoundError(f"no database {args.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    liberty = Liberty(os.environ["PLATFORM_DIR"], os.environ["SYNTH_VT"].split())
    netlist = Netlist(block, liberty)
    report = []

    def note(line):
        report.append(line)
        print(line)

    # counter registers, their inverted outputs and the registered stall
    bits = {}
    for inst in block.getInsts():
        match = COUNTER.fullmatch(inst.getName().replace("\\", ""))
        if match:
            bits[int(match[1])] = inst
    if sorted(bits) != list(range(WIDTH)):
        raise ValueError(f"found counter bits {sorted(bits)}, expected 0 .. {WIDTH - 1}")
    seen = next((inst for inst in block.getInsts() if inst.getName().replace("\\", "") == SEEN), None)
    if seen is None:
        raise ValueError(f"no register {SEEN}")
    leaf = {}
    for index, inst in sorted(bits.items()):
        term = output_iterm(inst)
        if term.getMTerm().getName() != "QN":
            raise ValueError(f"{inst.getName()} drives from {term.getMTerm().getName()}, expected QN")
        leaf[index] = term.getNet()
    seen_term = output_iterm(seen)
    if seen_term.getMTerm().getName() != "QN":
        raise ValueError(f"{SEEN} drives from {seen_term.getMTerm().getName()}, expected QN")
    seen_net = seen_term.getNet()
    note(f"counter: {WIDTH} registers u_config.stall_count[*]_reg, outputs QN; stall enable "
         f"{SEEN}/QN on net {seen_net.getName()}")

    # the increment logic: every cell behind the counter's D pins
    d_nets = []
    for inst in bits.values():
        d_nets.append(inst.findITerm("D").getNet())
    cone = netlist.cone(d_nets)
    note(f"next-state logic: {len(cone)} cells behind the counter's D pins")

    # the carry chain: nets of OR cells over the stall enable and counter outputs, each the inverted carry into
    # the bits above it. Its trunk is the enable and the outputs of the OR cells that feed further OR cells.
    leaf_names = {net.getName() for net in leaf.values()} | {seen_net.getName()}

    def is_or(inst):
        master = inst.getMaster().getName()
        if inst.getName() not in cone or master not in liberty.functions:
            return False
        inputs = [iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isInputSignal()]
        outputs = list(liberty.functions[master])
        if len(outputs) != 1 or len(inputs) < 2:
            return False
        size = 1 << len(inputs)
        mask = (1 << size) - 1
        values = {}
        for index, name in enumerate(inputs):
            values[name] = sum(1 << row for row in range(size) if (row >> index) & 1)
        return liberty.evaluate(master, outputs[0], values, mask) == mask & ~1

    carries = {seen_net.getName(): seen_net}
    growing = True
    while growing:
        growing = False
        for inst in cone.values():
            out = output_iterm(inst).getNet()
            if out.getName() in carries or not is_or(inst):
                continue
            nets = [iterm.getNet().getName() for iterm in inst.getITerms() if iterm.isInputSignal()]
            if all(name in carries or name in leaf_names for name in nets) and any(name in carries for name in nets):
                carries[out.getName()] = out
                growing = True
    chain = set()
    for name, net in carries.items():
        driver = netlist.driver(net)
        if driver is None or driver.getInst().getName() not in cone:
            continue
        for iterm in net.getITerms():
            if iterm.isInputSignal() and is_or(iterm.getInst()) and \
                    output_iterm(iterm.getInst()).getNet().getName() in carries:
                chain.add(driver.getInst().getName())
    trunk = [seen_net] + [net for name, net in carries.items()
                          if netlist.driver(net) is not None and netlist.driver(net).getInst().getName() in chain]
    taps = {}
    for net in trunk:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getName() in cone and inst.getName() not in chain:
                taps.setdefault(net.getName(), []).append(iterm)
    if not taps:
        raise ValueError("no carry net of the counter has a load outside the chain")
    note(f"carry chain: {len(carries)} inverted-carry nets from the stall enable, {len(chain)} chain cells, "
         f"{len(taps)} trunk nets with {sum(len(v) for v in taps.values())} loads outside the chain")
    for name, iterms in taps.items():
        note(f"trunk {name}: " + " ".join(f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in iterms))

    # existing nets that already give an AND of counter bits, proved by their truth tables over all their leaves
    reused = []
    visited = set()
    frontier = list(leaf.values()) + [seen_net]
    for depth in range(4):
        following = []
        for net in frontier:
            for iterm in net.getITerms():
                if not iterm.isInputSignal() or is_sequential(iterm.getInst()):
                    continue
                for term in iterm.getInst().getITerms():
                    if term.isOutputSignal() and term.getNet() is not None and term.getNet().getName() not in visited:
                        visited.add(term.getNet().getName())
                        following.append(term.getNet())
        for net in following:
            support = netlist.support(net, leaf_names, limit=20)
            if not support:
                continue
            order = sorted(support)
            table = netlist.truth_table(net, order)
            if seen_net.getName() in support or len(support) < 2:
                continue
            for invert in (False, True):
                if table == and_table(order, support, invert):
                    reused.append((net, frozenset(support), invert))
        frontier = following
    note(f"reuse: {len(visited)} nets within four cells of the counter outputs searched, "
         f"{len(reused)} give an AND of two or more counter bits without the stall")

    # free spares: every input on the cluster's tie net, no output net
    free = []
    for inst in block.getInsts():
        match = SPARE.fullmatch(inst.getName())
        if match is None or inst.getMaster().getName().startswith("TIE"):
            continue
        tie = f"spare_{match[1]}_low"
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if all(iterm.getNet() is not None and iterm.getNet().getName() == tie for iterm in inputs) \
                and output_iterm(inst).getNet() is None:
            box = inst.getBBox()
            free.append((inst, match[1], ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)))
    note(f"spares: {len(free)} free")

    def kind(inst):
        return re.sub(r"_ASAP7_75t_\w+$", "", inst.getMaster().getName())

    def take(function, target):
        best = None
        for index, (inst, cluster, place) in enumerate(free):
            for master, pins, penalty in MAPPINGS[function]:
                if kind(inst) != master:
                    continue
                cost = distance(place, target) / dbu + penalty
                if best is None or cost < best[0]:
                    best = (cost, index, pins)
        if best is None:
            raise ValueError(f"no free spare can take a {function}")
        inst, cluster, place = free.pop(best[1])
        return inst, cluster, place, best[2]

    # the gates: pairs of the nearest terms, a NOR of inverted terms and a NAND of true ones, level by level
    gates = []
    terms = []
    covered = set()
    for net, support, invert in sorted(reused, key=lambda item: -len(item[1])):
        if support & covered:
            continue
        covered |= support
        driver = netlist.driver(net)
        indices = {index for index, leaf_net in leaf.items() if leaf_net.getName() in support}
        terms.append({"net": net.getName(), "place": centre(driver), "inverted": invert, "bits": len(support),
                      "low": max(indices) < args.split_bit})
    for index, net in leaf.items():
        if net.getName() not in covered:
            terms.append({"net": net.getName(), "place": centre(output_iterm(bits[index])), "inverted": True,
                          "bits": 1, "low": index < args.split_bit})

    def place(function, inputs, target):
        inst, cluster, spot, pins = take(function, target)
        name = f"eco1_{inst.getName()}"
        gates.append({"function": function, "inst": inst, "cluster": cluster, "pins": pins, "inputs": inputs,
                      "output": name, "target": target, "place": spot})
        return name, spot

    def combine(first, second):
        function = "nor" if first["inverted"] else "nand"
        name, spot = place(function, {"x": first["net"], "y": second["net"]},
                           mean([first["place"], second["place"]]))
        return {"net": name, "place": spot, "inverted": not first["inverted"], "bits": first["bits"] + second["bits"],
                "low": first["low"]}

    def invert(term):
        name, spot = place("inv", {"x": term["net"]}, term["place"])
        return {"net": name, "place": spot, "inverted": not term["inverted"], "bits": term["bits"], "low": term["low"]}

    # one AND tree for the bits below the split and one above; in each, terms out of step with the rest go
    # through an inverter, and an odd one waits for the next level
    def reduce(terms):
        while len(terms) > 1:
            inverted = [t for t in terms if t["inverted"]]
            upright = [t for t in terms if not t["inverted"]]
            if inverted and upright:
                few, many = (inverted, upright) if len(inverted) < len(upright) else (upright, inverted)
                terms = many + [invert(t) for t in few]
            left = list(terms)
            following = []
            while len(left) > 1:
                first, second = min(((a, b) for i, a in enumerate(left) for b in left[i + 1:]),
                                    key=lambda pair: distance(pair[0]["place"], pair[1]["place"]))
                left.remove(first)
                left.remove(second)
                following.append(combine(first, second))
            terms = following + left
        return terms[0] if terms[0]["inverted"] else invert(terms[0])

    halves = [reduce([t for t in terms if t["low"]]), reduce([t for t in terms if not t["low"]])]
    if sum(t["bits"] for t in halves) != WIDTH:
        raise ValueError(f"the AND trees cover {sum(t['bits'] for t in halves)} bits, expected {WIDTH}")

    # the split: the carry net into the bits above it, which the upper bits then take from a net of their own
    split = None
    for name in taps:
        net = carries[name]
        support = netlist.support(net, leaf_names)
        wanted = {seen_net.getName()} | {leaf[index].getName() for index in range(args.split_bit)}
        if support == wanted:
            order = sorted(support)
            table = netlist.truth_table(net, order)
            if table == ((1 << (1 << len(order))) - 1) & ~1:
                split = net
                proved = len(order)
    if split is None:
        raise ValueError(f"no carry net gives the inverted carry into bit {args.split_bit}")
    upper_loads = [iterm for iterm in split.getITerms() if iterm.isInputSignal()]
    enable_loads = [iterm for iterm in seen_net.getITerms()
                    if iterm.isInputSignal() and iterm.getInst().getName() in cone]
    note(f"split: {split.getName()} is the inverted carry into bit {args.split_bit}, "
         f"proved over its {proved} leaves; its {len(upper_loads)} loads take the upper bits' carry")

    # stall in true polarity, then the enable qualified by all ones for the chain below the split:
    # en_n = !(stall & !(all ones)) = OAI21(!low, !high, stall)
    enable_places = [centre(iterm) for iterm in enable_loads]
    stall, stall_place = place("inv", {"x": seen_net.getName()}, mean([centre(seen_term)] + enable_places))
    target = mean([t["place"] for t in halves] + enable_places)
    enable, _ = place("oai", {"x": halves[0]["net"], "y": halves[1]["net"], "z": stall}, target)

    # the carry into the upper bits from the trees, so that it waits for no stage of the chain below:
    # !(stall & !(below not all ones | above all ones)) = NAND(stall, NOR(!low, high))
    upper_places = [centre(iterm) for iterm in upper_loads]
    high, _ = place("inv", {"x": halves[1]["net"]}, halves[1]["place"])
    either, either_place = place("nor", {"x": halves[0]["net"], "y": high}, mean([halves[0]["place"]] + upper_places))
    carry, _ = place("nand", {"x": stall, "y": either}, mean([either_place, stall_place] + upper_places))
    moves = [(iterm, enable) for iterm in enable_loads] + [(iterm, carry) for iterm in upper_loads]

    # the load of each new net at SS: input pins plus the half-perimeter of its pins with a detour
    def load_of(net_name):
        pins = []
        cap = 0.0
        for gate in gates:
            for pin, role in gate["pins"].items():
                if role in gate["inputs"] and gate["inputs"][role] == net_name:
                    master = gate["inst"].getMaster().getName()
                    cap += liberty.caps[master][pin]
                    pins.append(gate["place"])
        for iterm, output in moves:
            if output == net_name:
                cap += liberty.caps[iterm.getInst().getMaster().getName()][iterm.getMTerm().getName()]
                pins.append(centre(iterm))
        driver = next(g["place"] for g in gates if g["output"] == net_name)
        pins.append(driver)
        xs = [p[0] for p in pins]
        ys = [p[1] for p in pins]
        wire = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu * DETOUR
        return cap + wire * WIRE_FF_PER_UM, wire

    # an x1 gate over the limit is not mapped
    for gate in gates:
        load, wire = load_of(gate["output"])
        if X1.search(gate["inst"].getMaster().getName()) and load > args.x1_max_load_ff:
            raise ValueError(f"{gate['inst'].getName()} would drive {load:.1f} fF, over {args.x1_max_load_ff:g} fF")
    note(f"enable: {load_of(enable)[0]:.1f} fF on the x1 OAI21 that takes over the enable's loads, "
         f"carry above the split: {load_of(carry)[0]:.1f} fF, within {args.x1_max_load_ff:g} fF")

    # each mapped gate computes its function, proved over all input values
    for gate in gates:
        roles = sorted(set(gate["pins"].values()) - {"LOW"})
        size = 1 << len(roles)
        mask = (1 << size) - 1
        values = {}
        for index, role in enumerate(roles):
            pattern = 0
            for row in range(size):
                if (row >> index) & 1:
                    pattern |= 1 << row
            values[role] = pattern
        values["LOW"] = 0
        pins = {pin: values[role] for pin, role in gate["pins"].items()}
        master = gate["inst"].getMaster()
        got = liberty.evaluate(master.getName(), output_iterm(gate["inst"]).getMTerm().getName(), pins, mask)
        if got != EXPECTED[gate["function"]](values) & mask:
            raise ValueError(f"{gate['inst'].getName()} does not compute its {gate['function']}")
        for pin in master.getMTerms():
            if pin.getSigType() == "SIGNAL" and pin.getIoType() == "INPUT" and pin.getName() not in gate["pins"]:
                raise ValueError(f"{gate['inst'].getName()}/{pin.getName()} has no role")

    # the plan, in the order that eco/apply.tcl takes it
    plan = []
    for gate in gates:
        plan.append(f"net {gate['output']}")
    for gate in gates:
        inst = gate["inst"]
        for pin, role in sorted(gate["pins"].items()):
            if role != "LOW":
                plan.append(f"connect {inst.getName()} {pin} {gate['inputs'][role]}")
        plan.append(f"connect {inst.getName()} {output_iterm(inst).getMTerm().getName()} {gate['output']}")
    for iterm, output in moves:
        plan.append(f"connect {iterm.getInst().getName()} {iterm.getMTerm().getName()} {output}")
    with open(args.plan, "w") as file:
        file.write("\n".join(plan) + "\n")

    # the list of used spares
    with open(args.spares, "w") as file:
        file.write("# generated by eco/derive.py from the final database of release 1.2 (make eco1); do not edit\n")
        for gate in sorted(gates, key=lambda g: g["inst"].getName()):
            file.write(f"{gate['inst'].getName()} {gate['inst'].getMaster().getName()} {gate['function']}\n")

    # gates, clusters, distances and loads
    counts = collections.Counter(gate["function"] for gate in gates)
    note(f"gates: {len(gates)} ({', '.join(f'{function} {count}' for function, count in counts.items())})"
         )
    for gate in gates:
        net_load, wire = load_of(gate["output"])
        inputs = " ".join(f"{pin}={gate['inputs'][role] if role != 'LOW' else 'tie'}"
                          for pin, role in sorted(gate["pins"].items()))
        note(f"gate {gate['inst'].getName()} {gate['function']} {gate['inst'].getMaster().getName()} "
             f"cluster {gate['cluster']} at ({gate['place'][0] / dbu:.2f}, {gate['place'][1] / dbu:.2f}) "
             f"{distance(gate['place'], gate['target']) / dbu:.1f} um from its inputs' centre; "
             f"{inputs} -> {gate['output']}; load {net_load:.1f} fF ({wire:.1f} um)")
    clusters = sorted({g["cluster"] for g in gates})
    note(f"clusters: {len(clusters)} ({' '.join(clusters)})")
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
