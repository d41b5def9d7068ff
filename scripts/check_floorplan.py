"""usage: openroad -python -exit -no_init scripts/check_floorplan.py DATABASE"""

import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from scan import driving_port  # noqa: E402

CONFIG = "flow/config.mk"
TOLERANCE_UM = 0.01

failures = []


def fail(reason):
    failures.append(reason)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for number, line in enumerate(config, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"export\s+([A-Z_][A-Z0-9_]*)\s*=\s*(.*)", text)
            if not match:
                raise SystemExit(f"check_floorplan: {path}:{number} is not understood: {text}")
            name, value = match.groups()

            def expand(reference):
                key = reference.group(1)
                if key in settings:
                    return settings[key]
                if key in os.environ:
                    return os.environ[key]
                raise SystemExit(f"check_floorplan: {path}:{number} uses unknown {key}")

            settings[name] = re.sub(r"\$\((\w+)\)", expand, value).strip()
    return settings


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def is_flop(inst):
    names = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
    return {"CLK", "D"} <= names


# a clock or enable net feeds many flops, so each net is walked once
walks = {}


def net_source(net, through_gates=True):
    key = (net.getId() if net else None, through_gates)
    if key not in walks:
        walks[key] = driving_port(net, through_gates)
    return walks[key]


def layer_range(text):
    low, high = text.split("-")
    return int(low[1:]), int(high[1:])


