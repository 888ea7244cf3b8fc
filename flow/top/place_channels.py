# Channel placement

import os
import re
import time

import numpy as np
import odb

start_time = time.time()
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# Cut the free core into channels
# Each row channel is split at the crossing zone beside the spine, which holds no cells so that
# the column forks can cross it on every horizontal layer. The spine itself carries only the
# clock trunk. A channel under two rows high (the edge rows above row 3) takes no cells.
partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "wgu_partition"]
middle_x = (core.xMin() + core.xMax()) / 2
spine_west = max(inst.getBBox().xMax() for inst in partitions if inst.getBBox().xMin() < middle_x)
spine_east = min(inst.getBBox().xMin() for inst in partitions if inst.getBBox().xMin() > middle_x)
zone = float(os.environ["TOP_CROSSING_ZONE"]) * dbu
zone_west = spine_west - zone
zone_east = spine_east + zone
rows = sorted({(inst.getBBox().yMin(), inst.getBBox().yMax()) for inst in partitions})
channel_names = ["south", "channel_a", "channel_c", "channel_b"]
row_height = block.getRows()[0].getSite().getHeight()
channels = []
floor = core.yMin()
for row_number, (bottom, top) in enumerate(rows):
    if bottom - floor >= 2 * row_height:
        name = channel_names[row_number]
        channels.append({"name": f"{name}_west", "box": (core.xMin(), floor, zone_west, bottom), "vertical": False})
        channels.append({"name": f"{name}_east", "box": (zone_east, floor, core.xMax(), bottom), "vertical": False})
    floor = top
density = {"south": float(os.environ["TOP_PLACE_DENSITY"]), "channel_c": float(os.environ["TOP_CHANNEL_C_DENSITY"])}
row_density = float(os.environ["TOP_ROW_DENSITY"])
for channel in channels:
    x_low, y_low, x_high, y_high = channel["box"]
    channel["length"] = x_high - x_low
    channel["width"] = y_high - y_low
    channel["density"] = density.get(channel["name"].rsplit("_", 1)[0], row_density)
    channel["profile"] = [(x_low, x_high, channel["density"])]
    channel["capacity"] = channel["length"] * channel["width"] * channel["density"]
print(f"place: {len(channels)} channel parts, south density {density['south']}, row channel density {row_density}, "
      f"crossing zone {zone_west / dbu:.2f} to {zone_east / dbu:.2f} um")

# Strip the synthesis buffers, but not the port buffers
# Their trees mix bits from both sides of the spine and from several rows,
# so the large nets get new trees by location once the cells are placed.
stripped = 0
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("BUF"):
        continue
    source = inst.findITerm("A").getNet()
    target = inst.findITerm("Y").getNet()
    if source is None or target is None or source.getBTerms() or target.getBTerms():
        continue
    loads = [iterm for iterm in target.getITerms() if iterm.getInst().getName() != inst.getName()]
    odb.dbInst.destroy(inst)
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(source)
    odb.dbNet.destroy(target)
    stripped += 1
print(f"place: {stripped} synthesis buffers stripped")

# Index the movable cells
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.isFixed()]
index = {inst.getName(): number for number, inst in enumerate(cells)}
count = len(cells)
area = np.array([float(inst.getMaster().getWidth()) * inst.getMaster().getHeight() for inst in cells])
size = np.array([(inst.getMaster().getWidth(), inst.getMaster().getHeight()) for inst in cells], dtype=float)
print(f"place: {count} cells, {area.sum() / dbu / dbu:.0f} um2")


# Find the clock nets, which the tree builds later
def is_clock(net):
    if any(bterm.getName() in ("clk", "ring_clk") for bterm in net.getBTerms()):
        return True
    return any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


# Find the scan enable net, which gets its own tree
def is_scan_enable(net):
    return any(iterm.getMTerm().getName() == "SE" for iterm in net.getITerms())


