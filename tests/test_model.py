import os
import sys
from fractions import Fraction

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_vectors
from mxc_model import (
    ADDR_CONFIG,
    ADDR_ERROR,
    ADDR_FILL_COUNT,
    ADDR_ID,
    ADDR_SLOT_VALID,
    ADDR_SPILL_COUNT,
    ADDR_STATUS,
    ADDR_TILE_COUNT,
    ERROR_FILL_FRAMING,
    ERROR_ROW_FRAMING,
    ERROR_TILE_ABANDONED,
    ID_VALUE,
    Mxc,
    Stash,
    bf16_from_float,
    bf16_to_float,
    beats_to_words,
    column_from_words,
    fp4_code,
    fp4_value,
    may_blend,
    quantize_row,
    quantize_tile_backward,
    quantize_tile_forward,
    row_to_bits,
    scale_byte,
    tile_to_beats,
    tile_to_words,
    unpack_codes,
    words_to_beats,
)

CASES = os.path.join(REPOSITORY, "tests", "cases")
VECTOR_FILES = ("quant_tiles.hex", "quant_fwd.hex", "quant_bwd.hex", "quant_beats.hex", "rule_tiles.hex",
                "rule0_fwd.hex", "rule0_bwd.hex", "rule0_beats.hex", "rule1_fwd.hex", "rule1_bwd.hex",
                "rule1_beats.hex")
ONE = 0x3F80


def bf16(sign, exponent, mantissa):
    return (sign << 15) | (exponent << 7) | mantissa


def block_of(*elements):
    return list(elements) + [0] * (32 - len(elements))


def tile_of(function):
    return [[function(r, c) for c in range(32)] for r in range(32)]


def diagonal_tile():
    return tile_of(lambda r, c: ONE if r == c else 0)


def numbered_tile(seed):
    def element(r, c):
        return bf16((r + c + seed) & 1, 100 + (r * 7 + c * 3 + seed) % 20, (r * 31 + c * 17 + seed) & 0x7F)

    return tile_of(element)


# scale table

@pytest.mark.parametrize("block, expected", [
    (block_of(0x7F80, ONE), 0xFF),
    (block_of(0xFFC1), 0xFF),
    (block_of(0x7F81, 0x7F7F), 0xFF),
    (block_of(), 0x00),
    (block_of(0x8000, 0x007F, 0x807F, 0x0001), 0x00),
    (block_of(ONE), 0x7D),
    (block_of(0x3FC0), 0x7D),
    (block_of(0xBFC1), 0x7E),
    (block_of(0x3FFF, 0x3FC0), 0x7E),
    (block_of(0x7F40), 0xFC),
    (block_of(0x7F41), 0xFD),
    (block_of(0xFF7F), 0xFD),
    (block_of(bf16(0, 1, 0x00)), 0x00),
    (block_of(bf16(0, 1, 0x7F)), 0x00),
    (block_of(bf16(0, 2, 0x40)), 0x00),
    (block_of(bf16(0, 2, 0x41)), 0x01),
    (block_of(bf16(0, 3, 0x00)), 0x01),
    (block_of(bf16(1, 0, 0x7F), bf16(0, 3, 0x00)), 0x01),
])
def test_scale_table(block, expected):
    assert scale_byte(block) == expected
    assert scale_byte(block, 0) == expected


@pytest.mark.parametrize("block, expected", [
    (block_of(0x7F80, ONE), 0xFF),
    (block_of(0xFFC1, 0x7F7F), 0xFF),
    (block_of(), 0x00),
    (block_of(0x8000, 0x007F, 0x807F, 0x0001), 0x00),
    (block_of(ONE), 0x7D),
    (block_of(0x3FC0), 0x7D),
    (block_of(0xBFC1), 0x7D),
    (block_of(0x3FFF, 0x3FC0), 0x7D),
    (block_of(0x7F40), 0xFC),
    (block_of(0x7F41), 0xFC),
    (block_of(0xFF7F), 0xFC),
    (block_of(bf16(0, 1, 0x7F)), 0x00),
    (block_of(bf16(0, 2, 0x41)), 0x00),
    (block_of(bf16(0, 2, 0x7F)), 0x00),
    (block_of(bf16(0, 3, 0x00)), 0x01),
    (block_of(bf16(0, 3, 0x7F)), 0x01),
])
def test_scale_table_rule_1(block, expected):
    assert scale_byte(block, 1) == expected


def test_rule_1_follows_the_exponent_alone():
    for element in range(0x0080, 0x7F80):
        amax = exact_value(element)
        floor_log2 = max(n for n in range(-130, 130) if Fraction(2) ** n <= amax)
        assert scale_byte(block_of(element), 1) == max(floor_log2 - 2 + 127, 0), hex(element)


