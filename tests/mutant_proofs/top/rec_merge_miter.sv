// Record merge against its mutant copy behind six record senders
module rec_merge_miter #(
  parameter int BEATS = 6,
  parameter bit LOCK = 1'b1,
  parameter bit DATA = 1'b1
) (
  input  logic              rst_n,
  input  logic              port_enable,
  input  logic [5:0]        go,
  input  logic [5:0][255:0] rec_tdata,
  input  logic [5:0][13:0]  rec_tuser,
  input  logic              m_rec_tready
);

  localparam logic [1:0] SOURCE_B = 2'd2;

  // Clock, power-up and reset
  (* gclk *) logic formal_clock;
  logic clk = 1'b0;
  logic initial_cycle = 1'b1;
  logic initial_step = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= ~clk;
    initial_step <= 1'b0;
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

  // Senders
  logic [5:0] rec_tvalid;
  logic [5:0] rec_tlast;
  logic [5:0] golden_rec_tready, mutant_rec_tready;

  for (genvar n = 0; n < 6; n++) begin : gen_sender
    record_sender #(.BEATS(BEATS)) u_sender (
      .clk        (clk),
      .rst_n      (rst_n),
      .go         (go[n]),
      .rec_tready (golden_rec_tready[n]),
      .rec_tvalid (rec_tvalid[n]),
      .rec_tlast  (rec_tlast[n])
    );
  end

  // Both copies
  logic         golden_m_rec_tvalid, mutant_m_rec_tvalid;
  logic [255:0] golden_m_rec_tdata, mutant_m_rec_tdata;
  logic         golden_m_rec_tlast, mutant_m_rec_tlast;
  logic [2:0]   golden_m_rec_tid, mutant_m_rec_tid;
  logic [13:0]  golden_m_rec_tuser, mutant_m_rec_tuser;

  bev_rec_merge golden (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_enable  (port_enable),
    .scan_en      (1'b0),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (golden_rec_tready),
    .rec_tdata    (rec_tdata),
    .rec_tlast    (rec_tlast),
    .rec_tuser    (rec_tuser),
    .m_rec_tvalid (golden_m_rec_tvalid),
    .m_rec_tready (m_rec_tready),
    .m_rec_tdata  (golden_m_rec_tdata),
    .m_rec_tlast  (golden_m_rec_tlast),
    .m_rec_tid    (golden_m_rec_tid),
    .m_rec_tuser  (golden_m_rec_tuser)
  );

  bev_rec_merge_mutant mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_enable  (port_enable),
    .scan_en      (1'b0),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (mutant_rec_tready),
    .rec_tdata    (rec_tdata),
    .rec_tlast    (rec_tlast),
    .rec_tuser    (rec_tuser),
    .m_rec_tvalid (mutant_m_rec_tvalid),
    .m_rec_tready (m_rec_tready),
    .m_rec_tdata  (mutant_m_rec_tdata),
    .m_rec_tlast  (mutant_m_rec_tlast),
    .m_rec_tid    (mutant_m_rec_tid),
    .m_rec_tuser  (mutant_m_rec_tuser)
  );

  // Ports
  // Without DATA only the handshake, TLAST and TID are compared, and the data
  // path drops out of the model.
  logic [8:0]   golden_control, mutant_control;
  logic [269:0] golden_payload, mutant_payload;

  assign golden_control = {golden_rec_tready, golden_m_rec_tvalid, golden_m_rec_tlast, golden_m_rec_tid};
  assign mutant_control = {mutant_rec_tready, mutant_m_rec_tvalid, mutant_m_rec_tlast, mutant_m_rec_tid};
  assign golden_payload = DATA ? {golden_m_rec_tdata, golden_m_rec_tuser} : '0;
  assign mutant_payload = DATA ? {mutant_m_rec_tdata, mutant_m_rec_tuser} : '0;

  always_comb begin
    ports_equal: assert ({golden_control, golden_payload} == {mutant_control, mutant_payload});
  end

  // Registers of both copies
  logic [5:0][7:0] entries_equal;
  logic [5:0]      fifo_equal;
  logic [2:0]      stage_equal;
  logic            port_equal;
  logic            state_equal;

  for (genvar n = 0; n < 6; n++) begin : gen_fifo
    for (genvar e = 0; e < 8; e++) begin : gen_entry
      assign entries_equal[n][e] = DATA ? (golden.gen_fifo[n].gen_entry[e].entry == mutant.gen_fifo[n].gen_entry[e].entry)
                                        : (golden.gen_fifo[n].gen_entry[e].entry.last == mutant.gen_fifo[n].gen_entry[e].entry.last);
    end

    assign fifo_equal[n] = (&entries_equal[n])
                           & (golden.gen_fifo[n].write_pointer == mutant.gen_fifo[n].write_pointer)
                           & (golden.gen_fifo[n].read_pointer == mutant.gen_fifo[n].read_pointer)
                           & (golden.gen_fifo[n].count == mutant.gen_fifo[n].count)
                           & (golden.gen_fifo[n].records == mutant.gen_fifo[n].records)
                           & (golden.gen_fifo[n].ready == mutant.gen_fifo[n].ready);
  end

  for (genvar k = 0; k < 3; k++) begin : gen_stage
    assign stage_equal[k] = (golden.gen_stage[k].locked == mutant.gen_stage[k].locked)
                            & (golden.gen_stage[k].owner == mutant.gen_stage[k].owner)
                            & (golden.gen_stage[k].turn == mutant.gen_stage[k].turn)
                            & (golden.gen_stage[k].main_valid == mutant.gen_stage[k].main_valid)
                            & (golden.gen_stage[k].skid_valid == mutant.gen_stage[k].skid_valid)
                            & (DATA ? (golden.gen_stage[k].main == mutant.gen_stage[k].main) : ({golden.gen_stage[k].main.last, golden.gen_stage[k].main.tid} == {mutant.gen_stage[k].main.last, mutant.gen_stage[k].main.tid}))
                            & (DATA ? (golden.gen_stage[k].skid == mutant.gen_stage[k].skid) : ({golden.gen_stage[k].skid.last, golden.gen_stage[k].skid.tid} == {mutant.gen_stage[k].skid.last, mutant.gen_stage[k].skid.tid}));
  end

  assign port_equal = (DATA ? (golden.port_beat == mutant.port_beat) : ({golden.port_beat.last, golden.port_beat.tid} == {mutant.port_beat.last, mutant.port_beat.tid}))
                      & (DATA ? (golden.port_skid == mutant.port_skid) : ({golden.port_skid.last, golden.port_skid.tid} == {mutant.port_skid.last, mutant.port_skid.tid}))
                      & (golden.port_valid == mutant.port_valid)
                      & (golden.port_skid_valid == mutant.port_skid_valid)
                      & (golden_m_rec_tvalid == mutant_m_rec_tvalid);

  assign state_equal = (&fifo_equal) & (&stage_equal) & port_equal;

  // Both copies power up in one state
  always_comb begin
    if (initial_step) begin
      assume (state_equal);
    end
  end

  always_comb begin
    registers_equal: assert (state_equal);
  end

  // Stage 2 of the design copy never finds FIFO 5 empty while locked to
  // it, as rec_merge_lock proves for the same senders
  logic locked_to_b;

  assign locked_to_b = golden.gen_stage[2].locked & (golden.gen_stage[2].owner == SOURCE_B);

  always_comb begin
    if (LOCK && reset_seen) begin
      lock_beat: assume (!locked_to_b || golden.gen_fifo[5].count != 4'd0);
    end
    reset_first: assert (initial_cycle | reset_seen);
  end

endmodule