# Collect each net's movable pins and fixed points
# A wide net (a buffer's write enable or a mux select) pulls every bit slice to its centre as hard
# as a two-pin net pulls its pair, and the slices then fall in no order along the channel. At
# full weight a merge stage's nets crossed the channel's cuts 400 times against about 430 tracks.
# Nets over wide_net pins are weakened by the square of their excess.
wide_net = int(os.environ["TOP_WIDE_NET"])
pin_cell = []
pin_net = []
net_weight = []
net_pins = []
fixed_x = []
fixed_y = []
at_partition = np.zeros(count, dtype=bool)
net_members = []
net_extent = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or is_clock(net) or is_scan_enable(net):
        continue
    movable = []
    points = []
    reaches_partition = False
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getName() in index:
            movable.append(index[inst.getName()])
            continue
        reaches_partition |= inst.getMaster().isBlock()
        found, x, y = iterm.getAvgXY()
        if not found:
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        points.append((x, y))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    pins = len(movable) + len(points)
    if not movable or pins < 2:
        continue
    if reaches_partition:
        at_partition[movable] = True
    number = len(net_weight)
    net_members.append(movable)
    net_extent.append((min((point[0] for point in points), default=np.inf), max((point[0] for point in points), default=-np.inf),
                       min((point[1] for point in points), default=np.inf), max((point[1] for point in points), default=-np.inf)))
    net_weight.append(1.0 / (pins - 1) * min(1.0, wide_net / pins) ** 2)
    net_pins.append(pins)
    fixed_x.append(sum(point[0] for point in points))
    fixed_y.append(sum(point[1] for point in points))
    pin_cell += movable
    pin_net += [number] * len(movable)
pin_cell = np.array(pin_cell)
pin_net = np.array(pin_net)

# Mark the drivers of cells at partition pins as well
# A flop's QN feeds an inverter that drives the partition pins, so the flop
# belongs beside it and not in the south channel.
pin_side = at_partition.copy()
for net in block.getNets():
    members = [index[iterm.getInst().getName()] for iterm in net.getITerms() if iterm.getInst().getName() in index]
    drivers = [index[iterm.getInst().getName()] for iterm in net.getITerms()
               if iterm.isOutputSignal() and iterm.getInst().getName() in index]
    if len(members) <= 3 and drivers and pin_side[members].any():
        at_partition[drivers] = True
net_weight = np.array(net_weight)
net_pins = np.array(net_pins, dtype=float)
fixed = {"x": np.array(fixed_x, dtype=float), "y": np.array(fixed_y, dtype=float)}
print(f"place: {len(net_weight)} nets, {len(pin_cell)} movable pins")

# Build the clique model, one net at a time through its pin sum
# Each solve weighs a net by the inverse of its span on that axis from the
# last solution (down to 5 um), which turns the squared length into nearly the
# plain length. A gate with one far input then stays with its near pins.
extent = {"x": np.array([item[:2] for item in net_extent]), "y": np.array([item[2:] for item in net_extent])}
shortest = 5.0 * dbu


def net_weights(axis, values):
    if values is None:
        return net_weight
    high = extent[axis][:, 1].copy()
    low = extent[axis][:, 0].copy()
    np.maximum.at(high, pin_net, values[pin_cell])
    np.minimum.at(low, pin_net, values[pin_cell])
    return net_weight * shortest / np.maximum(high - low, shortest)


def solve(axis, weights, anchor_weight, anchor, guess):
    pin_weight = weights[pin_net]
    diagonal = np.bincount(pin_cell, weights=pin_weight * net_pins[pin_net], minlength=count)
    self_loops = np.bincount(pin_cell, weights=pin_weight, minlength=count)

    def apply(values):
        sums = np.bincount(pin_net, weights=values[pin_cell], minlength=len(weights))
        return diagonal * values - np.bincount(pin_cell, weights=pin_weight * sums[pin_net], minlength=count) + anchor_weight * values

    right = np.bincount(pin_cell, weights=pin_weight * fixed[axis][pin_net], minlength=count) + anchor_weight * anchor
    precondition = 1.0 / (diagonal - self_loops + anchor_weight)
    values = guess.copy()
    residual = right - apply(values)
    step = precondition * residual
    direction = step.copy()
    product = residual @ step
    limit = 1e-6 * np.sqrt(right @ right)
    for _ in range(400):
        image = apply(direction)
        alpha = product / (direction @ image)
        values += alpha * direction
        residual -= alpha * image
        if np.sqrt(residual @ residual) < limit:
            break
        step = precondition * residual
        following = residual @ step
        direction = step + (following / product) * direction
        product = following
    return values