def test_rule_1_saturates_the_largest_elements():
    for exponent in (3, 100, 0xFE):
        for mantissa in range(0x80):
            peak = bf16(0, exponent, mantissa)
            codes, scale = quantize_row(block_of(peak, peak | 0x8000), 1)
            assert scale == exponent - 2
            expected = 7 if mantissa > 0x20 else 6
            assert unpack_codes(codes)[:2] == [expected, 0x8 | expected], (exponent, hex(mantissa))
            if mantissa <= 0x40:
                assert quantize_row(block_of(peak), 0) == quantize_row(block_of(peak), 1)
            else:
                assert quantize_row(block_of(peak), 0)[1] == exponent - 1
    codes, scale = quantize_row(block_of(bf16(0, 1, 0x7F), bf16(1, 1, 0x20)), 1)
    assert scale == 0 and unpack_codes(codes)[:2] == [6, 0xC]


def exact_value(element):
    exponent = (element >> 7) & 0xFF
    mantissa = element & 0x7F
    return Fraction(128 + mantissa, 128) * Fraction(2) ** (exponent - 127)


def test_scale_is_smallest_covering_power():
    for element in range(0x8000):
        exponent = element >> 7
        if exponent in (0, 0xFF):
            continue
        amax = exact_value(element)
        smallest = next(s for s in range(max(exponent - 3, 0), 256) if amax <= 6 * Fraction(2) ** (s - 127))
        assert scale_byte(block_of(element)) == smallest, hex(element)


# rounding table at scale 127, where an element is divided by 1

@pytest.mark.parametrize("element, expected", [
    (0x3E00, 0x0),
    (0x3E7F, 0x0),
    (0x3E80, 0x0),
    (0x3E81, 0x1),
    (0x3EFF, 0x1),
    (0x3F00, 0x1),
    (0x3F3F, 0x1),
    (0x3F40, 0x2),
    (0x3F41, 0x2),
    (0x3F7F, 0x2),
    (0x3F80, 0x2),
    (0x3F9F, 0x2),
    (0x3FA0, 0x2),
    (0x3FA1, 0x3),
    (0x3FC0, 0x3),
    (0x3FDF, 0x3),
    (0x3FE0, 0x4),
    (0x3FFF, 0x4),
    (0x4000, 0x4),
    (0x4020, 0x4),
    (0x4021, 0x5),
    (0x4040, 0x5),
    (0x405F, 0x5),
    (0x4060, 0x6),
    (0x407F, 0x6),
    (0x4080, 0x6),
    (0x40A0, 0x6),
    (0x40A1, 0x7),
    (0x40C0, 0x7),
    (0x40FF, 0x7),
    (0x4100, 0x7),
    (0x7F7F, 0x7),
    (0xBE80, 0x0),
    (0xBE81, 0x9),
    (0xBF40, 0xA),
    (0xBFA0, 0xA),
    (0xBFE0, 0xC),
    (0xC0A0, 0xE),
    (0xC0C0, 0xF),
    (0x0000, 0x0),
    (0x8000, 0x0),
    (0x007F, 0x0),
    (0x8001, 0x0),
    (0xBE00, 0x0),
])
def test_rounding_table(element, expected):
    assert fp4_code(element, 127) == expected


GRID = (0, 1024, 2048, 3072, 4096, 6144, 8192, 12288)


def reference_magnitude(element, scale):
    exponent = (element >> 7) & 0xFF
    if exponent == 0:
        return 0
    d = exponent - scale
    if d < -4:
        return 0
    value = (128 + (element & 0x7F)) << (d + 4)
    if value > GRID[7]:
        return 7
    distances = [abs(value - g) for g in GRID]
    best = min(distances)
    return min(code for code in range(8) if distances[code] == best and (code % 2 == 0 or distances.count(best) == 1))


def test_rounding_matches_exact_division():
    for element in range(0x0080, 0x7F80):
        exponent = element >> 7
        for scale in range(max(exponent - 4, 0), min(exponent + 5, 0xFF)):
            assert fp4_code(element, scale) == reference_magnitude(element, scale), (hex(element), scale)
            negative = fp4_code(element | 0x8000, scale)
            expected = reference_magnitude(element, scale)
            assert negative == ((0x8 | expected) if expected else 0), (hex(element), scale)


def test_zero_codes_have_no_sign():
    row = block_of(0x8000, 0x8001, 0xBE80, 0xBE00, 0xFF7F)
    codes, scale = quantize_row(row)
    assert scale == 0xFD
    assert unpack_codes(codes)[:5] == [0, 0, 0, 0, 0xE]