def main(argv):
    if len(argv) != 2:
        raise SystemExit(__doc__.strip())
    settings = read_settings(CONFIG)
    db = odb.dbDatabase.create()
    odb.read_db(db, argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    tolerance = TOLERANCE_UM * dbu
    core = block.getCoreArea()
    die = block.getDieArea()

    # cells, taps and macros over the core
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() not in ("CORE_SPACER",))
    utilization = 100.0 * used / core.area()
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares)
    spare_share = 100.0 * spare_area / core.area()
    low, high = float(settings["UTILIZATION_MIN"]), float(settings["UTILIZATION_MAX"])
    if not low <= utilization <= high:
        fail(f"utilization {utilization:.1f}% is outside {low:g}..{high:g}%")

    # macros inside the core in their planned orientation
    srf = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["SRF_MACRO"]]
    scratchpads = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["SCRATCHPAD_MACRO"]]
    for inst in srf + scratchpads:
        box = inst.getBBox()
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            fail(f"macro {inst.getName()} is not inside the core")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {inst.getName()} is not fixed ({inst.getPlacementStatus()})")
        halo = inst.getHalo()
        width = float(settings["MACRO_HALO"]) * dbu
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < width - tolerance:
            fail(f"macro {inst.getName()} has no {settings['MACRO_HALO']} um halo")
        check_on_track(block, inst)

    if len(srf) != 8:
        fail(f"{len(srf)} SRF banks, expected 8")
    else:
        srf.sort(key=lambda inst: inst.getBBox().xMin())
        channel = float(settings["SRF_CHANNEL"]) * dbu
        row_bottom = srf[0].getBBox().yMin()
        if row_bottom - core.yMin() > 0.1 * dbu:
            fail(f"the SRF row starts {(row_bottom - core.yMin()) / dbu:.3f} um above the core's south edge")
        for index, inst in enumerate(srf):
            planned = "MY" if index % 2 == 0 else "R0"
            if inst.getOrient() != planned:
                fail(f"SRF bank {inst.getName()} is {inst.getOrient()}, planned {planned}")
            if inst.getBBox().yMin() != row_bottom:
                fail(f"SRF bank {inst.getName()} is out of the row")
        for index in range(7):
            gap = srf[index + 1].getBBox().xMin() - srf[index].getBBox().xMax()
            planned = channel if index % 2 == 0 else 0
            if abs(gap - planned) > tolerance:
                fail(f"gap after SRF bank {srf[index].getName()} is {gap / dbu:.3f} um, planned {planned / dbu:g} um")
        margin = float(settings["SRF_END_MARGIN"]) * dbu
        if srf[0].getBBox().xMin() - core.xMin() < margin - tolerance or \
                core.xMax() - srf[-1].getBBox().xMax() < margin - tolerance:
            fail(f"the SRF row leaves less than {settings['SRF_END_MARGIN']} um at an end of the core")

        # soft blockages over the channels
        blockages = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
        for index in range(0, 7, 2):
            left = srf[index].getBBox()
            right = srf[index + 1].getBBox()
            if not any(b.xMin() <= left.xMax() and b.xMax() >= right.xMin()
                       and b.yMin() <= left.yMin() and b.yMax() >= left.yMax() for b in blockages):
                fail(f"no soft blockage covers the channel after {srf[index].getName()}")

    if len(scratchpads) != 1:
        fail(f"{len(scratchpads)} scratchpad macros, expected 1")
    else:
        inst = scratchpads[0]
        box = inst.getBBox()
        if inst.getOrient() != "MY":
            fail(f"scratchpad {inst.getName()} is {inst.getOrient()}, planned MY")
        if box.xMin() != core.xMin():
            fail(f"scratchpad {inst.getName()} is not on the core's west edge")
        middle = (core.yMin() + core.yMax()) / 2
        if abs(centre(box)[1] - middle) > 0.1 * core.dy():
            fail(f"scratchpad {inst.getName()} is not at mid height")

    # ports on their planned edges and layers
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edges = [edge for edge in ("NORTH", "EAST", "SOUTH", "WEST")
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings[f"PINS_{edge}"].split())]
        if len(edges) != 1:
            fail(f"port {name} has no single planned edge")
            continue
        edge = edges[0]
        pins = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for box in pins:
            touches = {"NORTH": box.yMax() == die.yMax(), "SOUTH": box.yMin() == die.yMin(),
                       "EAST": box.xMax() == die.xMax(), "WEST": box.xMin() == die.xMin()}
            if not touches[edge]:
                fail(f"port {name} is not on the {edge.lower()} edge")
            if box.getTechLayer().getName() != settings[f"PIN_LAYER_{edge}"]:
                fail(f"port {name} is on {box.getTechLayer().getName()}, planned {settings[f'PIN_LAYER_{edge}']}")
    clock_pins = [box for pin in block.findBTerm("clk").getBPins() for box in pin.getBoxes()]
    if clock_pins and abs(centre(clock_pins[0])[0] - (core.xMin() + core.xMax()) / 2) > \
            float(settings["PIN_PITCH"]) * dbu:
        fail("clk is not at the centre of the north edge")

    check_scan(block, settings, dbu)

    # signal layers up to M7
    technology = db.getTech()
    top = technology.findRoutingLayer(block.getMaxRoutingLayer()) if block.getMaxRoutingLayer() > 0 else None
    bottom = technology.findRoutingLayer(block.getMinRoutingLayer()) if block.getMinRoutingLayer() > 0 else None
    if top is None or bottom is None:
        fail("the database sets no signal routing layers")
    elif top.getName() != "M7" or block.getMinRoutingLayer() < 1:
        fail(f"signals route {bottom.getName()} to {top.getName()}, planned within M1 to M7 up to M7")
    signal = layer_range(settings["SIGNAL_LAYERS"])
    clock = layer_range(settings["CLOCK_LAYERS"])
    if signal[1] != 7 or clock[1] > 7 or signal[0] < 1 or clock[0] < 1:
        fail(f"flow settings route signals {settings['SIGNAL_LAYERS']} and clocks {settings['CLOCK_LAYERS']}")
    if top is not None and bottom is not None and \
            (block.getMinRoutingLayer(), block.getMaxRoutingLayer()) != signal:
        fail(f"database routes signals {bottom.getName()}-{top.getName()}, settings {settings['SIGNAL_LAYERS']}")

    print(f"check_floorplan: {argv[1]}: utilization {utilization:.1f}%, of which {len(spares)} spares "
          f"{spare_share:.2f}%, {len(srf) + len(scratchpads)} macros")
    if failures:
        for reason in failures:
            print(f"FAIL {reason}")
        return 1
    print("check_floorplan: PASS")
    return 0


def check_on_track(block, inst):
    """The macro's signal pins must lie on the routing tracks of their layer."""
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        layers = {geometry.getTechLayer() for mpin in iterm.getMTerm().getMPins() for geometry in mpin.getGeometry()}
        for layer in layers:
            grid = block.findTrackGrid(layer)
            if grid is None:
                fail(f"no tracks on {layer.getName()}")
                return
            box = iterm.getBBox()
            if layer.getDirection() == "HORIZONTAL":
                value, tracks = (box.yMin() + box.yMax()) // 2, grid.getGridY()
            else:
                value, tracks = (box.xMin() + box.xMax()) // 2, grid.getGridX()
            if value not in set(tracks):
                fail(f"pin {iterm.getMTerm().getName()} of {inst.getName()} is off the {layer.getName()} tracks")
                return


