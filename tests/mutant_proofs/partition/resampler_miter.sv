// Resampler against its mutant copy, from one power-up state and a reset in the first cycle
module resampler_miter
  import bev_pkg::*;
(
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
  logic        golden_tag_pop, mutant_tag_pop;
  logic        golden_rd_req, mutant_rd_req;
  logic [5:0]  golden_rd_bin, mutant_rd_bin;
  logic        golden_at_rd_req, mutant_at_rd_req;
  logic [6:0]  golden_at_rd_addr, mutant_at_rd_addr;
  logic        golden_rec_tvalid, mutant_rec_tvalid;
  logic [255:0] golden_rec_tdata, mutant_rec_tdata;
  logic        golden_rec_tlast, mutant_rec_tlast;
  logic [13:0] golden_rec_tuser, mutant_rec_tuser;
  logic        golden_ev_record, mutant_ev_record;
  logic        golden_busy, mutant_busy;

  bev_resampler golden (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .tag_valid   (tag_valid),
    .tag_column  (tag_column),
    .tag_pop     (golden_tag_pop),
    .bin_full    (bin_full),
    .rd_req      (golden_rd_req),
    .rd_bin      (golden_rd_bin),
    .rd_grant    (rd_grant),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .at_rd_req   (golden_at_rd_req),
    .at_rd_addr  (golden_at_rd_addr),
    .at_rd_valid (at_rd_valid),
    .at_rd_data  (at_rd_data),
    .rec_tvalid  (golden_rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (golden_rec_tdata),
    .rec_tlast   (golden_rec_tlast),
    .rec_tuser   (golden_rec_tuser),
    .ev_record   (golden_ev_record),
    .busy        (golden_busy)
  );

  bev_resampler_mutant mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .tag_valid   (tag_valid),
    .tag_column  (tag_column),
    .tag_pop     (mutant_tag_pop),
    .bin_full    (bin_full),
    .rd_req      (mutant_rd_req),
    .rd_bin      (mutant_rd_bin),
    .rd_grant    (rd_grant),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .at_rd_req   (mutant_at_rd_req),
    .at_rd_addr  (mutant_at_rd_addr),
    .at_rd_valid (at_rd_valid),
    .at_rd_data  (at_rd_data),
    .rec_tvalid  (mutant_rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (mutant_rec_tdata),
    .rec_tlast   (mutant_rec_tlast),
    .rec_tuser   (mutant_rec_tuser),
    .ev_record   (mutant_ev_record),
    .busy        (mutant_busy)
  );

  // Registers that the mutation leaves alike
  logic same_registers;
  logic same_run_words;

  always_comb begin
    same_run_words = 1'b1;
    same_run_words &= golden.g_run[0].run_word == mutant.g_run[0].run_word;
    same_run_words &= golden.g_run[1].run_word == mutant.g_run[1].run_word;
    same_run_words &= golden.g_run[2].run_word == mutant.g_run[2].run_word;
    same_run_words &= golden.g_run[3].run_word == mutant.g_run[3].run_word;
    same_run_words &= golden.g_run[4].run_word == mutant.g_run[4].run_word;
    same_run_words &= golden.g_run[5].run_word == mutant.g_run[5].run_word;
    same_run_words &= golden.g_run[0].u_gate.u_icg.enable_latched == mutant.g_run[0].u_gate.u_icg.enable_latched;
    same_run_words &= golden.g_run[1].u_gate.u_icg.enable_latched == mutant.g_run[1].u_gate.u_icg.enable_latched;
    same_run_words &= golden.g_run[2].u_gate.u_icg.enable_latched == mutant.g_run[2].u_gate.u_icg.enable_latched;
    same_run_words &= golden.g_run[3].u_gate.u_icg.enable_latched == mutant.g_run[3].u_gate.u_icg.enable_latched;
    same_run_words &= golden.g_run[4].u_gate.u_icg.enable_latched == mutant.g_run[4].u_gate.u_icg.enable_latched;
    same_run_words &= golden.g_run[5].u_gate.u_icg.enable_latched == mutant.g_run[5].u_gate.u_icg.enable_latched;
  end

  assign same_registers =
    (golden.state == mutant.state) &&
    (golden.bin_counter == mutant.bin_counter) &&
    (golden.rd_req == mutant.rd_req) &&
    (golden.at_rd_req == mutant.at_rd_req) &&
    (golden.tag_pop == mutant.tag_pop) &&
    (golden.run_open == mutant.run_open) &&
    (golden.same_cell == mutant.same_cell) &&
    (golden.last_record == mutant.last_record) &&
    (golden.ev_record == mutant.ev_record) &&
    (golden.at_rd_addr == mutant.at_rd_addr) &&
    (golden.position_x == mutant.position_x) &&
    (golden.position_y == mutant.position_y) &&
    (golden.step_x == mutant.step_x) &&
    (golden.step_y == mutant.step_y) &&
    (golden.bin_on_grid == mutant.bin_on_grid) &&
    (golden.bin_index == mutant.bin_index) &&
    (golden.run_index == mutant.run_index) &&
    (golden.ready_sampled == mutant.ready_sampled) &&
    (golden.rec_tvalid == mutant.rec_tvalid) &&
    (golden.rec_tlast == mutant.rec_tlast) &&
    (golden.rec_tdata == mutant.rec_tdata) &&
    (golden.rec_tuser == mutant.rec_tuser) &&
    (golden.u_record_gate.u_icg.enable_latched == mutant.u_record_gate.u_icg.enable_latched) &&
    same_run_words;

  // The two beat counters part only outside SEND, where each holds 0 or 6 and both
  // select run word 0.
  logic beat_agrees;

  assign beat_agrees = (golden.state == SEND)
    ? (golden.beat == mutant.beat) && (golden.beat < 3'(CELL_BEATS))
    : ((golden.beat == 3'd0) || (golden.beat == 3'(CELL_BEATS))) &&
      ((mutant.beat == 3'd0) || (mutant.beat == 3'(CELL_BEATS)));

  // Start
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      assume (same_registers);
      assume (golden.beat == mutant.beat);
    end
  end

  // Ports
  always_comb begin
    if (!initial_cycle) begin
      assert (golden_tag_pop == mutant_tag_pop);
      assert (golden_rd_req == mutant_rd_req);
      assert (golden_rd_bin == mutant_rd_bin);
      assert (golden_at_rd_req == mutant_at_rd_req);
      assert (golden_at_rd_addr == mutant_at_rd_addr);
      assert (golden_rec_tvalid == mutant_rec_tvalid);
      assert (golden_rec_tdata == mutant_rec_tdata);
      assert (golden_rec_tlast == mutant_rec_tlast);
      assert (golden_rec_tuser == mutant_rec_tuser);
      assert (golden_ev_record == mutant_ev_record);
      assert (golden_busy == mutant_busy);
    end
  end

  // Invariants for the induction
  always_comb begin
    if (!initial_cycle) begin
      assert (same_registers);
      assert (golden.state <= SEND);
      assert (beat_agrees);
    end
  end

endmodule
