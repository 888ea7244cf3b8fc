# Generator of the top floorplan cases (wgu_top.def, wgu_partition.lef)
#
# python3 make_case.py bad|good OUT_DIR writes both files into OUT_DIR. The bad case in this
# folder is the output for "bad", so change this script and write the case again instead of
# editing the files.

import os
import sys

case, out_dir = sys.argv[1], sys.argv[2]
if case not in ("bad", "good"):
    sys.exit("make_case.py: the case is bad or good")
bad = case == "bad"
print(f"make_case: writing the {case} top case in {out_dir}")

# Set the outline in database units (1 nm)
WIDTH, HEIGHT = 214704, 166320
CHANNEL = 9990
EDGE = 540
ROW = 270
SITE = 54
ZONE = 15000
REACH = 70000
M4_PITCH, M5_PITCH, M6_PITCH, M7_PITCH = 48, 48, 64, 64

# Shift the west column 8 nm off the M5 tracks in the bad case, and widen the spine to 10.48 um,
# which keeps the east column on them
west_margin = 32 if bad else 24
spine = 10480 if bad else 9960
die_width = west_margin + 2 * WIDTH + spine
die_height = 4 * (HEIGHT + CHANNEL) + 2 * EDGE
spine_west = west_margin + WIDTH
spine_east = spine_west + spine
spine_centre = (spine_west + spine_east) // 2
zone_west, zone_east = spine_west - ZONE, spine_east + ZONE
column_x = [west_margin, spine_east]
row_y = [EDGE + CHANNEL + row * (HEIGHT + CHANNEL) for row in range(4)]
channel_low = {"south": EDGE, "a": row_y[0] + HEIGHT, "c": row_y[1] + HEIGHT, "b": row_y[2] + HEIGHT}


def track(x, pitch, offset):
    """The track at or above x."""
    return offset + -(-(x - offset) // pitch) * pitch


def site(x):
    return x // SITE * SITE


# Write the partition abstract with every pin on the south edge, on the M5 tracks (0.012 + 0.048k um)
partition_pins = {
    "act_in_valid": ("INPUT", 20000),
    "mask_in_valid": ("INPUT", 30000),
    "grad_in_valid": ("INPUT", 150000),
    "drain_valid": ("OUTPUT", 160000),
    "clk": ("INPUT", 107388),
}
for chain in range(4):
    partition_pins[f"scan_in[{chain}]"] = ("INPUT", 180000 + 1000 * chain)
    partition_pins[f"scan_out[{chain}]"] = ("OUTPUT", 190000 + 1000 * chain)

lef = ["# Written by make_case.py in this folder", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
       "MACRO wgu_partition", "  CLASS BLOCK ;", "  FOREIGN wgu_partition 0 0 ;",
       f"  SIZE {WIDTH / 1000:.3f} BY {HEIGHT / 1000:.3f} ;"]
pin_x = {}
for name, (direction, x) in partition_pins.items():
    x = track(x, M5_PITCH, 12)
    pin_x[name] = x
    lef += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT", "      LAYER M5 ;",
            f"        RECT {(x - 12) / 1000:.3f} 0 {(x + 12) / 1000:.3f} 0.12 ;", "    END", f"  END {name}"]
lef += ["  OBS"]
for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
    lef += [f"    LAYER {layer} ;", f"      RECT 0 0.2 {WIDTH / 1000:.3f} {HEIGHT / 1000:.3f} ;"]
lef += ["  END", "END wgu_partition", "", "END LIBRARY"]


# Place the partitions by row and column
# Rows 0 and 2 face north (S in the west column, FS in the east), rows 1 and 3 face south (FN, N).
# The bad case turns u_part3 FS, which keeps its pins on the tracks but faces them north.
turns = {(0, 0): "S", (0, 1): "FS", (1, 0): "FN", (1, 1): "N"}
components = []
partition_orient = {}
for number in range(8):
    row, column = divmod(number, 2)
    orient = turns[(row % 2, column)]
    if bad and number == 3:
        orient = "FS"
    partition_orient[number] = orient
    components.append(f"  - u_part{number} wgu_partition + FIXED ( {column_x[column]} {row_y[row]} ) {orient} ;")


def top_pin_x(number, name):
    """x of a partition pin in the top, after the partition's turn."""
    column = number % 2
    x = pin_x[name]
    mirrored = partition_orient[number] in ("S", "FN")
    return column_x[column] + (WIDTH - x if mirrored else x)