def test_block_with_inf_or_nan_has_zero_codes():
    for special in (0x7F80, 0xFF80, 0x7FC0, 0xFFFF):
        row = [ONE, 0xC0C0, 0x4000, special] + [0x3F00] * 28
        assert quantize_row(row) == (0, 0xFF)
    for element in (ONE, 0xBF80, 0x7F7F, 0x7F80, 0x0001):
        assert fp4_code(element, 0xFF) == 0


# row and column packing

def test_row_codes_in_element_order():
    row = [0] * 32
    row[5] = ONE
    row[31] = 0xBF00
    codes, scale = quantize_row(row)
    assert scale == 0x7D
    assert codes == (0x6 << 20) | (0xC << 124)


def test_row_from_512_bits():
    row = [bf16(0, 120 + c % 5, c) for c in range(32)]
    assert quantize_row(row_to_bits(row)) == quantize_row(row)
    assert row_to_bits([0] * 31 + [ONE]) == ONE << 496


def test_column_codes_in_row_order():
    tile = tile_of(lambda r, c: 0)
    tile[3][7] = bf16(1, 130, 0)
    tile[30][7] = bf16(0, 128, 0)
    columns = quantize_tile_backward(tile)
    assert columns[7] == ((0xE << 12) | (0x2 << 120), 0x80)
    assert columns[6] == (0, 0)


def test_forward_and_backward_round_alike():
    tile = numbered_tile(3)
    forward = quantize_tile_forward(tile)
    backward = quantize_tile_backward([list(column) for column in zip(*tile)])
    assert [(codes, scale) for codes, scale, _ in forward] == backward
    assert [last for _, _, last in forward] == [False] * 31 + [True]


# stash word and beat layout

def test_beats_of_diagonal_tile():
    beats = tile_to_beats(diagonal_tile())
    diagonal = sum(6 << (36 * j) for j in range(4)) | sum(6 << (144 + 36 * j) for j in range(4))
    expected = [diagonal if b in (0, 5, 10, 15) else 0 for b in range(16)]
    expected.append(int("7d" * 32, 16))
    assert beats == expected


def test_beat_order_of_words():
    words = [0x1000 + 8 * g + q for g in range(4) for q in range(8)]
    scale_words = [0xA0 + k for k in range(4)]
    beats = words_to_beats(words, scale_words)
    assert beats[0] == 0x1000 | (0x1001 << 128)
    assert beats[3] == 0x1006 | (0x1007 << 128)
    assert beats[4] == 0x1008 | (0x1009 << 128)
    assert beats[15] == 0x101E | (0x101F << 128)
    assert beats[16] == 0xA0 | (0xA1 << 64) | (0xA2 << 128) | (0xA3 << 192)
    assert beats_to_words(beats) == (words, scale_words)


def test_word_holds_eight_rows_of_four_columns():
    tile = tile_of(lambda r, c: 0)
    tile[8 * 2 + 5][4 * 3 + 1] = bf16(0, 127, 0)
    words, scale_words = tile_to_words(tile)
    assert words[8 * 2 + 3] == 0x6 << (32 * 1 + 4 * 5)
    assert sum(1 for word in words if word) == 1
    assert scale_words[1] == 0x7D << (8 * 5)
    assert column_from_words(words, scale_words, 13) == (0x6 << (32 * 2 + 4 * 5), 0x7D)


# stash

def test_fill_then_read_and_spill():
    stash = Stash()
    tile = numbered_tile(1)
    beats = tile_to_beats(tile)
    assert stash.fill(9, beats) == ["beat"] * 16 + ["complete"]
    assert stash.is_valid(9)
    assert stash.fill_count == 1
    for c, column in enumerate(quantize_tile_backward(tile)):
        assert stash.read_column(9, c) == column
    assert stash.spill(9) == beats
    assert stash.spill_count == 1


def test_unwritten_slot_is_undefined():
    stash = Stash()
    assert stash.read_column(4, 0) == (None, None)
    assert stash.spill(4) == [None] * 17


def fill_run(stash, beats, slot=0):
    return [stash.fill_beat(data, first=first, last=last, slot=slot) for data, first, last in beats]


def test_fill_framing_waiting():
    stash = Stash()
    assert fill_run(stash, [(1, False, False), (2, False, True)]) == ["discarded", "discarded"]
    assert not stash.fill_error


def test_fill_framing_between_fills():
    stash = Stash()
    stash.fill(3, tile_to_beats(numbered_tile(0)))
    assert stash.fill_beat(5) == "error"
    assert stash.fill_error
    assert stash.fill_state == "wait"
    stash.fill_error = False
    assert stash.fill_beat(5) == "discarded"
    assert not stash.fill_error


