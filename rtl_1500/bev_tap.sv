// IEEE 1149.1 test access port with IDCODE, BYPASS and an MBIST data register.
// It runs on tck with an asynchronous trst_n and is kept off the scan chains.
// The MBIST register's START bit is a level that the core samples through a
// synchronizer, and its other captured bits are the BIST status. The status
// word crosses into tck through ten two-flop synchronizers, which may resolve
// a change one edge apart; status_seen takes the word only when two successive
// synchronized samples agree, so a capture never mixes the word before a
// change with the word after it.
module bev_tap
  import bev_pkg::*;
(
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       mbist_start,
  input  logic [9:0] mbist_status
);

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST = 4'h8;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [9:0]  status_sync;
  logic [9:0]  status_last;
  logic [9:0]  status_seen;
  logic        select_idcode;
  logic        select_mbist;

  bev_sync #(
    .WIDTH (10)
  ) u_status_sync (
    .clk (tck),
    .d   (mbist_status),
    .q   (status_sync)
  );

  always_ff @(posedge tck) begin
    status_last <= status_sync;
    if (status_sync == status_last) begin
      status_seen <= status_sync;
    end
  end

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Every code other than IDCODE and MBIST selects BYPASS
  assign select_idcode = instruction == IR_IDCODE;
  assign select_mbist = instruction == IR_MBIST;

  // Data registers share one shift register, entered at the selected length
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= JTAG_IDCODE;
      end else if (select_mbist) begin
        dr_shift <= {21'd0, status_seen, mbist_start};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_mbist) begin
        dr_shift <= {16'd0, tdi, dr_shift[15:1]};
      end else begin
        dr_shift <= {31'd0, tdi};
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && select_mbist) begin
      mbist_start <= dr_shift[0];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
