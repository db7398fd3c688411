--- a/model/mxc_model.py
+++ b/model/mxc_model.py
@@ -3,7 +3,7 @@
 BLOCK = 32
 SLOTS = 32
 BEATS = 17
-ID_VALUE = 0x4D584302
+ID_VALUE = 0x4D584303
 
 ADDR_ID = 0x000
 ADDR_STATUS = 0x004
@@ -16,6 +16,7 @@
 
 ERROR_ROW_FRAMING = 1 << 0
 ERROR_FILL_FRAMING = 1 << 1
+ERROR_TILE_ABANDONED = 1 << 2
 CONFIG_SCALE_RULE = 1 << 0
 
 MASK32 = (1 << 32) - 1
@@ -425,6 +426,7 @@
         self.rule = 0
         self.rows = []
         self.error = False
+        self.abandoned = False
 
     def take(self, data, first=False, slot=0, rule=0):
         # returns (forwarded, row index, completed tile or None, error set by this row); a tile keeps the rule of
@@ -433,6 +435,7 @@
         if first:
             if self.state == "inside":
                 error = True
+                self.abandoned = True
             self.state = "inside"
             self.slot = slot
             self.rule = rule
@@ -468,6 +471,7 @@
         self.stash = Stash()
         self.link = RowFraming()
         self.core_in_reset = False
+        self.apb_in_reset = False
         self.config = 0
         self.forward = []
 
@@ -482,14 +486,25 @@
             self.core_reset()
         self.core_in_reset = asserted
 
+    def hold_apb_reset(self, asserted):
+        # the core registers live in the core domain and keep their values
+        self.apb_in_reset = asserted
+
     def _check_running(self):
         if self.core_in_reset:
             raise RuntimeError("no port takes a transfer during a core reset")
 
+    def _check_apb_running(self):
+        if self.apb_in_reset:
+            raise RuntimeError("no apb transfer completes during an apb reset")
+
     # vector unit and forward output
 
-    def vu_row(self, data, first=False, slot=0):
+    def vu_row(self, data, first=False, slot=0, error_clear=0):
+        # error_clear is a write 1 to clear of ERROR in the core cycle in which this row sets its error bits, so it
+        # is applied first and the row's bits win
         self._check_running()
+        self._clear_error(error_clear)
         forwarded, index, tile, _ = self.link.take(data, first, slot, self.config & CONFIG_SCALE_RULE)
         output = None
         if forwarded:
@@ -529,10 +544,21 @@
             bits |= ERROR_ROW_FRAMING
         if self.stash.fill_error:
             bits |= ERROR_FILL_FRAMING
+        if self.link.abandoned:
+            bits |= ERROR_TILE_ABANDONED
         return bits
 
+    def _clear_error(self, data):
+        if data & ERROR_ROW_FRAMING:
+            self.link.error = False
+        if data & ERROR_FILL_FRAMING:
+            self.stash.fill_error = False
+        if data & ERROR_TILE_ABANDONED:
+            self.link.abandoned = False
+
     def apb_read(self, address):
         # returns (read data, pslverr)
+        self._check_apb_running()
         address = self._decode(address)
         if address == ADDR_ID:
             return ID_VALUE, False
@@ -556,6 +582,7 @@
 
     def apb_write(self, address, data):
         # returns pslverr
+        self._check_apb_running()
         address = self._decode(address)
         data &= MASK32
         if address in (ADDR_ID, ADDR_STATUS):
@@ -567,10 +594,7 @@
         if address == ADDR_SLOT_VALID:
             self.stash.clear_valid(data)
         elif address == ADDR_ERROR:
-            if data & ERROR_ROW_FRAMING:
-                self.link.error = False
-            if data & ERROR_FILL_FRAMING:
-                self.stash.fill_error = False
+            self._clear_error(data)
         elif address == ADDR_CONFIG:
             self.config = data & CONFIG_SCALE_RULE
         return False
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -19,6 +19,7 @@
     ADDR_TILE_COUNT,
     ERROR_FILL_FRAMING,
     ERROR_ROW_FRAMING,
+    ERROR_TILE_ABANDONED,
     ID_VALUE,
     Mxc,
     Stash,
@@ -471,7 +472,7 @@
     assert block.error_bits() == 0
     tile = numbered_tile(4)
     outputs = block.vu_tile(tile, slot=6)
-    assert block.error_bits() == ERROR_ROW_FRAMING
+    assert block.error_bits() == ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED
     assert len(block.forward) == 32 + 10 + 32
     assert not any(last for _, _, last in block.forward[32:42])
     assert outputs == quantize_tile_forward(tile)
@@ -480,13 +481,69 @@
     assert block.bwd_read(5, 0) == quantize_tile_backward(kept)[0]
 
 
