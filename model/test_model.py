# Luangwa-WGU model self-test

import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases as cases
import wgu_model as model
from wgu_model import Gradient, Mask, Packet, Tile, accumulate

NAN = 0x7FC00000
INF = 0x7F800000


def scales_for(exponent):
    """Return (activation scale, gradient scale) whose product exponent is exponent."""
    grad_scale = max(0, min(254, exponent + 139))
    return exponent + 266 - grad_scale, grad_scale


def step(acc, block_sum, exponent):
    return accumulate(acc, block_sum, *scales_for(exponent))


# arithmetic by hand

def test_single_products():
    # 1 * 2^0 = 1.0: biased exponent 127, mantissa 0
    assert accumulate(0, 1, 127, 139) == 0x3F800000
    # 10 * 10 with both scales 127: e = -12, 100 * 2^-12 = 1.5625 * 2^-6,
    # biased 121 = 0x79, mantissa 0.5625 = 0x480000
    assert accumulate(0, 100, 127, 127) == 0x3CC80000
    # -77 * 2^0 = -1.203125 * 2^6: sign, biased 133 = 0x85, mantissa 0x1A0000
    assert accumulate(0, -77, 127, 139) == 0xC29A0000
    # (-128) * (-128) = 2^14 at e = 0: biased 141 = 0x8D
    assert accumulate(0, 16384, 133, 133) == 0x46800000
    # full block of 32 tokens at (-128) * (-128) = 2^19, e = -19 gives 1.0
    assert step(0, 32 * 16384, -19) == 0x3F800000
    # 2^127 is the largest power of two: biased 254
    assert step(0, 1, 127) == 0x7F000000
    # 3 * 2^-127 = 1.5 * 2^-126: biased 1, mantissa 0x400000
    assert step(0, 3, -127) == 0x00C00000
    # 1 * 2^-126 is the smallest normal
    assert step(0, 1, -126) == 0x00800000


def test_zero_and_flush():
    # S = 0 with finite scales leaves the accumulator as it is
    assert accumulate(0x3F800000, 0, 127, 127) == 0x3F800000
    assert accumulate(0, 0, 0, 0) == 0
    # 2^-127 is subnormal, so it flushes to +0
    assert step(0, 1, -127) == 0
    # scales 0 and 0: -1 * 2^-266 flushes to +0, never to -0
    assert accumulate(0, -1, 0, 0) == 0x00000000
    # 1.5 * 2^-126 - 2^-126 = 2^-127 flushes to +0
    assert step(0x00C00000, -2, -127) == 0
    # -77 + 77 cancels to +0
    assert step(0xC29A0000, 77, 0) == 0


def test_ties():
    # 2^24 (0x4B800000) has an ulp of 2, so 2^24 + 1 ties down to the even 2^24
    assert step(0x4B800000, 1, 0) == 0x4B800000
    # 2^24 + 3 ties up to 2^24 + 4: mantissa 2
    assert step(0x4B800000, 3, 0) == 0x4B800002
    # 2^24 + 1.25 is above the tie: 2^24 + 2
    assert step(0x4B800000, 5, -2) == 0x4B800001
    # -(2^24 - 1) + 0.5 ties to the even -(2^24 - 2) = 0xCB7FFFFE
    assert step(0xCB7FFFFF, 1, -1) == 0xCB7FFFFE
    # 1 + 2^-24 ties down to 1.0, 1 + 3 * 2^-24 ties up to 1 + 2^-22
    assert step(0x3F800000, 1, -24) == 0x3F800000
    assert step(0x3F800000, 3, -24) == 0x3F800002
    # 2^-126 - 2^-151 ties up to 2^-126 because 24 ones is odd
    assert step(0x00800000, -1, -151) == 0x00800000
    # 2^-126 - 0.75 * 2^-150 rounds to 2^-126 - 2^-150, which then flushes
    assert step(0x00800000, -3, -152) == 0


