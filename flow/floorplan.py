import fnmatch
import math
import os
import re

import odb
import openroad


def setting(name):
    return os.environ[name]


def number(name):
    return float(os.environ[name])


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def spread(desired, low, high, pitch):
    """Move sorted coordinates apart to at least pitch, keeping them within low..high."""
    placed = []
    for value in desired:
        value = max(value, low)
        if placed:
            value = max(value, placed[-1] + pitch)
        placed.append(value)
    for index in range(len(placed) - 1, -1, -1):
        ceiling = high if index == len(placed) - 1 else placed[index + 1] - pitch
        placed[index] = min(placed[index], ceiling)
    if placed and placed[0] < low:
        raise SystemExit(f"floorplan: {len(placed)} pins do not fit between {low} and {high}")
    return placed


tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    # evalTclString swallows Tcl errors, so catch them here and stop
    status = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set message}} else {{set ok {{}}}}")
    if status:
        raise SystemExit(f"floorplan: {command.split()[0]} failed: {status}")


platform = setting("PLATFORM_DIR")
out = setting("FLOW_DIR")

# libraries and netlist
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in setting("SYNTH_VT").split():
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for macro in (setting("SRF_MACRO"), setting("SCRATCHPAD_MACRO")):
    tech.readLef(f"{platform}/lef/{macro}.lef")
design.readVerilog(f"{out}/synth.v")
design.link(setting("DESIGN"))

db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# standard cell area, with each flop counted at the size of the scan flop that replaces it
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area_um2(master)
        continue
    flop = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
    if flop:
        master = db.findMaster(f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}")
    cell_area += area_um2(master)

# core outline
sites = [site for library in db.getLibs() for site in library.getSites() if site.getName() == "asap7sc7p5t"]
if not sites:
    raise SystemExit("floorplan: no asap7sc7p5t site in the libraries")
site_width = sites[0].getWidth() / dbu
row_height = sites[0].getHeight() / dbu
utilization = number("CORE_UTILIZATION") / 100.0
core_area = (cell_area + macro_area) / utilization
core_width = max(math.sqrt(core_area * number("CORE_ASPECT")), number("CORE_MIN_WIDTH"))
core_width = math.ceil(core_width / site_width - 1e-9) * site_width
core_height = math.ceil(core_area / core_width / row_height - 1e-9) * row_height
margin = number("CORE_MARGIN")
die = (0, 0, to_dbu(core_width + 2 * margin), to_dbu(core_height + 2 * margin))
core = (to_dbu(margin), to_dbu(margin), to_dbu(margin + core_width), to_dbu(margin + core_height))

tcl(f"initialize_floorplan -site asap7sc7p5t "
    f"-die_area {{{' '.join(str(v / dbu) for v in die)}}} "
    f"-core_area {{{' '.join(str(v / dbu) for v in core)}}}")
tcl(f"source {platform}/openRoad/make_tracks.tcl")


def track_positions(layer_name, horizontal):
    grid = block.findTrackGrid(db.getTech().findLayer(layer_name))
    return sorted(grid.getGridY() if horizontal else grid.getGridX())


def snap_up(value, positions, offset):
    """The smallest v >= value such that v + offset lies on a track."""
    for position in positions:
        if position - offset >= value:
            return position - offset
    raise SystemExit(f"floorplan: no track at or above {value / dbu} um")


def pin_offset(master):
    """Distance from the master's lower edge to the centre of its lowest signal pin."""
    lowest = None
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                centre = (box.yMin() + box.yMax()) // 2
                if lowest is None or centre < lowest[0]:
                    lowest = (centre, box.getTechLayer().getName())
    return lowest


