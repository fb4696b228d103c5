// Integrated clock gate, open while its reset is asserted
module bev_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic open;

  // Registers behind the gate must see a synchronous reset, so reset opens the gate
  assign open = enable | ~rst_n;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
