// Record pins of the resampler against the senders of the merge proof
module resampler_records
  import bev_pkg::*;
#(
  parameter int RECORD_BEATS = CELL_BEATS
) (
  input  logic                rst_n,
  input  logic                tag_valid,
  input  logic [6:0]          tag_column,
  input  logic [63:0]         bin_full,
  input  logic                rd_grant,
  input  logic                rd_valid,
  input  logic [BIN_BITS-1:0] rd_data,
  input  logic                at_rd_valid,
  input  logic [63:0]         at_rd_data,
  input  logic                rec_tready
);

  localparam logic [2:0] SEND = 3'd5;

  // Clock and reset
  (* gclk *) logic formal_clock;
  logic clk = 1'b0;
  logic initial_cycle = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= ~clk;
  end

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  logic rec_tvalid;
  logic rec_tlast;

  bev_resampler u_resampler (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .tag_valid   (tag_valid),
    .tag_column  (tag_column),
    .tag_pop     (),
    .bin_full    (bin_full),
    .rd_req      (),
    .rd_bin      (),
    .rd_grant    (rd_grant),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .at_rd_req   (),
    .at_rd_addr  (),
    .at_rd_valid (at_rd_valid),
    .at_rd_data  (at_rd_data),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (),
    .rec_tlast   (rec_tlast),
    .rec_tuser   (),
    .ev_record   (),
    .busy        ()
  );

  // Pin monitor with the sender's rules. A beat needs rec_tready high two
  // edges before, and both of those edges out of reset.
  logic       ready_seen;
  logic       allowed;
  logic [3:0] beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      allowed <= 1'b0;
      beats <= '0;
    end else begin
      ready_seen <= rec_tready;
      allowed <= ready_seen;
      if (rec_tvalid) begin
        beats <= rec_tlast ? 4'd0 : beats + 4'd1;
      end
    end
  end

  always_comb begin
    reset_first: assert (initial_cycle | reset_seen);
    if (reset_seen) begin
      beat_allowed: assert (!rec_tvalid || allowed);
      last_with_beat: assert (!rec_tlast || rec_tvalid);
      record_length: assert (!rec_tvalid || (rec_tlast == (beats == 4'(RECORD_BEATS - 1))));
    end
  end

  // Helpers tying the monitor to the resampler's own counter
  logic       sending;
  logic [3:0] beat;

  assign sending = u_resampler.state == SEND;
  assign beat = 4'(u_resampler.beat);

  always_comb begin
    if (reset_seen) begin
      ready_copy: assert (u_resampler.ready_sampled == ready_seen);
      beats_bound: assert (beats < 4'(CELL_BEATS));
      send_count: assert (!sending || (beat == beats + 4'(rec_tvalid) && beat <= 4'(CELL_BEATS - 1) && !rec_tlast));
      idle_count: assert (sending || (rec_tvalid ? (rec_tlast && beats == 4'(CELL_BEATS - 1)) : beats == 4'd0));
    end
  end

endmodule