def place_macro(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    inst.setLocation(2 * x - box.xMin(), 2 * y - box.yMin())
    inst.setPlacementStatus("FIRM")


# SRF row: four mirrored pairs along the south edge, pin edges facing a shared channel
srf = sorted((i for i in block.getInsts() if i.getMaster().getName() == setting("SRF_MACRO")),
             key=lambda inst: natural_key(inst.getName()))
if len(srf) != 8:
    raise SystemExit(f"floorplan: expected 8 {setting('SRF_MACRO')} instances, found {len(srf)}")
bank_width = srf[0].getMaster().getWidth()
bank_height = srf[0].getMaster().getHeight()
channel = to_dbu(number("SRF_CHANNEL"))
row_length = 8 * bank_width + 4 * channel
if row_length + 2 * to_dbu(number("SRF_END_MARGIN")) > core[2] - core[0]:
    raise SystemExit("floorplan: the SRF row does not fit the core width")
offset, pin_layer = pin_offset(srf[0].getMaster())
srf_y = snap_up(core[1], track_positions(pin_layer, True), offset)
x = core[0] + ((core[2] - core[0]) - row_length) // 2
channels = []
for pair in range(4):
    left, right = srf[2 * pair], srf[2 * pair + 1]
    place_macro(left, x, srf_y, "MY")
    place_macro(right, x + bank_width + channel, srf_y, "R0")
    channels.append((x + bank_width, srf_y, x + bank_width + channel, srf_y + bank_height))
    x += 2 * bank_width + channel

# scratchpad on the west edge at mid height, pins facing east
scratchpads = [i for i in block.getInsts() if i.getMaster().getName() == setting("SCRATCHPAD_MACRO")]
if len(scratchpads) != 1:
    raise SystemExit(f"floorplan: expected 1 {setting('SCRATCHPAD_MACRO')} instance, found {len(scratchpads)}")
scratchpad = scratchpads[0]
offset, pin_layer = pin_offset(scratchpad.getMaster())
middle = (core[1] + core[3] - scratchpad.getMaster().getHeight()) // 2
place_macro(scratchpad, core[0], snap_up(middle, track_positions(pin_layer, True), offset), "MY")

# keep-outs
halo = to_dbu(number("MACRO_HALO"))
for inst in srf + scratchpads:
    odb.dbBox_create(inst, halo, halo, halo, halo)
for box in channels:
    blockage = odb.dbBlockage_create(block, *box)
    blockage.setSoft()

# taps at the platform's values
tcl(f"tapcell -distance {setting('TAP_DISTANCE')} -tapcell_master {setting('TAP_CELL')} "
    f"-endcap_master {setting('TAP_CELL')} -halo_width_x {setting('MACRO_HALO')} "
    f"-halo_width_y {setting('MACRO_HALO')}")

# pins by interface
edges = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    matches = [edge for edge in ("NORTH", "EAST", "SOUTH", "WEST")
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in setting(f"PINS_{edge}").split())]
    if len(matches) != 1:
        raise SystemExit(f"floorplan: port {name} matches edges {matches or 'none'}")
    edges.setdefault(matches[0], []).append(name)
for edge in edges:
    edges[edge].sort(key=bus_key)


def arrange(desired, low, high, pitch, anchors):
    """Legal coordinates for {name: desired}; anchored names keep their coordinate."""
    ordered = sorted(desired, key=lambda name: (anchors.get(name, desired[name]), name))
    result = dict(anchors)
    segment = []
    floor = low
    for name in ordered + [None]:
        if name is None or name in anchors:
            ceiling = high if name is None else anchors[name] - pitch
            for item, value in zip(segment, spread([desired[i] for i in segment], floor, ceiling, pitch)):
                result[item] = value
            segment = []
            if name is not None:
                floor = anchors[name] + pitch
        else:
            segment.append(name)
    return result


def evenly(names, low, high):
    if len(names) == 1:
        return {names[0]: (low + high) / 2}
    step = (high - low) / (len(names) - 1)
    return {name: low + index * step for index, name in enumerate(names)}


pitch = to_dbu(number("PIN_PITCH"))
core_middle_x = (core[0] + core[2]) / 2
srf_top = srf_y + bank_height + halo
coordinates = {}

# north: the word and immediate across the edge, clock at the centre with reset and stall beside it
north = edges["NORTH"]
singles = [name for name in north if "[" not in name]
buses = [name for name in north if "[" in name]
half = len(buses) // 2
order = buses[:half] + sorted(singles, key=lambda name: name != "clk") + buses[half:]
coordinates["NORTH"] = arrange(evenly(order, core[0], core[2]), core[0], core[2], pitch,
                               {"clk": core_middle_x})

# east: exchange in and out bits interleaved over the middle half of the edge
east = sorted(edges["EAST"], key=lambda name: (bus_key(name)[1], name))
quarter = (core[3] - srf_top) / 4
east_low, east_high = srf_top + quarter, core[3] - quarter
coordinates["EAST"] = arrange(evenly(east, east_low, east_high), srf_top, core[3], pitch, {})

# south: link in on the west half, link out on the east half, across the SRF row
south = edges["SOUTH"]
coordinates["SOUTH"] = arrange(evenly(south, core[0], core[2]), core[0], core[2], pitch, {})

# west: ring pins facing the scratchpad, each clk chain's scan pins at the height of its band
west = edges["WEST"]
chains = int(setting("SCAN_CLOCK_CHAINS"))
band = (core[3] - srf_top) / chains
desired = {}
ring = [name for name in west if not name.startswith("scan_")]
ring.sort(key=lambda name: (name.startswith("ring_out") - name.startswith("ring_in"), bus_key(name)))
scratchpad_box = scratchpad.getBBox()
ring_middle = (scratchpad_box.yMin() + scratchpad_box.yMax()) / 2
# ring pins at twice the pitch, so that the scan ports can later move in between them
ring_extent = (len(ring) - 1) * pitch
desired.update(evenly(ring, ring_middle - ring_extent, ring_middle + ring_extent))
for name in west:
    if name.startswith("scan_"):
        base, bit = bus_key(name)
        if base == "scan_en" or bit >= chains:
            desired[name] = ring_middle + (0.5 if base == "scan_in" else 1.0 if base == "scan_out" else 0.0)
        else:
            desired[name] = srf_top + (bit + 0.5) * band + (pitch if base == "scan_out" else 0)
coordinates["WEST"] = arrange(desired, srf_top, core[3], pitch, {})

