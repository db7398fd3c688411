diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index a36a308..2f74eff 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -241,6 +241,115 @@ def holes_tile(rng):
     return tile
 
 
+# tiles for the difference between the scale rules
+
+def peak_tile(rng, first_mantissa):
+    # row r peaks at mantissa first_mantissa + r, with more elements at the peak exponent that saturate under rule 1
+    tile = empty_tile()
+    for r in range(BLOCK):
+        top = 4 + (r * 53) % 250
+        peak = first_mantissa + r
+        row = []
+        for c in range(BLOCK - 1):
+            kind = c % 4
+            if kind == 0:
+                row.append(bf16(rng.bits(1), top, rng.between(0, peak)))
+            elif kind == 1:
+                row.append(bf16(rng.bits(1), top, rng.choice((0x00, 0x1F, 0x20, 0x21, 0x40, peak))))
+            else:
+                row.append(bf16(rng.bits(1), top - rng.between(1, 4), rng.bits(7)))
+        row.insert((7 * r) % BLOCK, bf16(rng.bits(1), top, peak))
+        tile[r] = row
+    return tile
+
+
+def rule_sweep_tile(negative_first):
+    # every (d, m) pair below the peak 1.9921875 x 2^3, so the scale is 128 under rule 1 and 129 under rule 0
+    scale = 128
+    pairs = [(d, m) for d in range(-3, 3) for m in range(0x80)]
+    signs = (1, 0) if negative_first else (0, 1)
+    elements = [bf16(signs[0], scale + d, m) for d, m in pairs]
+    elements += [bf16(signs[1], scale + d, m) for d, m in pairs]
+    tile = empty_tile()
+    position = 0
+    for r in range(BLOCK):
+        tile[r][0] = bf16(r & 1, 130, 0x7F)
+        for c in range(1, BLOCK):
+            tile[r][c] = elements[position % len(elements)]
+            position += 1
+    return tile
+
+
+def clamp_tile(rng):
+    # peaks at exponents 1 to 3, where rule 1 clamps the scale at 0 or lands on 1
+    tile = empty_tile()
+    for r in range(BLOCK):
+        top = (1, 1, 1, 2, 2, 2, 3, 3)[r % 8]
+        peak = (0x00, 0x40, 0x7F, 0x20, 0x41, 0x7F, 0x40, 0x41)[r % 8]
+        if r >= 24:
+            peak = rng.between(0x41, 0x7F)
+        for c in range(BLOCK):
+            exponent = rng.between(0, top)
+            mantissa = rng.bits(7)
+            if exponent == top:
+                mantissa = min(mantissa, peak)
+            tile[r][c] = bf16(rng.bits(1), exponent, mantissa)
+        tile[r][(5 * r + 2) % BLOCK] = bf16(rng.bits(1), top, peak)
+    return tile
+
+
+def rule_special_tile(rng):
+    # Inf and NaN beside large finite values, all-zero and all-subnormal rows, and the largest finite exponent
+    tile = empty_tile()
+    for r in range(BLOCK):
+        kind = r % 8
+        for c in range(BLOCK):
+            sign = rng.bits(1)
+            if kind == 0:
+                tile[r][c] = bf16(sign, 0, 0)
+            elif kind == 1:
+                tile[r][c] = bf16(sign, 0, rng.between(1, 0x7F))
+            elif kind == 2:
+                tile[r][c] = bf16(sign, rng.between(120, 130), rng.bits(7))
+            elif kind == 3:
+                tile[r][c] = bf16(sign, rng.between(0xF9, 0xFE), rng.bits(7))
+            else:
+                tile[r][c] = bf16(sign, rng.between(60, 70), rng.between(0x41, 0x7F))
+        if kind == 2:
+            tile[r][(3 * r) % BLOCK] = 0x7F80 | (rng.bits(1) << 15)
+        elif kind == 3:
+            tile[r][(3 * r) % BLOCK] = bf16(rng.bits(1), 0xFE, rng.between(0x41, 0x7F))
+        elif kind == 4:
+            tile[r][(3 * r) % BLOCK] = bf16(rng.bits(1), 0xFF, rng.between(1, 0x7F))
+        elif kind == 5:
+            tile[r][(3 * r) % BLOCK] = bf16(rng.bits(1), 0, rng.between(1, 0x7F))
+        elif kind == 6:
+            tile[r][(3 * r) % BLOCK] = bf16(rng.bits(1), 71, 0x40)
+    return tile
+
+
+def build_rule_tiles():
+    rng = Random(SEED ^ 0x0102)
+    tiles = []
+    for first in (0x40, 0x60):
+        tile = peak_tile(rng, first)
+        tiles.append((f"row peaks with mantissas 0x{first:02X} to 0x{first + 31:02X}", tile))
+        tiles.append(("transpose of the previous tile", transpose(tile)))
+    positive = rule_sweep_tile(False)
+    negative = rule_sweep_tile(True)
+    tiles.append(("every d and m below a peak mantissa of 0x7F, positive first", positive))
+    tiles.append(("every d and m below a peak mantissa of 0x7F, negative first", negative))
+    tiles.append(("transpose of the positive sweep", transpose(positive)))
+    tiles.append(("transpose of the negative sweep", transpose(negative)))
+    clamp = clamp_tile(rng)
+    tiles.append(("peaks at exponents 1 to 3", clamp))
+    tiles.append(("transpose of the previous tile", transpose(clamp)))
+    special = rule_special_tile(rng)
+    tiles.append(("inf, nan, zero, subnormal and largest finite rows", special))
+    tiles.append(("transpose of the previous tile", transpose(special)))
+    return tiles
+
+
 def build_tiles():
     rng = Random(SEED)
     tiles = []
