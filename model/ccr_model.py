# ============================================================================
# ccr_model.py : reference model of arithmetic, collectives and decode
# ============================================================================

from dataclasses import dataclass, field
from enum import Enum

NUM_BANKS = 4
NUM_LINKS = 8
NUM_GROUPS = 16
NUM_SLOTS = 16
ROWS_PER_SLOT = 16

OP_REDUCE = 0
OP_SHARD = 1
OP_TRAILER = 2
OP_TABLE = 3

BF16_NAN = 0x7FC0
FP32_NAN = 0x7FC00000


# ============================================================================
# Floating-point numbers
# ============================================================================

@dataclass(frozen=True)
class Format:
    width: int
    mantissa: int

    @property
    def precision(self):
        return self.mantissa + 1


BF16 = Format(16, 7)
FP32 = Format(32, 23)

# Both formats share the 8-bit exponent, so these bounds hold for either.
EXP_BIAS = 127
MIN_NORMAL_EXP = -126
OVERFLOW_EXP = 128


@dataclass(frozen=True)
class Number:
    """Value (-1)**sign * sig * 2**exp, or an infinity or a NaN."""

    kind: str
    sign: int = 0
    sig: int = 0
    exp: int = 0

    @property
    def is_nan(self):
        return self.kind == "nan"

    @property
    def is_inf(self):
        return self.kind == "inf"


NAN = Number("nan")


def zero(sign):
    return Number("finite", sign, 0, 0)


def decode(bits, fmt):
    """Unpack a BF16 or FP32 word, flushing subnormal inputs to zero."""
    sign = bits >> (fmt.width - 1) & 1
    biased = bits >> fmt.mantissa & 0xFF
    mantissa = bits & ((1 << fmt.mantissa) - 1)
    if biased == 0xFF:
        return NAN if mantissa else Number("inf", sign)
    if biased == 0:
        return zero(sign)
    sig = 1 << fmt.mantissa | mantissa
    return Number("finite", sign, sig, biased - EXP_BIAS - fmt.mantissa)


def encode(number, fmt):
    """Pack a number that is already rounded to the format's precision."""
    sign_bit = number.sign << (fmt.width - 1)
    if number.is_nan:
        return BF16_NAN if fmt is BF16 else FP32_NAN
    if number.is_inf:
        return sign_bit | 0xFF << fmt.mantissa
    if number.sig == 0:
        return sign_bit
    top = number.sig.bit_length() - 1
    assert top <= fmt.mantissa and MIN_NORMAL_EXP <= top + number.exp < OVERFLOW_EXP
    sig = number.sig << (fmt.mantissa - top)
    biased = top + number.exp + EXP_BIAS
    return sign_bit | biased << fmt.mantissa | sig & ((1 << fmt.mantissa) - 1)


# ============================================================================
# Addition with guard bits and a sticky bit
# ============================================================================

# Three extra bits below a 24-bit significand: guard, round and sticky. Bit 0
# of a wide significand is the sticky bit, the OR of every bit shifted out.
GUARD_BITS = 3
WIDE_PRECISION = FP32.precision


def widen(number):
    """Left-align a finite significand to 24 bits plus the guard bits."""
    if number.sig == 0:
        return number
    shift = WIDE_PRECISION - number.sig.bit_length() + GUARD_BITS
    return Number("finite", number.sign, number.sig << shift, number.exp - shift)


def shift_right_sticky(sig, amount):
    lost = sig & ((1 << amount) - 1)
    return sig >> amount | (1 if lost else 0)