def test_fill_framing_early_last():
    stash = Stash()
    old = tile_to_beats(numbered_tile(0))
    new = tile_to_beats(numbered_tile(1))
    stash.fill(2, old)
    outcomes = fill_run(stash, [(new[0], True, False), (new[1], False, False), (new[2], False, True)], slot=2)
    assert outcomes == ["beat", "beat", "error"]
    assert stash.fill_error
    assert not stash.is_valid(2)
    assert stash.fill_count == 1
    spilled = stash.spill(2)
    assert spilled[:2] == new[:2]
    assert spilled[2:] == old[2:]


def test_fill_framing_late_last():
    stash = Stash()
    beats = tile_to_beats(numbered_tile(2))
    outcomes = fill_run(stash, [(beats[0], True, False)] + [(beats[b], False, False) for b in range(1, 17)], slot=6)
    assert outcomes == ["beat"] * 16 + ["error"]
    assert stash.fill_error
    assert not stash.is_valid(6)
    assert stash.scale_words[6] == [None] * 4


def test_fill_framing_first_inside_fill():
    stash = Stash()
    beats = tile_to_beats(numbered_tile(3))
    fill_run(stash, [(beats[0], True, False), (beats[1], False, False)], slot=1)
    assert stash.fill(8, beats) == ["beat"] * 16 + ["complete"]
    assert stash.fill_error
    assert not stash.is_valid(1)
    assert stash.is_valid(8)
    assert stash.fill_count == 1


def test_fill_framing_first_and_last():
    stash = Stash()
    stash.fill(4, tile_to_beats(numbered_tile(4)))
    assert stash.fill_beat(0x55, first=True, last=True, slot=4) == "first_and_last"
    assert stash.fill_error
    assert stash.is_valid(4)
    assert stash.words[4][0] != 0x55
    assert stash.fill_beat(0x66) == "discarded"


def test_fill_and_tile_to_one_slot():
    stash = Stash()
    beats = tile_to_beats(numbered_tile(5))
    fill_run(stash, [(beats[0], True, False)], slot=12)
    stash.write_tile_rows(12, numbered_tile(6))
    assert stash.is_valid(12)
    assert stash.read_column(12, 0) == (None, None)
    fill_run(stash, [(beats[b], False, b == 16) for b in range(1, 17)])
    assert stash.is_valid(12)
    assert stash.spill(12) == [None] * 17
    stash.write_tile_rows(12, numbered_tile(6))
    assert stash.read_column(12, 0) == quantize_tile_backward(numbered_tile(6))[0]


def test_read_meeting_write():
    old = 0x11111111_22222222_33333333_44444444
    new = 0xAAAAAAAA_BBBBBBBB_CCCCCCCC_DDDDDDDD
    assert may_blend(0x11111111_BBBBBBBB_33333333_DDDDDDDD, old, new, 128, 32)
    assert not may_blend(0x1111AAAA_BBBBBBBB_33333333_DDDDDDDD, old, new, 128, 32)
    assert may_blend(0x12345678, None, new, 128, 32)


# vector unit link

def test_row_framing_full_tile():
    block = Mxc()
    tile = numbered_tile(7)
    outputs = block.vu_tile(tile, slot=21)
    assert outputs == quantize_tile_forward(tile)
    assert block.stash.is_valid(21)
    assert block.stash.tile_count == 1
    assert block.error_bits() == 0
    for c, column in enumerate(quantize_tile_backward(tile)):
        assert block.bwd_read(21, c) == column


def test_row_framing_waiting_discards():
    block = Mxc()
    assert block.vu_row(row_to_bits(numbered_tile(0)[0])) is None
    assert block.forward == []
    assert block.error_bits() == 0


def test_row_framing_between_tiles():
    block = Mxc()
    block.vu_tile(numbered_tile(0), slot=0)
    assert block.vu_row(numbered_tile(1)[0]) is None
    assert block.error_bits() == ERROR_ROW_FRAMING
    assert block.link.state == "wait"
    block.apb_write(ADDR_ERROR, ERROR_ROW_FRAMING)
    assert block.vu_row(numbered_tile(1)[1]) is None
    assert block.error_bits() == 0


def test_row_framing_first_inside_tile():
    block = Mxc()
    kept = numbered_tile(2)
    block.vu_tile(kept, slot=5)
    partial = numbered_tile(3)
    for r in range(10):
        block.vu_row(partial[r], first=(r == 0), slot=5)
    assert block.error_bits() == 0
    tile = numbered_tile(4)
    outputs = block.vu_tile(tile, slot=6)
    assert block.error_bits() == ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED
    assert len(block.forward) == 32 + 10 + 32
    assert not any(last for _, _, last in block.forward[32:42])
    assert outputs == quantize_tile_forward(tile)
    assert block.stash.tile_count == 2
    assert block.stash.is_valid(5)
    assert block.bwd_read(5, 0) == quantize_tile_backward(kept)[0]


def start_partial_tile(block, rows, slot=0, seed=10):
    partial = numbered_tile(seed)
    for r in range(rows):
        block.vu_row(partial[r], first=(r == 0), slot=slot)


