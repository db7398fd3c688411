--- a/tb/mxc_tb_pkg.sv
+++ b/tb/mxc_tb_pkg.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] ADDR_FILL_COUNT = 12'h01C;
   localparam logic [11:0] ADDR_SPILL_COUNT = 12'h020;
   localparam logic [11:0] ADDR_CONFIG = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h4D58_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4D58_4303;
 
   typedef logic [511:0] row_t;
   typedef logic [135:0] block_t;
--- a/tb/mxc_tb.sv
+++ b/tb/mxc_tb.sv
@@ -406,7 +406,7 @@
   // registers of the core, followed as windows of events
 
   bit_track valid_bit[SLOTS];
-  bit_track error_bit[2];
+  bit_track error_bit[3];
   count_track tile_count;
   count_track fill_count;
   count_track spill_count;
@@ -416,7 +416,7 @@
       valid_bit[s] = new;
       valid_bit[s].clear_to(0, 1'b0);
     end
-    for (int b = 0; b < 2; b++) begin
+    for (int b = 0; b < 3; b++) begin
       error_bit[b] = new;
       error_bit[b].clear_to(0, 1'b0);
     end
@@ -459,10 +459,33 @@
   int tiles_done = 0;
   int rows_forwarded = 0;
   int row_errors_seen = 0;
+  int tiles_abandoned = 0;
+  bit abandoned_now = 0;
+  bit trace_framing = 0;
+  longint last_error_event = -100;
+
+  // An abandoned tile sets ROW_FRAMING and TILE_ABANDONED at one edge, so a read sees both bits or neither. That
+  // holds from a core reset or a clear of both bits on, until a row sets ROW_FRAMING alone or a clear names one of
+  // the two alone. Reads that start at error_tie_from or later are held to it.
+  longint error_tie_from = 0;
+  longint error_single_until = -1;
+
+  function automatic void error_tie_break(longint last);
+    if (last > error_single_until) error_single_until = last;
+    error_tie_from = NEVER;
+  endfunction
 
-  function automatic void row_error(longint t);
+  function automatic void row_error(longint t, bit abandoned);
     error_bit[0].add(t, t + 16, 1'b1);
+    if (abandoned) begin
+      error_bit[2].add(t, t + 16, 1'b1);
+      tiles_abandoned++;
+      abandoned_now = 1;
+    end else begin
+      error_tie_break(t + 16);
+    end
     row_errors_seen++;
+    last_error_event = t;
   endfunction
 
   function automatic void start_tile_op(longint t, int s);
@@ -479,13 +502,14 @@
   function automatic void take_row(longint t, row_t data, bit first, int slot);
     block_t q;
     block_t q1;
+    if (trace_framing) $display("FRAMING row %0d %0d", t, first);
     if (row_state == WAITING && !first) return;
     if (row_state == BETWEEN && !first) begin
-      row_error(t);
+      row_error(t, 0);
       row_state = WAITING;
       return;
     end
-    if (row_state == INSIDE && first) row_error(t);
+    if (row_state == INSIDE && first) row_error(t, 1);
     if (first) begin
       row_next = 0;
       tile_slot = slot;
@@ -519,6 +543,7 @@
   function automatic void fill_error(longint t);
     error_bit[1].add(t, t + 16, 1'b1);
     fill_errors_seen++;
+    last_error_event = t;
   endfunction
 
   function automatic void abandon_fill(longint t);
@@ -537,6 +562,7 @@
   int last_fill_op[SLOTS];
 
   function automatic void take_beat(longint t, logic [255:0] data, bit first, bit last, int slot);
+    if (trace_framing) $display("FRAMING beat %0d %0d %0d", t, first, last);
     if (first && last) begin
       if (fill_state == INSIDE) abandon_fill(t);
       fill_error(t);
@@ -681,7 +707,10 @@
     fill_state = WAITING;
     stash.reset(t);
     for (int s = 0; s < count32; s++) valid_bit[s].clear_to(t, 1'b0);
-    for (int b = 0; b < 2; b++) error_bit[b].clear_to(t, 1'b0);
+    for (int b = 0; b < 3; b++) error_bit[b].clear_to(t, 1'b0);
+    error_tie_from = t;
+    error_single_until = -1;
+    if (trace_framing) $display("FRAMING reset %0d", t);
     tile_count.clear();
     fill_count.clear();
     spill_count.clear();
@@ -723,10 +752,16 @@
   beat_item_t fill_queue[$];
   int fill_gap = 0;
 
+  // the vector unit offers no new row once vu_stop_rows rows are taken, until the edge vu_go_cyc, after which the
+  // next row is taken at the following edge
+  longint vu_stop_rows = NEVER;
+  longint vu_go_cyc = NEVER;
+
   // automatic traffic, for the long runs
   bit auto_tiles = 0;
   int auto_tile_limit = 0;
   int auto_tile_style = 0;
+  int abandon_percent = 0;
   int tiles_queued = 0;
   int tile_slot_low = 0;
   int tile_slot_high = 15;
@@ -746,17 +781,24 @@
   longint spill_interval = 0;
   longint next_spill_cyc = 0;
 
-  // tiles and fills are made in the core step, so that their code exists once
+  // tiles and fills are made in the core step, so that their code exists once; a tile of fewer than 32 rows is
+  // abandoned by the row with vu_first that follows it
   typedef struct {
     int style;
     int slot;
+    int rows;
   } tile_request_t;
 
   tile_request_t tile_requests[$];
   int fill_requests[$];
 
   function automatic void queue_tile_now(int style, int s);
-    tile_requests.push_back('{style: style, slot: s});
+    tile_requests.push_back('{style: style, slot: s, rows: 32});
+    tiles_queued++;
+  endfunction
+
+  function automatic void queue_partial_tile(int style, int s, int rows);
+    tile_requests.push_back('{style: style, slot: s, rows: rows});
     tiles_queued++;
   endfunction
 
@@ -767,7 +809,7 @@
       tile_request_t request;
       request = tile_requests.pop_front();
       source::tile(request.style, rows);
-      for (int r = 0; r < count32; r++) vu_queue.push_back('{data: rows[r], first: r == 0, slot: 5'(request.slot)});
+      for (int r = 0; r < request.rows; r++) vu_queue.push_back('{data: rows[r], first: r == 0, slot: 5'(request.slot)});
     end
     while (fill_requests.size() > 0) begin
       source::words(words);
@@ -809,7 +851,8 @@
   function automatic void auto_traffic();
     int s;
     if (auto_tiles && vu_queue.size() < 40 && (auto_tile_limit == 0 || tiles_queued < auto_tile_limit)) begin
-      queue_tile_now(auto_tile_style, next_tile_slot);
+      if (abandon_percent != 0 && chance(abandon_percent)) queue_partial_tile(auto_tile_style, next_tile_slot, rnd_range(1, 31));
+      else queue_tile_now(auto_tile_style, next_tile_slot);
       next_tile_slot = (next_tile_slot >= tile_slot_high) ? tile_slot_low : next_tile_slot + 1;
     end
     if (auto_reads != 0 && read_queue.size() < 2) begin
@@ -903,6 +946,9 @@
   longint dma_active_until = 0;
   longint rows_taken = 0;
   longint beats_taken = 0;
+  // abandons with the forward output held, and with no DMA transfer or offer in the 100 cycles before
+  int abandoned_stalled = 0;
+  int abandoned_dma_idle = 0;
   bit vu_pause = 0;
   bit fill_pause = 0;
 
@@ -977,7 +1023,10 @@
       // vector unit rows
       if (t_vu) begin
         rows_taken++;
+        abandoned_now = 0;
         take_row(cyc, vu_data, vu_first, vu_slot);
+        if (abandoned_now && fwd_valid && !fwd_ready) abandoned_stalled++;
+        if (abandoned_now && cyc > dma_active_until + 76) abandoned_dma_idle++;
         if (vu_queue.size() > 0) void'(vu_queue.pop_front());
       end
 
@@ -1215,8 +1264,12 @@
   function automatic void drive_inputs();
     bit offer;
 
+    if (cyc >= vu_go_cyc) begin
+      vu_stop_rows = NEVER;
+      vu_go_cyc = NEVER;
+    end
     offer = vu_valid && !t_vu;
-    if (!offer && vu_queue.size() > 0) offer = !chance(vu_gap) && !vu_pause;
+    if (!offer && vu_queue.size() > 0) offer = !chance(vu_gap) && !vu_pause && rows_taken < vu_stop_rows;
     if (offer && vu_queue.size() > 0) begin
       next_vu_valid = 1'b1;
       next_vu_data = vu_queue[0].data;
@@ -1415,9 +1468,23 @@
     if (!r.done) config_written(r);
     for (int b = 0; b < count32; b++) begin
       if (!r.wdata[b]) continue;
-      if ({r.addr[11:2], 2'b00} == ADDR_ERROR && b < 2) error_bit[b].add(r.from_cyc, r.to_cyc + 40, UNSURE);
+      if ({r.addr[11:2], 2'b00} == ADDR_ERROR && b < 3) error_bit[b].add(r.from_cyc, r.to_cyc + 40, UNSURE);
       if ({r.addr[11:2], 2'b00} == ADDR_SLOT_VALID) valid_bit[b].add(r.from_cyc, r.to_cyc + 40, UNSURE);
     end
+    if ({r.addr[11:2], 2'b00} == ADDR_ERROR) begin
+      if (r.wdata[0] != r.wdata[2]) error_tie_break(r.to_cyc + 40);
+      if (trace_framing && r.wdata[2:0] != 0) $display("FRAMING clear %0d %0d unsure", r.to_cyc, r.wdata[2:0]);
+    end
+  endfunction
+
+  // a completed clear of ERROR; its order against a framing event is known when no event can land inside it
+  function automatic void error_written(apb_request r);
+    for (int b = 0; b < 3; b++) if (r.wdata[b]) error_bit[b].add(r.from_cyc, r.to_cyc, 1'b0);
+    if (r.wdata[0] != r.wdata[2]) error_tie_break(r.to_cyc);
+    else if (r.wdata[0] && error_tie_from == NEVER && error_single_until < r.from_cyc) error_tie_from = r.to_cyc + 1;
+    if (trace_framing && r.wdata[2:0] != 0) begin
+      $display("FRAMING clear %0d %0d %s", r.to_cyc, r.wdata[2:0], last_error_event + 16 < r.from_cyc ? "known" : "unsure");
+    end
   endfunction
 
   function automatic string register_name(logic [11:0] addr);
@@ -1474,12 +1541,25 @@
   endfunction
 
   function automatic void check_bits(string name, apb_request r, int width);
+    int expected[3];
     for (int b = 0; b < width; b++) begin
       int v;
-      v = (width == 2) ? error_bit[b].read(r.from_cyc, r.to_cyc) : valid_bit[b].read(r.from_cyc, r.to_cyc);
+      v = (width == 3) ? error_bit[b].read(r.from_cyc, r.to_cyc) : valid_bit[b].read(r.from_cyc, r.to_cyc);
+      if (width == 3) expected[b] = v;
       if (v != UNSURE && int'(r.rdata[b]) != v) fail($sformatf("%s bit %0d reads %0d, expected %0d", name, b, r.rdata[b], v));
     end
     for (int b = width; b < 32; b++) if (r.rdata[b] !== 1'b0) fail($sformatf("%s unused bit %0d reads 1", name, b));
+    if (width != 3) return;
+    if (r.from_cyc >= error_tie_from && r.rdata[0] !== r.rdata[2]) begin
+      fail($sformatf("ERROR read at cycles %0d to %0d: ROW_FRAMING %0d with TILE_ABANDONED %0d, although from cycle %0d on no row set ROW_FRAMING alone and no clear named one of the two",
+                     r.from_cyc, r.to_cyc, r.rdata[0], r.rdata[2], error_tie_from));
+    end
+    if (trace_framing) begin
+      string text;
+      text = "";
+      for (int b = 2; b >= 0; b--) text = {text, expected[b] == UNSURE ? "x" : $sformatf("%0d", expected[b])};
+      $display("FRAMING expect %0d %s", r.to_cyc, text);
+    end
   endfunction
 
   function automatic void check_count(string name, apb_request r, count_track counter);
@@ -1536,16 +1616,14 @@
       if (name == "SLOT_VALID") begin
         for (int s = 0; s < count32; s++) if (r.wdata[s]) valid_bit[s].add(r.from_cyc, r.to_cyc, 1'b0);
       end
-      if (name == "ERROR") begin
-        for (int b = 0; b < 2; b++) if (r.wdata[b]) error_bit[b].add(r.from_cyc, r.to_cyc, 1'b0);
-      end
+      if (name == "ERROR") error_written(r);
       return;
     end
     // a read that a core reset may have met is judged only for pslverr
     if (verdict != 0) return;
     case (name)
       "SLOT_VALID": check_bits(name, r, 32);
-      "ERROR": check_bits(name, r, 2);
+      "ERROR": check_bits(name, r, 3);
       "TILE_COUNT": check_count(name, r, tile_count);
       "FILL_COUNT": check_count(name, r, fill_count);
       "SPILL_COUNT": check_count(name, r, spill_count);
@@ -1727,14 +1805,101 @@
     for (int i = 0; i < count; i++) queue_tile_now(style, (first_slot + i) % 32);
   endtask
 
-  task automatic expect_errors(logic [1:0] bits);
+  task automatic expect_errors(logic [2:0] bits);
     logic [31:0] data;
     apb_read(ADDR_ERROR, data);
-    if (data[1:0] !== bits) fail($sformatf("ERROR reads %b, the framing cases expect %b", data[1:0], bits));
+    if (data[2:0] !== bits) fail($sformatf("ERROR reads %b, the framing cases expect %b", data[2:0], bits));
   endtask
 
   task automatic clear_errors();
-    apb_write(ADDR_ERROR, 32'h3);
+    apb_write(ADDR_ERROR, 32'h7);
+  endtask
+
+  // a row with vu_first, which abandons the tile that the row before it began
+  function automatic void queue_first_row();
+    vu_queue.push_back('{data: {rnd256(), rnd256()}, first: 1, slot: 5'(rnd(32))});
+  endfunction
+
+  // two rows with vu_first, the second abandoning the tile of the first, and a beat with both dma_fill_first and
+  // dma_fill_last
+  task automatic set_all_errors();
+    queue_first_row();
+    queue_first_row();
+    fill_queue.push_back('{data: rnd256(), first: 1, last: 1, slot: 5'(rnd(32))});
+    drain();
+    core_cycles(30);
+    expect_errors(3'b111);
+  endtask
+
+  // A pclk edge at the same phase against core_clk as the first edge of the sweeps, then a point clear of both
+  // clocks' edges. Every access of a sweep then meets the core in the same way; at 0.8 ns the phase repeats every
+  // fourth pclk edge.
+  longint sweep_phase = -1;
+
+  task automatic align_to_sweep();
+    longint phase;
+    longint diff;
+    for (int tries = 0; tries < 64; tries++) begin
+      @(posedge pclk);
+      phase = (now_ps() - core_phase_ps) % core_period_ps;
+      if (sweep_phase < 0) sweep_phase = phase;
+      diff = (phase - sweep_phase + core_period_ps) % core_period_ps;
+      if (diff < 25 || diff > core_period_ps - 25) break;
+    end
+    wait_until_ps(clear_of_edges(now_ps() + 1000));
+  endtask
+
+  // An abandon held back to a given core cycle after the start of an ERROR access. A write of mask clears bits that
+  // the row before set, and a read follows a clear of bits 0 and 2. The register model accepts either outcome where
+  // the abandon and the access overlap, and holds bits 0 and 2 alike where the access clears both or only reads.
+  // Returns 0 or 1 for the bits of mask, or -1 for a mix.
+  task automatic error_offset(bit write, logic [2:0] mask, int offset, output int outcome);
+    logic [31:0] data;
+    apb_request r;
+    longint base;
+    if (write) queue_first_row();
+    else apb_write(ADDR_ERROR, 32'h5);
+    drain();
+    core_cycles(20);
+    base = rows_taken;
+    vu_stop_rows = rows_taken;
+    queue_first_row();
+    align_to_sweep();
+    vu_go_cyc = cyc + offset;
+    apb_access(write, ADDR_ERROR, {29'h0, mask}, r);
+    wait_rows(base + 1);
+    core_cycles(20);
+    if (write) apb_read(ADDR_ERROR, data);
+    else data = r.rdata;
+    outcome = ((data[2:0] & mask) == 3'b000) ? 0 : ((data[2:0] & mask) == mask) ? 1 : -1;
+  endtask
+
+  // The abandon at every fourth cycle of 64 from the start of the access, then at each cycle between the last
+  // offset with the first outcome and the first with the other. Fails unless both outcomes were seen.
+  task automatic error_sweep(bit write, logic [2:0] mask);
+    int outcome;
+    int first;
+    int change;
+    string outcomes;
+    outcomes = "";
+    change = -1;
+    queue_first_row();
+    drain();
+    for (int offset = 0; offset < 64; offset += 4) begin
+      error_offset(write, mask, offset, outcome);
+      outcomes = {outcomes, outcome < 0 ? "-" : $sformatf("%0d", outcome)};
+      if (offset == 0) first = outcome;
+      else if (change < 0 && outcome != first) change = offset;
+    end
+    outcomes = {outcomes, " then"};
+    for (int offset = change - 3; change > 0 && offset < change; offset++) begin
+      error_offset(write, mask, offset, outcome);
+      outcomes = {outcomes, $sformatf(" %0d:%s", offset, outcome < 0 ? "-" : $sformatf("%0d", outcome))};
+    end
+    if (write) $display("INFO clear of ERROR bits %b against an abandon at every fourth cycle of 64 after its start: %s", mask, outcomes);
+    else $display("INFO read of ERROR against an abandon at every fourth cycle of 64 after its start: %s", outcomes);
+    if (change < 0) fail($sformatf("the sweep of ERROR %s never crossed the edge at which the access meets the register",
+                                   write ? $sformatf("clears of %b", mask) : "reads"));
   endtask
 
   function automatic void report_latency();
@@ -2179,7 +2344,7 @@
       first_cycle_access(ADDR_CONFIG);
       vu_pause = 0;
       drain();
-      expect_errors(2'b00);
+      expect_errors(3'b000);
       read_back_settled(2, 4);
     end
 
@@ -2192,7 +2357,7 @@
     fill_pause = 0;
     drain();
     core_cycles(130);
-    expect_errors(2'b00);
+    expect_errors(3'b000);
     read_back_settled(20, 21);
     check_idle_registers();
 
@@ -2269,6 +2434,36 @@
     core_cycles(40);
     read_back_settled();
     check_idle_registers();
+    abandon_resets();
+  endtask
+
+  // TILE_ABANDONED against a core, an APB and a joint reset, of random and of minimum length, each followed by an
+  // ERROR read in the first cycle after it. No row arrives, so a read that the core serves after its reset must
+  // read 0, and one that the APB reset alone meets must find every bit still set.
+  task automatic abandon_resets();
+    apb_request r;
+    int served;
+    served = 0;
+    for (int i = 0; i < 2; i++) begin
+      for (int kind = 0; kind < 3; kind++) begin
+        set_all_errors();
+        reset_pulse(kind, i);
+        apb_access(0, ADDR_ERROR, 32'h0, r);
+        if (kind != APB && !r.slverr) served++;
+        if (kind != APB && !r.slverr && r.rdata !== 32'h0) begin
+          fail($sformatf("ERROR reads %h in the first access after a core reset, expected 0", r.rdata));
+        end
+        if (kind == APB && (r.slverr || r.rdata !== 32'h7)) begin
+          fail($sformatf("ERROR reads %h with apb_pslverr %0d in the first access after an APB reset, expected 7", r.rdata, r.slverr));
+        end
+        wait_core_up();
+        wait_apb_up();
+        expect_errors(kind == APB ? 3'b111 : 3'b000);
+        clear_errors();
+      end
+    end
+    $display("INFO %0d of 4 ERROR reads in the first cycle after a core or joint reset were served, the others refused", served);
+    check_idle_registers();
   endtask
 
   // number formats: the rounding rules against arithmetic, then special values through both copies
@@ -2410,16 +2605,16 @@
     queue_fill_now(10);
     drain();
     core_cycles(130);
-    expect_errors(2'b00);
+    expect_errors(3'b000);
 
     // between fills, a beat without dma_fill_first
     fill_queue.push_back('{data: rnd256(), first: 0, last: 0, slot: 5'(11)});
     queue_fill_now(11);
     drain();
     core_cycles(130);
-    expect_errors(2'b10);
+    expect_errors(3'b010);
     clear_errors();
-    expect_errors(2'b00);
+    expect_errors(3'b000);
 
     // dma_fill_last early, on beat 6
     source::words(words);
@@ -2427,7 +2622,7 @@
     queue_fill_now(13);
     drain();
     core_cycles(130);
-    expect_errors(2'b10);
+    expect_errors(3'b010);
     clear_errors();
 
     // beat 16 without dma_fill_last
@@ -2436,7 +2631,7 @@
     queue_fill_now(15);
     drain();
     core_cycles(130);
-    expect_errors(2'b10);
+    expect_errors(3'b010);
     clear_errors();
 
     // dma_fill_first in mid-fill starts the next fill
@@ -2445,7 +2640,7 @@
     queue_fill_now(17);
     drain();
     core_cycles(130);
-    expect_errors(2'b10);
+    expect_errors(3'b010);
     clear_errors();
 
     // A beat with both dma_fill_first and dma_fill_last, between fills and in mid-fill, names a slot that holds a
@@ -2454,7 +2649,7 @@
     queue_fill_now(19);
     drain();
     core_cycles(130);
-    expect_errors(2'b10);
+    expect_errors(3'b010);
     clear_errors();
     source::words(words);
     for (int b = 0; b < 5; b++) fill_queue.push_back('{data: mx::beat_of(words, b), first: b == 0, last: 0, slot: 5'(18)});
@@ -2462,7 +2657,7 @@
     for (int b = 5; b < count17; b++) fill_queue.push_back('{data: mx::beat_of(words, b), first: 0, last: b == 16, slot: 5'(18)});
     drain();
     core_cycles(130);
-    expect_errors(2'b10);
+    expect_errors(3'b010);
     clear_errors();
     apb_read(ADDR_SLOT_VALID, data);
     if (data[13] !== 1'b1 || data[15] !== 1'b1) fail("a beat with both dma_fill_first and dma_fill_last cleared the valid bit of its slot");
@@ -2475,7 +2670,7 @@
     reset_pulse(CORE, 1);
     drain();
     core_cycles(130);
-    expect_errors(2'b00);
+    expect_errors(3'b000);
     read_back_settled(10, 21);
     spill_settled(10, 21);
     check_idle_registers();
@@ -2605,19 +2800,159 @@
       queue_tile_now(0, 8);
       drain();
       core_cycles(70);
-      expect_errors(2'b01);
+      expect_errors(3'b101);
       clear_errors();
       vu_queue.push_back('{data: rows[0], first: 0, slot: 5'(9)});
       vu_queue.push_back('{data: rows[1], first: 0, slot: 5'(9)});
       queue_tile_now(0, 9);
       drain();
       core_cycles(70);
-      expect_errors(2'b01);
+      expect_errors(3'b001);
       clear_errors();
-      expect_errors(2'b00);
+      expect_errors(3'b000);
+    end
+    read_back_settled();
+    check_idle_registers();
+    abandon_cases();
+  endtask
+
+  // TILE_ABANDONED, set with ROW_FRAMING by a row with vu_first inside a tile
+
+  task automatic abandon_cases();
+    int rows_before[2] = '{1, 31};
+    int positions[3] = '{1, 16, 30};
+    int abandoned;
+    int stalled;
+    logic [31:0] data;
+    row_t rows[32];
+    source::tile(0, rows);
+    queue_tile_now(0, 14);
+    drain();
+    core_cycles(70);
+    clear_errors();
+
+    // vu_first where row 1 and where row 31 is expected; the abandoned tile names a slot that holds a complete tile
+    foreach (rows_before[i]) begin
+      queue_partial_tile(0, 14, rows_before[i]);
+      queue_tile_now(0, 15);
+      drain();
+      core_cycles(70);
+      expect_errors(3'b101);
+      apb_read(ADDR_SLOT_VALID, data);
+      if (!data[14]) fail($sformatf("SLOT_VALID bit 14 clear after a tile to slot 14 was abandoned at row %0d", rows_before[i]));
+      clear_errors();
+      expect_errors(3'b000);
+    end
+    read_back_settled(14, 15);
+
+    // a row without vu_first between tiles sets ROW_FRAMING alone, and one while waiting sets nothing; an abandon
+    // after them reads as an abandon alone does
+    vu_queue.push_back('{data: rows[0], first: 0, slot: 5'(16)});
+    vu_queue.push_back('{data: rows[1], first: 0, slot: 5'(16)});
+    drain();
+    core_cycles(30);
+    expect_errors(3'b001);
+    queue_partial_tile(0, 16, 12);
+    queue_tile_now(0, 17);
+    drain();
+    core_cycles(30);
+    expect_errors(3'b101);
+    clear_errors();
+
+    // an abandon and then a row without vu_first between tiles
+    queue_partial_tile(0, 16, 20);
+    queue_tile_now(0, 17);
+    drain();
+    vu_queue.push_back('{data: rows[2], first: 0, slot: 5'(16)});
+    drain();
+    core_cycles(30);
+    expect_errors(3'b101);
+    apb_write(ADDR_ERROR, 32'h4);
+    expect_errors(3'b001);
+    clear_errors();
+
+    // an abandon while the forward output holds row 0 of the tile it abandons
+    stalled = abandoned_stalled;
+    fwd_mode = READY_OFF;
+    vu_stop_rows = rows_taken + 1;
+    queue_partial_tile(0, 16, 1);
+    queue_tile_now(0, 17);
+    while (!fwd_valid) @(posedge core_clk);
+    core_cycles(4);
+    vu_stop_rows = NEVER;
+    core_cycles(40);
+    expect_errors(3'b101);
+    if (abandoned_stalled == stalled) fail("no tile was abandoned while the forward output was held");
+
+    // a clear of TILE_ABANDONED alone with the input stage held behind the stalled output
+    for (int i = 0; i < 200 && vu_ready; i++) @(posedge core_clk);
+    if (vu_ready) $display("INFO vu_ready stayed high for 200 cycles with fwd_ready low");
+    apb_write(ADDR_ERROR, 32'h4);
+    expect_errors(3'b001);
+    fwd_mode = READY_ON;
+    drain();
+    clear_errors();
+
+    // an abandon with the DMA port idle, and a clear of TILE_ABANDONED alone with the whole block idle
+    core_cycles(150);
+    abandoned = abandoned_dma_idle;
+    queue_partial_tile(0, 16, 7);
+    queue_tile_now(0, 17);
+    drain();
+    core_cycles(70);
+    expect_errors(3'b101);
+    if (abandoned_dma_idle == abandoned) fail("no tile was abandoned with the DMA port idle");
+    core_cycles(150);
+    apb_write(ADDR_ERROR, 32'h4);
+    expect_errors(3'b001);
+    clear_errors();
+
+    // A core reset inside a tile with both bits set clears them. The rest of the cut tile and the vu_first of the
+    // next one come while the block waits for a tile, and set neither bit.
+    foreach (positions[i]) begin
+      longint base;
+      queue_first_row();
+      queue_first_row();
+      drain();
+      core_cycles(30);
+      expect_errors(3'b101);
+      base = rows_taken;
+      queue_tile_now(0, 18);
+      queue_tile_now(0, 19);
+      wait_rows(base + positions[i]);
+      reset_pulse(CORE, 1);
+      drain();
+      core_cycles(70);
+      expect_errors(3'b000);
     end
+    read_back_settled(18, 19);
+
+    // abandons in traffic, with back pressure on the forward port, reads, fills, spills, and APB reads and clears
+    abandoned = tiles_abandoned;
+    stalled = abandoned_stalled;
+    background_traffic();
+    vu_gap = 0;
+    fwd_percent = 60;
+    abandon_percent = 40;
+    apb_background_clears = 1;
+    apb_background = 1;
+    core_cycles(3000);
+    abandon_percent = 0;
+    stop_traffic();
+    apb_background = 0;
+    apb_background_clears = 0;
+    fill_gap = 0;
+    queue_tile_now(0, 0);
+    drain();
+    core_cycles(130);
+    $display("INFO %0d tiles abandoned in traffic, %0d of them with the forward output held", tiles_abandoned - abandoned,
+             abandoned_stalled - stalled);
+    if (tiles_abandoned - abandoned < 10) fail($sformatf("only %0d tiles abandoned in traffic", tiles_abandoned - abandoned));
+    if (abandoned_stalled == stalled) fail("no tile abandoned in traffic while the forward output was held");
     read_back_settled();
     check_idle_registers();
+    clear_errors();
+    expect_errors(3'b000);
   endtask
 
   // the register map, and resets in each cycle of a crossing
@@ -2760,6 +3095,58 @@
     $display("INFO core register accesses took %0d to %0d pclk cycles from setup, %0d ended with apb_pslverr, %0d dropped, %0d held through an APB reset",
              apb_core_cycles_min, apb_core_cycles_max, apb_errors_seen, apb_aborted, apb_held);
     if (apb_held == 0) fail("no access was held through an APB reset");
+    abandon_registers();
+  endtask
+
+  // TILE_ABANDONED in the register map: clears of each bit alone, a clear or a read in each cycle of an abandon,
+  // and resets in each cycle of a crossing with the bit set
+  task automatic abandon_registers();
+
+    // write 1 to clear bit 2 alone, bits 0 and 1 alone, and the unused bits
+    set_all_errors();
+    apb_write(ADDR_ERROR, 32'h4);
+    expect_errors(3'b011);
+    set_all_errors();
+    apb_write(ADDR_ERROR, 32'h3);
+    expect_errors(3'b100);
+    apb_write(ADDR_ERROR, 32'hFFFF_FFF8);
+    expect_errors(3'b100);
+    set_all_errors();
+    apb_write(ADDR_ERROR, 32'h1);
+    expect_errors(3'b110);
+    apb_write(ADDR_ERROR + 12'h2, 32'h2);
+    expect_errors(3'b100);
+    apb_write(ADDR_ERROR + 12'h1, 32'hFFFF_FFFC);
+    expect_errors(3'b000);
+
+    // A read meets the abandon before or after its sampling edge and sees both bits or neither. A clear of both
+    // in the cycle of the abandon leaves both set, so bit 2 must take the same outcome as bit 0 at every offset.
+    error_sweep(0, 3'b101);
+    error_sweep(1, 3'b101);
+    error_sweep(1, 3'b100);
+    error_sweep(1, 3'b001);
+    queue_tile_now(0, 0);
+    drain();
+    clear_errors();
+    expect_errors(3'b000);
+
+    // with TILE_ABANDONED set, a read or a clear of bit 2 alone in each cycle of a crossing that a reset meets, each
+    // followed by a read in the first cycle after the reset
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int hold = 0; hold < (kind == CORE ? 1 : 2); hold++) begin
+        for (int offset = 0; offset < 11; offset++) begin
+          queue_first_row();
+          queue_first_row();
+          drain();
+          core_cycles(20);
+          crossing_reset(kind, offset, offset % 2 == 0, ADDR_ERROR, 32'h4, hold);
+        end
+      end
+    end
+    queue_tile_now(0, 0);
+    drain();
+    core_cycles(140);
+    check_idle_registers();
   endtask
 
   // resets at their minimum length, from a random start state and from random traffic
@@ -2802,6 +3189,36 @@
     drain();
     read_back_settled();
     check_idle_registers();
+
+    // the same resets with tiles abandoned at random in the traffic, so that TILE_ABANDONED may be set at each,
+    // and ERROR read in the first cycle after it
+    background_traffic();
+    abandon_percent = 30;
+    apb_background = 1;
+    for (int i = 0; i < 6; i++) begin
+      int kind;
+      kind = i % 3;
+      core_cycles(rnd_range(100, 300));
+      fork
+        reset_pulse(kind, 1);
+        begin
+          pclk_cycles(2);
+          apb_background = 0;
+        end
+      join
+      first_cycle_access(ADDR_ERROR);
+      apb_background = 1;
+      wait_core_up();
+    end
+    abandon_percent = 0;
+    apb_background = 0;
+    stop_traffic();
+    vu_gap = 0;
+    fill_gap = 0;
+    queue_tile_now(0, 0);
+    drain();
+    read_back_settled();
+    check_idle_registers();
   endtask
 
   // the reference model's vectors, through the bench's scoreboard and against the model's own results
@@ -3030,8 +3447,10 @@
     if ($value$plusargs("period_ns=%f", period_ns)) ;
     if ($value$plusargs("error_limit=%d", value)) error_limit = value;
     if ($value$plusargs("cases=%s", text)) cases = text;
+    if ($test$plusargs("framing_trace")) trace_framing = 1;
     rng::seed(seed);
     $display("INFO test %s seed %0d core_clk period %0.3f ns", test_name, seed, period_ns);
+    if (trace_framing) $display("FRAMING id %h", ID_VALUE);
     stash = new;
     registers_init();
     garbage = test_name != "workload";
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -69,6 +69,14 @@
 read is judged on every bit that no event can change during the access, and each counter must lie between the
 events that were certainly and possibly done. Once the block is idle every bit and count is exact.
 
+``ERROR`` is followed bit by bit in the same way. A row with ``vu_first`` taken inside a tile sets ``ROW_FRAMING``
+and ``TILE_ABANDONED``, a row without it between tiles sets ``ROW_FRAMING`` alone, and rows taken while the block
+waits for a tile set neither. Each bit clears with its own bit of a write 1 to clear, and a core reset clears all
+three. Since an abandon sets both bits at one edge, the two bits must read alike from a core reset or a clear of
+both on, until a row sets ``ROW_FRAMING`` alone or a clear names one of the two alone. That rule holds for every
+``ERROR`` read of every run, also for a clear of both that meets an abandon, where the bench cannot tell which came
+first.
+
 The port monitors run in every run. Reset edges are numbered as in the specification: edge 0 is the first edge of
 the domain's clock that samples the pin low, or high on release. A run fails on any of the following.
 
@@ -167,13 +175,16 @@
      - R3, S3, Clocks and resets, Scale rules
    * - ``test=reset_core,seed=6``
      - A core reset alone after row 0, 1, 13, 30 and 31 of a tile with the vector unit keeping its position, and no
-       ``ROW_FRAMING``, with ``CONFIG`` at 1 before it and read in the first cycle after it, and tiles under rule 1
-       before the reset and rule 0 after it. A fill cut by a core reset with the DMA engine continuing, and no ``FILL_FRAMING``. A reset
-       under 300 cycles of back pressure on ``fwd_`` and the spill port, with no stale row or beat after it. A core,
-       an APB and a joint reset in ``scan_mode``, each followed by a tile, a fill and their read back. Every core
-       register read during a core reset, a ``CONFIG`` write during it that fails and changes nothing, and a
-       ``CONFIG`` write open when a core reset starts, each followed by a ``CONFIG`` read and a tile.
-     - R5, R6, S2, Clocks and resets, Scale rules
+       ``ROW_FRAMING`` or ``TILE_ABANDONED``, with ``CONFIG`` at 1 before it and read in the first cycle after it, and
+       tiles under rule 1 before the reset and rule 0 after it. A fill cut by a core reset with the DMA engine
+       continuing, and no ``FILL_FRAMING``. A reset under 300 cycles of back pressure on ``fwd_`` and the spill port,
+       with no stale row or beat after it. A core, an APB and a joint reset in ``scan_mode``, each followed by a tile, a
+       fill and their read back. Every core register read during a core reset, a ``CONFIG`` write during it that fails
+       and changes nothing, and a ``CONFIG`` write open when a core reset starts, each followed by a ``CONFIG`` read and
+       a tile. Last, all three ``ERROR`` bits set before a core, an APB and a joint reset, of random and of minimum
+       length, and ``ERROR`` read in the first cycle after each: 0 or ``apb_pslverr`` after a core or joint reset, 0x7
+       after an APB reset.
+     - R5, R6, S2, Clocks and resets, Scale rules, Registers
    * - ``test=special,seed=7``
      - The rounding table against its arithmetic form over every magnitude. Tiles of zeros of both signs,
        subnormals, Inf and NaN on diagonals and in one column, the largest finite value, exponents where the scale
@@ -191,21 +202,37 @@
        slot and stalled until it has landed, a fill and a tile to one slot at once, write 1 to clear during a fill,
        two fills of one slot back to back with ``SLOT_VALID`` read during the second, the 64-cycle landing bound
        with the vector unit idle and with ``fwd_`` stalled, and the row framing table, from the spills on under
-       rule 1.
-     - S1, Requests on one slot, Stash
+       rule 1. Then ``TILE_ABANDONED``: ``vu_first`` where row 1 and where row 31 is expected, naming a slot that
+       keeps its tile and valid bit, a row between tiles before and after an abandon (0x1, then 0x5), an abandon
+       while ``fwd_`` holds row 0 of the tile, a clear of bit 2 alone with ``vu_ready`` low behind the stalled
+       output, an abandon with the DMA port idle for 100 cycles and a clear with the whole block idle, a core reset
+       after row 1, 16 and 30 with both bits set, after which the rest of the tile and the next ``vu_first`` set
+       neither, and 3000 cycles of traffic in which 40% of the tiles end early, under random ``fwd_ready``, with
+       reads, fills, spills and APB reads and clears. Fails unless an abandon was taken with ``fwd_`` held, one with
+       the DMA port idle, and at least 10 in the traffic.
+     - S1, Requests on one slot, Stash, Vector unit link, Registers
    * - ``test=apb,seed=10``
-     - The register map with ``ID`` version 0x02, ``CONFIG`` bit 0 alone and bits 1 and 0 of the address, unmapped
+     - The register map with ``ID`` version 0x03, ``CONFIG`` bit 0 alone and bits 1 and 0 of the address, unmapped
        addresses, writes to read-only registers, write 1 to clear, an APB reset alone under streaming tiles with
        ``CONFIG`` at 1, and a core, an APB and a joint reset in each of 11 cycles of a core-register access, with
        the access dropped or held through an APB reset, each followed by an access in the first cycle after the
        reset. The same for a ``CONFIG`` write with tiles streaming through it, followed by a ``CONFIG`` read.
        ``ID`` held through an APB reset in its setup and access phases. Fails unless some access was held through
-       an APB reset and served.
+       an APB reset and served. Then ``ERROR``: a write 1 to clear of bit 2 alone, of bits 0 and 1 alone, of the
+       unused bits and at byte addresses 1 and 2. An abandon at every fourth core cycle of the 64 from the start of
+       an ``ERROR`` read, then at each cycle where the outcome changes, and the same against a clear of bits 0 and
+       2, of bit 2 and of bit 0, each access started at one phase of ``pclk`` against ``core_clk``; each sweep fails
+       unless it sees both outcomes. A read or a clear of bit 2 in each of 11 cycles of a crossing that a core, an
+       APB or a joint reset meets, with bit 2 set and the access dropped or held, each followed by a read in the
+       first cycle after the reset.
      - Registers, APB port, Clocks and resets, Scale rules
    * - ``test=reset_min,seed=11`` with ``+verilator+rand+reset+2``
      - Both resets at their minimum length from a random start state, then core, APB, joint and overlapping resets
        at minimum length from random traffic states with ``CONFIG`` writes, with accesses held through APB resets,
-       each followed by an access in the first cycle after it, ``CONFIG`` after some core and joint resets.
+       each followed by an access in the first cycle after it, ``CONFIG`` after some core and joint resets. Then
+       two more each of core, APB and joint resets at minimum length in traffic in which 30% of the tiles end
+       early, so that ``TILE_ABANDONED`` is set or clear at random, each followed by an ``ERROR`` read in the first
+       cycle after it.
      - Minimum reset lengths
    * - ``test=vectors,seed=12``
      - The 32 tiles of ``quant_tiles.hex`` and the 12 of ``rule_tiles.hex``: the bench's formats under both rules
@@ -227,13 +254,18 @@
      - Run
    * - ``tile_cycles``
      - 32
-     - ``test=workload,seed=1``, bench and RTL of release 1.2, sign-off run ``eco-bench``
+     - ``test=workload,seed=1``, bench and RTL of release 1.2, sign-off run ``eco-bench``, and of release 2.1, run
+       ``tb21-bench``
    * - ``bwd_latency_cycles``
      - 5
-     - ``test=bwd_latency,seed=2``, bench and RTL of release 1.2, sign-off run ``eco-bench``
+     - ``test=bwd_latency,seed=2``, bench and RTL of release 1.2, sign-off run ``eco-bench``, and of release 2.1,
+       run ``tb21-bench``
 
 The twelve runs took 2.2 s of Verilator run time together, and the sign-off bench check, build included, took
-71 s in the run ``eco-bench``, with four jobs beside a layout sign-off.
+71 s in the run ``eco-bench``, with four jobs beside a layout sign-off. With the cases of release 2.1 they take
+2.8 s, and the check took 36 s with four jobs in the run ``tb21-bench``, the sign-off bench check of the patched
+copy. ``test=apb`` grew from 29 to 53 us of simulated time, and ``test=conflicts``, ``test=reset_core`` and
+``test=reset_min`` from 4, 7 and 3 us to 11, 9 and 6 us.
 
 In ``test=workload,seed=1`` the rule changed at 32 of the 71 tile boundaries, and 39 tiles met a ``CONFIG`` write,
 19 of which took the old rule and 20 the new one. In ``test=backtoback,seed=4`` 24 tiles met a write and 12 took
@@ -256,6 +288,19 @@
 ``CONFIG`` completes with ``apb_pslverr`` and reads 0, no tile boundary changes the rule, and the rule 1 vectors of
 ``test=vectors`` do not match.
 
+With the cases of release 2.1 the twelve runs pass on the patched RTL of release 2.1, under Verilator in the
+sign-off bench check (run ``tb21-bench``) and under the four-state simulator. Twenty seeds of each test, 101 to 120,
+passed there under Verilator, but for the same 7 seeds of ``test=reset_min`` (101, 102, 104, 112, 113, 115 and 118)
+that fail before any reset with the bench and RTL of release 2.0. On the RTL of release 2.0 every run fails, as it
+must, and only on the change (run ``tb21-on-r20``): ``ID`` reads version 0x02 in all twelve, and in
+``test=conflicts``, ``test=apb``, ``test=reset_core`` and ``test=reset_min`` ``TILE_ABANDONED`` reads 0 where an
+abandon set it, ``ROW_FRAMING`` reads 1 without it, the framing cases read 0x1 for 0x5, 0x3 for 0x7 and 0 for 0x4,
+and the sweep of clears of bit 2 alone never sees the bit set again.
+
+The checks that a run has reached its case, an abandon with ``fwd_`` held, one with the DMA port idle and ten in
+the traffic of ``test=conflicts``, were seen to fail on a copy of the bench with ``fwd_ready`` left high, a fill in
+place of the idle time and no tile cut short in the traffic.
+
 These limits of the bench remain.
 
 - One tile every 32 cycles is shorter than a ``CONFIG`` access, so at full rate the tiles near a write take
@@ -285,6 +330,30 @@
   response latency alone.
 - The window in which a fill clears its slot's valid bit ends 8 cycles after beat 2 is taken. The bound on the beat
   follows from the two-beat buffer, and the 8 cycles for the register are the bench's own allowance.
+- The ports do not show the edge at which a framing error sets its bit, nor the one at which a clear lands, and the
+  bench allows 16 cycles for the first. That a setting event wins over a clear in the same cycle is therefore
+  checked only against ``ROW_FRAMING``: a clear of bits 0 and 2 that meets an abandon must leave them alike. A
+  ``TILE_ABANDONED`` that loses to such a clear while ``ROW_FRAMING`` wins is caught at the offset of the sweep
+  where the two meet. A clear that wins over both bits alike is not caught, and neither is a clear of bit 2 alone
+  that wins. The sweeps step one cycle at a time only where the outcome changes between two offsets four cycles
+  apart, so they find the cycle of the meeting only while accesses started at one phase of the clocks meet the
+  core in the same cycle of their own. The outcome changed at one offset alone in every sweep of ``test=apb`` with
+  seeds 10 and 101 to 120 at 0.8 ns, and with seed 10 at 0.7, 0.889 and 1.0 ns.
+- Only ``test=conflicts``, ``test=apb``, ``test=reset_core`` and ``test=reset_min`` cut tiles short, so the other
+  runs see ``TILE_ABANDONED`` at 0 alone.
+
+ERROR against the reference model
+---------------------------------
+
+With ``+framing_trace`` every run prints each row and fill beat taken, each core reset, each completed clear of
+``ERROR`` and each ``ERROR`` read that the bench judges, with the bits it expects, on lines that begin with
+``FRAMING``. ``python3 tests/framing_replay.py LOG ...`` replays them in order through the model and compares every
+bit that the bench knows with the model's register. A clear whose order against a framing event the bench cannot
+tell leaves its bits out until a later event, a clear or a core reset settles them, so the model's rule for a
+clear and an abandon in one cycle is not compared. On the twelve runs of the patched copy, with the bench built by
+run ``tb21-bench``, it compared 262 values of ``TILE_ABANDONED``, 94 of them 1, beside 271 of ``ROW_FRAMING`` and
+310 of ``FILL_FRAMING``, and passed. It fails on the same logs with the model of release 2.0, whose ``ID`` reads
+version 0x02 and whose bit 2 reads 0.
 
 Coverage and mutants
 --------------------
@@ -299,6 +368,13 @@
 (``apb_pslverr`` during an APB reset and a row quantizer stage load), and 19 (the scale bank enable again), none in
 the rule's logic.
 
+With the cases of release 2.1 the checks coverage and mutants passed on the patched copy (run ``tb21-mutants``):
+99.73% of the lines (746 of 748) and 99.34% of the branches (300 of 302), with the same two places unreached, 29 of
+30 mutants over all modules and 20 of 20 in control logic, mutant 18 surviving as before. The draws with ``--seed
+2`` and ``--seed 3`` (runs ``tb21-mutants-seed2`` and ``tb21-mutants-seed3``) left the same survivors as before,
+numbered 25, 103, 106 and 19. Of the three draws' mutants only one names ``tile_abandoned``, on bit 1 of the
+expression that loads ``ERROR``, and it is caught, so the mutant check says little about the new bit itself.
+
 .. list-table:: Lines and branches not reached
    :header-rows: 1
    :widths: 30 70
--- /dev/null
+++ b/tests/framing_replay.py
@@ -0,0 +1,118 @@
+import argparse
+import importlib.util
+import sys
+
+
+def load_model(path):
+    spec = importlib.util.spec_from_file_location("mxc_model", path)
+    module = importlib.util.module_from_spec(spec)
+    spec.loader.exec_module(module)
+    return module
+
+
+class Replay:
+    def __init__(self, model, name):
+        self.model = model
+        self.name = name
+        self.block = model.Mxc()
+        # bits whose value the trace leaves open: a clear that may have landed before or after a framing event
+        self.open_bits = 0
+        self.counts = {"row": 0, "beat": 0, "reset": 0, "clear": 0, "unsure": 0, "expect": 0}
+        self.compared = [[0, 0] for _ in range(3)]
+        self.failures = []
+        self.id_seen = False
+
+    def fail(self, number, text):
+        self.failures.append(f"{self.name}:{number}: {text}")
+
+    def event(self, action):
+        before = self.block.error_bits()
+        action()
+        self.open_bits &= ~(self.block.error_bits() & ~before)
+
+    def line(self, number, fields):
+        kind = fields[0]
+        if kind == "id" and len(fields) == 2:
+            self.id_seen = True
+            value, error = self.block.apb_read(self.model.ADDR_ID)
+            if error or value != int(fields[1], 16):
+                self.fail(number, f"the bench expects ID {fields[1]}, the model reads {value:08x}")
+        elif kind == "row" and len(fields) == 3:
+            self.counts["row"] += 1
+            self.event(lambda: self.block.vu_row(0, first=fields[2] == "1", slot=0))
+        elif kind == "beat" and len(fields) == 4:
+            self.counts["beat"] += 1
+            self.event(lambda: self.block.fill_beat(0, first=fields[2] == "1", last=fields[3] == "1", slot=0))
+        elif kind == "reset" and len(fields) == 2:
+            self.counts["reset"] += 1
+            self.block.core_reset()
+            self.open_bits = 0
+        elif kind == "clear" and len(fields) == 4 and fields[3] in ("known", "unsure"):
+            mask = int(fields[2])
+            self.counts["clear"] += 1
+            self.block.apb_write(self.model.ADDR_ERROR, mask)
+            if fields[3] == "unsure":
+                self.counts["unsure"] += 1
+                self.open_bits |= mask
+            else:
+                self.open_bits &= ~mask
+        elif kind == "expect" and len(fields) == 3 and len(fields[2]) == 3 and set(fields[2]) <= set("01x"):
+            self.counts["expect"] += 1
+            value, error = self.block.apb_read(self.model.ADDR_ERROR)
+            if error:
+                self.fail(number, "the model refuses the ERROR read")
+                return
+            for bit in range(3):
+                expected = fields[2][2 - bit]
+                if expected == "x" or self.open_bits >> bit & 1:
+                    continue
+                got = value >> bit & 1
+                self.compared[bit][int(expected)] += 1
+                if got != int(expected):
+                    self.fail(number, f"ERROR bit {bit} at cycle {fields[1]}: the bench expects {expected}, the model "
+                                      f"gives {got} (model reads {value:03b})")
+        else:
+            self.fail(number, "unparsed line: FRAMING " + " ".join(fields))
+
+
+def main():
+    parser = argparse.ArgumentParser(
+        description="Replays the framing events of bench runs made with +framing_trace through the reference model, "
+                    "and compares every ERROR read that the bench judges exactly with the model's register.")
+    parser.add_argument("logs", nargs="+", help="bench run logs")
+    parser.add_argument("--model", default="model/mxc_model.py")
+    args = parser.parse_args()
+    model = load_model(args.model)
+
+    status = 0
+    abandoned_compared = 0
+    for log in args.logs:
+        replay = Replay(model, log)
+        with open(log) as handle:
+            for number, text in enumerate(handle, 1):
+                if text.startswith("FRAMING "):
+                    replay.line(number, text.split()[1:])
+        if not replay.id_seen:
+            replay.fail(0, "no FRAMING lines, so the run was not made with +framing_trace")
+        if replay.counts["expect"] == 0:
+            replay.fail(0, "no ERROR read to compare")
+        counts = replay.counts
+        compared = " ".join(f"bit {bit} {zeros}x0 {ones}x1" for bit, (zeros, ones) in enumerate(replay.compared))
+        print(f"framing replay {log}: {counts['row']} rows, {counts['beat']} beats, {counts['reset']} core resets, "
+              f"{counts['clear']} clears ({counts['unsure']} of unsure order), {counts['expect']} ERROR reads; "
+              f"compared {compared}")
+        for failure in replay.failures[:20]:
+            print("FAIL " + failure)
+        if replay.failures:
+            status = 1
+        abandoned_compared += replay.compared[2][1]
+
+    if abandoned_compared == 0:
+        print("FAIL framing replay: no read compared TILE_ABANDONED set")
+        status = 1
+    print("framing replay " + ("FAIL" if status else "PASS"))
+    return status
+
+
+if __name__ == "__main__":
+    sys.exit(main())