def add(a, b):
    """Sum of two numbers, exact except that bit 0 may be a sticky bit."""
    if a.is_nan or b.is_nan:
        return NAN
    if a.is_inf and b.is_inf:
        return a if a.sign == b.sign else NAN
    if a.is_inf:
        return a
    if b.is_inf:
        return b

    if a.sig == 0 and b.sig == 0:
        return zero(a.sign & b.sign)
    if b.sig == 0:
        return widen(a)
    if a.sig == 0:
        return widen(b)

    big, small = widen(a), widen(b)
    if small.exp > big.exp:
        big, small = small, big
    small_sig = shift_right_sticky(small.sig, big.exp - small.exp)

    if big.sign == small.sign:
        return Number("finite", big.sign, big.sig + small_sig, big.exp)
    difference = big.sig - small_sig
    if difference == 0:
        return zero(0)
    if difference < 0:
        return Number("finite", small.sign, -difference, big.exp)
    return Number("finite", big.sign, difference, big.exp)


def round_to(number, fmt):
    """Round to nearest even at the format's precision, then overflow and flush."""
    if not number.kind == "finite" or number.sig == 0:
        return number
    sig, exp = number.sig, number.exp
    drop = sig.bit_length() - fmt.precision
    if drop > 0:
        kept = sig >> drop
        rest = sig & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        sig, exp = kept, exp + drop
        if sig >> fmt.precision:
            sig, exp = sig >> 1, exp + 1
    top = sig.bit_length() - 1 + exp
    if top >= OVERFLOW_EXP:
        return Number("inf", number.sign)
    if top < MIN_NORMAL_EXP:
        return zero(number.sign)
    return Number("finite", number.sign, sig, exp)


# ============================================================================
# Reduce lane operations
# ============================================================================

def first_partial(contribution):
    """FP32 partial written by a first contribution that is not final."""
    return encode(round_to(decode(contribution, BF16), FP32), FP32)


def middle_partial(partial, contribution):
    total = add(decode(partial, FP32), decode(contribution, BF16))
    return encode(round_to(total, FP32), FP32)


def final_result(partial, contribution):
    total = add(decode(partial, FP32), decode(contribution, BF16))
    return encode(round_to(total, BF16), BF16)


def single_result(contribution):
    """Result of a contribution that is both first and final."""
    return encode(round_to(decode(contribution, BF16), BF16), BF16)


def reduce_values(contributions):
    """BF16 result of one element, contributions in acceptance order."""
    if not 1 <= len(contributions) <= NUM_LINKS:
        raise ValueError("a reduce takes 1 to 8 contributions")
    if len(contributions) == 1:
        return single_result(contributions[0])
    partial = first_partial(contributions[0])
    for contribution in contributions[1:-1]:
        partial = middle_partial(partial, contribution)
    return final_result(partial, contributions[-1])


# ============================================================================
# Flit fields
# ============================================================================

def parity16(value):
    return bin(value & 0xFFFF).count("1") & 1


def make_side(op, group, rank, chunk, last):
    side = op << 14 | group << 10 | rank << 7 | chunk << 2 | int(bool(last)) << 1
    return side | parity16(side)


@dataclass(frozen=True)
class Side:
    op: int
    group: int
    rank: int
    chunk: int
    last: bool
    parity_ok: bool

    @classmethod
    def unpack(cls, side):
        return cls(side >> 14 & 3, side >> 10 & 15, side >> 7 & 7, side >> 2 & 31,
                   bool(side >> 1 & 1), parity16(side) == 0)


@dataclass(frozen=True)
class GroupEntry:
    mask: int
    gather: bool
    base: int
    count: int

    @property
    def valid(self):
        return self.mask != 0

    @property
    def slots(self):
        return range(self.base, self.base + self.count) if self.valid else range(0)

    @classmethod
    def unpack(cls, data):
        return cls(data & 0xFF, bool(data >> 8 & 1), data >> 9 & 15, data >> 13 & 31)

    def pack(self):
        return self.mask | int(self.gather) << 8 | self.base << 9 | self.count << 13


def join_elements(element0, element1):
    return element1 << 16 | element0


def split_elements(data):
    return data & 0xFFFF, data >> 16 & 0xFFFF


