# Reference model tests

import random
import struct

import pytest

import gen_cases
import ire_model as model
from ire_model import (FP32_SUM, BF16_SUM, INT32_SUM, FP32_MIN, FP32_MAX, INT32_MAX,
                       RESERVED_OP, contribution, release, group_entry, words_payload,
                       payload_words, decode_header)

ONE = 0x3F800000
NAN32 = 0x7FC00000
INF32 = 0x7F800000
MAX32 = 0x7F7FFFFF


# FP32 sums worked by hand

@pytest.mark.parametrize("a, b, expected", [
    (ONE, 0x40000000, 0x40400000),              # 1 + 2 = 3
    (ONE, 0x33800000, ONE),                     # 1 + 2^-24, tie to even stays at 1
    (0x3F800001, 0x33800000, 0x3F800002),       # tie from an odd mantissa rounds up
    (ONE, 0x33800001, 0x3F800001),              # just above the tie
    (0x3FFFFFFF, 0x33800000, 0x40000000),       # tie that carries into the exponent
    (0xBF800001, 0xB3800000, 0xBF800002),       # negative tie
    (0x4B000000, 0x3F000000, 0x4B000000),       # 2^23 + 0.5 stays even
    (0x00000001, 0x80000001, 0x00000000),       # subnormals flush to +0 and -0, sum +0
    (0x80000001, 0x807FFFFF, 0x80000000),       # -0 + -0
    (0x007FFFFF, 0x00800000, 0x00800000),       # subnormal input flushed
    (0x00C00000, 0x80800000, 0x00000000),       # 2^-127 is flushed with a plus sign
    (0x80C00000, 0x00800000, 0x80000000),       # and -2^-127 with a minus sign
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (ONE, 0xBF800000, 0x00000000),              # exact cancellation is +0
    (0xBF800000, ONE, 0x00000000),
    (0x3F800001, 0xBF800000, 0x34000000),       # 2^-23, exact
    (MAX32, MAX32, INF32),                      # overflow
    (MAX32, 0x73000000, INF32),                 # max + half an ulp, tie rounds to 2^128
    (MAX32, 0x72FFFFFF, MAX32),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (INF32, ONE, INF32),
    (INF32, INF32, INF32),
    (INF32, 0xFF800000, NAN32),                 # opposite infinities
    (0x7F800001, 0x00000000, NAN32),            # signalling NaN made canonical
    (0xFFFFFFFF, INF32, NAN32),
    (ONE, 0xFFC00001, NAN32),
])
def test_fp32_sum(a, b, expected):
    assert model.fp32_add(a, b) == expected
    assert model.fp32_add(b, a) == expected


# BF16 pair sums worked by hand

@pytest.mark.parametrize("a, b, expected", [
    (0x3F803F80, 0x3B803B80, 0x3F803F80),       # 1 + 2^-8 in both halves, ties to even
    (0x3F813F81, 0x3B803B80, 0x3F823F82),       # ties from odd mantissas
    (0x3F807F7F, 0x3F807F7F, 0x40007F80),       # low half overflows, high half is 2
    (0x7F7F0001, 0x7B008000, 0x7F800000),       # high half tie to 2^128, low half zeros
    (0x00C04300, 0x80803F00, 0x00004300),       # flush to +0, and 128 + 0.5 stays even
    (0x7FC1FF80, 0x3F807F80, 0x7FC07FC0),       # NaN, and opposite infinities
])
def test_bf16_sum(a, b, expected):
    assert model.bf16_pair_add(a, b) == expected


def test_fp32_sum_matches_ieee_where_no_flush_applies():
    rng = random.Random(7)
    for _ in range(20000):
        exponent = rng.randrange(40, 215)
        a = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
        b = (rng.getrandbits(1) << 31) | ((exponent + rng.randrange(-24, 25)) << 23) | rng.getrandbits(23)
        value_a = struct.unpack("<f", struct.pack("<I", a))[0]
        value_b = struct.unpack("<f", struct.pack("<I", b))[0]

        # Both are exact in a double, so packing rounds once
        expected = struct.unpack("<I", struct.pack("<f", value_a + value_b))[0]
        if expected & INF32 == 0:
            continue
        assert model.fp32_add(a, b) == expected, (hex(a), hex(b))


# Minimum, maximum and integers

