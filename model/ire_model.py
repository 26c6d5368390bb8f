# Reduction engine reference model

from collections import namedtuple

WORD_MASK = 0xFFFFFFFF
WORDS = 8

FP32_SUM = 0
BF16_SUM = 1
INT32_SUM = 2
FP32_MIN = 3
FP32_MAX = 4
INT32_MIN = 5
INT32_MAX = 6
RESERVED_OP = 7
FLOAT_OPS = (FP32_SUM, BF16_SUM, FP32_MIN, FP32_MAX)

CONTRIBUTION = 0
RELEASE = 1

FREE = 0
COLLECTING = 1
WAITING = 2
EXPIRED = 3

DROP_CLASSES = ("GROUP", "CHILD", "REPEAT", "OP", "RELEASE", "EXPIRED", "MISMATCH")

REG_TIMEOUT = 0x100
REG_INT_STATUS = 0x110
REG_DROP_BASE = 0x120
REG_DROP_IRQ_MASK = 0x13C
REG_ACCEPTED = 0x140
REG_SENT_UP = 0x144
REG_SENT_DOWN = 0x148
REG_EXPIRED = 0x14C
REG_FREED = 0x150
REG_DROP_CAUSE = 0x154

INT_EXPIRED = 0x1
INT_DROPPED = 0x2

# A drop that finds the dropped-beat status already set marks DROP_CAUSE bit 3
CAUSE_LATER = 0x8

# Every drop class sets the dropped-beat status after a core reset
DROP_IRQ_MASK_RESET = 0x7F

FP32_FRACTION = 23
BF16_FRACTION = 7

Header = namedtuple("Header", "kind op group slot child")
Group = namedtuple("Group", "mask parent root valid op")
EgressBeat = namedtuple("EgressBeat", "trigger header payload")
Outcome = namedtuple("Outcome", "drop egress")


# Floating-point words, both formats with an 8-bit exponent and bias 127

def split_float(word, fraction):
    """Sign, biased exponent and fraction field of a float word."""
    sign = word >> (fraction + 8)
    exponent = (word >> fraction) & 0xFF
    mantissa = word & ((1 << fraction) - 1)
    return sign, exponent, mantissa


def canonical_nan(fraction):
    return (0xFF << fraction) | (1 << (fraction - 1))


def is_nan(word, fraction):
    _, exponent, mantissa = split_float(word, fraction)
    return exponent == 0xFF and mantissa != 0


def is_infinity(word, fraction):
    _, exponent, mantissa = split_float(word, fraction)
    return exponent == 0xFF and mantissa == 0


def flush_float(word, fraction):
    """Input as the lane takes it: zero or subnormal to signed zero, NaN to the canonical NaN."""
    sign, exponent, _ = split_float(word, fraction)
    if exponent == 0:
        return sign << (fraction + 8)
    if is_nan(word, fraction):
        return canonical_nan(fraction)
    return word


def scaled_value(word, fraction):
    """Finite flushed word as a signed integer in units of 2^(-126-fraction)."""
    sign, exponent, mantissa = split_float(word, fraction)
    if exponent == 0:
        return 0
    magnitude = ((1 << fraction) | mantissa) << (exponent - 1)
    return -magnitude if sign else magnitude


def round_scaled(value, fraction):
    """Round a nonzero exact sum to nearest even, then flush tiny and saturate huge results."""
    sign_bit = (1 << (fraction + 8)) if value < 0 else 0
    magnitude = abs(value)
    precision = fraction + 1

    # Round as if the exponent range were unbounded
    shift = max(magnitude.bit_length() - precision, 0)
    if shift:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        magnitude = kept << shift

    # Flush results below 2^-126
    if magnitude < (1 << fraction):
        return sign_bit

    # Saturate at 2^128
    exponent = magnitude.bit_length() - fraction
    if exponent >= 0xFF:
        return sign_bit | (0xFF << fraction)

    mantissa = (magnitude >> (exponent - 1)) - (1 << fraction)
    return sign_bit | (exponent << fraction) | mantissa


