import os
import sys

import odb

PREFIX = "guide_anchor_"


def clamp(value, low, high):
    return max(low, min(high, value))


def macro_pin(inst, stages=2):
    """The macro input that a register drives, through at most two buffers or inverters, or None."""
    output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
    net = output.getNet() if output else None
    for _ in range(stages + 1):
        if net is None:
            return None
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        pins = [iterm for iterm in loads if iterm.getInst().getMaster().isBlock()]
        if pins:
            return pins[0]
        stage = [iterm for iterm in loads if iterm.getInst().getMaster().getName().startswith(("BUF", "INV"))]
        if not stage:
            return None
        net = next(iterm for iterm in stage[0].getInst().getITerms() if iterm.isOutputSignal()).getNet()
    return None


# the global placer knows fences but no soft guides, so each member's free scan input is tied by a two-pin
# net to a fixed pin inside its guide, at the point nearest to where the first placement put it, or, for a
# register that feeds a macro pin, nearest to that pin; the nets are removed again before the chains are
# stitched
def anchor(block):
    layer = block.getDb().getTech().findLayer("M2")
    count = 0
    at_macros = 0
    for region in block.getRegions():
        if region.getRegionType() != "SUGGESTED":
            continue
        box = region.getBoundaries()[0]
        for inst in region.getRegionInsts():
            scan_input = inst.findITerm("SI")
            if scan_input is None or scan_input.getNet() is not None:
                continue
            pin = macro_pin(inst)
            if pin:
                found, x, y = pin.getAvgXY()
                at_macros += 1
            else:
                bounds = inst.getBBox()
                x = (bounds.xMin() + bounds.xMax()) // 2
                y = (bounds.yMin() + bounds.yMax()) // 2
            x = clamp(x, box.xMin(), box.xMax())
            y = clamp(y, box.yMin(), box.yMax())
            name = f"{PREFIX}{'macro_' if pin else ''}{count}"
            net = odb.dbNet_create(block, name)
            terminal = odb.dbBTerm_create(net, name)
            terminal.setIoType("INPUT")
            bpin = odb.dbBPin_create(terminal)
            odb.dbBox_create(bpin, layer, x - 9, y - 9, x + 9, y + 9)
            bpin.setPlacementStatus("FIRM")
            scan_input.connect(net)
            net.setDoNotTouch(True)
            count += 1
    print(f"guides: {count} members pulled toward their guides, {at_macros} of them toward the macro pin they feed")


def outside(inst, box):
    bounds = inst.getBBox()
    x = (bounds.xMin() + bounds.xMax()) // 2
    y = (bounds.yMin() + bounds.yMax()) // 2
    return max(box.xMin() - x, 0, x - box.xMax()) + max(box.yMin() - y, 0, y - box.yMax())


# a pin pulls no harder on a long net than on a short one, so the density force pushed some members of the
# full stream band up to 87 um out of it and registers that feed an SRAM up to 137 um from their pin, among
# them wdata_q[55] of bank 3, whose write gate's leaf then stretched to 58.6 ps of clock slew (runs/place.rst);
# a member farther than the limit outside its guide, or a macro's register farther than that from its anchor,
# goes back to its anchor, and legalisation finds it a site there
def release(block):
    units = block.getDbUnitsPerMicron()
    limit = int(float(os.environ["GUIDE_RETURN_UM"]) * units)
    count = 0
    returned = 0
    for net in list(block.getNets()):
        if not net.getName().startswith(PREFIX):
            continue
        anchor = net.getBTerms()[0].getBPins()[0].getBBox()
        x = (anchor.xMin() + anchor.xMax()) // 2
        y = (anchor.yMin() + anchor.yMax()) // 2
        for iterm in net.getITerms():
            inst = iterm.getInst()
            bounds = inst.getBBox()
            if net.getName().startswith(PREFIX + "macro_"):
                away = abs((bounds.xMin() + bounds.xMax()) // 2 - x) + abs((bounds.yMin() + bounds.yMax()) // 2 - y)
            else:
                away = outside(inst, inst.getRegion().getBoundaries()[0])
            if away <= limit:
                continue
            inst.setLocation(x - bounds.getDX() // 2, y - bounds.getDY() // 2)
            returned += 1
        net.setDoNotTouch(False)
        for terminal in list(net.getBTerms()):
            odb.dbBTerm_destroy(terminal)
        odb.dbNet_destroy(net)
        count += 1
    print(f"guides: {count} anchors removed, {returned} members returned to their anchor")


def main(argv):
    command, source, target = argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    if command == "anchor":
        anchor(block)
    elif command == "release":
        release(block)
    else:
        raise SystemExit(f"guides: unknown command {command}")
    odb.write_db(db, target)


main(sys.argv)
