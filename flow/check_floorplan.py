# Floorplan and scan check

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

import odb

# Targets of the specification
UTILISATION = (53.0, 3.0)
ASPECT = (1.3, 0.1)
CHANNEL_MAX = 10.0
EDGE_ROWS = 0.54
CROSSING_ZONE = 15.0
STREAM_REACH = 70.0
PIN_SPINE_KEEPOUT = 17.0
PIN_STRAP_PITCH = 10.8
PIN_STRAP_CENTRE = 5.82
PIN_STRAP_KEEPOUT = 0.24
CLOCK_PIN_TOLERANCE = 0.05
TRACK_SHARE = 0.55
TRUNK_TRACKS = 5
CUT_PITCH = 10.8
PARTITION_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
PARTITION_PIN_LAYERS = ["M5"]
TOP_SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_SUPPLY_LAYERS = ["M1", "M2", "M5", "M6", "M7", "M8", "M9"]
CROSSING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CHAINS = {"partition": 4, "top": 35}
# The activation's lower data half (bits 0 to 127) forks in the south channel from the east side,
# and the rest of the activation stream and the mask stream stand west of the spine
WEST_STREAMS = ("act_", "mask_")
EAST_STREAMS = ("grad_", "drain_")
EAST_ACT_BITS = 128
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
# Partition turn by row parity and column
ORIENTATIONS = {(0, 0): "R180", (0, 1): "MX", (1, 0): "MY", (1, 1): "R0"}

failures = []


def item(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {figure}")
    if not passed:
        failures.append(name)


def um(value):
    return value / dbu


def dbu_of(microns):
    return int(round(microns * dbu))


def setting(name):
    value = os.environ.get(name)
    if value is None:
        item(f"setting/{name}", False, "not set in the environment")
    return value


def setting_um(name, default):
    """A length setting in um; the specification's value stands in when it is missing."""
    value = setting(name)
    if value is None:
        return default, None
    try:
        return float(value), value
    except ValueError:
        item(f"setting/{name}", False, f"not a number: {value}")
        return default, None


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["partition", "top"], required=True)
parser.add_argument("--db", help="placed database")
parser.add_argument("--def", dest="def_file", help="DEF in place of a database")
parser.add_argument("--lef", action="append", default=[], help="LEF read before the DEF, technology first")
args = parser.parse_args()

# Read the layout
print(f"check: {args.level} from {args.db or args.def_file}")
db = odb.dbDatabase.create()
try:
    if args.db:
        odb.read_db(db, args.db)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
except Exception as error:
    print(f"FAIL  read                         {error}")
    sys.exit(2)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
tech = db.getTech()

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def edge_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def physical_only(inst):
    return inst.getMaster().getName().startswith(PHYSICAL_ONLY)


def inside(box, frame):
    return (box.xMin() >= frame.xMin() and box.yMin() >= frame.yMin()
            and box.xMax() <= frame.xMax() and box.yMax() <= frame.yMax())


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps_window(box, x_low, y_low, x_high, y_high):
    """Whether a box, given as its corners, overlaps a window."""
    return box[0] < x_high and box[2] > x_low and box[1] < y_high and box[3] > y_low


# Macros inside the core (the partitions inside the die at the top), on the grid, apart
# The top's east column ends at the die edge, past the last whole site of the rows.
frame, frame_name = (core, "core") if args.level == "partition" else (die, "die")
grid = tech.getManufacturingGrid() or 1
outside = [inst.getName() for inst in macros if not (inst.isPlaced() and inside(inst.getBBox(), frame))]
off_grid = [inst.getName() for inst in macros
            if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid]
overlaps = []
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlap(first.getBBox(), second.getBBox()):
            overlaps.append(f"{first.getName()}/{second.getName()}")
item("macros/legal", not (outside or off_grid or overlaps),
     f"{len(macros)} macros, outside the {frame_name} {len(outside)}, off grid {len(off_grid)}, "
     f"overlapping {len(overlaps)}")

# Every supply pin of every instance on a supply net
loose = 0
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("POWER", "GROUND"):
                loose += 1
item("supply/connected", loose == 0, f"{loose} supply pins without a supply net")

signal_pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
unplaced = [bterm.getName() for bterm in signal_pins if not list(pin_boxes(bterm))]
item("pins/placed", not unplaced, f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)} pins placed")


# Tracks and supply shapes
grids = {}


def track_lines(layer_name):
    """Track coordinates of a layer across its direction, sorted; None without a track grid."""
    if layer_name not in grids:
        layer = tech.findLayer(layer_name)
        track_grid = block.findTrackGrid(layer) if layer is not None else None
        if track_grid is None:
            grids[layer_name] = None
        else:
            lines = track_grid.getGridX() if layer.getDirection() == "VERTICAL" else track_grid.getGridY()
            grids[layer_name] = sorted(set(lines))
    return grids[layer_name]