@pytest.mark.parametrize("function, a, b, expected", [
    (model.float_min, 0x80000000, 0x00000000, 0x80000000),
    (model.float_min, 0x00000000, 0x80000000, 0x80000000),
    (model.float_max, 0x80000000, 0x00000000, 0x00000000),
    (model.float_max, 0x00000000, 0x80000000, 0x00000000),
    (model.float_min, 0x00000001, 0x80000000, 0x80000000),   # flushed +0 against -0
    (model.float_min, 0x00000001, ONE, 0x00000000),          # the flushed input is returned
    (model.float_max, 0x807FFFFF, 0xBF800000, 0x80000000),
    (model.float_min, 0xBF800000, 0xC0000000, 0xC0000000),
    (model.float_max, ONE, ONE, ONE),
    (model.float_min, 0xFF800000, 0xFF7FFFFF, 0xFF800000),
    (model.float_max, 0x7F800001, INF32, NAN32),
    (model.float_min, ONE, 0xFF800001, NAN32),
    (model.int_add, 0x7FFFFFFF, 0x00000001, 0x80000000),
    (model.int_add, 0xFFFFFFFF, 0x00000001, 0x00000000),
    (model.int_min, 0x80000000, 0x7FFFFFFF, 0x80000000),
    (model.int_max, 0xFFFFFFFF, 0x00000000, 0x00000000),
    (model.int_min, 0x00000005, 0x00000005, 0x00000005),
])
def test_order_and_integer(function, a, b, expected):
    assert function(a, b) == expected


def test_first_contribution_is_canonical():
    words = [0x00000001, 0x80400000, 0x7F800001, 0xFFC00000, INF32, ONE, 0x80000000, 0xFFFFFFFF]
    fp32 = [0x00000000, 0x80000000, NAN32, NAN32, INF32, ONE, 0x80000000, NAN32]
    assert payload_words(model.canonical_segment(FP32_SUM, words_payload(words))) == fp32
    assert payload_words(model.canonical_segment(FP32_MAX, words_payload(words))) == fp32
    assert payload_words(model.canonical_segment(INT32_SUM, words_payload(words))) == words
    assert model.canonical_word(BF16_SUM, 0x8001FFC1) == 0x80007FC0


# Slot protocol

PARENT = 9
NON_ROOT = 1
ROOT = 2
OTHER = 3
INVALID = 4
SUM_TABLE = {
    NON_ROOT: group_entry(0b0110, PARENT, False, True, INT32_SUM),
    ROOT: group_entry(0b0110, 0, True, True, FP32_SUM),
    OTHER: group_entry(0b0110, 12, False, True, INT32_SUM),
    INVALID: group_entry(0b0110, 0, False, False, INT32_SUM),
}


def segment(*words):
    return words_payload(list(words) + [0] * (8 - len(words)))


def test_non_root_completion_and_release():
    engine = model.Engine(SUM_TABLE)
    assert engine.accept(contribution(INT32_SUM, NON_ROOT, 17, 1), segment(5, 0xFFFFFFFF)) == (None, None)
    outcome = engine.accept(contribution(INT32_SUM, NON_ROOT, 17, 2), segment(7, 2))
    assert outcome.drop is None
    assert outcome.egress.trigger == 1
    assert outcome.egress.header == 0 | (INT32_SUM << 1) | (NON_ROOT << 4) | (17 << 10) | (PARENT << 24)
    assert outcome.egress.payload == segment(12, 1)
    assert engine.slots[17].state == model.WAITING

    outcome = engine.accept(release(INT32_SUM, NON_ROOT, 17), segment(99))
    assert outcome.egress.header == 1 | (INT32_SUM << 1) | (NON_ROOT << 4) | (17 << 10) | (0b0110 << 32)
    assert outcome.egress.payload == segment(99)
    assert engine.slots[17].state == model.FREE
    assert (engine.accepted, engine.sent_up, engine.sent_down, engine.int_status) == (3, 1, 1, 0)


def test_root_completion_frees_the_slot():
    engine = model.Engine(SUM_TABLE)
    engine.accept(contribution(FP32_SUM, ROOT, 3, 2), segment(ONE, 0x00000001))
    outcome = engine.accept(contribution(FP32_SUM, ROOT, 3, 1), segment(ONE, 0x80000000))
    assert outcome.egress.header == 1 | (ROOT << 4) | (3 << 10) | (0b0110 << 32)
    assert outcome.egress.payload == segment(0x40000000, 0x00000000)
    assert engine.slots[3].state == model.FREE
    assert engine.accept(contribution(FP32_SUM, ROOT, 3, 1), segment(ONE)).drop is None
    assert (engine.sent_up, engine.sent_down) == (0, 1)


