import argparse
import csv

import odb
from openroad import Design, Tech

LAYERS = [f"M{n}" for n in range(1, 10)]

parser = argparse.ArgumentParser(description="routed wire length per layer and via count of each net")
parser.add_argument("database")
parser.add_argument("out", help="CSV: net, kind (clock or signal), vias, um on M1 to M9")
arguments = parser.parse_args()
database, out = arguments.database, arguments.out
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

rows = 0
with open(out, "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["net", "kind", "vias"] + LAYERS)
    for net in block.getNets():
        kind = net.getSigType()
        if kind not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    vias += 1
                    continue
                layer = shape.getTechLayer().getName()
                if layer not in length:
                    raise SystemExit(f"{net.getName()}: wire on unexpected layer {layer}")
                # a segment's box runs half a width past each end point
                width = min(shape.getDX(), shape.getDY())
                length[layer] += (max(shape.getDX(), shape.getDY()) - width) / dbu
        writer.writerow([net.getName(), kind.lower(), vias] + [f"{length[name]:.3f}" for name in LAYERS])
        rows += 1
if rows == 0:
    raise SystemExit(f"no routed net in {database}")
print(f"{rows} routed nets written to {out}")