def trailer_word(order):
    word = len(order) << 24
    for position, rank in enumerate(order):
        word |= rank << (3 * position)
    return word


# ============================================================================
# Addressing
# ============================================================================

@dataclass(frozen=True)
class Address:
    bank: int
    slot: int
    row: int

    @property
    def sram(self):
        return self.row & 1

    @property
    def sram_address(self):
        return self.row >> 1


def chunk_in_range(entry, chunk, num_banks=NUM_BANKS):
    return chunk // num_banks < entry.count


def locate(entry, chunk, index, num_banks=NUM_BANKS):
    if not chunk_in_range(entry, chunk, num_banks):
        raise ValueError(f"chunk {chunk} is outside the group's {entry.count} slots")
    slot = entry.base + chunk // num_banks
    return Address(chunk % num_banks, slot, slot << 4 | index)


def destination(chunk):
    return chunk // 4


# ============================================================================
# Collectives
# ============================================================================

@dataclass(frozen=True)
class Flit:
    side: int
    data: int


def reduce_chunk(entry, group, chunk, contributions):
    """Flits sent to the destination: result rows, then the trailer.

    contributions is a list of (rank, rows) in acceptance order, every row a
    32-bit word holding two BF16 values.
    """
    ranks = [rank for rank, _ in contributions]
    if entry.gather or not entry.valid:
        raise ValueError("group is not a valid reduce-scatter")
    if len(set(ranks)) != len(ranks) or sum(1 << rank for rank in ranks) != entry.mask:
        raise ValueError("contributions must come from every rank of the mask once")
    lengths = {len(rows) for _, rows in contributions}
    if len(lengths) != 1 or not 1 <= lengths.pop() <= ROWS_PER_SLOT:
        raise ValueError("contributions must have one length of 1 to 16 rows")

    target = destination(chunk)
    columns = list(zip(*(rows for _, rows in contributions)))
    flits = []
    for index, column in enumerate(columns):
        lanes = [split_elements(data) for data in column]
        element0 = reduce_values([lane[0] for lane in lanes])
        element1 = reduce_values([lane[1] for lane in lanes])
        last = index == len(columns) - 1
        flits.append(Flit(make_side(OP_REDUCE, group, target, chunk, last),
                          join_elements(element0, element1)))
    flits.append(Flit(make_side(OP_TRAILER, group, target, chunk, True), trailer_word(ranks)))
    return flits


def gather_shard(entry, group, chunk, source, rows):
    """Flits that each target port receives for one shard."""
    if not entry.gather or not entry.mask >> source & 1:
        raise ValueError("source is not a rank of a valid all-gather group")
    if not 1 <= len(rows) <= ROWS_PER_SLOT:
        raise ValueError("a shard has 1 to 16 rows")
    flits = [Flit(make_side(OP_SHARD, group, source, chunk, index == len(rows) - 1), data)
             for index, data in enumerate(rows)]
    return {port: list(flits) for port in range(NUM_LINKS)
            if entry.mask >> port & 1 and port != source}


# ============================================================================
# Decode
# ============================================================================

def decoding_groups(sides):
    """Groups of the data flits (op 0 or 1) sampled on any link in one cycle.

    They count as in use whether or not decode accepts them.
    """
    groups = set()
    for side in sides:
        fields = Side.unpack(side)
        if fields.op in (OP_REDUCE, OP_SHARD):
            groups.add(fields.group)
    return groups


def groups_in_use(links, busy_groups=(), sides=()):
    """Groups that a table write of another entry value must not change."""
    groups = set(busy_groups) | decoding_groups(sides)
    for link in links:
        groups |= link.held_groups
    return groups

