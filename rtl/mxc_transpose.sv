module mxc_transpose (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cq_valid,
  input  logic [4:0]   cq_row,
  input  logic [127:0] cq_codes,
  input  logic [4:0]   cq_slot,
  input  logic [255:0] cq_scales,
  output logic         pair_next,
  output logic         pair_soon,
  output logic         pair_valid,
  output logic [7:0]   pair_address,
  output logic [511:0] pair_data,
  output logic         scale_write,
  output logic [6:0]   scale_address,
  output logic [63:0]  scale_data,
  output logic         tile_start,
  output logic         tile_done,
  output logic [4:0]   tile_slot
);

  logic [1:0]   row_group;
  logic [2:0]   row_in_group;
  logic         group_end;
  logic         group_nearly_done;
  logic         row6_taken;
  logic [127:0] row_skewed;
  logic [1023:0] slice_codes;
  logic [127:0] staging [8];
  logic [7:0]   slice_clk;
  logic         hold_clk;
  logic         pair_clk;
  logic [511:0] hold;
  logic         pair_first;
  logic         pair_second;
  logic [1:0]   pair_group;
  logic [4:0]   pair_slot;
  logic [63:0]  pair_scales;

  assign row_group = cq_row[4:3];
  assign row_in_group = cq_row[2:0];
  assign group_end = cq_valid && row_in_group == 3'd7;
  assign group_nearly_done = cq_valid && row_in_group == 3'd6;

  // skew the row into bank order
  // Word (g, q) goes to bank (g + q) mod 4, so the staging buffer keeps word q at position
  // {q[2], q[1:0] + g}. Positions 0 to 3 are the first write of a pair and 4 to 7 the second.
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      for (int column = 0; column < 4; column++) begin
        logic [2:0] column_group;
        column_group = {position[2], position[1:0] - row_group};
        row_skewed[16*position+4*column +: 4] = cq_codes[16*column_group+4*column +: 4];
      end
    end
  end

  // staging buffer, one gated slice per row of the group
  for (genvar row = 0; row < 8; row++) begin : g_slice
    logic         slice_load;
    logic [127:0] codes;

    assign slice_load = (cq_valid && row_in_group == row) || rst;

    mxc_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (slice_load),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[row])
    );

    always_ff @(posedge slice_clk[row]) begin
      codes <= row_skewed;
    end

    assign slice_codes[128*row +: 128] = codes;
  end

  // stash words in bank order, row i of column j at bits 32j+4i+3..32j+4i
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 8; row++) begin
          staging[position][32*column+4*row +: 4] = slice_codes[128*row+16*position+4*column +: 4];
        end
      end
    end
  end

  // holding register for the second write of a pair
  mxc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (pair_first || rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      hold[128*bank +: 128] <= staging[4+bank];
    end
  end

  // pair sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_first <= 1'b0;
      pair_second <= 1'b0;
      row6_taken <= 1'b0;
    end else begin
      pair_first <= group_end;
      pair_second <= pair_first;
      if (group_nearly_done)
        row6_taken <= 1'b1;
      else if (group_end)
        row6_taken <= 1'b0;
    end
  end

  // group, slot and scales of a pair, clocked once a group
  mxc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (group_end || rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_group <= row_group;
    pair_slot <= cq_slot;
    pair_scales <= cq_scales[64*row_group +: 64];
  end

  pair_held: assert property (@(posedge clk)
    !u_pair_gate.enable |-> !group_end
      || {row_group, cq_slot, cq_scales[64*row_group +: 64]} === {pair_group, pair_slot, pair_scales})
  else $error("%m: pair group, slot and scales would change with the gate closed");

  // bank writes
  assign pair_next = group_end || pair_first;
  assign pair_valid = pair_first || pair_second;
  assign pair_address = {pair_slot, pair_group, pair_second};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      pair_data[128*bank +: 128] = pair_second ? hold[128*bank +: 128] : staging[bank];
    end
  end

  // Once row 6 of a group is in, row 7 can come in the next cycle and a pair in the one after.
  // The stash places no aged DMA access in the cycle before a possible pair.
  assign pair_soon = group_nearly_done || (row6_taken && !group_end);

  assign scale_write = pair_first;
  assign scale_address = {pair_slot, pair_group};
  assign scale_data = pair_scales;

  // slot events
  assign tile_start = pair_first && pair_group == 2'd0;
  assign tile_done = pair_second && pair_group == 2'd3;
  assign tile_slot = pair_slot;

endmodule