+def start_partial_tile(block, rows, slot=0, seed=10):
+    partial = numbered_tile(seed)
+    for r in range(rows):
+        block.vu_row(partial[r], first=(r == 0), slot=slot)
+
+
+@pytest.mark.parametrize("rows", [1, 10, 31])
+def test_tile_abandoned_inside_tile(rows):
+    block = Mxc()
+    block.vu_tile(numbered_tile(11), slot=2)
+    start_partial_tile(block, rows, slot=3)
+    assert block.error_bits() == 0
+    tile = numbered_tile(12)
+    assert block.vu_row(tile[0], first=True, slot=4) == quantize_tile_forward(tile)[0]
+    assert block.apb_read(ADDR_ERROR) == (ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED, False)
+    for row in tile[1:]:
+        block.vu_row(row)
+    assert block.apb_read(ADDR_ERROR) == (ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED, False)
+    assert len(block.forward) == 32 + rows + 32
+    assert block.stash.tile_count == 2
+    assert not block.stash.is_valid(3)
+    assert block.stash.is_valid(4)
+
+
+def test_tile_abandoned_not_set_between_tiles():
+    block = Mxc()
+    block.vu_tile(numbered_tile(13), slot=0)
+    assert block.vu_row(numbered_tile(14)[0]) is None
+    assert block.apb_read(ADDR_ERROR) == (ERROR_ROW_FRAMING, False)
+    assert block.vu_row(numbered_tile(14)[1], first=True, slot=1) is not None
+    assert block.error_bits() == ERROR_ROW_FRAMING
+
+
+def test_tile_abandoned_not_set_while_waiting():
+    block = Mxc()
+    start_partial_tile(block, 7)
+    block.hold_core_reset(True)
+    block.hold_core_reset(False)
+    tile = numbered_tile(15)
+    assert block.vu_row(tile[1]) is None
+    assert block.error_bits() == 0
+    block.vu_tile(tile, slot=9)
+    assert block.apb_read(ADDR_ERROR) == (0, False)
+    assert block.stash.is_valid(9)
+
+
+def test_tile_abandoned_with_earlier_stray_row():
+    block = Mxc()
+    block.vu_tile(numbered_tile(16), slot=0)
+    block.vu_row(0)
+    assert block.error_bits() == ERROR_ROW_FRAMING
+    start_partial_tile(block, 4)
+    block.vu_row(0, first=True)
+    assert block.apb_read(ADDR_ERROR) == (ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED, False)
+
+
 # registers
 
 def test_register_map():
     block = Mxc()
-    assert ID_VALUE == 0x4D584302
-    assert block.apb_read(ADDR_ID) == (0x4D584302, False)
-    assert block.apb_read(ADDR_ID + 3) == (0x4D584302, False)
+    assert ID_VALUE == 0x4D584303
+    assert block.apb_read(ADDR_ID) == (0x4D584303, False)
+    assert block.apb_read(ADDR_ID + 3) == (0x4D584303, False)
     assert block.apb_read(ADDR_STATUS) == (1, False)
     assert block.apb_read(ADDR_CONFIG) == (0, False)
     for address in (0x008, 0x00C, 0x028, 0x100, 0xFFC):
@@ -518,6 +575,68 @@
     assert block.apb_read(ADDR_SPILL_COUNT) == (1, False)
 
 
+def error_bits_set(block):
+    block.vu_tile(numbered_tile(17), slot=0)
+    start_partial_tile(block, 5)
+    block.vu_row(0, first=True)
+    block.fill_beat(0, first=True)
+    block.fill_beat(0, first=True)
+    assert block.apb_read(ADDR_ERROR) == (0x7, False)
+
+
+@pytest.mark.parametrize("clear", [ERROR_ROW_FRAMING, ERROR_FILL_FRAMING, ERROR_TILE_ABANDONED,
+                                   ERROR_ROW_FRAMING | ERROR_FILL_FRAMING])
+def test_error_bits_clear_alone(clear):
+    block = Mxc()
+    error_bits_set(block)
+    assert block.apb_write(ADDR_ERROR, clear) is False
+    assert block.apb_read(ADDR_ERROR) == (0x7 & ~clear, False)
+    block.apb_write(ADDR_ERROR, 0xFFFFFFF8)
+    assert block.apb_read(ADDR_ERROR) == (0x7 & ~clear, False)
+    block.apb_write(ADDR_ERROR, 0x7)
+    assert block.apb_read(ADDR_ERROR) == (0, False)
+
+
+def test_tile_abandoned_sets_again_after_clear():
+    block = Mxc()
+    start_partial_tile(block, 3)
+    block.vu_row(0, first=True)
+    block.apb_write(ADDR_ERROR, ERROR_TILE_ABANDONED)
+    assert block.error_bits() == ERROR_ROW_FRAMING
+    block.vu_row(0)
+    block.vu_row(0, first=True)
+    assert block.error_bits() == ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED
+
+
+def test_error_set_wins_over_clear_in_the_same_cycle():
+    block = Mxc()
+    error_bits_set(block)
+    block.vu_row(0, first=True, error_clear=0x7)
+    assert block.error_bits() == ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED
+    for _ in range(31):
+        block.vu_row(0)
+    block.vu_row(0, error_clear=ERROR_ROW_FRAMING | ERROR_TILE_ABANDONED)
+    assert block.error_bits() == ERROR_ROW_FRAMING
+
+
+def test_tile_abandoned_resets():
+    block = Mxc()
+    error_bits_set(block)
+    block.hold_apb_reset(True)
+    with pytest.raises(RuntimeError):
+        block.apb_read(ADDR_ERROR)
+    with pytest.raises(RuntimeError):
+        block.apb_write(ADDR_ERROR, 0x7)
+    block.hold_apb_reset(False)
+    assert block.apb_read(ADDR_ERROR) == (0x7, False)
+    assert block.apb_read(ADDR_ID) == (0x4D584303, False)
+    block.hold_core_reset(True)
+    assert block.apb_read(ADDR_ERROR) == (0, True)
+    assert block.apb_read(ADDR_ID) == (0x4D584303, False)
+    block.hold_core_reset(False)
+    assert block.apb_read(ADDR_ERROR) == (0, False)
+
+
 def test_core_reset():
     block = Mxc()
     tile = numbered_tile(9)
@@ -526,7 +645,7 @@
     block.spill(3)
     block.hold_core_reset(True)
     assert block.apb_read(ADDR_STATUS) == (0, False)
-    assert block.apb_read(ADDR_ID) == (0x4D584302, False)
+    assert block.apb_read(ADDR_ID) == (0x4D584303, False)
     assert block.apb_read(ADDR_SLOT_VALID) == (0, True)
     assert block.apb_write(ADDR_SLOT_VALID, 1) is True
     with pytest.raises(RuntimeError):
