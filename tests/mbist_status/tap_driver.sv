// JTAG tester for the MBIST data register of bev_tap
module tap_driver (
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] IR_MBIST = 4'h8;
  localparam int MBIST_LENGTH = 16;

  // Time of the last Capture-DR and Update-DR edges
  realtime capture_time;
  realtime update_time;

  // Set when the tester left Update-DR for Select-DR-Scan
  bit at_select = 1'b0;

  initial begin
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // One tck cycle: TMS and TDI change on the falling edge, TDO is sampled on the rising one
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  // trst_n for two cycles, then Test-Logic-Reset and Run-Test/Idle
  task automatic reset_port();
    at_select = 1'b0;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle to Run-Test/Idle; returns the captured instruction bits
  task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], captured[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle or Update-DR through Capture-DR and Shift-DR into
  // Exit1-DR, shifting the MBIST register
  task automatic shift_mbist(input logic [15:0] data_in, output logic [15:0] data_out);
    if (!at_select) begin
      move(1'b1);
    end
    at_select = 1'b0;
    move(1'b0);
    move(1'b0);
    capture_time = $realtime;
    for (int i = 0; i < MBIST_LENGTH; i++) begin
      step(i == MBIST_LENGTH - 1, data_in[i], data_out[i]);
    end
  endtask

  // Exit1-DR to Update-DR; the next move leaves it on the Update-DR edge
  task automatic to_update();
    move(1'b1);
  endtask

  // Exit1-DR to Pause-DR, where the tester can wait
  task automatic to_pause();
    move(1'b0);
  endtask

  // Pause-DR through Exit2-DR to Update-DR
  task automatic pause_to_update();
    move(1'b1);
    move(1'b1);
  endtask

  // Leaves Update-DR on the edge that loads START; stay keeps the tester in
  // Select-DR-Scan's path for the next scan
  task automatic leave_update(input bit stay);
    move(stay);
    update_time = $realtime;
    at_select = stay;
  endtask

  // A whole scan with Update-DR, back in Run-Test/Idle
  task automatic scan_mbist(input logic [15:0] data_in, output logic [15:0] data_out);
    shift_mbist(data_in, data_out);
    to_update();
    leave_update(1'b0);
  endtask

endmodule
