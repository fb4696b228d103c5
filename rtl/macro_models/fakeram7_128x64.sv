// Behavioural model of the 128x64 single-port SRAM macro
module fakeram7_128x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [6:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [0:127];

  // Stuck cells for the bench's BIST fault run
  // The angle table is macro 12 in the session order of the 64x256 model.
  // Here the cell is bit 50 of word 100, stuck at 0, and a session must take
  // 1,280 operations, which is March C- over 128 words.
  localparam int SESSION_OPERATIONS = 1280;

  bit stuck_cells = 1'b0;
  int partition = -1;
  int sessions = 0;
  int operations = 0;
  bit previous_ce = 1'b0;
  bit stuck;

  initial begin
    string path;
    stuck_cells = $test$plusargs("stuck_cells");
    path = $sformatf("%m");
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_part" && path[i + 6] inside {["0":"9"]}) begin
        partition = path[i + 6] - "0";
      end
    end
    if (stuck_cells && partition < 0) begin
      $error("%m: no partition in the instance path");
    end
  end

  assign stuck = stuck_cells && sessions < 13 && (partition + sessions) % 13 == 12;

  always_ff @(posedge clk) begin
    if (stuck_cells) begin
      previous_ce <= ce_in;
      if (ce_in && !previous_ce && we_in && addr_in == 7'd0 && wd_in == '0) begin
        operations <= 1;
      end else if (ce_in && operations > 0) begin
        operations <= operations + 1;
      end else if (!ce_in && operations > 0) begin
        operations <= 0;

        // A shorter burst is the unreset BIST engine before the reset reaches it
        if (operations >= 128) begin
          sessions <= sessions + 1;
          if (operations != SESSION_OPERATIONS) begin
            $error("%m: BIST session %0d took %0d operations, expected %0d", sessions + 1, operations,
                   SESSION_OPERATIONS);
          end
        end
      end
    end
  end

  // A write leaves the read port unchanged
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
    if (stuck && ce_in && !we_in && addr_in == 7'd100) begin
      rd_out[50] <= 1'b0;
    end
  end

endmodule