def check_scan(block, settings, dbu):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    plain = [inst.getName() for inst in flops if inst.findITerm("SI") is None]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    scan_flops = [inst for inst in flops if inst.findITerm("SI") is not None]
    off_enable = [inst.getName() for inst in scan_flops
                  if net_source(inst.findITerm("SE").getNet()) != "scan_en"]
    if off_enable:
        fail(f"{len(off_enable)} scan flops have SE off scan_en, first {off_enable[0]}")
    if not any(inst.findITerm("SI").getNet() for inst in scan_flops):
        fail("scan chains are not stitched")
        return

    first_stages = []
    with open(f"{settings['FLOW_DIR']}/synth_hierarchy.txt") as listing:
        for line in listing:
            module, path = line.split()
            for rule in settings["SCAN_SYNC_FIRST_STAGE"].split():
                rule_module, register = rule.split(".")
                if module == rule_module:
                    first_stages.append(path.replace("[", "\\[").replace("]", "\\]") + "." + register)

    chains = int(settings["SCAN_CLOCK_CHAINS"])
    visited = set()
    lengths = []
    gate_chains = {}
    boundaries = 0
    for index in range(chains + 1):
        clock = "clk" if index < chains else "ring_clk"
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        net = scan_in.getNet()
        last = None
        length = 0
        gates = []
        while True:
            loads = scan_inputs(net)
            if len(loads) != 1:
                break
            last = loads[0].getInst()
            if last.getName() in visited:
                fail(f"chain {index} runs into another chain at {last.getName()}")
                break
            visited.add(last.getName())
            length += 1
            source = net_source(last.findITerm("CLK").getNet())
            if source != clock:
                fail(f"chain {index} holds {last.getName()} clocked from {source}, planned {clock}")
            gates.append(net_source(last.findITerm("CLK").getNet(), through_gates=False))
            net = last.findITerm("QN").getNet()
        lengths.append(length)

        # each gate's flops in one run: a gate is entered once, and only the root's flops span chains
        runs = [gate for position, gate in enumerate(gates) if position == 0 or gates[position - 1] != gate]
        boundaries += max(0, len(runs) - 1)
        for gate in sorted(set(runs)):
            if runs.count(gate) > 1:
                fail(f"chain {index} enters the flops of {gate} {runs.count(gate)} times")
            gate_chains.setdefault(gate, []).append(index)
        if last is None:
            fail(f"chain {index} has no flops")
            continue
        if not reaches_port(net, scan_out):
            fail(f"chain {index} does not end on scan_out[{index}]")
        name = last.getName()
        if any(name == f"{stage}_reg" or (name.startswith(f"{stage}\\[") and name.endswith("_reg"))
               for stage in first_stages):
            fail(f"chain {index} ends on the synchronizer first stage {name}")
        pins = [box for pin in scan_out.getBPins() for box in pin.getBoxes()]
        if pins:
            flop_x, flop_y = centre(last.getBBox())
            pin_x, pin_y = centre(pins[0])
            distance = (abs(flop_x - pin_x) + abs(flop_y - pin_y)) / dbu
            if distance > float(settings["SCAN_OUT_MAX_DISTANCE"]):
                fail(f"chain {index} ends {distance:.1f} um from scan_out[{index}]")
    missing = len(scan_flops) - len(visited)
    if missing:
        fail(f"{missing} scan flops are on no chain")
    split = sorted(gate for gate, indices in gate_chains.items() if len(indices) > 1 and gate not in ("clk", "ring_clk"))
    if split:
        fail(f"the flops of {len(split)} clock gates lie on several chains, first {split[0]} on {gate_chains[split[0]]}")
    planned = len(gate_chains) + sum(len(indices) - 1 for indices in gate_chains.values()) - (chains + 1)
    if boundaries != planned:
        fail(f"{boundaries} boundaries between gates on the chains, planned {planned}")
    print(f"check_floorplan: scan chains of {' '.join(str(length) for length in lengths)} flops, "
          f"{len(gate_chains)} clock gates and roots, {boundaries} boundaries between them")


def buffered(net):
    """The net and every net that buffers repeat it."""
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                nets.extend(o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet())
    return nets


def scan_inputs(net):
    return [iterm for current in buffered(net) for iterm in current.getITerms()
            if iterm.getMTerm().getName() == "SI" and is_flop(iterm.getInst())]


def reaches_port(net, port):
    """True if the net drives the port, directly or through buffers."""
    return net is not None and port.getNet() in buffered(net)


sys.exit(main(sys.argv))