@@ -294,32 +403,54 @@ def write_file(path, title, entries):
                 handle.write(line + "\n")
 
 
-def generate(output):
-    os.makedirs(output, exist_ok=True)
-    tiles = build_tiles()
-
-    inputs = []
+def results(tiles, rule, first=0):
     forward = []
     backward = []
     beats = []
-    for t, (name, tile) in enumerate(tiles):
+    for t, (name, tile) in enumerate(tiles, first):
         comment = f"tile {t}: {name}"
-        inputs.append((comment, [hex_word(row_to_bits(row), 512) for row in tile]))
-        rows = quantize_tile_forward(tile)
+        rows = quantize_tile_forward(tile, rule)
         forward.append((comment, [hex_word((scale << 128) | codes, 136) for codes, scale, _ in rows]))
-        columns = quantize_tile_backward(tile)
+        columns = quantize_tile_backward(tile, rule)
         backward.append((comment, [hex_word((scale << 128) | codes, 136) for codes, scale in columns]))
-        beats.append((comment, [hex_word(beat, 256) for beat in tile_to_beats(tile)]))
+        beats.append((comment, [hex_word(beat, 256) for beat in tile_to_beats(tile, rule)]))
+    return forward, backward, beats
+
+
+def write_results(output, rule, outputs):
+    forward, backward, beats = outputs
+    suffix = f" under scale rule {rule}"
+    write_file(os.path.join(output, f"rule{rule}_fwd.hex"), "{scale, codes} of each row" + suffix, forward)
+    write_file(os.path.join(output, f"rule{rule}_bwd.hex"), "{scale, codes} of each column" + suffix, backward)
+    write_file(os.path.join(output, f"rule{rule}_beats.hex"), "17 beats of 256 bits a tile" + suffix, beats)
 
