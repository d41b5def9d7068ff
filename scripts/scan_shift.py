import argparse
import os
import re
import subprocess
import sys
import time

import cell_models

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
TURN = 32
TAIL = 32
BENCH_CLOCKS = ("clk", "ring_clk")
SIMULATION_TIMEOUT_S = 1800


class CheckFailed(Exception):
    pass


def read_chains(path):
    chains = []
    header = re.compile(r"chain (\d+) clock (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) "
                        r"inverting (yes|no) last \S+ distance [\d.]+")
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            match = header.fullmatch(line.rstrip("\n"))
            if match:
                index, clock, port_in, port_out, length, inverting = match.groups()
                if not int(index) == int(port_in) == int(port_out):
                    raise CheckFailed(f"{path}:{number}: chain {index} does not run from its own ports")
                chains.append({"index": int(index), "clock": clock, "length": int(length),
                               "inverting": inverting == "yes", "flops": []})
            elif line.startswith("  ") and line.strip() and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                raise CheckFailed(f"{path}:{number}: cannot read {line.rstrip()!r}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckFailed(f"chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")
        if chain["clock"] not in BENCH_CLOCKS:
            raise CheckFailed(f"chain {chain['index']} is on {chain['clock']}, which the bench does not drive")
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))) or not chains:
        raise CheckFailed(f"{path} does not list chains 0 to n")
    return chains


def pattern(cycle, chain):
    return ((cycle % 4) >= 2) ^ (cycle >= TURN + chain)


def simulate(netlist, macro_models, work, cycles, ring_mask):
    os.makedirs(work, exist_ok=True)
    models = os.path.join(work, "cells.v")
    cell_models.write_models(models, [netlist])

    program = os.path.join(work, "scan_shift.vvp")
    compile_log = os.path.join(work, "iverilog.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", BENCH, netlist, models]
                                + macro_models, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckFailed(f"iverilog failed, see {compile_log}")

    arguments = [f"+cycles={cycles}", f"+turn={TURN}", f"+ring_mask={ring_mask}"]
    try:
        result = subprocess.run(["vvp", "-n", program] + arguments, capture_output=True, text=True,
                                timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"the simulation ran past {SIMULATION_TIMEOUT_S} s")
    with open(os.path.join(work, "vvp.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckFailed(f"vvp exited with {result.returncode}")
    return result.stdout


def read_samples(output, cycles):
    samples = {clock: [None] * cycles for clock in BENCH_CLOCKS}
    finished = False
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in samples and re.fullmatch(r"[01xz]{9}", fields[2]):
            samples[fields[0]][int(fields[1])] = fields[2]
        elif line == "done":
            finished = True
        elif re.fullmatch(r"\S+: \$finish called at \d+ \(\w+\)", line):
            continue
        else:
            raise CheckFailed(f"cannot read simulator line {line!r}")
    if not finished or any(None in values for values in samples.values()):
        raise CheckFailed("the simulation stopped early")
    return samples


def measure(stream, chain, cycles):
    """The delay and inversion under which scan_out repeats scan_in, if exactly one fits."""
    sent = "".join("1" if pattern(cycle, chain) else "0" for cycle in range(cycles))
    inverted = sent.translate(str.maketrans("01", "10"))
    fits = []
    for delay in range(1, cycles - TURN - chain - 8):
        if stream[delay:] == sent[:cycles - delay]:
            fits.append((delay, False))
        if stream[delay:] == inverted[:cycles - delay]:
            fits.append((delay, True))
    return fits


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("work")
    parser.add_argument("macro_models", nargs="*")
    args = parser.parse_args()
    start = time.time()

    chains = read_chains(args.chains)
    if len(chains) > 9:
        raise CheckFailed(f"{len(chains)} chains, the bench drives nine")
    cycles = max(chain["length"] for chain in chains) + TURN + len(chains) + TAIL
    ring_mask = sum(1 << chain["index"] for chain in chains if chain["clock"] == "ring_clk")
    samples = read_samples(simulate(args.netlist, args.macro_models, args.work, cycles, ring_mask), cycles)

    problems = []
    lengths = []
    for chain in chains:
        index = chain["index"]
        stream = "".join(sample[8 - index] for sample in samples[chain["clock"]])
        fits = measure(stream, index, cycles)
        if len(fits) != 1:
            unknown = len(stream) - len(stream.lstrip("xz"))
            seen = "never known" if unknown == len(stream) else f"known from sample {unknown}"
            others = [f"scan_in[{other['index']}] after {delay}" for other in chains
                      if other is not chain and other["clock"] == chain["clock"]
                      for delay, inverting in measure(stream, other["index"], cycles)
                      if inverting == (delay % 2 == 1)]
            problems.append(f"scan_out[{index}] does not return the pattern of scan_in[{index}] "
                            f"({seen}, last samples {stream[-12:]}"
                            f"{', returns ' + ' and '.join(others) if others else ''})")
            lengths.append("?")
            continue
        delay, inverting = fits[0]
        lengths.append(str(delay))
        print(f"scan_shift: chain {index} on {chain['clock']}: length {delay}, "
              f"{'inverting' if inverting else 'not inverting'}")
        if delay != chain["length"]:
            problems.append(f"chain {index} shifts through {delay} flops, the chain record lists {chain['length']}")
        if inverting != (delay % 2 == 1):
            problems.append(f"chain {index} {'inverts' if inverting else 'does not invert'} over {delay} QN stages")
        if inverting != chain["inverting"]:
            problems.append(f"chain {index} inversion differs from the chain record")

    figure = f"{len(chains)} chains, lengths {'/'.join(lengths)}, {cycles} cycles in {time.time() - start:.0f} s"
    if problems:
        for problem in problems:
            print(f"scan_shift: {problem}")
        print(f"CHECK scan_shift FAIL {figure}")
        return 1
    print(f"CHECK scan_shift PASS {figure}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK scan_shift FAIL {error}")
        sys.exit(1)