@pytest.mark.parametrize("rows", [1, 10, 31])
def test_tile_abandoned_inside_tile(rows):
    block = Mxc()
    block.vu_tile(numbered_tile(11), slot=2)
    start_partial_tile(block, rows, slot=3)
    assert block.error_bits() == 0
    tile = numbered_tile(12)
    assert block.vu_row(tile[0], first=True, slot=4) == quantize_tile_forward(tile)[0]
    assert block.apb_read(ADDR_ERROR) == (ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED, False)
    for row in tile[1:]:
        block.vu_row(row)
    assert block.apb_read(ADDR_ERROR) == (ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED, False)
    assert len(block.forward) == 32 + rows + 32
    assert block.stash.tile_count == 2
    assert not block.stash.is_valid(3)
    assert block.stash.is_valid(4)


def test_tile_abandoned_not_set_between_tiles():
    block = Mxc()
    block.vu_tile(numbered_tile(13), slot=0)
    assert block.vu_row(numbered_tile(14)[0]) is None
    assert block.apb_read(ADDR_ERROR) == (ERROR_ROW_FRAMING, False)
    assert block.vu_row(numbered_tile(14)[1], first=True, slot=1) is not None
    assert block.error_bits() == ERROR_ROW_FRAMING


def test_tile_abandoned_not_set_while_waiting():
    block = Mxc()
    start_partial_tile(block, 7)
    block.hold_core_reset(True)
    block.hold_core_reset(False)
    tile = numbered_tile(15)
    assert block.vu_row(tile[1]) is None
    assert block.error_bits() == 0
    block.vu_tile(tile, slot=9)
    assert block.apb_read(ADDR_ERROR) == (0, False)
    assert block.stash.is_valid(9)


def test_tile_abandoned_with_earlier_stray_row():
    block = Mxc()
    block.vu_tile(numbered_tile(16), slot=0)
    block.vu_row(0)
    assert block.error_bits() == ERROR_ROW_FRAMING
    start_partial_tile(block, 4)
    block.vu_row(0, first=True)
    assert block.apb_read(ADDR_ERROR) == (ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED, False)


# registers

def test_register_map():
    block = Mxc()
    assert ID_VALUE == 0x4D584303
    assert block.apb_read(ADDR_ID) == (0x4D584303, False)
    assert block.apb_read(ADDR_ID + 3) == (0x4D584303, False)
    assert block.apb_read(ADDR_STATUS) == (1, False)
    assert block.apb_read(ADDR_CONFIG) == (0, False)
    for address in (0x008, 0x00C, 0x028, 0x100, 0xFFC):
        assert block.apb_read(address) == (0, True)
        assert block.apb_write(address, 0xFFFFFFFF) is True
    for address in (ADDR_ID, ADDR_STATUS, ADDR_TILE_COUNT, ADDR_FILL_COUNT, ADDR_SPILL_COUNT):
        before = block.apb_read(address)
        assert block.apb_write(address, 0xFFFFFFFF) is False
        assert block.apb_read(address) == before


def test_write_one_to_clear():
    block = Mxc()
    for slot in (0, 1, 31):
        block.vu_tile(numbered_tile(slot), slot=slot)
    block.vu_row(0)
    block.fill_beat(0)
    block.fill(2, tile_to_beats(numbered_tile(8)))
    block.fill_beat(0)
    assert block.apb_read(ADDR_SLOT_VALID) == (0x80000007, False)
    assert block.apb_read(ADDR_ERROR) == (ERROR_ROW_FRAMING | ERROR_FILL_FRAMING, False)
    block.apb_write(ADDR_SLOT_VALID + 1, 0x80000002)
    assert block.apb_read(ADDR_SLOT_VALID) == (0x00000005, False)
    block.apb_write(ADDR_ERROR, ERROR_FILL_FRAMING | 0xFFFFFFFC)
    assert block.apb_read(ADDR_ERROR) == (ERROR_ROW_FRAMING, False)
    block.spill(0)
    assert block.apb_read(ADDR_TILE_COUNT) == (3, False)
    assert block.apb_read(ADDR_FILL_COUNT) == (1, False)
    assert block.apb_read(ADDR_SPILL_COUNT) == (1, False)


def error_bits_set(block):
    block.vu_tile(numbered_tile(17), slot=0)
    start_partial_tile(block, 5)
    block.vu_row(0, first=True)
    block.fill_beat(0, first=True)
    block.fill_beat(0, first=True)
    assert block.apb_read(ADDR_ERROR) == (0x7, False)


@pytest.mark.parametrize("clear", [ERROR_ROW_FRAMING, ERROR_FILL_FRAMING, ERROR_TILE_ABANDONED,
                                   ERROR_ROW_FRAMING | ERROR_FILL_FRAMING])
