// MAC array: the column sequencer and LANES multiply-accumulate lanes.
// The sequencer walks a full bank by bin, slice and row, reading one feature row a cycle and each bin's
// depth word once, a cycle ahead of the bin's first row. One depth byte a cycle is picked beside the read
// register and copied to every lane group, where each lane multiplies it by its feature byte and sums the
// slice's 32 rows in two 12-bit halves, the low half's carry entering the high half a cycle later. The
// sequencer waits only between bins, so the pipeline never stalls and the lane clocks stop whenever it is
// empty.
module bev_mac_array
  import bev_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // bank handoff from bev_col_in
  input  logic [1:0]                    bank_full,
  input  logic [13:0]                   bank_column,
  output logic [1:0]                    bank_release,

  // column buffer reads
  output logic                          depth_rd_en,
  output logic                          depth_rd_bank,
  output logic [5:0]                    depth_rd_addr,
  input  logic [255:0]                  depth_rd_data,
  output logic [1:0]                    feat_rd_en,
  output logic                          feat_rd_bank,
  output logic [11:0]                   feat_rd_addr,
  input  logic [511:0]                  feat_rd_data,

  // bin b of a column starts only when ray_bin_free[b]
  input  logic [63:0]                   ray_bin_free,

  // finished slice, one cycle, never stalled, each lane as {acc_carry, acc_high, acc_low[11:8]}
  output logic                          acc_valid,
  output logic [5:0]                    acc_bin,
  output logic [6:0]                    acc_chan,
  output logic [LANES*(RAY_BITS+1)-1:0] acc_data,
  output logic                          acc_bin_last,
  output logic [6:0]                    acc_column,

  output logic                          busy
);

  localparam int GROUP_LANES = 8;
  localparam int HALF_BITS = ACC_BITS / 2;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int SLICE_BITS = (SLICES > 4) ? 3 : ((SLICES > 2) ? 2 : 1);
  localparam int SLICE_CODES = 1 << SLICE_BITS;

  // Slices whose channels overlap channel group g (32 channels, one feature beat of a row)
  function automatic logic [SLICE_CODES-1:0] slices_on_group(input int group);
    logic [SLICE_CODES-1:0] mask;
    mask = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      mask[slice] = (slice * LANES < 32 * group + 32) && (slice * LANES + LANES > 32 * group);
    end
    return mask;
  endfunction

  // In the {B, A} read word channel c sits in byte c mod 64, so the byte that a lane takes repeats
  // once slice * LANES reaches a multiple of 64. Slice s then uses source s mod SOURCES.
  function automatic int source_count();
    for (int slice = 1; slice < SLICES; slice++) begin
      if ((slice * LANES) % 64 == 0) begin
        return slice;
      end
    end
    return SLICES;
  endfunction

  localparam logic [SLICE_CODES-1:0] SLICE_READS_A = slices_on_group(0) | slices_on_group(2);
  localparam logic [SLICE_CODES-1:0] SLICE_READS_B = slices_on_group(1);
  localparam logic [SLICE_CODES-1:0] SLICE_A_UPPER = slices_on_group(2);
  localparam int SOURCES = source_count();

  // Sequencer
  logic                  run;
  logic                  rd_ptr;
  logic [5:0]            cursor_bin;
  logic [SLICE_BITS-1:0] cursor_slice;
  logic [4:0]            cursor_row;

  logic                  row_last;
  logic                  slice_last;
  logic                  bin_end;
  logic                  column_end;
  logic [5:0]            start_bin;
  logic                  start_bank;
  logic                  start;

  // Step tags along the pipeline
  logic                  issue_valid;
  logic                  issue_first;
  logic                  issue_last;
  logic [4:0]            issue_row;
  logic [SLICE_BITS-1:0] issue_slice;
  logic                  valid_d1;
  logic                  first_d1;
  logic                  last_d1;
  logic [SLICE_BITS-1:0] slice_d1;
  logic                  valid_d2;
  logic                  first_d2;
  logic                  last_d2;
  logic                  valid_d3;
  logic                  first_d3;
  logic                  last_d3;
  logic                  last_d4;

  // Depth byte broadcast and lane group controls
  logic [ROWS-1:0]       row_select;
  logic [7:0]            depth_pick;
  logic [7:0]            depth_byte;
  logic [GROUPS-1:0]     enable_copy;
  logic [SOURCES-1:0]    select_copy [GROUPS];
  logic [LANES-1:0]      clear_low_copy;
  logic [LANES-1:0]      clear_high_copy;

  assign row_last = cursor_row == 5'(ROWS - 1);
  assign slice_last = cursor_slice == SLICE_BITS'(SLICES - 1);
  assign bin_end = run & row_last & slice_last;
  assign column_end = bin_end & (cursor_bin == 6'(BINS - 1));

  // Next bin: its bank must be full and its ray slot free. At the end of a bin this overlaps the last
  // row, so bins and columns follow each other without a bubble.
  assign start_bin = run ? cursor_bin + 6'd1 : cursor_bin;
  assign start_bank = rd_ptr ^ column_end;
  assign start = (~run | bin_end) & bank_full[start_bank] & ray_bin_free[start_bin];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      rd_ptr <= 1'b0;
      cursor_bin <= 6'd0;
      cursor_slice <= '0;
      cursor_row <= 5'd0;
    end else begin
      run <= (run & ~bin_end) | start;
      if (run) begin
        cursor_row <= cursor_row + 5'd1;
        if (row_last) begin
          cursor_slice <= slice_last ? '0 : cursor_slice + 1'b1;
        end
        if (bin_end) begin
          cursor_bin <= cursor_bin + 6'd1;
        end
        if (column_end) begin
          rd_ptr <= ~rd_ptr;
        end
      end
    end
  end

  // Read requests and bank release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_rd_en <= 1'b0;
      feat_rd_en <= 2'b00;
      bank_release <= 2'b00;
    end else begin
      depth_rd_en <= start;
      feat_rd_en[0] <= run & SLICE_READS_A[cursor_slice];
      feat_rd_en[1] <= run & SLICE_READS_B[cursor_slice];
      bank_release[0] <= column_end & ~rd_ptr;
      bank_release[1] <= column_end & rd_ptr;
    end
  end

  always_ff @(posedge clk) begin
    depth_rd_bank <= start_bank;
    depth_rd_addr <= start_bin;
    feat_rd_bank <= rd_ptr;
    feat_rd_addr <= {1'b0, cursor_row, SLICE_A_UPPER[cursor_slice], cursor_row};
  end

  // Slice results leave with these tags. They load with the slice's last row and hold for the
  // 32 cycles of the next slice, so they are stable while acc_valid is high.
  always_ff @(posedge clk) begin
    if (run && row_last) begin
      acc_bin <= cursor_bin;
      acc_chan <= 7'(cursor_slice * LANES);
      acc_bin_last <= slice_last;
      acc_column <= rd_ptr ? bank_column[13:7] : bank_column[6:0];
    end
  end

  // Step tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      valid_d1 <= 1'b0;
      first_d1 <= 1'b0;
      last_d1 <= 1'b0;
      valid_d2 <= 1'b0;
      first_d2 <= 1'b0;
      last_d2 <= 1'b0;
      valid_d3 <= 1'b0;
      first_d3 <= 1'b0;
      last_d3 <= 1'b0;
      last_d4 <= 1'b0;
      acc_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      issue_valid <= run;
      issue_first <= run & (cursor_row == 5'd0);
      issue_last <= run & row_last;
      valid_d1 <= issue_valid;
      first_d1 <= issue_first;
      last_d1 <= issue_last;
      valid_d2 <= valid_d1;
      first_d2 <= first_d1;
      last_d2 <= last_d1;
      valid_d3 <= valid_d2;
      first_d3 <= first_d2;
      last_d3 <= last_d2;
      last_d4 <= last_d3;
      acc_valid <= last_d4;
      busy <= run | issue_valid | valid_d1 | valid_d2 | valid_d3 | last_d4 | acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_row <= cursor_row;
    issue_slice <= cursor_slice;
    slice_d1 <= issue_slice;
  end

  // Depth byte select beside the read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_select <= '0;
    end else begin
      row_select <= ROWS'(1) << issue_row;
    end
  end

  always_comb begin
    depth_pick = 8'd0;
    for (int row = 0; row < ROWS; row++) begin
      depth_pick |= depth_rd_data[8 * row +: 8] & {8{row_select[row]}};
    end
  end

  always_ff @(posedge clk) begin
    depth_byte <= depth_pick;
  end

  // Lane group controls, one copy a group to keep their fanout local. The lane clocks run for the
  // three edges that take a step from the feature register to the accumulator. The first-row flag
  // has two copies in every lane, one for each half of the accumulate loop, since a single copy
  // driving all 25 feedback gates put its buffer tree in series with the carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_copy <= '0;
      clear_low_copy <= '0;
      clear_high_copy <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        select_copy[group] <= '0;
      end
    end else begin
      enable_copy <= {GROUPS{valid_d1 | valid_d2 | valid_d3}};
      clear_low_copy <= {LANES{first_d3}};
      clear_high_copy <= {LANES{first_d3}};
      for (int group = 0; group < GROUPS; group++) begin
        for (int source = 0; source < SOURCES; source++) begin
          select_copy[group][source] <= 32'(slice_d1) % SOURCES == source;
        end
      end
    end
  end

  // Lanes
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic       lane_clk;
    logic [7:0] depth_copy;

    bev_clock_gate u_lane_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (enable_copy[group]),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      depth_copy <= depth_byte;
    end

    for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : gen_lane
      localparam int INDEX = group * GROUP_LANES + lane;

      logic [7:0]           feature_pick;
      logic [7:0]           feature;
      logic signed [15:0]   product_next;
      logic signed [15:0]   product;
      logic [HALF_BITS-1:0] low_base;
      logic [HALF_BITS-1:0] high_base;
      logic                 carry_base;
      logic [HALF_BITS-1:0] acc_low;
      logic [HALF_BITS-1:0] acc_high;
      logic                 acc_carry;

      // Feature byte of this lane's channel
      always_comb begin
        feature_pick = 8'd0;
        for (int source = 0; source < SOURCES; source++) begin
          feature_pick |= feat_rd_data[8 * ((source * LANES + INDEX) % 64) +: 8]
                          & {8{select_copy[group][source]}};
        end
      end

      // UINT8 depth times INT8 feature always fits 16 bits signed
      assign product_next = $signed({8'd0, depth_copy}) * $signed({{8{feature[7]}}, feature});

      // The clear forces the feedback to 128, the rounding increment, ahead of the adders. A select
      // behind them would put it back on the carry chain.
      assign low_base = clear_low_copy[INDEX] ? HALF_BITS'(128) : acc_low;
      assign high_base = clear_high_copy[INDEX] ? '0 : acc_high;
      assign carry_base = ~clear_high_copy[INDEX] & acc_carry;

      // Split accumulate, the value being (acc_high + acc_carry) * 2^12 + acc_low
      always_ff @(posedge lane_clk) begin
        feature <= feature_pick;
        product <= product_next;
        {acc_carry, acc_low} <= {1'b0, low_base} + {1'b0, product[HALF_BITS-1:0]};
        acc_high <= high_base + HALF_BITS'($signed(product[15:HALF_BITS])) + HALF_BITS'(carry_base);
      end

      assign acc_data[(RAY_BITS + 1) * INDEX +: RAY_BITS + 1] = {acc_carry, acc_high, acc_low[HALF_BITS-1:8]};
    end
  end

endmodule
