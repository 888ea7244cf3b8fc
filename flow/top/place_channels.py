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
# Each channel is a box with its long axis. The row channels run the full
# width and own the crossings, so the spine is cut into one stretch a row.
# The south channel is split at the spine edges instead, because only its M4
# and M6 tracks cross them, so each stream's port logic must stay on the side
# of its pins.
partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "wgu_partition"]
spine_west = max(inst.getBBox().xMax() for inst in partitions if inst.getOrient() == "MY")
spine_east = min(inst.getBBox().xMin() for inst in partitions if inst.getOrient() != "MY")
rows = sorted({(inst.getBBox().yMin(), inst.getBBox().yMax()) for inst in partitions})
# The row channels are split at the spine edges too, so that a side can be
# given to a group of cells (see the drain buffers below).
channels = []
floor = core.yMin()
for row_number, (bottom, top) in enumerate(rows + [(core.yMax(), core.yMax())]):
    name = "south" if floor == core.yMin() else f"between{row_number}"
    if bottom > floor:
        channels.append({"name": f"{name}_west", "box": (core.xMin(), floor, spine_west, bottom), "vertical": False})
        channels.append({"name": f"{name}_middle", "box": (spine_west, floor, spine_east, bottom), "vertical": False})
        channels.append({"name": f"{name}_east", "box": (spine_east, floor, core.xMax(), bottom), "vertical": False})
    if top > bottom:
        channels.append({"name": f"spine{len(channels)}", "box": (spine_west, bottom, spine_east, top), "vertical": True})
    floor = top
# The channels between the rows are filled less densely than the south one, since the feeds'
# repeaters come down into them after repair: at 0.5 the detailed placer could not place 848
# cells of the channels between rows 0 and 1 and rows 1 and 2 within 20 um, where the
# stretch beside the corridors stood at 84 to 117% after the repeaters came in.
density = {True: float(os.environ["TOP_SPINE_DENSITY"]), False: float(os.environ["TOP_PLACE_DENSITY"])}
row_density = float(os.environ["TOP_ROW_DENSITY"])
for channel in channels:
    x_low, y_low, x_high, y_high = channel["box"]
    channel["length"] = (y_high - y_low) if channel["vertical"] else (x_high - x_low)
    channel["width"] = (x_high - x_low) if channel["vertical"] else (y_high - y_low)
    channel["density"] = density[channel["vertical"]]
    if not channel["vertical"] and not channel["name"].startswith("south_"):
        channel["density"] = row_density

# Fill the square below the spine to 80%
# It holds the logic that reaches both halves of the south channel, which
# would otherwise cross a spine edge twice.
next(channel for channel in channels if channel["name"] == "south_middle")["density"] = 0.8

# Leave room for repeaters where the corridors cross the row channels
# The feeds to the row copies run over the partitions in the M7 corridors beside the spine, and
# repair puts a repeater on them every 200 um or so, which then moves into the row channel at
# the corridor. With the channels filled to one density throughout, the stretch within 45 um
# of the spine held 104% of its area after repair and the second legalisation ran for over 25
# minutes. Each row channel above the south one is therefore filled less densely over the
# corridors and the spine crossing. Each channel carries its density as segments along its axis.
corridor = float(os.environ["TOP_CORRIDOR"]) * dbu
corridor_density = float(os.environ["TOP_CORRIDOR_DENSITY"])
for channel in channels:
    x_low, y_low, x_high, y_high = channel["box"]
    low, high = (y_low, y_high) if channel["vertical"] else (x_low, x_high)
    channel["profile"] = [(low, high, channel["density"])]
    if channel["vertical"] or channel["name"].startswith("south_"):
        continue
    if channel["name"].endswith("_west"):
        channel["profile"] = [(low, high - corridor, channel["density"]), (high - corridor, high, corridor_density)]
    elif channel["name"].endswith("_east"):
        channel["profile"] = [(low, low + corridor, corridor_density), (low + corridor, high, channel["density"])]
    else:
        channel["profile"] = [(low, high, corridor_density)]