def lines_between(lines, low, high):
    """Indices of the track lines with low <= line < high."""
    return range(bisect.bisect_left(lines, low), bisect.bisect_left(lines, high))


# Collect the supply straps and the rail via stacks through M4
supply_wires = defaultdict(list)
supply_vias = []
supply_patches = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()} if via is not None else set()
                if "M4" in layers:
                    supply_vias.append(corners(box))
            elif box.getWireShapeType() == "DRCFILL":
                supply_patches.add(box.getTechLayer().getName())
            elif box.getTechLayer() is not None:
                supply_wires[box.getTechLayer().getName()].append(corners(box))
supply_vias.sort()
via_starts = [box[0] for box in supply_vias]


def patch_note():
    if not supply_patches:
        return ""
    return f" (via-stack fill on {' '.join(sorted(supply_patches))} not counted)"


def strap_tracks(layer_name, x_low, y_low, x_high, y_high, low, high):
    """Tracks of a layer, between low and high across it, left unusable by the supply shapes
    that overlap a window: a track counts when a minimum wire on it would come within the
    strap's spacing."""
    layer = tech.findLayer(layer_name)
    lines = track_lines(layer_name) or []
    vertical = layer.getDirection() == "VERTICAL"
    half_wire = layer.getWidth() // 2
    blocked = set()
    for box in supply_wires[layer_name]:
        if not overlaps_window(box, x_low, y_low, x_high, y_high):
            continue
        start, end = (box[0], box[2]) if vertical else (box[1], box[3])
        spacing = layer.getSpacing(end - start, 0) or layer.getSpacing()
        reach = spacing + half_wire
        for index in lines_between(lines, max(low, start - reach + 1), min(high, end + reach)):
            blocked.add(index)
    return len(blocked)


def stack_tracks(x_low, y_low, x_high, y_high):
    """M4 tracks taken by the rail via stacks in a window, one track for each stack."""
    lines = track_lines("M4") or []
    taken = set()
    # The search starts 2 um early, because the vias are sorted by their west edge and none is wider.
    first = bisect.bisect_left(via_starts, x_low - dbu_of(2.0))
    for box in supply_vias[first:bisect.bisect_left(via_starts, x_high)]:
        if not overlaps_window(box, x_low, y_low, x_high, y_high):
            continue
        y = (box[1] + box[3]) // 2
        index = bisect.bisect_left(lines, y)
        nearest = min((i for i in (index - 1, index) if 0 <= i < len(lines)), key=lambda i: abs(lines[i] - y),
                      default=None)
        if nearest is not None and y_low <= lines[nearest] < y_high:
            taken.add(nearest)
    return len(taken)


# Pins of the signal nets
def net_pins():
    """Pin centres and boxes of every signal net, with the driver marked, and the nets that
    reach an unplaced instance."""
    pins = {}
    loose_nets = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = []
        for iterm in net.getITerms():
            if not iterm.getInst().isPlaced():
                loose_nets.add(net.getName())
                continue
            box = iterm.getBBox()
            x, y = centre(box)
            points.append((x, y, box.yMin(), box.yMax(), iterm.isOutputSignal()))
        for bterm in net.getBTerms():
            for box in pin_boxes(bterm):
                x, y = centre(box)
                points.append((x, y, box.yMin(), box.yMax(), bterm.getIoType() == "INPUT"))
        if len(points) > 1:
            pins[net.getName()] = points
    return pins, loose_nets


def next_on_chain(net, depth=0):
    """The scan input, partition pin or output port that a net reaches, through buffers and inverters."""
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
            return iterm
    # A chain leaves through a partition's scan input, never through an SRAM's data pin
    for iterm in net.getITerms():
        if (iterm.isInputSignal() and iterm.getInst().getMaster().isBlock()
                and iterm.getMTerm().getName().startswith("scan_in")):
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            return bterm
    if depth >= 8:
        return None
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if not iterm.isInputSignal() or not re.match(r"(BUF|INV|HB)", master.getName()):
            continue
        outputs = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
        if outputs and outputs[0].getNet() is not None:
            found = next_on_chain(outputs[0].getNet(), depth + 1)
            if found is not None:
                return found
    return None