def test_error_bits_clear_alone(clear):
    block = Mxc()
    error_bits_set(block)
    assert block.apb_write(ADDR_ERROR, clear) is False
    assert block.apb_read(ADDR_ERROR) == (0x7 & ~clear, False)
    block.apb_write(ADDR_ERROR, 0xFFFFFFF8)
    assert block.apb_read(ADDR_ERROR) == (0x7 & ~clear, False)
    block.apb_write(ADDR_ERROR, 0x7)
    assert block.apb_read(ADDR_ERROR) == (0, False)


def test_tile_abandoned_sets_again_after_clear():
    block = Mxc()
    start_partial_tile(block, 3)
    block.vu_row(0, first=True)
    block.apb_write(ADDR_ERROR, ERROR_TILE_ABANDONED)
    assert block.error_bits() == ERROR_ROW_FRAMING
    block.vu_row(0)
    block.vu_row(0, first=True)
    assert block.error_bits() == ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED


def test_error_set_wins_over_clear_in_the_same_cycle():
    block = Mxc()
    error_bits_set(block)
    block.vu_row(0, first=True, error_clear=0x7)
    assert block.error_bits() == ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED
    for _ in range(31):
        block.vu_row(0)
    block.vu_row(0, error_clear=ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED)
    assert block.error_bits() == ERROR_ROW_FRAMING


def test_tile_abandoned_resets():
    block = Mxc()
    error_bits_set(block)
    block.hold_apb_reset(True)
    with pytest.raises(RuntimeError):
        block.apb_read(ADDR_ERROR)
    with pytest.raises(RuntimeError):
        block.apb_write(ADDR_ERROR, 0x7)
    block.hold_apb_reset(False)
    assert block.apb_read(ADDR_ERROR) == (0x7, False)
    assert block.apb_read(ADDR_ID) == (0x4D584303, False)
    block.hold_core_reset(True)
    assert block.apb_read(ADDR_ERROR) == (0, True)
    assert block.apb_read(ADDR_ID) == (0x4D584303, False)
    block.hold_core_reset(False)
    assert block.apb_read(ADDR_ERROR) == (0, False)


def test_core_reset():
    block = Mxc()
    tile = numbered_tile(9)
    block.vu_tile(tile, slot=3)
    block.vu_row(0)
    block.spill(3)
    block.hold_core_reset(True)
    assert block.apb_read(ADDR_STATUS) == (0, False)
    assert block.apb_read(ADDR_ID) == (0x4D584303, False)
    assert block.apb_read(ADDR_SLOT_VALID) == (0, True)
    assert block.apb_write(ADDR_SLOT_VALID, 1) is True
    with pytest.raises(RuntimeError):
        block.vu_row(0, first=True)
    block.hold_core_reset(False)
    for address in (ADDR_SLOT_VALID, ADDR_ERROR, ADDR_TILE_COUNT, ADDR_SPILL_COUNT):
        assert block.apb_read(address) == (0, False)
    assert block.bwd_read(3, 4) == quantize_tile_backward(tile)[4]
    assert block.vu_row(tile[1]) is None
    assert block.error_bits() == 0


def test_config_register():
    block = Mxc()
    assert block.apb_write(ADDR_CONFIG, 0xFFFFFFFF) is False
    assert block.apb_read(ADDR_CONFIG) == (1, False)
    assert block.apb_read(ADDR_CONFIG + 2) == (1, False)
    assert block.apb_write(ADDR_CONFIG + 1, 0xFFFFFFFE) is False
    assert block.apb_read(ADDR_CONFIG) == (0, False)
    block.apb_write(ADDR_CONFIG, 1)
    block.hold_core_reset(True)
    assert block.apb_read(ADDR_CONFIG) == (0, True)
    assert block.apb_write(ADDR_CONFIG, 1) is True
    block.hold_core_reset(False)
    assert block.apb_read(ADDR_CONFIG) == (0, False)


def test_rule_of_a_tile_is_taken_with_row_0():
    tile = gen_vectors.build_rule_tiles()[0][1]
    block = Mxc()
    block.apb_write(ADDR_CONFIG, 1)
    block.vu_row(tile[0], first=True, slot=7)
    block.apb_write(ADDR_CONFIG, 0)
    for row in tile[1:]:
        block.vu_row(row)
    assert block.forward == quantize_tile_forward(tile, 1)
    assert quantize_tile_forward(tile, 1) != quantize_tile_forward(tile, 0)
    assert [block.bwd_read(7, c) for c in range(32)] == quantize_tile_backward(tile, 1)
    assert block.spill(7) == tile_to_beats(tile, 1)
    block.vu_tile(tile, slot=8)
    assert [block.bwd_read(8, c) for c in range(32)] == quantize_tile_backward(tile, 0)