-    write_file(os.path.join(output, "quant_tiles.hex"), "32 rows of 512 bits a tile", inputs)
+
+def tile_inputs(tiles):
+    return [(f"tile {t}: {name}", [hex_word(row_to_bits(row), 512) for row in tile])
+            for t, (name, tile) in enumerate(tiles)]
+
+
+def generate(output):
+    os.makedirs(output, exist_ok=True)
+    tiles = build_tiles()
+    rule_tiles = build_rule_tiles()
+
+    # release 1.1's set keeps its names and its rule 0 results
+    forward, backward, beats = results(tiles, 0)
+    write_file(os.path.join(output, "quant_tiles.hex"), "32 rows of 512 bits a tile", tile_inputs(tiles))
     write_file(os.path.join(output, "quant_fwd.hex"), "{scale, codes} of each row", forward)
     write_file(os.path.join(output, "quant_bwd.hex"), "{scale, codes} of each column", backward)
     write_file(os.path.join(output, "quant_beats.hex"), "17 beats of 256 bits a tile", beats)
-    return len(tiles)
+
+    # rule 0 of the new tiles, and rule 1 of both sets, release 1.1's tiles first
+    write_file(os.path.join(output, "rule_tiles.hex"), "32 rows of 512 bits a tile", tile_inputs(rule_tiles))
+    write_results(output, 0, results(rule_tiles, 0))
+    write_results(output, 1, results(tiles + rule_tiles, 1))
+    return len(tiles) + len(rule_tiles)
 
 
 def main():
-    parser = argparse.ArgumentParser(description="Write the quantizer and stash vectors for the testbench.")
+    parser = argparse.ArgumentParser(description="Write the quantizer and stash vectors for the testbench, under both scale rules.")
     parser.add_argument("--output", default=DEFAULT_OUTPUT, help="folder for the .hex files")
     arguments = parser.parse_args()
     count = generate(arguments.output)
diff --git a/model/mxc_model.py b/model/mxc_model.py
index e8965be..3a14e6b 100644
--- a/model/mxc_model.py
+++ b/model/mxc_model.py
@@ -3,7 +3,7 @@ import struct
 BLOCK = 32
 SLOTS = 32
 BEATS = 17
-ID_VALUE = 0x4D584301
+ID_VALUE = 0x4D584302
 
 ADDR_ID = 0x000
 ADDR_STATUS = 0x004
@@ -12,9 +12,11 @@ ADDR_ERROR = 0x014
 ADDR_TILE_COUNT = 0x018
 ADDR_FILL_COUNT = 0x01C
 ADDR_SPILL_COUNT = 0x020
+ADDR_CONFIG = 0x024
 
 ERROR_ROW_FRAMING = 1 << 0
 ERROR_FILL_FRAMING = 1 << 1
+CONFIG_SCALE_RULE = 1 << 0
 
 MASK32 = (1 << 32) - 1
 WORD_MASK = (1 << 128) - 1
@@ -55,7 +57,8 @@ def bf16_to_float(x):
 
 # number formats
 
-def scale_byte(block):
+def scale_byte(block, rule=0):
+    # rule 0 covers the largest magnitude with 6, rule 1 follows its exponent alone
     largest = max(bf16_magnitude(x) for x in block)
     exponent = largest >> 7
     mantissa = largest & 0x7F
@@ -63,7 +66,7 @@ def scale_byte(block):
         return 0xFF
     if largest == 0:
         return 0x00
-    if mantissa <= 0x40:
+    if rule or mantissa <= 0x40:
         return max(exponent - 2, 0)
     return max(exponent - 1, 0)
 
@@ -119,8 +122,8 @@ def unpack_codes(word, count=BLOCK):
     return [(word >> (4 * index)) & 0xF for index in range(count)]
 
 
-def quantize_block(block):
-    scale = scale_byte(block)
+def quantize_block(block, rule=0):
+    scale = scale_byte(block, rule)
     return pack_codes([fp4_code(x, scale) for x in block]), scale
 
 
@@ -145,25 +148,25 @@ def as_row(row):
     return list(row)
 
 