def trace_chain(start_net, clock_of):
    """Scan flops in order from a scan input net to a port or partition pin."""
    flops, clocks, net, seen = [], set(), start_net, set()
    while net is not None:
        found = next_on_chain(net)
        if found is None:
            return flops, clocks, None
        if isinstance(found, odb.dbBTerm):
            return flops, clocks, found.getName()
        inst = found.getInst()
        if inst.getMaster().isBlock():
            return flops, clocks, f"{inst.getName()}/{found.getMTerm().getName()}"
        if inst.getName() in seen:
            return flops, clocks, None
        seen.add(inst.getName())
        flops.append(inst.getName())
        clocks.add(clock_of(inst))
        outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
        net = outputs[0].getNet() if outputs else None
    return flops, clocks, None


def clock_net_of(inst):
    """The clock a flop is on, traced back through clock gates and buffers."""
    net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.getMTerm().getName() == "CLK"), None)
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return net.getName()
        source = driver.getInst()
        inputs = [iterm for iterm in source.getITerms() if iterm.getMTerm().getName() in ("CLK", "A")]
        if not re.match(r"(ICG|BUF|INV|CKINV|CLK)", source.getMaster().getName()) or not inputs:
            return net.getName()
        net = inputs[0].getNet()
    return net.getName() if net else None


def wire_layers(net):
    """Layers of a net's routed wire, vias counted at both ends; empty when unrouted."""
    wire = net.getWire()
    layers = set()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
    return layers


def wire_segments(net):
    """Boxes of a net's routed wire segments, with their layers."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                yield shape.shape.getTechLayer().getName(), shape.shape.getBox()


def check_routed_layers(allowed):
    """Signal and clock wires on the level's own layers, once the level is routed."""
    used = defaultdict(int)
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = wire_layers(net)
        if layers:
            routed += 1
        for layer in layers:
            used[layer] += 1
    if not routed:
        print("note  layers/routed                 not routed yet, nothing to judge")
        return 0
    outside = sorted(set(used) - set(allowed))
    item("layers/routed", not outside, f"{routed} routed nets; " + " ".join(f"{layer} {used[layer]}" for layer in sorted(used)))
    return routed


def check_scan(chains):
    print("check: scan chains")
    flops = [inst for inst in cells if re.match(r"(S?DFF|SDF|DFF)", inst.getMaster().getName())]
    scan_flops = {inst.getName() for inst in flops if inst.getMaster().findMTerm("SI") is not None}
    item("scan/flops", len(scan_flops) == len(flops), f"{len(scan_flops)} of {len(flops)} flops are scan flops")
    stitched = set()
    for chain in range(chains):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            item(f"scan/chain{chain}", False, "scan input missing or unconnected")
            continue
        members, clocks, end = trace_chain(bterm.getNet(), clock_net_of)
        stitched.update(members)
        ends_well = end == f"scan_out[{chain}]" or (end is not None and "/scan_in" in end)
        item(f"scan/chain{chain}", ends_well and len(clocks) <= 1,
             f"{len(members)} flops, ends at {end}, clocks {sorted(c for c in clocks if c) or '-'}")
    item("scan/stitched", scan_flops <= stitched, f"{len(scan_flops & stitched)} of {len(scan_flops)} scan flops on a chain")


