"""usage: openroad -python -exit -no_init flow/spare_check.py DATABASE --max-distance-um UM"""

import argparse
import os
import re
import sys
import time

import odb

SPARE = re.compile(r"spare_(c\d+r\d+)_(\w+)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"(TAPCELL|FILLER|DECAP)")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="spare clusters within reach of every standard cell")
    parser.add_argument("database")
    parser.add_argument("--max-distance-um", type=float, required=True)
    args = parser.parse_args()
    start = time.time()
    if not os.path.isfile(args.database):
        raise FileNotFoundError(f"no database {args.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    clusters = {}
    cells = []
    spare_area = 0
    problems = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE") or master.getType() in PHYSICAL_TYPES \
                or PHYSICAL_NAMES.match(master.getName()):
            continue
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        match = SPARE.fullmatch(inst.getName())
        if match is None:
            cells.append((inst.getName(), centre))
            continue
        clusters.setdefault(match[1], []).append(inst)
        spare_area += master.getWidth() * master.getHeight()

        # tied to its own cluster's tie cell, and out of every repair's reach
        if not inst.isDoNotTouch():
            problems.append(f"{inst.getName()} is not dont_touch")
        tie = f"spare_{match[1]}_low"
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and (iterm.getNet() is None or iterm.getNet().getName() != tie):
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on {tie}")
    if not clusters:
        raise ValueError(f"{args.database} holds no spare cells")
    if not cells:
        raise ValueError(f"{args.database} holds no standard cells besides the spares")

    # a cluster stands at the middle of its cells' bounding box
    places = {}
    for name, insts in clusters.items():
        boxes = [inst.getBBox() for inst in insts]
        places[name] = ((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / dbu,
                        (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / dbu)

    # distance along x and y to the nearest cluster and to the next nearest, the two that a change draws on
    nearest = []
    second = []
    worst = None
    for name, (x, y) in cells:
        distances = sorted((abs(x - px) + abs(y - py), cluster) for cluster, (px, py) in places.items())
        nearest.append(distances[0][0])
        second.append(distances[1][0] if len(distances) > 1 else float("inf"))
        if worst is None or distances[0][0] > worst[0]:
            worst = (distances[0][0], name, distances[0][1])
    if worst[0] > args.max_distance_um:
        problems.append(f"{worst[1]} lies {worst[0]:.1f} um from its nearest cluster {worst[2]}, over the limit of "
                        f"{args.max_distance_um:g} um")

    spare_count = sum(len(insts) for insts in clusters.values())
    figure = (f"{spare_count} spares in {len(clusters)} clusters, {spare_area / dbu / dbu:.1f} um2, beside "
              f"{len(cells)} other cells; nearest cluster worst {worst[0]:.1f} um, 99th percentile "
              f"{percentile(nearest, 0.99):.1f} um; second nearest worst {max(second):.1f} um, 99th percentile "
              f"{percentile(second, 0.99):.1f} um")
    print(f"spare_check: worst at {worst[1]}, nearest cluster {worst[2]}, measured in {time.time() - start:.1f} s")
    if problems:
        for problem in problems[:20]:
            print(f"spare_check: {problem}")
        print(f"CHECK spares FAIL {figure}")
        return 1
    print(f"CHECK spares PASS {figure}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK spares FAIL {error}")
        sys.exit(1)
