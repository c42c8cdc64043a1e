# Karri-CMP register ring frame tests

import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import karri_ring as ring  # noqa: E402


def sample_frames(count=200, seed=5):
    generator = random.Random(seed)
    frames = [ring.make_frame(1, 0x00, 0x0000000F), ring.make_frame(0, 0x03), ring.make_frame(1, 0x00, 0)]
    for _ in range(count):
        frames.append(ring.make_frame(generator.randint(0, 1), generator.randint(0, 255),
                                      generator.getrandbits(32), generator.randint(0, 15)))
    return frames


def test_crc_reference_values():
    # CRC-8 with polynomial 0x07: the standard check value of "123456789" from 0x00 is 0xF4
    bits = [bit for byte in b"123456789" for bit in ring.msb_first(byte, 8)]
    assert ring.crc(bits, register=0x00) == 0xF4
    assert ring.crc([], register=ring.CHECK_SEED) == 0xFF
    assert ring.crc([0] * 41) != 0


def test_sent_frames_are_intact():
    for frame in sample_frames():
        assert len(frame) == ring.FRAME_SLOTS
        assert ring.intact(frame)


def test_hop_and_done_are_not_checked():
    frame = ring.make_frame(1, 0x04, 0x12345678, hop=3)
    for slot in range(ring.SLOT_HOP, ring.SLOT_DONE + 1):
        changed = list(frame)
        changed[slot] ^= 1
        assert ring.intact(changed)


def test_every_cut_is_caught():
    for frame in sample_frames():
        for cut in range(1, ring.SLOT_STOP + 1):
            damaged = frame[:cut] + [0] * (ring.FRAME_SLOTS - cut)
            assert not ring.intact(damaged), f"cut at slot {cut} passed"


def test_every_single_flip_is_caught():
    for frame in sample_frames(40):
        for slot in ring.checked_slots() + [ring.SLOT_STOP]:
            damaged = list(frame)
            damaged[slot] ^= 1
            assert not ring.intact(damaged), f"flip at slot {slot} passed"


def test_no_frame_holds_the_arming_run():
    worst = ring.make_frame(0, 0x00, hop=0)
    frames = sample_frames() + [worst]
    assert max(ring.longest_zero_run(frame) for frame in frames) < ring.ARM_ZEROS
    assert ring.SLOT_STOP - 1 < ring.ARM_ZEROS
