# Floorplan and scan check

import argparse
import os
import re
import sys
from collections import defaultdict

import odb

# Targets of the specification
UTILISATION = (53.0, 3.0)
ASPECT = (1.3, 0.1)
CHANNEL_MAX = 10.0
CORRIDOR_MIN = 15.0
STREAM_REACH = 60.0
PARTITION_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
TOP_SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CHAINS = {"partition": 4, "top": 35}
STREAMS = ("act_", "grad_", "mask_", "drain_")

failures = []


def item(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {figure}")
    if not passed:
        failures.append(name)


def um(value):
    return value / dbu


def setting(name):
    value = os.environ.get(name)
    if value is None:
        item(f"setting/{name}", False, "not set in the environment")
    return value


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


# Macros inside the core, on the manufacturing grid, apart from each other
def inside_core(box):
    return (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
            and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


grid = tech.getManufacturingGrid() or 1
outside = [inst.getName() for inst in macros if not (inst.isPlaced() and inside_core(inst.getBBox()))]
off_grid = [inst.getName() for inst in macros
            if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid]
overlaps = []
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlap(first.getBBox(), second.getBBox()):
            overlaps.append(f"{first.getName()}/{second.getName()}")
item("macros/legal", not (outside or off_grid or overlaps),
     f"{len(macros)} macros, outside the core {len(outside)}, off grid {len(off_grid)}, overlapping {len(overlaps)}")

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


def tracks(layer_name, low, high):
    """Routing tracks of a layer between two coordinates across its direction."""
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        return 0
    lines = grid.getGridX() if layer.getDirection() == "VERTICAL" else grid.getGridY()
    return sum(1 for line in lines if low <= line < high)


def power_tracks(layer_name, low, high, across_low, across_high):
    """Tracks of a layer that supply wires cover in a window."""
    layer = tech.findLayer(layer_name)
    vertical = layer.getDirection() == "VERTICAL"
    covered = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
                    continue
                start, end = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
                along_low, along_high = (box.yMin(), box.yMax()) if vertical else (box.xMin(), box.xMax())
                if along_high <= across_low or along_low >= across_high or end <= low or start >= high:
                    continue
                covered += max(1, round((min(end, high) - max(start, low)) / layer.getPitch()))
    return covered


def net_boxes():
    """Bounding box of the pins of every signal net."""
    boxes = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                points.append((x, y))
            else:
                box = iterm.getInst().getBBox()
                points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        for bterm in net.getBTerms():
            for box in pin_boxes(bterm):
                points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        if len(points) > 1:
            xs, ys = zip(*points)
            boxes[net.getName()] = (min(xs), min(ys), max(xs), max(ys))
    return boxes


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
        return
    outside = sorted(set(used) - set(allowed))
    item("layers/routed", not outside, f"{routed} routed nets; " + " ".join(f"{layer} {used[layer]}" for layer in sorted(used)))


def check_scan(chains):
    print("check: scan chains")
    flops = [inst for inst in cells if re.match(r"(S?DFF|SDF|DFF)", inst.getMaster().getName())]
    scan_flops = {inst.getName() for inst in flops if inst.getMaster().findMTerm("SI") is not None}
    item("scan/flops", len(scan_flops) == len(flops), f"{len(scan_flops)} of {len(flops)} flops are scan flops")
    stitched = set()
    lengths = []
    for chain in range(chains):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            item(f"scan/chain{chain}", False, "scan input missing or unconnected")
            continue
        members, clocks, end = trace_chain(bterm.getNet(), clock_net_of)
        stitched.update(members)
        ends_well = end == f"scan_out[{chain}]" or (end is not None and "/scan_in" in end)
        if members or (end and "/scan_in" in end):
            lengths.append(len(members))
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

    # pins on the spine-facing edge, on M4 and M6
    edges = defaultdict(int)
    layers = set()
    for bterm in signal_pins:
        for box in pin_boxes(bterm):
            edges[edge_of(box)] += 1
            layers.add(box.getTechLayer().getName())
    item("pins/side", set(edges) <= {"west"}, ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))
    item("pins/layers", layers <= {"M4", "M6"}, " ".join(sorted(layers)))
    value = setting("PIN_LAYERS")
    if value is not None:
        item("setting/PIN_LAYERS", set(value.split()) <= set(PARTITION_LAYERS), value)

    # macros unturned or mirrored, none rotated, and their halos free of cells
    turned = [inst.getName() for inst in macros if inst.getOrient() not in ("R0", "MY", "MX", "R180")]
    item("macros/orientation", not turned, f"{len(macros)} macros, rotated: {turned or 'none'}")
    halo = int(round(float(os.environ.get("MACRO_HALO", "1.08")) * dbu))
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

    # routing and supply layers
    supply = {box.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
              for swire in net.getSWires() for box in swire.getWires() if not box.isVia()}
    item("layers/supply", supply <= set(PARTITION_LAYERS), " ".join(sorted(supply)) or "no grid")
    value = setting("MAX_ROUTING_LAYER")
    if value is not None:
        item("setting/MAX_ROUTING_LAYER", value in PARTITION_LAYERS, value)

    check_routed_layers(PARTITION_LAYERS)
    check_scan(SCAN_CHAINS["partition"])

# Top
else:
    print("check: top floorplan")
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "wgu_partition"),
                        key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    item("partitions/count", len(partitions) == 8, f"{len(partitions)} placed")
    if len(partitions) != 8:
        sys.exit(1)
    rows = [partitions[index:index + 2] for index in range(0, 8, 2)]
    west = [row[0] for row in rows]
    east = [row[1] for row in rows]

    # channel widths
    spine_west = max(inst.getBBox().xMax() for inst in west)
    spine_east = min(inst.getBBox().xMin() for inst in east)
    spine = um(spine_east - spine_west)
    item("channels/spine", 0 < spine <= CHANNEL_MAX, f"{spine:.2f} um")
    south = um(min(inst.getBBox().yMin() for inst in partitions) - die.yMin())
    item("channels/south", 0 < south <= CHANNEL_MAX, f"{south:.2f} um")
    for index in range(3):
        gap = um(min(inst.getBBox().yMin() for inst in rows[index + 1]) - max(inst.getBBox().yMax() for inst in rows[index]))
        item(f"channels/row{index}_row{index + 1}", 0 < gap <= CHANNEL_MAX, f"{gap:.2f} um")
    north = um(die.yMax() - max(inst.getBBox().yMax() for inst in partitions))
    item("channels/north", north <= CHANNEL_MAX, f"{north:.2f} um")
    for name in ("TOP_SPINE", "TOP_CHANNEL", "TOP_NORTH_CHANNEL"):
        value = setting(name)
        if value is not None:
            item(f"setting/{name}", float(value) <= CHANNEL_MAX, f"{value} um")

    # partitions turned so both columns face the spine
    orients = {inst.getName(): inst.getOrient() for inst in partitions}
    item("macros/orientation", {orients[inst.getName()] for inst in west} == {"MY"}
         and {orients[inst.getName()] for inst in east} == {"R0"},
         " ".join(f"{name} {orient}" for name, orient in sorted(orients.items())))

    # cells only in the channels
    inside = sum(1 for inst in cells if inst.isPlaced() and any(
        inst.getBBox().xMin() < part.getBBox().xMax() and inst.getBBox().xMax() > part.getBBox().xMin()
        and inst.getBBox().yMin() < part.getBBox().yMax() and inst.getBBox().yMax() > part.getBBox().yMin()
        for part in partitions))
    item("cells/keepout", inside == 0, f"{inside} cells over a partition")

    # no supply wire or cut on M7 in the corridors
    corridor = float(os.environ.get("TOP_CORRIDOR", CORRIDOR_MIN))
    item("setting/TOP_CORRIDOR", corridor >= CORRIDOR_MIN, f"{corridor} um")
    band_low = spine_west - int(round(corridor * dbu))
    band_high = spine_east + int(round(corridor * dbu))
    in_corridor = 0
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    names = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    names = {box.getTechLayer().getName()}
                    supply_layers |= names
                if "M7" in names and box.xMax() > band_low and box.xMin() < band_high:
                    in_corridor += 1
    item("corridors/power", in_corridor == 0, f"{in_corridor} M7 supply shapes within {corridor:g} um of the spine")
    item("layers/supply", {"M8", "M9"} <= supply_layers, " ".join(sorted(supply_layers)) or "no grid")

    # pin sides and layers
    spine_middle = (spine_west + spine_east) / 2
    middle_low = max(inst.getBBox().yMax() for inst in rows[1])
    middle_high = min(inst.getBBox().yMin() for inst in rows[2])
    stream_sides = defaultdict(int)
    misplaced = []
    layers = set()
    for bterm in signal_pins:
        name = bterm.getName()
        for box in pin_boxes(bterm):
            layers.add(box.getTechLayer().getName())
            edge = edge_of(box)
            middle = (box.xMin() + box.xMax()) / 2
            if name.startswith(STREAMS):
                distance = um(abs(middle - spine_middle)) - spine / 2
                if edge != "south" or distance > STREAM_REACH:
                    misplaced.append(name)
                stream_sides["west" if middle < spine_middle else "east"] += 1
            elif name.startswith("ring_") or name == "clk":
                if edge != "west" or not middle_low <= (box.yMin() + box.yMax()) / 2 <= middle_high:
                    misplaced.append(name)
    item("pins/side", not misplaced, f"{len(misplaced)} misplaced {misplaced[:4] if misplaced else ''}".strip())
    balance = abs(stream_sides["west"] - stream_sides["east"])
    item("pins/stream_split", balance <= 1, f"west {stream_sides['west']}, east {stream_sides['east']}")
    item("pins/layers", layers <= set(TOP_SIGNAL_LAYERS), " ".join(sorted(layers)))

    # signals against tracks at each cut across the spine
    boxes = net_boxes()
    # The cuts lie beside the partition rows, where the spine and the corridors
    # are the only way north.
    cuts = [(f"row{index}", (row[0].getBBox().yMin() + row[0].getBBox().yMax()) // 2) for index, row in enumerate(rows)]
    for name, y in cuts:
        signals = sum(1 for x_low, y_low, x_high, y_high in boxes.values()
                      if y_low < y < y_high and x_high >= band_low and x_low <= band_high)
        free = 0
        for layer, low, high in (("M3", spine_west, spine_east), ("M5", spine_west, spine_east), ("M7", band_low, band_high)):
            free += tracks(layer, low, high) - power_tracks(layer, low, high, y - 1, y + 1)
        item(f"tracks/spine_{name}", signals <= free, f"{signals} signals, {free} tracks")

    # signals against tracks in the south channel, either side of the spine
    channel_low = die.yMin()
    channel_high = min(inst.getBBox().yMin() for inst in partitions)
    for side, x in (("west", spine_west), ("east", spine_east)):
        signals = sum(1 for x_low, y_low, x_high, y_high in boxes.values()
                      if x_low < x < x_high and y_low < channel_high)
        free = 0
        for layer in ("M4", "M6"):
            free += tracks(layer, channel_low, channel_high) - power_tracks(layer, channel_low, channel_high, x - 1, x + 1)
        item(f"tracks/south_{side}", signals <= free, f"{signals} signals, {free} tracks")

    check_routed_layers(TOP_SIGNAL_LAYERS)

    # the clock trunk from the clk pin to the partitions' clk pins, on M7 once routed
    trunk = set()
    for part in partitions:
        net = part.findITerm("clk").getNet()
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