def test_overflow():
    # 5 * 2^242 with scales 254 and 254 overflows
    assert accumulate(0, 5, 254, 254) == INF
    assert accumulate(0, -5, 254, 254) == 0x80000000 | INF
    # 2 * 2^127 = 2^128 overflows
    assert step(0, 2, 127) == INF
    # (2^12 - 1) * 2^116 + (2^12 - 1) * 2^104 = 2^128 - 2^104, the largest finite value
    largest = step(step(0, 4095, 116), 4095, 104)
    assert largest == 0x7F7FFFFF
    # a quarter ulp more rounds down, half an ulp ties up to 2^128
    assert step(largest, 1, 102) == 0x7F7FFFFF
    assert step(largest, 1, 103) == INF
    # half an ulp less ties to the even neighbour below
    assert step(largest, -1, 103) == 0x7F7FFFFE
    # infinity plus a finite value stays infinity
    assert step(0xFF800000, 100, 200) == 0xFF800000


def test_nan():
    assert accumulate(0, 3, 255, 127) == NAN
    assert accumulate(0, 0, 127, 255) == NAN
    assert accumulate(NAN, 1, 127, 139) == NAN
    assert accumulate(INF, 1, 255, 127) == NAN
    assert step(NAN, -5, 0) == NAN


def test_against_float():
    """Compare with double arithmetic where the sum is exact in a double."""
    rng = random.Random(11)
    checked = 0
    for _ in range(20000):
        acc = rng.choice((0, rng.getrandbits(31) | rng.getrandbits(1) << 31))
        if (acc >> 23) & 0xFF in (0, 255):
            acc = 0
        acc_value = struct.unpack("<f", struct.pack("<I", acc))[0]
        block_sum = rng.randint(-(1 << 19), 1 << 19)
        acc_exponent = ((acc >> 23) & 0xFF) - 127 if acc else rng.randint(-100, 100)
        exponent = acc_exponent - rng.randint(-20, 40)
        if not -266 <= exponent <= 242:
            continue
        exact = acc_value + block_sum * 2.0 ** exponent
        try:
            expected = struct.unpack("<I", struct.pack("<f", exact))[0]
        except OverflowError:
            continue
        if (expected >> 23) & 0xFF in (0, 255):
            continue
        got = step(acc, block_sum, exponent)
        assert got == expected, f"{acc:08x} + {block_sum} * 2^{exponent}: {got:08x} != {expected:08x}"
        checked += 1
    assert checked > 10000


def test_scenarios():
    for name, steps, expected in cases.SCENARIOS:
        acc = 0
        for item in steps:
            if item == "nan_act":
                acc = accumulate(acc, 15, 255, 127)
            elif item == "nan_grad":
                acc = accumulate(acc, 15, 127, 255)
            else:
                acc = step(acc, *reversed(item))
        assert acc == expected, f"{name}: {acc:08x} != {expected:08x}"


# streams and rules

def test_encoding_round_trip():
    rng = random.Random(5)
    tile = cases.random_tile(rng)
    assert model.decode_tile(cases.encode_tile(tile)) == tile
    gradient = cases.random_gradient(rng)
    assert model.decode_gradient(cases.encode_gradient(gradient)) == gradient
    mask = cases.random_mask(rng, None)
    assert model.decode_mask(cases.encode_mask(mask, 0xBEEF)) == mask


def one_hot_job(tag=0, slot=0):
    """Channel 5 (block 1, index 1) holds 2 at token 0; partition p's rows hold p + 1 there."""
    act = [[0] * model.CHANNELS for _ in range(model.TOKENS)]
    act[0][5] = 2
    tile = Tile(act, [[127] * 4 for _ in range(model.CHANNELS)])
    gradients = []
    for p in range(model.PARTITIONS):
        grad = [[0] * model.ROWS for _ in range(model.TOKENS)]
        grad[0] = [p + 1] * model.ROWS
        gradients.append(Gradient(grad, [[139] * 4 for _ in range(model.ROWS)]))
    index = [[[0, 0] for _ in range(model.BLOCKS)] for _ in range(model.ROWS)]
    for r in range(model.ROWS):
        index[r][1] = [1, 0]
    mask = Mask(0x3333, index)
    act_packet = Packet(cases.encode_tile(tile), cases.act_user(slot, True, True, tag))
    grad_packets = [Packet(cases.encode_gradient(g), tag, p) for p, g in enumerate(gradients)]
    mask_packets = [Packet(cases.encode_mask(mask), slot, p) for p in range(model.PARTITIONS)]
    return act_packet, grad_packets, mask_packets


