# ============================================================================
# ccr_model.py : reference model of arithmetic, collectives and decode
# ============================================================================

from dataclasses import dataclass, field
from enum import Enum

NUM_BANKS = 4
NUM_LINKS = 8
NUM_GROUPS = 16
NUM_SLOTS = 16
FLITS_PER_CHUNK = 16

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
    """Row {slot, row of the slot} of a bank, and the half of a shard flit.

    half is None for a reduce or result row, which is written whole, and 0
    (low, bits 31:0) or 1 (high, bits 63:32) for a shard flit.
    """

    bank: int
    slot: int
    row: int
    half: int = None

    @property
    def sram(self):
        return self.row & 1

    @property
    def sram_address(self):
        return self.row >> 1


def chunk_in_range(entry, chunk, num_banks=NUM_BANKS):
    return chunk // num_banks < entry.count


def locate(entry, chunk, index, num_banks=NUM_BANKS):
    """Place of flit index of a chunk. A shard packs two flits to a row."""
    if not chunk_in_range(entry, chunk, num_banks):
        raise ValueError(f"chunk {chunk} is outside the group's {entry.count} slots")
    slot = entry.base + chunk // num_banks
    if entry.gather:
        return Address(chunk % num_banks, slot, slot << 4 | index >> 1, index & 1)
    return Address(chunk % num_banks, slot, slot << 4 | index)


def pack_shard(flits):
    """SRAM rows of a shard: flit 2k in the low half of row k, 2k + 1 in the high.

    Each row is (word, halves), where bit 0 of halves marks a written low half
    and bit 1 a written high half. The last row of an odd-length shard has its
    low half alone.
    """
    rows = []
    for low in range(0, len(flits), 2):
        word = flits[low] & 0xFFFFFFFF
        halves = 1
        if low + 1 < len(flits):
            word |= (flits[low + 1] & 0xFFFFFFFF) << 32
            halves = 3
        rows.append((word, halves))
    return rows


def unpack_shard(rows, length):
    """Flits of a shard of the given length, taken half by half from its rows."""
    flits = []
    for index in range(length):
        if index >> 1 >= len(rows):
            raise ValueError(f"flit {index} lies beyond the rows written")
        word, halves = rows[index >> 1]
        if not halves >> (index & 1) & 1:
            raise ValueError(f"flit {index} lies in a half that was not written")
        flits.append(word >> 32 * (index & 1) & 0xFFFFFFFF)
    return flits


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
    if len(lengths) != 1 or not 1 <= lengths.pop() <= FLITS_PER_CHUNK:
        raise ValueError("contributions must have one length of 1 to 16 flits")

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


def gather_shard(entry, group, chunk, source, words):
    """Flits that each target port receives for one shard.

    The shard is stored two flits to a row (pack_shard), which changes neither
    the flits nor their order.
    """
    if not entry.gather or not entry.mask >> source & 1:
        raise ValueError("source is not a rank of a valid all-gather group")
    if not 1 <= len(words) <= FLITS_PER_CHUNK:
        raise ValueError("a shard has 1 to 16 flits")
    flits = [Flit(make_side(OP_SHARD, group, source, chunk, index == len(words) - 1), data)
             for index, data in enumerate(words)]
    return {port: list(flits) for port in range(NUM_LINKS)
            if entry.mask >> port & 1 and port != source}


# ============================================================================
# Decode
# ============================================================================

def decoding_groups(sides, pending=()):
    """Groups of the data flits (op 0 or 1) in the links' input registers.

    sides maps a link to the sideband in its input register. A flit counts as
    in use whether or not decode accepts it, unless its link has a table write
    pending, because such a flit is decoded only after that write.
    """
    groups = set()
    for link, side in sides.items():
        fields = Side.unpack(side)
        if link not in pending and fields.op in (OP_REDUCE, OP_SHARD):
            groups.add(fields.group)
    return groups


def groups_in_use(links, busy_groups=(), sides=None):
    """Groups that a table write of another entry value must not change.

    busy_groups holds the groups of claimed slots and of request registers.
    The check takes the union over both of its cycles.
    """
    pending = {link.number for link in links if link.pending}
    groups = set(busy_groups) | decoding_groups(sides or {}, pending)
    for link in links:
        groups |= link.held_groups
    return groups


