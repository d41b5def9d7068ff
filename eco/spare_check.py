"""usage: openroad -python -exit -no_init eco/spare_check.py DATABASE --used LIST
       openroad -python -exit -no_init eco/spare_check.py --untie DATABASE OUTPUT --used LIST"""

import argparse
import os
import re
import sys

import odb

SPARE = re.compile(r"spare_(c\d+r\d+)_(\w+)")


def read_list(path):
    used = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
            used[fields[0]] = fields[1]
    if not used:
        raise ValueError(f"{path} lists no spare")
    return used


def spares(block):
    found = []
    for inst in block.getInsts():
        match = SPARE.fullmatch(inst.getName())
        if match:
            found.append((inst, f"spare_{match[1]}_low"))
    if not found:
        raise ValueError("the database holds no spare cells")
    return found


def untie(block, used):
    """a bad input: the first unlisted spare gate with an input moved off its tie net onto a design net"""
    for inst, tie in sorted(spares(block), key=lambda item: item[0].getName()):
        if inst.getName() in used or inst.getMaster().getName().startswith("TIE"):
            continue
        iterm = next(term for term in inst.getITerms() if term.isInputSignal())
        net = odb.dbNet_create(block, "untied_spare_input")
        tie_net = iterm.getNet()
        inst.setDoNotTouch(False)
        tie_net.setDoNotTouch(False)
        iterm.disconnect()
        iterm.connect(net)
        inst.setDoNotTouch(True)
        tie_net.setDoNotTouch(True)
        print(f"spare_check: {inst.getName()}/{iterm.getMTerm().getName()} moved off {tie}")
        return
    raise ValueError("no unlisted spare gate to untie")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--used", required=True)
    parser.add_argument("--untie", action="store_true")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        raise FileNotFoundError(f"no database {args.database}")
    used = read_list(args.used)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    if args.untie:
        untie(block, used)
        odb.write_db(db, args.output)
        return 0

    # a listed spare drives a net with loads and has left its tie net; every other keeps every input on it
    problems = []
    seen = set()
    clusters = set()
    free = 0
    for inst, tie in spares(block):
        name = inst.getName()
        master = inst.getMaster().getName()
        if not inst.isDoNotTouch():
            problems.append(f"{name} is not dont_touch")
        if master.startswith("TIE"):
            continue
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        untied = [term.getMTerm().getName() for term in inputs
                  if term.getNet() is None or term.getNet().getName() != tie]
        output = next(term for term in inst.getITerms() if term.isOutputSignal())
        loads = 0 if output.getNet() is None else \
            sum(1 for term in output.getNet().getITerms() if term.isInputSignal()) + \
            len(output.getNet().getBTerms())
        if name in used:
            seen.add(name)
            clusters.add(tie)
            if used[name] != master:
                problems.append(f"{name} is a {master}, listed as {used[name]}")
            if not untied or loads == 0:
                problems.append(f"{name} is listed as used but has {len(untied)} inputs off {tie} and {loads} loads")
        else:
            if untied:
                problems.append(f"{name} is not on the used list but {', '.join(untied)} is off {tie}")
            if output.getNet() is not None:
                problems.append(f"{name} is not on the used list but drives {output.getNet().getName()}")
            if not untied and output.getNet() is None:
                free += 1
    for name in sorted(set(used) - seen):
        problems.append(f"{name} is listed as used but is not a spare of the database")

    figure = f"{len(seen)} used spares in {len(clusters)} clusters as listed, {free} free spare gates tied"
    if problems:
        for problem in problems[:20]:
            print(f"spare_check: {problem}")
        print(f"CHECK eco_spares FAIL {len(problems)} problems; {figure}")
        return 1
    print(f"CHECK eco_spares PASS {figure}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK eco_spares FAIL {error}")
        sys.exit(1)
