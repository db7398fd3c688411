module mxc_tile_buf #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 row_advance,
  output logic                 row_ready,
  input  logic [511:0]         row_data,
  input  logic [4:0]           row_index,
  input  logic                 row_last,
  input  logic [4:0]           row_slot,

  input  logic [255:0]         column_scales,

  output logic                 read_valid,
  output logic [4:0]           read_row,
  output logic                 read_part,
  output logic [LANES*16-1:0]  read_data,
  output logic [255:0]         read_scales,
  output logic [4:0]           read_slot
);

  // two parts to a reread row at 16 lanes
  localparam int PARTS = 512 / (LANES * 16);
  localparam int COUNT_BITS = (PARTS == 2) ? 6 : 5;
  localparam logic [COUNT_BITS-1:0] LAST_READ = '1;

  logic                  write_half;
  logic                  write_last;
  logic [4:0]            slot [2];
  logic [255:0]          scales [2];
  logic                  scale_load_1;
  logic                  scale_load_2;
  logic                  scale_half_1;
  logic                  scale_half_2;

  logic                  read_active;
  logic                  read_half;
  logic [COUNT_BITS-1:0] read_count;
  logic                  read_final;
  logic                  start;
  logic                  start_half;
  logic [4:0]            address_row;
  logic                  address_part;

  logic                  access_valid;
  logic                  access_half;
  logic [4:0]            access_row;
  logic                  access_part;

  logic [255:0]          ram_rdata [2][2];
  logic [LANES*16-1:0]   selected;
  logic                  capture_clk;
  logic                  capture_half;

  // write side
  assign write_last = row_advance && row_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_half <= 1'b0;
    end else if (write_last) begin
      write_half <= !write_half;
    end
  end

  always_ff @(posedge clk) begin
    if (write_last) begin
      slot[write_half] <= row_slot;
    end
  end

  // column scales of a half
  // the trackers hold the final maxima in the second cycle after row 31 is written
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_load_1 <= 1'b0;
      scale_load_2 <= 1'b0;
    end else begin
      scale_load_1 <= write_last;
      scale_load_2 <= scale_load_1;
    end
  end

  always_ff @(posedge clk) begin
    scale_half_1 <= write_half;
    scale_half_2 <= scale_half_1;
  end

  // each half's scales clocked only when that half's scales land, once a tile
  for (genvar h = 0; h < 2; h++) begin : scale_gate
    logic         scale_load;
    logic         scale_clk;
    logic [255:0] half_scales;

    assign scale_load = (scale_load_2 && (scale_half_2 == 1'(h))) || rst;

    mxc_clock_gate u_gate (
      .clk         (clk),
      .enable      (scale_load),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      half_scales <= column_scales;
    end

    assign scales[h] = half_scales;

    scales_held: assert property (@(posedge clk)
      !u_gate.enable |-> !(scale_load_2 && (scale_half_2 == 1'(h))) || column_scales === half_scales)
    else $error("%m: column scales of half %0d would change with the gate closed", h);
  end

  // reread engine
  assign read_final = read_active && (read_count == LAST_READ);

  if (PARTS == 2) begin : throttle
    logic [1:0] full;
    logic [1:0] full_next;
    logic [1:0] queued;
    logic       next_half;
    logic       engine_free;
    logic       half_next;
    logic [4:0] index_seen;
    logic [4:0] index_next;
    logic       last_soon;

    // a half takes a new tile only after its reread, and a full half waits while the other is reread
    assign engine_free = !read_active || read_final;
    assign start = engine_free && (queued[next_half] || (write_last && (write_half == next_half)));
    assign start_half = next_half;

    always_comb begin
      for (int h = 0; h < 2; h++) begin
        if (write_last && (write_half == 1'(h)))
          full_next[h] = 1'b1;
        else if (read_final && (read_half == 1'(h)))
          full_next[h] = 1'b0;
        else
          full_next[h] = full[h];
      end
    end

    // Ready goes into the registered vu_ready, so it is for a row taken one edge after the next. The row taken
    // at the next edge may still be row 31 and turn the writes to the other half.
    assign half_next = write_half ^ write_last;
    assign index_next = row_advance ? row_index : index_seen;
    assign last_soon = (index_next == 5'd30);
    assign row_ready = !full_next[half_next] && (!last_soon || !full_next[!half_next]);

    always_ff @(posedge clk) begin
      if (rst)
        index_seen <= 5'd0;
      else if (row_advance)
        index_seen <= row_index;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        full <= 2'b00;
        queued <= 2'b00;
        next_half <= 1'b0;
      end else begin
        full <= full_next;
        for (int h = 0; h < 2; h++) begin
          if (start && (next_half == 1'(h))) begin
            queued[h] <= 1'b0;
          end else if (write_last && (write_half == 1'(h))) begin
            queued[h] <= 1'b1;
          end
        end
        if (start) begin
          next_half <= !next_half;
        end
      end
    end
  end else begin : direct
    // the reread starts in the cycle after row 31 is written and lasts exactly as long as the next tile takes
    // to land, so it ends before any later tile can write the same half
    assign start = write_last;
    assign start_half = write_half;
    assign row_ready = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_half <= 1'b0;
      read_count <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      read_half <= start_half;
      read_count <= '0;
    end else if (read_final) begin
      read_active <= 1'b0;
    end else if (read_active) begin
      read_count <= read_count + 1'b1;
    end
  end

  if (PARTS == 2) begin : two_parts
    assign address_row = read_count[5:1];
    assign address_part = read_count[0];
  end else begin : one_part
    assign address_row = read_count[4:0];
    assign address_part = 1'b0;
  end

  // macros, elements 0 to 15 of a row in part 0 and 16 to 31 in part 1
  for (genvar h = 0; h < 2; h++) begin : half
    for (genvar p = 0; p < 2; p++) begin : part
      logic       write;
      logic       read;
      logic [5:0] address;

      assign write = row_advance && (write_half == 1'(h));
      assign read = read_active && (read_half == 1'(h)) && ((PARTS == 1) || (address_part == 1'(p)));
      assign address = write ? {1'b0, row_index} : {1'b0, address_row};

      mxc_sram_64x256 u_sram (
        .clk   (clk),
        .ce    (write || read),
        .we    (write),
        .addr  (address),
        .wdata (row_data[256*p +: 256]),
        .rdata (ram_rdata[h][p])
      );
    end
  end

  // read capture, two cycles after the address
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_valid <= read_active;
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_half <= read_half;
    access_row <= address_row;
    access_part <= address_part;
  end

  if (PARTS == 2) begin : select_part
    assign selected = ram_rdata[access_half][access_part];
  end else begin : select_half
    assign selected = {ram_rdata[access_half][1], ram_rdata[access_half][0]};
  end

  mxc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= selected;
  end

  always_ff @(posedge clk) begin
    capture_half <= access_half;
    read_row <= access_row;
    read_part <= access_part;
  end

  assign read_scales = scales[capture_half];
  assign read_slot = slot[capture_half];

  // macro enables, each read loaded by the capture in the next cycle
  for (genvar h = 0; h < 2; h++) begin : half_check
    for (genvar p = 0; p < 2; p++) begin : part_check
      enable_used: assert property (@(posedge clk) disable iff (rst)
        half[h].part[p].u_sram.ce && !half[h].part[p].u_sram.we
          |=> u_capture_gate.enable && access_half == 1'(h) && (PARTS == 1 || access_part == 1'(p)));

      capture_read: assert property (@(posedge clk) disable iff (rst)
        u_capture_gate.enable && access_half == 1'(h) && (PARTS == 1 || access_part == 1'(p))
          |-> $past(half[h].part[p].u_sram.ce && !half[h].part[p].u_sram.we));
    end
  end

endmodule
