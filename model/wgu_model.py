# Luangwa-WGU reference model

from collections import deque
from dataclasses import dataclass, field

PARTITIONS = 8
ROWS = 4
CHANNELS = 64
BLOCKS = 16
TOKENS = 128
SCALE_BLOCKS = 4
SLOTS = 16

ACT_SCALE_BEATS = 8
ACT_BEATS = 264
GRAD_BEATS = 33
MASK_BEATS = 9
ACT_HALVES = 2
GRAD_SLOTS = 2

ERR_ACT_LENGTH = 0
ERR_GRAD_LENGTH = 1
ERR_MASK_LENGTH = 2
ERR_BAD_MASK = 3
ERR_TAG_MISMATCH = 4
ERR_FRAMING = 5

FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000
FP32_SIGN = 0x80000000


# FP32 accumulate

def fp32_round(mantissa, exponent):
    """Round mantissa * 2**exponent once to FP32 with flush to zero."""
    if mantissa == 0:
        return 0
    sign = FP32_SIGN if mantissa < 0 else 0
    magnitude = abs(mantissa)

    # round to 24 significant bits, nearest even
    excess = magnitude.bit_length() - 24
    if excess > 0:
        kept = magnitude >> excess
        rest = magnitude & ((1 << excess) - 1)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        magnitude = kept
        exponent += excess

    # flush, overflow, pack
    top = exponent + magnitude.bit_length() - 1
    if top < -126:
        return 0
    if top >= 128:
        return sign | FP32_INF
    width = magnitude.bit_length()
    if width < 24:
        magnitude <<= 24 - width
    else:
        magnitude >>= width - 24
    return sign | (top + 127) << 23 | (magnitude & 0x7FFFFF)


def fp32_value(bits):
    """Exact (mantissa, exponent) of a finite FP32 pattern; subnormals read as zero."""
    biased = (bits >> 23) & 0xFF
    if biased == 0:
        return 0, 0
    mantissa = (bits & 0x7FFFFF) | 0x800000
    if bits & FP32_SIGN:
        mantissa = -mantissa
    return mantissa, biased - 150


def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


def fp32_is_inf(bits):
    return (bits & 0x7FFFFFFF) == FP32_INF


def product_exponent(act_scale, grad_scale):
    return act_scale + grad_scale - 266


def accumulate(acc, block_sum, act_scale, grad_scale):
    """One scale-and-accumulate step: acc + block_sum * 2**e, rounded once."""
    if act_scale == 255 or grad_scale == 255 or fp32_is_nan(acc):
        return FP32_NAN
    if fp32_is_inf(acc):
        return acc
    scale = product_exponent(act_scale, grad_scale)
    acc_mantissa, acc_exponent = fp32_value(acc)
    if acc_mantissa == 0:
        acc_exponent = scale
    base = min(acc_exponent, scale)
    total = (acc_mantissa << (acc_exponent - base)) + (block_sum << (scale - base))
    return fp32_round(total, base)


# stream packets

@dataclass
class Packet:
    beats: list
    user: int = 0
    dest: int = 0

    # Fields sent on the beats after the first. The unit takes tuser and tdest from the
    # first beat alone, so nothing here reads them.
    later_user: int = None
    later_dest: int = None


def int8(value):
    return value - 256 if value & 0x80 else value


def byte(word, index):
    return (word >> (8 * index)) & 0xFF


@dataclass
class Tile:
    act: list       # act[t][c], INT8
    scale: list     # scale[c][j], E8M0


@dataclass
class Gradient:
    grad: list      # grad[t][r], INT8
    scale: list     # scale[r][j], E8M0


@dataclass
class Mask:
    outer: int
    index: list     # index[r][b][k]


def decode_tile(beats):
    scale = [[0] * SCALE_BLOCKS for _ in range(CHANNELS)]
    for s in range(ACT_SCALE_BEATS):
        for cl in range(8):
            for j in range(SCALE_BLOCKS):
                scale[8 * s + cl][j] = byte(beats[s], 4 * cl + j)
    act = [[0] * CHANNELS for _ in range(TOKENS)]
    for n in range(256):
        word = beats[ACT_SCALE_BEATS + n]
        b, g = n >> 4, n & 15
        for c in range(4):
            for t in range(8):
                act[8 * g + t][4 * b + c] = int8(byte(word, 8 * c + t))
    return Tile(act, scale)


def decode_gradient(beats):
    scale = [[byte(beats[0], 4 * r + j) for j in range(SCALE_BLOCKS)] for r in range(ROWS)]
    grad = [[0] * ROWS for _ in range(TOKENS)]
    for d in range(32):
        word = beats[1 + d]
        g, h = d >> 1, d & 1
        for t in range(4):
            for r in range(ROWS):
                grad[8 * g + 4 * h + t][r] = int8(byte(word, 4 * t + r))
    return Gradient(grad, scale)