def float_add(a, b, fraction):
    """Sum of two float words of one format."""
    a = flush_float(a, fraction)
    b = flush_float(b, fraction)
    nan = canonical_nan(fraction)

    # Handle NaN and infinities
    if is_nan(a, fraction) or is_nan(b, fraction):
        return nan
    if is_infinity(a, fraction) and is_infinity(b, fraction):
        return a if a == b else nan
    if is_infinity(a, fraction):
        return a
    if is_infinity(b, fraction):
        return b

    # Add exactly
    total = scaled_value(a, fraction) + scaled_value(b, fraction)
    if total == 0:
        both_zero = scaled_value(a, fraction) == 0 and scaled_value(b, fraction) == 0
        return a if both_zero and a == b else 0
    return round_scaled(total, fraction)


def float_order(word, fraction):
    """Integer that orders flushed words numerically, with -0 below +0."""
    sign_bit = 1 << (fraction + 8)
    magnitude = word & (sign_bit - 1)
    return -magnitude - 1 if word & sign_bit else magnitude


def float_min(a, b, fraction=FP32_FRACTION):
    a = flush_float(a, fraction)
    b = flush_float(b, fraction)
    if is_nan(a, fraction) or is_nan(b, fraction):
        return canonical_nan(fraction)
    return a if float_order(a, fraction) <= float_order(b, fraction) else b


def float_max(a, b, fraction=FP32_FRACTION):
    a = flush_float(a, fraction)
    b = flush_float(b, fraction)
    if is_nan(a, fraction) or is_nan(b, fraction):
        return canonical_nan(fraction)
    return a if float_order(a, fraction) >= float_order(b, fraction) else b


def fp32_add(a, b):
    return float_add(a, b, FP32_FRACTION)


def bf16_pair_add(a, b):
    """Two independent BF16 sums in one 32-bit word."""
    low = float_add(a & 0xFFFF, b & 0xFFFF, BF16_FRACTION)
    high = float_add(a >> 16, b >> 16, BF16_FRACTION)
    return (high << 16) | low


# Integer words

def signed32(word):
    return word - (1 << 32) if word & 0x80000000 else word


def int_add(a, b):
    return (a + b) & WORD_MASK


def int_min(a, b):
    return a if signed32(a) <= signed32(b) else b


def int_max(a, b):
    return a if signed32(a) >= signed32(b) else b


# Words and segments by operation

REDUCE = {
    FP32_SUM: fp32_add,
    BF16_SUM: bf16_pair_add,
    INT32_SUM: int_add,
    FP32_MIN: float_min,
    FP32_MAX: float_max,
    INT32_MIN: int_min,
    INT32_MAX: int_max,
}


def reduce_word(op, stored, incoming):
    """One word of ``stored op incoming``."""
    return REDUCE[op](stored, incoming)


def canonical_word(op, word):
    """A first contribution's word as the slot stores it."""
    if op in (FP32_SUM, FP32_MIN, FP32_MAX):
        return flush_float(word, FP32_FRACTION)
    if op == BF16_SUM:
        high = flush_float(word >> 16, BF16_FRACTION)
        low = flush_float(word & 0xFFFF, BF16_FRACTION)
        return (high << 16) | low
    return word


def payload_words(payload):
    """Split a 256-bit payload into eight words, word 0 from bits 31:0."""
    return [(payload >> (32 * index)) & WORD_MASK for index in range(WORDS)]


def words_payload(words):
    payload = 0
    for index, word in enumerate(words):
        payload |= (word & WORD_MASK) << (32 * index)
    return payload


def canonical_segment(op, payload):
    return words_payload([canonical_word(op, word) for word in payload_words(payload)])


def reduce_segment(op, stored, incoming):
    pairs = zip(payload_words(stored), payload_words(incoming))
    return words_payload([reduce_word(op, s, i) for s, i in pairs])


# Headers and group entries

def ingress_header(kind, op, group, slot, child=0, ignored=0):
    """Ingress header; ``ignored`` fills bits 63:23."""
    return (kind | (op << 1) | (group << 4) | (slot << 10) | (child << 19)
            | (ignored << 23)) & ((1 << 64) - 1)


def contribution(op, group, slot, child, ignored=0):
    return ingress_header(CONTRIBUTION, op, group, slot, child, ignored)