def degree(weights):
    return np.maximum(np.bincount(pin_cell, weights=weights[pin_net] * (net_pins[pin_net] - 1), minlength=count), 1e-9)


# Find the nearest channel of every point
boxes = np.array([channel["box"] for channel in channels], dtype=float)
south_channels = [number for number, channel in enumerate(channels) if channel["name"].startswith("south_")]


def distances(x, y):
    dx = np.maximum(np.maximum(boxes[None, :, 0] - x[:, None], 0), x[:, None] - boxes[None, :, 2])
    dy = np.maximum(np.maximum(boxes[None, :, 1] - y[:, None], 0), y[:, None] - boxes[None, :, 3])
    return np.hypot(dx, dy)


# Spread one channel's cells along it, in order, without overlap
# Each cell takes a length of its area over the width at the target density. The cells are
# spread on the channel's capacity axis, which runs slower where a segment's density is lower,
# and mapped back. Clusters of touching cells move to the mean of their members' wishes
# (the single-row step of Abacus).
def spread(channel, members, along):
    starts = np.array([start for start, _, _ in channel["profile"]] + [channel["profile"][-1][1]], dtype=float)
    shares = np.array([share for _, _, share in channel["profile"]])
    room = np.concatenate(([0.0], np.cumsum(np.diff(starts) * shares)))
    low, high = 0.0, room[-1]
    lengths = area[members] / channel["width"]
    order = np.argsort(along)
    wishes = np.interp(along[order], starts, room) - lengths[order] / 2
    clusters = []
    for position, (wish, length) in enumerate(zip(wishes, lengths[order])):
        cluster = [position, position + 1, wish, length, 1.0]
        while True:
            start = min(max(cluster[2] / cluster[4], low), high - cluster[3])
            if not clusters:
                break
            last = clusters[-1]
            last_start = min(max(last[2] / last[4], low), high - last[3])
            if last_start + last[3] <= start:
                break
            clusters.pop()
            cluster = [last[0], cluster[1], last[2] + cluster[2] - cluster[4] * last[3], last[3] + cluster[3], last[4] + cluster[4]]
        clusters.append(cluster)
    placed = np.empty(len(members))
    for first, end, total, length, weight in clusters:
        start = min(max(total / weight, low), high - length)
        offsets = np.concatenate(([0.0], np.cumsum(lengths[order[first:end]])[:-1]))
        placed[order[first:end]] = start + offsets + lengths[order[first:end]] / 2
    return np.interp(placed, room, starts)


# Home the stage sets, forks and port logic
# Each column has a register set in each pin channel under the pins that it drives, with the
# drain merge stage of the two partitions that face each other there. The credit counters stand
# beside their stream's skid buffer, because a port's ready is the AND of its counters and the
# take goes back to every counter in the same cycle. Homed in the pin channels, that loop ran
# twice over the unit's height and missed setup by 118 ps after the tree.
# The gradient routers stand in channel C and the mask routers in channel B, where each stream
# crosses the spine line. The ring node and the register block stand in channel C at the west
# edge, beside the ring pins. The activation's port logic
# stands in the south channel on both sides of the spine, under the pins of its two halves, with
# each column's south copy on its own side and the upper half's copy west; the gradient port and
# the drain port stand east of the spine.
channel_number = {channel["name"]: number for number, channel in enumerate(channels)}
west_parts = [number for number, channel in enumerate(channels) if channel["name"].endswith("_west")]
east_parts = [number for number, channel in enumerate(channels) if channel["name"].endswith("_east")]
sides = ("west", "east")