# Partition
if args.level == "partition":
    print("check: partition floorplan")
    width, height = um(die.dx()), um(die.dy())
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getType().startswith("CORE_SPACER"))
    utilisation = 100.0 * used / core_area
    item("utilisation", abs(utilisation - UTILISATION[0]) <= UTILISATION[1],
         f"{utilisation:.1f}% (target {UTILISATION[0]:.0f} +-{UTILISATION[1]:.0f})")
    aspect = width / height
    item("aspect", abs(aspect - ASPECT[0]) <= ASPECT[1], f"{aspect:.2f} ({width:.2f} x {height:.2f} um)")
    value = setting("CORE_UTILIZATION")
    if value is not None:
        item("setting/CORE_UTILIZATION", abs(float(value) - UTILISATION[0]) <= UTILISATION[1], value)
    value = setting("CORE_ASPECT")
    if value is not None:
        item("setting/CORE_ASPECT", abs(float(value) - ASPECT[0]) <= ASPECT[1], value)

    # Check the pin edge and layer
    edges = defaultdict(int)
    layers = set()
    for bterm in signal_pins:
        for box in pin_boxes(bterm):
            edges[edge_of(box)] += 1
            layers.add(box.getTechLayer().getName())
    item("pins/side", bool(edges) and set(edges) <= {"south"},
         ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())) or "no pins")
    item("pins/layers", bool(layers) and layers <= set(PARTITION_PIN_LAYERS), " ".join(sorted(layers)) or "no pins")
    value = setting("PIN_LAYERS")
    if value is not None:
        item("setting/PIN_LAYERS", value.split() == PARTITION_PIN_LAYERS, value)

    # Check the clock pin at the middle of the edge
    middle = (die.xMin() + die.xMax()) / 2
    clock = block.findBTerm("clk")
    clock_boxes = list(pin_boxes(clock)) if clock is not None else []
    if clock_boxes:
        offset = max(abs(centre(box)[0] - middle) for box in clock_boxes)
        item("pins/clock", offset <= dbu_of(CLOCK_PIN_TOLERANCE),
             f"clk {um(offset):.3f} um from the middle of the edge (x {um(middle):.3f} um), "
             f"limit {CLOCK_PIN_TOLERANCE} um")
    else:
        item("pins/clock", False, "clk missing or unplaced")

    # Keep pins off the spine end of the edge
    keepout, text = setting_um("PIN_SPINE_KEEPOUT", PIN_SPINE_KEEPOUT)
    if text is not None:
        item("setting/PIN_SPINE_KEEPOUT", keepout >= PIN_SPINE_KEEPOUT, f"{text} um")
    keepout = max(keepout, PIN_SPINE_KEEPOUT)
    starts = [(box.xMin() - die.xMin(), bterm.getName()) for bterm in signal_pins for box in pin_boxes(bterm)]
    near = [name for start, name in starts if start < dbu_of(keepout)]
    nearest = min(starts, default=None)
    item("pins/spine_keepout", nearest is not None and not near,
         f"{len(near)} pins within {keepout:g} um of the west end"
         + (f", nearest {nearest[1]} at {um(nearest[0]):.3f} um" if nearest else ""))

    # Keep pins clear of the top's M5 strap pairs
    pitch, text = setting_um("PIN_STRAP_PITCH", PIN_STRAP_PITCH)
    if text is not None:
        item("setting/PIN_STRAP_PITCH", abs(pitch - PIN_STRAP_PITCH) < 1e-6, f"{text} um")
    offset, text = setting_um("PIN_STRAP_CENTRE", PIN_STRAP_CENTRE)
    if text is not None:
        item("setting/PIN_STRAP_CENTRE", abs(offset - PIN_STRAP_CENTRE) < 1e-6, f"{text} um")
    clearance, text = setting_um("PIN_STRAP_KEEPOUT", PIN_STRAP_KEEPOUT)
    if text is not None:
        item("setting/PIN_STRAP_KEEPOUT", clearance >= PIN_STRAP_KEEPOUT, f"{text} um")
    pitch, offset, clearance = dbu_of(pitch), dbu_of(offset), dbu_of(max(clearance, PIN_STRAP_KEEPOUT))
    under = []
    for bterm in signal_pins:
        for box in pin_boxes(bterm):
            distance = (centre(box)[0] - die.xMin() - offset) % pitch
            if min(distance, pitch - distance) < clearance:
                under.append(bterm.getName())
    item("pins/strap_keepout", bool(starts) and not under,
         f"{len(under)} pin centres within {um(clearance):g} um of a strap pair centre "
         f"({um(offset):g} + k x {um(pitch):g} um from the west end)"
         + (f", first {', '.join(sorted(under)[:3])}" if under else ""))

    # Macros unturned or mirrored, none rotated, and their halos free of cells
    turned = [inst.getName() for inst in macros if inst.getOrient() not in ("R0", "MY", "MX", "R180")]
    item("macros/orientation", not turned, f"{len(macros)} macros, rotated: {turned or 'none'}")
    halo = dbu_of(float(os.environ.get("MACRO_HALO", "1.08")))
    intruders = 0
    for macro in macros:
        box = macro.getBBox()
        for inst in cells:
            if inst.getMaster().getType() == "CORE_WELLTAP" or not inst.isPlaced():
                continue
            other = inst.getBBox()
            if (other.xMax() > box.xMin() - halo and other.xMin() < box.xMax() + halo
                    and other.yMax() > box.yMin() - halo and other.yMin() < box.yMax() + halo):
                intruders += 1
    item("macros/keepout", intruders == 0, f"{intruders} cells within {um(halo):.2f} um of a macro")

    # Routing and supply layers
    supply = set(supply_wires)
    item("layers/supply", supply <= set(PARTITION_LAYERS), (" ".join(sorted(supply)) or "no grid") + patch_note())
    value = setting("MAX_ROUTING_LAYER")
    if value is not None:
        item("setting/MAX_ROUTING_LAYER", value in PARTITION_LAYERS, value)

    check_routed_layers(PARTITION_LAYERS)
    check_scan(SCAN_CHAINS["partition"])

