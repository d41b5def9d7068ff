import argparse
import itertools
import os
import re
import sys

import odb

import liberty
import scan_shift
from slvt_share import PHYSICAL_NAMES, PHYSICAL_TYPES

CHAINS_PER_CLOCK = {"clk": 8, "ring_clk": 1}
RULES = ("off-chain", "not-last")


def read_exceptions(path):
    entries = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3 or fields[1] not in RULES:
                raise ValueError(f"{path}:{number}: expected a name, one of {', '.join(RULES)} and a reason")
            pattern = re.compile("".join(".*" if part == "*" else re.escape(part)
                                         for part in re.split(r"(\*)", fields[0])))
            entries.append({"name": fields[0], "pattern": pattern, "rule": fields[1], "matches": 0})
    return entries


def plain_name(inst):
    return inst.getName().replace("\\", "")


def output_iterm(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def source_port(net, cells, through_gates):
    """The port that drives a net through buffers and inverters (and clock gates if asked), with the inversion."""
    inverted = False
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0], inverted
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, inverted
        inst = drivers[0].getInst()
        cell = cells.get(inst.getMaster().getName())
        if cell is None:
            return None, inverted
        if cell.clock_gate is not None and through_gates:
            net = inst.findITerm(cell.pin_with("clock_gate_clock_pin")).getNet()
            continue
        buffer = cell.buffer_input()
        if buffer is None:
            return None, inverted
        inverted ^= buffer[1]
        net = inst.findITerm(buffer[0]).getNet()
    return None, inverted


# a clock or enable net feeds many cells, so each net is walked once
walks = {}


def net_source(net, cells, through_gates):
    key = (net.getId() if net is not None else None, through_gates)
    if key not in walks:
        walks[key] = source_port(net, cells, through_gates)
    return walks[key]


