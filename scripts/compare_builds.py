import argparse
import hashlib
import pathlib
import re
import sys

# stage stamps, databases and logs in flow order
STAGES = [
    ("synth", ["synth.hash", "synth.v"], ["synth.log"]),
    ("floorplan", ["floorplan.hash", "floorplan.odb"], ["floorplan.log"]),
    ("pdn", ["pdn.hash", "pdn.odb"], ["pdn.log"]),
    ("place", ["place.hash", "scan.odb", "initial_place.odb", "anchored.odb", "global_place.odb", "released.odb",
               "stitched.odb", "scan_chains.txt", "place.odb"],
     ["scan_swap.log", "initial_place.log", "global_place.log", "scan_stitch.log", "place.log"]),
    ("cts", ["cts.hash", "clock_tree.odb", "cts.odb"], ["clock_tree.log", "cts.log"]),
    ("global_route", ["global_route.hash", "global_route.odb"], ["global_route.log"]),
    ("route", ["route.hash", "route.odb"], ["detailed_route.log"]),
    ("eco", ["eco.hash", "route.spef", "eco.odb"], ["extract.log", "eco.log"]),
    ("finish", ["final.hash", "final.odb", "final.v", "final.def"], ["finish.log"]),
]

# lines that carry times, memory, dates or paths, which differ between any two runs
NOISE = re.compile(r"(elapsed|cpu time|peak|memory|runtime|took|seconds|[0-9]+:[0-9]{2}:[0-9]{2}|/var/|/tmp/|/work/"
                   r"|Started:|Finished|threads|GUI-|^OpenROAD |Features included|license)", re.IGNORECASE)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest() if path.is_file() else None


def first_difference(first, second):
    if not first.is_file() or not second.is_file():
        return "missing in " + (str(first) if not first.is_file() else str(second))
    lines = [[line for line in path.read_text(errors="replace").splitlines() if not NOISE.search(line)]
             for path in (first, second)]
    for number, (one, two) in enumerate(zip(*lines)):
        if one != two:
            return f"line {number + 1} of the filtered log:\n      < {one}\n      > {two}"
    if len(lines[0]) != len(lines[1]):
        return f"one log is longer: {len(lines[0])} against {len(lines[1])} filtered lines"
    return None


def main():
    parser = argparse.ArgumentParser(description="where two builds of the flow part: stamps, outputs and logs")
    parser.add_argument("first", type=pathlib.Path, help="flow folder of the first build")
    parser.add_argument("second", type=pathlib.Path, help="flow folder of the second build")
    args = parser.parse_args()
    for folder in (args.first, args.second):
        if not folder.is_dir():
            raise SystemExit(f"compare_builds: no folder {folder}")

    parted = None
    for stage, outputs, logs in STAGES:
        for name in outputs:
            one, two = digest(args.first / name), digest(args.second / name)
            if one is None and two is None:
                continue
            state = "equal" if one == two else "differs"
            print(f"{stage:13s} {name:22s} {state}")
            if one != two and parted is None:
                parted = f"{stage}: {name}"
        for name in logs:
            difference = first_difference(args.first / name, args.second / name)
            print(f"{stage:13s} {name:22s} {'equal after filtering' if difference is None else difference}")
    print(f"first output that differs: {parted or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