# Top
else:
    print("check: top floorplan")
    partitions = {}
    for inst in macros:
        match = re.fullmatch(r"u_part(\d+)", inst.getName())
        if inst.getMaster().getName() == "wgu_partition" and match and inst.isPlaced():
            partitions[int(match.group(1))] = inst
    item("partitions/count", sorted(partitions) == list(range(8)),
         f"{len(partitions)} placed: {' '.join(f'u_part{number}' for number in sorted(partitions))}")
    if sorted(partitions) != list(range(8)):
        print(f"check: FAIL, {len(failures)} items failed")
        sys.exit(1)
    boxes = {number: inst.getBBox() for number, inst in partitions.items()}

    # Check each partition's row and column
    rows = [[boxes[2 * row], boxes[2 * row + 1]] for row in range(4)]
    row_low = [min(box.yMin() for box in row) for row in rows]
    row_high = [max(box.yMax() for box in row) for row in rows]
    misplaced = []
    for number, box in boxes.items():
        row, column = divmod(number, 2)
        partner = boxes[number ^ 1]
        below = boxes.get(number - 2)
        if (box.yMin() != partner.yMin() or (column == 0 and box.xMax() > partner.xMin())
                or (column == 1 and box.xMin() < partner.xMax())
                or (below is not None and (box.yMin() < below.yMax() or box.xMin() != below.xMin()))):
            misplaced.append(f"u_part{number}")
    item("macros/placement", not misplaced,
         f"{len(misplaced)} partitions out of row p/2, column p%2: {' '.join(misplaced) or 'none'}")

    # Check each partition's turn
    wrong = []
    for number, inst in sorted(partitions.items()):
        row, column = divmod(number, 2)
        expected = ORIENTATIONS[(row % 2, column)]
        if inst.getOrient() != expected:
            wrong.append(f"u_part{number} {inst.getOrient()} (expected {expected})")
    item("macros/orientation", not wrong,
         f"{len(wrong)} wrongly turned: {', '.join(wrong)}" if wrong else
         " ".join(f"u_part{number} {inst.getOrient()}" for number, inst in sorted(partitions.items())))

    # Measure the spine and the channels
    spine_west = max(boxes[number].xMax() for number in (0, 2, 4, 6))
    spine_east = min(boxes[number].xMin() for number in (1, 3, 5, 7))
    spine_centre = (spine_west + spine_east) // 2
    spine = um(spine_east - spine_west)
    item("channels/spine", 0 < spine <= CHANNEL_MAX, f"{spine:.3f} um (limit {CHANNEL_MAX:g})")
    channels = {
        "south": (core.yMin(), row_low[0]),
        "a": (row_high[0], row_low[1]),
        "c": (row_high[1], row_low[2]),
        "b": (row_high[2], row_low[3]),
    }
    for name, (low, high) in channels.items():
        gap = um(high - low)
        item(f"channels/{name}", 0 < gap <= CHANNEL_MAX, f"{gap:.3f} um (limit {CHANNEL_MAX:g})")
    north = um(die.yMax() - row_high[3])
    item("channels/north", north <= EDGE_ROWS + 1e-6, f"{north:.3f} um above row 3 (edge rows {EDGE_ROWS} um, no channel)")
    for name in ("TOP_SPINE", "TOP_CHANNEL"):
        value, text = setting_um(name, CHANNEL_MAX)
        if text is not None:
            item(f"setting/{name}", value <= CHANNEL_MAX, f"{text} um")
    zone, text = setting_um("TOP_CROSSING_ZONE", CROSSING_ZONE)
    if text is not None:
        item("setting/TOP_CROSSING_ZONE", zone >= CROSSING_ZONE, f"{text} um")
    reach, text = setting_um("TOP_STREAM_REACH", STREAM_REACH)
    if text is not None:
        item("setting/TOP_STREAM_REACH", reach <= STREAM_REACH, f"{text} um")
    zone, reach = dbu_of(max(zone, CROSSING_ZONE)), dbu_of(min(reach, STREAM_REACH))
    zone_west, zone_east = spine_west - zone, spine_east + zone

    # Check the partition pins against the top's M5 tracks
    m5_lines = track_lines("M5")
    if m5_lines is None:
        item("pins/on_tracks", False, "no M5 track grid in the top")
    else:
        on_grid = set(m5_lines)
        off = {"west": 0, "east": 0}
        total = {"west": 0, "east": 0}
        first_off = {}
        for number, inst in sorted(partitions.items()):
            column = "west" if number % 2 == 0 else "east"
            transform = inst.getTransform()
            for mterm in inst.getMaster().getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                for mpin in mterm.getMPins():
                    for shape in mpin.getGeometry():
                        ends = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                        for point in ends:
                            transform.apply(point)
                        total[column] += 1
                        x = ends[0].x() + ends[1].x()
                        if x % 2 or x // 2 not in on_grid:
                            off[column] += 1
                            first_off.setdefault(column, f"u_part{number}/{mterm.getName()} at x {x / 2 / dbu:.4f}")
        item("pins/on_tracks", total["west"] > 0 and total["east"] > 0 and not any(off.values()),
             f"off the M5 tracks: west {off['west']} of {total['west']}, east {off['east']} of {total['east']}"
             + "".join(f"; {column} first {text}" for column, text in sorted(first_off.items())))

    # Look for cells over the partitions
    cell_boxes = {inst.getName(): corners(inst.getBBox()) for inst in cells if inst.isPlaced()}
    partition_boxes = [corners(box) for box in boxes.values()]
    over = sum(1 for box in cell_boxes.values() if any(overlaps_window(box, *other) for other in partition_boxes))
    item("cells/keepout", over == 0, f"{over} cells over a partition")

    # Look for functional cells in the crossing zones
    functional = [inst for inst in cells if not physical_only(inst)]
    loose_cells = [inst for inst in functional if not inst.isPlaced()]
    bands = dict(channels)
    bands["south"] = (die.yMin(), channels["south"][1])
    in_zone = []
    for inst in functional:
        if not inst.isPlaced():
            continue
        box = cell_boxes[inst.getName()]
        for name, (low, high) in bands.items():
            if overlaps_window(box, zone_west, low, zone_east, high):
                in_zone.append(f"{inst.getName()} ({name})")
                break
    if loose_cells:
        item("zones/cells", False, f"{len(loose_cells)} of {len(functional)} functional cells not placed, nothing to judge")
    else:
        item("zones/cells", not in_zone,
             f"{len(in_zone)} functional cells within {um(zone):g} um of the spine in a channel "
             f"(taps, fillers and decaps excluded)" + (f": {', '.join(in_zone[:3])}" if in_zone else ""))

    # Look for cells other than the clock tree's in the spine beside the rows
    # The tree builder names its buffers clkbuf_* and its nets clknet_*, the trunk script clk_*.
    def clock_tree_cell(inst):
        if inst.getName().startswith("clk"):
            return True
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None and (
                    net.getSigType() == "CLOCK" or net.getName().startswith("clk")):
                return True
        return False

    in_spine = []
    for inst in functional:
        if not inst.isPlaced() or clock_tree_cell(inst):
            continue
        box = cell_boxes[inst.getName()]
        if any(overlaps_window(box, spine_west, row_low[row], spine_east, row_high[row]) for row in range(4)):
            in_spine.append(inst.getName())
    if loose_cells:
        item("zones/spine", False, f"{len(loose_cells)} functional cells not placed, nothing to judge")
    else:
        item("zones/spine", not in_spine,
             f"{len(in_spine)} cells beside the rows in the spine other than clock-tree cells "
             f"(taps, fillers and decaps excluded)" + (f": {', '.join(in_spine[:3])}" if in_spine else ""))

    # Check the supply layers
    supply = set(supply_wires)
    item("layers/supply", {"M8", "M9"} <= supply <= set(TOP_SUPPLY_LAYERS),
         (" ".join(sorted(supply)) or "no grid") + patch_note())

    # Check the stream pins beside the zones and the ring, clk and scan_en pins at channel C
    wrong_side = defaultdict(list)
    layers = set()
    stream_count = 0
    west_count = 0
    for bterm in signal_pins:
        name = bterm.getName()
        for box in pin_boxes(bterm):
            layers.add(box.getTechLayer().getName())
            edge = edge_of(box)
            y = centre(box)[1]
            if name.startswith(WEST_STREAMS + EAST_STREAMS):
                stream_count += 1
                act_bit = re.fullmatch(r"act_tdata\[(\d+)\]", name)
                if name.startswith(WEST_STREAMS) and not (act_bit and int(act_bit.group(1)) < EAST_ACT_BITS):
                    placed_well = box.xMin() >= zone_west - reach and box.xMax() <= zone_west
                else:
                    placed_well = box.xMin() >= zone_east and box.xMax() <= zone_east + reach
                if edge != "south" or not placed_well:
                    wrong_side["streams"].append(name)
            elif name.startswith("ring_") or name in ("clk", "scan_en"):
                west_count += 1
                if edge != "west" or not channels["c"][0] <= y <= channels["c"][1]:
                    wrong_side["west edge"].append(name)
    misplaced = wrong_side["streams"] + wrong_side["west edge"]
    item("pins/side", stream_count > 0 and west_count > 0 and not misplaced,
         f"{len(wrong_side['streams'])} of {stream_count} stream pins off their south-edge span, "
         f"{len(wrong_side['west edge'])} of {west_count} ring, clk and scan_en pins off the west edge at channel C"
         + (f": {', '.join(misplaced[:4])}" if misplaced else ""))
    item("pins/layers", layers <= set(TOP_SIGNAL_LAYERS), " ".join(sorted(layers)))

    routed = check_routed_layers(TOP_SIGNAL_LAYERS)
    pins, loose_nets = net_pins()
    multi_pin = len(pins) + len(loose_nets)
    routed_crossings = routed > multi_pin // 2
    placement_gap = None
    if loose_cells:
        placement_gap = f"{len(loose_cells)} of {len(functional)} functional cells not placed, nothing to estimate"
    grid_gap = None if supply_wires.get("M6") else "no M6 supply straps, so the budget cannot be set"
    m4_lines, m6_lines, m7_lines = track_lines("M4"), track_lines("M6"), track_lines("M7")
    if None in (m4_lines, m5_lines, m6_lines, m7_lines):
        grid_gap = "track grid missing on M4, M5, M6 or M7"

    def channel_at(y):
        """The channel that holds a y coordinate, or the nearest one."""
        def distance(name):
            low, high = bands[name]
            return 0 if low <= y < high else min(abs(y - low), abs(y - high))
        return min(bands, key=distance)

    def channel_tracks(name):
        low, high = channels[name]
        return len(lines_between(m4_lines, low, high)) + len(lines_between(m6_lines, low, high))

    def share_figure(count, free, unit="nets"):
        share = 100.0 * count / free if free > 0 else float("inf")
        return count <= TRACK_SHARE * free and free > 0, f"{count} {unit} on {free} tracks ({share:.0f}%, limit {TRACK_SHARE:.0%})"

    # Find the channels where the clock trunk crosses the spine
    trunk_channels = defaultdict(int)
    for net in block.getNets():
        if not net.getName().startswith("clk_trunk_"):
            continue
        crossed = set()
        if net.getWire() is not None:
            for layer, box in wire_segments(net):
                if layer in CROSSING_LAYERS and box.xMin() < spine_east and box.xMax() > spine_west:
                    y = centre(box)[1]
                    crossed |= {name for name, (low, high) in bands.items() if low <= y < high}
        else:
            points = pins.get(net.getName(), [])
            xs = [point[0] for point in points]
            if xs and min(xs) < spine_east and max(xs) > spine_west and (min(xs) < spine_west or max(xs) > spine_east):
                crossed = {name for name, (low, high) in bands.items()
                           if any(low <= point[1] < high for point in points)}
        for name in crossed:
            trunk_channels[name] += 1

    # Count the nets across the spine line in each channel
    crossings = defaultdict(int)
    if routed_crossings:
        rule = "wire segments on M2 to M7 across the spine centre line"
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getName().startswith("clk_trunk_") or net.getWire() is None:
                continue
            for layer, box in wire_segments(net):
                if layer in CROSSING_LAYERS and box.xMin() < spine_centre < box.xMax():
                    y = centre(box)[1]
                    for name, (low, high) in bands.items():
                        if low <= y < high:
                            crossings[name] += 1
    else:
        rule = "nets crossing at their far-side pin nearest the driver in y"
        for name, points in pins.items():
            if name.startswith("clk_trunk_"):
                continue
            west = [point for point in points if point[0] < spine_centre]
            east = [point for point in points if point[0] >= spine_centre]
            if not west or not east:
                continue
            driver = next((point for point in points if point[4]), points[0])
            far = east if driver[0] < spine_centre else west
            nearest = min(far, key=lambda point: abs(point[1] - driver[1]))
            crossings[channel_at(nearest[1])] += 1
    print(f"check: spine crossings counted as {rule}")
    for name, (low, high) in channels.items():
        label = f"tracks/crossing_{name}"
        gap = grid_gap or (None if routed_crossings else placement_gap)
        if gap:
            item(label, False, gap)
            continue
        total = channel_tracks(name)
        straps = strap_tracks("M6", spine_centre - 1, low, spine_centre + 1, high, low, high)
        stacks = stack_tracks(spine_west, low, spine_east, high)
        trunk = TRUNK_TRACKS * trunk_channels[name]
        free = total - straps - stacks - trunk
        unit = "wire segments across the line" if routed_crossings else "nets (far-side pin nearest the driver in y)"
        passed, figure = share_figure(crossings[name], free, unit)
        item(label, passed, f"{figure}; {total} M4 and M6 tracks less {straps} under M6 straps, "
             f"{stacks} M4 under the rail via stacks and {trunk} for the clock trunk")

    # Count the M7 runs over each partition
    for number, box in sorted(boxes.items()):
        label = f"tracks/m7_over_u_part{number}"
        gap = grid_gap or placement_gap
        if gap:
            item(label, False, gap)
            continue
        over = 0
        for points in pins.values():
            spanned = [point for point in points if box.xMin() <= point[0] <= box.xMax()]
            if any(point[1] < box.yMin() for point in spanned) and any(point[1] > box.yMax() for point in spanned):
                over += 1
        total = len(lines_between(m7_lines, box.xMin(), box.xMax()))
        straps = strap_tracks("M7", box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.xMin(), box.xMax())
        passed, figure = share_figure(over, total - straps)
        item(label, passed, f"{figure}; nets with pins below and above it, {total} tracks less {straps} under M7 straps")

    # Count the nets that leave pin channels A and B of each column
    # Each takes an M5 track at the channel's edge, to a partition pin or up to M7. Nets that stay
    # in the channel run on the lower layers.
    columns = {"west": (boxes[0].xMin(), spine_west), "east": (spine_east, boxes[1].xMax())}
    for name in ("a", "b"):
        low, high = channels[name]
        for column, (x_low, x_high) in columns.items():
            label = f"tracks/pin_channel_{name}_{column}"
            gap = grid_gap or placement_gap
            if gap:
                item(label, False, gap)
                continue
            count = sum(1 for points in pins.values()
                        if any(x_low <= point[0] < x_high and point[3] >= low and point[2] <= high for point in points)
                        and any(point[2] < low or point[3] > high for point in points))
            total = len(lines_between(m5_lines, x_low, x_high))
            straps = strap_tracks("M5", x_low, low, x_high, high, x_low, x_high)
            passed, figure = share_figure(count, total - straps)
            item(label, passed, f"{figure}; nets with a pin in the channel and one beyond it, {total} M5 tracks less {straps} under M5 straps")

    # Count the nets at cuts along each channel
    steps = die.dx() // dbu_of(CUT_PITCH) + 1
    cuts = [spine_centre + step * dbu_of(CUT_PITCH) for step in range(-steps, steps + 1)
            if step and die.xMin() < spine_centre + step * dbu_of(CUT_PITCH) < die.xMax()]
    spans = defaultdict(list)
    for points in pins.values():
        xs = [point[0] for point in points]
        for name, (low, high) in bands.items():
            if any(point[3] >= low and point[2] <= high for point in points):
                spans[name].append((min(xs), max(xs)))
    for name, (low, high) in channels.items():
        label = f"tracks/along_channel_{name}"
        gap = grid_gap or placement_gap
        if gap:
            item(label, False, gap)
            continue
        worst = None
        for cut in cuts:
            count = sum(1 for x_low, x_high in spans[name] if x_low < cut < x_high)
            straps = strap_tracks("M6", cut - 1, low, cut + 1, high, low, high)
            stacks = stack_tracks(cut - dbu_of(CUT_PITCH) // 2, low, cut + dbu_of(CUT_PITCH) // 2, high)
            free = channel_tracks(name) - straps - stacks
            if worst is None or count / max(free, 1) > worst[0] / max(worst[1], 1):
                worst = (count, free, cut)
        if worst is None:
            item(label, False, "no cut inside the die")
            continue
        passed, figure = share_figure(worst[0], worst[1])
        item(label, passed, f"worst cut at x {um(worst[2]):.2f} um: {figure}; nets with a pin in the channel "
             f"spanning the cut, of {len(cuts)} cuts every {CUT_PITCH:g} um")

    # The clock trunk from the clk pin to the partitions' clk pins, on M7 once routed
    trunk = set()
    for inst in partitions.values():
        iterm = inst.findITerm("clk")
        net = iterm.getNet() if iterm is not None else None
        while net is not None and net.getName() not in trunk:
            trunk.add(net.getName())
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                break
            inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal() and iterm.getNet()]
            net = inputs[0].getNet() if inputs else None
    trunk_layers = defaultdict(int)
    for name in trunk:
        for layer in wire_layers(block.findNet(name)):
            trunk_layers[layer] += 1
    if trunk_layers:
        item("clock/trunk_m7", "M7" in trunk_layers,
             f"{len(trunk)} trunk nets; " + " ".join(f"{layer} {trunk_layers[layer]}" for layer in sorted(trunk_layers)))
    else:
        print(f"note  clock/trunk_m7               {len(trunk)} trunk nets, not routed yet")

    check_scan(SCAN_CHAINS["top"])

print(f"check: {'FAIL' if failures else 'PASS'}, {len(failures)} items failed")
sys.exit(1 if failures else 0)