def test_abandoned_tile_rows_keep_their_rule():
    tile = gen_vectors.build_rule_tiles()[0][1]
    block = Mxc()
    block.apb_write(ADDR_CONFIG, 1)
    for r in range(5):
        block.vu_row(tile[r], first=(r == 0), slot=3)
    block.apb_write(ADDR_CONFIG, 0)
    block.vu_tile(tile, slot=4)
    assert block.forward[:5] == [(codes, scale, False) for codes, scale, _ in quantize_tile_forward(tile, 1)[:5]]
    assert block.forward[5:] == quantize_tile_forward(tile, 0)
    assert not block.stash.is_valid(3)


def test_fill_and_spill_ignore_the_rule():
    tile = gen_vectors.build_rule_tiles()[2][1]
    block = Mxc()
    block.fill(9, tile_to_beats(tile, 1))
    block.apb_write(ADDR_CONFIG, 0)
    assert block.spill(9) == tile_to_beats(tile, 1)
    assert [block.bwd_read(9, c) for c in range(32)] == quantize_tile_backward(tile, 1)


def test_bf16_from_float():
    assert bf16_from_float(1.0) == ONE
    assert bf16_from_float(-6.0) == 0xC0C0
    assert bf16_from_float(1.0 + 2 ** -8) == ONE
    assert bf16_from_float(1.0 + 3 * 2 ** -8) == 0x3F82
    assert bf16_to_float(0xC0C0) == -6.0


def test_code_values():
    assert [fp4_value(code) for code in range(8)] == [0, 0.5, 1, 1.5, 2, 3, 4, 6]
    assert fp4_value(0xF) == -6.0
    scale = 0x80
    for value in (0.1, 1.7, 2.7, 3.2, 5.2, 7.9, 11.0, 12.0):
        element = bf16_from_float(-value)
        assert fp4_value(fp4_code(element, scale)) * 2 == -min([0, 1, 2, 3, 4, 6, 8, 12], key=lambda g: abs(g - value))


# vector files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def test_vectors_match_fresh_generation(tmp_path):
    gen_vectors.generate(str(tmp_path))
    for name in VECTOR_FILES:
        with open(os.path.join(CASES, name)) as committed, open(tmp_path / name) as fresh:
            assert committed.read() == fresh.read(), name


@pytest.mark.parametrize("inputs, results, rule", [
    (("quant_tiles.hex",), ("quant_fwd.hex", "quant_bwd.hex", "quant_beats.hex"), 0),
    (("rule_tiles.hex",), ("rule0_fwd.hex", "rule0_bwd.hex", "rule0_beats.hex"), 0),
    (("quant_tiles.hex", "rule_tiles.hex"), ("rule1_fwd.hex", "rule1_bwd.hex", "rule1_beats.hex"), 1),
])
def test_vector_files_against_exact_rounding(inputs, results, rule):
    tiles = [line for name in inputs for line in read_hex(os.path.join(CASES, name))]
    forward, backward, beats = (read_hex(os.path.join(CASES, name)) for name in results)
    count = len(tiles) // 32
    assert count >= 12
    assert len(tiles) == 32 * count and len(forward) == 32 * count
    assert len(backward) == 32 * count and len(beats) == 17 * count
    for t in range(count):
        rows = [[(tiles[32 * t + r] >> (16 * c)) & 0xFFFF for c in range(32)] for r in range(32)]
        for r in range(32):
            assert forward[32 * t + r] >> 128 == reference_scale(rows[r], rule)
            assert forward[32 * t + r] & ((1 << 128) - 1) == reference_codes(rows[r], rule)
        for c in range(32):
            column = [rows[r][c] for r in range(32)]
            assert backward[32 * t + c] >> 128 == reference_scale(column, rule)
            assert backward[32 * t + c] & ((1 << 128) - 1) == reference_codes(column, rule)
        scales = 0
        for c in range(32):
            scales |= (backward[32 * t + c] >> 128) << (8 * c)
        assert beats[17 * t + 16] == scales
        for b in range(16):
            g, q = b // 4, 2 * (b % 4)
            for half in range(2):
                for j in range(4):
                    column = backward[32 * t + 4 * (q + half) + j]
                    field = (beats[17 * t + b] >> (128 * half + 32 * j)) & 0xFFFFFFFF
                    assert field == (column >> (32 * g)) & 0xFFFFFFFF


def reference_scale(block, rule=0):
    exponents = [(x >> 7) & 0xFF for x in block]
    if 0xFF in exponents:
        return 0xFF
    values = [exact_value(x & 0x7FFF) for x, e in zip(block, exponents) if e]
    if not values:
        return 0
    amax = max(values)
    low = max(max(exponents) - 3, 0)
    if rule:
        # the largest scale with amax at least 4 x 2^(S-127), that is 2^(floor(log2(amax)) - 2)
        return max([s for s in range(low, 256) if 4 * Fraction(2) ** (s - 127) <= amax], default=0)
    return next(s for s in range(low, 256) if amax <= 6 * Fraction(2) ** (s - 127))


