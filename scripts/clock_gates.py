"""usage: openroad -python -exit -no_init scripts/clock_gates.py DATABASE LISTING"""

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from scan import clock_gate  # noqa: E402


def main(argv):
    if len(argv) != 3:
        raise SystemExit(__doc__.strip())
    db = odb.dbDatabase.create()
    odb.read_db(db, argv[1])
    block = db.getChip().getBlock()

    # one line a clocked cell: its name, then its gate or clock port, or - where the walk finds neither
    count = 0
    with open(argv[2], "w") as listing:
        for inst in block.getInsts():
            if inst.findITerm("CLK") is None:
                continue
            print(inst.getName(), clock_gate(inst) or "-", file=listing)
            count += 1
    if count == 0:
        raise SystemExit(f"clock_gates: {argv[1]} has no cell with a CLK pin")
    print(f"clock_gates: {count} clocked cells of {argv[1]} into {argv[2]}")


if __name__ == "__main__":
    main(sys.argv)
