Memory BIST on the netlists
===========================

Written by ``checks/report_excerpts.py`` from the simulation folders ``build/checks/bist_gates_final``, ``build/checks/bist_gates_stuck_bit`` at commit ``8d838af``.

The testbench starts BIST on all six partitions from APB, polls ``MBIST_STATUS``, reads each partition's ``STATUS`` and the TAP's MBIST register, with ``test_mode`` and ``scan_en`` low. The runs took the netlists ``bev_partition.v`` (final), ``bev_pool.v`` (final) and the project's macro models. A partition passes with ``MBIST_DONE`` set and ``MBIST_FAIL`` clear.

==========  ====================  ====  ========  ======  ============  ============  ======
Run         Start state           Exit  Time (s)  Cycles  MBIST_STATUS  TAP register  Result
==========  ====================  ====  ========  ======  ============  ============  ======
four_state  unknown (four-state)  0     7.3       2079    0x00000002    0x0004        PASS
random_1    random, seed 1        0     902.8     2079    0x00000002    0x0004        PASS
==========  ====================  ====  ========  ======  ============  ============  ======

Each partition's ``STATUS`` after BIST, by run (four_state, random_1):

=========  ===============  ===============
Partition  four_state       random_1
=========  ===============  ===============
u_part0    0x00000201 pass  0x00000201 pass
u_part1    0x00000201 pass  0x00000201 pass
u_part2    0x00000201 pass  0x00000201 pass
u_part3    0x00000201 pass  0x00000201 pass
u_part4    0x00000201 pass  0x00000201 pass
u_part5    0x00000201 pass  0x00000201 pass
=========  ===============  ===============

``random_2`` is older than the folder's source list, so it comes from an earlier build and is not counted.

