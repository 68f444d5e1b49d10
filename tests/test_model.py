# ============================================================================
# test_model.py : reference model against the specification's cases
# ============================================================================

import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import ccr_model as m  # noqa: E402


# ============================================================================
# Exact reference with fractions
# ============================================================================

def exact(bits, fmt):
    """(kind, sign, value) with subnormal inputs flushed."""
    sign = bits >> (fmt.width - 1) & 1
    biased = bits >> fmt.mantissa & 0xFF
    mantissa = bits & ((1 << fmt.mantissa) - 1)
    if biased == 0xFF:
        return ("nan", 0, None) if mantissa else ("inf", sign, None)
    if biased == 0:
        return ("finite", sign, Fraction(0))
    value = (1 + Fraction(mantissa, 1 << fmt.mantissa)) * Fraction(2) ** (biased - 127)
    return ("finite", sign, -value if sign else value)


def exact_sum(a, b):
    if a[0] == "nan" or b[0] == "nan":
        return ("nan", 0, None)
    if a[0] == "inf" and b[0] == "inf":
        return a if a[1] == b[1] else ("nan", 0, None)
    if a[0] == "inf":
        return a
    if b[0] == "inf":
        return b
    value = a[2] + b[2]
    if value != 0:
        return ("finite", int(value < 0), value)
    both_zero = a[2] == 0 and b[2] == 0
    return ("finite", a[1] & b[1] if both_zero else 0, value)


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def exact_round(number, fmt):
    kind, sign, value = number
    if kind != "finite" or value == 0:
        return number
    magnitude = abs(value)
    unit = Fraction(2) ** (floor_log2(magnitude) - fmt.mantissa)
    steps = magnitude / unit
    whole = steps.numerator // steps.denominator
    rest = steps - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    rounded = whole * unit
    if rounded >= Fraction(2) ** 128:
        return ("inf", sign, None)
    if rounded < Fraction(2) ** -126:
        return ("finite", sign, Fraction(0))
    return ("finite", sign, -rounded if sign else rounded)


def pack(number, fmt):
    kind, sign, value = number
    top = sign << (fmt.width - 1)
    if kind == "nan":
        return 0x7FC0 if fmt.width == 16 else 0x7FC00000
    if kind == "inf":
        return top | 0xFF << fmt.mantissa
    if value == 0:
        return top
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    fraction = (magnitude / Fraction(2) ** exponent - 1) * (1 << fmt.mantissa)
    assert fraction.denominator == 1
    return top | (exponent + 127) << fmt.mantissa | int(fraction)


def exact_reduce(contributions):
    values = [exact(bits, m.BF16) for bits in contributions]
    if len(values) == 1:
        return pack(exact_round(values[0], m.BF16), m.BF16)
    partial = exact_round(values[0], m.FP32)
    for value in values[1:-1]:
        partial = exact_round(exact_sum(partial, value), m.FP32)
    return pack(exact_round(exact_sum(partial, values[-1]), m.BF16), m.BF16)


# ============================================================================
# Check case
# ============================================================================

def test_check_case_from_partial():
    assert m.final_result(0x3F808000, 0x1C80) == 0x3F81


def test_check_case_from_contributions():
    assert m.first_partial(0x3F80) == 0x3F800000
    assert m.middle_partial(0x3F800000, 0x3B80) == 0x3F808000
    assert m.reduce_values([0x3F80, 0x3B80, 0x1C80]) == 0x3F81


def test_acceptance_order_changes_the_result():
    assert m.reduce_values([0x1C80, 0x3B80, 0x3F80]) == 0x3F80


# ============================================================================
# Special values and boundaries
# ============================================================================

