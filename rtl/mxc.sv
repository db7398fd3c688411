module mxc #(
  parameter int LANES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         vu_valid,
  output logic         vu_ready,
  input  logic [511:0] vu_data,
  input  logic         vu_first,
  input  logic [4:0]   vu_slot,

  output logic         fwd_valid,
  input  logic         fwd_ready,
  output logic [127:0] fwd_codes,
  output logic [7:0]   fwd_scale,
  output logic         fwd_last,

  input  logic         bwd_req_valid,
  output logic         bwd_req_ready,
  input  logic [4:0]   bwd_req_slot,
  input  logic [4:0]   bwd_req_col,
  output logic         bwd_rsp_valid,
  output logic [127:0] bwd_rsp_codes,
  output logic [7:0]   bwd_rsp_scale,

  input  logic         dma_spill_req_valid,
  output logic         dma_spill_req_ready,
  input  logic [4:0]   dma_spill_req_slot,
  output logic         dma_spill_valid,
  input  logic         dma_spill_ready,
  output logic [255:0] dma_spill_data,
  output logic         dma_spill_last,

  input  logic         dma_fill_valid,
  output logic         dma_fill_ready,
  input  logic         dma_fill_first,
  input  logic [4:0]   dma_fill_slot,
  input  logic [255:0] dma_fill_data,
  input  logic         dma_fill_last,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                core_port_rst;
  logic                core_rst;
  logic                apb_port_rst;
  logic                apb_rst;

  logic                forward_ready;
  logic                buffer_ready;
  logic                row_advance;
  logic [511:0]        row_data;
  logic                row_last;
  logic                row_rule;
  logic                row_framing_error;
  logic                tile_abandoned;
  logic                scale_rule;

  logic                copy_valid;
  logic [511:0]        copy_data;
  logic [4:0]          copy_index;
  logic                copy_first;
  logic                copy_last;
  logic [4:0]          copy_slot;
  logic                copy_rule;

  logic [255:0]        column_scales;

  logic                read_valid;
  logic [4:0]          read_row;
  logic                read_part;
  logic [LANES*16-1:0] read_data;
  logic [255:0]        read_scales;
  logic [4:0]          read_slot;

  logic                cq_valid;
  logic [4:0]          cq_row;
  logic [127:0]        cq_codes;
  logic [4:0]          cq_slot;
  logic [255:0]        cq_scales;

  logic                pair_next;
  logic                pair_soon;
  logic                pair_valid;
  logic [7:0]          pair_address;
  logic [511:0]        pair_data;
  logic                scale_write;
  logic [6:0]          scale_address;
  logic [63:0]         scale_data;
  logic                tile_start;
  logic                tile_done;
  logic [4:0]          tile_slot;

  logic                read_request;
  logic [31:0]         read_address;
  logic [6:0]          read_scale_address;
  logic                read_grant;
  logic                read_blocked_next;
  logic                write_valid;
  logic [4:0]          write_slot;
  logic [511:0]        bank_data;
  logic [63:0]         scale_bank_data;

  logic                spill_request;
  logic                spill_scale;
  logic [7:0]          spill_address;
  logic [1:0]          spill_bank;
  logic [6:0]          spill_scale_address;
  logic                spill_grant;
  logic                fill_request;
  logic                fill_scale;
  logic [7:0]          fill_address;
  logic [1:0]          fill_bank;
  logic [6:0]          fill_scale_address;
  logic [255:0]        fill_data;
  logic [63:0]         fill_scale_data;
  logic                fill_grant;
  logic                spill_done;
  logic                fill_start;
  logic [4:0]          fill_start_slot;
  logic                fill_done;
  logic [4:0]          fill_done_slot;
  logic                fill_framing_error;

  // resets
  mxc_reset_sync u_core_reset (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .scan_mode (scan_mode),
    .port_rst  (core_port_rst),
    .rst       (core_rst)
  );

  mxc_reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .port_rst  (apb_port_rst),
    .rst       (apb_rst)
  );

  // forward path
  mxc_in_stage u_in_stage (
    .clk               (core_clk),
    .port_rst          (core_port_rst),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .vu_valid          (vu_valid),
    .vu_ready          (vu_ready),
    .vu_data           (vu_data),
    .vu_first          (vu_first),
    .vu_slot           (vu_slot),
    .scale_rule        (scale_rule),
    .forward_ready     (forward_ready),
    .buffer_ready      (buffer_ready),
    .row_advance       (row_advance),
    .row_data          (row_data),
    .row_last          (row_last),
    .row_rule          (row_rule),
    .copy_valid        (copy_valid),
    .copy_data         (copy_data),
    .copy_index        (copy_index),
    .copy_first        (copy_first),
    .copy_last         (copy_last),
    .copy_slot         (copy_slot),
    .copy_rule         (copy_rule),
    .row_framing_error (row_framing_error),
    .tile_abandoned    (tile_abandoned)
  );

  mxc_row_quant u_row_quant (
    .clk         (core_clk),
    .port_rst    (core_port_rst),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .row_advance (row_advance),
    .row_ready   (forward_ready),
    .row_data    (row_data),
    .row_last    (row_last),
    .row_rule    (row_rule),
    .fwd_valid   (fwd_valid),
    .fwd_ready   (fwd_ready),
    .fwd_codes   (fwd_codes),
    .fwd_scale   (fwd_scale),
    .fwd_last    (fwd_last)
  );

  // backward copy
  for (genvar c = 0; c < 32; c++) begin : column
    mxc_col_tracker u_tracker (
      .clk         (core_clk),
      .rst         (core_rst),
      .row_advance (copy_valid),
      .row_first   (copy_first),
      .row_rule    (copy_rule),
      .magnitude   (copy_data[16*c +: 15]),
      .scale       (column_scales[8*c +: 8])
    );
  end

  mxc_tile_buf #(
    .LANES (LANES)
  ) u_tile_buf (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .row_advance   (copy_valid),
    .row_ready     (buffer_ready),
    .row_data      (copy_data),
    .row_index     (copy_index),
    .row_last      (copy_last),
    .row_slot      (copy_slot),
    .column_scales (column_scales),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_part     (read_part),
    .read_data     (read_data),
    .read_scales   (read_scales),
    .read_slot     (read_slot)
  );

  mxc_col_quant #(
    .LANES (LANES)
  ) u_col_quant (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_row    (read_row),
    .read_part   (read_part),
    .read_data   (read_data),
    .read_scales (read_scales),
    .read_slot   (read_slot),
    .cq_valid    (cq_valid),
    .cq_row      (cq_row),
    .cq_codes    (cq_codes),
    .cq_slot     (cq_slot),
    .cq_scales   (cq_scales)
  );

  mxc_transpose u_transpose (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .cq_valid      (cq_valid),
    .cq_row        (cq_row),
    .cq_codes      (cq_codes),
    .cq_slot       (cq_slot),
    .cq_scales     (cq_scales),
    .pair_next     (pair_next),
    .pair_soon     (pair_soon),
    .pair_valid    (pair_valid),
    .pair_address  (pair_address),
    .pair_data     (pair_data),
    .scale_write   (scale_write),
    .scale_address (scale_address),
    .scale_data    (scale_data),
    .tile_start    (tile_start),
    .tile_done     (tile_done),
    .tile_slot     (tile_slot)
  );

  // stash and its readers
  mxc_stash u_stash (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .pair_next           (pair_next),
    .pair_soon           (pair_soon),
    .pair_valid          (pair_valid),
    .pair_address        (pair_address),
    .pair_data           (pair_data),
    .scale_write         (scale_write),
    .scale_address       (scale_address),
    .scale_data          (scale_data),
    .read_request        (read_request),
    .read_address        (read_address),
    .read_scale_address  (read_scale_address),
    .read_grant          (read_grant),
    .read_blocked_next   (read_blocked_next),
    .spill_request       (spill_request),
    .spill_scale         (spill_scale),
    .spill_address       (spill_address),
    .spill_bank          (spill_bank),
    .spill_scale_address (spill_scale_address),
    .spill_grant         (spill_grant),
    .fill_request        (fill_request),
    .fill_scale          (fill_scale),
    .fill_address        (fill_address),
    .fill_bank           (fill_bank),
    .fill_scale_address  (fill_scale_address),
    .fill_data           (fill_data),
    .fill_scale_data     (fill_scale_data),
    .fill_grant          (fill_grant),
    .write_valid         (write_valid),
    .write_slot          (write_slot),
    .bank_data           (bank_data),
    .scale_bank_data     (scale_bank_data)
  );

  mxc_bwd_read u_bwd_read (
    .clk                (core_clk),
    .rst                (core_rst),
    .port_rst           (core_port_rst),
    .scan_en            (scan_en),
    .bwd_req_valid      (bwd_req_valid),
    .bwd_req_ready      (bwd_req_ready),
    .bwd_req_slot       (bwd_req_slot),
    .bwd_req_col        (bwd_req_col),
    .bwd_rsp_valid      (bwd_rsp_valid),
    .bwd_rsp_codes      (bwd_rsp_codes),
    .bwd_rsp_scale      (bwd_rsp_scale),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_scale_address (read_scale_address),
    .read_grant         (read_grant),
    .read_blocked_next  (read_blocked_next),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .bank_data          (bank_data),
    .scale_bank_data    (scale_bank_data)
  );

  mxc_dma_port u_dma_port (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .port_rst            (core_port_rst),
    .scan_en             (scan_en),
    .dma_spill_req_valid (dma_spill_req_valid),
    .dma_spill_req_ready (dma_spill_req_ready),
    .dma_spill_req_slot  (dma_spill_req_slot),
    .dma_spill_valid     (dma_spill_valid),
    .dma_spill_ready     (dma_spill_ready),
    .dma_spill_data      (dma_spill_data),
    .dma_spill_last      (dma_spill_last),
    .dma_fill_valid      (dma_fill_valid),
    .dma_fill_ready      (dma_fill_ready),
    .dma_fill_first      (dma_fill_first),
    .dma_fill_slot       (dma_fill_slot),
    .dma_fill_data       (dma_fill_data),
    .dma_fill_last       (dma_fill_last),
    .spill_request       (spill_request),
    .spill_scale         (spill_scale),
    .spill_address       (spill_address),
    .spill_bank          (spill_bank),
    .spill_scale_address (spill_scale_address),
    .spill_grant         (spill_grant),
    .fill_request        (fill_request),
    .fill_scale          (fill_scale),
    .fill_address        (fill_address),
    .fill_bank           (fill_bank),
    .fill_scale_address  (fill_scale_address),
    .fill_data           (fill_data),
    .fill_scale_data     (fill_scale_data),
    .fill_grant          (fill_grant),
    .bank_data           (bank_data),
    .scale_bank_data     (scale_bank_data),
    .spill_done          (spill_done),
    .fill_start          (fill_start),
    .fill_start_slot     (fill_start_slot),
    .fill_done           (fill_done),
    .fill_done_slot      (fill_done_slot),
    .fill_framing_error  (fill_framing_error)
  );

  // stash macro enables
  // The checks sit here because the enables are in the stash and the loads of the read data in its readers. A
  // read is loaded one cycle later by the backward capture, or by the spill buffer, which takes the two banks of a
  // beat (fetch_bank and the bank above it) or one scale word. The backward capture is named by its load condition,
  // not by its clock gate, whose reset term would still be sampled at the first edge after a reset.
  for (genvar bank = 0; bank < 4; bank++) begin : bank_check
    bank_enable_used: assert property (@(posedge core_clk) disable iff (core_rst)
      u_stash.g_bank[bank].u_bank.ce && !u_stash.g_bank[bank].u_bank.we
        |=> (u_bwd_read.fetch_valid && u_bwd_read.fetch_miss)
          || (u_dma_port.fetch_valid && !u_dma_port.fetch_scale
            && (u_dma_port.fetch_bank == 2'(bank) || u_dma_port.fetch_bank + 2'd1 == 2'(bank))));

    bank_capture_read: assert property (@(posedge core_clk) disable iff (core_rst)
      u_bwd_read.fetch_valid && u_bwd_read.fetch_miss
        |-> $past(u_stash.g_bank[bank].u_bank.ce && !u_stash.g_bank[bank].u_bank.we));

    bank_spill_read: assert property (@(posedge core_clk) disable iff (core_rst)
      u_dma_port.fetch_valid && !u_dma_port.fetch_scale
        && (u_dma_port.fetch_bank == 2'(bank) || u_dma_port.fetch_bank + 2'd1 == 2'(bank))
        |-> $past(u_stash.g_bank[bank].u_bank.ce && !u_stash.g_bank[bank].u_bank.we));
  end

  scale_enable_used: assert property (@(posedge core_clk) disable iff (core_rst)
    u_stash.u_scale_bank.ce && !u_stash.u_scale_bank.we
      |=> (u_bwd_read.fetch_valid && u_bwd_read.fetch_miss) || (u_dma_port.fetch_valid && u_dma_port.fetch_scale));

  scale_capture_read: assert property (@(posedge core_clk) disable iff (core_rst)
    u_bwd_read.fetch_valid && u_bwd_read.fetch_miss
      |-> $past(u_stash.u_scale_bank.ce && !u_stash.u_scale_bank.we));

  scale_spill_read: assert property (@(posedge core_clk) disable iff (core_rst)
    u_dma_port.fetch_valid && u_dma_port.fetch_scale
      |-> $past(u_stash.u_scale_bank.ce && !u_stash.u_scale_bank.we));

  // registers
  mxc_apb_regs u_apb_regs (
    .pclk               (pclk),
    .apb_port_rst       (apb_port_rst),
    .apb_rst            (apb_rst),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .row_framing_error  (row_framing_error),
    .fill_framing_error (fill_framing_error),
    .tile_abandoned     (tile_abandoned),
    .tile_start         (tile_start),
    .tile_done          (tile_done),
    .tile_slot          (tile_slot),
    .fill_start         (fill_start),
    .fill_start_slot    (fill_start_slot),
    .fill_done          (fill_done),
    .fill_done_slot     (fill_done_slot),
    .spill_done         (spill_done),
    .scale_rule         (scale_rule)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'h0000;

endmodule
