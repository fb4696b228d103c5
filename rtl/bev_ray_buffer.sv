// Ray buffer: six 64x256 macros, one bin of 96 channels per address, shared by the
// ray writer and the resampler. A slice write always takes its macros, and the
// resampler's read of a whole bin is granted in any cycle without a write, then
// leaves through the read register below the row two cycles after the grant. Full
// bits per bin and a two-entry FIFO of column tags tell each side what it may use.
module bev_ray_buffer
  import bev_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,

  // write port; a write always wins the macros
  input  logic                      rw_en,
  input  logic [5:0]                rw_bin,
  input  logic [6:0]                rw_chan,
  input  logic [LANES*RAY_BITS-1:0] rw_data,
  input  logic                      rw_bin_last,
  input  logic [6:0]                rw_column,

  output logic [63:0]               bin_full,

  // column tags, pushed by the write that completes bin 0
  output logic                      tag_valid,
  output logic [6:0]                tag_column,
  input  logic                      tag_pop,

  // resampler read of a whole bin; rd_valid and rd_data two cycles after the grant
  input  logic                      rd_req,
  input  logic [5:0]                rd_bin,
  output logic                      rd_grant,
  output logic                      rd_valid,
  output logic [BIN_BITS-1:0]       rd_data,

  input  logic                      bist_en,
  input  logic                      bist_ce,
  input  logic                      bist_we,
  input  logic [5:0]                bist_addr,
  input  logic                      bist_wbit,
  input  logic                      bist_check,
  input  logic                      bist_expect,
  output logic [5:0]                bist_fail,

  output logic                      empty
);

  localparam int SLICE_MACROS = LANES * RAY_BITS / BEAT_BITS;

  logic [RAY_MACROS-1:0] macro_write;
  logic [RAY_MACROS-1:0] macro_ce;
  logic [5:0]            macro_addr;
  logic [BEAT_BITS-1:0]  macro_wdata [RAY_MACROS];
  logic [BEAT_BITS-1:0]  macro_rdata [RAY_MACROS];
  logic [RAY_MACROS-1:0] read_clock;
  logic                  read_issued;
  logic                  tag_push;
  logic                  tag_next_valid;
  logic [6:0]            tag_next_column;
  logic                  tag_tail_valid;
  logic [6:0]            tag_tail_column;

  // Read grant
  // The grant is combinational, so the resampler sees it in its request cycle and
  // the macros read in that same cycle. A bin read needs all six macros, so a write
  // to any slice holds it off.
  assign rd_grant = rd_req & ~rw_en;

  // Macro ports
  // A slice starts at a multiple of LANES, so macro m always takes the same part of
  // the write word and only its enable depends on the slice.
  assign macro_addr = rw_en ? rw_bin : rd_bin;

  for (genvar m = 0; m < RAY_MACROS; m++) begin : g_port
    assign macro_write[m] = rw_en & (rw_chan == 7'((m / SLICE_MACROS) * LANES));
    assign macro_wdata[m] = rw_data[(m % SLICE_MACROS) * BEAT_BITS +: BEAT_BITS];
    assign macro_ce[m] = macro_write[m] | rd_grant;
  end

  // Macros, channel group g in u_ray(2g) and u_ray(2g+1)
  bev_sram_64x256 u_ray0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce[0]),
    .we          (macro_write[0]),
    .addr        (macro_addr),
    .wdata       (macro_wdata[0]),
    .rdata       (macro_rdata[0]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  bev_sram_64x256 u_ray1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce[1]),
    .we          (macro_write[1]),
    .addr        (macro_addr),
    .wdata       (macro_wdata[1]),
    .rdata       (macro_rdata[1]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

  bev_sram_64x256 u_ray2 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce[2]),
    .we          (macro_write[2]),
    .addr        (macro_addr),
    .wdata       (macro_wdata[2]),
    .rdata       (macro_rdata[2]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[2])
  );

  bev_sram_64x256 u_ray3 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce[3]),
    .we          (macro_write[3]),
    .addr        (macro_addr),
    .wdata       (macro_wdata[3]),
    .rdata       (macro_rdata[3]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[3])
  );

  bev_sram_64x256 u_ray4 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce[4]),
    .we          (macro_write[4]),
    .addr        (macro_addr),
    .wdata       (macro_wdata[4]),
    .rdata       (macro_rdata[4]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[4])
  );

  bev_sram_64x256 u_ray5 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce[5]),
    .we          (macro_write[5]),
    .addr        (macro_addr),
    .wdata       (macro_wdata[5]),
    .rdata       (macro_rdata[5]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[5])
  );

  // Read timing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_issued <= rd_grant;
      rd_valid <= read_issued;
    end
  end

  // Read register, one gate per macro
  for (genvar m = 0; m < RAY_MACROS; m++) begin : g_read
    logic [BEAT_BITS-1:0] read_word;

    bev_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (read_issued),
      .scan_en (scan_en),
      .gclk    (read_clock[m])
    );

    always_ff @(posedge read_clock[m]) begin
      read_word <= macro_rdata[m];
    end

    assign rd_data[m * BEAT_BITS +: BEAT_BITS] = read_word;
  end

  // Bin slots
  // Grants and writes never share a cycle, so a set and a clear never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_full <= '0;
    end else begin
      if (rw_en && rw_bin_last) begin
        bin_full[rw_bin] <= 1'b1;
      end
      if (rd_grant) begin
        bin_full[rd_bin] <= 1'b0;
      end
    end
  end

  // Column tag FIFO
  // A third tag cannot arrive: bin 0 of a column is written only after the
  // resampler has read bin 0 of the one before, which it does after popping the
  // tag ahead of that.
  assign tag_push = rw_en & rw_bin_last & (rw_bin == 6'd0);
  assign tag_next_valid = (tag_valid & ~tag_pop) | tag_tail_valid | tag_push;
  assign tag_next_column = tag_tail_valid ? tag_tail_column : rw_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_tail_valid <= 1'b0;
    end else begin
      tag_valid <= tag_next_valid;
      if (tag_tail_valid) begin
        tag_tail_valid <= tag_push | ~tag_pop;
      end else begin
        tag_tail_valid <= tag_valid & ~tag_pop & tag_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!tag_valid || tag_pop) begin
      tag_column <= tag_next_column;
    end
    if (tag_push) begin
      tag_tail_column <= rw_column;
    end
  end

  assign empty = ~(|bin_full) & ~tag_valid;

endmodule
