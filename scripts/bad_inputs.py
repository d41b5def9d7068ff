import argparse
import glob
import os
import re
import shutil
import sys

import scan_shift


def instance_statement(netlist, flop):
    """The span of one flop's instance statement in a netlist written by OpenROAD."""
    name = re.escape("\\" + flop.replace("\\", ""))
    match = re.search(rf"^\s*\w+\s+{name}\s+\(.*?\);", netlist, re.M | re.S)
    if match is None:
        raise ValueError(f"no instance {flop} in the netlist")
    return match


def scan_input(statement):
    match = re.search(r"\.SI\(([^()]*)\)", statement)
    if match is None:
        raise ValueError(f"no SI connection in {statement[:80]!r}")
    return match


def cut_link(netlist, chains):
    """Leave the scan input of the middle flop of chain 3 unconnected."""
    flop = chains[3]["flops"][len(chains[3]["flops"]) // 2]
    statement = instance_statement(netlist, flop)
    text = statement.group(0)
    cut = text.replace(scan_input(text).group(0), ".SI()")
    print(f"bad_inputs: cut the scan input of {flop}")
    return netlist[:statement.start()] + cut + netlist[statement.end():]


def swap_links(netlist, chains):
    """Swap the scan inputs of the flops at the same place in chains 1 and 2, which keeps both lengths."""
    position = len(chains[1]["flops"]) // 3
    flops = [chains[1]["flops"][position], chains[2]["flops"][position]]
    statements = [instance_statement(netlist, flop) for flop in flops]
    nets = [scan_input(statement.group(0)).group(1) for statement in statements]
    edits = []
    for statement, net in zip(statements, reversed(nets)):
        text = statement.group(0)
        edits.append((statement.start(), statement.end(), text.replace(scan_input(text).group(0), f".SI({net})")))
    for start, end, text in sorted(edits, reverse=True):
        netlist = netlist[:start] + text + netlist[end:]
    print(f"bad_inputs: swapped the scan inputs of {flops[0]} and {flops[1]}")
    return netlist


def netlist_fault(kind, source, chains_file, target):
    chains = scan_shift.read_chains(chains_file)
    with open(source) as netlist_file:
        netlist = netlist_file.read()
    netlist = cut_link(netlist, chains) if kind == "cut-link" else swap_links(netlist, chains)
    with open(target, "w") as netlist_file:
        netlist_file.write(netlist)


def reset_removed(source, target):
    """Copy the RTL with the instruction register's reset to the no-op word taken out."""
    os.makedirs(target, exist_ok=True)
    for path in glob.glob(os.path.join(target, "*.sv")):
        os.remove(path)
    for path in glob.glob(os.path.join(source, "*.sv")):
        shutil.copy(path, target)
    path = os.path.join(target, "vc_ir.sv")
    with open(path) as rtl:
        text = rtl.read()
    text, count = re.subn(r"\{\d+\{!rst\}\} & ", "", text)
    if count == 0:
        raise ValueError("vc_ir.sv has no reset mask to take out")
    with open(path, "w") as rtl:
        rtl.write(text)
    print(f"bad_inputs: took {count} reset masks out of {path}")


def short_site(block, layer):
    """An M2 segment of 1 to 3 um on one routed net, as its centre line, and another routed net whose cells
    span it and at most 20 um."""
    import odb

    micron = block.getDbUnitsPerMicron()
    nets = [net for net in block.getNets() if not net.isSpecial() and net.getSigType() == "SIGNAL"
            and net.getWire() is not None and re.fullmatch(r"\w+", net.getName())]
    spans = []
    for net in nets:
        cells = [iterm.getInst().getBBox() for iterm in net.getITerms()]
        if len(cells) < 2:
            continue
        span = odb.Rect(min(cell.xMin() for cell in cells), min(cell.yMin() for cell in cells),
                        max(cell.xMax() for cell in cells), max(cell.yMax() for cell in cells))
        if span.dx() <= 20 * micron and span.dy() <= 20 * micron:
            spans.append((net, span))
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for victim in nets:
        paths.begin(victim.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia() or shape.getTechLayer().getName() != layer.getName():
                    continue
                box = shape.getBox()
                length = box.dx() - box.dy()
                if box.dy() != layer.getWidth() or not micron <= length <= 3 * micron:
                    continue
                half = box.dy() // 2
                x1, x2, y = box.xMin() + half, box.xMax() - half, box.yMin() + half
                for net, span in spans:
                    if net.getId() != victim.getId() and span.xMin() <= x1 and x2 <= span.xMax() \
                            and span.yMin() <= y <= span.yMax():
                        return (x1, x2, y), victim, net
    raise ValueError("no M2 segment of 1 to 3 um lies within the cells of another routed net")


def database_fault(kind, source, chains_file, nets_file, target):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()

    if kind == "unstitched":
        # the chain closes over the flop, which keeps its place but leaves the chain
        chain = scan_shift.read_chains(chains_file)[2]["flops"]
        position = len(chain) // 2
        flop, successor = block.findInst(chain[position]), block.findInst(chain[position + 1])
        if flop is None or successor is None:
            raise ValueError(f"no instance {chain[position]} or {chain[position + 1]} in {source}")
        before = flop.findITerm("SI").getNet()
        flop.findITerm("SI").disconnect()
        successor.findITerm("SI").connect(before)
        print(f"bad_inputs: took {chain[position]} off chain 2")

    elif kind == "reordered":
        # flops 100 and 101 of chain 4 trade places, the position that check-fault-scan-order looks for
        chain = scan_shift.read_chains(chains_file)[4]["flops"]
        names = chain[99:102]
        flops = [block.findInst(name) for name in names]
        if len(flops) != 3 or any(flop is None for flop in flops):
            raise ValueError(f"no instances {', '.join(names)} in {source}")
        first, second, successor = flops
        before, between, after = [flop.findITerm("SI").getNet() for flop in flops]
        for flop in flops:
            flop.findITerm("SI").disconnect()
        second.findITerm("SI").connect(before)
        first.findITerm("SI").connect(after)
        successor.findITerm("SI").connect(between)
        print(f"bad_inputs: swapped {names[0]} and {names[1]} on chain 4")

    elif kind == "regrouped":
        # the second and the second-last flop of chain 3 trade places, so the runs of both their gates break
        chain = scan_shift.read_chains(chains_file)[3]["flops"]
        names = [chain[1], chain[2], chain[-2], chain[-1]]
        flops = [block.findInst(name) for name in names]
        if len(chain) < 6 or any(flop is None for flop in flops):
            raise ValueError(f"chain 3 of {chains_file} is too short or not in {source}")
        nets = [flop.findITerm("SI").getNet() for flop in flops]
        for flop in flops:
            flop.findITerm("SI").disconnect()
        second, third, second_last, last = flops
        second_last.findITerm("SI").connect(nets[0])
        third.findITerm("SI").connect(nets[3])
        second.findITerm("SI").connect(nets[2])
        last.findITerm("SI").connect(nets[1])
        print(f"bad_inputs: swapped {names[0]} and {names[2]} on chain 3")

    elif kind == "slvt":
        swapped = 0
        for inst in block.getInsts():
            name = inst.getMaster().getName()
            if not name.endswith("_ASAP7_75t_R"):
                continue
            twin = db.findMaster(name[:-1] + "SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
        print(f"bad_inputs: swapped {swapped} RVT cells to SLVT")

    elif kind == "outline":
        # the same width at an aspect of 1.5, cut from the top
        core = block.getCoreArea()
        die = block.getDieArea()
        cut = core.dy() - int(core.dx() / 1.5)
        block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - cut))
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() - cut))
        print(f"bad_inputs: core cut to {core.dx() / block.getDbUnitsPerMicron():.2f} x "
              f"{(core.dy() - cut) / block.getDbUnitsPerMicron():.2f} um")

    elif kind == "cluster-removed":
        # the south-west cluster alone serves the port buffers at the west end of the SRF row
        core = block.getCoreArea()
        clusters = {}
        for inst in block.getInsts():
            match = re.fullmatch(r"spare_(c\d+r\d+)_\w+", inst.getName())
            if match:
                clusters.setdefault(match[1], []).append(inst)
        if not clusters:
            raise ValueError(f"{source} holds no spare cells")

        def corner_distance(name):
            box = clusters[name][0].getBBox()
            return box.xMin() - core.xMin() + box.yMin() - core.yMin()
        removed = min(clusters, key=corner_distance)
        net = block.findNet(f"spare_{removed}_low")
        net.setDoNotTouch(False)
        for inst in clusters[removed]:
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        print(f"bad_inputs: removed cluster {removed}, {len(clusters[removed])} spares")

    elif kind == "short":
        # the aggressor alone is listed for the ECO stage's check, which runs round its cells
        layer = db.getTech().findLayer("M2")
        (x1, x2, y), victim, aggressor = short_site(block, layer)
        odb.dbWire_destroy(aggressor.getWire())
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(aggressor))
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(x1, y)
        encoder.addPoint(x2, y)
        encoder.end()
        with open(nets_file, "w") as nets:
            nets.write(aggressor.getName() + "\n")
        micron = block.getDbUnitsPerMicron()
        print(f"bad_inputs: the wiring of {aggressor.getName()} replaced by M2 on that of {victim.getName()}, "
              f"{x1 / micron:.3f} to {x2 / micron:.3f} um at y = {y / micron:.3f} um")

    odb.write_db(db, target)


