import argparse
import json
import os
import re
import subprocess
import sys

import cell_models

BENCH = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "xcheck", "xcheck_tb.sv")
SIMULATION_TIMEOUT_S = 300


def main():
    parser = argparse.ArgumentParser(description="four-state reset run of the RTL in Icarus")
    parser.add_argument("rtl", help="folder that holds the RTL files that design.json names")
    parser.add_argument("work")
    parser.add_argument("macro_models", nargs="*")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    with open(args.design) as design:
        sources = [os.path.join(args.rtl, os.path.basename(path)) for path in json.load(design)["files"]]
    models = os.path.join(args.work, "cells.v")
    cell_models.write_models(models, sources)

    program = os.path.join(args.work, "xcheck.vvp")
    compile_log = os.path.join(args.work, "iverilog.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "xcheck_tb", models]
                                + args.macro_models + sources + [BENCH], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"CHECK xcheck FAIL iverilog failed, see {compile_log}")
        return 1

    try:
        result = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"CHECK xcheck FAIL the simulation ran past {SIMULATION_TIMEOUT_S} s")
        return 1
    with open(os.path.join(args.work, "vvp.log"), "w") as log:
        log.write(result.stdout + result.stderr)

    verdicts = []
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"XCHECK (PASS|FAIL) (.*)", line)
        if match:
            verdicts.append(match.groups())
        elif not re.fullmatch(r"\S+: \$finish called at \d+ \(\w+\)", line):
            print(f"CHECK xcheck FAIL cannot read simulator line {line!r}")
            return 1
    if result.returncode != 0 or not verdicts:
        print(f"CHECK xcheck FAIL the simulation ended without a verdict (exit {result.returncode})")
        return 1
    verdict, text = verdicts[-1]
    if verdict == "PASS" and len(verdicts) == 1:
        print(f"CHECK xcheck PASS {text}")
        return 0
    print(f"CHECK xcheck FAIL {text}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK xcheck FAIL {error}")
        sys.exit(1)
