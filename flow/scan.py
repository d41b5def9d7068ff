import math
import os
import re
import sys

import odb


def setting(name):
    return os.environ[name]


def is_flop(inst):
    pins = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
    return {"CLK", "D"} <= pins


def pin(inst, name):
    return inst.findITerm(name)


def swap(block, db):
    """Replace every DFFHQN by the SDFH of the same drive and threshold voltage, with SE on scan_en."""
    scan_en = block.findBTerm("scan_en").getNet()
    swapped = 0
    for inst in list(block.getInsts()):
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
        if not match:
            continue
        master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        connections = {iterm.getMTerm().getName(): iterm.getNet()
                       for iterm in inst.getITerms() if iterm.getNet()}
        name = inst.getName()
        region = inst.getRegion()
        odb.dbInst_destroy(inst)

        scan = odb.dbInst_create(block, master, name)
        for terminal, net in connections.items():
            pin(scan, terminal).connect(net)
        pin(scan, "SE").connect(scan_en)
        if region:
            region.addInst(scan)
        swapped += 1
    leftover = [inst.getName() for inst in block.getInsts()
                if is_flop(inst) and not inst.getMaster().getName().startswith("SDFH")]
    if leftover:
        raise SystemExit(f"scan: {len(leftover)} flops have no scan twin, first {leftover[0]}")
    print(f"scan: {swapped} flops swapped to scan flops")