The fault run took macro models that differ from the passing ones as follows, on the synth netlists, not the final ones::

  fakeram7_128x64.sv: -  // Stuck cells for the bench's BIST fault run
  fakeram7_128x64.sv: -  // The angle table is macro 12 in the session order of the 64x256 model.
  fakeram7_128x64.sv: -  // Here the cell is bit 50 of word 100, stuck at 0, and a session must take
  fakeram7_128x64.sv: -  // 1,280 operations, which is March C- over 128 words.
  fakeram7_128x64.sv: -  localparam int SESSION_OPERATIONS = 1280;
  fakeram7_128x64.sv: -
  fakeram7_128x64.sv: -  bit stuck_cells = 1'b0;
  fakeram7_128x64.sv: -  int partition = -1;
  fakeram7_128x64.sv: -  int sessions = 0;
  fakeram7_128x64.sv: -  int operations = 0;
  fakeram7_128x64.sv: -  bit previous_ce = 1'b0;
  fakeram7_128x64.sv: -  bit stuck;
  fakeram7_128x64.sv: -
  fakeram7_128x64.sv: -  initial begin
  fakeram7_128x64.sv: -    string path;
  fakeram7_128x64.sv: -    stuck_cells = $test$plusargs("stuck_cells");
  fakeram7_128x64.sv: -    path = $sformatf("%m");
  fakeram7_128x64.sv: -    for (int i = 0; i + 7 <= path.len(); i++) begin
  fakeram7_128x64.sv: -      if (path.substr(i, i + 5) == "u_part" && path[i + 6] inside {["0":"9"]}) begin
  fakeram7_128x64.sv: -        partition = path[i + 6] - "0";
  fakeram7_128x64.sv: -      end
  fakeram7_128x64.sv: -    end
  fakeram7_128x64.sv: -    if (stuck_cells && partition < 0) begin
  fakeram7_128x64.sv: -      $error("%m: no partition in the instance path");
  fakeram7_128x64.sv: -    end
  fakeram7_128x64.sv: -  end
  fakeram7_128x64.sv: -
  fakeram7_128x64.sv: -  assign stuck = stuck_cells && sessions < 13 && (partition + sessions) % 13 == 12;
  fakeram7_128x64.sv: -
  fakeram7_128x64.sv: -  always_ff @(posedge clk) begin
  fakeram7_128x64.sv: -    if (stuck_cells) begin
  fakeram7_128x64.sv: -      previous_ce <= ce_in;
  fakeram7_128x64.sv: -      if (ce_in && !previous_ce && we_in && addr_in == 7'd0 && wd_in == '0) begin
  fakeram7_128x64.sv: -        operations <= 1;
  fakeram7_128x64.sv: -      end else if (ce_in && operations > 0) begin
  fakeram7_128x64.sv: -        operations <= operations + 1;
  fakeram7_128x64.sv: -      end else if (!ce_in && operations > 0) begin
  fakeram7_128x64.sv: -        operations <= 0;
  fakeram7_128x64.sv: -
  fakeram7_128x64.sv: -        // A shorter burst is the unreset BIST engine before the reset reaches it
  fakeram7_128x64.sv: -        if (operations >= 128) begin
  fakeram7_128x64.sv: -          sessions <= sessions + 1;
  fakeram7_128x64.sv: -          if (operations != SESSION_OPERATIONS) begin
  fakeram7_128x64.sv: -            $error("%m: BIST session %0d took %0d operations, expected %0d", sessions + 1, operations,
  fakeram7_128x64.sv: -                   SESSION_OPERATIONS);
  fakeram7_128x64.sv: -          end
  fakeram7_128x64.sv: -        end
  fakeram7_128x64.sv: -      end
  fakeram7_128x64.sv: -    end
  fakeram7_128x64.sv: -  end
  fakeram7_128x64.sv: -
  fakeram7_128x64.sv: -    if (stuck && ce_in && !we_in && addr_in == 7'd100) begin
  fakeram7_128x64.sv: -      rd_out[50] <= 1'b0;
  fakeram7_128x64.sv: -    end
  fakeram7_64x256.sv: -  // Stuck cells for the bench's BIST fault run
  fakeram7_64x256.sv: -  // With +stuck_cells every BIST run is a session. In session s (from 1)
  fakeram7_64x256.sv: -  // macro (n + s - 1) mod 13 of partition n has a stuck cell, counting macros
  fakeram7_64x256.sv: -  // as the BIST fail vector does, so each partition has exactly one failing
  fakeram7_64x256.sv: -  // macro and each macro fails alone once in 13 sessions. Here the cell is
  fakeram7_64x256.sv: -  // bit 141 of word 37, stuck at 1. A session must also take exactly 640
  fakeram7_64x256.sv: -  // operations, which is March C- over 64 words.
  fakeram7_64x256.sv: -  localparam int SESSION_OPERATIONS = 640;
  fakeram7_64x256.sv: -
  fakeram7_64x256.sv: -  bit stuck_cells = 1'b0;
  fakeram7_64x256.sv: -  int partition = -1;
  fakeram7_64x256.sv: -  int macro_index = -1;
  fakeram7_64x256.sv: -  int sessions = 0;
  fakeram7_64x256.sv: -  int operations = 0;
  fakeram7_64x256.sv: -  bit previous_ce = 1'b0;
  fakeram7_64x256.sv: -  bit stuck;
  fakeram7_64x256.sv: -
  fakeram7_64x256.sv: -  initial begin
  fakeram7_64x256.sv: -    string path;
  fakeram7_64x256.sv: -    string names [6];
  fakeram7_64x256.sv: -    stuck_cells = $test$plusargs("stuck_cells");
  fakeram7_64x256.sv: -    names = '{"u_bank0_depth", "u_bank0_feat_a", "u_bank0_feat_b", "u_bank1_depth", "u_bank1_feat_a", "u_bank1_feat_b"};
  fakeram7_64x256.sv: -    path = $sformatf("%m");
  fakeram7_64x256.sv: -    for (int i = 0; i < path.len(); i++) begin
  fakeram7_64x256.sv: -      if (i + 7 <= path.len() && path.substr(i, i + 5) == "u_part" && path[i + 6] inside {["0":"9"]}) begin
  fakeram7_64x256.sv: -        partition = path[i + 6] - "0";
  fakeram7_64x256.sv: -      end
  fakeram7_64x256.sv: -      if (i + 6 <= path.len() && path.substr(i, i + 4) == "u_ray" && path[i + 5] inside {["0":"5"]}) begin
  fakeram7_64x256.sv: -        macro_index = 6 + path[i + 5] - "0";
  fakeram7_64x256.sv: -      end
  fakeram7_64x256.sv: -      for (int m = 0; m < 6; m++) begin
  fakeram7_64x256.sv: -        if (i + names[m].len() <= path.len() && path.substr(i, i + names[m].len() - 1) == names[m]) begin
  fakeram7_64x256.sv: -          macro_index = m;
  fakeram7_64x256.sv: -        end
  fakeram7_64x256.sv: -      end
  fakeram7_64x256.sv: -    end
  fakeram7_64x256.sv: -    if (stuck_cells && (partition < 0 || macro_index < 0)) begin
  fakeram7_64x256.sv: -      $error("%m: no partition and macro index in the instance path");
  fakeram7_64x256.sv: -    end
  fakeram7_64x256.sv: -  end
  fakeram7_64x256.sv: -
  fakeram7_64x256.sv: -  assign stuck = stuck_cells && sessions < 13 && macro_index == (partition + sessions) % 13;
  fakeram7_64x256.sv: -
  fakeram7_64x256.sv: +  // A write leaves the read port unchanged
  fakeram7_64x256.sv: -    if (stuck_cells) begin
  fakeram7_64x256.sv: -      previous_ce <= ce_in;
  fakeram7_64x256.sv: -      if (ce_in && !previous_ce && we_in && addr_in == 6'd0 && wd_in == '0) begin
  fakeram7_64x256.sv: -        operations <= 1;
  fakeram7_64x256.sv: -      end else if (ce_in && operations > 0) begin
  fakeram7_64x256.sv: -        operations <= operations + 1;
  fakeram7_64x256.sv: -      end else if (!ce_in && operations > 0) begin
  fakeram7_64x256.sv: -        operations <= 0;
  fakeram7_64x256.sv: -
  fakeram7_64x256.sv: -        // A shorter burst is the unreset BIST engine before the reset reaches it
  fakeram7_64x256.sv: -        if (operations >= 64) begin
  fakeram7_64x256.sv: -          sessions <= sessions + 1;
  fakeram7_64x256.sv: -          if (operations != SESSION_OPERATIONS) begin
  fakeram7_64x256.sv: -            $error("%m: BIST session %0d took %0d operations, expected %0d", sessions + 1, operations,
  fakeram7_64x256.sv: -                   SESSION_OPERATIONS);
  fakeram7_64x256.sv: -          end
  fakeram7_64x256.sv: -        end
  fakeram7_64x256.sv: +    if (ce_in) begin
  fakeram7_64x256.sv: +      if (we_in) begin
  fakeram7_64x256.sv: +        mem[addr_in] <= (addr_in == 6'd37) ? (wd_in | (256'd1 << 141)) : wd_in;
  fakeram7_64x256.sv: +      end else begin
  fakeram7_64x256.sv: +        rd_out <= mem[addr_in];
  fakeram7_64x256.sv: -  // Column buffer fill check
  fakeram7_64x256.sv: -  // A bank of the column buffer is read only once it is full, so its macros
  fakeram7_64x256.sv: -  // must see no read between the first and the last write of a column. We
  fakeram7_64x256.sv: -  // follow a fill from a write of address 0 and a write of the next address
  fakeram7_64x256.sv: -  // in beat order (32 for features A, else 1), both with data that is not
  fakeram7_64x256.sv: -  // solid, because BIST writes solid words and writes from an unreset start
  fakeram7_64x256.sv: -  // rarely form that pair. A read between those two writes counts once the
  fakeram7_64x256.sv: -  // second one confirms the fill.
  fakeram7_64x256.sv: -  bit column_macro = 1'b0;
  fakeram7_64x256.sv: -  int fill_second = 1;
  fakeram7_64x256.sv: -  int fill_last = 63;
  fakeram7_64x256.sv: -  int fill_state = 0;
  fakeram7_64x256.sv: -  bit early_read = 1'b0;
  fakeram7_64x256.sv: -  bit fill_failed = 1'b0;
  fakeram7_64x256.sv: -
  fakeram7_64x256.sv: -  initial begin
  fakeram7_64x256.sv: -    string path;
  fakeram7_64x256.sv: -    path = $sformatf("%m");
  fakeram7_64x256.sv: -    for (int i = 0; i + 14 <= path.len(); i++) begin
  fakeram7_64x256.sv: -      if (path.substr(i, i + 13) == "u_col_buffer.u") begin
  fakeram7_64x256.sv: -        column_macro = 1'b1;
  fakeram7_64x256.sv: -      end
  fakeram7_64x256.sv: -      if (path.substr(i, i + 6) == "_feat_a") begin
  fakeram7_64x256.sv: -        fill_second = 32;
  fakeram7_64x256.sv: -      end
  fakeram7_64x256.sv: -      if (path.substr(i, i + 6) == "_feat_b") begin
  fakeram7_64x256.sv: -        fill_last = 31;
  fakeram7_64x256.sv: -      end
  fakeram7_64x256.sv: -    end
  fakeram7_64x256.sv: -  end
  fakeram7_64x256.sv: -
  fakeram7_64x256.sv: -  function automatic bit solid(input logic [255:0] word);
  fakeram7_64x256.sv: -    return word == '0 || word == '1;
  fakeram7_64x256.sv: -  endfunction
  fakeram7_64x256.sv: -
  fakeram7_64x256.sv: -  always_ff @(posedge clk) begin
  fakeram7_64x256.sv: -    if (column_macro && ce_in) begin
  fakeram7_64x256.sv: -      if (we_in) begin
  fakeram7_64x256.sv: -        early_read <= 1'b0;
  fakeram7_64x256.sv: -        if (addr_in == 6'd0) begin
  fakeram7_64x256.sv: -          fill_state <= solid(wd_in) ? 0 : 1;
  fakeram7_64x256.sv: -        end else if (fill_state == 1 && int'(addr_in) == fill_second && !solid(wd_in)) begin
  fakeram7_64x256.sv: -          fill_state <= 2;
  fakeram7_64x256.sv: -          if (early_read && !fill_failed) begin
  fakeram7_64x256.sv: -            fill_failed <= 1'b1;
  fakeram7_64x256.sv: -            $error("%m: read between the first two writes of a column");
  fakeram7_64x256.sv: -          end
  fakeram7_64x256.sv: -        end else if (fill_state == 1 || (fill_state == 2 && int'(addr_in) == fill_last)) begin
  fakeram7_64x256.sv: -          fill_state <= 0;
  fakeram7_64x256.sv: -        end
  fakeram7_64x256.sv: -      end else if (fill_state == 1) begin
  fakeram7_64x256.sv: -        early_read <= 1'b1;
  fakeram7_64x256.sv: -      end else if (fill_state == 2 && !fill_failed) begin
  fakeram7_64x256.sv: -        fill_failed <= 1'b1;
  fakeram7_64x256.sv: -        $error("%m: read of address %0d while its bank fills", addr_in);
  fakeram7_64x256.sv: -      end
  fakeram7_64x256.sv: -    end
  fakeram7_64x256.sv: -  end
  fakeram7_64x256.sv: -
  fakeram7_64x256.sv: -  // A write leaves the read port unchanged
  fakeram7_64x256.sv: -  always_ff @(posedge clk) begin
  fakeram7_64x256.sv: -    if (ce_in) begin
  fakeram7_64x256.sv: -      if (we_in) begin
  fakeram7_64x256.sv: -        mem[addr_in] <= wd_in;
  fakeram7_64x256.sv: -      end else begin
  fakeram7_64x256.sv: -        rd_out <= mem[addr_in];
  fakeram7_64x256.sv: -      end
  fakeram7_64x256.sv: -    end
  fakeram7_64x256.sv: -    if (stuck && ce_in && !we_in && addr_in == 6'd37) begin
  fakeram7_64x256.sv: -      rd_out[141] <= 1'b1;
  fakeram7_64x256.sv: -    end
  fakeram7_64x256.sv: -  end
  fakeram7_64x256.sv: -

==========  ====================  ==============  ============  ============  ====================================================  ================
Run         Start state           Exit            MBIST_STATUS  TAP register  Partitions failing                                    Result
==========  ====================  ==============  ============  ============  ====================================================  ================
four_state  unknown (four-state)  no status file  0x00003f06    0x07ec        u_part0, u_part1, u_part2, u_part3, u_part4, u_part5  FAIL as required
random_1    random, seed 1        no status file  0x00003f06    0x07ec        u_part0, u_part1, u_part2, u_part3, u_part4, u_part5  FAIL as required
==========  ====================  ==============  ============  ============  ====================================================  ================

Runs of the fault folder without a status file have no known exit code, so their failure is read from the log alone.