def chain_loads(net, cells):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    scan_inputs = []
    ports = []
    stack = [(net, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [(bterm.getName(), inverted) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            cell = cells.get(inst.getMaster().getName())
            pin = iterm.getMTerm().getName()
            if cell is None:
                continue
            if cell.is_scan_flop() and pin == "SI":
                scan_inputs.append(inst)
                continue
            buffer = cell.buffer_input()
            if buffer is not None and buffer[0] == pin and output_iterm(inst) is not None:
                stack.append((output_iterm(inst).getNet(), inverted ^ buffer[1]))
    return scan_inputs, ports


def trace_chain(block, index, cells, problems):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        problems.append(f"chain {index} has no scan_in[{index}] or scan_out[{index}] port")
        return []
    members = []
    seen = set()
    net = scan_in.getNet()
    while True:
        scan_inputs, ports = chain_loads(net, cells)
        if len(scan_inputs) > 1:
            problems.append(f"chain {index} forks after {len(members)} flops into "
                            f"{', '.join(plain_name(inst) for inst in scan_inputs[:3])}")
            return members
        if not scan_inputs:
            if not any(name == scan_out.getName() for name, _ in ports):
                where = plain_name(members[-1]) if members else scan_in.getName()
                problems.append(f"chain {index} stops at {where} without reaching {scan_out.getName()}")
            return members
        if ports:
            problems.append(f"chain {index} also drives {ports[0][0]} from inside the chain")
        inst = scan_inputs[0]
        if inst.getId() in seen:
            problems.append(f"chain {index} loops back to {plain_name(inst)}")
            return members
        seen.add(inst.getId())
        members.append(inst)
        output = output_iterm(inst)
        net = output.getNet() if output is not None else None
        if net is None:
            problems.append(f"chain {index} stops at {plain_name(inst)}, whose output is unconnected")
            return members


def order_difference(index, members, listed):
    """The first flop where a traced chain leaves the listed order, with positions from 1 at scan_in."""
    traced = [inst.getName() for inst in members]
    for position, (expected, found) in enumerate(itertools.zip_longest(listed, traced), 1):
        if expected != found:
            return (f"chain {index} position {position}: expected {expected or 'the chain end'}, "
                    f"found {found or 'the chain end'} ({len(traced)} flops traced, {len(listed)} listed)")
    return None


def main():
    parser = argparse.ArgumentParser(description="scan flops on chains, and clock gates with their test enable")
    parser.add_argument("database")
    parser.add_argument("--exceptions", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                             "scan_exceptions.txt"))
    parser.add_argument("--chains", help="chain listing of the flow, whose order each traced chain must follow")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        raise FileNotFoundError(f"no database {args.database}")
    exceptions = read_exceptions(args.exceptions)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    # cell functions of every logic master
    names = {inst.getMaster().getName() for inst in block.getInsts()
             if inst.getMaster().getType().startswith("CORE") and inst.getMaster().getType() not in PHYSICAL_TYPES
             and not PHYSICAL_NAMES.match(inst.getMaster().getName())}
    cells = liberty.read_cells(sorted(names))
    problems = []

    # chains from their ports
    chain_count = sum(CHAINS_PER_CLOCK.values())
    ports_in = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    if len(ports_in) != chain_count:
        problems.append(f"{len(ports_in)} scan_in ports, expected {chain_count}")
    on_chain = {}
    clocks = {}
    traced = {}
    for index in range(chain_count):
        members = trace_chain(block, index, cells, problems)
        traced[index] = members
        for position, inst in enumerate(members):
            if inst.getId() in on_chain:
                problems.append(f"{plain_name(inst)} is on chains {on_chain[inst.getId()]} and {index}")
            on_chain[inst.getId()] = index
        sources = {net_source(inst.findITerm("CLK").getNet(), cells, True)[0] for inst in members}
        if len(sources) != 1:
            problems.append(f"chain {index} mixes clocks {', '.join(sorted(str(source) for source in sources))}")
        clocks[index] = sources.pop() if len(sources) == 1 else None
        if members:
            last = plain_name(members[-1])
            for entry in exceptions:
                if entry["rule"] == "not-last" and entry["pattern"].fullmatch(last):
                    problems.append(f"chain {index} ends on {last} ({entry['name']} must not end a chain)")
            print(f"scan_coverage: chain {index} on {clocks[index]}, {len(members)} flops, last {last}")
    per_clock = {clock: sum(1 for source in clocks.values() if source == clock) for clock in CHAINS_PER_CLOCK}
    if per_clock != CHAINS_PER_CLOCK:
        problems.append(f"chains per clock {per_clock}, expected {CHAINS_PER_CLOCK}")

    # order along each chain as listed
    in_order = 0
    if args.chains is not None:
        listing = {chain["index"]: chain["flops"] for chain in scan_shift.read_chains(args.chains)}
        if len(listing) != chain_count:
            problems.append(f"{args.chains} lists {len(listing)} chains, expected {chain_count}")
        for index in sorted(set(listing) & set(traced)):
            difference = order_difference(index, traced[index], listing[index])
            if difference:
                problems.append(difference)
            else:
                in_order += 1

    # every storage cell a scan flop on a chain, unless listed; spare registers are counted apart
    storage = 0
    spare_storage = 0
    excepted = 0
    off_chain = []
    for inst in block.getInsts():
        cell = cells.get(inst.getMaster().getName())
        name = plain_name(inst)
        for entry in exceptions:
            if entry["pattern"].fullmatch(name):
                entry["matches"] += 1
        if cell is None or not cell.is_storage():
            continue
        if name.startswith("spare_"):
            spare_storage += 1
        else:
            storage += 1
        if inst.getId() in on_chain:
            continue
        if any(entry["rule"] == "off-chain" and entry["pattern"].fullmatch(name) for entry in exceptions):
            excepted += 1
            continue
        off_chain.append(name if cell.is_scan_flop() else f"{name} ({inst.getMaster().getName()}, not a scan flop)")
    if off_chain:
        problems.append(f"{len(off_chain)} registers are on no chain: {', '.join(off_chain[:5])}")
    for entry in exceptions:
        if entry["matches"] == 0:
            problems.append(f"the exception {entry['name']} matches no instance")

    # scan enables and clock gates
    wrong_enable = [plain_name(inst) for inst in block.getInsts()
                    if cells.get(inst.getMaster().getName()) is not None
                    and cells[inst.getMaster().getName()].is_scan_flop()
                    and net_source(inst.findITerm("SE").getNet(), cells, False) != ("scan_en", False)]
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} scan flops have SE off scan_en, first {wrong_enable[0]}")
    gates = [inst for inst in block.getInsts()
             if cells.get(inst.getMaster().getName()) is not None
             and cells[inst.getMaster().getName()].clock_gate is not None]
    if not gates:
        problems.append("the design has no clock gates")
    open_gates = [plain_name(inst) for inst in gates
                  if net_source(inst.findITerm(cells[inst.getMaster().getName()].pin_with("clock_gate_test_pin"))
                                .getNet(), cells, False) != ("scan_en", False)]
    if open_gates:
        problems.append(f"{len(open_gates)} clock gates have their test pin off scan_en, first {open_gates[0]}")

    figure = (f"{len(on_chain)} of {storage} registers on {chain_count} chains, {excepted} excepted, "
              f"{spare_storage} spare registers, {len(gates)} clock gates")
    if args.chains is not None:
        figure += f", {in_order} of {chain_count} chains in the listed order"
    if problems:
        for problem in problems:
            print(f"scan_coverage: {problem}")
        print(f"CHECK scan_coverage FAIL {figure}")
        return 1
    print(f"CHECK scan_coverage PASS {figure}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK scan_coverage FAIL {error}")
        sys.exit(1)
