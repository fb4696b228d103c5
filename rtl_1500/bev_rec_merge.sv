// Record merge. Records of each partition land in an eight-beat FIFO whose
// rec_tready is high only while three more beats fit, and the FIFO's oldest
// beat waits in a head register. Three stages, one under each partition
// column, then join the streams along the strip: stage k takes whole records
// from partitions k and k+3 and from the stage to its west in a fixed rotation
// that gives every partition one sixth of the east port when all are busy. A
// register slice after the last stage drives the port.
module bev_rec_merge
  import bev_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_enable,
  input  logic              scan_en,

  // partition record ports
  input  logic [5:0]        rec_tvalid,
  output logic [5:0]        rec_tready,
  input  logic [5:0][255:0] rec_tdata,
  input  logic [5:0]        rec_tlast,
  input  logic [5:0][13:0]  rec_tuser,

  // east port
  output logic              m_rec_tvalid,
  input  logic              m_rec_tready,
  output logic [255:0]      m_rec_tdata,
  output logic              m_rec_tlast,
  output logic [2:0]        m_rec_tid,
  output logic [13:0]       m_rec_tuser
);

  localparam int FIFO_DEPTH = 8;
  localparam int STAGES = 3;

  localparam logic [1:0] SOURCE_WEST = 2'd0;
  localparam logic [1:0] SOURCE_A = 2'd1;
  localparam logic [1:0] SOURCE_B = 2'd2;

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic                 last;
    logic [13:0]          user;
  } rec_beat_t;

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic                 last;
    logic [13:0]          user;
    logic [2:0]           tid;
  } out_beat_t;

  // Stage k has 2(k+1) turns: local A in the middle one, local B in the last
  // one and the stream from the west in all others. With all sources busy that
  // is 1:1, 2:1:1 and 4:1:1 from west to east.
  function automatic logic [1:0] turn_source(int slots, int slot);
    if (slot == slots / 2 - 1) begin
      return SOURCE_A;
    end
    if (slot == slots - 1) begin
      return SOURCE_B;
    end
    return SOURCE_WEST;
  endfunction

  typedef struct packed {
    logic       found;
    logic [1:0] source;
    logic [2:0] turn;
  } pick_t;

  // The first source from the turn on that offers a record
  function automatic pick_t next_pick(int slots, logic [2:0] turn, logic [2:0] offer);
    pick_t result;
    result = '0;
    for (int i = 0; i < slots; i++) begin
      int slot;
      slot = int'(turn) + i;
      if (slot >= slots) begin
        slot = slot - slots;
      end
      if (!result.found && offer[turn_source(slots, slot)]) begin
        result.found = 1'b1;
        result.source = turn_source(slots, slot);
        result.turn = (slot == slots - 1) ? 3'd0 : 3'(slot + 1);
      end
    end
    return result;
  endfunction

  rec_beat_t [5:0] fifo_head;
  logic [5:0]      fifo_has_beat;
  logic [5:0]      fifo_has_record;
  logic [5:0]      fifo_has_another;
  logic [5:0]      fifo_pop;

  out_beat_t [STAGES-1:0] stage_beat;
  logic [STAGES-2:0]      stage_valid;
  logic                   last_valid;
  logic                   port_in;
  logic [STAGES-2:0]      stage_more;
  logic [STAGES-2:0]      stage_move;
  logic [STAGES-1:1]      stage_west_ready;

  // Partition FIFOs
  for (genvar n = 0; n < CAMERAS; n++) begin : gen_fifo
    rec_beat_t [FIFO_DEPTH-1:0] entries;
    rec_beat_t  beat_in;
    rec_beat_t  head;
    logic       head_valid;
    logic       head_free;
    logic       head_load;
    logic       head_clk;
    logic       landed_valid;
    logic       landed_last;
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] count;
    logic [3:0] held;
    logic [3:0] held_next;
    logic       entries_waiting;
    logic       entries_full;
    logic [3:0] records;
    logic       ready;

    assign beat_in.data = rec_tdata[n];
    assign beat_in.last = rec_tlast[n];
    assign beat_in.user = rec_tuser[n];

    // Landing flops
    // rec_tvalid and rec_tlast of the upper row cross the lower partition, so
    // they reach the counts only through a flop. count leaves out the beat that
    // landed at the last edge, and held adds it back.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        landed_valid <= 1'b0;
        landed_last <= 1'b0;
      end else begin
        landed_valid <= rec_tvalid[n];
        landed_last <= rec_tvalid[n] & rec_tlast[n];
      end
    end

    assign held = count + 4'(landed_valid);
    assign held_next = held - 4'(fifo_pop[n]);

    // The entry at the write pointer loads on every cycle, beat or not,
    // since it holds nothing yet, and the pointer moves on a beat. Its gate
    // enable then comes from registers alone: rec_tvalid arrives from the
    // upper row too late for a gate that sees the clock before its flops.
    // With all eight entries full the write pointer rests on the oldest,
    // which must hold.
    assign entries_full = (held == 4'(FIFO_DEPTH)) & ~head_valid;

    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : gen_entry
      rec_beat_t entry;
      logic      entry_clk;

      bev_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  ((write_pointer == 3'(e)) & ~entries_full),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= beat_in;
      end

      assign entries[e] = entry;
    end

    // Head register
    // The oldest beat waits here, so the stage reads a register and not the
    // eight-way read multiplexer, whose output would have to cross the
    // stage's part of the strip in the same cycle. The head refills at the
    // edge at which its beat moves, so a record still leaves one beat a cycle.
    // held counts the head's beat too, so the entries hold a beat whenever
    // held is above head_valid.
    assign entries_waiting = held != 4'(head_valid);
    assign head_free = ~head_valid | fifo_pop[n];
    assign head_load = head_free & entries_waiting;

    bev_clock_gate u_head_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (head_load),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= entries[read_pointer];
    end

    assign fifo_head[n] = head;
    assign fifo_has_beat[n] = head_valid;

    // A full FIFO also counts as a record, so a record longer than the FIFO
    // still drains instead of blocking the stage. Both flags come from
    // registers and see a record two cycles after its TLAST arrives.
    assign fifo_has_record[n] = (records != 4'd0) | (held == 4'(FIFO_DEPTH));
    assign fifo_has_another[n] = records > 4'd1;

    // Two beats can follow a falling rec_tready (our flop and the partition's
    // sampling flop), plus the one already allowed, so we keep three free
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        head_valid <= 1'b0;
        count <= '0;
        records <= '0;
        ready <= 1'b0;
      end else begin
        if (rec_tvalid[n]) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (head_load) begin
          read_pointer <= read_pointer + 3'd1;
        end
        if (head_free) begin
          head_valid <= entries_waiting;
        end
        count <= held_next;
        records <= records + 4'(landed_last) - 4'(fifo_pop[n] & head.last);
        if (rec_tvalid[n]) begin
          ready <= held_next <= 4'(FIFO_DEPTH - 4);
        end else begin
          ready <= held_next <= 4'(FIFO_DEPTH - 3);
        end
      end
    end

    assign rec_tready[n] = ready;
  end

  // Merge stages
  for (genvar k = 0; k < STAGES; k++) begin : gen_stage
    localparam int SLOTS = 2 * (k + 1);

    out_beat_t  west_beat;
    logic       west_valid;
    logic       west_more;
    logic       west_move;
    logic       locked;
    logic [1:0] owner;
    logic [1:0] source_select;
    logic [2:0] turn;
    logic [2:0] has_beat;
    logic       owner_has_beat;
    logic       owner_last;
    logic [2:0] offer_free;
    logic [2:0] offer_after_last;
    (* keep *) pick_t pick_free;
    (* keep *) pick_t pick_after_last;
    out_beat_t  beat;
    logic       move;
    logic       move_last;

    out_beat_t  main;
    out_beat_t  skid;
    logic       main_valid;
    logic       skid_valid;
    logic       skid_select;
    logic       out_take;
    logic       main_free;
    logic       main_load;
    logic       skid_load;
    logic       skid_clk;

    if (k == 0) begin : gen_first
      assign west_beat = '0;
      assign west_valid = 1'b0;
      assign west_more = 1'b0;
      assign west_move = 1'b0;
    end else begin : gen_link
      assign west_beat = stage_beat[k - 1];
      assign west_valid = stage_valid[k - 1];
      assign west_more = stage_more[k - 1];
      assign west_move = stage_move[k - 1];
      assign stage_west_ready[k] = locked & (owner == SOURCE_WEST) & ~skid_valid;
    end

    assign has_beat[SOURCE_WEST] = west_valid;
    assign has_beat[SOURCE_A] = fifo_has_beat[k];
    assign has_beat[SOURCE_B] = fifo_has_beat[k + STAGES];

    // Owner's state
    always_comb begin
      case (owner)
        SOURCE_A: begin
          owner_has_beat = has_beat[SOURCE_A];
          owner_last = fifo_head[k].last;
        end
        SOURCE_B: begin
          owner_has_beat = has_beat[SOURCE_B];
          owner_last = fifo_head[k + STAGES].last;
        end
        default: begin
          owner_has_beat = has_beat[SOURCE_WEST];
          owner_last = west_beat.last;
        end
      endcase
    end

    // Owner's beat
    // source_select is a copy of owner for the 271 selects of the beat, so
    // that the arbitration here and in the next stage does not wait on that
    // load.
    always_comb begin
      case (source_select)
        SOURCE_A: begin
          beat.data = fifo_head[k].data;
          beat.last = fifo_head[k].last;
          beat.user = fifo_head[k].user;
          beat.tid = 3'(k);
        end
        SOURCE_B: begin
          beat.data = fifo_head[k + STAGES].data;
          beat.last = fifo_head[k + STAGES].last;
          beat.user = fifo_head[k + STAGES].user;
          beat.tid = 3'(k + STAGES);
        end
        default: begin
          beat = west_beat;
        end
      endcase
    end

    // A granted source keeps the stage until its TLAST has moved
    assign move = locked & owner_has_beat & ~skid_valid;
    assign move_last = move & owner_last;
    assign fifo_pop[k] = move & (owner == SOURCE_A);
    assign fifo_pop[k + STAGES] = move & (owner == SOURCE_B);

    // What each source offers at the next edge, for a stage that is free and
    // for one whose owner moves its TLAST now. The west stage's output
    // register is valid then if it holds a beat we do not take now, or if its
    // skid or its own input refills it.
    assign offer_free[SOURCE_WEST] = west_valid | west_more | west_move;
    assign offer_free[SOURCE_A] = fifo_has_record[k];
    assign offer_free[SOURCE_B] = fifo_has_record[k + STAGES];
    assign offer_after_last[SOURCE_WEST] = (west_valid & (owner != SOURCE_WEST)) | west_more | west_move;
    assign offer_after_last[SOURCE_A] = (owner == SOURCE_A) ? fifo_has_another[k] : fifo_has_record[k];
    assign offer_after_last[SOURCE_B] = (owner == SOURCE_B) ? fifo_has_another[k + STAGES] : fifo_has_record[k + STAGES];

    // Both picks are made ahead and kept apart through synthesis, so that
    // move_last, which settles late, only chooses between them.
    assign pick_free = next_pick(SLOTS, turn, offer_free);
    assign pick_after_last = next_pick(SLOTS, turn, offer_after_last);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        locked <= 1'b0;
        owner <= SOURCE_WEST;
        source_select <= SOURCE_WEST;
        turn <= '0;
      end else if (!locked) begin
        locked <= pick_free.found;
        if (pick_free.found) begin
          owner <= pick_free.source;
          source_select <= pick_free.source;
          turn <= pick_free.turn;
        end
      end else if (move_last) begin
        locked <= pick_after_last.found;
        if (pick_after_last.found) begin
          owner <= pick_after_last.source;
          source_select <= pick_after_last.source;
          turn <= pick_after_last.turn;
        end
      end
    end

    // Output register and skid
    if (k < STAGES - 1) begin : gen_inner
      assign out_take = main_valid & stage_west_ready[k + 1];
      assign stage_valid[k] = main_valid;
      assign stage_more[k] = skid_valid;
      assign stage_move[k] = move;
    end else begin : gen_last
      assign out_take = port_in;
      assign last_valid = main_valid;
    end

    assign main_free = ~main_valid | out_take;
    assign main_load = main_free & (skid_valid | move);
    assign skid_load = move & ~main_free;

    // skid_select is a copy of skid_valid for the 271 selects of main_next,
    // for the same reason as source_select.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
        skid_select <= 1'b0;
      end else begin
        if (main_free) begin
          main_valid <= skid_valid | move;
          skid_valid <= 1'b0;
          skid_select <= 1'b0;
        end else if (move) begin
          skid_valid <= 1'b1;
          skid_select <= 1'b1;
        end
      end
    end

    // Output register
    out_beat_t main_next;
    logic      main_clk;

    assign main_next = skid_select ? skid : beat;

    bev_clock_gate u_main_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (main_load),
      .scan_en (scan_en),
      .gclk    (main_clk)
    );

    always_ff @(posedge main_clk) begin
      main <= main_next;
    end

    bev_clock_gate u_skid_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (skid_load),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid <= beat;
    end

    assign stage_beat[k] = main;
  end

  // East port slice
  // Output and skid registers beside the record pins, behind the last stage.
  // The last stage sees a registered ready, so m_rec_tready loads nothing but
  // this slice. m_rec_tready arrives 400 ps into the cycle, so each of the
  // slice's flops takes one of two next states formed from registers alone,
  // and the pin only selects between them. A clock gate would see the pin
  // too late. Like a gated register the output register also loads in
  // reset, so the port leaves reset known.
  out_beat_t port_beat;
  out_beat_t port_skid;
  out_beat_t next_beat;
  (* keep *) out_beat_t beat_if_ready;
  (* keep *) out_beat_t beat_if_low;
  logic      port_valid;
  logic      port_skid_valid;
  logic      offered;
  logic      free_if_ready;
  logic      free_if_low;
  (* keep *) logic valid_if_ready;
  (* keep *) logic valid_if_low;
  (* keep *) logic skid_valid_if_ready;
  (* keep *) logic skid_valid_if_low;
  (* keep *) logic tvalid_if_ready;
  (* keep *) logic tvalid_if_low;
  logic      port_skid_clk;

  assign port_in = last_valid & ~port_skid_valid;
  assign offered = port_skid_valid | port_in;
  assign next_beat = port_skid_valid ? port_skid : stage_beat[STAGES - 1];

  // Output register free at the edge
  // m_rec_tvalid is high only while port_valid is, since port_enable falls
  // before rst_n and rises after it. The beat taken at the pins is therefore
  // always the one held, and with m_rec_tready high the register is free
  // exactly when it is empty or shown.
  assign free_if_ready = ~port_valid | m_rec_tvalid;
  assign free_if_low = ~port_valid;

  // Next states for m_rec_tready high and low
  // Both are kept as nets through synthesis, which would otherwise fold the
  // pin back into a shared load enable a few gates ahead of the 274 loads.
  assign beat_if_ready = ((free_if_ready & offered) | ~rst_n) ? next_beat : port_beat;
  assign beat_if_low = ((free_if_low & offered) | ~rst_n) ? next_beat : port_beat;
  assign valid_if_ready = rst_n & (free_if_ready ? offered : 1'b1);
  assign valid_if_low = rst_n & (free_if_low ? offered : 1'b1);
  assign skid_valid_if_ready = rst_n & ~free_if_ready & offered;
  assign skid_valid_if_low = rst_n & ~free_if_low & offered;
  assign tvalid_if_ready = port_enable & (free_if_ready ? offered : 1'b1);
  assign tvalid_if_low = port_enable & (free_if_low ? offered : 1'b1);

  // port_enable brackets the reset, so m_rec_tvalid falls before the stages
  // reset and rises only after they have left it.
  always_ff @(posedge clk) begin
    port_beat <= m_rec_tready ? beat_if_ready : beat_if_low;
    port_valid <= m_rec_tready ? valid_if_ready : valid_if_low;
    port_skid_valid <= m_rec_tready ? skid_valid_if_ready : skid_valid_if_low;
    m_rec_tvalid <= m_rec_tready ? tvalid_if_ready : tvalid_if_low;
  end

  // The skid loads on every beat handed over, which is harmless while the
  // output register takes the beat itself.
  bev_clock_gate u_port_skid_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (port_in),
    .scan_en (scan_en),
    .gclk    (port_skid_clk)
  );

  always_ff @(posedge port_skid_clk) begin
    port_skid <= stage_beat[STAGES - 1];
  end

  assign m_rec_tdata = port_beat.data;
  assign m_rec_tlast = port_beat.last;
  assign m_rec_tid = port_beat.tid;
  assign m_rec_tuser = port_beat.user;

endmodule
