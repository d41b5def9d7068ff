import argparse
import os

import odb


def instance_lines(block):
    lines = []
    for inst in block.getInsts():
        x, y = inst.getLocation()
        lines.append(f"inst {inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()} "
                     f"{inst.getPlacementStatus()}")
    return lines


def net_lines(block):
    lines = []
    for net in block.getNets():
        pins = sorted([f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
                      + [bterm.getName() for bterm in net.getBTerms()])
        lines.append(f"net {net.getName()} {net.getSigType()} {' '.join(pins)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="instances and connections of a database as sorted text")
    parser.add_argument("database")
    parser.add_argument("out")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        raise FileNotFoundError(f"no database {args.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    # creation order too, since a tool that walks the block meets the instances in that order
    order = [f"order {index} {inst.getName()}" for index, inst in enumerate(block.getInsts())]
    lines = sorted(instance_lines(block)) + sorted(net_lines(block)) + order
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(lines)} lines from {args.database}: {block.getInsts().__len__()} instances, "
          f"{block.getNets().__len__()} nets")


if __name__ == "__main__":
    main()
