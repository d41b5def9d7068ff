import argparse
import re
import sys

import liberty

OPERATORS = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}


def expression(function, names, cell):
    """A Liberty function as a Verilog expression; juxtaposition and postfix complement are refused."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|\S", function)
    words = []
    previous = None
    for token in tokens:
        operand = token not in OPERATORS
        if operand or token in "!(":
            if previous is not None and (previous not in OPERATORS or previous == ")"):
                raise ValueError(f"{cell}: implicit AND in {function!r}")
        if token in OPERATORS:
            words.append(OPERATORS[token])
        elif token in ("0", "1"):
            words.append(f"1'b{token}")
        elif token in names:
            words.append(token)
        else:
            raise ValueError(f"{cell}: cannot read {token!r} in {function!r}")
        previous = token
    if not words:
        raise ValueError(f"{cell}: empty function")
    return re.sub(r"(?<=[~(]) | (?=\))", "", " ".join(words))


def edge(clock, inputs, cell):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", clock)
    if match is None or match.group(2) not in inputs:
        raise ValueError(f"{cell}: cannot read clock {clock!r}")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(cell):
    if cell.unsupported is not None:
        raise ValueError(f"{cell.name} has {cell.unsupported}, which is not modelled")
    ports = [f"input {pin}" for pin in cell.inputs] + [f"output {pin}" for pin in cell.outputs]
    lines = [f"module {cell.name} ({', '.join(ports)});" if ports else f"module {cell.name};"]
    names = set(cell.inputs)

    if cell.clock_gate is not None:
        # the enable latch is open while the clock is low, and the test pin joins ahead of it
        if cell.clock_gate != "latch_posedge_precontrol":
            raise ValueError(f"{cell.name}: clock gate kind {cell.clock_gate} is not modelled")
        clock = cell.pin_with("clock_gate_clock_pin")
        enable = cell.pin_with("clock_gate_enable_pin")
        test = cell.pin_with("clock_gate_test_pin")
        gated = cell.pin_with("clock_gate_out_pin")
        lines += ["  reg enable_latched;",
                  f"  always @({clock} or {enable} or {test})",
                  f"    if (!{clock}) enable_latched <= {enable} | {test};",
                  f"  assign {gated} = {clock} & enable_latched;",
                  "endmodule"]
        return "\n".join(lines)

    if cell.flop is not None:
        states, clock, next_state = cell.flop
        names |= set(states)
        lines.append(f"  reg {states[0]};")
        if len(states) > 1 and any(states[1] in (function or "") for function in cell.outputs.values()):
            lines.append(f"  wire {states[1]} = ~{states[0]};")
        lines += [f"  always @({edge(clock, cell.inputs, cell.name)})",
                  f"    {states[0]} <= {expression(next_state, names, cell.name)};"]
    elif cell.latch is not None:
        states, enable, data = cell.latch
        names |= set(states)
        lines.append(f"  reg {states[0]};")
        if len(states) > 1 and any(states[1] in (function or "") for function in cell.outputs.values()):
            lines.append(f"  wire {states[1]} = ~{states[0]};")
        lines += ["  always @(*)",
                  f"    if ({expression(enable, set(cell.inputs), cell.name)}) "
                  f"{states[0]} <= {expression(data, set(cell.inputs), cell.name)};"]

    for pin, function in cell.outputs.items():
        if function is None:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, names, cell.name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(paths):
    """Kit cells instantiated in the sources, and those that are only ever instantiated without pins."""
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+(?:\\\S+|\w+)\s*\(\s*(\))?", re.M)
    connected = set()
    pinless = set()
    for path in paths:
        with open(path) as source:
            for match in instance.finditer(source.read()):
                (pinless if match.group(2) else connected).add(match.group(1))
    return sorted(connected), sorted(pinless - connected)


def write_models(output, sources):
    names, physical = used_cells(sources)
    if not names:
        raise ValueError(f"{', '.join(sources)} instantiate no kit cell")
    cells = liberty.read_cells(names)

    # tap, fill and decap cells have no Liberty view and no pins
    models = [model(cells[name]) for name in names] + [f"module {name};\nendmodule" for name in physical]
    with open(output, "w") as models_file:
        models_file.write("\n\n".join(models) + "\n")
    return len(models)


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the kit cells that some sources instantiate")
    parser.add_argument("output")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    try:
        count = write_models(args.output, args.sources)
    except (OSError, ValueError) as error:
        sys.exit(f"cell_models: {error}")
    print(f"cell_models: {count} cells into {args.output}")


if __name__ == "__main__":
    main()
