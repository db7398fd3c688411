// one copy of the stash and its two readers, wired as in mxc
module scale_bank_copy #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         pair_next,
  input  logic         pair_soon,
  input  logic         pair_valid,
  input  logic [7:0]   pair_address,
  input  logic [511:0] pair_data,
  input  logic         scale_write,
  input  logic [6:0]   scale_address,
  input  logic [63:0]  scale_data,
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
  output logic         spill_done,
  output logic         fill_start,
  output logic [4:0]   fill_start_slot,
  output logic         fill_done,
  output logic [4:0]   fill_done_slot,
  output logic         fill_framing_error,
  output logic [511:0] bank_data,
  input  logic [511:0] reader_bank_data
);

  logic         read_request;
  logic [31:0]  read_address;
  logic [6:0]   read_scale_address;
  logic         read_grant;
  logic         read_blocked_next;
  logic         write_valid;
  logic [4:0]   write_slot;
  logic [63:0]  scale_bank_data;
  logic         spill_request;
  logic         spill_scale;
  logic [7:0]   spill_address;
  logic [1:0]   spill_bank;
  logic [6:0]   spill_scale_address;
  logic         spill_grant;
  logic         fill_request;
  logic         fill_scale;
  logic [7:0]   fill_address;
  logic [1:0]   fill_bank;
  logic [6:0]   fill_scale_address;
  logic [255:0] fill_data;
  logic [63:0]  fill_scale_data;
  logic         fill_grant;

  // both branches carry one name, so that the copies match register by register
  if (MUTANT) begin : g_stash
    mxc_stash_mutant u_stash (.*);
  end else begin : g_stash
    mxc_stash u_stash (.*);
  end

  mxc_bwd_read u_bwd_read (.*, .bank_data(reader_bank_data));
  mxc_dma_port u_dma_port (.*, .bank_data(reader_bank_data));

endmodule

