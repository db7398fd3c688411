import struct

BLOCK = 32
SLOTS = 32
BEATS = 17
ID_VALUE = 0x4D584303

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_SLOT_VALID = 0x010
ADDR_ERROR = 0x014
ADDR_TILE_COUNT = 0x018
ADDR_FILL_COUNT = 0x01C
ADDR_SPILL_COUNT = 0x020
ADDR_CONFIG = 0x024

ERROR_ROW_FRAMING = 1 << 0
ERROR_FILL_FRAMING = 1 << 1
ERROR_TILE_ABANDONED = 1 << 2
CONFIG_SCALE_RULE = 1 << 0

MASK32 = (1 << 32) - 1
WORD_MASK = (1 << 128) - 1
SCALE_WORD_MASK = (1 << 64) - 1


# bf16 helpers

def bf16_sign(x):
    return (x >> 15) & 1


def bf16_exponent(x):
    return (x >> 7) & 0xFF


def bf16_mantissa(x):
    return x & 0x7F


def bf16_magnitude(x):
    if bf16_exponent(x) == 0:
        return 0
    return x & 0x7FFF


def bf16_from_float(value):
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    if (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF):
        return ((bits >> 16) | 0x40) & 0xFFFF
    rounding = 0x7FFF + ((bits >> 16) & 1)
    return ((bits + rounding) >> 16) & 0xFFFF


def bf16_to_float(x):
    return struct.unpack("<f", struct.pack("<I", (x & 0xFFFF) << 16))[0]


# number formats

def scale_byte(block, rule=0):
    # rule 0 covers the largest magnitude with 6, rule 1 follows its exponent alone
    largest = max(bf16_magnitude(x) for x in block)
    exponent = largest >> 7
    mantissa = largest & 0x7F
    if exponent == 0xFF:
        return 0xFF
    if largest == 0:
        return 0x00
    if rule or mantissa <= 0x40:
        return max(exponent - 2, 0)
    return max(exponent - 1, 0)


def fp4_magnitude(element, scale):
    exponent = bf16_exponent(element)
    mantissa = bf16_mantissa(element)
    if exponent == 0:
        return 0
    d = exponent - scale
    if d <= -3:
        return 0
    if d == -2:
        return 0 if mantissa == 0 else 1
    if d == -1:
        return 1 if mantissa < 0x40 else 2
    if d in (0, 1):
        half = mantissa >> 6
        rest = mantissa & 0x3F
        up = rest > 0x20 or (rest == 0x20 and half == 1)
        steps = half + (1 if up else 0)
        return (2 if d == 0 else 4) + steps
    if d == 2:
        return 6 if mantissa <= 0x20 else 7
    return 7


def fp4_code(element, scale):
    if scale == 0xFF:
        return 0
    magnitude = fp4_magnitude(element, scale)
    if magnitude == 0:
        return 0
    return (bf16_sign(element) << 3) | magnitude


FP4_VALUES = (0.0, 0.5, 1.0, 1.5, 2.0, 3.0, 4.0, 6.0)


def fp4_value(code):
    value = FP4_VALUES[code & 7]
    return -value if code & 8 else value


def pack_codes(codes):
    word = 0
    for index, code in enumerate(codes):
        word |= (code & 0xF) << (4 * index)
    return word


def unpack_codes(word, count=BLOCK):
    return [(word >> (4 * index)) & 0xF for index in range(count)]


def quantize_block(block, rule=0):
    scale = scale_byte(block, rule)
    return pack_codes([fp4_code(x, scale) for x in block]), scale


# rows and tiles

def row_from_bits(data):
    return [(data >> (16 * c)) & 0xFFFF for c in range(BLOCK)]


def row_to_bits(row):
    data = 0
    for c, element in enumerate(row):
        data |= (element & 0xFFFF) << (16 * c)
    return data


def as_row(row):
    if isinstance(row, int):
        return row_from_bits(row)
    if len(row) != BLOCK:
        raise ValueError("a row has 32 elements")
    return list(row)


def quantize_row(row, rule=0):
    return quantize_block(as_row(row), rule)


def quantize_tile_forward(tile, rule=0):
    if len(tile) != BLOCK:
        raise ValueError("a tile has 32 rows")
    result = []
    for r, row in enumerate(tile):
        codes, scale = quantize_row(row, rule)
        result.append((codes, scale, r == BLOCK - 1))
    return result