def decode_mask(beats):
    outer = beats[0] & 0xFFFF
    index = [[[0, 0] for _ in range(BLOCKS)] for _ in range(ROWS)]
    for w in range(8):
        for half in range(2):
            bits = (beats[1 + w] >> (16 * half)) & 0xFFFF
            for r in range(ROWS):
                for k in range(2):
                    index[r][2 * w + half][k] = (bits >> (4 * r + 2 * k)) & 3
    return Mask(outer, index)


def outer_mask_ok(outer):
    for q in range(4):
        kept = bin((outer >> (4 * q)) & 0xF).count("1")
        if kept < 2:
            return False
    return True


def kept_blocks(outer):
    return [b for b in range(BLOCKS) if outer >> b & 1]


# partition state

@dataclass
class Slot:
    valid: bool = False
    bad: bool = False
    in_use: bool = False
    mask: Mask = None


@dataclass
class Job:
    slot: int
    bad: bool
    mask: Mask
    acc: dict = field(default_factory=dict)


@dataclass
class GradEntry:
    tag: int
    gradient: Gradient
    discard: bool = False


@dataclass
class TileEntry:
    discard: bool
    slot: int
    first: bool
    last: bool
    tag: int
    tile: Tile
    grad: GradEntry = None
    tag_done: bool = False
    drop: bool = False


class Partition:
    def __init__(self, index):
        self.index = index
        self.tiles = deque()
        self.grads = deque()
        self.act_credit = ACT_HALVES
        self.grad_credit = GRAD_SLOTS
        self.slots = [Slot() for _ in range(SLOTS)]
        self.job = None
        self.events = set()
        self.released = []
        self.drain = []

    def event(self, bit):
        self.events.add(bit)

    def release(self, slot):
        state = self.slots[slot]
        state.valid = state.bad = state.in_use = False
        state.mask = None
        self.released.append(slot)

    def close_job(self, drain):
        job = self.job
        self.release(job.slot)
        if drain and not job.bad:
            words = [job.acc[r, b, 1] << 32 | job.acc[r, b, 0]
                     for b in kept_blocks(job.mask.outer) for r in range(ROWS)]
            self.drain.extend((word, n == len(words) - 1) for n, word in enumerate(words))
        self.job = None

    def compute(self, tile, gradient):
        job = self.job
        for b in kept_blocks(job.mask.outer):
            for r in range(ROWS):
                for k in range(2):
                    channel = 4 * b + job.mask.index[r][b][k]
                    acc = job.acc.get((r, b, k), 0)
                    for j in range(SCALE_BLOCKS):
                        tokens = range(32 * j, 32 * j + 32)
                        block_sum = sum(gradient.grad[t][r] * tile.act[t][channel] for t in tokens)
                        acc = accumulate(acc, block_sum, tile.scale[channel][j], gradient.scale[r][j])
                    job.acc[r, b, k] = acc

    def step(self):
        """Advance the head of the tile queue; return True when it is retired."""
        entry = self.tiles[0]

        # free a dropped remainder in order
        if entry.drop:
            self.act_credit += 1
            self.tiles.popleft()
            return True

        # Pair with a gradient by tag. A discarded gradient marker makes its tile
        # discarded, and a tile the top discarded goes on without its gradient.
        while not entry.tag_done:
            if not self.grads:
                return False
            head = self.grads[0]
            distance = (head.tag - entry.tag) % 16
            if distance == 0:
                entry.grad = self.grads.popleft()
                entry.discard |= head.discard
                entry.tag_done = True
            elif distance <= 8:
                if not entry.discard:
                    self.event(ERR_TAG_MISMATCH)
                entry.discard = True
                entry.tag_done = True
            else:
                self.event(ERR_TAG_MISMATCH)
                self.grads.popleft()
                self.grad_credit += 1

        # open a job or join the open one
        if entry.first:
            if self.job is not None:
                self.event(ERR_FRAMING)
                self.close_job(drain=False)
            slot = self.slots[entry.slot]
            if not slot.valid or slot.in_use:
                return False
            slot.in_use = True
            self.job = Job(entry.slot, slot.bad or entry.discard, slot.mask)
        elif self.job is None:
            if not entry.discard:
                self.event(ERR_FRAMING)
            entry.discard = True
        else:
            if entry.slot != self.job.slot:
                self.job.bad = True
                self.event(ERR_FRAMING)
            if entry.discard:
                self.job.bad = True

        # compute and free the half and gradient slot
        if self.job is not None and not self.job.bad and not entry.discard:
            self.compute(entry.tile, entry.grad.gradient)
        self.act_credit += 1
        if entry.grad is not None:
            self.grad_credit += 1

        # close the job on its last tile
        if entry.last and self.job is not None:
            self.close_job(drain=True)
        self.tiles.popleft()
        return True

    def run(self):
        progress = False
        while self.tiles and self.step():
            progress = True
        return progress


