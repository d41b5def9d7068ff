import argparse
import os
import re
import sys

import odb

TOLERANCE_UM = 0.01
UTILIZATION_TOLERANCE_PCT = 0.5


def read_floorplan_record(path):
    record = {}
    patterns = {
        "core": re.compile(r"core\s+([\d.]+) x\s+([\d.]+) um\s+[\d.]+ um2"),
        "die": re.compile(r"die\s+([\d.]+) x\s+([\d.]+) um\s+[\d.]+ um2"),
        "utilization": re.compile(r"utilization ([\d.]+)%"),
    }
    with open(path) as listing:
        for line in listing:
            for key, pattern in patterns.items():
                match = pattern.fullmatch(line.strip())
                if match:
                    record[key] = tuple(float(value) for value in match.groups())
    missing = sorted(set(patterns) - set(record))
    if missing:
        raise ValueError(f"{path} gives no {', '.join(missing)} line")
    return record


def main():
    parser = argparse.ArgumentParser(description="core and die outline against the floorplan targets")
    parser.add_argument("database")
    parser.add_argument("floorplan_record")
    parser.add_argument("--utilization-pct", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--aspect-tolerance-pct", type=float, required=True)
    parser.add_argument("--min-width-um", type=float, required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        raise FileNotFoundError(f"no database {args.database}")
    record = read_floorplan_record(args.floorplan_record)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    core = block.getCoreArea()
    die = block.getDieArea()
    core_width, core_height = core.dx() / dbu, core.dy() / dbu
    die_width, die_height = die.dx() / dbu, die.dy() / dbu
    aspect = core_width / core_height
    utilization = record["utilization"][0]
    problems = []

    # the recorded utilization holds only for the outline that it was recorded with
    for name, measured, recorded in (("core", (core_width, core_height), record["core"]),
                                     ("die", (die_width, die_height), record["die"])):
        if any(abs(a - b) > TOLERANCE_UM for a, b in zip(measured, recorded)):
            problems.append(f"{name} is {measured[0]:.3f} x {measured[1]:.3f} um, "
                            f"the floorplan recorded {recorded[0]:.3f} x {recorded[1]:.3f} um")

    if abs(utilization - args.utilization_pct) > UTILIZATION_TOLERANCE_PCT:
        problems.append(f"starting utilization {utilization:.1f}%, target {args.utilization_pct:g}%")
    if abs(aspect / args.aspect - 1) * 100 > args.aspect_tolerance_pct:
        problems.append(f"core aspect {aspect:.3f}, target {args.aspect:g} within {args.aspect_tolerance_pct:g}%")
    if core_width < args.min_width_um:
        problems.append(f"core width {core_width:.3f} um, at least {args.min_width_um:g} um needed")

    figure = (f"core {core_width:.2f} x {core_height:.2f} um ({core_width * core_height:.0f} um2), "
              f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}, "
              f"starting utilization {utilization:.1f}%")
    if problems:
        for problem in problems:
            print(f"outline: {problem}")
        print(f"CHECK outline FAIL {figure}")
        return 1
    print(f"CHECK outline PASS {figure}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK outline FAIL {error}")
        sys.exit(1)
