// Stage 2 never finds FIFO 5 empty while it is locked to it, behind six
// senders of BEATS-beat records
module rec_merge_lock #(
  parameter int BEATS = 6
) (
  input  logic              rst_n,
  input  logic              port_enable,
  input  logic [5:0]        go,
  input  logic [5:0][255:0] rec_tdata,
  input  logic [5:0][13:0]  rec_tuser,
  input  logic              m_rec_tready
);

  localparam logic [1:0] SOURCE_B = 2'd2;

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

  // Senders and merge
  logic [5:0] rec_tvalid;
  logic [5:0] rec_tready;
  logic [5:0] rec_tlast;

  for (genvar n = 0; n < 6; n++) begin : gen_sender
    record_sender #(.BEATS(BEATS)) u_sender (
      .clk        (clk),
      .rst_n      (rst_n),
      .go         (go[n]),
      .rec_tready (rec_tready[n]),
      .rec_tvalid (rec_tvalid[n]),
      .rec_tlast  (rec_tlast[n])
    );
  end

  bev_rec_merge u_rec_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_enable  (port_enable),
    .scan_en      (1'b0),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .rec_tdata    (rec_tdata),
    .rec_tlast    (rec_tlast),
    .rec_tuser    (rec_tuser),
    .m_rec_tvalid (),
    .m_rec_tready (m_rec_tready),
    .m_rec_tdata  (),
    .m_rec_tlast  (),
    .m_rec_tid    (),
    .m_rec_tuser  ()
  );

  // FIFO 5 and its sender
  (* keep *) logic [7:0] last_flags;
  logic [3:0] count;
  logic [3:0] records;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic       ready;
  logic [3:0] beat;
  logic       ready_sampled;
  (* keep *) logic [3:0] marked;
  (* keep *) logic [3:0] trailing;
  logic       locked_to_b;

  for (genvar e = 0; e < 8; e++) begin : gen_flag
    assign last_flags[e] = u_rec_merge.gen_fifo[5].gen_entry[e].entry.last;
  end

  assign count = u_rec_merge.gen_fifo[5].count;
  assign records = u_rec_merge.gen_fifo[5].records;
  assign read_pointer = u_rec_merge.gen_fifo[5].read_pointer;
  assign write_pointer = u_rec_merge.gen_fifo[5].write_pointer;
  assign ready = u_rec_merge.gen_fifo[5].ready;
  assign beat = gen_sender[5].u_sender.beat;
  assign ready_sampled = gen_sender[5].u_sender.ready_sampled;
  assign locked_to_b = u_rec_merge.gen_stage[2].locked & (u_rec_merge.gen_stage[2].owner == SOURCE_B);

  // TLAST beats held, and beats held after the last of them
  always_comb begin
    marked = '0;
    trailing = '0;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < count) begin
        if (last_flags[3'(read_pointer + 3'(i))]) begin
          marked = marked + 4'd1;
          trailing = '0;
        end else begin
          trailing = trailing + 4'd1;
        end
      end
    end
  end

  always_comb begin
    reset_first: assert (initial_cycle | reset_seen);
    if (reset_seen) begin
      fifo_bound: assert (5'(count) + 5'(rec_tvalid[5]) <= 5'd8);
      fifo_ready: assert (!ready || count <= 4'd5);
      fifo_sampled: assert (!ready_sampled || 5'(count) + 5'(rec_tvalid[5]) <= 5'd7);
      fifo_pointers: assert (write_pointer == read_pointer + 3'(count));
      fifo_records: assert (records == marked);
      sender_beat: assert (beat < 4'(BEATS));
      sender_last: assert (!rec_tlast[5] || (rec_tvalid[5] && beat == 4'd0));
      record_tail: assert (trailing + 4'(rec_tvalid[5]) == (rec_tlast[5] ? 4'(BEATS) : beat));
      lock_record: assert (!locked_to_b || records != 4'd0);
      lock_beat: assert (!locked_to_b || count != 4'd0);
    end
  end

endmodule