-def quantize_row(row):
-    return quantize_block(as_row(row))
+def quantize_row(row, rule=0):
+    return quantize_block(as_row(row), rule)
 
 
-def quantize_tile_forward(tile):
+def quantize_tile_forward(tile, rule=0):
     if len(tile) != BLOCK:
         raise ValueError("a tile has 32 rows")
     result = []
     for r, row in enumerate(tile):
-        codes, scale = quantize_row(row)
+        codes, scale = quantize_row(row, rule)
         result.append((codes, scale, r == BLOCK - 1))
     return result
 
 
-def quantize_tile_backward(tile):
+def quantize_tile_backward(tile, rule=0):
     if len(tile) != BLOCK:
         raise ValueError("a tile has 32 rows")
     rows = [as_row(row) for row in tile]
-    return [quantize_block([rows[r][c] for r in range(BLOCK)]) for c in range(BLOCK)]
+    return [quantize_block([rows[r][c] for r in range(BLOCK)], rule) for c in range(BLOCK)]
 
 
 # stash word layout
@@ -196,8 +199,8 @@ def column_from_words(words, scale_words, c):
     return codes, (scale_words[k] >> (8 * i)) & 0xFF
 
 
-def tile_to_words(tile):
-    return columns_to_words(quantize_tile_backward(tile))
+def tile_to_words(tile, rule=0):
+    return columns_to_words(quantize_tile_backward(tile, rule))
 
 
 # tile transfer format
@@ -232,8 +235,8 @@ def beats_to_words(beats):
     return words, scale_words
 
 
-def tile_to_beats(tile):
-    return words_to_beats(*tile_to_words(tile))
+def tile_to_beats(tile, rule=0):
+    return words_to_beats(*tile_to_words(tile, rule))
 
 
 def may_blend(result, old, new, width, field):
@@ -294,8 +297,8 @@ class Stash:
         self.valid |= 1 << slot
         self.tile_count = (self.tile_count + 1) & MASK32
 
-    def write_tile_rows(self, slot, tile):
-        self.write_tile(slot, *tile_to_words(tile))
+    def write_tile_rows(self, slot, tile, rule=0):
+        self.write_tile(slot, *tile_to_words(tile, rule))
 
     def mark_undefined(self, slot):
         self.undefined[slot] = True
@@ -419,17 +422,20 @@ class RowFraming:
         self.state = "wait"
         self.row = 0
         self.slot = None
+        self.rule = 0
         self.rows = []
         self.error = False
 
-    def take(self, data, first=False, slot=0):
-        # returns (forwarded, row index, completed tile or None, error set by this row)
+    def take(self, data, first=False, slot=0, rule=0):
+        # returns (forwarded, row index, completed tile or None, error set by this row); a tile keeps the rule of
+        # its row 0 in self.rule
         error = False
         if first:
             if self.state == "inside":
                 error = True
             self.state = "inside"
             self.slot = slot
+            self.rule = rule
             self.rows = [as_row(data)]
             self.row = 1
             self.error |= error
@@ -447,7 +453,7 @@ class RowFraming:
         self.row += 1
         if index < BLOCK - 1:
             return True, index, None, False
-        tile = (self.slot, self.rows)
+        tile = (self.slot, self.rows, self.rule)
         self.state = "between"
         self.rows = []
         self.slot = None
@@ -462,11 +468,13 @@ class Mxc:
         self.stash = Stash()
         self.link = RowFraming()
         self.core_in_reset = False
+        self.config = 0
         self.forward = []
 
     def core_reset(self):
         self.stash.reset()
         self.link.reset()
+        self.config = 0
         self.forward = []
 
     def hold_core_reset(self, asserted):
@@ -482,10 +490,10 @@ class Mxc:
 
     def vu_row(self, data, first=False, slot=0):
         self._check_running()
-        forwarded, index, tile, _ = self.link.take(data, first, slot)
+        forwarded, index, tile, _ = self.link.take(data, first, slot, self.config & CONFIG_SCALE_RULE)
         output = None
         if forwarded:
-            codes, scale = quantize_row(data)
+            codes, scale = quantize_row(data, self.link.rule)
             output = (codes, scale, index == BLOCK - 1)
             self.forward.append(output)
         if tile is not None:
@@ -542,6 +550,8 @@ class Mxc:
             return self.stash.tile_count, False
         if address == ADDR_FILL_COUNT:
             return self.stash.fill_count, False
+        if address == ADDR_CONFIG:
+            return self.config, False
         return self.stash.spill_count, False
 
     def apb_write(self, address, data):
@@ -561,6 +571,8 @@ class Mxc:
                 self.link.error = False
             if data & ERROR_FILL_FRAMING:
                 self.stash.fill_error = False
+        elif address == ADDR_CONFIG:
+            self.config = data & CONFIG_SCALE_RULE
         return False
 
     @staticmethod
@@ -576,4 +588,5 @@ CORE_REGISTERS = (
     ADDR_TILE_COUNT,
     ADDR_FILL_COUNT,
     ADDR_SPILL_COUNT,
+    ADDR_CONFIG,
 )
diff --git a/tests/test_model.py b/tests/test_model.py
index e256857..e3a5ba0 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -9,6 +9,7 @@ sys.path.insert(0, os.path.join(REPOSITORY, "model"))
 
 import gen_vectors
 from mxc_model import (
+    ADDR_CONFIG,
     ADDR_ERROR,
     ADDR_FILL_COUNT,
     ADDR_ID,
@@ -18,6 +19,7 @@ from mxc_model import (
     ADDR_TILE_COUNT,
     ERROR_FILL_FRAMING,
     ERROR_ROW_FRAMING,
+    ID_VALUE,
     Mxc,
     Stash,
     bf16_from_float,
@@ -39,7 +41,9 @@ from mxc_model import (
 )
 
 CASES = os.path.join(REPOSITORY, "tests", "cases")
-VECTOR_FILES = ("quant_tiles.hex", "quant_fwd.hex", "quant_bwd.hex", "quant_beats.hex")
+VECTOR_FILES = ("quant_tiles.hex", "quant_fwd.hex", "quant_bwd.hex", "quant_beats.hex", "rule_tiles.hex",
+                "rule0_fwd.hex", "rule0_bwd.hex", "rule0_beats.hex", "rule1_fwd.hex", "rule1_bwd.hex",
+                "rule1_beats.hex")
 ONE = 0x3F80
 
 
@@ -90,6 +94,52 @@ def numbered_tile(seed):
 ])
 def test_scale_table(block, expected):
     assert scale_byte(block) == expected
+    assert scale_byte(block, 0) == expected
+
+
+@pytest.mark.parametrize("block, expected", [
+    (block_of(0x7F80, ONE), 0xFF),
+    (block_of(0xFFC1, 0x7F7F), 0xFF),
+    (block_of(), 0x00),
+    (block_of(0x8000, 0x007F, 0x807F, 0x0001), 0x00),
+    (block_of(ONE), 0x7D),
+    (block_of(0x3FC0), 0x7D),
+    (block_of(0xBFC1), 0x7D),
+    (block_of(0x3FFF, 0x3FC0), 0x7D),
+    (block_of(0x7F40), 0xFC),
+    (block_of(0x7F41), 0xFC),
+    (block_of(0xFF7F), 0xFC),
+    (block_of(bf16(0, 1, 0x7F)), 0x00),
+    (block_of(bf16(0, 2, 0x41)), 0x00),
+    (block_of(bf16(0, 2, 0x7F)), 0x00),
+    (block_of(bf16(0, 3, 0x00)), 0x01),
+    (block_of(bf16(0, 3, 0x7F)), 0x01),
+])
+def test_scale_table_rule_1(block, expected):
+    assert scale_byte(block, 1) == expected
+
+
+def test_rule_1_follows_the_exponent_alone():
+    for element in range(0x0080, 0x7F80):
+        amax = exact_value(element)
+        floor_log2 = max(n for n in range(-130, 130) if Fraction(2) ** n <= amax)
+        assert scale_byte(block_of(element), 1) == max(floor_log2 - 2 + 127, 0), hex(element)
+
+
+def test_rule_1_saturates_the_largest_elements():
+    for exponent in (3, 100, 0xFE):
+        for mantissa in range(0x80):
+            peak = bf16(0, exponent, mantissa)
+            codes, scale = quantize_row(block_of(peak, peak | 0x8000), 1)
+            assert scale == exponent - 2
+            expected = 7 if mantissa > 0x20 else 6
+            assert unpack_codes(codes)[:2] == [expected, 0x8 | expected], (exponent, hex(mantissa))
+            if mantissa <= 0x40:
+                assert quantize_row(block_of(peak), 0) == quantize_row(block_of(peak), 1)
+            else:
+                assert quantize_row(block_of(peak), 0)[1] == exponent - 1
+    codes, scale = quantize_row(block_of(bf16(0, 1, 0x7F), bf16(1, 1, 0x20)), 1)
+    assert scale == 0 and unpack_codes(codes)[:2] == [6, 0xC]
 
 
 def exact_value(element):