for channel in channels:
    channel["capacity"] = sum((end - start) * channel["width"] * share for start, end, share in channel["profile"])
print(f"place: {len(channels)} channels, spine density {density[True]}, south channel density {density[False]}, "
      f"row channel density {row_density}, {corridor_density} at the corridors")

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
    net_weight.append(1.0 / (pins - 1))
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


# Keep the stream copies in the spine and the drain stages in the channels beside their rows
# Each partition row has its own register copy of the three streams, which stands in the spine
# beside that row, next to the pins it drives; the feeds to the copies run up the spine and
# its M7 corridors. Placed in the channels below and above their row, by the pins they reach,
# the copies sent their feeds and taps along the channels and then over the partitions on M7,
# and the global route on early partition views overflowed by 288,739 against 207,947 with
# the copies in the spine. A drain merge stage buffers four beats of 65 bits from each
# partition of its row, about 500 flops and their read multiplexers; in the spine its own nets
# crossed every cut of the row. The west buffer stands above the row and the east buffer and
# the merge logic below it, so that each half of the drain taps uses one end of the row; row
# 1's west buffer takes the east part of its channel, whose west part holds the ring node.
# Kept whole in a channel shared by two rows, the stages failed legalisation, and kept whole
# below their rows, they overflowed the south channel's tracks.
channel_number = {channel["name"]: number for number, channel in enumerate(channels)}
west_parts = [number for number, channel in enumerate(channels) if channel["name"].endswith("_west")]
east_parts = [number for number, channel in enumerate(channels) if channel["name"].endswith("_east")]
middle_parts = [number for number, channel in enumerate(channels) if channel["name"].endswith("_middle")]


def channel_below(row):
    return "south" if row == 0 else f"between{row}"


def channel_above(row):
    return f"between{row + 1}"


def parts(name, sides=("west", "middle", "east")):
    numbers = [channel_number[f"{name}_{side}"] for side in sides if f"{name}_{side}" in channel_number]
    if not numbers:
        raise SystemExit(f"place: no channel {name}")
    return numbers


copy_name = re.compile(r"^g_(act_row|grad_router|grad_row|mask_router|mask_row)\[(\d+)\]\.")
stage_name = re.compile(r"^g_merge\[(\d+)\]\.u_stage/(u_(west|east)_buffer/)?")
# The port logic stays in the south channel, beside its pins, and the register block with the
# ring node between rows 1 and 2; placed freely, the skid buffers and the register block took
# 630 um2 of the spine beside rows 0 and 1.
fixed_homes = {"u_act_relay/": parts("between2"), "u_registers/": parts("between2")}
for unit in ("u_act_skid", "u_grad_skid", "u_mask_skid", "u_mask_slots", "u_act_framer", "u_grad_framer",
             "u_mask_framer", "u_drain_port"):
    fixed_homes[f"{unit}/"] = parts("south")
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
    match = copy_name.match(name)
    if match:
        row = int(match.group(2))
        spine = next(number for number, channel in enumerate(channels)
                     if channel["vertical"] and channel["box"][1] == rows[row][0])
        home_cell(number, [spine], "stream copies, in the spine beside the row")
        continue
    match = stage_name.match(name)
    if match:
        row, side = int(match.group(1)), match.group(3)
        if side == "west":
            # Above row 1, the ring node and register block fill the west part
            home_cell(number, parts(channel_above(row), ("east",) if row == 1 else ("west",)), "drain stages")
        elif side == "east":
            home_cell(number, parts(channel_below(row), ("east",)), "drain stages")
        else:
            home_cell(number, parts(channel_below(row)), "drain stages")
        continue
    for prefix, numbers in fixed_homes.items():
        if name.startswith(prefix):
            home_cell(number, numbers, prefix.strip("/"))
for group, members in sorted(homed_groups.items()):
    print(f"place: {members} cells homed as {group}")