for edge, places in coordinates.items():
    layer = db.getTech().findLayer(setting(f"PIN_LAYER_{edge}"))
    horizontal = edge in ("EAST", "WEST")
    tracks = track_positions(layer.getName(), horizontal)
    width = layer.getWidth()
    depth = max(to_dbu(0.2), int(math.ceil(layer.getArea() * dbu * dbu / width)))
    used = set()
    for name, value in places.items():
        track = min(tracks, key=lambda position: abs(position - value))
        if track in used:
            raise SystemExit(f"floorplan: pin {name} lands on a used track")
        used.add(track)
        low, high = track - width // 2, track - width // 2 + width
        if edge == "NORTH":
            box = (low, die[3] - depth, high, die[3])
        elif edge == "SOUTH":
            box = (low, die[1], high, die[1] + depth)
        elif edge == "EAST":
            box = (die[2] - depth, low, die[2], high)
        else:
            box = (die[0], low, die[0] + depth, high)
        pin = odb.dbBPin_create(block.findBTerm(name))
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")


def is_flop(inst):
    pins = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
    return {"CLK", "D"} <= pins


def flops_fed_by(nets, depth):
    """Flops whose D pin the nets reach through at most depth gates."""
    found = set()
    frontier = list(nets)
    for level in range(depth + 1):
        following = []
        for net in frontier:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if is_flop(inst):
                    if iterm.getMTerm().getName() == "D":
                        found.add(inst)
                elif level < depth and not inst.getMaster().isBlock():
                    following.extend(o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet())
        frontier = following
    return found


def flops_feeding(nets, depth):
    """Flops that drive the nets through at most depth gates."""
    found = set()
    frontier = list(nets)
    for level in range(depth + 1):
        following = []
        for net in frontier:
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if is_flop(inst):
                    found.add(inst)
                elif level < depth and not inst.getMaster().isBlock():
                    following.extend(i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet())
        frontier = following
    return found


def port_nets(pattern):
    return [bterm.getNet() for bterm in block.getBTerms()
            if fnmatch.fnmatchcase(bterm.getName(), pattern) and bterm.getNet()]


hierarchy = {}
with open(f"{out}/synth_hierarchy.txt") as listing:
    for line in listing:
        module, path = line.split()
        hierarchy.setdefault(module, []).append(path)


def unit_cells(module):
    prefixes = [path.replace("[", "\\[").replace("]", "\\]") + "." for path in hierarchy.get(module, [])]
    return {inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getName().startswith(tuple(prefixes))}


density = number("PLACE_DENSITY")


def guide(name, members, box):
    region = odb.dbRegion_create(block, name)
    region.setRegionType("SUGGESTED")
    odb.dbBox_create(region, *box)
    for inst in members:
        region.addInst(inst)


def depth_for(members, length, minimum):
    area = sum(area_um2(inst.getMaster()) for inst in members) * dbu * dbu
    return max(to_dbu(minimum), int(area / density / length))


# region guides: the IR under its pins, the exchange flops at their pins, the stream engine above the SRF row
ir = flops_fed_by(port_nets("seq_instr*") + port_nets("seq_imm*"), 2)
ir_depth = depth_for(ir, core[2] - core[0], number("REGION_IR_MIN_DEPTH"))
guide("ir", ir, (core[0], core[3] - ir_depth, core[2], core[3]))

exchange = (flops_fed_by(port_nets("xch_in*"), 2) | flops_feeding(port_nets("xch_out*"), 2)) - ir
east_span = (int(east_low) - pitch, int(east_high) + pitch)
exchange_depth = depth_for(exchange, east_span[1] - east_span[0], number("REGION_EXCHANGE_MIN_DEPTH"))
guide("exchange", exchange, (core[2] - exchange_depth, east_span[0], core[2], east_span[1]))

stream = unit_cells("vc_stream") - ir - exchange
stream_depth = depth_for(stream, core[2] - core[0], number("REGION_STREAM_MIN_DEPTH"))
guide("stream", stream, (core[0], srf_top, core[2], srf_top + stream_depth))

with open(f"{out}/floorplan.txt", "w") as report:
    print(f"standard cells, scan flops counted  {cell_area:10.1f} um2", file=report)
    print(f"macros                              {macro_area:10.1f} um2", file=report)
    print(f"core  {core_width:8.3f} x {core_height:8.3f} um  {core_width * core_height:10.1f} um2", file=report)
    print(f"die   {die[2] / dbu:8.3f} x {die[3] / dbu:8.3f} um  {die[2] * die[3] / dbu / dbu:10.1f} um2", file=report)
    print(f"utilization {(cell_area + macro_area) / (core_width * core_height) * 100:.1f}%", file=report)
    for name, members, depth in (("ir", ir, ir_depth), ("exchange", exchange, exchange_depth),
                                 ("stream", stream, stream_depth)):
        print(f"region {name:9s} {len(members):6d} cells  depth {depth / dbu:6.2f} um", file=report)

design.writeDb(f"{out}/floorplan.odb")