@@ -434,10 +484,12 @@ def test_row_framing_first_inside_tile():
 
 def test_register_map():
     block = Mxc()
-    assert block.apb_read(ADDR_ID) == (0x4D584301, False)
-    assert block.apb_read(ADDR_ID + 3) == (0x4D584301, False)
+    assert ID_VALUE == 0x4D584302
+    assert block.apb_read(ADDR_ID) == (0x4D584302, False)
+    assert block.apb_read(ADDR_ID + 3) == (0x4D584302, False)
     assert block.apb_read(ADDR_STATUS) == (1, False)
-    for address in (0x008, 0x00C, 0x024, 0x100, 0xFFC):
+    assert block.apb_read(ADDR_CONFIG) == (0, False)
+    for address in (0x008, 0x00C, 0x028, 0x100, 0xFFC):
         assert block.apb_read(address) == (0, True)
         assert block.apb_write(address, 0xFFFFFFFF) is True
     for address in (ADDR_ID, ADDR_STATUS, ADDR_TILE_COUNT, ADDR_FILL_COUNT, ADDR_SPILL_COUNT):
@@ -474,7 +526,7 @@ def test_core_reset():
     block.spill(3)
     block.hold_core_reset(True)
     assert block.apb_read(ADDR_STATUS) == (0, False)
-    assert block.apb_read(ADDR_ID) == (0x4D584301, False)
+    assert block.apb_read(ADDR_ID) == (0x4D584302, False)
     assert block.apb_read(ADDR_SLOT_VALID) == (0, True)
     assert block.apb_write(ADDR_SLOT_VALID, 1) is True
     with pytest.raises(RuntimeError):
@@ -487,6 +539,59 @@ def test_core_reset():
     assert block.error_bits() == 0
 
 