# Keep each stream bit on the side of its port pin
# The stream pins are split evenly on both sides of the spine, and a bit's skid, framer and
# row copies follow its pin through small nets. Left to the wire-length solve, nearly all of
# them went west: the copies' pull on the framers, and theirs on the skids, made the west side
# win every round, and the west part of the channel between rows 1 and 2 overflowed.
def port_sides():
    side_of = {}
    frontier = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        centre = (box.xMin() + box.xMax()) / 2
        if centre < spine_west or centre > spine_east:
            frontier.append((net, "west" if centre < spine_west else "east"))
    seen = set()
    for _ in range(10):
        following = []
        for net, side in frontier:
            if net.getName() in seen or len(net.getITerms()) > 8:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                number = index.get(inst.getName())
                if number is None:
                    continue
                if side_of.get(number, side) != side:
                    side_of[number] = "both"
                    continue
                if number in side_of:
                    continue
                side_of[number] = side
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        following.append((output.getNet(), side))
        frontier = following
    return side_of


sided = {"west": 0, "east": 0}
side_fixed = np.zeros(count, dtype=bool)
for number, side in port_sides().items():
    if side == "both" or not homed[number]:
        continue
    other = (west_parts if side == "east" else east_parts) + middle_parts
    if permitted[number, [part for part in (west_parts if side == "west" else east_parts)]].any():
        permitted[number, other] = False
        side_fixed[number] = True
        sided[side] += 1
print(f"place: {sided['west']} homed cells kept west and {sided['east']} east, with their port pins")


# Put every cell in a channel with room
# Cells that drive or read a partition pin stay out of the south channel, so
# their nets run up the spine without a crossing in the south channel.
# A channel over its capacity sheds the cells that lose least by moving to
# their next channel.
# Share the cells that the spine's two sides pull equally between them
# A cell whose solved place lies in the spine is as near the west part of a channel as the
# east part, and the first listed won every tie: the west part of the channel between rows 1
# and 2 filled to its density and legalisation failed there. Such cells now alternate.
alternate = np.arange(count) % 2 == 1


def side_bias(x):
    bias = np.zeros((count, len(channels)))
    inside = (x > spine_west) & (x < spine_east)
    bias[np.ix_(inside & alternate, west_parts)] = spine_east - spine_west
    bias[np.ix_(inside & ~alternate, east_parts)] = spine_east - spine_west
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

# Split the south channel logic across the spine edges by minimum cut
# A net uses a track across a spine edge in the south channel when it has a
# pin there and pins on both sides of the edge. For each edge the cells of
# the south channel are cut from the pins on either side by maximum flow,
# one node pair a net (Lawler), so that the fewest nets cross. Both edges are
# cut in one flow, with a node a cell for each edge and an edge that keeps a
# cell west of the east edge when it is west of the west edge. A small weight
# holds every cell on its present side, so that cells move only to save a
# crossing, and a cell between the edges pays a penalty that grows each try
# until those cells fit the square below the spine.
south_top = min(inst.getBBox().yMin() for inst in partitions)
sides = {channel["name"]: number for number, channel in enumerate(channels) if channel["name"].startswith("south_")}
free = np.isin(choice, list(sides.values())) & ~side_fixed
free_cells = np.flatnonzero(free)
node_of = {int(cell): number for number, cell in enumerate(free_cells)}


def max_flow_source_side(edge_count, heads, capacities, adjacency, source, sink):
    flow = [0] * edge_count
    while True:
        level = {source: 0}
        queue = [source]
        for node in queue:
            for edge in adjacency[node]:
                if capacities[edge] - flow[edge] > 0 and heads[edge] not in level:
                    level[heads[edge]] = level[node] + 1
                    queue.append(heads[edge])
        if sink not in level:
            return set(level)
        position = {node: 0 for node in level}
        while True:
            path = []
            node = source
            while node != sink:
                edges = adjacency[node]
                while position[node] < len(edges):
                    edge = edges[position[node]]
                    head = heads[edge]
                    if capacities[edge] - flow[edge] > 0 and level.get(head) == level[node] + 1:
                        break
                    position[node] += 1
                else:
                    if not path:
                        break
                    level[node] = -1
                    edge = path.pop()
                    node = heads[edge ^ 1]
                    position[node] += 1
                    continue
                path.append(edges[position[node]])
                node = heads[edges[position[node]]]
            if node != sink:
                break
            pushed = min(capacities[edge] - flow[edge] for edge in path)
            for edge in path:
                flow[edge] += pushed
                flow[edge ^ 1] -= pushed