def dropped_net(source, target, nets_file):
    """Leave out the first net of a SPEF that joins no port and has a load, and name it in nets_file."""
    names = {}
    dropped = None
    with open(source) as spef, open(target, "w") as copy:
        net = []
        for line in spef:
            if net:
                net.append(line)
                if not line.startswith("*END"):
                    continue
                text = "".join(net)
                net = []
                if dropped is None and "\n*P " not in text and re.search(r"^\*I \S+ I\b", text, re.M):
                    dropped = text.split()[1]
                    continue
                copy.write(text)
            elif line.startswith("*D_NET"):
                net = [line]
            else:
                match = re.match(r"^(\*\d+) (\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2)
                copy.write(line)
    if dropped is None:
        raise ValueError(f"{source} has no net without a port that has a load")
    name = names.get(dropped, dropped).replace("\\", "")
    with open(nets_file, "w") as nets:
        nets.write(name + "\n")
    print(f"bad_inputs: left out the parasitics of net {name}")


def main():
    parser = argparse.ArgumentParser(description="faulty copies of the design for the checks to reject")
    parser.add_argument("kind", choices=["cut-link", "swap-links", "reset-removed", "unstitched", "reordered",
                                         "regrouped", "slvt", "outline", "cluster-removed", "short",
                                         "dropped-net"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chains")
    parser.add_argument("--nets")
    args = parser.parse_args()
    if args.kind == "short" and args.nets is None:
        parser.error("short needs --nets, the list of changed nets for the ECO stage's check")
    if args.kind == "dropped-net" and args.nets is None:
        parser.error("dropped-net needs --nets, where the left-out net is named")
    if args.kind in ("cut-link", "swap-links"):
        netlist_fault(args.kind, args.source, args.chains, args.target)
    elif args.kind == "reset-removed":
        reset_removed(args.source, args.target)
    elif args.kind == "dropped-net":
        dropped_net(args.source, args.target, args.nets)
    else:
        database_fault(args.kind, args.source, args.chains, args.nets, args.target)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, scan_shift.CheckFailed) as error:
        sys.exit(f"bad_inputs: {error}")
