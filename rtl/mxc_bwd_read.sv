module mxc_bwd_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         bwd_req_valid,
  output logic         bwd_req_ready,
  input  logic [4:0]   bwd_req_slot,
  input  logic [4:0]   bwd_req_col,
  output logic         bwd_rsp_valid,
  output logic [127:0] bwd_rsp_codes,
  output logic [7:0]   bwd_rsp_scale,
  output logic         read_request,
  output logic [31:0]  read_address,
  output logic [6:0]   read_scale_address,
  input  logic         read_grant,
  input  logic         read_blocked_next,
  input  logic         write_valid,
  input  logic [4:0]   write_slot,
  input  logic [511:0] bank_data,
  input  logic [63:0]  scale_bank_data
);

  logic         request_valid;
  logic [4:0]   request_slot;
  logic [4:0]   request_col;
  logic         ready_seen;
  logic         waiting;
  logic [4:0]   waiting_slot;
  logic [4:0]   waiting_col;
  logic         head_valid;
  logic [4:0]   head_slot;
  logic [4:0]   head_col;
  logic [2:0]   head_group;
  logic         tag_valid;
  logic [4:0]   tag_slot;
  logic [2:0]   tag_group;
  logic         hit;
  logic         issue;
  logic         left_waiting;
  logic         ready_next;
  logic         fetch_valid;
  logic         fetch_miss;
  logic [3:0]   fetch_col;
  logic         capture_clk;
  logic         response_clk;
  logic [511:0] capture_words;
  logic [63:0]  capture_scales;
  logic         select_valid;
  logic [3:0]   select_col;
  logic [127:0] column_codes;
  logic [7:0]   column_scale;
  logic         unskew_valid;
  logic [1:0]   unskew_group;
  logic [127:0] unskew_codes;
  logic [7:0]   unskew_scale;
  logic [127:0] response_codes;

  // request register at the pins
  always_ff @(posedge clk) begin
    request_valid <= bwd_req_valid;
    request_slot <= bwd_req_slot;
    request_col <= bwd_req_col;
    ready_seen <= bwd_req_ready;
  end

  // queue head, a waiting request first
  assign head_valid = waiting || (request_valid && ready_seen);
  assign head_slot = waiting ? waiting_slot : request_slot;
  assign head_col = waiting ? waiting_col : request_col;
  assign head_group = head_col[4:2];

  // tag compare and bank request
  assign hit = tag_valid && tag_slot == head_slot && tag_group == head_group;
  assign read_request = head_valid && !hit;
  assign issue = head_valid && (hit || read_grant);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] row_group;
      row_group = 2'(bank) - head_group[1:0];
      read_address[8*bank +: 8] = {head_slot, row_group, head_group[2]};
    end
  end

  assign read_scale_address = {head_slot, head_group[2:1]};

  // request that lost the banks
  assign left_waiting = head_valid && !issue;

  always_ff @(posedge clk) begin
    if (rst)
      waiting <= 1'b0;
    else
      waiting <= left_waiting;
    waiting_slot <= head_slot;
    waiting_col <= head_col;
  end

  // ready
  // Ready is registered, so it is computed as if a request arrives at the next edge. A new request
  // is taken only when the queue will be empty by the time it arrives, so no request ever waits
  // behind another and a lone request loses at most the two cycles of a write pair or of two aged
  // DMA accesses.
  always_comb begin
    if (rst)
      ready_next = 1'b0;
    else if (left_waiting && bwd_req_ready)
      ready_next = 1'b0;
    else if (left_waiting || bwd_req_ready)
      ready_next = !read_blocked_next;
    else
      ready_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (port_rst)
      bwd_req_ready <= 1'b0;
    else
      bwd_req_ready <= ready_next;
  end

  // capture tag
  // Every write to the tagged slot clears the tag, also one that lands while the miss that set it
  // is still being read, so no request taken after the write can hit older data.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else if (read_request && read_grant) begin
      tag_valid <= 1'b1;
      tag_slot <= head_slot;
      tag_group <= head_group;
    end else if (write_valid && write_slot == tag_slot) begin
      tag_valid <= 1'b0;
    end
  end

  // bank access
  always_ff @(posedge clk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= issue;
    fetch_miss <= !hit;
    fetch_col <= head_col[3:0];
  end

  // read capture
  mxc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((fetch_valid && fetch_miss) || rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_words <= bank_data;
    capture_scales <= scale_bank_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      select_valid <= 1'b0;
    else
      select_valid <= fetch_valid;
    select_col <= fetch_col;
  end

  // column select
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      column_codes[32*bank +: 32] = capture_words[128*bank+32*select_col[1:0] +: 32];
    end
  end

  assign column_scale = capture_scales[8*select_col[2:0] +: 8];

  always_ff @(posedge clk) begin
    if (rst)
      unskew_valid <= 1'b0;
    else
      unskew_valid <= select_valid;
    unskew_group <= select_col[3:2];
    unskew_codes <= column_codes;
    unskew_scale <= column_scale;
  end

  // unskew, row group g from bank (g + q) mod 4
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [1:0] bank;
      bank = 2'(group) + unskew_group;
      response_codes[32*group +: 32] = unskew_codes[32*bank +: 32];
    end
  end

  // response register at the pins
  always_ff @(posedge clk) begin
    if (port_rst)
      bwd_rsp_valid <= 1'b0;
    else
      bwd_rsp_valid <= unskew_valid && !rst;
  end

  // The codes and scale hold between responses, so they keep their load condition under the gate. The valid
  // stays ungated, since it must fall the cycle after a lone response.
  mxc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (unskew_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (unskew_valid) begin
      bwd_rsp_codes <= response_codes;
      bwd_rsp_scale <= unskew_scale;
    end
  end

  response_held: assert property (@(posedge clk)
    !u_response_gate.enable |-> !unskew_valid || {response_codes, unskew_scale} === {bwd_rsp_codes, bwd_rsp_scale})
  else $error("%m: backward response would change with the gate closed");

endmodule