def quantize_tile_backward(tile, rule=0):
    if len(tile) != BLOCK:
        raise ValueError("a tile has 32 rows")
    rows = [as_row(row) for row in tile]
    return [quantize_block([rows[r][c] for r in range(BLOCK)], rule) for c in range(BLOCK)]


# stash word layout

def word_index(g, q):
    return 8 * g + q


def columns_to_words(columns):
    words = [0] * 32
    for c, (codes, _) in enumerate(columns):
        q, j = divmod(c, 4)
        for g in range(4):
            field = (codes >> (32 * g)) & MASK32
            words[word_index(g, q)] |= field << (32 * j)
    scale_words = [0] * 4
    for c, (_, scale) in enumerate(columns):
        k, i = divmod(c, 8)
        scale_words[k] |= scale << (8 * i)
    return words, scale_words


def column_from_words(words, scale_words, c):
    q, j = divmod(c, 4)
    k, i = divmod(c, 8)
    codes = 0
    for g in range(4):
        field = (words[word_index(g, q)] >> (32 * j)) & MASK32
        codes |= field << (32 * g)
    return codes, (scale_words[k] >> (8 * i)) & 0xFF


def tile_to_words(tile, rule=0):
    return columns_to_words(quantize_tile_backward(tile, rule))


# tile transfer format

def beat_words(b):
    g, r = divmod(b, 4)
    q = 2 * r
    return word_index(g, q), word_index(g, q + 1)


def words_to_beats(words, scale_words):
    beats = []
    for b in range(16):
        low, high = beat_words(b)
        beats.append(words[low] | (words[high] << 128))
    last = 0
    for k in range(4):
        last |= scale_words[k] << (64 * k)
    beats.append(last)
    return beats


def beats_to_words(beats):
    if len(beats) != BEATS:
        raise ValueError("a tile is 17 beats")
    words = [0] * 32
    for b in range(16):
        low, high = beat_words(b)
        words[low] = beats[b] & WORD_MASK
        words[high] = (beats[b] >> 128) & WORD_MASK
    scale_words = [(beats[16] >> (64 * k)) & SCALE_WORD_MASK for k in range(4)]
    return words, scale_words


def tile_to_beats(tile, rule=0):
    return words_to_beats(*tile_to_words(tile, rule))


def may_blend(result, old, new, width, field):
    # each field may be old or new, and undefined contents allow any value
    if old is None or new is None:
        return True
    mask = (1 << field) - 1
    for shift in range(0, width, field):
        value = (result >> shift) & mask
        if value not in ((old >> shift) & mask, (new >> shift) & mask):
            return False
    return True


# stash

