// MAC array and ray writer against their mutant copy, from one power-up state and a reset in the first cycle
module mac_writer_miter
  import bev_pkg::*;
(
  input  logic         rst_n,
  input  logic [1:0]   bank_full,
  input  logic [13:0]  bank_column,
  input  logic [255:0] depth_rd_data,
  input  logic [511:0] feat_rd_data,
  input  logic [63:0]  bin_full
);

  localparam int GROUP_LANES = 8;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int MUTATED_GROUP = 1;

  // Clock and first cycle
  (* gclk *) logic formal_clock;
  logic clk;
  logic initial_cycle = 1'b1;

  always_ff @(posedge formal_clock) begin
    clk <= ~clk;
  end

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  // Both copies
  logic [1:0]                golden_bank_release, mutant_bank_release;
  logic                      golden_depth_rd_en, mutant_depth_rd_en;
  logic                      golden_depth_rd_bank, mutant_depth_rd_bank;
  logic [5:0]                golden_depth_rd_addr, mutant_depth_rd_addr;
  logic [1:0]                golden_feat_rd_en, mutant_feat_rd_en;
  logic                      golden_feat_rd_bank, mutant_feat_rd_bank;
  logic [11:0]               golden_feat_rd_addr, mutant_feat_rd_addr;
  logic                      golden_busy, mutant_busy;
  logic [63:0]               golden_ray_bin_free, mutant_ray_bin_free;
  logic                      golden_rw_en, mutant_rw_en;
  logic [5:0]                golden_rw_bin, mutant_rw_bin;
  logic [6:0]                golden_rw_chan, mutant_rw_chan;
  logic [LANES*RAY_BITS-1:0] golden_rw_data_taken, mutant_rw_data_taken;
  logic                      golden_rw_bin_last, mutant_rw_bin_last;
  logic [6:0]                golden_rw_column, mutant_rw_column;

  bev_mac_writer_view golden (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .bank_full     (bank_full),
    .bank_column   (bank_column),
    .bank_release  (golden_bank_release),
    .depth_rd_en   (golden_depth_rd_en),
    .depth_rd_bank (golden_depth_rd_bank),
    .depth_rd_addr (golden_depth_rd_addr),
    .depth_rd_data (depth_rd_data),
    .feat_rd_en    (golden_feat_rd_en),
    .feat_rd_bank  (golden_feat_rd_bank),
    .feat_rd_addr  (golden_feat_rd_addr),
    .feat_rd_data  (feat_rd_data),
    .busy          (golden_busy),
    .bin_full      (bin_full),
    .ray_bin_free  (golden_ray_bin_free),
    .rw_en         (golden_rw_en),
    .rw_bin        (golden_rw_bin),
    .rw_chan       (golden_rw_chan),
    .rw_data_taken (golden_rw_data_taken),
    .rw_bin_last   (golden_rw_bin_last),
    .rw_column     (golden_rw_column)
  );

  bev_mac_writer_view_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .bank_full     (bank_full),
    .bank_column   (bank_column),
    .bank_release  (mutant_bank_release),
    .depth_rd_en   (mutant_depth_rd_en),
    .depth_rd_bank (mutant_depth_rd_bank),
    .depth_rd_addr (mutant_depth_rd_addr),
    .depth_rd_data (depth_rd_data),
    .feat_rd_en    (mutant_feat_rd_en),
    .feat_rd_bank  (mutant_feat_rd_bank),
    .feat_rd_addr  (mutant_feat_rd_addr),
    .feat_rd_data  (feat_rd_data),
    .busy          (mutant_busy),
    .bin_full      (bin_full),
    .ray_bin_free  (mutant_ray_bin_free),
    .rw_en         (mutant_rw_en),
    .rw_bin        (mutant_rw_bin),
    .rw_chan       (mutant_rw_chan),
    .rw_data_taken (mutant_rw_data_taken),
    .rw_bin_last   (mutant_rw_bin_last),
    .rw_column     (mutant_rw_column)
  );

  // Sequencer, controls and ray writer
  logic same_control;

  assign same_control =
    (golden.u_mac_array.run == mutant.u_mac_array.run) &&
    (golden.u_mac_array.rd_ptr == mutant.u_mac_array.rd_ptr) &&
    (golden.u_mac_array.cursor_bin == mutant.u_mac_array.cursor_bin) &&
    (golden.u_mac_array.cursor_slice == mutant.u_mac_array.cursor_slice) &&
    (golden.u_mac_array.cursor_row == mutant.u_mac_array.cursor_row) &&
    (golden.u_mac_array.depth_rd_en == mutant.u_mac_array.depth_rd_en) &&
    (golden.u_mac_array.feat_rd_en == mutant.u_mac_array.feat_rd_en) &&
    (golden.u_mac_array.bank_release == mutant.u_mac_array.bank_release) &&
    (golden.u_mac_array.depth_rd_bank == mutant.u_mac_array.depth_rd_bank) &&
    (golden.u_mac_array.depth_rd_addr == mutant.u_mac_array.depth_rd_addr) &&
    (golden.u_mac_array.feat_rd_bank == mutant.u_mac_array.feat_rd_bank) &&
    (golden.u_mac_array.feat_rd_addr == mutant.u_mac_array.feat_rd_addr) &&
    (golden.u_mac_array.acc_bin == mutant.u_mac_array.acc_bin) &&
    (golden.u_mac_array.acc_chan == mutant.u_mac_array.acc_chan) &&
    (golden.u_mac_array.acc_bin_last == mutant.u_mac_array.acc_bin_last) &&
    (golden.u_mac_array.acc_column == mutant.u_mac_array.acc_column) &&
    (golden.u_mac_array.issue_valid == mutant.u_mac_array.issue_valid) &&
    (golden.u_mac_array.issue_first == mutant.u_mac_array.issue_first) &&
    (golden.u_mac_array.issue_last == mutant.u_mac_array.issue_last) &&
    (golden.u_mac_array.issue_row == mutant.u_mac_array.issue_row) &&
    (golden.u_mac_array.issue_slice == mutant.u_mac_array.issue_slice) &&
    (golden.u_mac_array.valid_d1 == mutant.u_mac_array.valid_d1) &&
    (golden.u_mac_array.first_d1 == mutant.u_mac_array.first_d1) &&
    (golden.u_mac_array.last_d1 == mutant.u_mac_array.last_d1) &&
    (golden.u_mac_array.slice_d1 == mutant.u_mac_array.slice_d1) &&
    (golden.u_mac_array.valid_d2 == mutant.u_mac_array.valid_d2) &&
    (golden.u_mac_array.first_d2 == mutant.u_mac_array.first_d2) &&
    (golden.u_mac_array.last_d2 == mutant.u_mac_array.last_d2) &&
    (golden.u_mac_array.valid_d3 == mutant.u_mac_array.valid_d3) &&
    (golden.u_mac_array.first_d3 == mutant.u_mac_array.first_d3) &&
    (golden.u_mac_array.last_d3 == mutant.u_mac_array.last_d3) &&
    (golden.u_mac_array.last_d4 == mutant.u_mac_array.last_d4) &&
    (golden.u_mac_array.acc_valid == mutant.u_mac_array.acc_valid) &&
    (golden.u_mac_array.busy == mutant.u_mac_array.busy) &&
    (golden.u_mac_array.row_select == mutant.u_mac_array.row_select) &&
    (golden.u_mac_array.depth_byte == mutant.u_mac_array.depth_byte) &&
    (golden.u_mac_array.enable_copy == mutant.u_mac_array.enable_copy) &&
    (golden.u_mac_array.load_copy == mutant.u_mac_array.load_copy) &&
    (golden.u_ray_writer.rw_en == mutant.u_ray_writer.rw_en) &&
    (golden.u_ray_writer.rw_bin == mutant.u_ray_writer.rw_bin) &&
    (golden.u_ray_writer.rw_chan == mutant.u_ray_writer.rw_chan) &&
    (golden.u_ray_writer.rw_data == mutant.u_ray_writer.rw_data) &&
    (golden.u_ray_writer.rw_bin_last == mutant.u_ray_writer.rw_bin_last) &&
    (golden.u_ray_writer.rw_column == mutant.u_ray_writer.rw_column) &&
    (golden.u_ray_writer.ray_bin_free == mutant.u_ray_writer.ray_bin_free);

  // Lane groups
  logic [GROUPS-1:0] same_select;
  logic [GROUPS-1:0] same_gate;
  logic [GROUPS-1:0] same_depth;
  logic [LANES-1:0]  same_feature;
  logic [LANES-1:0]  same_product;
  logic [LANES-1:0]  same_accumulator;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    assign same_select[group] = golden.u_mac_array.select_copy[group] == mutant.u_mac_array.select_copy[group];
    assign same_gate[group] = golden.u_mac_array.gen_group[group].u_lane_gate.u_icg.enable_latched
                              == mutant.u_mac_array.gen_group[group].u_lane_gate.u_icg.enable_latched;
    assign same_depth[group] = golden.u_mac_array.gen_group[group].depth_copy
                               == mutant.u_mac_array.gen_group[group].depth_copy;

    for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : gen_lane
      localparam int INDEX = group * GROUP_LANES + lane;

      assign same_feature[INDEX] = golden.u_mac_array.gen_group[group].gen_lane[lane].feature
                                   == mutant.u_mac_array.gen_group[group].gen_lane[lane].feature;
      assign same_product[INDEX] = golden.u_mac_array.gen_group[group].gen_lane[lane].product
                                   == mutant.u_mac_array.gen_group[group].gen_lane[lane].product;
      assign same_accumulator[INDEX] = golden.u_mac_array.gen_group[group].gen_lane[lane].accumulator
                                       == mutant.u_mac_array.gen_group[group].gen_lane[lane].accumulator;
    end
  end

  localparam logic [LANES-1:0] MUTATED_LANES = {GROUP_LANES{1'b1}} << (MUTATED_GROUP * GROUP_LANES);
  localparam logic [GROUPS-1:0] MUTATED_GATE = GROUPS'(1) << MUTATED_GROUP;

  logic same_other_groups;

  assign same_other_groups = (&same_select) &&
                             (&(same_gate | MUTATED_GATE)) &&
                             (&(same_depth | MUTATED_GATE)) &&
                             (&(same_feature | MUTATED_LANES)) &&
                             (&(same_product | MUTATED_LANES)) &&
                             (&(same_accumulator | MUTATED_LANES));

  // Step tags two and three cycles past valid_d3, for the product and the accumulator
  logic valid_d4;
  logic valid_d5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_d4 <= 1'b0;
      valid_d5 <= 1'b0;
    end else begin
      valid_d4 <= golden.u_mac_array.valid_d3;
      valid_d5 <= valid_d4;
    end
  end

  // The proof cuts the lane multipliers loose, so equal operands must give equal products
  for (genvar group = 0; group < GROUPS; group++) begin : gen_product
    for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : gen_lane
      always_comb begin
        if (same_depth[group] && same_feature[group * GROUP_LANES + lane]) begin
          assume (golden.u_mac_array.gen_group[group].gen_lane[lane].product_next
                  == mutant.u_mac_array.gen_group[group].gen_lane[lane].product_next);
        end
      end
    end
  end

  // Start
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      assume (same_control);
      assume (&same_select);
      assume (&same_gate);
      assume (&same_depth);
      assume (&same_feature);
      assume (&same_product);
      assume (&same_accumulator);
    end
  end

  // Ports
  always_comb begin
    if (!initial_cycle) begin
      assert (golden_bank_release == mutant_bank_release);
      assert (golden_depth_rd_en == mutant_depth_rd_en);
      assert (golden_depth_rd_bank == mutant_depth_rd_bank);
      assert (golden_depth_rd_addr == mutant_depth_rd_addr);
      assert (golden_feat_rd_en == mutant_feat_rd_en);
      assert (golden_feat_rd_bank == mutant_feat_rd_bank);
      assert (golden_feat_rd_addr == mutant_feat_rd_addr);
      assert (golden_busy == mutant_busy);
      assert (golden_ray_bin_free == mutant_ray_bin_free);
      assert (golden_rw_en == mutant_rw_en);
      assert (golden_rw_bin == mutant_rw_bin);
      assert (golden_rw_chan == mutant_rw_chan);
      assert (golden_rw_data_taken == mutant_rw_data_taken);
      assert (golden_rw_bin_last == mutant_rw_bin_last);
      assert (golden_rw_column == mutant_rw_column);
    end
  end

  // Invariants for the induction
  // A step is issued at row 0 of its slice or follows the step before it, so a live
  // lane register of the mutated group always holds what the golden's does.
  logic [GROUP_LANES-1:0] group_load;

  assign group_load = golden.u_mac_array.load_copy[MUTATED_GROUP * GROUP_LANES +: GROUP_LANES];

  always_comb begin
    if (!initial_cycle) begin
      assert (same_control);
      assert (same_other_groups);

      // Step chain
      assert ((golden.u_mac_array.cursor_row == 5'd0) || golden.u_mac_array.run);
      assert (!(golden.u_mac_array.run && golden.u_mac_array.cursor_row != 5'd0) || golden.u_mac_array.issue_valid);
      assert (!(golden.u_mac_array.issue_valid && !golden.u_mac_array.issue_first) || golden.u_mac_array.valid_d1);
      assert (!(golden.u_mac_array.valid_d1 && !golden.u_mac_array.first_d1) || golden.u_mac_array.valid_d2);
      assert (!(golden.u_mac_array.valid_d2 && !golden.u_mac_array.first_d2) || golden.u_mac_array.valid_d3);
      assert (!(golden.u_mac_array.valid_d3 && !golden.u_mac_array.first_d3) || valid_d4);
      assert (!(valid_d4 && !(&group_load)) || valid_d5);
      assert ((group_load == '0) || (&group_load));

      // Last-row tags
      assert (!golden.u_mac_array.issue_last || golden.u_mac_array.issue_valid);
      assert (!golden.u_mac_array.last_d1 || golden.u_mac_array.valid_d1);
      assert (!golden.u_mac_array.last_d2 || golden.u_mac_array.valid_d2);
      assert (!golden.u_mac_array.last_d3 || golden.u_mac_array.valid_d3);
      assert (!golden.u_mac_array.last_d4 || valid_d4);
      assert (!golden.u_mac_array.acc_valid || valid_d5);

      // Lane clock of the mutated group
      assert (!(golden.u_mac_array.valid_d2 || golden.u_mac_array.valid_d3 || valid_d4)
              || golden.u_mac_array.enable_copy[MUTATED_GROUP]);

      // Live lane registers of the mutated group
      assert (!golden.u_mac_array.valid_d3 || same_depth[MUTATED_GROUP]);
      assert (!golden.u_mac_array.valid_d3 || (&same_feature[MUTATED_GROUP * GROUP_LANES +: GROUP_LANES]));
      assert (!valid_d4 || (&same_product[MUTATED_GROUP * GROUP_LANES +: GROUP_LANES]));
      assert (!valid_d5 || (&same_accumulator[MUTATED_GROUP * GROUP_LANES +: GROUP_LANES]));
    end
  end

endmodule
