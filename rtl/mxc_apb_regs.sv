module mxc_apb_regs (
  input  logic        pclk,
  input  logic        apb_port_rst,
  input  logic        apb_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        row_framing_error,
  input  logic        fill_framing_error,
  input  logic        tile_abandoned,
  input  logic        tile_start,
  input  logic        tile_done,
  input  logic [4:0]  tile_slot,
  input  logic        fill_start,
  input  logic [4:0]  fill_start_slot,
  input  logic        fill_done,
  input  logic [4:0]  fill_done_slot,
  input  logic        spill_done,

  output logic        scale_rule
);

  localparam logic [31:0] ID_VALUE = 32'h4D58_4303;

  localparam logic [2:0] INDEX_SLOT_VALID = 3'd0;
  localparam logic [2:0] INDEX_ERROR = 3'd1;
  localparam logic [2:0] INDEX_TILE_COUNT = 3'd2;
  localparam logic [2:0] INDEX_FILL_COUNT = 3'd3;
  localparam logic [2:0] INDEX_CONFIG = 3'd5;

  logic        psel_pin;
  logic        penable_pin;
  logic        pwrite_pin;
  logic [9:0]  word_pin;
  logic [31:0] pwdata_pin;

  logic        core_ready_sync;
  logic        acknowledge_sync;
  logic        is_id;
  logic        is_status;
  logic        is_core;
  logic [9:0]  core_offset;
  logic        start;
  logic        answered;
  logic        waiting;
  logic        request;
  logic        complete;
  logic        failed;
  logic [31:0] local_data;

  logic [2:0]  hold_index;
  logic        hold_write;
  logic [31:0] hold_wdata;

  logic        core_ready;
  logic        request_sync;
  logic        acknowledge;
  logic        fire;
  logic        write;
  logic [31:0] core_rdata;
  logic [31:0] slot_valid;
  logic [2:0]  error;
  logic [31:0] tile_count;
  logic [31:0] fill_count;
  logic [31:0] spill_count;
  logic        tile_count_clk;
  logic        fill_count_clk;
  logic        spill_count_clk;
  logic [31:0] slot_set;
  logic [31:0] slot_clear;
  logic [2:0]  error_clear;

  logic        row_framing_seen;
  logic        fill_framing_seen;
  logic        tile_start_seen;
  logic        tile_done_seen;
  logic [4:0]  tile_slot_seen;
  logic        fill_start_seen;
  logic [4:0]  fill_start_slot_seen;
  logic        fill_done_seen;
  logic [4:0]  fill_done_slot_seen;
  logic        spill_done_seen;

  // pin registers
  always_ff @(posedge pclk) begin
    psel_pin <= apb_psel;
    penable_pin <= apb_penable;
    pwrite_pin <= apb_pwrite;
    word_pin <= apb_paddr[11:2];
    pwdata_pin <= apb_pwdata;
  end

  // crossings into the apb domain
  mxc_sync u_core_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  mxc_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // address decode
  assign is_id = (word_pin == 10'h000);
  assign is_status = (word_pin == 10'h001);
  assign core_offset = word_pin - 10'h004;
  assign is_core = (core_offset < 10'd6);

  // access control
  // an access is served once, from its first registered cycle with apb_psel, whether that is the setup phase
  // or, after a reset, the access phase
  assign start = psel_pin && !waiting && (!answered || !penable_pin);

  always_comb begin
    complete = 1'b0;
    failed = 1'b0;
    if (waiting) begin
      complete = !core_ready_sync || (request && acknowledge_sync);
      failed = !core_ready_sync;
    end else if (start) begin
      complete = !is_core || !core_ready_sync;
      failed = !(is_id || is_status || is_core) || (is_core && !core_ready_sync);
    end
  end

  always_comb begin
    if (is_id) begin
      local_data = ID_VALUE;
    end else if (is_status) begin
      local_data = {31'd0, core_ready_sync};
    end else begin
      local_data = 32'd0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      answered <= 1'b0;
      waiting <= 1'b0;
      request <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      answered <= complete || (answered && psel_pin && penable_pin);
      apb_pslverr <= complete && failed;
      if (waiting) begin
        if (complete) begin
          waiting <= 1'b0;
          request <= 1'b0;
        end else if (!request && !acknowledge_sync) begin
          request <= 1'b1;
        end
      end else if (start && !complete) begin
        waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_port_rst || apb_rst) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= complete;
    end
  end

  always_ff @(posedge pclk) begin
    if (complete) begin
      if (failed) begin
        apb_prdata <= 32'd0;
      end else if (waiting) begin
        apb_prdata <= core_rdata;
      end else begin
        apb_prdata <= local_data;
      end
    end
  end

  // held for the core while the request is open
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_index <= core_offset[2:0];
      hold_write <= pwrite_pin;
      hold_wdata <= pwdata_pin;
    end
  end

  // core side of the handshake
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  mxc_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // held off in reset, because the reset clears acknowledge while the request is still up, and a second load
  // would change read data that the apb side may already be taking
  assign fire = request_sync && !acknowledge && !core_rst;
  assign write = fire && hold_write;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
    end else if (fire) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fire) begin
      case (hold_index)
        INDEX_SLOT_VALID: core_rdata <= slot_valid;
        INDEX_ERROR: core_rdata <= {29'd0, error};
        INDEX_TILE_COUNT: core_rdata <= tile_count;
        INDEX_FILL_COUNT: core_rdata <= fill_count;
        INDEX_CONFIG: core_rdata <= {31'd0, scale_rule};
        default: core_rdata <= spill_count;
      endcase
    end
  end

  // events
  // registered where they arrive, because they come from units across the strip
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      row_framing_seen <= 1'b0;
      fill_framing_seen <= 1'b0;
      tile_start_seen <= 1'b0;
      tile_done_seen <= 1'b0;
      fill_start_seen <= 1'b0;
      fill_done_seen <= 1'b0;
      spill_done_seen <= 1'b0;
    end else begin
      row_framing_seen <= row_framing_error;
      fill_framing_seen <= fill_framing_error;
      tile_start_seen <= tile_start;
      tile_done_seen <= tile_done;
      fill_start_seen <= fill_start;
      fill_done_seen <= fill_done;
      spill_done_seen <= spill_done;
    end
  end

  always_ff @(posedge core_clk) begin
    tile_slot_seen <= tile_slot;
    fill_start_slot_seen <= fill_start_slot;
    fill_done_slot_seen <= fill_done_slot;
  end

  // core registers
  // a setting event wins over a write 1 to clear in the same cycle
  always_comb begin
    slot_set = 32'd0;
    slot_clear = 32'd0;
    if (write && (hold_index == INDEX_SLOT_VALID)) begin
      slot_clear = hold_wdata;
    end
    if (tile_start_seen) begin
      slot_clear[tile_slot_seen] = 1'b1;
    end
    if (fill_start_seen) begin
      slot_clear[fill_start_slot_seen] = 1'b1;
    end
    if (tile_done_seen) begin
      slot_set[tile_slot_seen] = 1'b1;
    end
    if (fill_done_seen) begin
      slot_set[fill_done_slot_seen] = 1'b1;
    end
  end

  assign error_clear = (write && (hold_index == INDEX_ERROR)) ? hold_wdata[2:0] : 3'b000;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot_valid <= 32'd0;
      error <= 3'b000;
      scale_rule <= 1'b0;
    end else begin
      slot_valid <= (slot_valid & ~slot_clear) | slot_set;
      error <= (error & ~error_clear) | {tile_abandoned, fill_framing_seen, row_framing_seen};
      if (write && (hold_index == INDEX_CONFIG)) begin
        scale_rule <= hold_wdata[0];
      end
    end
  end

  // event counters, each clocked only on its event and in reset
  mxc_clock_gate u_tile_count_gate (
    .clk         (core_clk),
    .enable      (tile_done_seen || core_rst),
    .test_enable (scan_en),
    .gated_clk   (tile_count_clk)
  );

  always_ff @(posedge tile_count_clk) begin
    if (core_rst)
      tile_count <= 32'd0;
    else
      tile_count <= tile_count + {31'd0, tile_done_seen};
  end

  tile_count_held: assert property (@(posedge core_clk)
    !u_tile_count_gate.enable |-> (!core_rst || tile_count === 32'd0) && (core_rst || !tile_done_seen))
  else $error("%m: tile counter would change with the gate closed");

  mxc_clock_gate u_fill_count_gate (
    .clk         (core_clk),
    .enable      (fill_done_seen || core_rst),
    .test_enable (scan_en),
    .gated_clk   (fill_count_clk)
  );

  always_ff @(posedge fill_count_clk) begin
    if (core_rst)
      fill_count <= 32'd0;
    else
      fill_count <= fill_count + {31'd0, fill_done_seen};
  end

  fill_count_held: assert property (@(posedge core_clk)
    !u_fill_count_gate.enable |-> (!core_rst || fill_count === 32'd0) && (core_rst || !fill_done_seen))
  else $error("%m: fill counter would change with the gate closed");

  mxc_clock_gate u_spill_count_gate (
    .clk         (core_clk),
    .enable      (spill_done_seen || core_rst),
    .test_enable (scan_en),
    .gated_clk   (spill_count_clk)
  );

  always_ff @(posedge spill_count_clk) begin
    if (core_rst)
      spill_count <= 32'd0;
    else
      spill_count <= spill_count + {31'd0, spill_done_seen};
  end

  spill_count_held: assert property (@(posedge core_clk)
    !u_spill_count_gate.enable |-> (!core_rst || spill_count === 32'd0) && (core_rst || !spill_done_seen))
  else $error("%m: spill counter would change with the gate closed");

endmodule