def reference_codes(block, rule=0):
    scale = reference_scale(block, rule)
    codes = 0
    for index, element in enumerate(block):
        magnitude = 0 if scale == 0xFF else reference_magnitude(element & 0x7FFF, scale)
        sign = (element >> 15) if magnitude else 0
        codes |= ((sign << 3) | magnitude) << (4 * index)
    return codes


def test_vector_set_coverage():
    seen = set()
    for _, tile in gen_vectors.build_tiles():
        for direction, blocks in (("row", tile), ("column", [list(column) for column in zip(*tile)])):
            for block in blocks:
                scale = scale_byte(block)
                amax = max(x & 0x7FFF if (x >> 7) & 0xFF else 0 for x in block)
                if scale == 0xFF:
                    seen.add((direction, "inf or nan"))
                elif amax == 0:
                    seen.add((direction, "zero block"))
                else:
                    exponent, mantissa = amax >> 7, amax & 0x7F
                    seen.add((direction, "m at most 0x40" if mantissa <= 0x40 else "m above 0x40"))
                    if (exponent - 2 if mantissa <= 0x40 else exponent - 1) < 0:
                        seen.add((direction, "clamped"))
                    if exponent == 0xFE:
                        seen.add((direction, "exponent 0xFE"))
                    for element in block:
                        exponent = (element >> 7) & 0xFF
                        if exponent == 0:
                            seen.add((direction, "subnormal" if element & 0x7F else "zero", element >> 15))
                            continue
                        d = max(exponent - scale, -3)
                        seen.add((direction, d, element & 0x7F, element >> 15))
                        if fp4_code(element, scale) == 0 and element >> 15:
                            seen.add((direction, "negative to zero"))
                if all(x == 0 for x in block):
                    seen.add((direction, "all bits zero"))
    ties = [(-2, 0x00), (-1, 0x40), (0, 0x20), (0, 0x60), (1, 0x20), (1, 0x60), (2, 0x20)]
    wanted = [("inf or nan",), ("zero block",), ("m at most 0x40",), ("m above 0x40",), ("clamped",),
              ("exponent 0xFE",), ("all bits zero",), ("negative to zero",)]
    wanted += [(kind, sign) for kind in ("zero", "subnormal") for sign in (0, 1)]
    wanted += [(d, m, sign) for d, m in ties for sign in (0, 1)]
    wanted += [(d, m, sign) for d in range(-3, 2) for m in range(0x80) for sign in (0, 1)]
    wanted += [(2, m, sign) for m in range(0x41) for sign in (0, 1)]
    wanted = [(direction,) + case for direction in ("row", "column") for case in wanted]
    missing = [case for case in wanted if case not in seen]
    assert missing == []


def test_rule_set_coverage():
    seen = set()
    for _, tile in gen_vectors.build_rule_tiles():
        for direction, blocks in (("row", tile), ("column", [list(column) for column in zip(*tile)])):
            for block in blocks:
                scale = scale_byte(block, 1)
                amax = max(x & 0x7FFF if (x >> 7) & 0xFF else 0 for x in block)
                if scale == 0xFF:
                    seen.add((direction, "inf" if any(x & 0x7FFF == 0x7F80 for x in block) else "nan"))
                    continue
                if amax == 0:
                    seen.add((direction, "all zero" if all(x & 0x7FFF == 0 for x in block) else "subnormal"))
                    continue
                exponent, mantissa = amax >> 7, amax & 0x7F
                seen.add((direction, "peak", mantissa))
                if exponent in (1, 2, 0xFE):
                    seen.add((direction, "exponent", exponent))
                for element in block:
                    if (element >> 7) & 0xFF == 0:
                        continue
                    d = max(((element >> 7) & 0xFF) - scale, -3)
                    seen.add((direction, d, element & 0x7F, element >> 15))
                    if element & 0x7FFF == amax and fp4_code(element, scale) & 7 == 7:
                        seen.add((direction, "saturated"))
    wanted = [("inf",), ("nan",), ("all zero",), ("subnormal",), ("saturated",)]
    wanted += [("peak", m) for m in range(0x40, 0x80)]
    wanted += [("exponent", e) for e in (1, 2, 0xFE)]
    wanted += [(d, m, sign) for d in range(-3, 3) for m in range(0x80) for sign in (0, 1)]
    wanted = [(direction,) + case for direction in ("row", "column") for case in wanted]
    missing = [case for case in wanted if case not in seen]
    assert missing == []