def part(name, column):
    key = f"{name}_{sides[column]}"
    if key not in channel_number:
        raise SystemExit(f"place: no channel part {key}")
    return [channel_number[key]]


pin_channel = {0: "channel_a", 1: "channel_a", 2: "channel_b", 3: "channel_b"}
fork_channel = {"grad": "channel_c", "mask": "channel_b"}
column_unit = re.compile(r"^g_column\[(\d)\]\.u_(act|grad|mask|merge)_(south|channel_a|channel_b|fork)/")
credit_unit = re.compile(r"^g_credit\[(\d)\]\.u_(act|grad)_credit/")
fixed_homes = {
    "u_act_south_high/": part("south", 0),
    "u_registers/": part("channel_c", 0),
    "u_ring_node/": part("channel_c", 0),
    "u_write_fifo/": part("channel_c", 0),
    "u_refresh_fifo/": part("channel_c", 0),
}
# The activation's skid and framer hold both halves of the stream, whose pins stand on either
# side of the spine, so each bit slice may stand on either side.
for unit in ("u_act_skid", "u_act_framer"):
    fixed_homes[f"{unit}/"] = part("south", 0) + part("south", 1)
for unit in ("u_mask_skid", "u_mask_framer", "u_mask_slots"):
    fixed_homes[f"{unit}/"] = part("south", 0)
for unit in ("u_grad_skid", "u_grad_framer", "u_drain_port"):
    fixed_homes[f"{unit}/"] = part("south", 1)
# Registers that drive the whole unit from one place stand in channel A, a third of the way up
# from the south ports to channel B. The core reset register takes rst_n, whose input delay
# leaves half a cycle, and drives the synchronous reset of every top register with a full cycle;
# in the south channel its paths to the return registers in channel B ran about 520 um through
# three partition rows and missed setup by 135 ps after the tree's repair. The register block's
# enables, homed with the block in channel C, ran to the south ports' logic (-75 ps at the drain
# port).
relay_homes = {
    "core_rst_n_reg": part("channel_a", 0) + part("channel_a", 1),
    "u_registers/stream_enable_reg": part("channel_a", 0) + part("channel_a", 1),
    "u_registers/drain_enable_reg": part("channel_a", 0) + part("channel_a", 1),
}
permitted = np.ones((count, len(channels)), dtype=bool)
homed = np.zeros(count, dtype=bool)
homed_groups = {}


def home_cell(number, numbers, group):
    permitted[number] = False
    permitted[number, numbers] = True
    homed[number] = True
    homed_groups[group] = homed_groups.get(group, 0) + 1


for inst in cells:
    name = inst.getName().replace("\\", "")
    number = index[inst.getName()]
    if name in relay_homes:
        home_cell(number, relay_homes[name], "unit-wide registers in channel A")
        continue
    match = column_unit.match(name)
    if match:
        column, unit, place_name = int(match.group(1)), match.group(2), match.group(3)
        if place_name == "fork":
            place_name = fork_channel[unit]
        home_cell(number, part(place_name, column), f"column {unit} {place_name}")
        continue
    match = credit_unit.match(name)
    if match:
        home_cell(number, part("south", 0 if match.group(2) == "act" else 1), f"{match.group(2)} credit counters")
        continue
    for prefix, numbers in fixed_homes.items():
        if name.startswith(prefix):
            home_cell(number, numbers, prefix.strip("/"))