class Outcome(Enum):
    ACCEPT_FIRST = "first flit accepted"
    ACCEPT = "flit accepted"
    TABLE_WRITE = "table write sent to the group table"
    PARITY = "parity error, dropped"
    INVALID_GROUP = "group entry invalid, dropped"
    WRONG_OPERATION = "operation differs from the group's, dropped"
    WRONG_RANK = "rank differs from the link, dropped"
    NOT_IN_MASK = "rank outside the mask, dropped"
    CHUNK_RANGE = "chunk outside the slot range, dropped"
    NO_OPEN_CHUNK = "trailer op with no open chunk, dropped"
    CLOSE = "does not match the open chunk, dropped and closes it"

    @property
    def error(self):
        return self not in (Outcome.ACCEPT_FIRST, Outcome.ACCEPT, Outcome.TABLE_WRITE)


@dataclass
class OpenChunk:
    op: int
    group: int
    chunk: int
    entry: GroupEntry
    flits: int = 1


@dataclass
class GroupTable:
    entries: list = field(default_factory=lambda: [GroupEntry(0, False, 0, 0)] * NUM_GROUPS)

    def repeats(self, group, entry):
        """True if the write repeats the group's valid entry in every stored field."""
        current = self.entries[group]
        return current.valid and current == entry

    def write_error(self, group, entry, in_use=(), earlier_writes=()):
        """True if a table write is dropped.

        in_use holds the groups with a claimed slot or with a chunk between
        decode and slot claim on any link, including data flits decoded in
        the same cycle. earlier_writes holds the (group, entry) pairs written
        by lower-numbered links in the same cycle, accepted or not.
        """
        if self.repeats(group, entry):
            return False
        if group in in_use:
            return True
        if not entry.valid:
            return False
        if entry.count == 0 or entry.base + entry.count > NUM_SLOTS:
            return True
        others = list(enumerate(self.entries)) + list(earlier_writes)
        return any(index != group and set(other.slots) & set(entry.slots)
                   for index, other in others)

    def write(self, group, entry, **state):
        error = self.write_error(group, entry, **state)
        if not error and not self.repeats(group, entry):
            self.entries[group] = entry
        return error


@dataclass
class Link:
    number: int
    open: OpenChunk = None
    unclaimed: list = field(default_factory=list)

    @property
    def held_groups(self):
        """Groups of this link's chunks that are decoded but have not claimed a slot."""
        groups = set(self.unclaimed)
        if self.open is not None:
            groups.add(self.open.group)
        return groups

    def claim(self, group):
        """The first flit of a chunk of this group has claimed or joined its slot."""
        self.unclaimed.remove(group)

    def decode(self, side, data, table, num_banks=NUM_BANKS):
        """Classify one flit at decode and update the link's open chunk."""
        fields = Side.unpack(side)
        if not fields.parity_ok:
            return Outcome.PARITY
        if fields.op == OP_TABLE:
            return Outcome.TABLE_WRITE
        if self.open is not None:
            return self._continue(fields)
        if fields.op == OP_TRAILER:
            return Outcome.NO_OPEN_CHUNK

        entry = table.entries[fields.group]
        if not entry.valid:
            return Outcome.INVALID_GROUP
        if entry.gather != (fields.op == OP_SHARD):
            return Outcome.WRONG_OPERATION
        if fields.rank != self.number:
            return Outcome.WRONG_RANK
        if not entry.mask >> self.number & 1:
            return Outcome.NOT_IN_MASK
        if not chunk_in_range(entry, fields.chunk, num_banks):
            return Outcome.CHUNK_RANGE
        if not fields.last:
            self.open = OpenChunk(fields.op, fields.group, fields.chunk, entry)
        self.unclaimed.append(fields.group)
        return Outcome.ACCEPT_FIRST

    def _continue(self, fields):
        chunk = self.open
        matches = (fields.op == chunk.op and fields.group == chunk.group
                   and fields.chunk == chunk.chunk and fields.rank == self.number)
        if not matches or chunk.flits >= ROWS_PER_SLOT:
            self.open = None
            return Outcome.CLOSE
        chunk.flits += 1
        if fields.last:
            self.open = None
        return Outcome.ACCEPT
