// Column distribution. A skid buffer at the west port takes the column stream
// behind a registered s_col_tready. The first stage reads TDEST and TUSER on
// beat 0, drops a record whose TDEST names no camera, checks the length of
// every record it routes, and starts a record only while the target partition
// shows a free bank. Three stages then carry the beats east along the strip,
// and stage k shows them to partitions k and k+3 on one shared bus.
module bev_col_dist
  import bev_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_enable,
  input  logic              scan_en,

  // west port
  input  logic              s_col_tvalid,
  output logic              s_col_tready,
  input  logic [255:0]      s_col_tdata,
  input  logic              s_col_tlast,
  input  logic [2:0]        s_col_tdest,
  input  logic [6:0]        s_col_tuser,
  output logic [5:0]        s_col_free,

  // partition column ports, stage k drives bus k for partitions k and k+3
  output logic [5:0]        col_tvalid,
  input  logic [5:0]        col_tready,
  output logic [2:0][255:0] col_tdata,
  output logic [2:0]        col_tlast,
  output logic [2:0][6:0]   col_tuser,
  input  logic [5:0]        col_free,

  // error events
  output logic              bad_dest_event,
  output logic              length_error_event
);

  localparam int STAGES = 3;
  localparam logic [7:0] LAST_BEAT = 8'(RECORD_BEATS - 1);
  localparam logic [7:0] PAST_LAST = 8'(RECORD_BEATS);

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic                 last;
    logic [2:0]           dest;
    logic [6:0]           user;
  } col_beat_t;

  col_beat_t port_beat;
  col_beat_t west_main;
  col_beat_t west_skid;
  logic [5:0] port_target;
  logic [5:0] west_main_target;
  logic [5:0] west_skid_target;
  logic      west_main_valid;
  logic      west_skid_valid;
  logic      west_skid_valid_next;
  logic      west_accept;
  logic      west_take;
  logic      west_main_free;
  logic      west_main_load;
  logic      west_skid_load;
  logic      west_main_clk;
  logic      west_skid_clk;

  logic       in_record;
  logic       discarding;
  logic [2:0] record_dest;
  logic [6:0] record_user;
  logic [7:0] beat_index;
  logic       head_bad;
  logic       head_drop;
  logic       head_pass;
  logic       head_length_error;
  col_beat_t  routed_beat;

  logic [5:0] partition_free;
  logic [5:0] free_seen;

  logic [STAGES-1:0]      stage_in_ready;
  logic [STAGES-1:0]      stage_in_move;
  col_beat_t [STAGES-1:0] stage_in_beat;
  logic [STAGES-2:0]      stage_forward;

  // West skid buffer
  assign port_beat.data = s_col_tdata;
  assign port_beat.last = s_col_tlast;
  assign port_beat.dest = s_col_tdest;
  assign port_beat.user = s_col_tuser;

  // TDEST is decoded on the way in, so the start check is a short AND-OR.
  // A TDEST above 5 decodes to no target.
  assign port_target = 6'(7'b1 << s_col_tdest);

  assign west_accept = s_col_tvalid & s_col_tready;
  assign west_main_free = ~west_main_valid | west_take;

  // The gates open on the registered s_col_tready, since s_col_tvalid comes
  // too late for a gate's early clock. Either register can then load a beat
  // that did not move. That is harmless because every use of a register or
  // its TDEST decode waits for its valid flag, and s_col_tready is high only
  // while the skid register is empty.
  assign west_main_load = west_main_free & (west_skid_valid | s_col_tready);
  assign west_skid_load = s_col_tready & ~west_main_free;
  assign west_skid_valid_next = ~west_main_free & (west_skid_valid | west_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_main_valid <= 1'b0;
      west_skid_valid <= 1'b0;
    end else begin
      if (west_main_free) begin
        west_main_valid <= west_skid_valid | west_accept;
      end
      west_skid_valid <= west_skid_valid_next;
    end
  end

  // port_enable brackets the reset, so this flop needs no reset of its own
  always_ff @(posedge clk) begin
    s_col_tready <= port_enable & ~west_skid_valid_next;
  end

  bev_clock_gate u_west_main_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (west_main_load),
    .scan_en (scan_en),
    .gclk    (west_main_clk)
  );

  bev_clock_gate u_west_skid_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (west_skid_load),
    .scan_en (scan_en),
    .gclk    (west_skid_clk)
  );

  always_ff @(posedge west_main_clk) begin
    west_main <= west_skid_valid ? west_skid : port_beat;
    west_main_target <= west_skid_valid ? west_skid_target : port_target;
  end

  always_ff @(posedge west_skid_clk) begin
    west_skid <= port_beat;
    west_skid_target <= port_target;
  end

  // Routing and record checks
  assign head_bad = ~in_record & ~|west_main_target;
  assign head_drop = west_main_valid & (in_record ? discarding : head_bad);
  assign head_pass = west_main_valid & ~head_drop & (in_record | |(west_main_target & free_seen)) & stage_in_ready[0];
  assign west_take = head_drop | head_pass;

  // A record is short when TLAST comes before beat 159, and long when beat 159
  // has none. beat_index saturates past 159, so a long record counts once.
  assign head_length_error = west_main.last ? (beat_index < LAST_BEAT) : (beat_index == LAST_BEAT);

  assign routed_beat.data = west_main.data;
  assign routed_beat.last = west_main.last;
  assign routed_beat.dest = in_record ? record_dest : west_main.dest;
  assign routed_beat.user = in_record ? record_user : west_main.user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      discarding <= 1'b0;
      beat_index <= '0;
      bad_dest_event <= 1'b0;
      length_error_event <= 1'b0;
    end else begin
      bad_dest_event <= west_take & head_bad;
      length_error_event <= head_pass & head_length_error;
      if (west_take) begin
        if (west_main.last) begin
          in_record <= 1'b0;
          discarding <= 1'b0;
          beat_index <= '0;
        end else begin
          in_record <= 1'b1;
          if (!in_record) begin
            discarding <= head_bad;
          end
          if (beat_index != PAST_LAST) begin
            beat_index <= beat_index + 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (west_take && !in_record) begin
      record_dest <= west_main.dest;
      record_user <= west_main.user;
    end
  end

  // Partition status at the west port
  // The first copies stand under each column in the distribution stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_seen <= '0;
    end else begin
      free_seen <= partition_free;
    end
  end

  assign s_col_free = free_seen;

  // Distribution stages
  assign stage_in_move[0] = head_pass;
  assign stage_in_beat[0] = routed_beat;

  for (genvar k = 0; k < STAGES; k++) begin : gen_stage
    col_beat_t main;
    col_beat_t skid;
    logic      main_valid;
    logic      skid_valid;
    logic      local_a;
    logic      local_b;
    logic      taken;
    logic      main_free;
    logic      main_load;
    logic      skid_load;
    logic      main_clk;
    logic      skid_clk;
    logic [1:0] ready_seen;
    logic [1:0] free_local;

    // Status of partitions k and k+3
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_seen <= '0;
        free_local <= '0;
      end else begin
        ready_seen <= {col_tready[k + STAGES], col_tready[k]};
        free_local <= {col_free[k + STAGES], col_free[k]};
      end
    end

    assign partition_free[k] = free_local[0];
    assign partition_free[k + STAGES] = free_local[1];

    assign stage_in_ready[k] = ~skid_valid;

    assign local_a = main.dest == 3'(k);
    assign local_b = main.dest == 3'(k + STAGES);

    // Beats are shown only while the registered copy of col_tready is high
    assign col_tvalid[k] = main_valid & local_a & ready_seen[0];
    assign col_tvalid[k + STAGES] = main_valid & local_b & ready_seen[1];
    assign col_tdata[k] = main.data;
    assign col_tlast[k] = main.last;
    assign col_tuser[k] = main.user;

    if (k < STAGES - 1) begin : gen_forward
      assign stage_forward[k] = main_valid & ~local_a & ~local_b;
      assign stage_in_move[k + 1] = stage_forward[k] & stage_in_ready[k + 1];
      assign stage_in_beat[k + 1] = main;
      assign taken = col_tvalid[k] | col_tvalid[k + STAGES] | stage_in_move[k + 1];
    end else begin : gen_end
      assign taken = col_tvalid[k] | col_tvalid[k + STAGES];
    end

    assign main_free = ~main_valid | taken;
    assign main_load = main_free & (skid_valid | stage_in_move[k]);
    assign skid_load = stage_in_move[k] & ~main_free;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (main_free) begin
          main_valid <= skid_valid | stage_in_move[k];
          skid_valid <= 1'b0;
        end else if (stage_in_move[k]) begin
          skid_valid <= 1'b1;
        end
      end
    end

    bev_clock_gate u_main_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (main_load),
      .scan_en (scan_en),
      .gclk    (main_clk)
    );

    bev_clock_gate u_skid_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (skid_load),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main <= skid_valid ? skid : stage_in_beat[k];
    end

    always_ff @(posedge skid_clk) begin
      skid <= stage_in_beat[k];
    end
  end

endmodule