def test_single_child_completes_on_first_beat():
    engine = model.Engine({5: group_entry(0b1000, 33, False, True, FP32_MIN)})
    outcome = engine.accept(contribution(FP32_MIN, 5, 200, 3), segment(0x00000001, 0x7F800001))
    assert outcome.egress.header == (FP32_MIN << 1) | (5 << 4) | (200 << 10) | (33 << 24)
    assert outcome.egress.payload == segment(0x00000000, NAN32)


def drop_of(engine, header):
    return engine.accept(header, segment(1000)).drop


def test_every_drop_class():
    engine = model.Engine(SUM_TABLE)
    assert drop_of(engine, contribution(INT32_SUM, INVALID, 0, 1)) == "GROUP"
    assert drop_of(engine, contribution(INT32_SUM, 20, 0, 1)) == "GROUP"
    assert drop_of(engine, contribution(INT32_SUM, NON_ROOT, 0, 3)) == "CHILD"
    assert drop_of(engine, contribution(FP32_SUM, NON_ROOT, 0, 1)) == "OP"
    assert drop_of(engine, contribution(RESERVED_OP, NON_ROOT, 0, 1)) == "OP"
    assert drop_of(engine, release(INT32_SUM, NON_ROOT, 0)) == "RELEASE"
    assert engine.slots[0].state == model.FREE

    engine.accept(contribution(INT32_SUM, NON_ROOT, 0, 1), segment(10))
    assert drop_of(engine, contribution(INT32_SUM, OTHER, 0, 2)) == "MISMATCH"
    assert drop_of(engine, contribution(INT32_SUM, NON_ROOT, 0, 0)) == "CHILD"
    assert drop_of(engine, contribution(INT32_SUM, NON_ROOT, 0, 1)) == "REPEAT"
    assert drop_of(engine, contribution(INT32_MAX, NON_ROOT, 0, 2)) == "OP"
    assert drop_of(engine, contribution(RESERVED_OP, NON_ROOT, 0, 2)) == "OP"
    assert drop_of(engine, release(INT32_SUM, NON_ROOT, 0)) == "RELEASE"
    assert drop_of(engine, release(INT32_SUM, OTHER, 0)) == "RELEASE"

    # The drops left the sum alone
    outcome = engine.accept(contribution(INT32_SUM, NON_ROOT, 0, 2), segment(20))
    assert outcome.egress.payload == segment(30)
    assert drop_of(engine, release(INT32_SUM, OTHER, 0)) == "MISMATCH"
    assert drop_of(engine, release(RESERVED_OP, NON_ROOT, 0)) == "OP"
    assert drop_of(engine, contribution(INT32_SUM, NON_ROOT, 0, 2)) == "REPEAT"

    engine.expire(0)
    assert drop_of(engine, contribution(INT32_SUM, NON_ROOT, 0, 1)) == "EXPIRED"
    assert drop_of(engine, release(INT32_SUM, NON_ROOT, 0)) == "EXPIRED"
    engine.free(0)
    assert engine.accept(contribution(INT32_SUM, NON_ROOT, 0, 1), segment(1)).drop is None

    assert engine.drops == {"GROUP": 2, "CHILD": 2, "REPEAT": 2, "OP": 5, "RELEASE": 3,
                            "EXPIRED": 2, "MISMATCH": 2}
    registers = engine.registers()
    assert registers[model.REG_INT_STATUS] == 0x3
    assert registers[model.REG_ACCEPTED] == 3
    assert (registers[model.REG_EXPIRED], registers[model.REG_FREED]) == (1, 1)
    assert registers[model.REG_DROP_BASE + 4 * 3] == 5