module scale_bank_miter (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         pair_next,
  input  logic         pair_soon,
  input  logic         pair_valid,
  input  logic [7:0]   pair_address,
  input  logic [511:0] pair_data,
  input  logic         scale_write,
  input  logic [6:0]   scale_address,
  input  logic [63:0]  scale_data,
  input  logic         bwd_req_valid,
  input  logic [4:0]   bwd_req_slot,
  input  logic [4:0]   bwd_req_col,
  input  logic         dma_spill_req_valid,
  input  logic [4:0]   dma_spill_req_slot,
  input  logic         dma_spill_ready,
  input  logic         dma_fill_valid,
  input  logic         dma_fill_first,
  input  logic [4:0]   dma_fill_slot,
  input  logic [255:0] dma_fill_data,
  input  logic         dma_fill_last,
  input  logic [63:0]  scale_read_data
);

  logic         port_rst;
  logic         rst;
  logic         scan_en;
  logic [511:0] bank_data_original;
  logic [511:0] bank_data_mutant;
  logic         reset_seen = 1'b0;

  assign scan_en = 1'b0;

  mxc_reset_sync u_reset (
    .clk       (clk),
    .reset_n   (core_rst_n),
    .scan_mode (1'b0),
    .port_rst  (port_rst),
    .rst       (rst)
  );

  // The element banks are unchanged by the mutant and are asserted below to see the same inputs in both copies,
  // so both copies' readers take the original's element read data.
  scale_bank_copy #(.MUTANT(1'b0)) original (.*,
    .bwd_req_ready(), .bwd_rsp_valid(), .bwd_rsp_codes(), .bwd_rsp_scale(), .dma_spill_req_ready(), .dma_spill_valid(),
    .dma_spill_data(), .dma_spill_last(), .dma_fill_ready(), .spill_done(), .fill_start(), .fill_start_slot(), .fill_done(),
    .fill_done_slot(), .fill_framing_error(), 
    .bank_data(bank_data_original), .reader_bank_data(bank_data_original));
  scale_bank_copy #(.MUTANT(1'b1)) mutant (.*,
    .bwd_req_ready(), .bwd_rsp_valid(), .bwd_rsp_codes(), .bwd_rsp_scale(), .dma_spill_req_ready(), .dma_spill_valid(),
    .dma_spill_data(), .dma_spill_last(), .dma_fill_ready(), .spill_done(), .fill_start(), .fill_start_slot(), .fill_done(),
    .fill_done_slot(), .fill_framing_error(), 
    .bank_data(bank_data_mutant), .reader_bank_data(bank_data_original));

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // stash inputs from the readers
  always_comb begin
    if (reset_seen) begin
      assert (original.read_request == mutant.read_request);
      assert (original.read_address == mutant.read_address);
      assert (original.read_scale_address == mutant.read_scale_address);
      assert (original.spill_request == mutant.spill_request);
      assert (original.spill_scale == mutant.spill_scale);
      assert (original.spill_address == mutant.spill_address);
      assert (original.spill_bank == mutant.spill_bank);
      assert (original.spill_scale_address == mutant.spill_scale_address);
      assert (original.fill_request == mutant.fill_request);
      assert (original.fill_scale == mutant.fill_scale);
      assert (original.fill_address == mutant.fill_address);
      assert (original.fill_bank == mutant.fill_bank);
      assert (original.fill_scale_address == mutant.fill_scale_address);
      assert (original.fill_data == mutant.fill_data);
      assert (original.fill_scale_data == mutant.fill_scale_data);
    end
  end

  // scale bank, same writes and same address whenever both read
  // The macro models take one shared read word per cycle, which stands for the addressed word of one memory.
  logic       original_enable;
  logic       mutant_enable;
  logic       original_write;
  logic       mutant_write;

  assign original_enable = original.g_stash.u_stash.u_scale_bank.ce;
  assign mutant_enable = mutant.g_stash.u_stash.u_scale_bank.ce;
  assign original_write = original_enable && original.g_stash.u_stash.u_scale_bank.we;
  assign mutant_write = mutant_enable && mutant.g_stash.u_stash.u_scale_bank.we;

  always_comb begin
    if (reset_seen) begin
      assert (original_write == mutant_write);
      if (original_write)
        assert (original.g_stash.u_stash.u_scale_bank.wdata == mutant.g_stash.u_stash.u_scale_bank.wdata);
      if (original_write || (original_enable && mutant_enable))
        assert (original.g_stash.u_stash.u_scale_bank.addr == mutant.g_stash.u_stash.u_scale_bank.addr);
    end
  end

  // read word fan-out
  // Registers that the scale read word reaches are equal in the two copies whenever a later stage can still take
  // them. These conditions hold the induction together.
  logic scale_read_equal;
  logic capture_equal;

  assign scale_read_equal = original.scale_bank_data == mutant.scale_bank_data;
  assign capture_equal = original.u_bwd_read.capture_scales == mutant.u_bwd_read.capture_scales;

  always_comb begin
    if (reset_seen) begin
      if (original.u_bwd_read.fetch_valid && original.u_bwd_read.fetch_miss)
        assert (scale_read_equal);
      if (original.u_dma_port.fetch_valid && original.u_dma_port.fetch_scale)
        assert (scale_read_equal);
      if (original.u_bwd_read.tag_valid && !(original.u_bwd_read.fetch_valid && original.u_bwd_read.fetch_miss))
        assert (capture_equal);
      if (original.u_bwd_read.fetch_valid && !original.u_bwd_read.fetch_miss)
        assert (capture_equal);
      if (original.u_bwd_read.select_valid)
        assert (capture_equal);
      if (original.u_bwd_read.unskew_valid)
        assert (original.u_bwd_read.unskew_scale == mutant.u_bwd_read.unskew_scale);
    end
  end

  // spill buffer entries
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic [3:0] quarter_equal;

    assign quarter_equal[0] = original.u_dma_port.g_spill_entry[entry].g_quarter[0].words
                              == mutant.u_dma_port.g_spill_entry[entry].g_quarter[0].words;
    assign quarter_equal[1] = original.u_dma_port.g_spill_entry[entry].g_quarter[1].words
                              == mutant.u_dma_port.g_spill_entry[entry].g_quarter[1].words;
    assign quarter_equal[2] = original.u_dma_port.g_spill_entry[entry].g_quarter[2].words
                              == mutant.u_dma_port.g_spill_entry[entry].g_quarter[2].words;
    assign quarter_equal[3] = original.u_dma_port.g_spill_entry[entry].g_quarter[3].words
                              == mutant.u_dma_port.g_spill_entry[entry].g_quarter[3].words;

    always_comb begin
      if (reset_seen) begin
        if (original.u_dma_port.entry_full[entry])
          assert (&quarter_equal);
        if (original.u_dma_port.entry_full[entry])
          assert (!(original.u_dma_port.fetch_valid && original.u_dma_port.fetch_entry == 2'(entry)));
        if (original.u_dma_port.fetch_valid && original.u_dma_port.fetch_scale && original.u_dma_port.fetch_part == 2'd3
            && original.u_dma_port.fetch_entry == 2'(entry))
          assert (&quarter_equal[2:0]);
        for (int quarter = 0; quarter < 3; quarter++)
          if (original.u_dma_port.spill_active && original.u_dma_port.spill_scale
              && 2'(quarter) < original.u_dma_port.spill_part && original.u_dma_port.write_pointer == 2'(entry)
              && !(original.u_dma_port.fetch_valid && original.u_dma_port.fetch_part == 2'(quarter)))
            assert (quarter_equal[quarter]);
      end
    end
  end

  // spill buffer pointers, the original copy standing for both
  logic [1:0] previous_pointer;

  assign previous_pointer = original.u_dma_port.write_pointer == 2'd0 ? 2'd2 : original.u_dma_port.write_pointer - 2'd1;

  always_comb begin
    if (reset_seen) begin
      assert (original.u_dma_port.read_pointer != 2'd3);
      assert (original.u_dma_port.write_pointer != 2'd3);
      assert ((original.u_dma_port.entry_full & ~original.u_dma_port.entry_busy) == 3'b000);
      if (original.u_dma_port.fetch_valid) begin
        assert (original.u_dma_port.fetch_entry != 2'd3);
        assert (original.u_dma_port.entry_busy[original.u_dma_port.fetch_entry]);
        assert (!original.u_dma_port.entry_full[original.u_dma_port.fetch_entry]);
        if (original.u_dma_port.fetch_scale && original.u_dma_port.fetch_part != 2'd3)
          assert (original.u_dma_port.fetch_entry == original.u_dma_port.write_pointer);
        else
          assert (original.u_dma_port.fetch_entry == previous_pointer);
      end
      if (original.u_dma_port.spill_active && (!original.u_dma_port.spill_scale || original.u_dma_port.spill_reads_done))
        assert (original.u_dma_port.spill_part == 2'd0);
      if (original.u_dma_port.spill_active && original.u_dma_port.spill_scale && original.u_dma_port.spill_part != 2'd0) begin
        assert (original.u_dma_port.entry_busy[original.u_dma_port.write_pointer]);
        assert (!original.u_dma_port.entry_full[original.u_dma_port.write_pointer]);
      end
    end
  end

  // ports of mxc, and the status that the registers block takes
  always_comb begin
    if (reset_seen) begin
      assert (original.bwd_req_ready == mutant.bwd_req_ready);
      assert (original.bwd_rsp_valid == mutant.bwd_rsp_valid);
      assert (original.dma_spill_req_ready == mutant.dma_spill_req_ready);
      assert (original.dma_spill_valid == mutant.dma_spill_valid);
      assert (original.dma_fill_ready == mutant.dma_fill_ready);
      assert (original.spill_done == mutant.spill_done);
      assert (original.fill_start == mutant.fill_start);
      assert (original.fill_start_slot == mutant.fill_start_slot);
      assert (original.fill_done == mutant.fill_done);
      assert (original.fill_done_slot == mutant.fill_done_slot);
      assert (original.fill_framing_error == mutant.fill_framing_error);
`ifdef STRICT
      assert (original.bwd_rsp_codes == mutant.bwd_rsp_codes);
      assert (original.bwd_rsp_scale == mutant.bwd_rsp_scale);
      assert (original.dma_spill_data == mutant.dma_spill_data);
      assert (original.dma_spill_last == mutant.dma_spill_last);
`else
      if (original.bwd_rsp_valid) begin
        assert (original.bwd_rsp_codes == mutant.bwd_rsp_codes);
        assert (original.bwd_rsp_scale == mutant.bwd_rsp_scale);
      end
      if (original.dma_spill_valid) begin
        assert (original.dma_spill_data == mutant.dma_spill_data);
        assert (original.dma_spill_last == mutant.dma_spill_last);
      end
`endif
    end
  end

endmodule