def driving_port(net, through_gates=True):
    """The port that drives a net through clock gates, buffers and inverters, or else the first clock gate."""
    seen = set()
    while net and net.getName() not in seen:
        seen.add(net.getName())
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        if not through_gates and driver.getMaster().getName().startswith("ICG"):
            return driver.getName()
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        clock = next((iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"), None)
        if clock is None and len(inputs) == 1:
            clock = inputs[0]
        net = clock.getNet() if clock else None
    return None


def clock_gate(inst):
    return driving_port(pin(inst, "CLK").getNet(), through_gates=False)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def stripe_count(flops):
    """Stripes that make a serpentine over the flops about shortest: the square root of n h / 3 w."""
    xs = [centre(inst)[0] for inst in flops]
    ys = [centre(inst)[1] for inst in flops]
    width = max(1, max(xs) - min(xs))
    return max(1, round(math.sqrt(len(flops) * (max(ys) - min(ys)) / (3 * width))))


def stripes_of(flops, count):
    low = min(centre(inst)[1] for inst in flops)
    height = (max(centre(inst)[1] for inst in flops) + 1 - low) / count
    stripes = [[] for _ in range(count)]
    for inst in flops:
        stripes[min(count - 1, int((centre(inst)[1] - low) / height))].append(inst)
    return stripes


def serpentine(flops):
    """Order flops in an even number of stripes, east-bound and west-bound in turn, ending on the westmost flop."""
    last = min(flops, key=lambda inst: centre(inst)[0])
    rest = [inst for inst in flops if inst is not last]
    if not rest:
        return [last]
    order = []
    for index, members in enumerate(stripes_of(rest, 2 * max(1, round(stripe_count(rest) / 2)))):
        order.extend(sorted(members, key=lambda inst: centre(inst)[0], reverse=index % 2 == 1))
    return order + [last]


def snake(flops, entry):
    """A gate's flops in a serpentine started from the corner nearest to where the chain comes in."""
    stripes = stripes_of(flops, stripe_count(flops))
    best = None
    for upward in (True, False):
        for eastward in (True, False):
            order = []
            for index, members in enumerate(stripes if upward else stripes[::-1]):
                order.extend(sorted(members, key=lambda inst: centre(inst)[0], reverse=eastward == (index % 2 == 1)))
            if best is None or distance(entry, centre(order[0])) < distance(entry, centre(best[0])):
                best = order
    return best


def chain_order(groups, root):
    """One chain: the groups out along the upper half of the band and back along the lower, then the group that
    reaches farthest west, which ends the chain near the scan ports on the west edge."""
    if root:
        groups = {**groups, None: root}
    middles = {name: (sum(centre(inst)[0] for inst in flops) / len(flops),
                      sum(centre(inst)[1] for inst in flops) / len(flops)) for name, flops in groups.items()}
    anchor = min(groups, key=lambda name: min(centre(inst)[0] for inst in groups[name]))
    others = [name for name in groups if name != anchor]
    split = sorted(middles[name][1] for name in others)[len(others) // 2] if others else 0
    upper = sorted((name for name in others if middles[name][1] >= split), key=lambda name: middles[name][0])
    lower = sorted((name for name in others if middles[name][1] < split), key=lambda name: -middles[name][0])
    order = []
    position = (0, split)
    for name in upper + lower:
        members = snake(groups[name], position)
        order.extend(members)
        position = centre(members[-1])
    return order + serpentine(groups[anchor])


def bands(domain, root_name, count):
    """Split a clock domain into count bands of equal size by height, a gate's flops never split."""
    groups = {}
    for inst in domain:
        groups.setdefault(clock_gate(inst), []).append(inst)
    if None in groups:
        raise SystemExit(f"scan: {groups[None][0].getName()} is clocked through neither a gate nor a buffer")
    items = [(centre(inst)[1], root_name, [inst]) for inst in groups.pop(root_name, [])]
    items += [(sum(centre(inst)[1] for inst in flops) / len(flops), name, flops) for name, flops in groups.items()]
    items.sort(key=lambda item: (item[0], item[1]))
    result = [({}, []) for _ in range(count)]
    placed = 0
    for _, name, flops in items:
        index = min(count - 1, int((placed + len(flops) / 2) * count / len(domain)))
        if name == root_name:
            result[index][1].extend(flops)
        else:
            result[index][0][name] = flops
        placed += len(flops)
    return result


def stitch(block, chains_file):
    """Stitch the placed scan flops into chains, each clock gate's flops in one run, and connect the scan ports."""
    dbu = block.getDbUnitsPerMicron()
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    domains = {}
    for inst in flops:
        source = driving_port(pin(inst, "CLK").getNet())
        if source not in ("clk", "ring_clk"):
            raise SystemExit(f"scan: {inst.getName()} is clocked from {source}, not from clk or ring_clk")
        domains.setdefault(source, []).append(inst)

    # first stages of the synchronizers, found by module in the synthesis hierarchy
    first_stages = []
    with open(f"{setting('FLOW_DIR')}/synth_hierarchy.txt") as listing:
        for line in listing:
            module, path = line.split()
            for rule in setting("SCAN_SYNC_FIRST_STAGE").split():
                rule_module, register = rule.split(".")
                if module == rule_module:
                    first_stages.append(path.replace("[", "\\[").replace("]", "\\]") + "." + register)

    def first_stage(inst):
        name = inst.getName()
        return any(name == f"{stage}_reg" or (name.startswith(f"{stage}\\[") and name.endswith("_reg"))
                   for stage in first_stages)

    chains = []
    count = int(setting("SCAN_CLOCK_CHAINS"))
    for index, (groups, root) in enumerate(bands(domains["clk"], "clk", count)):
        chains.append(("clk", index, chain_order(groups, root)))
    (groups, root), = bands(domains.get("ring_clk", []), "ring_clk", 1)
    chains.append(("ring_clk", count, chain_order(groups, root)))

    # a chain must not end on a synchronizer's first stage, so such a flop moves one place up the chain
    for _, index, order in chains:
        for position in range(len(order) - 1, 0, -1):
            if not first_stage(order[position]):
                break
            order[position - 1], order[position] = order[position], order[position - 1]
        if first_stage(order[-1]):
            raise SystemExit(f"scan: chain {index} can only end on a synchronizer's first stage")

    # the scan ports move along their edge to the ends of their chains
    scan_ports = {f"scan_{kind}[{index}]" for kind in ("in", "out") for _, index, _ in chains}
    occupied = []
    for bterm in block.getBTerms():
        if bterm.getName() not in scan_ports:
            for pin_shape in bterm.getBPins():
                box = pin_shape.getBBox()
                if box.xMin() == block.getDieArea().xMin():
                    occupied.append((box.yMin() + box.yMax()) // 2)
    for _, index, order in chains:
        move_port(block, block.findBTerm(f"scan_in[{index}]"), centre(order[0])[1], occupied)
        move_port(block, block.findBTerm(f"scan_out[{index}]"), centre(order[-1])[1], occupied)

    with open(chains_file, "w") as listing:
        for clock, index, order in chains:
            scan_in = block.findBTerm(f"scan_in[{index}]")
            scan_out = block.findBTerm(f"scan_out[{index}]")
            previous = scan_in.getNet()
            for inst in order:
                pin(inst, "SI").connect(previous)
                previous = pin(inst, "QN").getNet()
                if previous is None:
                    previous = odb.dbNet_create(block, f"scan_{index}_{inst.getName()}_qn")
                    pin(inst, "QN").connect(previous)
            last = order[-1]

            # the port keeps its output buffer, which now takes the last flop in place of the tie cell
            port_net = scan_out.getNet()
            drivers = [iterm for iterm in port_net.getITerms() if iterm.isOutputSignal()]
            driver = drivers[0].getInst() if drivers else None
            if driver and driver.getMaster().getName().startswith("BUF"):
                old = pin(driver, "A").getNet()
                pin(driver, "A").connect(previous)
            else:
                old = port_net
                scan_out.disconnect()
                scan_out.connect(previous)
            remove_dead_ties(old)

            pin_box = scan_out.getBBox()
            reach = (abs(centre(last)[0] - (pin_box.xMin() + pin_box.xMax()) // 2)
                     + abs(centre(last)[1] - (pin_box.yMin() + pin_box.yMax()) // 2)) / dbu
            inverting = len(order) % 2 == 1
            print(f"chain {index} clock {clock} scan_in[{index}] scan_out[{index}] length {len(order)} "
                  f"inverting {'yes' if inverting else 'no'} last {last.getName()} "
                  f"distance {reach:.1f}", file=listing)
            for inst in order:
                print(f"  {inst.getName()}", file=listing)
            gates = [clock_gate(inst) for inst in order]
            boundaries = sum(1 for before, after in zip(gates, gates[1:]) if before != after)
            length = sum(distance(centre(before), centre(after)) for before, after in zip(order, order[1:])) / dbu
            print(f"scan: chain {index} on {clock}, {len(order)} flops behind {len(set(gates))} gates, "
                  f"{boundaries} boundaries, {length:.0f} um flop to flop, last flop {reach:.1f} um from its port")


def move_port(block, bterm, target, occupied):
    """Put a west-edge port on the free track nearest to target, half the pin pitch from the others."""
    dbu = block.getDbUnitsPerMicron()
    # half the pitch fits a scan port between two ring pins, which stand two pitches apart
    pitch = int(round(float(setting("PIN_PITCH")) * dbu / 2))
    pin_shape = bterm.getBPins()[0]
    box = pin_shape.getBoxes()[0]
    layer = box.getTechLayer()
    core = block.getCoreArea()
    tracks = [y for y in block.findTrackGrid(layer).getGridY() if core.yMin() <= y <= core.yMax()]
    tracks.sort(key=lambda y: abs(y - target))
    track = next((y for y in tracks if all(abs(y - other) >= pitch for other in occupied)), None)
    if track is None:
        raise SystemExit(f"scan: no free track for {bterm.getName()}")
    occupied.append(track)
    x_low, x_high, width = box.xMin(), box.xMax(), box.yMax() - box.yMin()
    odb.dbBPin_destroy(pin_shape)
    pin_shape = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin_shape, layer, x_low, track - width // 2, x_high, track - width // 2 + width)
    pin_shape.setPlacementStatus("FIRM")


def remove_dead_ties(net):
    """Drop a tie cell, and its net, once nothing reads it."""
    if net is None or any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
        return
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)


def main(argv):
    command, source, target = argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    if command == "swap":
        swap(block, db)
    elif command == "stitch":
        stitch(block, argv[4])
    else:
        raise SystemExit(f"scan: unknown command {command}")
    odb.write_db(db, target)


if __name__ == "__main__":
    main(sys.argv)