def test_drain_order():
    act, grads, masks = one_hot_job()
    result = model.run([act], grads, masks)
    assert not result.hung and result.error == 0 and result.part_error == 0
    assert result.tile_count == 1 and result.packet_count == 8
    for p in range(model.PARTITIONS):
        beats = result.drain[p]
        assert len(beats) == 32
        assert [last for _, last in beats] == [False] * 31 + [True]
        for n, (data, _) in enumerate(beats):
            # kept blocks 0, 1, 4, 5, ...: the second kept block holds 2 * (p + 1) at k = 0
            low = accumulate(0, 2 * (p + 1), 127, 139) if n // 4 == 1 else 0
            assert data == low, f"partition {p} beat {n}: {data:016x}"


def test_short_tile():
    act, grads, masks = one_hot_job()
    act.beats = act.beats[:100]
    result = model.run([act], grads, masks)
    assert not result.hung
    assert result.error == 1 << model.ERR_ACT_LENGTH and result.part_error == 0
    assert result.packet_count == 0


def test_stale_tag_and_orphan():
    first = one_hot_job(tag=0)
    second = one_hot_job(tag=1)
    orphan = one_hot_job(tag=2)
    orphan[0].user = cases.act_user(0, False, False, 2)
    stale = Packet(first[1][3].beats, 14, 3)
    acts = [first[0], second[0], orphan[0]]
    grads = first[1] + [stale] + second[1] + orphan[1]
    masks = first[2] + second[2]
    result = model.run(acts, grads, masks)
    assert not result.hung
    assert result.error == (1 << model.ERR_TAG_MISMATCH | 1 << model.ERR_FRAMING)
    assert result.part_error == 0xFF
    assert result.packet_count == 16


def test_bad_mask():
    act, grads, masks = one_hot_job()
    masks[6].beats[0] = 0x3330
    result = model.run([act], grads, masks)
    assert not result.hung
    assert result.error == 1 << model.ERR_BAD_MASK and result.part_error == 1 << 6
    assert result.drain[6] == [] and result.packet_count == 7


def test_missing_mask_hangs():
    act, grads, masks = one_hot_job()
    result = model.run([act], grads, masks[:7])
    assert result.hung and "partition 7" in result.pending


def test_later_fields():
    act, grads, masks = one_hot_job(tag=3, slot=2)
    expected = model.run([act], grads, masks).drain
    act.later_user = 0x3FF
    grads[4].later_user, grads[4].later_dest = 9, 6
    words = list(cases.grad_words([grads[4]]))
    assert words[0] >> 128 & 0x7F == 3 << 3 | 4
    assert all(word >> 128 & 0x7F == 9 << 3 | 6 for word in words[1:])
    assert list(cases.act_words([act]))[1] >> 256 & 0x3FF == 0x3FF
    assert model.run([act], grads, masks).drain == expected


def test_reset_cuts_three_streams():
    case = cases.case_reset_alone()
    first, second = case.phases
    assert [stream for stream, _, _ in first.cuts] == ["act", "grad", "mask"]
    for stream, index, beat in first.cuts:
        cut = getattr(first, stream)[index]
        remainder = getattr(second, stream)[0]
        assert index == len(getattr(first, stream)) - 1
        assert remainder.beats == cut.beats[beat:] and remainder.user == cut.user
    result = model.run(second.act, second.grad, second.mask)
    assert not result.hung
    assert result.error == (1 << model.ERR_ACT_LENGTH | 1 << model.ERR_GRAD_LENGTH
                            | 1 << model.ERR_MASK_LENGTH)
    assert result.part_error == 0

    # every job completes, and the two jobs on the remainder's slot drain their own lengths
    packets = [cases.drain_packets(result.drain[p]) for p in range(model.PARTITIONS)]
    assert all(len(job) == len(packets[0]) for job in packets)
    assert [len(packet) for packet in packets[2][1:3]] == [64, 32]


