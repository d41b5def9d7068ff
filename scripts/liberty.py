import glob
import gzip
import os
import re

THRESHOLD_FILES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

TOKEN = re.compile(r"""
    \s*(?:
      /\*.*?\*/
    | (?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{
    | (?P<close>\})
    | (?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;
    | (?P<name>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?:;|\n)
    )""", re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Cell:
    def __init__(self, group):
        self.name = group.args
        self.inputs = []
        self.outputs = {}
        self.pin_flags = {}
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction")
            if direction == "input":
                self.inputs.append(pin.args)
            elif direction == "output":
                self.outputs[pin.args] = pin.attributes.get("function")
            elif direction != "internal":
                raise ValueError(f"{self.name}: pin {pin.args} has direction {direction}")
            self.pin_flags[pin.args] = {key for key, value in pin.attributes.items() if value == "true"}
        self.clock_gate = group.attributes.get("clock_gating_integrated_cell")
        self.flop = None
        self.latch = None
        self.unsupported = None
        if group.find("bus") or group.find("bundle"):
            self.unsupported = "a bus"
        for ff in group.find("ff"):
            states = [name.strip() for name in ff.args.split(",")]
            self.flop = (states, ff.attributes.get("clocked_on"), ff.attributes.get("next_state"))
            if set(ff.attributes) & {"clear", "preset"}:
                self.unsupported = "a flop with clear or preset"
        for latch in group.find("latch"):
            states = [name.strip() for name in latch.args.split(",")]
            self.latch = (states, latch.attributes.get("enable"), latch.attributes.get("data_in"))
            if set(latch.attributes) & {"clear", "preset"}:
                self.unsupported = "a latch with clear or preset"

    def pin_with(self, flag):
        pins = [pin for pin, flags in self.pin_flags.items() if flag in flags]
        if len(pins) != 1:
            raise ValueError(f"{self.name}: {len(pins)} pins are {flag}")
        return pins[0]

    def is_storage(self):
        return self.clock_gate is None and (self.flop is not None or self.latch is not None)

    def is_scan_flop(self):
        return self.flop is not None and {"SI", "SE"} <= set(self.inputs)

    def buffer_input(self):
        """The input of a one-input buffer or inverter, with its inversion, else None."""
        if self.clock_gate or self.flop or self.latch or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin = self.inputs[0]
        function = next(iter(self.outputs.values())) or ""
        text = function.replace(" ", "").replace("(", "").replace(")", "")
        if text == pin:
            return pin, False
        if text == f"!{pin}":
            return pin, True
        return None


def parse(text, origin):
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{origin}: cannot read line {line}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), match.group("group_args").strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise ValueError(f"{origin}: unbalanced braces")
        elif match.group("name"):
            stack[-1].attributes[match.group("name")] = match.group("value").strip('"')
    if len(stack) != 1:
        raise ValueError(f"{origin}: unbalanced braces")
    return root


def library_files(platform_dir, threshold):
    pattern = f"{platform_dir}/lib/NLDM/asap7sc7p5t_*_{THRESHOLD_FILES[threshold]}_TT_nldm_*.lib*"
    files = sorted(glob.glob(pattern))
    if not files:
        raise FileNotFoundError(f"no Liberty files match {pattern}")
    return files


def read_cells(names, platform_dir=None):
    """Cells of the kit by name, read from the typical Liberty files of their threshold voltage."""
    platform_dir = platform_dir or os.environ.get("PLATFORM_DIR") or f"{os.environ['FLOW_HOME']}/platforms/asap7"
    wanted = {}
    for name in names:
        match = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", name)
        if match is None:
            raise ValueError(f"{name} is not a kit cell")
        wanted.setdefault(match.group(1), set()).add(name)
    cells = {}
    for threshold, members in sorted(wanted.items()):
        for path in library_files(platform_dir, threshold):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as library:
                text = library.read()
            starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
            for index, (start, name) in enumerate(starts):
                if name not in members or name in cells:
                    continue
                end = starts[index + 1][0] if index + 1 < len(starts) else text.rindex("}")
                root = parse(text[start:end], f"{os.path.basename(path)} cell {name}")
                cells[name] = Cell(root.groups[0])
    missing = sorted(set(names) - set(cells))
    if missing:
        raise ValueError(f"no Liberty cell for {', '.join(missing)}")
    return cells
