// APB3 slave with a four-phase request and acknowledge into the core clock.
// The pclk side holds address, data and direction stable under req, and the
// core side captures them on req, runs the access and holds the result under
// ack. A core reset raises blocked, which ends every access on the pclk side
// with PSLVERR, and the core takes no request until the pclk side's copy of
// blocked has come back high and fallen again, so a request that ended with
// PSLVERR is never carried out afterwards. In the same way presetn raises
// flush, and the pclk side starts no request until the core side has finished
// what it had taken, answered with flush_done, and dropped it again.
// The core side also keeps its own copy of presetn and takes no request
// while that copy is low, because at power-on the pclk side's request can
// hold its power-on value until presetn clears it. After a core reset,
// blocked falls only once the copy is high.
module bev_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic [13:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic [13:0] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DRAIN
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  apb_state_t  apb_state;
  logic        preset_sync_n;
  logic        req;
  logic        ack_seen;
  logic        blocked_seen;
  logic        flush;
  logic        flush_done_seen;
  logic [13:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;

  core_state_t core_state;
  logic        apb_live;
  logic        req_seen;
  logic        ack;
  logic        blocked;
  logic        blocked_echo;
  logic        flush_seen;
  logic        flush_done;
  logic [31:0] result_rdata;
  logic        result_error;

  // APB side
  bev_sync u_preset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (preset_sync_n)
  );

  bev_sync #(
    .WIDTH (3)
  ) u_ack_sync (
    .clk (pclk),
    .d   ({flush_done, ack, blocked}),
    .q   ({flush_done_seen, ack_seen, blocked_seen})
  );

  // An access starts in its access phase. One that is under way when presetn
  // is released is therefore still answered, once the flush has ended.
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      apb_state <= APB_IDLE;
      req <= 1'b0;
      flush <= 1'b1;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (flush_done_seen) begin
        flush <= 1'b0;
      end
      case (apb_state)
        APB_IDLE: begin
          if (psel && penable && !pready) begin
            if (blocked_seen) begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= '0;
            end else if (!flush && !flush_done_seen) begin
              req <= 1'b1;
              apb_state <= APB_WAIT;
            end
          end
        end
        APB_WAIT: begin
          if (ack_seen) begin
            pready <= 1'b1;
            pslverr <= result_error;
            prdata <= result_rdata;
            req <= 1'b0;
            apb_state <= APB_DRAIN;
          end else if (blocked_seen) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            req <= 1'b0;
            apb_state <= APB_DRAIN;
          end
        end
        default: begin
          if (!ack_seen) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // The fields of an abandoned request stay put until the flush ends, since
  // the core side can still take that request in the flush's first cycles.
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && !flush) begin
      hold_addr <= paddr;
      hold_write <= pwrite;
      hold_wdata <= pwdata;
    end
  end

  // Core side
  bev_sync #(
    .WIDTH (3)
  ) u_req_sync (
    .clk (clk),
    .d   ({flush, req, blocked_seen}),
    .q   ({flush_seen, req_seen, blocked_echo})
  );

  // presetn as the core side sees it. It is not reset, so that it is
  // refreshed during a core reset.
  bev_sync u_preset_core_sync (
    .clk (clk),
    .d   (presetn),
    .q   (apb_live)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      ack <= 1'b0;
      blocked <= 1'b1;
      flush_done <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      if (blocked && blocked_echo && apb_live) begin
        blocked <= 1'b0;
      end
      flush_done <= flush_seen && core_state == CORE_IDLE;
      case (core_state)
        CORE_IDLE: begin
          if (req_seen && !blocked && !blocked_echo && !flush_seen && apb_live) begin
            access_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (response_valid) begin
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!req_seen) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields are stable under req, and the result under ack
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && req_seen && !blocked && !blocked_echo && !flush_seen) begin
      access_addr <= hold_addr;
      access_write <= hold_write;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid && core_state == CORE_BUSY) begin
      result_rdata <= response_rdata;
      result_error <= response_error;
    end
  end

endmodule