def test_drop_irq_mask_selects_the_classes_that_set_the_status():
    engine = model.Engine(SUM_TABLE)
    assert engine.read_register(model.REG_DROP_IRQ_MASK) == 0x7F
    assert model.REG_DROP_IRQ_MASK not in engine.registers()

    # Open a collecting, a waiting and an expired slot
    engine.accept(contribution(INT32_SUM, NON_ROOT, 0, 1), segment(10))
    engine.accept(contribution(INT32_SUM, NON_ROOT, 1, 1), segment(10))
    engine.accept(contribution(INT32_SUM, NON_ROOT, 1, 2), segment(10))
    engine.accept(contribution(INT32_SUM, NON_ROOT, 2, 1), segment(10))
    engine.expire(2)
    beats = {
        "GROUP": contribution(INT32_SUM, INVALID, 5, 1),
        "CHILD": contribution(INT32_SUM, NON_ROOT, 0, 3),
        "REPEAT": contribution(INT32_SUM, NON_ROOT, 0, 1),
        "OP": contribution(INT32_MAX, NON_ROOT, 0, 2),
        "RELEASE": release(INT32_SUM, NON_ROOT, 5),
        "EXPIRED": contribution(INT32_SUM, NON_ROOT, 2, 2),
        "MISMATCH": release(INT32_SUM, OTHER, 1),
    }

    # Drop each class with only its own bit clear, then with only its bit set
    for index, name in enumerate(model.DROP_CLASSES):
        for mask, status in ((0x7F & ~(1 << index), 0), (1 << index, model.INT_DROPPED)):
            engine.write_register(model.REG_INT_STATUS, 0x3)
            engine.write_register(model.REG_DROP_IRQ_MASK, mask)
            count = engine.drops[name]
            assert drop_of(engine, beats[name]) == name
            assert engine.drops[name] == count + 1
            assert engine.registers()[model.REG_INT_STATUS] == status, (name, hex(mask))
    assert engine.slots[0].state == model.COLLECTING
    assert engine.slots[1].state == model.WAITING


def test_drop_irq_mask_writes():
    engine = model.Engine(SUM_TABLE)

    # Bits 31:7 read 0, and only the strobed lanes change
    engine.write_register(model.REG_DROP_IRQ_MASK, 0xFFFFFF80)
    assert engine.read_register(model.REG_DROP_IRQ_MASK) == 0x00
    engine.write_register(model.REG_DROP_IRQ_MASK, 0xFFFFFFFF, strobes=0xE)
    assert engine.read_register(model.REG_DROP_IRQ_MASK) == 0x00
    engine.write_register(model.REG_DROP_IRQ_MASK, 0xFFFFFF2A, strobes=0x1)
    assert engine.read_register(model.REG_DROP_IRQ_MASK) == 0x2A

    # Other offsets leave it alone, and INT_STATUS clears by lane 0 only
    engine.write_register(0x138, 0)
    engine.write_register(model.REG_ACCEPTED, 0)
    assert engine.read_register(model.REG_DROP_IRQ_MASK) == 0x2A
    engine.write_register(model.REG_DROP_IRQ_MASK, 0x7F)
    drop_of(engine, contribution(INT32_SUM, INVALID, 0, 1))
    engine.write_register(model.REG_INT_STATUS, 0x0202, strobes=0x2)
    assert engine.read_register(model.REG_INT_STATUS) == model.INT_DROPPED
    engine.write_register(model.REG_INT_STATUS, 0x2)
    assert engine.read_register(model.REG_INT_STATUS) == 0

    # A masked drop leaves a status set by an expiry alone
    engine.write_register(model.REG_DROP_IRQ_MASK, 0x7E)
    engine.accept(contribution(INT32_SUM, NON_ROOT, 3, 1), segment(1))
    engine.expire(3)
    drop_of(engine, contribution(INT32_SUM, INVALID, 4, 1))
    assert engine.read_register(model.REG_INT_STATUS) == model.INT_EXPIRED
    assert engine.read_register(model.REG_DROP_CAUSE) == 0


def drop_beats(engine):
    """A beat of each class, from a collecting, a waiting and an expired slot."""
    engine.accept(contribution(INT32_SUM, NON_ROOT, 0, 1), segment(10))
    engine.accept(contribution(INT32_SUM, NON_ROOT, 1, 1), segment(10))
    engine.accept(contribution(INT32_SUM, NON_ROOT, 1, 2), segment(10))
    engine.accept(contribution(INT32_SUM, NON_ROOT, 2, 1), segment(10))
    engine.expire(2)
    engine.write_register(model.REG_INT_STATUS, 0x3)
    return {
        "GROUP": contribution(INT32_SUM, INVALID, 5, 1),
        "CHILD": contribution(INT32_SUM, NON_ROOT, 0, 3),
        "REPEAT": contribution(INT32_SUM, NON_ROOT, 0, 1),
        "OP": contribution(INT32_MAX, NON_ROOT, 0, 2),
        "RELEASE": release(INT32_SUM, NON_ROOT, 5),
        "EXPIRED": contribution(INT32_SUM, NON_ROOT, 2, 2),
        "MISMATCH": release(INT32_SUM, OTHER, 1),
    }


