import sys

import odb

PREFIX = "guide_anchor_"


def clamp(value, low, high):
    return max(low, min(high, value))


# the global placer knows fences but no soft guides, so each member's free scan input is tied by a two-pin
# net to a fixed pin inside its guide, at the point nearest to where the first placement put it; the nets
# are removed again before the chains are stitched
def anchor(block):
    layer = block.getDb().getTech().findLayer("M2")
    count = 0
    for region in block.getRegions():
        if region.getRegionType() != "SUGGESTED":
            continue
        box = region.getBoundaries()[0]
        for inst in region.getRegionInsts():
            scan_input = inst.findITerm("SI")
            if scan_input is None or scan_input.getNet() is not None:
                continue
            bounds = inst.getBBox()
            x = clamp((bounds.xMin() + bounds.xMax()) // 2, box.xMin(), box.xMax())
            y = clamp((bounds.yMin() + bounds.yMax()) // 2, box.yMin(), box.yMax())
            name = f"{PREFIX}{count}"
            net = odb.dbNet_create(block, name)
            terminal = odb.dbBTerm_create(net, name)
            terminal.setIoType("INPUT")
            pin = odb.dbBPin_create(terminal)
            odb.dbBox_create(pin, layer, x - 9, y - 9, x + 9, y + 9)
            pin.setPlacementStatus("FIRM")
            scan_input.connect(net)
            net.setDoNotTouch(True)
            count += 1
    print(f"guides: {count} members pulled toward their guides")


def release(block):
    count = 0
    for net in list(block.getNets()):
        if net.getName().startswith(PREFIX):
            net.setDoNotTouch(False)
            for terminal in list(net.getBTerms()):
                odb.dbBTerm_destroy(terminal)
            odb.dbNet_destroy(net)
            count += 1
    print(f"guides: {count} anchors removed")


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
