// Column buffer: two banks of three 64x256 macros with their read registers.
// A bank is either filling or full, so a macro never sees a read and a write in one cycle, and the
// write simply takes the port when it comes. The read registers below the row select the bank and are
// clocked only in the cycle after a read, so they hold the word until the next read of their role.
module bev_col_buffer
  import bev_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // write port from bev_col_in; macro 0 depth, 1 features A, 2 features B
  input  logic         cb_wr_en,
  input  logic         cb_wr_bank,
  input  logic [1:0]   cb_wr_macro,
  input  logic [5:0]   cb_wr_addr,
  input  logic [255:0] cb_wr_data,

  // depth read; data registered below the row, valid two cycles after depth_rd_en
  input  logic         depth_rd_en,
  input  logic         depth_rd_bank,
  input  logic [5:0]   depth_rd_addr,
  output logic [255:0] depth_rd_data,

  // feature reads, [0] macro A and [1] macro B; data {B, A}, valid two cycles after
  input  logic [1:0]   feat_rd_en,
  input  logic         feat_rd_bank,
  input  logic [11:0]  feat_rd_addr,
  output logic [511:0] feat_rd_data,

  // memory BIST, shared by the six macros
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [5:0]   bist_fail
);

  // Macro m = 3 * bank + role, role 0 depth, 1 features A, 2 features B
  logic [5:0]   macro_ce;
  logic [5:0]   macro_we;
  logic [5:0]   macro_addr [6];
  logic [255:0] macro_rdata [6];

  logic [2:0]   role_read;
  logic [2:0]   role_bank;
  logic [5:0]   role_addr [3];

  logic [2:0]   read_pending;
  logic [2:0]   read_bank;
  logic [255:0] feature_a_data;
  logic [255:0] feature_b_data;
  logic         depth_clk;
  logic         feature_a_clk;
  logic         feature_b_clk;

  // Read requests by role
  assign role_read = {feat_rd_en[1], feat_rd_en[0], depth_rd_en};
  assign role_bank = {feat_rd_bank, feat_rd_bank, depth_rd_bank};
  assign role_addr[0] = depth_rd_addr;
  assign role_addr[1] = feat_rd_addr[5:0];
  assign role_addr[2] = feat_rd_addr[11:6];

  // Port select
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int role = 0; role < 3; role++) begin
        macro_we[3 * bank + role] = cb_wr_en && cb_wr_bank == bank[0] && cb_wr_macro == role[1:0];
        macro_ce[3 * bank + role] = macro_we[3 * bank + role]
                                    | (role_read[role] && role_bank[role] == bank[0]);
        macro_addr[3 * bank + role] = macro_we[3 * bank + role] ? cb_wr_addr : role_addr[role];
      end
    end
  end

  // Macros
  bev_sram_64x256 u_bank0_depth (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce[0]),
    .we          (macro_we[0]),
    .addr        (macro_addr[0]),
    .wdata       (cb_wr_data),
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

  bev_sram_64x256 u_bank0_feat_a (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce[1]),
    .we          (macro_we[1]),
    .addr        (macro_addr[1]),
    .wdata       (cb_wr_data),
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

  bev_sram_64x256 u_bank0_feat_b (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce[2]),
    .we          (macro_we[2]),
    .addr        (macro_addr[2]),
    .wdata       (cb_wr_data),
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

  bev_sram_64x256 u_bank1_depth (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce[3]),
    .we          (macro_we[3]),
    .addr        (macro_addr[3]),
    .wdata       (cb_wr_data),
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

  bev_sram_64x256 u_bank1_feat_a (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce[4]),
    .we          (macro_we[4]),
    .addr        (macro_addr[4]),
    .wdata       (cb_wr_data),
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

  bev_sram_64x256 u_bank1_feat_b (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce[5]),
    .we          (macro_we[5]),
    .addr        (macro_addr[5]),
    .wdata       (cb_wr_data),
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

  // Read in flight, one cycle behind the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 3'b000;
    end else begin
      read_pending <= role_read;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= role_bank;
  end

  // Read register clocks
  bev_clock_gate u_depth_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read_pending[0]),
    .scan_en (scan_en),
    .gclk    (depth_clk)
  );

  bev_clock_gate u_feature_a_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read_pending[1]),
    .scan_en (scan_en),
    .gclk    (feature_a_clk)
  );

  bev_clock_gate u_feature_b_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read_pending[2]),
    .scan_en (scan_en),
    .gclk    (feature_b_clk)
  );

  // Read registers with bank select
  always_ff @(posedge depth_clk) begin
    depth_rd_data <= read_bank[0] ? macro_rdata[3] : macro_rdata[0];
  end

  always_ff @(posedge feature_a_clk) begin
    feature_a_data <= read_bank[1] ? macro_rdata[4] : macro_rdata[1];
  end

  always_ff @(posedge feature_b_clk) begin
    feature_b_data <= read_bank[2] ? macro_rdata[5] : macro_rdata[2];
  end

  assign feat_rd_data = {feature_b_data, feature_a_data};

  // A bank is never read and written in one cycle. The check waits for a known
  // reset, since the partition's reset pin is unknown for its first edges.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(cb_wr_en && |(role_read & ~(role_bank ^ {3{cb_wr_bank}}))));

endmodule