def test_drop_cause_keeps_the_first_class():
    engine = model.Engine(SUM_TABLE)
    beats = drop_beats(engine)
    assert engine.read_register(model.REG_DROP_CAUSE) == 0
    assert model.REG_DROP_CAUSE not in engine.registers()
    names = model.DROP_CLASSES
    for index, name in enumerate(names):
        engine.write_register(model.REG_INT_STATUS, model.INT_DROPPED)
        assert engine.read_register(model.REG_DROP_CAUSE) == 0
        assert drop_of(engine, beats[name]) == name
        assert engine.read_register(model.REG_DROP_CAUSE) == index, name

        # Later drops set bit 3 and keep the class
        for later in (names[(index + 3) % 7], names[(index + 5) % 7], name):
            assert drop_of(engine, beats[later]) == later
            assert engine.read_register(model.REG_DROP_CAUSE) == model.CAUSE_LATER | index, (name, later)

        # Writes are ignored, and so is a clear of the expiry bit alone
        engine.write_register(model.REG_DROP_CAUSE, 0xFFFFFFFF)
        engine.write_register(model.REG_DROP_CAUSE, 0)
        engine.write_register(model.REG_INT_STATUS, model.INT_EXPIRED)
        engine.write_register(model.REG_INT_STATUS, 0x0202, strobes=0x2)
        assert engine.read_register(model.REG_DROP_CAUSE) == model.CAUSE_LATER | index
    engine.write_register(model.REG_INT_STATUS, model.INT_DROPPED)
    assert engine.read_register(model.REG_DROP_CAUSE) == 0
    assert engine.int_status == 0


def test_drop_cause_of_masked_drops_and_same_cycle_clears():
    engine = model.Engine(SUM_TABLE)
    beats = drop_beats(engine)

    # A masked drop changes nothing, whether the status is clear or set
    engine.write_register(model.REG_DROP_IRQ_MASK, 0x7F & ~(1 << 6))
    drop_of(engine, beats["MISMATCH"])
    assert (engine.int_status, engine.read_register(model.REG_DROP_CAUSE)) == (0, 0)
    drop_of(engine, beats["RELEASE"])
    drop_of(engine, beats["MISMATCH"])
    assert (engine.int_status, engine.read_register(model.REG_DROP_CAUSE)) == (model.INT_DROPPED, 4)
    engine.write_register(model.REG_DROP_IRQ_MASK, 0x00)
    drop_of(engine, beats["GROUP"])
    assert engine.read_register(model.REG_DROP_CAUSE) == 4

    # A drop in the cycle of the clear comes after it, so it is a first drop again
    engine.write_register(model.REG_DROP_IRQ_MASK, model.DROP_IRQ_MASK_RESET)
    drop_of(engine, beats["CHILD"])
    assert engine.read_register(model.REG_DROP_CAUSE) == model.CAUSE_LATER | 4
    engine.write_register(model.REG_INT_STATUS, model.INT_DROPPED)
    drop_of(engine, beats["EXPIRED"])
    assert (engine.int_status, engine.read_register(model.REG_DROP_CAUSE)) == (model.INT_DROPPED, 5)

    # A core reset, which starts a new engine, clears it
    assert model.Engine(SUM_TABLE).read_register(model.REG_DROP_CAUSE) == 0


def test_expire_needs_an_open_slot():
    engine = model.Engine(SUM_TABLE)
    with pytest.raises(ValueError):
        engine.expire(4)
    with pytest.raises(ValueError):
        engine.free(4)


def test_run_applies_events_and_keeps_egress_order():
    beats = [
        (contribution(INT32_SUM, NON_ROOT, 8, 1), segment(1)),
        (contribution(INT32_SUM, NON_ROOT, 9, 1), segment(2)),
        (contribution(INT32_SUM, NON_ROOT, 9, 2), segment(3)),
        (contribution(INT32_SUM, NON_ROOT, 8, 2), segment(4)),
        (release(INT32_SUM, NON_ROOT, 9), segment(5)),
    ]
    engine = model.run(SUM_TABLE, beats, events={3: [("expire", 8)], 5: [("free", 8)]})
    assert [beat.trigger for beat in engine.egress] == [2, 4]
    assert engine.drops["EXPIRED"] == 1
    assert engine.slots[8].state == model.FREE
    assert decode_header(contribution(INT32_SUM, NON_ROOT, 9, 2, ignored=5)).child == 2


# Committed vectors

@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_vectors_are_reproduced(name):
    path = gen_cases.CASES_DIR / f"{name}.vec"
    assert path.exists(), f"{path} is missing"
    text, _ = gen_cases.generate(name)
    assert path.read_text() == text, f"{path.name} differs from the generator's output"
