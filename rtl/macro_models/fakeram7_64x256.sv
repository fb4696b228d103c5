// Behavioural model of the 64x256 single-port SRAM macro
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:63];

  // Stuck cells for the bench's BIST fault run
  // With +stuck_cells every BIST run is a session. In session s (from 1)
  // macro (n + s - 1) mod 13 of partition n has a stuck cell, counting macros
  // as the BIST fail vector does, so each partition has exactly one failing
  // macro and each macro fails alone once in 13 sessions. Here the cell is
  // bit 141 of word 37, stuck at 1. A session must also take exactly 640
  // operations, which is March C- over 64 words.
  localparam int SESSION_OPERATIONS = 640;

  bit stuck_cells = 1'b0;
  int partition = -1;
  int macro_index = -1;
  int sessions = 0;
  int operations = 0;
  bit previous_ce = 1'b0;
  bit stuck;

  initial begin
    string path;
    string names [6];
    stuck_cells = $test$plusargs("stuck_cells");
    names = '{"u_bank0_depth", "u_bank0_feat_a", "u_bank0_feat_b", "u_bank1_depth", "u_bank1_feat_a", "u_bank1_feat_b"};
    path = $sformatf("%m");
    for (int i = 0; i < path.len(); i++) begin
      if (i + 7 <= path.len() && path.substr(i, i + 5) == "u_part" && path[i + 6] inside {["0":"9"]}) begin
        partition = path[i + 6] - "0";
      end
      if (i + 6 <= path.len() && path.substr(i, i + 4) == "u_ray" && path[i + 5] inside {["0":"5"]}) begin
        macro_index = 6 + path[i + 5] - "0";
      end
      for (int m = 0; m < 6; m++) begin
        if (i + names[m].len() <= path.len() && path.substr(i, i + names[m].len() - 1) == names[m]) begin
          macro_index = m;
        end
      end
    end
    if (stuck_cells && (partition < 0 || macro_index < 0)) begin
      $error("%m: no partition and macro index in the instance path");
    end
  end

  assign stuck = stuck_cells && sessions < 13 && macro_index == (partition + sessions) % 13;

  always_ff @(posedge clk) begin
    if (stuck_cells) begin
      previous_ce <= ce_in;
      if (ce_in && !previous_ce && we_in && addr_in == 6'd0 && wd_in == '0) begin
        operations <= 1;
      end else if (ce_in && operations > 0) begin
        operations <= operations + 1;
      end else if (!ce_in && operations > 0) begin
        operations <= 0;

        // A shorter burst is the unreset BIST engine before the reset reaches it
        if (operations >= 64) begin
          sessions <= sessions + 1;
          if (operations != SESSION_OPERATIONS) begin
            $error("%m: BIST session %0d took %0d operations, expected %0d", sessions + 1, operations,
                   SESSION_OPERATIONS);
          end
        end
      end
    end
  end

  // Column buffer fill check
  // A bank of the column buffer is read only once it is full, so its macros
  // must see no read between the first and the last write of a column. We
  // follow a fill from a write of address 0 and a write of the next address
  // in beat order (32 for features A, else 1), both with data that is not
  // solid, because BIST writes solid words and writes from an unreset start
  // rarely form that pair. A read between those two writes counts once the
  // second one confirms the fill.
  bit column_macro = 1'b0;
  int fill_second = 1;
  int fill_last = 63;
  int fill_state = 0;
  bit early_read = 1'b0;
  bit fill_failed = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 14 <= path.len(); i++) begin
      if (path.substr(i, i + 13) == "u_col_buffer.u") begin
        column_macro = 1'b1;
      end
      if (path.substr(i, i + 6) == "_feat_a") begin
        fill_second = 32;
      end
      if (path.substr(i, i + 6) == "_feat_b") begin
        fill_last = 31;
      end
    end
  end

  function automatic bit solid(input logic [255:0] word);
    return word == '0 || word == '1;
  endfunction

  always_ff @(posedge clk) begin
    if (column_macro && ce_in) begin
      if (we_in) begin
        early_read <= 1'b0;
        if (addr_in == 6'd0) begin
          fill_state <= solid(wd_in) ? 0 : 1;
        end else if (fill_state == 1 && int'(addr_in) == fill_second && !solid(wd_in)) begin
          fill_state <= 2;
          if (early_read && !fill_failed) begin
            fill_failed <= 1'b1;
            $error("%m: read between the first two writes of a column");
          end
        end else if (fill_state == 1 || (fill_state == 2 && int'(addr_in) == fill_last)) begin
          fill_state <= 0;
        end
      end else if (fill_state == 1) begin
        early_read <= 1'b1;
      end else if (fill_state == 2 && !fill_failed) begin
        fill_failed <= 1'b1;
        $error("%m: read of address %0d while its bank fills", addr_in);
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
    if (stuck && ce_in && !we_in && addr_in == 6'd37) begin
      rd_out[141] <= 1'b1;
    end
  end

endmodule