def cut(penalty):
    heads, capacities = [], []
    cells_count = len(free_cells)
    nets_count = len(net_members)
    nodes = 2 * cells_count + 4 * nets_count + 2
    source, sink = nodes - 2, nodes - 1
    adjacency = [[] for _ in range(nodes)]

    def connect(tail, head, capacity):
        adjacency[tail].append(len(heads))
        heads.append(head)
        capacities.append(capacity)
        adjacency[head].append(len(heads))
        heads.append(tail)
        capacities.append(0)

    # Node c is west of the west edge, node c + cells west of the east edge
    large = 1 << 30
    for node, cell in enumerate(free_cells):
        connect(node, node + cells_count, large)
        connect(node + cells_count, node, penalty)
        for layer, edge_x in enumerate((spine_west, spine_east)):
            if x[cell] < edge_x:
                connect(source, node + layer * cells_count, 1)
            else:
                connect(node + layer * cells_count, sink, 1)

    # Cut each net once at each edge
    for net_number, members in enumerate(net_members):
        inside = {node_of[member] for member in members if member in node_of}
        if not inside:
            continue
        low, high = net_extent[net_number][:2]
        others = [x[member] for member in members if member not in node_of]
        for layer, edge_x in enumerate((spine_west, spine_east)):
            entry = 2 * cells_count + 4 * net_number + 2 * layer
            connect(entry, entry + 1, 20)
            for node in inside:
                connect(node + layer * cells_count, entry, large)
                connect(entry + 1, node + layer * cells_count, large)
            if low < edge_x or any(value < edge_x for value in others):
                connect(source, entry, large)
            if high > edge_x or any(value >= edge_x for value in others):
                connect(entry + 1, sink, large)
    reached = max_flow_source_side(len(heads), heads, capacities, adjacency, source, sink)
    west = {node for node in range(cells_count) if node in reached}
    not_east = {node for node in range(cells_count) if node + cells_count in reached}
    return west, not_east


middle_room = channels[sides["south_middle"]]["capacity"]
for penalty in (0, 1, 2, 4, 8, 16, 32, 64):
    west, not_east = cut(penalty)
    middle_load = sum(area[free_cells[node]] for node in not_east - west)
    if middle_load <= middle_room:
        break
for node, cell in enumerate(free_cells):
    side = "south_west" if node in west else "south_middle" if node in not_east else "south_east"
    if choice[cell] == sides[side]:
        continue
    if side == "south_middle":
        x[cell] = (spine_west + spine_east) / 2
    elif choice[cell] == sides["south_middle"]:
        x[cell] = spine_west - 1000 if side == "south_west" else spine_east + 1000
    else:
        x[cell] = spine_west + spine_east - x[cell]
    choice[cell] = sides[side]
for side, number in sides.items():
    print(f"place: {side} holds {np.count_nonzero(choice == number)} cells after the cut")
x, y = arrange(x, y, choice)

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
# Each group of at most 12 loads, cut at the spine and then in halves across
# its longer side, gets a buffer at its centre, and the buffers are grouped
# again up to the driver.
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


def groups_of(sinks, first=False):
    if len(sinks) <= leaf:
        return [sinks]
    west = [sink for sink in sinks if sink[1] < (spine_west + spine_east) / 2]
    if first and 0 < len(west) < len(sinks):
        east = [sink for sink in sinks if sink[1] >= (spine_west + spine_east) / 2]
        return groups_of(west) + groups_of(east)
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