# unit

@dataclass
class Result:
    drain: dict
    error: int
    part_error: int
    tile_count: int
    packet_count: int
    hung: bool
    pending: str = ""


def check_length(packet, length):
    """Return the forwarded beats and the discard flag of the framing rules."""
    return packet.beats[:length], len(packet.beats) != length


def run(act_packets, grad_packets, mask_packets):
    """Run the three streams through the unit from reset and collect its outputs.

    The first packet on each stream after the reset is dropped when it is short, because
    it is taken for the remainder of a packet that the reset cut.
    """
    parts = [Partition(p) for p in range(PARTITIONS)]
    busy = [[False] * SLOTS for _ in range(PARTITIONS)]
    error = 0
    tile_count = 0
    act_next = grad_next = mask_next = 0

    progress = True
    while progress:
        progress = False

        # retire tiles and return slot releases to the top
        for part in parts:
            progress |= part.run()
            for slot in part.released:
                busy[part.index][slot] = False
            part.released.clear()

        # start an activation tile on every partition
        if act_next < len(act_packets) and all(part.act_credit > 0 for part in parts):
            packet = act_packets[act_next]
            act_next += 1
            beats, discard = check_length(packet, ACT_BEATS)
            drop = act_next == 1 and len(packet.beats) < ACT_BEATS
            tile = None if discard else decode_tile(beats)
            if discard:
                error |= 1 << ERR_ACT_LENGTH
            tile_count += 1
            for part in parts:
                part.act_credit -= 1
                part.tiles.append(TileEntry(
                    discard=discard,
                    slot=packet.user & 0xF,
                    first=bool(packet.user >> 4 & 1),
                    last=bool(packet.user >> 5 & 1),
                    tag=packet.user >> 6 & 0xF,
                    tile=tile,
                    drop=drop))
            progress = True

        # take a gradient packet
        if grad_next < len(grad_packets):
            packet = grad_packets[grad_next]
            part = parts[packet.dest]
            if part.grad_credit > 0:
                grad_next += 1
                beats, discard = check_length(packet, GRAD_BEATS)
                drop = grad_next == 1 and len(packet.beats) < GRAD_BEATS
                if discard:
                    error |= 1 << ERR_GRAD_LENGTH
                if not drop:
                    part.grad_credit -= 1
                    gradient = None if discard else decode_gradient(beats)
                    part.grads.append(GradEntry(packet.user & 0xF, gradient, discard))
                progress = True

        # take a mask packet
        if mask_next < len(mask_packets):
            packet = mask_packets[mask_next]
            slot = packet.user & 0xF
            if mask_next == 0 and len(packet.beats) < MASK_BEATS:
                mask_next += 1
                error |= 1 << ERR_MASK_LENGTH
                progress = True
            elif not busy[packet.dest][slot]:
                mask_next += 1
                busy[packet.dest][slot] = True
                beats, discard = check_length(packet, MASK_BEATS)
                part = parts[packet.dest]
                # Check the kept count of a wrong-length packet as well, because its beat 0
                # reaches the outer-mask register like any other.
                check_ok = outer_mask_ok(beats[0])
                if discard:
                    error |= 1 << ERR_MASK_LENGTH
                if not check_ok:
                    part.event(ERR_BAD_MASK)
                state = part.slots[slot]
                assert not state.valid
                state.valid = True
                state.bad = discard or not check_ok
                state.mask = None if state.bad else decode_mask(beats)
                progress = True

    # collect registers and check that every stream drained
    part_error = 0
    for part in parts:
        for bit in part.events:
            error |= 1 << bit
        if part.events:
            part_error |= 1 << part.index
    drain = {part.index: part.drain for part in parts}
    packet_count = sum(last for part in parts for _, last in part.drain)
    pending = []
    if act_next < len(act_packets):
        pending.append(f"act packet {act_next}")
    if grad_next < len(grad_packets):
        pending.append(f"grad packet {grad_next}")
    if mask_next < len(mask_packets):
        pending.append(f"mask packet {mask_next}")
    for part in parts:
        if part.tiles:
            pending.append(f"partition {part.index} tile tag {part.tiles[0].tag}")
    return Result(drain, error, part_error, tile_count & 0xFFFFFFFF, packet_count & 0xFFFFFFFF,
                  bool(pending), ", ".join(pending))
