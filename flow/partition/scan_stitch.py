# Scan chain stitching

import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
chains = int(os.environ["SCAN_CHAINS"])

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if len(flops) < chains:
    sys.exit(f"scan: only {len(flops)} scan flops")
for inst in flops:
    if inst.getPlacementStatus() not in ("PLACED", "LEGAL", "FIRM", "LOCKED"):
        sys.exit(f"scan: {inst.getName()} is not placed")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Cut the flops into bands from south to north, one chain a band
flops.sort(key=lambda inst: (centre(inst)[1], centre(inst)[0]))
size = -(-len(flops) // chains)
bands = [flops[index:index + size] for index in range(0, len(flops), size)]

# Order each band out along its south half and back along its north half,
# so that every chain starts and ends near the pin edge
column = int(5.0 * dbu)


def serpentine(members, reverse):
    def key(inst):
        x, y = centre(inst)
        lane = x // column
        return (lane, y if lane % 2 == 0 else -y)
    return sorted(members, key=key, reverse=reverse)


orders = []
for band in bands:
    half = len(band) // 2
    orders.append(serpentine(band[:half], False) + serpentine(band[half:], True))


# Find the flops that the synchronous reset clears
# A flop is cleared when the gate at its D pin is an AND or NAND with an input that follows
# rst_n, or an OR or NOR with an input that follows its inverse: that gate's output is then
# known while the reset is held, whatever its other inputs are. The reset is followed through
# buffers, inverters and the flops that register it, since it is held for many cycles.
def follows(port_name):
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        sys.exit(f"scan: no {port_name} net")
    polarity = {port.getNet().getName(): True}
    todo = [(port.getNet(), True)]
    while todo:
        net, high = todo.pop()
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            name = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if name.startswith(("BUF", "HB")):
                kept = high
            elif name.startswith("INV"):
                kept = not high
            elif name.startswith(("SDFH", "DFFHQN")) and pin == "D":
                kept = not high
            elif name.startswith("DFFHQ") and pin == "D":
                kept = high
            else:
                continue
            output = iterm.getInst().getFirstOutput()
            if output is None or output.getNet() is None:
                continue
            if output.getNet().getName() not in polarity:
                polarity[output.getNet().getName()] = kept
                todo.append((output.getNet(), kept))
    return polarity


reset = follows(os.environ.get("SCAN_RESET_PORT", "rst_n"))


def cleared(inst):
    d = inst.findITerm("D")
    if d is None or d.getNet() is None:
        return False
    for driver in d.getNet().getITerms():
        if driver.getIoType() != "OUTPUT":
            continue
        gate = driver.getInst()
        kind = gate.getMaster().getName()
        if kind.startswith(("AND", "NAND")):
            wanted = True
        elif kind.startswith(("OR", "NOR")):
            wanted = False
        else:
            return False
        for pin in gate.getITerms():
            net = pin.getNet()
            if pin.getIoType() == "INPUT" and net is not None and reset.get(net.getName()) is wanted:
                return True
    return False


# End each chain on a cleared flop
# Its inverted output then drives scan_out to a known level from the first reset edge, as
# the tied-low port of the RTL is known. The nearest cleared flop of the chain's own band
# moves to its end; a band without one takes the nearest from the rest.
candidates = [inst for inst in flops if cleared(inst)]
print(f"scan: {len(candidates)} flops cleared by the reset")
if len(candidates) < chains:
    sys.exit(f"scan: only {len(candidates)} flops cleared by the reset for {chains} chains")
taken = set()


def distance(inst, other):
    (x, y), (u, v) = centre(inst), centre(other)
    return abs(x - u) + abs(y - v)


for index, order in enumerate(orders):
    own = set(inst.getName() for inst in order)
    last = order[-1]
    pool = [inst for inst in candidates if inst.getName() not in taken]
    local = [inst for inst in pool if inst.getName() in own]
    end = min(local or pool, key=lambda inst: distance(inst, last))
    taken.add(end.getName())
    for other in orders:
        other[:] = [inst for inst in other if inst.getName() != end.getName()]
    order.append(end)
    print(f"scan: chain {index} ends on {end.getName()}, {distance(end, last) / dbu:.1f} um from its last flop")


def net_of(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        iterm.connect(net)
    return net


# Stitch scan_in through the flops to scan_out
report_path = os.path.join(os.environ["BUILD_DIR"], "reports", "place", "scan_chains.txt")
with open(report_path, "w") as report:
    for index, order in enumerate(orders):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            sys.exit(f"scan: no scan_in[{index}] or scan_out[{index}] port")
        source = scan_in.getNet()
        if source is None:
            source = odb.dbNet.create(block, f"scan_in[{index}]")
            scan_in.connect(source)
        for inst in order:
            si = inst.findITerm("SI")
            if si.getNet() is not None:
                si.disconnect()
            si.connect(source)
            source = net_of(inst.findITerm("QN"), f"{inst.getName()}_scan_qn")

        # Take scan_out off its tie and drop a tie left driving nothing
        old = scan_out.getNet()
        if old is not None:
            scan_out.disconnect()
            if not old.getBTerms() and len(old.getITerms()) == 1:
                driver = old.getITerms()[0].getInst()
                odb.dbNet.destroy(old)
                if driver.getMaster().getName().startswith("TIE"):
                    odb.dbInst.destroy(driver)
        scan_out.connect(source)

        # The chain inverts at every flop, since SDFH has only QN
        parity = "odd" if len(order) % 2 else "even"
        print(f"scan: chain {index} has {len(order)} flops, an {parity} number of inversions")
        report.write(f"chain {index} scan_in[{index}] scan_out[{index}] {len(order)}\n")
        for inst in order:
            report.write(f"  {inst.getName()}\n")

print(f"scan: {len(flops)} flops in {len(orders)} chains, see {report_path}")
odb.write_db(db, os.environ["OUT_DB"])