# ============================================================================
# Shared table-write port
# ============================================================================

# Edges from sampling a write to the port's take without a wait, from the
# take to the apply or drop, and between two takes.
WRITE_TAKE = 2
WRITE_CHECK = 2
WRITE_PERIOD = 3


def write_edges(sampled, writes_ahead=0):
    """Edges of a write: taken, applied or dropped, and mgmt_error if dropped.

    writes_ahead is the number of other links' writes that the port takes
    first.
    """
    taken = sampled + WRITE_TAKE + WRITE_PERIOD * writes_ahead
    return taken, taken + WRITE_CHECK, taken + WRITE_CHECK + 1


@dataclass
class WritePort:
    """One write at a time, round-robin from the link after the last one taken."""

    last: int = NUM_LINKS - 1

    def take(self, pending):
        for step in range(1, NUM_LINKS + 1):
            link = (self.last + step) % NUM_LINKS
            if link in pending:
                self.last = link
                return link
        return None

class Outcome(Enum):
    ACCEPT_FIRST = "first flit accepted"
    ACCEPT = "flit accepted"
    TABLE_WRITE = "table write sent to the group table"
    WAITING = "behind a table write, waits in the buffer for decode"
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
        return self not in (Outcome.ACCEPT_FIRST, Outcome.ACCEPT, Outcome.TABLE_WRITE,
                            Outcome.WAITING)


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

    def write_error(self, group, entry, in_use=()):
        """True if a table write is dropped.

        The port checks one write at a time, so the table holds every write
        taken before it. in_use holds the groups in use in either cycle of
        the check (groups_in_use).
        """
        if self.repeats(group, entry):
            return False
        if self.entries[group].valid and group in in_use:
            return True
        if not entry.valid:
            return False
        if entry.count == 0 or entry.base + entry.count > NUM_SLOTS:
            return True
        return any(index != group and set(other.slots) & set(entry.slots)
                   for index, other in enumerate(self.entries))

    def write(self, group, entry, **state):
        error = self.write_error(group, entry, **state)
        if not error and not self.repeats(group, entry):
            self.entries[group] = entry
        return error


@dataclass
class Link:
    """Decode of one link, with its write pending and the flits behind it."""

    number: int
    open: OpenChunk = None
    unclaimed: list = field(default_factory=list)
    pending: bool = False
    waiting: list = field(default_factory=list)

    @property
    def held_groups(self):
        """Groups that this link's decoded and waiting flits hold in use.

        Flits that wait behind a pending write count only once it has left
        the port.
        """
        groups = set(self.unclaimed)
        if self.open is not None:
            groups.add(self.open.group)
        if not self.pending:
            groups |= decoding_groups(dict(enumerate(side for side, _ in self.waiting)))
        return groups

    def claim(self, group):
        """The first flit of a chunk of this group has claimed or joined its slot."""
        self.unclaimed.remove(group)

    def sample(self, side, data, table, num_banks=NUM_BANKS):
        """A flit in the input register: decoded at entry, or kept to wait.

        A link with a write pending, or with flits that wait, keeps every flit
        that passes parity undecoded, in order.
        """
        if not Side.unpack(side).parity_ok:
            return Outcome.PARITY
        if self.pending or self.waiting:
            self.waiting.append((side, data))
            return Outcome.WAITING
        return self.decode(side, data, table, num_banks)

    def write_done(self):
        """The port has applied or dropped the link's write."""
        self.pending = False

    def decode_waiting(self, table, num_banks=NUM_BANKS):
        """Decode the oldest waiting flit against the table as it now stands."""
        if self.pending or not self.waiting:
            return None
        side, data = self.waiting.pop(0)
        return self.decode(side, data, table, num_banks)

    def decode(self, side, data, table, num_banks=NUM_BANKS):
        """Classify one flit at decode and update the link's open chunk."""
        fields = Side.unpack(side)
        if not fields.parity_ok:
            return Outcome.PARITY
        if fields.op == OP_TABLE:
            self.pending = True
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
        if not matches or chunk.flits >= FLITS_PER_CHUNK:
            self.open = None
            return Outcome.CLOSE
        chunk.flits += 1
        if fields.last:
            self.open = None
        return Outcome.ACCEPT