def release(op, group, slot, ignored=0):
    return ingress_header(RELEASE, op, group, slot, 0, ignored)


def decode_header(header):
    return Header(kind=header & 1,
                  op=(header >> 1) & 0x7,
                  group=(header >> 4) & 0x3F,
                  slot=(header >> 10) & 0x1FF,
                  child=(header >> 19) & 0xF)


def egress_header(kind, op, group, slot, parent=0, dest=0):
    return kind | (op << 1) | (group << 4) | (slot << 10) | (parent << 24) | (dest << 32)


def group_entry(mask, parent, root, valid, op, spare=0):
    """28-bit group table entry."""
    return ((mask & 0xFFFF) | ((parent & 0x3F) << 16) | (int(root) << 22)
            | (int(valid) << 23) | ((op & 0x7) << 24) | ((spare & 1) << 27))


def decode_group(entry):
    return Group(mask=entry & 0xFFFF,
                 parent=(entry >> 16) & 0x3F,
                 root=(entry >> 22) & 1,
                 valid=(entry >> 23) & 1,
                 op=(entry >> 24) & 0x7)


# Engine

class Slot:
    """One slot entry and its stored segment."""

    def __init__(self):
        self.state = FREE
        self.op = 0
        self.group = 0
        self.parent = 0
        self.root = 0
        self.arrived = 0
        self.mask = 0
        self.segment = 0