class Stash:
    def __init__(self):
        self.words = [[None] * 32 for _ in range(SLOTS)]
        self.scale_words = [[None] * 4 for _ in range(SLOTS)]
        self.undefined = [False] * SLOTS
        self.valid = 0
        self.tile_count = 0
        self.fill_count = 0
        self.spill_count = 0
        self.fill_error = False
        self.fill_state = "wait"
        self.fill_slot = None
        self.fill_next = 0
        self.fill_conflict = False

    def reset(self):
        # the words survive a core reset but are no longer marked valid
        self.valid = 0
        self.tile_count = 0
        self.fill_count = 0
        self.spill_count = 0
        self.fill_error = False
        self.fill_state = "wait"
        self.fill_slot = None
        self.fill_next = 0
        self.fill_conflict = False

    def is_valid(self, slot):
        return bool((self.valid >> slot) & 1)

    def clear_valid(self, mask):
        self.valid &= ~mask & MASK32

    def write_tile(self, slot, words, scale_words):
        self.words[slot] = list(words)
        self.scale_words[slot] = list(scale_words)
        if self.fill_state == "inside" and self.fill_slot == slot:
            self.undefined[slot] = True
            self.fill_conflict = True
        else:
            self.undefined[slot] = False
        self.valid |= 1 << slot
        self.tile_count = (self.tile_count + 1) & MASK32

    def write_tile_rows(self, slot, tile, rule=0):
        self.write_tile(slot, *tile_to_words(tile, rule))

    def mark_undefined(self, slot):
        self.undefined[slot] = True

    # fill framing

    def _start_fill(self, slot, data):
        self.fill_state = "inside"
        self.fill_slot = slot
        self.fill_conflict = False
        self.valid &= ~(1 << slot) & MASK32
        self._write_beat(0, data)
        self.fill_next = 1

    def _write_beat(self, b, data):
        slot = self.fill_slot
        if b < 16:
            low, high = beat_words(b)
            self.words[slot][low] = data & WORD_MASK
            self.words[slot][high] = (data >> 128) & WORD_MASK
        else:
            for k in range(4):
                self.scale_words[slot][k] = (data >> (64 * k)) & SCALE_WORD_MASK

    def _framing_error(self):
        self.fill_error = True
        self.fill_state = "wait"
        self.fill_slot = None
        self.fill_next = 0

    def fill_beat(self, data, first=False, last=False, slot=0):
        if first:
            if self.fill_state == "inside":
                self.fill_error = True
            # a beat that both starts and ends a fill writes nothing, so the slot keeps its contents and valid bit
            if last:
                self._framing_error()
                return "first_and_last"
            self._start_fill(slot, data)
            return "beat"

        if self.fill_state == "wait":
            return "discarded"
        if self.fill_state == "between":
            self._framing_error()
            return "error"

        b = self.fill_next
        if b < 16 and last:
            self._framing_error()
            return "error"
        if b == 16 and not last:
            self._framing_error()
            return "error"

        self._write_beat(b, data)
        if b < 16:
            self.fill_next = b + 1
            return "beat"

        slot = self.fill_slot
        self.undefined[slot] = self.fill_conflict
        self.valid |= 1 << slot
        self.fill_count = (self.fill_count + 1) & MASK32
        self.fill_state = "between"
        self.fill_slot = None
        self.fill_next = 0
        return "complete"

    def fill(self, slot, beats):
        outcomes = []
        for b, data in enumerate(beats):
            outcomes.append(self.fill_beat(data, first=(b == 0), last=(b == BEATS - 1), slot=slot))
        return outcomes

    # reads

    def spill(self, slot):
        words = self.words[slot]
        scale_words = self.scale_words[slot]
        beats = []
        for b in range(16):
            low, high = beat_words(b)
            if self.undefined[slot] or words[low] is None or words[high] is None:
                beats.append(None)
            else:
                beats.append(words[low] | (words[high] << 128))
        if self.undefined[slot] or None in scale_words:
            beats.append(None)
        else:
            beats.append(sum(word << (64 * k) for k, word in enumerate(scale_words)))
        self.spill_count = (self.spill_count + 1) & MASK32
        return beats

    def read_column(self, slot, c):
        words = self.words[slot]
        scale_words = self.scale_words[slot]
        q, j = divmod(c, 4)
        k, i = divmod(c, 8)
        group_words = [words[word_index(g, q)] for g in range(4)]
        if self.undefined[slot] or None in group_words:
            codes = None
        else:
            codes = 0
            for g, word in enumerate(group_words):
                codes |= ((word >> (32 * j)) & MASK32) << (32 * g)
        if self.undefined[slot] or scale_words[k] is None:
            scale = None
        else:
            scale = (scale_words[k] >> (8 * i)) & 0xFF
        return codes, scale


# vector unit link

class RowFraming:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = "wait"
        self.row = 0
        self.slot = None
        self.rule = 0
        self.rows = []
        self.error = False
        self.abandoned = False

    def take(self, data, first=False, slot=0, rule=0):
        # returns (forwarded, row index, completed tile or None, error set by this row); a tile keeps the rule of
        # its row 0 in self.rule
        error = False
        if first:
            if self.state == "inside":
                error = True
                self.abandoned = True
            self.state = "inside"
            self.slot = slot
            self.rule = rule
            self.rows = [as_row(data)]
            self.row = 1
            self.error |= error
            return True, 0, None, error

        if self.state == "wait":
            return False, None, None, False
        if self.state == "between":
            self.state = "wait"
            self.error = True
            return False, None, None, True

        index = self.row
        self.rows.append(as_row(data))
        self.row += 1
        if index < BLOCK - 1:
            return True, index, None, False
        tile = (self.slot, self.rows, self.rule)
        self.state = "between"
        self.rows = []
        self.slot = None
        self.row = 0
        return True, index, tile, False


# block