+def test_config_register():
+    block = Mxc()
+    assert block.apb_write(ADDR_CONFIG, 0xFFFFFFFF) is False
+    assert block.apb_read(ADDR_CONFIG) == (1, False)
+    assert block.apb_read(ADDR_CONFIG + 2) == (1, False)
+    assert block.apb_write(ADDR_CONFIG + 1, 0xFFFFFFFE) is False
+    assert block.apb_read(ADDR_CONFIG) == (0, False)
+    block.apb_write(ADDR_CONFIG, 1)
+    block.hold_core_reset(True)
+    assert block.apb_read(ADDR_CONFIG) == (0, True)
+    assert block.apb_write(ADDR_CONFIG, 1) is True
+    block.hold_core_reset(False)
+    assert block.apb_read(ADDR_CONFIG) == (0, False)
+
+
+def test_rule_of_a_tile_is_taken_with_row_0():
+    tile = gen_vectors.build_rule_tiles()[0][1]
+    block = Mxc()
+    block.apb_write(ADDR_CONFIG, 1)
+    block.vu_row(tile[0], first=True, slot=7)
+    block.apb_write(ADDR_CONFIG, 0)
+    for row in tile[1:]:
+        block.vu_row(row)
+    assert block.forward == quantize_tile_forward(tile, 1)
+    assert quantize_tile_forward(tile, 1) != quantize_tile_forward(tile, 0)
+    assert [block.bwd_read(7, c) for c in range(32)] == quantize_tile_backward(tile, 1)
+    assert block.spill(7) == tile_to_beats(tile, 1)
+    block.vu_tile(tile, slot=8)
+    assert [block.bwd_read(8, c) for c in range(32)] == quantize_tile_backward(tile, 0)
+
+
+def test_abandoned_tile_rows_keep_their_rule():
+    tile = gen_vectors.build_rule_tiles()[0][1]
+    block = Mxc()
+    block.apb_write(ADDR_CONFIG, 1)
+    for r in range(5):
+        block.vu_row(tile[r], first=(r == 0), slot=3)
+    block.apb_write(ADDR_CONFIG, 0)
+    block.vu_tile(tile, slot=4)
+    assert block.forward[:5] == [(codes, scale, False) for codes, scale, _ in quantize_tile_forward(tile, 1)[:5]]
+    assert block.forward[5:] == quantize_tile_forward(tile, 0)
+    assert not block.stash.is_valid(3)
+
+
+def test_fill_and_spill_ignore_the_rule():
+    tile = gen_vectors.build_rule_tiles()[2][1]
+    block = Mxc()
+    block.fill(9, tile_to_beats(tile, 1))
+    block.apb_write(ADDR_CONFIG, 0)
+    assert block.spill(9) == tile_to_beats(tile, 1)
+    assert [block.bwd_read(9, c) for c in range(32)] == quantize_tile_backward(tile, 1)
+
+
 def test_bf16_from_float():
     assert bf16_from_float(1.0) == ONE
     assert bf16_from_float(-6.0) == 0xC0C0
@@ -518,24 +623,27 @@ def test_vectors_match_fresh_generation(tmp_path):
             assert committed.read() == fresh.read(), name
 
 
-def test_vector_files_against_exact_rounding():
-    tiles = read_hex(os.path.join(CASES, "quant_tiles.hex"))
-    forward = read_hex(os.path.join(CASES, "quant_fwd.hex"))
-    backward = read_hex(os.path.join(CASES, "quant_bwd.hex"))
-    beats = read_hex(os.path.join(CASES, "quant_beats.hex"))
+@pytest.mark.parametrize("inputs, results, rule", [
+    (("quant_tiles.hex",), ("quant_fwd.hex", "quant_bwd.hex", "quant_beats.hex"), 0),
+    (("rule_tiles.hex",), ("rule0_fwd.hex", "rule0_bwd.hex", "rule0_beats.hex"), 0),
+    (("quant_tiles.hex", "rule_tiles.hex"), ("rule1_fwd.hex", "rule1_bwd.hex", "rule1_beats.hex"), 1),
+])
+def test_vector_files_against_exact_rounding(inputs, results, rule):
+    tiles = [line for name in inputs for line in read_hex(os.path.join(CASES, name))]
+    forward, backward, beats = (read_hex(os.path.join(CASES, name)) for name in results)
     count = len(tiles) // 32
-    assert count >= 24
+    assert count >= 12
     assert len(tiles) == 32 * count and len(forward) == 32 * count
     assert len(backward) == 32 * count and len(beats) == 17 * count
     for t in range(count):
         rows = [[(tiles[32 * t + r] >> (16 * c)) & 0xFFFF for c in range(32)] for r in range(32)]
         for r in range(32):