def pin_face(number):
    """y just inside the pin channel that a partition's pins face."""
    row = number // 2
    faces_north = partition_orient[number] in ("S", "FS")
    return row_y[row] + HEIGHT + 2 * ROW if faces_north else row_y[row] - 3 * ROW


nets = {}


def connect(net, *pins):
    nets.setdefault(net, []).extend(pins)


def cell(name, master, x, y):
    row = (y - EDGE) // ROW
    components.append(f"  - {name} {master} + PLACED ( {site(x)} {EDGE + row * ROW} ) {'FS' if row % 2 else 'N'} ;")


# Put a stage buffer under each partition pin that carries a stream
for number in range(8):
    for name in ("act_in_valid", "mask_in_valid", "grad_in_valid"):
        buffer = f"u_stage{number}_{name}"
        cell(buffer, "BUFx2_ASAP7_75t_R", top_pin_x(number, name), pin_face(number))
        connect(f"{buffer}_y", f"{buffer} Y", f"u_part{number} {name}")
    buffer = f"u_merge{number}"
    cell(buffer, "BUFx2_ASAP7_75t_R", top_pin_x(number, "drain_valid"), pin_face(number))
    connect(f"{buffer}_a", f"{buffer} A", f"u_part{number} drain_valid")

# Cross the spine in channel C with 40 nets, or with 200 in the bad case, which exceeds the budget
bus = 200 if bad else 40
for bit in range(bus):
    source, sink = f"u_bus_src{bit}", f"u_bus_dst{bit}"
    x_step, y_step = divmod(bit, 30)
    y = channel_low["c"] + (y_step + 2) * ROW
    cell(source, "BUFx2_ASAP7_75t_R", zone_west - 2000 - x_step * 1080, y)
    cell(sink, "BUFx2_ASAP7_75t_R", zone_east + 2000 + x_step * 1080, y)
    connect(f"bus[{bit}]", f"{source} Y", f"{sink} A")

# Load pin channel A's west column with 2,500 nets to channel C in the bad case, over the 55% of
# its 4,293 free M5 tracks that the check allows. The nets only count tracks, so each joins the
# same pin of two cells that stand one above the other.
if bad:
    for pair in range(500):
        row, step = divmod(pair, 125)
        x = 5000 + step * 1080
        upper, lower = f"u_pin_load_a{pair}", f"u_pin_load_c{pair}"
        cell(upper, "AO22x1_ASAP7_75t_R", x, channel_low["a"] + (row + 2) * ROW)
        cell(lower, "AO22x1_ASAP7_75t_R", x, channel_low["c"] + (row + 24) * ROW)
        for pin in ("A1", "A2", "B1", "B2", "Y"):
            connect(f"pin_load{pair}_{pin}", f"{upper} {pin}", f"{lower} {pin}")

# Build the clock trunk with its root in channel C, its centre and junction buffers in the spine
# and a tap in each pin channel of each column
trunk = {
    "clk_trunk_root": (zone_west - 60000, channel_low["c"] + 18 * ROW),
    "clk_trunk_centre": (spine_centre - 135, row_y[1] + HEIGHT - 2000),
    "clk_trunk_channel_a": (spine_centre - 135, row_y[1] + 2000),
    "clk_trunk_channel_b": (spine_centre - 135, row_y[2] + HEIGHT - 2000),
}
for name, (x, y) in trunk.items():
    cell(name, "BUFx2_ASAP7_75t_R", x, y)
connect("clk", "PIN clk", "clk_trunk_root A")
connect("clk_trunk_1", "clk_trunk_root Y", "clk_trunk_centre A")
connect("clk_trunk_2", "clk_trunk_centre Y", "clk_trunk_channel_a A", "clk_trunk_channel_b A")
for channel, junction, lower in (("a", "clk_trunk_channel_a", 0), ("b", "clk_trunk_channel_b", 4)):
    connect(f"clk_trunk_3{channel}", f"{junction} Y")
    for column in range(2):
        tap = f"clk_tap_{channel}_{column}"
        cell(tap, "BUFx2_ASAP7_75t_R", top_pin_x(lower + column, "clk") + 540, channel_low[channel] + 18 * ROW)
        connect(f"clk_trunk_3{channel}", f"{tap} A")
        connect(f"clk_pair_{channel}_{column}", f"{tap} Y", f"u_part{lower + column} clk",
                f"u_part{lower + column + 2} clk")