class Mxc:
    def __init__(self):
        self.stash = Stash()
        self.link = RowFraming()
        self.core_in_reset = False
        self.apb_in_reset = False
        self.config = 0
        self.forward = []

    def core_reset(self):
        self.stash.reset()
        self.link.reset()
        self.config = 0
        self.forward = []

    def hold_core_reset(self, asserted):
        if asserted:
            self.core_reset()
        self.core_in_reset = asserted

    def hold_apb_reset(self, asserted):
        # the core registers live in the core domain and keep their values
        self.apb_in_reset = asserted

    def _check_running(self):
        if self.core_in_reset:
            raise RuntimeError("no port takes a transfer during a core reset")

    def _check_apb_running(self):
        if self.apb_in_reset:
            raise RuntimeError("no apb transfer completes during an apb reset")

    # vector unit and forward output

    def vu_row(self, data, first=False, slot=0, error_clear=0):
        # error_clear is a write 1 to clear of ERROR in the core cycle in which this row sets its error bits, so it
        # is applied first and the row's bits win
        self._check_running()
        self._clear_error(error_clear)
        forwarded, index, tile, _ = self.link.take(data, first, slot, self.config & CONFIG_SCALE_RULE)
        output = None
        if forwarded:
            codes, scale = quantize_row(data, self.link.rule)
            output = (codes, scale, index == BLOCK - 1)
            self.forward.append(output)
        if tile is not None:
            self.stash.write_tile_rows(*tile)
        return output

    def vu_tile(self, tile, slot):
        return [self.vu_row(row, first=(r == 0), slot=slot) for r, row in enumerate(tile)]

    # stash ports

    def bwd_read(self, slot, c):
        self._check_running()
        return self.stash.read_column(slot, c)

    def spill(self, slot):
        self._check_running()
        return self.stash.spill(slot)

    def fill_beat(self, data, first=False, last=False, slot=0):
        self._check_running()
        return self.stash.fill_beat(data, first, last, slot)

    def fill(self, slot, beats):
        self._check_running()
        return self.stash.fill(slot, beats)

    # registers

    def error_bits(self):
        bits = 0
        if self.link.error:
            bits |= ERROR_ROW_FRAMING
        if self.stash.fill_error:
            bits |= ERROR_FILL_FRAMING
        if self.link.abandoned:
            bits |= ERROR_TILE_ABANDONED
        return bits

    def _clear_error(self, data):
        if data & ERROR_ROW_FRAMING:
            self.link.error = False
        if data & ERROR_FILL_FRAMING:
            self.stash.fill_error = False
        if data & ERROR_TILE_ABANDONED:
            self.link.abandoned = False

    def apb_read(self, address):
        # returns (read data, pslverr)
        self._check_apb_running()
        address = self._decode(address)
        if address == ADDR_ID:
            return ID_VALUE, False
        if address == ADDR_STATUS:
            return (0 if self.core_in_reset else 1), False
        if address not in CORE_REGISTERS:
            return 0, True
        if self.core_in_reset:
            return 0, True
        if address == ADDR_SLOT_VALID:
            return self.stash.valid, False
        if address == ADDR_ERROR:
            return self.error_bits(), False
        if address == ADDR_TILE_COUNT:
            return self.stash.tile_count, False
        if address == ADDR_FILL_COUNT:
            return self.stash.fill_count, False
        if address == ADDR_CONFIG:
            return self.config, False
        return self.stash.spill_count, False

    def apb_write(self, address, data):
        # returns pslverr
        self._check_apb_running()
        address = self._decode(address)
        data &= MASK32
        if address in (ADDR_ID, ADDR_STATUS):
            return False
        if address not in CORE_REGISTERS:
            return True
        if self.core_in_reset:
            return True
        if address == ADDR_SLOT_VALID:
            self.stash.clear_valid(data)
        elif address == ADDR_ERROR:
            self._clear_error(data)
        elif address == ADDR_CONFIG:
            self.config = data & CONFIG_SCALE_RULE
        return False

    @staticmethod
    def _decode(address):
        if not 0 <= address < (1 << 12):
            raise ValueError("apb_paddr is 12 bits")
        return address & 0xFFC


CORE_REGISTERS = (
    ADDR_SLOT_VALID,
    ADDR_ERROR,
    ADDR_TILE_COUNT,
    ADDR_FILL_COUNT,
    ADDR_SPILL_COUNT,
    ADDR_CONFIG,
)
