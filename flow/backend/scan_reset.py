# Flops that a synchronous reset clears, for the scan stitchers
#
# A chain that ends on such a flop drives its scan_out to a known level from the first reset
# edge in the functional mode, as the tied-low port of the RTL is known.

import sys


def forced(kind, high):
    """The polarity of a gate's output that an input of the given polarity forces, or None.

    While the active-low reset is held, a net of polarity True is low and one of polarity False
    is high. A low input forces an AND low and a NAND high; a high input forces an OR high and a
    NOR low.
    """
    if kind.startswith("AND"):
        return True if high else None
    if kind.startswith("NAND"):
        return False if high else None
    if kind.startswith("OR"):
        return None if high else False
    if kind.startswith("NOR"):
        return None if high else True
    return None


def follows(block, port_name):
    """Map each net that follows the reset port to True (its level) or False (its inverse).

    The reset is followed through buffers, inverters and the flops that register it, since it
    is held for many cycles, and through each AND, NAND, OR or NOR gate whose output it forces:
    an AND's output is low while an input is low, whatever the others are.
    """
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
            elif forced(name, high) is not None:
                kept = forced(name, high)
            else:
                continue
            output = iterm.getInst().getFirstOutput()
            if output is None or output.getNet() is None:
                continue
            if output.getNet().getName() not in polarity:
                polarity[output.getNet().getName()] = kept
                todo.append((output.getNet(), kept))
    return polarity


def cleared(inst, polarity):
    """Whether the net at the flop's D pin is known while the reset is held."""
    d = inst.findITerm("D")
    return d is not None and d.getNet() is not None and d.getNet().getName() in polarity