SPECIAL_CASES = [
    # infinities and NaN
    ([0x7F80, 0x3F80], 0x7F80),
    ([0xFF80, 0x3F80], 0xFF80),
    ([0x3F80, 0xFF80], 0xFF80),
    ([0x7F80, 0x7F80], 0x7F80),
    ([0xFF80, 0xFF80], 0xFF80),
    ([0x7F80, 0xFF80], 0x7FC0),
    ([0xFF80, 0x7F80, 0x3F80], 0x7FC0),
    ([0x7FC1, 0x3F80], 0x7FC0),
    ([0x3F80, 0xFFFF], 0x7FC0),
    ([0x7F81, 0x7F80, 0x3F80], 0x7FC0),
    ([0xFF81], 0x7FC0),
    ([0xFF80], 0xFF80),
    # signed zeros
    ([0x0000, 0x0000], 0x0000),
    ([0x8000, 0x8000], 0x8000),
    ([0x8000, 0x8000, 0x8000], 0x8000),
    ([0x0000, 0x8000], 0x0000),
    ([0x8000, 0x0000], 0x0000),
    ([0x8000], 0x8000),
    ([0x3F80, 0xBF80], 0x0000),
    ([0xBF80, 0x3F80], 0x0000),
    ([0xBF80, 0x3F80, 0x8000], 0x0000),
    ([0x8000, 0xBF80], 0xBF80),
    # subnormal inputs
    ([0x0001], 0x0000),
    ([0x807F], 0x8000),
    ([0x807F, 0x807F], 0x8000),
    ([0x007F, 0x807F], 0x0000),
    ([0x0080, 0x007F], 0x0080),
    ([0x807F, 0xBF80], 0xBF80),
    # overflow
    ([0x7F7F, 0x7F7F], 0x7F80),
    ([0xFF7F, 0xFF7F], 0xFF80),
    ([0x7F7F, 0x7B00], 0x7F80),
    ([0x7F7F, 0x7A80], 0x7F7F),
    ([0x7F7F, 0x7F7F, 0xFF7F], 0x7F80),
    # flush after rounding
    ([0x0100, 0x8081], 0x0000),
    ([0x8100, 0x0081], 0x8000),
    ([0x0100, 0x80FF], 0x0000),
    ([0x0100, 0x8080], 0x0080),
    ([0x0100, 0x8081, 0x0080], 0x0080),
    # rounding ties in the final BF16 step
    ([0x3F80, 0x3B80], 0x3F80),
    ([0x3F81, 0x3B80], 0x3F82),
    ([0x3F80, 0x3B80, 0x3380], 0x3F81),
]


@pytest.mark.parametrize("contributions, expected", SPECIAL_CASES,
                         ids=["-".join(f"{c:04x}" for c in case) for case, _ in SPECIAL_CASES])
def test_special_values(contributions, expected):
    assert m.reduce_values(contributions) == expected


def test_partials_are_canonical():
    assert m.first_partial(0x7FC1) == m.FP32_NAN
    assert m.first_partial(0x0001) == 0x00000000
    assert m.first_partial(0x8001) == 0x80000000
    assert m.middle_partial(0x7F800000, 0xFF80) == m.FP32_NAN
    assert m.middle_partial(0x7F7FFFFF, 0x7F7F) == 0x7F800000
    assert m.middle_partial(0x00800000, 0x8080) == 0x00000000


def test_final_rounds_up_into_normal_range():
    # 2^-126 - 2^-135 is a tie at BF16 precision and rounds up to the
    # smallest normal; one FP32 step less rounds down and flushes.
    assert m.final_result(0x013FE000, 0x8100) == 0x0080
    assert m.final_result(0x013FDFFF, 0x8100) == 0x0000
    assert m.final_result(0x813FE000, 0x0100) == 0x8080


def test_fp32_rounds_up_into_normal_range():
    below = m.Number("finite", 0, (1 << 25) - 1, -151)
    assert m.encode(m.round_to(below, m.FP32), m.FP32) == 0x00800000
    lower = m.Number("finite", 1, (1 << 25) - 3, -151)
    assert m.encode(m.round_to(lower, m.FP32), m.FP32) == 0x80000000


def test_single_contribution_exhaustive():
    for bits in range(1 << 16):
        assert m.single_result(bits) == exact_reduce([bits]), hex(bits)