# Home the rest of the cells at partition pins to their pin channel
# The partition returns' registers and the inverters before the partitions' inputs join the
# stage set of the partition that they serve. A cell at the pins of partitions in more than one
# pin channel, such as a reset or scan enable buffer, stays free.
pin_homes = {}
for net in block.getNets():
    channels_reached = set()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        match = re.fullmatch(r"u_part(\d+)", inst.getName())
        if inst.getMaster().isBlock() and match:
            partition = int(match.group(1))
            channels_reached.add((pin_channel[partition // 2], partition % 2))
    if not channels_reached:
        continue
    for iterm in net.getITerms():
        number = index.get(iterm.getInst().getName())
        if number is not None:
            pin_homes.setdefault(number, set()).update(channels_reached)
for number, reached in pin_homes.items():
    if homed[number] or len(reached) != 1:
        continue
    name, column = reached.pop()
    home_cell(number, part(name, column), "cells at one pin channel's partition pins")
# Keep each activation bit slice on the side of its pin
# A slice of the skid buffer and the framer that stands across the spine from its pin crosses
# the south channel's crossing zone twice, once on the way in and once to the far column's copy.
# Homed only to the south channel, the slices of the split stream fell on both sides of the spine,
# and 339 nets crossed it there against the fork's 128 bits and its control. Each cell that a data
# or control pin reaches through nets of at most slice_loads loads within the skid and the framer
# therefore takes that pin's side, unless pins of both sides reach it.
slice_units = ("u_act_skid/", "u_act_framer/")
slice_loads = 4
slice_sides = {}
for bterm in block.getBTerms():
    if not bterm.getName().startswith("act_t") or bterm.getIoType() != "INPUT" or not bterm.getBPins():
        continue
    box = bterm.getBPins()[0].getBBox()
    side = 0 if (box.xMin() + box.xMax()) / 2 < middle_x else 1
    frontier = [bterm.getNet()]
    seen = set()
    while frontier:
        following = []
        for net in frontier:
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(loads) > slice_loads:
                continue
            for iterm in loads:
                inst = iterm.getInst()
                name = inst.getName()
                if name in seen or name not in index:
                    continue
                # The port's input buffer leads into the skid
                if not name.replace("\\", "").startswith(slice_units) and not net.getBTerms():
                    continue
                seen.add(name)
                slice_sides.setdefault(index[name], set()).add(side)
                following += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
        frontier = following
for number, reached in slice_sides.items():
    if len(reached) == 1:
        home_cell(number, part("south", reached.pop()), "activation slices on their pin's side")
# Keep the inverters on the unit-wide registers' outputs beside them
# A flop here gives only QN, so an inverter drives each unit-wide net. Left free, the core reset's
# inverter stood in the south channel among most of its loads, and the reset ran from channel A
# down to it and back up to channel C, about 340 um further than from channel A (routed top of
# 00b9aa1, setup -38.3 ps into the register block).
for inst in cells:
    name = inst.getName().replace("\\", "")
    if name not in relay_homes:
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        for load in net.getITerms():
            cell = load.getInst()
            number = index.get(cell.getName())
            inputs = [pin for pin in cell.getITerms() if pin.isInputSignal()]
            if load.isInputSignal() and number is not None and len(inputs) == 1:
                home_cell(number, relay_homes[name], "inverters of the unit-wide registers")
missing = [name for name in relay_homes if name not in {inst.getName().replace("\\", "") for inst in cells}]
if missing:
    raise SystemExit(f"place: no register {', '.join(missing)} to home in channel A")
for group, members in sorted(homed_groups.items()):
    print(f"place: {members} cells homed as {group}")


# Put every cell in a channel with room
# Cells that drive or read a partition pin stay out of the south channel, so
# their nets run up the spine without a crossing in the south channel.
# A channel over its capacity sheds the cells that lose least by moving to
# their next channel.
# Share the cells that the spine's two sides pull equally between them
# A cell whose solved place lies at the spine's centre is as near the west part of a channel as
# the east part, and the first listed won every tie, which filled one side. Such cells alternate.
# The rest of the crossing zone goes to its nearer side: alternating every cell in the zone split
# the activation's control slices across the spine, and 70 of the 259 nets that crossed it in the
# south channel were a skid or framer slice's own.
alternate = np.arange(count) % 2 == 1
tie = 0.5 * dbu


def side_bias(x):
    bias = np.zeros((count, len(channels)))
    inside = np.abs(x - (spine_west + spine_east) / 2) < tie
    bias[np.ix_(inside & alternate, west_parts)] = zone_east - zone_west
    bias[np.ix_(inside & ~alternate, east_parts)] = zone_east - zone_west
    return bias


def legalise(x, y):
    gap = distances(x, y) + side_bias(x)
    gap[np.ix_(at_partition & ~homed, south_channels)] = np.inf
    gap[~permitted] = np.inf
    choice = np.argmin(gap, axis=1)
    capacity = np.array([channel["capacity"] for channel in channels])
    for _ in range(len(channels) * 2):
        load = np.bincount(choice, weights=area, minlength=len(channels))
        over = np.flatnonzero(load > capacity)
        if not len(over):
            break
        for number in over:
            members = np.flatnonzero(choice == number)
            others = gap[members].copy()
            others[:, number] = np.inf
            others[:, load >= capacity] = np.inf
            alternative = np.argmin(others, axis=1)
            cost = others[np.arange(len(members)), alternative] - gap[members, number]
            movable = np.isfinite(cost)
            members, alternative, cost = members[movable], alternative[movable], cost[movable]
            excess = load[number] - capacity[number]
            moved = np.cumsum(area[members[np.argsort(cost)]]) - area[members[np.argsort(cost)]] < excess
            leaving = members[np.argsort(cost)][moved]
            choice[leaving] = alternative[np.argsort(cost)][moved]
    spread_x, spread_y = arrange(x, y, choice)
    return spread_x, spread_y, choice


def arrange(x, y, choice):
    spread_x = x.copy()
    spread_y = y.copy()
    for number, channel in enumerate(channels):
        members = np.flatnonzero(choice == number)
        if not len(members):
            continue
        x_low, y_low, x_high, y_high = channel["box"]
        across_x = np.clip(x[members], x_low + size[members, 0] / 2, x_high - size[members, 0] / 2)
        across_y = np.clip(y[members], y_low + size[members, 1] / 2, y_high - size[members, 1] / 2)
        if channel["vertical"]:
            spread_x[members] = across_x
            spread_y[members] = spread(channel, members, np.clip(y[members], y_low, y_high))
        else:
            spread_y[members] = across_y
            spread_x[members] = spread(channel, members, np.clip(x[members], x_low, x_high))
    return spread_x, spread_y


# Solve for wire length, then pull towards the spread positions in rounds
middle = np.full(count, (core.xMin() + core.xMax()) / 2.0), np.full(count, (core.yMin() + core.yMax()) / 2.0)
anchor = 1e-4 * degree(net_weight).mean()
x = solve("x", net_weight, anchor, middle[0], middle[0])
y = solve("y", net_weight, anchor, middle[1], middle[1])
for _ in range(4):
    x_weights, y_weights = net_weights("x", x), net_weights("y", y)
    x = solve("x", x_weights, 1e-4 * degree(x_weights).mean(), middle[0], x)
    y = solve("y", y_weights, 1e-4 * degree(y_weights).mean(), middle[1], y)
print(f"place: wire length solve done in {time.time() - start_time:.0f} s")


def wire_length(x, y):
    total = 0.0
    for values, axis in ((x, "x"), (y, "y")):
        high = np.full(len(net_weight), -np.inf)
        low = np.full(len(net_weight), np.inf)
        np.maximum.at(high, pin_net, values[pin_cell])
        np.minimum.at(low, pin_net, values[pin_cell])
        total += (high - low).sum()
    return total / dbu


for round_number in range(8):
    anchor_x, anchor_y, choice = legalise(x, y)
    print(f"place: round {round_number}, movable wire length {wire_length(x, y):.0f} um solved, "
          f"{wire_length(anchor_x, anchor_y):.0f} um spread")
    x_weights, y_weights = net_weights("x", x), net_weights("y", y)
    pull = 0.02 * (2.5 ** round_number)
    x = solve("x", x_weights, pull * degree(x_weights), anchor_x, anchor_x)
    y = solve("y", y_weights, pull * degree(y_weights), anchor_y, anchor_y)
x, y, choice = legalise(x, y)

# Write the positions, cell centres given
for number, inst in enumerate(cells):
    inst.setLocation(int(x[number] - size[number, 0] / 2), int(y[number] - size[number, 1] / 2))
    inst.setPlacementStatus("PLACED")
for number, channel in enumerate(channels):
    members = choice == number
    used = area[members].sum() / (channel["length"] * channel["width"])
    print(f"place: {channel['name']:9s} {members.sum():6d} cells, {100 * used:5.1f}% of its area")
print(f"place: movable wire length {wire_length(x, y):.0f} um, {time.time() - start_time:.0f} s")

# Rebuild the buffer trees of the large nets by location
# Each group of at most 12 loads, cut first by channel part (which also cuts at the spine) and
# then in halves across its longer side, gets a buffer at its centre, and the buffers are grouped
# again up to the driver. Cut only at the spine, the core reset's tree joined loads of channels B
# and the south channel under buffers at their centres, over the partitions between them, and its
# path to channel B ran 1,100 ps through 13 buffers.
# repair_design alone chains its buffers on such nets (drain_tready reached
# 136 enables through 15 buffers in series).
leaf = 12
tree_buffer = db.findMaster("BUFx4f_ASAP7_75t_R")
supplies = {"VDD": block.findNet("VDD"), "VSS": block.findNet("VSS")}
buffers = 0


def pin_place(iterm):
    found, pin_x, pin_y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        pin_x, pin_y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return pin_x, pin_y


def channel_part_of(x, y):
    def distance(channel):
        x_low, y_low, x_high, y_high = channel["box"]
        return max(x_low - x, 0, x - x_high) + max(y_low - y, 0, y - y_high)
    return min(range(len(channels)), key=lambda number: distance(channels[number]))


def groups_of(sinks, first=False):
    if len(sinks) <= leaf:
        return [sinks]
    if first:
        parts = {}
        for sink in sinks:
            parts.setdefault(channel_part_of(sink[1], sink[2]), []).append(sink)
        if len(parts) > 1:
            return [group for number in sorted(parts) for group in groups_of(parts[number])]
    xs = [sink[1] for sink in sinks]
    ys = [sink[2] for sink in sinks]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(sinks, key=lambda sink: sink[axis])
    half = len(ordered) // 2
    return groups_of(ordered[:half]) + groups_of(ordered[half:])


for net in list(block.getNets()):
    if net.getSigType() in ("POWER", "GROUND") or is_clock(net):
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]

    # Leave the partitions' scan_en pins on the root net
    # Each partition's own scan_en tree takes 460 ps, so a tree level more
    # there costs setup that the scan flops' enables do not need.
    if is_scan_enable(net):
        loads = [iterm for iterm in loads if not iterm.getInst().getMaster().isBlock()]
    if len(loads) <= 40 or any(driver.getInst().getMaster().getType().startswith("CORE_TIE") for driver in drivers):
        continue
    sinks = [(iterm, *pin_place(iterm)) for iterm in loads]
    while len(sinks) > leaf:
        parents = []
        for group in groups_of(sinks, first=True):
            buffer = odb.dbInst.create(block, tree_buffer, f"fanout_buffer{buffers}")
            branch = odb.dbNet.create(block, f"fanout_net{buffers}")
            buffers += 1
            for pin, supply in supplies.items():
                buffer.findITerm(pin).connect(supply)
            centre_x = sum(sink[1] for sink in group) // len(group)
            centre_y = sum(sink[2] for sink in group) // len(group)
            buffer.setLocation(int(centre_x), int(centre_y))
            buffer.setPlacementStatus("PLACED")
            buffer.findITerm("Y").connect(branch)
            for sink in group:
                if isinstance(sink[0], odb.dbITerm):
                    sink[0].disconnect()
                    sink[0].connect(branch)
                else:
                    sink[0].findITerm("A").connect(branch)
            parents.append((buffer, centre_x, centre_y))
        sinks = parents
    for sink in sinks:
        if not isinstance(sink[0], odb.dbITerm):
            sink[0].findITerm("A").connect(net)
print(f"place: {buffers} buffers in location trees on nets over 40 loads")

odb.write_db(db, os.environ["OUT_DB"])