def job_pair(tag=0):
    first = one_hot_job(tag=tag, slot=0)
    second = one_hot_job(tag=tag + 1, slot=1)
    return first, second


def test_remainders_dropped():
    act, grads, masks = one_hot_job(tag=1, slot=4)
    expected = model.run([act], grads, masks)
    stray_mask = Packet(cases.encode_mask(Mask(0, [[[0, 0]] * model.BLOCKS] * model.ROWS))[3:], 4, 2)
    stray_tile = Packet(act.beats[40:], cases.act_user(4, True, True, 1))
    stray_grad = Packet(grads[5].beats[20:], 1, 5)
    result = model.run([stray_tile, act], [stray_grad] + grads, [stray_mask] + masks)
    assert not result.hung
    assert result.error == (1 << model.ERR_ACT_LENGTH | 1 << model.ERR_GRAD_LENGTH
                            | 1 << model.ERR_MASK_LENGTH)
    assert result.part_error == 0 and result.tile_count == 2
    assert result.drain == expected.drain


def test_long_first_packet_not_dropped():
    act, grads, masks = one_hot_job()
    long_mask = Packet(masks[3].beats + [0], 0, 3)
    result = model.run([act], grads, [long_mask] + masks[:3] + masks[4:])
    assert not result.hung
    assert result.error == 1 << model.ERR_MASK_LENGTH
    assert result.drain[3] == [] and result.packet_count == 7


def test_discarded_gradient_pairs():
    first, second = job_pair()
    third = one_hot_job(tag=2, slot=2)
    short = Packet(second[1][3].beats[:7], 1, 3)
    grads = first[1] + second[1][:3] + [short] + second[1][4:] + third[1]
    result = model.run([first[0], second[0], third[0]], grads, first[2] + second[2] + third[2])
    assert not result.hung
    assert result.error == 1 << model.ERR_GRAD_LENGTH and result.part_error == 0
    assert [len(cases.drain_packets(result.drain[p])) for p in range(model.PARTITIONS)] == [3, 3, 3, 2, 3, 3, 3, 3]


def test_discarded_tile_pairs():
    first, second = job_pair()
    third = one_hot_job(tag=2, slot=2)
    second[0].beats = second[0].beats[:150]
    grads = first[1] + second[1] + third[1]
    result = model.run([first[0], second[0], third[0]], grads, first[2] + second[2] + third[2])
    assert not result.hung
    assert result.error == 1 << model.ERR_ACT_LENGTH and result.part_error == 0
    assert result.packet_count == 16


def test_discard_orders():
    case = cases.case_discards()
    result = model.run(case.phase.act, case.phase.grad, case.phase.mask)
    assert not result.hung
    # The last two jobs leave a second packet with the tile's tag in partition 0, which the
    # next tile's tag check drops with tag_mismatch
    assert result.error == (1 << model.ERR_ACT_LENGTH | 1 << model.ERR_GRAD_LENGTH
                            | 1 << model.ERR_TAG_MISMATCH)
    assert result.part_error == 1
    packets = [len(cases.drain_packets(result.drain[p])) for p in range(model.PARTITIONS)]
    assert packets == [6] + [8] * 7


def test_wrong_input_detected():
    act, grads, masks = one_hot_job()
    expected = model.run([act], grads, masks).drain
    act.beats[8 + 16] ^= 1 << (8 * 8 + 1)
    assert model.run([act], grads, masks).drain != expected


TESTS = [name for name in dir() if name.startswith("test_")]


if __name__ == "__main__":
    failed = 0
    for name in TESTS:
        print(f"{name} ...", end=" ", flush=True)
        try:
            globals()[name]()
            print("ok")
        except AssertionError as error:
            failed += 1
            print(f"FAILED {error}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