# Stitch the partitions' chains straight to the ports and the top's own through one flop each
for number in range(8):
    for chain in range(4):
        connect(f"scan_in[{4 * number + chain}]", f"PIN scan_in[{4 * number + chain}]", f"u_part{number} scan_in[{chain}]")
        connect(f"scan_out[{4 * number + chain}]", f"PIN scan_out[{4 * number + chain}]", f"u_part{number} scan_out[{chain}]")
connect("ring_clk", "PIN ring_clk")
for chain in (32, 33, 34):
    flop = f"u_scan{chain}"
    cell(flop, "SDFHx1_ASAP7_75t_R", zone_west - 80000 - 2000 * chain, channel_low["c"] + 10 * ROW)
    connect(f"scan_in[{chain}]", f"PIN scan_in[{chain}]", f"{flop} SI")
    connect(f"scan_out[{chain}]", f"{flop} QN", f"PIN scan_out[{chain}]")
    connect("ring_clk" if chain == 34 else "clk_trunk_1", f"{flop} CLK")

# Put taps in the crossing zones, which the zone rule allows
for name, low in channel_low.items():
    components.append(f"  - u_tap_{name} TAPCELL_ASAP7_75t_R + PLACED ( {site(spine_west - 3000)} {low + 4 * ROW} ) N ;")

# Put a buffer in a crossing zone and one in the spine beside a row in the bad case
if bad:
    cell("u_zone_buffer", "BUFx2_ASAP7_75t_R", spine_west - 5000, channel_low["a"] + 6 * ROW)
    cell("u_spine_buffer", "BUFx2_ASAP7_75t_R", spine_centre, row_y[2] + 40000)

# Place the top pins
# The streams lie on the south edge beside the zones, the activation's upper half, its control and
# the mask west and its lower half, grad and drain east, with scan and reset outboard. Ring, clk
# and scan_en lie on the west edge at channel C. The bad case moves mask_tvalid east and
# act_tdata[0] west.
pins = []


