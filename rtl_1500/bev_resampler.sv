// Resampler: maps the 64 polar bins of each column onto the bird's-eye grid and
// sends one cell record for every run of consecutive bins that land in one cell.
// We read the column's angle entry, then take the bins one at a time, stepping the
// position by (dx, dy) and adding each bin into the run register with saturation,
// the add in the bin's last READ cycle and the saturation in MERGE.
// When a bin leaves the run's cell, the run goes out as six beats selected straight
// from the run register before that bin is taken in.
module bev_resampler
  import bev_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                tag_valid,
  input  logic [6:0]          tag_column,
  output logic                tag_pop,

  input  logic [63:0]         bin_full,
  output logic                rd_req,
  output logic [5:0]          rd_bin,
  input  logic                rd_grant,
  input  logic                rd_valid,
  input  logic [BIN_BITS-1:0] rd_data,

  // angle table read; always granted, data two cycles later
  output logic                at_rd_req,
  output logic [6:0]          at_rd_addr,
  input  logic                at_rd_valid,
  input  logic [63:0]         at_rd_data,

  // record port (partition pins; rec_tready flopped here, outputs from flops)
  output logic                rec_tvalid,
  input  logic                rec_tready,
  output logic [255:0]        rec_tdata,
  output logic                rec_tlast,
  output logic [13:0]         rec_tuser,

  output logic                ev_record,
  output logic                busy
);

  localparam int POSITION_BITS = 23;

  typedef enum logic [2:0] {
    IDLE,
    ANGLE,
    REQUEST,
    READ,
    MERGE,
    SEND
  } state_t;

  state_t                     state;
  logic [5:0]                 bin_counter;
  logic [POSITION_BITS-1:0]   position_x;
  logic [POSITION_BITS-1:0]   position_y;
  logic [15:0]                step_x;
  logic [15:0]                step_y;
  logic                       bin_on_grid;
  logic [13:0]                bin_index;
  logic                       same_cell;
  logic                       run_open;
  logic [13:0]                run_index;
  logic [BIN_BITS-1:0]        run_sum;
  logic [BIN_BITS-1:0]        run_next;
  logic                       run_load;
  logic [CELL_BEATS-1:0]      run_clock;
  logic [CELL_BEATS-1:0]      sum_clock;
  logic                       last_record;
  logic [2:0]                 beat;
  logic                       ready_sampled;
  logic                       send_beat;
  logic [BEAT_BITS-1:0]       beat_data;
  logic                       record_clock;

  // 17-bit sum of two channels saturated to 16 bits
  function automatic logic [RAY_BITS-1:0] saturate(input logic [RAY_BITS:0] sum);
    if (sum[RAY_BITS] != sum[RAY_BITS-1]) begin
      return {sum[RAY_BITS], {(RAY_BITS - 1){~sum[RAY_BITS]}}};
    end
    return sum[RAY_BITS-1:0];
  endfunction

  assign rd_bin = bin_counter;

  // Column sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bin_counter <= '0;
      rd_req <= 1'b0;
      at_rd_req <= 1'b0;
      tag_pop <= 1'b0;
      run_open <= 1'b0;
      same_cell <= 1'b0;
      last_record <= 1'b0;
      beat <= '0;
      ev_record <= 1'b0;
    end else begin
      at_rd_req <= 1'b0;
      tag_pop <= 1'b0;
      ev_record <= 1'b0;

      case (state)
        IDLE: begin
          if (tag_valid) begin
            at_rd_req <= 1'b1;
            state <= ANGLE;
          end
        end

        ANGLE: begin
          if (at_rd_valid) begin
            bin_counter <= '0;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (rd_req && rd_grant) begin
            rd_req <= 1'b0;
            tag_pop <= (bin_counter == 6'd63);
            state <= READ;
          end else if (bin_full[bin_counter]) begin
            rd_req <= 1'b1;
          end
        end

        READ: begin
          same_cell <= run_open & bin_on_grid & (bin_index == run_index);
          if (rd_valid) begin
            state <= MERGE;
          end
        end

        // A bin that leaves the open run sends the run first and comes back here
        // with the run closed.
        MERGE: begin
          if (run_open && !same_cell) begin
            last_record <= 1'b0;
            beat <= '0;
            state <= SEND;
          end else begin
            run_open <= same_cell | bin_on_grid;
            if (bin_counter != 6'd63) begin
              bin_counter <= bin_counter + 6'd1;
              state <= REQUEST;
            end else if (same_cell || bin_on_grid) begin
              last_record <= 1'b1;
              beat <= '0;
              state <= SEND;
            end else begin
              state <= IDLE;
            end
          end
        end

        SEND: begin
          if (ready_sampled) begin
            beat <= beat + 3'd1;
            if (beat == 3'(CELL_BEATS - 1)) begin
              run_open <= 1'b0;
              same_cell <= 1'b0;
              ev_record <= 1'b1;
              state <= last_record ? IDLE : MERGE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      at_rd_addr <= tag_column;
    end
  end

  // Bin position
  // The position steps at the grant, and the grant's bin keeps its cell in
  // bin_on_grid and bin_index for the compare in the next cycle.
  always_ff @(posedge clk) begin
    if (state == ANGLE && at_rd_valid) begin
      position_x <= POSITION_BITS'($signed(at_rd_data[15:0]));
      position_y <= POSITION_BITS'($signed(at_rd_data[31:16]));
      step_x <= at_rd_data[47:32];
      step_y <= at_rd_data[63:48];
    end else if (state == REQUEST && rd_grant) begin
      position_x <= position_x + POSITION_BITS'($signed(step_x));
      position_y <= position_y + POSITION_BITS'($signed(step_y));
    end
  end

  always_ff @(posedge clk) begin
    if (state == REQUEST && rd_grant) begin
      bin_on_grid <= (position_x[POSITION_BITS-1:15] == '0) & (position_y[POSITION_BITS-1:15] == '0);
      bin_index <= {position_y[14:8], position_x[14:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (run_load) begin
      run_index <= bin_index;
    end
  end

  // Merge adders
  // merge_sum loads while rd_valid is high, in the cycle before MERGE. Its operands
  // hold until MERGE ends, because read_word reloads only after the next grant and
  // run_word only in MERGE. A MERGE after SEND takes bin_value alone.
  assign run_load = (state == MERGE) & (same_cell | (~run_open & bin_on_grid));

  for (genvar k = 0; k < CELL_BEATS; k++) begin : g_sum
    bev_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (rd_valid),
      .scan_en (scan_en),
      .gclk    (sum_clock[k])
    );
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [RAY_BITS-1:0] bin_value;
    logic [RAY_BITS-1:0] run_value;
    logic [RAY_BITS:0]   merge_sum;

    assign bin_value = rd_data[c * RAY_BITS +: RAY_BITS];
    assign run_value = run_sum[c * RAY_BITS +: RAY_BITS];

    always_ff @(posedge sum_clock[c * RAY_BITS / BEAT_BITS]) begin
      merge_sum <= {run_value[RAY_BITS-1], run_value} + {bin_value[RAY_BITS-1], bin_value};
    end

    assign run_next[c * RAY_BITS +: RAY_BITS] = same_cell ? saturate(merge_sum) : bin_value;
  end

  // Run register, one gate per ray macro
  for (genvar k = 0; k < CELL_BEATS; k++) begin : g_run
    logic [BEAT_BITS-1:0] run_word;

    bev_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (run_load),
      .scan_en (scan_en),
      .gclk    (run_clock[k])
    );

    always_ff @(posedge run_clock[k]) begin
      run_word <= run_next[k * BEAT_BITS +: BEAT_BITS];
    end

    assign run_sum[k * BEAT_BITS +: BEAT_BITS] = run_word;
  end

  // Beat select
  always_comb begin
    case (beat)
      3'd1: beat_data = run_sum[1 * BEAT_BITS +: BEAT_BITS];
      3'd2: beat_data = run_sum[2 * BEAT_BITS +: BEAT_BITS];
      3'd3: beat_data = run_sum[3 * BEAT_BITS +: BEAT_BITS];
      3'd4: beat_data = run_sum[4 * BEAT_BITS +: BEAT_BITS];
      3'd5: beat_data = run_sum[5 * BEAT_BITS +: BEAT_BITS];
      default: beat_data = run_sum[0 +: BEAT_BITS];
    endcase
  end

  // Record port
  // The receiver takes every beat shown, so a beat goes out only in a cycle after
  // rec_tready was sampled high, and the receiver's slack covers the two beats that
  // can follow tready falling.
  assign send_beat = (state == SEND) & ready_sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
      rec_tvalid <= 1'b0;
      rec_tlast <= 1'b0;
    end else begin
      ready_sampled <= rec_tready;
      rec_tvalid <= send_beat;
      rec_tlast <= send_beat & (beat == 3'(CELL_BEATS - 1));
    end
  end

  bev_clock_gate u_record_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (send_beat),
    .scan_en (scan_en),
    .gclk    (record_clock)
  );

  always_ff @(posedge record_clock) begin
    rec_tdata <= beat_data;
    rec_tuser <= run_index;
  end

  assign busy = (state != IDLE) | rec_tvalid;

endmodule