def test_first_partial_exhaustive():
    for bits in range(1 << 16):
        expected = pack(exact_round(exact(bits, m.BF16), m.FP32), m.FP32)
        assert m.first_partial(bits) == expected, hex(bits)


# ============================================================================
# Integer arithmetic against fractions
# ============================================================================

def random_fp32(rng):
    pick = rng.random()
    if pick < 0.02:
        return rng.choice([0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000])
    exponent = rng.randint(1, 254) if pick < 0.3 else rng.randint(100, 154)
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


def random_bf16_near(rng, partial):
    pick = rng.random()
    if pick < 0.3:
        return rng.getrandbits(16)
    if pick < 0.6:
        # Opposite sign and a close exponent force cancellation.
        sign = (partial >> 31 ^ 1) if pick < 0.5 else rng.getrandbits(1)
        exponent = min(254, max(0, (partial >> 23 & 0xFF) + rng.randint(-3, 3)))
        return sign << 15 | exponent << 7 | rng.getrandbits(7)
    exponent = min(254, max(0, (partial >> 23 & 0xFF) + rng.randint(-30, 30)))
    return rng.getrandbits(1) << 15 | exponent << 7 | rng.getrandbits(7)


def test_add_against_fractions():
    rng = random.Random(20261219)
    for _ in range(40000):
        partial = random_fp32(rng)
        contribution = random_bf16_near(rng, partial)
        total = exact_sum(exact(partial, m.FP32), exact(contribution, m.BF16))
        assert m.middle_partial(partial, contribution) == pack(exact_round(total, m.FP32), m.FP32), \
            (hex(partial), hex(contribution))
        assert m.final_result(partial, contribution) == pack(exact_round(total, m.BF16), m.BF16), \
            (hex(partial), hex(contribution))


def test_chains_against_fractions():
    rng = random.Random(7)
    for _ in range(10000):
        count = rng.randint(1, 8)
        base = rng.randint(110, 140)
        contributions = [rng.getrandbits(1) << 15 | (base + rng.randint(-9, 9)) << 7 | rng.getrandbits(7)
                         for _ in range(count)]
        if rng.random() < 0.1:
            contributions[rng.randrange(count)] = rng.getrandbits(16)
        assert m.reduce_values(contributions) == exact_reduce(contributions), \
            [hex(c) for c in contributions]


# ============================================================================
# Flit fields and addressing
# ============================================================================

def test_sideband_fields_and_parity():
    assert m.make_side(2, 5, 3, 17, True) == 0x95C6
    assert m.make_side(0, 0, 1, 0, False) == 0x0081
    rng = random.Random(3)
    for _ in range(1000):
        fields = (rng.randrange(4), rng.randrange(16), rng.randrange(8), rng.randrange(32),
                  bool(rng.getrandbits(1)))
        side = m.make_side(*fields)
        assert m.parity16(side) == 0
        unpacked = m.Side.unpack(side)
        assert (unpacked.op, unpacked.group, unpacked.rank, unpacked.chunk, unpacked.last) == fields
        assert not m.Side.unpack(side ^ 1 << rng.randrange(16)).parity_ok


def test_group_entry_word():
    entry = m.GroupEntry(0xA5, True, 3, 5)
    assert entry.pack() == 0xA7A5
    assert m.GroupEntry.unpack(0xA7A5 | 0xFFFC0000) == entry


def test_addressing():
    entry = m.GroupEntry(0x0F, False, 3, 2)
    first = m.locate(entry, 0, 0)
    assert (first.bank, first.slot, first.row, first.sram, first.sram_address) == (0, 3, 0x30, 0, 0x18)
    later = m.locate(entry, 5, 7)
    assert (later.bank, later.slot, later.row, later.sram, later.sram_address) == (1, 4, 0x47, 1, 0x23)
    assert m.locate(entry, 7, 15).row == 0x4F
    with pytest.raises(ValueError):
        m.locate(entry, 8, 0)
    three = m.locate(entry, 5, 0, num_banks=3)
    assert (three.bank, three.slot) == (2, 4)
    with pytest.raises(ValueError):
        m.locate(entry, 6, 0, num_banks=3)
    assert [m.destination(chunk) for chunk in (0, 3, 4, 13, 31)] == [0, 0, 1, 3, 7]
    assert first.half is None and later.half is None


