// Memory BIST control. A start comes from the MBIST_CTRL register or from a
// rising edge of the TAP's start bit. It is taken only while BIST is idle,
// and then only if the STATUS read of every partition shows ENABLED 0 and
// DRAINED 1. mbist_start then pulses to all six partitions, and the run ends
// once each partition has dropped mbist_done and raised it again. refused
// follows the last start: a start refused while an earlier one is checked
// keeps it set when that check ends.
module bev_mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // start from APB
  input  logic       apb_start,
  output logic       apb_answer,
  output logic       apb_refused,

  // start from the TAP, a level in the tck domain
  input  logic       tap_start,

  // STATUS reads through the configuration ports
  output logic       check_request,
  input  logic       check_done,
  input  logic [5:0] check_enabled,
  input  logic [5:0] check_drained,
  input  logic [5:0] check_error,

  // partitions
  output logic       mbist_start,
  input  logic [5:0] mbist_done,
  input  logic [5:0] mbist_fail,

  // status
  output logic       running,
  output logic       done,
  output logic       fail,
  output logic       refused,
  output logic [5:0] fail_vector
);

  logic       tap_start_seen;
  logic       tap_start_last;
  logic       tap_rise;
  logic       idle;
  logic       from_apb;
  logic       check_pass;
  logic       refused_in_check;
  logic [5:0] done_seen;
  logic [5:0] fail_seen;
  logic [5:0] armed;

  bev_sync u_tap_start_sync (
    .clk (clk),
    .d   (tap_start),
    .q   (tap_start_seen)
  );

  // tap_start_last resets high, so a start bit left set across a core reset
  // does not start BIST again
  assign tap_rise = tap_start_seen & ~tap_start_last;
  assign idle = ~check_request & ~running;
  assign check_pass = &(~check_enabled & check_drained & ~check_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_start_last <= 1'b1;
      done_seen <= '0;
      fail_seen <= '0;
    end else begin
      tap_start_last <= tap_start_seen;
      done_seen <= mbist_done;
      fail_seen <= mbist_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_request <= 1'b0;
      running <= 1'b0;
      from_apb <= 1'b0;
      refused_in_check <= 1'b0;
      armed <= '0;
      mbist_start <= 1'b0;
      apb_answer <= 1'b0;
      apb_refused <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      refused <= 1'b0;
      fail_vector <= '0;
    end else begin
      mbist_start <= 1'b0;
      apb_answer <= 1'b0;

      // Start requests
      if (idle && (apb_start || tap_rise)) begin
        check_request <= 1'b1;
        from_apb <= apb_start;
        refused_in_check <= 1'b0;
      end

      // Check result. A later start refused during the check is the last
      // start, so REFUSED stays set.
      if (check_request && check_done) begin
        check_request <= 1'b0;
        refused <= ~check_pass | refused_in_check;
        if (from_apb) begin
          apb_answer <= 1'b1;
          apb_refused <= ~check_pass;
        end
        if (check_pass) begin
          running <= 1'b1;
          mbist_start <= 1'b1;
          armed <= '0;
          done <= 1'b0;
          fail <= 1'b0;
          fail_vector <= '0;
        end
      end

      // A partition's done may still show the previous run for a few cycles
      // after the start, so it counts as finished only once done was low
      if (running) begin
        armed <= armed | ~done_seen;
        if (&(armed & done_seen)) begin
          running <= 1'b0;
          done <= 1'b1;
          fail <= |fail_seen;
          fail_vector <= fail_seen;
        end
      end

      // Starts that meet a check or a run are refused. An APB and a TAP start
      // in the same idle cycle count as one start.
      if (apb_start && !idle) begin
        apb_answer <= 1'b1;
        apb_refused <= 1'b1;
        refused <= 1'b1;
      end
      if (tap_rise && !idle) begin
        refused <= 1'b1;
      end
      if (check_request && (apb_start || tap_rise)) begin
        refused_in_check <= 1'b1;
      end
    end
  end

endmodule