def south_pin(name, direction, x):
    x = track(x, M5_PITCH, 12)
    pins.append(f"  - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                f"    + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( {x} 0 ) N ;")


west_streams = ["act_tvalid"] + [f"act_tdata[{bit}]" for bit in range(128, 132)] + ["mask_tvalid"]
east_streams = [f"act_tdata[{bit}]" for bit in range(2)] + ["grad_tvalid"]
east_streams += [f"grad_tdata[{bit}]" for bit in range(4)] + ["drain_tvalid"]
if bad:
    west_streams.remove("mask_tvalid")
    east_streams.append("mask_tvalid")
    east_streams.remove("act_tdata[0]")
    west_streams.append("act_tdata[0]")
for index, name in enumerate(west_streams):
    south_pin(name, "OUTPUT" if name == "drain_tvalid" else "INPUT", zone_west - 5000 - 960 * index)
for index, name in enumerate(east_streams):
    south_pin(name, "OUTPUT" if name == "drain_tvalid" else "INPUT", zone_east + 5000 + 960 * index)
south_pin("rst_n", "INPUT", zone_east + REACH + 4000)
for chain in range(35):
    west = chain < 32 and (chain // 4) % 2 == 0
    base = zone_west - REACH - 4000 - 480 * chain if west else zone_east + REACH + 8000 + 480 * chain
    south_pin(f"scan_in[{chain}]", "INPUT", base)
    south_pin(f"scan_out[{chain}]", "OUTPUT", base + (-240 if west else 240))
west_edge = ["clk", "scan_en", "ring_clk", "ring_rst_n", "ring_in_valid", "ring_out_valid"]
for index, name in enumerate(west_edge):
    y = track(channel_low["c"] + 2000 + 960 * index, M4_PITCH, 12)
    direction = "OUTPUT" if name.startswith("ring_out") else "INPUT"
    pins.append(f"  - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                f"    + LAYER M4 ( 0 -12 ) ( 120 12 ) + PLACED ( 0 {y} ) N ;")
for name in west_streams + east_streams + ["rst_n", "scan_en", "ring_rst_n", "ring_in_valid", "ring_out_valid"]:
    nets.setdefault(name, []).insert(0, f"PIN {name}")

# Feed the stage buffers from the stream pins
connect("act_tvalid", *(f"u_stage{number}_act_in_valid A" for number in range(8)))
connect("mask_tvalid", *(f"u_stage{number}_mask_in_valid A" for number in range(8)))
connect("grad_tvalid", *(f"u_stage{number}_grad_in_valid A" for number in range(8)))
connect("drain_tvalid", "u_merge1 Y")

# Add rows in the channels and the routing tracks
rows = []
for name, low in channel_low.items():
    for index in range(CHANNEL // ROW):
        y = low + index * ROW
        rows.append(f"ROW ROW_{name}_{index} asap7sc7p5t 0 {y} {'FS' if (y - EDGE) // ROW % 2 else 'N'} "
                    f"DO {die_width // SITE} BY 1 STEP {SITE} 0 ;")
tracks = [
    f"TRACKS Y 12 DO {(die_height - 12) // M4_PITCH + 1} STEP {M4_PITCH} LAYER M4 ;",
    f"TRACKS X 12 DO {(die_width - 12) // M5_PITCH + 1} STEP {M5_PITCH} LAYER M5 ;",
    f"TRACKS Y 16 DO {(die_height - 16) // M6_PITCH + 1} STEP {M6_PITCH} LAYER M6 ;",
    f"TRACKS X 16 DO {(die_width - 16) // M7_PITCH + 1} STEP {M7_PITCH} LAYER M7 ;",
]

# Draw the power grid
# The M5 pairs are centred on the spine every 10.8 um, the M6 pairs stand every 5.4 um in the
# channels and the M7 pairs every 10.8 um, with a few M8 and M9 straps. Only the spine's M5 pair
# gets rail via stacks, which are all that the spine crossing counts.
supply = {"VDD": [], "VSS": []}
top = die_height - EDGE
for step in range(-21, 22):
    pair = spine_centre + 10800 * step
    for net, x in (("VDD", pair - 96), ("VSS", pair + 96)):
        if 0 < x < die_width:
            supply[net].append(f"M5 120 + SHAPE STRIPE ( {x} {EDGE} ) ( {x} {top} )")
for low in channel_low.values():
    for step in range(2):
        pair = low + 1500 + 5400 * step
        for net, y in (("VDD", pair - 192), ("VSS", pair + 192)):
            supply[net].append(f"M6 288 + SHAPE STRIPE ( 0 {y} ) ( {die_width} {y} )")
    for index in range(CHANNEL // ROW + 1):
        net = "VSS" if index % 2 else "VDD"
        x = spine_centre - 96 if net == "VDD" else spine_centre + 96
        supply[net].append(f"M4 0 + SHAPE STRIPE ( {x} {low + index * ROW} ) VIA34")
for step in range(die_width // 10800 + 1):
    pair = 2700 + 10800 * step
    for net, x in (("VDD", pair - 352), ("VSS", pair + 352)):
        if x + 272 < die_width:
            supply[net].append(f"M7 544 + SHAPE STRIPE ( {x} {EDGE} ) ( {x} {top} )")
for step in range(3):
    supply["VDD" if step % 2 else "VSS"].append(
        f"M8 1600 + SHAPE STRIPE ( 0 {EDGE + 100000 + 200000 * step} ) ( {die_width} {EDGE + 100000 + 200000 * step} )")
    supply["VSS" if step % 2 else "VDD"].append(
        f"M9 1600 + SHAPE STRIPE ( {100000 + 100000 * step} {EDGE} ) ( {100000 + 100000 * step} {top} )")

# Write the DEF
os.makedirs(out_dir, exist_ok=True)
lines = ["# Written by make_case.py in this folder", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
         "DESIGN wgu_top ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;", ""]
lines += rows + [""] + tracks + [""]
lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", ""]
lines += [f"PINS {len(pins)} ;"] + pins + ["END PINS", ""]
lines += [f"SPECIALNETS {len(supply)} ;"]
for net, wires in supply.items():
    lines.append(f"  - {net} ( * {net} )")
    lines.append(f"    + ROUTED {wires[0]}")
    lines += [f"    NEW {wire}" for wire in wires[1:]]
    lines.append(f"    + USE {'POWER' if net == 'VDD' else 'GROUND'} ;")
lines += ["END SPECIALNETS", ""]
lines += [f"NETS {len(nets)} ;"]
for net, members in nets.items():
    terms = " ".join(f"( {member} )" for member in members)
    lines.append(f"  - {net} {terms} ;")
lines += ["END NETS", "", "END DESIGN"]
with open(os.path.join(out_dir, "wgu_top.def"), "w") as out:
    out.write("\n".join(lines) + "\n")
with open(os.path.join(out_dir, "wgu_partition.lef"), "w") as out:
    out.write("\n".join(lef) + "\n")
print(f"make_case: {len(components)} components, {len(pins)} pins, {len(nets)} nets")
