// Angle table: one 128x64 macro holding the ray direction of every image column.
// The resampler's read always takes the macro. A configuration read or high-word
// write waits in a pending register for a cycle without that read, while a low-word
// write only loads the holding register. The high-word write then commits both
// halves at once, so the resampler never sees a torn entry.
module bev_angle_table
  import bev_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        at_rd_req,
  input  logic [6:0]  at_rd_addr,
  output logic        at_rd_valid,
  output logic [63:0] at_rd_data,

  // configuration access: tb_req for one cycle, tb_ack for one cycle when done
  input  logic        tb_req,
  input  logic        tb_write,
  input  logic [7:0]  tb_addr,
  input  logic [31:0] tb_wdata,
  output logic        tb_ack,
  output logic [31:0] tb_rdata,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        low_write;
  logic        pending;
  logic        pending_write;
  logic        pending_high;
  logic [6:0]  pending_entry;
  logic [31:0] pending_wdata;
  logic [31:0] low_word;
  logic        config_access;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_rdata;
  logic        table_read;
  logic        config_read;
  logic [63:0] read_data;

  // Request decode
  assign low_write = tb_req & tb_write & ~tb_addr[0];
  assign config_access = pending & ~at_rd_req;

  // Low word holding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_word <= '0;
    end else if (low_write) begin
      low_word <= tb_wdata;
    end
  end

  // Pending configuration access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (tb_req && !low_write) begin
      pending <= 1'b1;
    end else if (config_access) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tb_req) begin
      pending_write <= tb_write;
      pending_high <= tb_addr[0];
      pending_entry <= tb_addr[7:1];
      pending_wdata <= tb_wdata;
    end
  end

  // Macro port, resampler first
  assign macro_ce = at_rd_req | pending;
  assign macro_we = config_access & pending_write;
  assign macro_addr = at_rd_req ? at_rd_addr : pending_entry;

  bev_sram_128x64 u_table (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce),
    .we          (macro_we),
    .addr        (macro_addr),
    .wdata       ({pending_wdata, low_word}),
    .rdata       (macro_rdata),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail)
  );

  // Completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
      at_rd_valid <= 1'b0;
      config_read <= 1'b0;
      tb_ack <= 1'b0;
    end else begin
      table_read <= at_rd_req;
      at_rd_valid <= table_read;
      config_read <= config_access & ~pending_write;
      tb_ack <= low_write | macro_we | config_read;
    end
  end

  // Read register, shared by both readers
  // The two reads never complete in one cycle, and the resampler copies the entry
  // when at_rd_valid is high, so a later configuration read may overwrite it.
  always_ff @(posedge clk) begin
    if (table_read || config_read) begin
      read_data <= macro_rdata;
    end
  end

  assign at_rd_data = read_data;
  assign tb_rdata = pending_high ? read_data[63:32] : read_data[31:0];

endmodule