def test_shard_addressing_two_flits_per_row():
    entry = m.GroupEntry(0x0F, True, 3, 2)
    places = [m.locate(entry, 5, index) for index in range(16)]
    assert [(place.row, place.half) for place in places[:5]] == [
        (0x40, 0), (0x40, 1), (0x41, 0), (0x41, 1), (0x42, 0)]
    assert [place.sram for place in places[:8]] == [0, 0, 1, 1, 0, 0, 1, 1]
    assert [place.sram_address for place in places[::2]] == [0x20, 0x20, 0x21, 0x21,
                                                             0x22, 0x22, 0x23, 0x23]
    assert places[15].row == 0x47 and places[15].half == 1
    assert {place.bank for place in places} == {1}


@pytest.mark.parametrize("length", range(1, 17))
def test_packed_shard_gives_the_same_flits(length):
    words = [0x01000000 * index + 0x5A5A for index in range(length)]
    rows = m.pack_shard(words)
    assert len(rows) == (length + 1) // 2
    assert all(halves == 3 for _, halves in rows[:length // 2])
    assert rows[-1][1] == (1 if length % 2 else 3)
    assert m.unpack_shard(rows, length) == words

    entry = m.GroupEntry(0b0111, True, 0, 4)
    received = m.gather_shard(entry, 2, 4, 1, words)
    for flits in received.values():
        assert [flit.data for flit in flits] == m.unpack_shard(rows, length)
        assert [m.Side.unpack(flit.side).last for flit in flits] == [False] * (length - 1) + [True]


def test_unwritten_half_is_never_a_flit():
    # a 3-flit shard while its third flit is not yet written: row 1 has no half
    rows = m.pack_shard([0x11, 0x22])
    assert m.unpack_shard(rows, 2) == [0x11, 0x22]
    with pytest.raises(ValueError):
        m.unpack_shard(rows, 3)
    with pytest.raises(ValueError):
        m.unpack_shard([(0x11, 1)], 2)


# ============================================================================
# Collectives
# ============================================================================

def test_reduce_chunk_results_and_trailer():
    entry = m.GroupEntry(0b1011, False, 0, 2)
    contributions = [
        (3, [m.join_elements(0x3F80, 0x4000), m.join_elements(0x0001, 0x7F80)]),
        (0, [m.join_elements(0x3B80, 0xC000), m.join_elements(0x8000, 0xFF80)]),
        (1, [m.join_elements(0x1C80, 0x3F80), m.join_elements(0x8000, 0x3F80)]),
    ]
    flits = m.reduce_chunk(entry, 6, 5, contributions)
    assert [flit.data for flit in flits] == [0x3F803F81, 0x7FC00000, 0x03000043]
    assert [m.Side.unpack(flit.side).op for flit in flits] == [0, 0, 2]
    assert all(m.Side.unpack(flit.side).rank == 1 for flit in flits)
    assert all(m.Side.unpack(flit.side).group == 6 for flit in flits)
    assert [m.Side.unpack(flit.side).last for flit in flits] == [False, True, True]
    assert all(m.parity16(flit.side) == 0 for flit in flits)


def test_reduce_chunk_order_in_trailer():
    entry = m.GroupEntry(0b0111, False, 0, 1)
    rows = {0: [0x3F80], 1: [0x3B80], 2: [0x1C80]}
    forward = m.reduce_chunk(entry, 0, 0, [(rank, rows[rank]) for rank in (0, 1, 2)])
    backward = m.reduce_chunk(entry, 0, 0, [(rank, rows[rank]) for rank in (2, 1, 0)])
    assert (forward[0].data, forward[1].data) == (0x3F81, 0x03000088)
    assert (backward[0].data, backward[1].data) == (0x3F80, 0x0300000A)


def test_reduce_single_rank():
    entry = m.GroupEntry(1 << 5, False, 0, 1)
    flits = m.reduce_chunk(entry, 1, 2, [(5, [m.join_elements(0x0001, 0x7F81)])])
    assert [flit.data for flit in flits] == [0x7FC00000, 0x01000005]


@pytest.mark.parametrize("contributions", [
    [(0, [0x3F80])],
    [(0, [0x3F80]), (1, [0x3F80]), (0, [0x3F80])],
    [(0, [0x3F80]), (1, [0x3F80, 0x3F80])],
    [(0, []), (1, [])],
    [(0, [0] * 17), (1, [0] * 17)],
])
def test_reduce_chunk_rejects_bad_sets(contributions):
    with pytest.raises(ValueError):
        m.reduce_chunk(m.GroupEntry(0b0011, False, 0, 1), 0, 0, contributions)


def test_gather_targets():
    entry = m.GroupEntry(0b10110110, True, 0, 8)
    received = m.gather_shard(entry, 4, 9, 2, [0x11112222, 0x33334444])
    assert sorted(received) == [1, 4, 5, 7]
    for flits in received.values():
        assert [flit.data for flit in flits] == [0x11112222, 0x33334444]
        sides = [m.Side.unpack(flit.side) for flit in flits]
        assert [(side.op, side.group, side.rank, side.chunk) for side in sides] == [(1, 4, 2, 9)] * 2
        assert [side.last for side in sides] == [False, True]
    assert m.gather_shard(m.GroupEntry(0b100, True, 0, 1), 0, 0, 2, [0]) == {}
    with pytest.raises(ValueError):
        m.gather_shard(entry, 4, 9, 0, [0])
    with pytest.raises(ValueError):
        m.gather_shard(m.GroupEntry(0xFF, False, 0, 1), 0, 0, 0, [0])
    for words in ([], [0] * 17):
        with pytest.raises(ValueError):
            m.gather_shard(entry, 4, 9, 2, words)


# ============================================================================
# Decode and group-table writes
# ============================================================================

@pytest.fixture
def table():
    table = m.GroupTable()
    table.entries[1] = m.GroupEntry(0b0011, False, 0, 2)
    table.entries[2] = m.GroupEntry(0xFF, True, 2, 1)
    return table


@pytest.mark.parametrize("link, fields, outcome", [
    (0, (0, 1, 0, 7, True), m.Outcome.ACCEPT_FIRST),
    (0, (1, 2, 0, 3, True), m.Outcome.ACCEPT_FIRST),
    (0, (3, 1, 0, 0, False), m.Outcome.TABLE_WRITE),
    (0, (0, 5, 0, 0, True), m.Outcome.INVALID_GROUP),
    (0, (1, 1, 0, 0, True), m.Outcome.WRONG_OPERATION),
    (0, (0, 2, 0, 0, True), m.Outcome.WRONG_OPERATION),
    (0, (0, 1, 1, 0, True), m.Outcome.WRONG_RANK),
    (2, (0, 1, 2, 0, True), m.Outcome.NOT_IN_MASK),
    (0, (0, 1, 0, 8, True), m.Outcome.CHUNK_RANGE),
    (0, (1, 2, 0, 4, True), m.Outcome.CHUNK_RANGE),
    (0, (2, 1, 0, 0, True), m.Outcome.NO_OPEN_CHUNK),
])
def test_decode_first_flit(table, link, fields, outcome):
    decoder = m.Link(link)
    assert decoder.decode(m.make_side(*fields), 0, table) is outcome
    assert outcome.error == (outcome not in (m.Outcome.ACCEPT_FIRST, m.Outcome.TABLE_WRITE))
    assert decoder.open is None


def test_decode_parity_leaves_open_chunk(table):
    decoder = m.Link(0)
    assert decoder.decode(m.make_side(0, 1, 0, 3, False), 0, table) is m.Outcome.ACCEPT_FIRST
    assert decoder.decode(m.make_side(0, 1, 0, 3, False) ^ 0x0004, 0, table) is m.Outcome.PARITY
    assert decoder.open is not None
    assert decoder.decode(m.make_side(3, 1, 0, 0, False), 0, table) is m.Outcome.TABLE_WRITE
    assert decoder.decode(m.make_side(0, 1, 0, 3, True), 0, table) is m.Outcome.ACCEPT
    assert decoder.open is None


def test_decode_sixteen_flits_then_close(table):
    decoder = m.Link(1)
    middle = m.make_side(0, 1, 1, 2, False)
    assert decoder.decode(middle, 0, table) is m.Outcome.ACCEPT_FIRST
    for _ in range(15):
        assert decoder.decode(middle, 0, table) is m.Outcome.ACCEPT
    assert decoder.decode(middle, 0, table) is m.Outcome.CLOSE
    assert decoder.open is None
    assert decoder.decode(middle, 0, table) is m.Outcome.ACCEPT_FIRST


@pytest.mark.parametrize("fields", [
    (0, 1, 0, 4, False),
    (0, 3, 0, 3, False),
    (1, 1, 0, 3, False),
    (2, 1, 0, 3, True),
    (0, 1, 1, 3, False),
])
def test_decode_mismatch_closes(table, fields):
    decoder = m.Link(0)
    assert decoder.decode(m.make_side(0, 1, 0, 3, False), 0, table) is m.Outcome.ACCEPT_FIRST
    assert decoder.decode(m.make_side(*fields), 0, table) is m.Outcome.CLOSE
    assert decoder.open is None


def test_decode_keeps_entry_of_open_chunk(table):
    decoder = m.Link(0)
    assert decoder.decode(m.make_side(0, 1, 0, 5, False), 0, table) is m.Outcome.ACCEPT_FIRST
    table.entries[1] = m.GroupEntry(0, False, 0, 0)
    assert decoder.decode(m.make_side(0, 1, 0, 5, True), 0, table) is m.Outcome.ACCEPT
    assert decoder.decode(m.make_side(0, 1, 0, 5, True), 0, table) is m.Outcome.INVALID_GROUP


@pytest.mark.parametrize("group, entry, state, error", [
    (3, m.GroupEntry(0x0F, False, 4, 4), {}, False),
    (3, m.GroupEntry(0x0F, False, 0, 0), {}, True),
    (3, m.GroupEntry(0x0F, False, 0, 17), {}, True),
    (3, m.GroupEntry(0x0F, False, 12, 5), {}, True),
    (3, m.GroupEntry(0x0F, False, 12, 4), {}, False),
    (3, m.GroupEntry(0x0F, False, 1, 1), {}, True),
    (3, m.GroupEntry(0x0F, False, 2, 1), {}, True),
    (1, m.GroupEntry(0x0F, False, 0, 2), {}, False),
    (3, m.GroupEntry(0x00, False, 0, 0), {}, False),
    (1, m.GroupEntry(0b0011, False, 4, 4), {"in_use": {1}}, True),
    (3, m.GroupEntry(0x0F, False, 4, 4), {"in_use": {3}}, False),
    (3, m.GroupEntry(0x00, False, 0, 0), {"in_use": {3}}, False),
    (1, m.GroupEntry(0b0011, False, 0, 2), {"in_use": {1}}, False),
    (1, m.GroupEntry(0b0111, False, 0, 2), {"in_use": {1}}, True),
    (1, m.GroupEntry(0b0011, True, 0, 2), {"in_use": {1}}, True),
    (1, m.GroupEntry(0b0011, False, 1, 2), {"in_use": {1}}, True),
    (1, m.GroupEntry(0b0011, False, 0, 1), {"in_use": {1}}, True),
    (1, m.GroupEntry(0x00, False, 0, 2), {"in_use": {1}}, True),
    (3, m.GroupEntry(0x00, False, 5, 1), {}, False),
])
def test_table_write(table, group, entry, state, error):
    before = table.entries[group]
    assert table.write(group, entry, **state) == error
    assert table.entries[group] == (before if error else entry)


def test_table_write_repeat_is_a_no_op_on_a_busy_group(table):
    before = list(table.entries)
    same = m.GroupEntry(0b0011, False, 0, 2)
    in_use = m.groups_in_use([], busy_groups={1})
    assert table.write(1, same, in_use=in_use) is False
    assert table.entries == before


def test_skewed_links_repeat_the_entry():
    table = m.GroupTable()
    entry = m.GroupEntry(0b0011, False, 8, 8)
    links = [m.Link(0), m.Link(1)]
    assert table.write(3, entry, in_use=m.groups_in_use(links)) is False
    assert links[0].decode(m.make_side(0, 3, 0, 0, False), 0, table) is m.Outcome.ACCEPT_FIRST
    assert m.groups_in_use(links) == {3}
    assert table.write(3, entry, in_use=m.groups_in_use(links)) is False
    assert table.write(3, m.GroupEntry(0b0011, False, 8, 7), in_use=m.groups_in_use(links)) is True
    assert table.entries[3] == entry


def test_buffered_one_flit_chunk_holds_its_group():
    table = m.GroupTable()
    table.entries[2] = m.GroupEntry(0b0011, False, 0, 8)
    link = m.Link(0)
    assert link.decode(m.make_side(0, 2, 0, 0, True), 0, table) is m.Outcome.ACCEPT_FIRST
    assert link.open is None
    assert m.groups_in_use([link]) == {2}

    # waiting in the buffer or the request register
    empty = m.GroupEntry(0, False, 0, 0)
    assert table.write(2, empty, in_use=m.groups_in_use([link])) is True

    # claimed, then freed
    link.claim(2)
    assert table.write(2, empty, in_use=m.groups_in_use([link], busy_groups={2})) is True
    assert table.write(2, empty, in_use=m.groups_in_use([link])) is False
    assert table.write(5, m.GroupEntry(0b0011, False, 0, 8), in_use=m.groups_in_use([link])) is False


def test_same_cycle_data_holds_its_group(table):
    sides = {0: m.make_side(3, 1, 0, 0, False), 1: m.make_side(0, 1, 1, 0, True),
             2: m.make_side(2, 4, 2, 0, True)}
    assert m.decoding_groups(sides) == {1}
    assert table.write(1, m.GroupEntry(0, False, 0, 0), in_use=m.groups_in_use([], sides=sides)) is True
    assert table.write(1, m.GroupEntry(0b0011, False, 0, 2), in_use=m.groups_in_use([], sides=sides)) is False


# ============================================================================
# Shared table-write port
# ============================================================================

def test_write_port_round_robin():
    port = m.WritePort()
    assert port.take({3, 5}) == 3
    assert port.take({3, 5}) == 5
    assert port.take({0, 3, 5}) == 0
    assert port.take({7}) == 7
    assert port.take(set()) is None
    assert port.take({1, 7}) == 1


def test_write_edges():
    assert m.write_edges(10) == (12, 14, 15)
    assert m.write_edges(10, writes_ahead=1) == (15, 17, 18)
    assert m.write_edges(10, writes_ahead=7) == (33, 35, 36)


def test_flit_behind_its_links_write_sees_the_new_entry():
    # review C1: the write of group 3, then at once a first flit of group 3
    table = m.GroupTable()
    link = m.Link(0)
    entry = m.GroupEntry(0b0011, False, 4, 2)
    write = m.make_side(3, 3, 0, 0, False)
    first = m.make_side(0, 3, 0, 0, True)
    assert link.sample(write, entry.pack(), table) is m.Outcome.TABLE_WRITE
    assert link.pending
    assert link.sample(first, 0, table) is m.Outcome.WAITING
    assert link.decode_waiting(table) is None

    assert table.write(3, entry, in_use=m.groups_in_use([link])) is False
    link.write_done()
    assert link.decode_waiting(table) is m.Outcome.ACCEPT_FIRST
    assert link.waiting == []


def test_flit_behind_a_dropped_write_sees_the_old_entry():
    table = m.GroupTable()
    old = m.GroupEntry(0b0011, False, 0, 2)
    table.entries[3] = old
    holder, writer = m.Link(1), m.Link(0)
    assert holder.sample(m.make_side(0, 3, 1, 0, False), 0, table) is m.Outcome.ACCEPT_FIRST
    assert writer.sample(m.make_side(3, 3, 0, 0, False), 0, table) is m.Outcome.TABLE_WRITE
    assert writer.sample(m.make_side(0, 3, 0, 1, True), 0, table) is m.Outcome.WAITING

    links = [holder, writer]
    assert m.groups_in_use(links) == {3}
    assert table.write(3, m.GroupEntry(0b0011, False, 4, 2), in_use=m.groups_in_use(links)) is True
    writer.write_done()
    assert table.entries[3] == old
    assert writer.decode_waiting(table) is m.Outcome.ACCEPT_FIRST


def test_flits_of_a_link_with_a_write_pending_are_not_in_use():
    table = m.GroupTable()
    table.entries[2] = m.GroupEntry(0b0011, False, 0, 2)
    link = m.Link(1)
    link.sample(m.make_side(3, 2, 1, 0, False), 0, table)
    link.sample(m.make_side(0, 2, 1, 0, True), 0, table)
    assert link.held_groups == set()
    assert m.groups_in_use([link], sides={1: m.make_side(0, 2, 1, 1, True)}) == set()
    link.write_done()
    assert link.held_groups == {2}
    assert m.groups_in_use([link], sides={1: m.make_side(0, 2, 1, 1, True)}) == {2}


def test_waiting_flits_decode_in_order_and_parity_drops_at_once():
    table = m.GroupTable()
    table.entries[2] = m.GroupEntry(0b0011, False, 0, 2)
    link = m.Link(0)
    link.sample(m.make_side(3, 2, 0, 0, False), 0, table)
    bad = m.make_side(0, 2, 0, 0, False) ^ 0x0100
    assert link.sample(bad, 0, table) is m.Outcome.PARITY
    assert link.sample(m.make_side(0, 2, 0, 0, False), 0, table) is m.Outcome.WAITING
    assert link.sample(m.make_side(3, 5, 0, 0, False), 0, table) is m.Outcome.WAITING
    assert link.sample(m.make_side(0, 2, 0, 0, True), 0, table) is m.Outcome.WAITING
    link.write_done()

    # a waiting table write becomes the pending write, and the flit behind it waits
    assert link.decode_waiting(table) is m.Outcome.ACCEPT_FIRST
    assert link.decode_waiting(table) is m.Outcome.TABLE_WRITE
    assert link.decode_waiting(table) is None
    link.write_done()
    assert link.decode_waiting(table) is m.Outcome.ACCEPT
    assert link.open is None
    assert link.sample(m.make_side(0, 2, 0, 1, True), 0, table) is m.Outcome.ACCEPT_FIRST


# ============================================================================
# Testbench case file
# ============================================================================

def test_fp_case_file_matches_generator():
    import gen_fp_cases

    path = Path(__file__).resolve().parent / "cases" / "fp_cases.hex"
    assert path.read_text() == gen_fp_cases.text()


def test_fp_case_file_against_fractions():
    path = Path(__file__).resolve().parent / "cases" / "fp_cases.hex"
    words = [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]
    assert len(words) >= 200
    for word in words:
        count = word >> 144
        assert 1 <= count <= 8
        contributions = [word >> (128 - 16 * position) & 0xFFFF for position in range(count)]
        assert word >> 16 & ((1 << (16 * (8 - count))) - 1) == 0
        assert word & 0xFFFF == exact_reduce(contributions), f"{word:037x}"