-            assert forward[32 * t + r] >> 128 == reference_scale(rows[r])
-            assert forward[32 * t + r] & ((1 << 128) - 1) == reference_codes(rows[r])
+            assert forward[32 * t + r] >> 128 == reference_scale(rows[r], rule)
+            assert forward[32 * t + r] & ((1 << 128) - 1) == reference_codes(rows[r], rule)
         for c in range(32):
             column = [rows[r][c] for r in range(32)]
-            assert backward[32 * t + c] >> 128 == reference_scale(column)
-            assert backward[32 * t + c] & ((1 << 128) - 1) == reference_codes(column)
+            assert backward[32 * t + c] >> 128 == reference_scale(column, rule)
+            assert backward[32 * t + c] & ((1 << 128) - 1) == reference_codes(column, rule)
         scales = 0
         for c in range(32):
             scales |= (backward[32 * t + c] >> 128) << (8 * c)
@@ -549,7 +657,7 @@ def test_vector_files_against_exact_rounding():
                     assert field == (column >> (32 * g)) & 0xFFFFFFFF
 
 
-def reference_scale(block):
+def reference_scale(block, rule=0):
     exponents = [(x >> 7) & 0xFF for x in block]
     if 0xFF in exponents:
         return 0xFF
@@ -558,11 +666,14 @@ def reference_scale(block):
         return 0
     amax = max(values)
     low = max(max(exponents) - 3, 0)
+    if rule:
+        # the largest scale with amax at least 4 x 2^(S-127), that is 2^(floor(log2(amax)) - 2)
+        return max([s for s in range(low, 256) if 4 * Fraction(2) ** (s - 127) <= amax], default=0)
     return next(s for s in range(low, 256) if amax <= 6 * Fraction(2) ** (s - 127))
 
 
-def reference_codes(block):
-    scale = reference_scale(block)
+def reference_codes(block, rule=0):
+    scale = reference_scale(block, rule)
     codes = 0
     for index, element in enumerate(block):
         magnitude = 0 if scale == 0xFF else reference_magnitude(element & 0x7FFF, scale)
@@ -610,3 +721,36 @@ def test_vector_set_coverage():
     wanted = [(direction,) + case for direction in ("row", "column") for case in wanted]
     missing = [case for case in wanted if case not in seen]
     assert missing == []
+
+
+def test_rule_set_coverage():
+    seen = set()
+    for _, tile in gen_vectors.build_rule_tiles():
+        for direction, blocks in (("row", tile), ("column", [list(column) for column in zip(*tile)])):
+            for block in blocks:
+                scale = scale_byte(block, 1)
+                amax = max(x & 0x7FFF if (x >> 7) & 0xFF else 0 for x in block)
+                if scale == 0xFF:
+                    seen.add((direction, "inf" if any(x & 0x7FFF == 0x7F80 for x in block) else "nan"))
+                    continue
+                if amax == 0:
+                    seen.add((direction, "all zero" if all(x & 0x7FFF == 0 for x in block) else "subnormal"))
+                    continue
+                exponent, mantissa = amax >> 7, amax & 0x7F
+                seen.add((direction, "peak", mantissa))
+                if exponent in (1, 2, 0xFE):
+                    seen.add((direction, "exponent", exponent))
+                for element in block:
+                    if (element >> 7) & 0xFF == 0:
+                        continue
+                    d = max(((element >> 7) & 0xFF) - scale, -3)
+                    seen.add((direction, d, element & 0x7F, element >> 15))
+                    if element & 0x7FFF == amax and fp4_code(element, scale) & 7 == 7:
+                        seen.add((direction, "saturated"))
+    wanted = [("inf",), ("nan",), ("all zero",), ("subnormal",), ("saturated",)]
+    wanted += [("peak", m) for m in range(0x40, 0x80)]
+    wanted += [("exponent", e) for e in (1, 2, 0xFE)]
+    wanted += [(d, m, sign) for d in range(-3, 3) for m in range(0x80) for sign in (0, 1)]
+    wanted = [(direction,) + case for direction in ("row", "column") for case in wanted]
+    missing = [case for case in wanted if case not in seen]
+    assert missing == []
