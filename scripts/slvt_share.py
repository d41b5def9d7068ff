import argparse
import os
import re
import sys

import odb

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"(TAPCELL|FILLER|DECAP)")


def standard_cells(block):
    """Instances of standard cells, with tap, fill and decap cells left out."""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if not kind.startswith("CORE") or kind in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
            continue
        cells.append(inst)
    return cells


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells in a database")
    parser.add_argument("database")
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        raise FileNotFoundError(f"no database {args.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    # the share is that of the function's cells, so the spares cannot dilute it
    counts = {"L": 0, "R": 0, "SL": 0}
    spares = {"L": 0, "R": 0, "SL": 0}
    for inst in standard_cells(block):
        match = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", inst.getMaster().getName())
        if match is None:
            raise ValueError(f"{inst.getName()} is a {inst.getMaster().getName()}, of no known threshold voltage")
        (spares if inst.getName().startswith("spare_") else counts)[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise ValueError(f"{args.database} holds no standard cells")

    share = 100.0 * counts["SL"] / total
    figure = (f"{share:.1f}% SLVT ({counts['SL']} of {total} cells, LVT {counts['L']}, RVT {counts['R']}; "
              f"spares {sum(spares.values())} apart, SLVT {spares['SL']}), limit {args.max_pct:g}%")
    if share > args.max_pct:
        print(f"CHECK slvt_share FAIL {figure}")
        return 1
    print(f"CHECK slvt_share PASS {figure}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK slvt_share FAIL {error}")
        sys.exit(1)
