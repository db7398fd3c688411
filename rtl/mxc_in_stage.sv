module mxc_in_stage (
  input  logic         clk,
  input  logic         port_rst,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         vu_valid,
  output logic         vu_ready,
  input  logic [511:0] vu_data,
  input  logic         vu_first,
  input  logic [4:0]   vu_slot,
  input  logic         scale_rule,

  input  logic         forward_ready,
  input  logic         buffer_ready,
  output logic         row_advance,
  output logic [511:0] row_data,
  output logic         row_last,
  output logic         row_rule,

  output logic         copy_valid,
  output logic [511:0] copy_data,
  output logic [4:0]   copy_index,
  output logic         copy_first,
  output logic         copy_last,
  output logic [4:0]   copy_slot,
  output logic         copy_rule,

  output logic         row_framing_error,
  output logic         tile_abandoned
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 512 / GROUPS;

  logic [GROUPS:0] pin_clk;
  logic [GROUPS:0] head_clk;
  logic [GROUPS:0] skid_clk;

  logic         pin_valid;
  logic [511:0] pin_data;
  logic         pin_first;
  logic [4:0]   pin_slot;
  logic         pin_rule;
  logic         pin_taken;
  logic         pin_fresh;
  logic         pin_pending;
  logic [511:0] flushed;

  logic         running;
  logic [4:0]   row_count;
  logic [4:0]   tile_slot;
  logic [4:0]   pin_tile_slot;
  logic         tile_rule;
  logic         pin_tile_rule;
  logic [4:0]   pin_index;
  logic         discard;
  logic         framing_error;
  logic         pin_move;
  logic         push;

  logic         head_valid;
  logic [511:0] head_data;
  logic [4:0]   head_index;
  logic         head_rule;
  logic         head_load;
  logic         head_valid_next;

  logic         skid_valid;
  logic [4:0]   skid_index;
  logic         skid_rule;
  logic         skid_load;
  logic         skid_valid_next;

  logic         pop;

  // pin registers
  // they load only while vu_ready is high, so they hold a row that the skid buffer cannot take yet
  for (genvar g = 0; g <= GROUPS; g++) begin : pin_gate
    mxc_clock_gate u_gate (
      .clk         (clk),
      .enable      (vu_ready),
      .test_enable (scan_en),
      .gated_clk   (pin_clk[g])
    );
  end

  for (genvar g = 0; g < GROUPS; g++) begin : pin_group
    logic [GROUP_BITS-1:0] data;

    always_ff @(posedge pin_clk[g]) begin
      data <= vu_data[g*GROUP_BITS +: GROUP_BITS];
    end

    assign pin_data[g*GROUP_BITS +: GROUP_BITS] = data;
  end

  always_ff @(posedge pin_clk[GROUPS]) begin
    pin_valid <= vu_valid;
    pin_first <= vu_first;
    pin_slot <= vu_slot;
    pin_rule <= scale_rule;
  end

  // pin row moved on while the pin registers hold
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_taken <= 1'b1;
    end else if (vu_ready) begin
      pin_taken <= 1'b0;
    end else if (pin_move) begin
      pin_taken <= 1'b1;
    end
  end

  assign pin_pending = pin_valid && !pin_taken;

  // row new in the pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_fresh <= 1'b0;
    end else begin
      pin_fresh <= vu_ready && vu_valid;
    end
  end

  // subnormal flush
  for (genvar e = 0; e < 32; e++) begin : flush
    assign flushed[16*e +: 16] = (pin_data[16*e+7 +: 8] == 8'h00) ? 16'h0000 : pin_data[16*e +: 16];
  end

  // row framing
  always_comb begin
    pin_index = row_count;
    discard = 1'b0;
    framing_error = 1'b0;
    if (pin_first) begin
      pin_index = 5'd0;
      framing_error = running && (row_count != 5'd0);
    end else if (!running || (row_count == 5'd0)) begin
      discard = 1'b1;
      framing_error = running;
    end
  end

  assign pop = head_valid && forward_ready;
  assign pin_move = pin_pending && (discard || !skid_valid || pop);
  assign push = pin_move && !discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      row_count <= 5'd0;
    end else if (pin_move) begin
      if (pin_first) begin
        running <= 1'b1;
        row_count <= 5'd1;
      end else if (discard) begin
        running <= 1'b0;
      end else begin
        row_count <= row_count + 5'd1;
      end
    end
  end

  // slot is read with vu_first only, and the scale rule is taken with row 0
  always_ff @(posedge clk) begin
    if (pin_move && pin_first) begin
      tile_slot <= pin_slot;
      tile_rule <= pin_rule;
    end
  end

  assign pin_tile_slot = pin_first ? pin_slot : tile_slot;
  assign pin_tile_rule = pin_first ? pin_rule : tile_rule;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_framing_error <= 1'b0;
    end else begin
      row_framing_error <= pin_move && framing_error;
    end
  end

  // with row_framing_error set, running is 1 for a vu_first row taken inside a tile and 0 for a row discarded
  // between tiles
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_abandoned <= 1'b0;
    end else begin
      tile_abandoned <= row_framing_error && running;
    end
  end

  // two-entry skid buffer, head first
  assign head_load = pop || (!head_valid && push);
  assign skid_load = (skid_valid && pop) || (!skid_valid && head_valid && !pop && push);
  assign head_valid_next = head_load ? (skid_valid || push) : head_valid;
  assign skid_valid_next = skid_load ? ((skid_valid && pop) ? push : 1'b1) : skid_valid;

  for (genvar g = 0; g <= GROUPS; g++) begin : head_gate
    mxc_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_load || rst),
      .test_enable (scan_en),
      .gated_clk   (head_clk[g])
    );
  end

  for (genvar g = 0; g <= GROUPS; g++) begin : skid_gate
    mxc_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load || rst),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[g])
    );
  end

  for (genvar g = 0; g < GROUPS; g++) begin : row_group
    logic [GROUP_BITS-1:0] head;
    logic [GROUP_BITS-1:0] skid;

    always_ff @(posedge head_clk[g]) begin
      head <= skid_valid ? skid : flushed[g*GROUP_BITS +: GROUP_BITS];
    end

    always_ff @(posedge skid_clk[g]) begin
      skid <= flushed[g*GROUP_BITS +: GROUP_BITS];
    end

    assign head_data[g*GROUP_BITS +: GROUP_BITS] = head;
  end

  always_ff @(posedge head_clk[GROUPS]) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  always_ff @(posedge head_clk[GROUPS]) begin
    head_index <= skid_valid ? skid_index : pin_index;
    head_rule <= skid_valid ? skid_rule : pin_tile_rule;
  end

  always_ff @(posedge skid_clk[GROUPS]) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge skid_clk[GROUPS]) begin
    skid_index <= pin_index;
    skid_rule <= pin_tile_rule;
  end

  // registered ready
  // a high vu_ready promises room for the row now in the pin registers, so it needs a free skid entry
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      vu_ready <= 1'b0;
    end else begin
      vu_ready <= !skid_valid_next && buffer_ready;
    end
  end

  assign row_advance = pop;
  assign row_data = head_data;
  assign row_last = (head_index == 5'd31);
  assign row_rule = head_rule;

  // backward copy
  // The tile buffer and the column trackers take a row in the cycle after it is taken, straight from the pin
  // registers, so that a stalled forward output cannot hold a tile's last rows back from the stash. The framing
  // state already counts every row ahead of it then.
  assign copy_valid = pin_fresh && !discard;
  assign copy_data = flushed;
  assign copy_index = pin_index;
  assign copy_first = pin_first;
  assign copy_last = (pin_index == 5'd31);
  assign copy_slot = pin_tile_slot;
  assign copy_rule = pin_tile_rule;

endmodule