class Engine:
    """Slot protocol, counters and egress order of the engine, beat by beat."""

    def __init__(self, groups=None):
        self.groups = [0] * 64
        for index, entry in (groups or {}).items():
            self.write_group(index, entry)
        self.slots = [Slot() for _ in range(512)]
        self.drops = dict.fromkeys(DROP_CLASSES, 0)
        self.accepted = 0
        self.sent_up = 0
        self.sent_down = 0
        self.expired = 0
        self.freed = 0
        self.int_status = 0
        self.drop_irq_mask = DROP_IRQ_MASK_RESET
        self.drop_cause = 0
        self.beats = 0
        self.egress = []

    def write_group(self, index, entry):
        self.groups[index] = entry & 0xFFFFFFF

    def accept(self, header, payload):
        """Handle one ingress beat, in acceptance order."""
        trigger = self.beats
        self.beats += 1
        beat = decode_header(header)
        slot = self.slots[beat.slot]
        if beat.kind == CONTRIBUTION:
            drop, sent = self._contribute(beat, slot, payload)
        else:
            drop, sent = self._release(beat, slot, payload)

        if drop is not None:
            self.drops[drop] = (self.drops[drop] + 1) & WORD_MASK
            index = DROP_CLASSES.index(drop)
            if self.drop_irq_mask >> index & 1:
                if self.int_status & INT_DROPPED:
                    self.drop_cause |= CAUSE_LATER
                else:
                    self.drop_cause = index
                self.int_status |= INT_DROPPED
            return Outcome(drop, None)

        self.accepted = (self.accepted + 1) & WORD_MASK
        if sent is None:
            return Outcome(None, None)
        egress = EgressBeat(trigger, *sent)
        self.egress.append(egress)
        return Outcome(None, egress)

    def _contribute(self, beat, slot, payload):
        child_bit = 1 << beat.child

        # Check a free slot against the group table
        if slot.state == EXPIRED:
            return "EXPIRED", None
        if slot.state == FREE:
            group = decode_group(self.groups[beat.group])
            if not group.valid:
                return "GROUP", None
            if not group.mask & child_bit:
                return "CHILD", None
            if beat.op != group.op or beat.op == RESERVED_OP:
                return "OP", None
            slot.state = COLLECTING
            slot.op = group.op
            slot.group = beat.group
            slot.parent = group.parent
            slot.root = group.root
            slot.mask = group.mask
            slot.arrived = child_bit
            slot.segment = canonical_segment(slot.op, payload)
            return None, self._complete(slot, beat.slot)

        # Check an open slot against its own entry
        if beat.group != slot.group:
            return "MISMATCH", None
        if not slot.mask & child_bit:
            return "CHILD", None
        if slot.arrived & child_bit:
            return "REPEAT", None
        if beat.op != slot.op:
            return "OP", None
        slot.arrived |= child_bit
        slot.segment = reduce_segment(slot.op, slot.segment, payload)
        return None, self._complete(slot, beat.slot)

    def _complete(self, slot, index):
        """Send and change state once every expected child has arrived."""
        if slot.arrived != slot.mask:
            return None
        if slot.root:
            slot.state = FREE
            self.sent_down = (self.sent_down + 1) & WORD_MASK
            return egress_header(RELEASE, slot.op, slot.group, index, dest=slot.mask), slot.segment
        slot.state = WAITING
        self.sent_up = (self.sent_up + 1) & WORD_MASK
        return egress_header(CONTRIBUTION, slot.op, slot.group, index, parent=slot.parent), slot.segment

    def _release(self, beat, slot, payload):
        if slot.state == EXPIRED:
            return "EXPIRED", None
        if slot.state != WAITING:
            return "RELEASE", None
        if beat.group != slot.group:
            return "MISMATCH", None

        # The reserved code is dropped on every beat, so it is checked last here as well
        if beat.op == RESERVED_OP:
            return "OP", None

        slot.state = FREE
        self.sent_down = (self.sent_down + 1) & WORD_MASK
        return None, (egress_header(RELEASE, slot.op, slot.group, beat.slot, dest=slot.mask), payload)

    def expire(self, index):
        """Timeout of a collecting or waiting slot."""
        slot = self.slots[index]
        if slot.state not in (COLLECTING, WAITING):
            raise ValueError(f"slot {index} is not open and cannot expire")
        slot.state = EXPIRED
        self.expired = (self.expired + 1) & WORD_MASK
        self.int_status |= INT_EXPIRED

    def free(self, index):
        """Second timeout of an expired slot."""
        slot = self.slots[index]
        if slot.state != EXPIRED:
            raise ValueError(f"slot {index} is not expired and cannot be freed")
        slot.state = FREE
        self.freed = (self.freed + 1) & WORD_MASK

    def clear_int_status(self, value):
        if value & INT_DROPPED:
            self.drop_cause = 0
        self.int_status &= ~value & 0x3

    def write_register(self, offset, value, strobes=0xF):
        """Write the byte lanes in ``strobes`` of INT_STATUS or DROP_IRQ_MASK; other offsets are ignored."""
        lanes = 0
        for lane in range(4):
            if strobes >> lane & 1:
                lanes |= 0xFF << (8 * lane)
        if offset == REG_INT_STATUS:
            self.clear_int_status(value & lanes)
        elif offset == REG_DROP_IRQ_MASK:
            merged = (self.drop_irq_mask & ~lanes) | (value & lanes)
            self.drop_irq_mask = merged & ((1 << len(DROP_CLASSES)) - 1)

    def read_register(self, offset):
        """Register read; an offset that the model does not hold reads 0."""
        if offset == REG_DROP_IRQ_MASK:
            return self.drop_irq_mask
        if offset == REG_DROP_CAUSE:
            return self.drop_cause
        return self.registers().get(offset, 0)

    def registers(self):
        """Counter and status registers by offset, as the vector files check them."""
        values = {REG_INT_STATUS: self.int_status}
        for index, name in enumerate(DROP_CLASSES):
            values[REG_DROP_BASE + 4 * index] = self.drops[name]
        values[REG_ACCEPTED] = self.accepted
        values[REG_SENT_UP] = self.sent_up
        values[REG_SENT_DOWN] = self.sent_down
        values[REG_EXPIRED] = self.expired
        values[REG_FREED] = self.freed
        return values


def run(groups, beats, events=None):
    """Run (header, payload) beats in acceptance order and return the engine.

    ``events`` maps a position to ("expire" or "free", slot) pairs applied
    before the beat at that position, or after the last at len(beats).
    """
    engine = Engine(groups)
    events = events or {}
    for position, (header, payload) in enumerate(beats):
        for action, slot in events.get(position, ()):
            getattr(engine, action)(slot)
        engine.accept(header, payload)
    for action, slot in events.get(len(beats), ()):
        getattr(engine, action)(slot)
    return engine
