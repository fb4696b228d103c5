// Record merge. Records of each partition land in an eight-beat FIFO whose
// rec_tready is high only while three more beats fit. Three stages, one under
// each partition column, then join the streams along the strip: stage k takes
// whole records from partitions k and k+3 and from the stage to its west in a
// fixed rotation that gives every partition one sixth of the east port when
// all are busy. A register slice after the last stage drives the port.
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
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] count;
    logic [3:0] count_next;
    logic [3:0] records;
    logic [3:0] records_next;
    logic       ready;

    assign beat_in.data = rec_tdata[n];
    assign beat_in.last = rec_tlast[n];
    assign beat_in.user = rec_tuser[n];

    // The entry at the write pointer loads on every cycle, beat or not,
    // since it holds nothing yet, and the pointer moves on a beat. Its gate
    // enable then comes from registers alone: rec_tvalid arrives from the
    // upper row too late for a gate that sees the clock before its flops.
    // A full FIFO's write pointer rests on its oldest entry, which must hold.
    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : gen_entry
      rec_beat_t entry;
      logic      entry_clk;

      bev_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  ((write_pointer == 3'(e)) & (count != 4'(FIFO_DEPTH))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= beat_in;
      end

      assign entries[e] = entry;
    end

    assign fifo_head[n] = entries[read_pointer];
    assign fifo_has_beat[n] = count != 4'd0;

    assign count_next = count + 4'(rec_tvalid[n]) - 4'(fifo_pop[n]);
    assign records_next = records + 4'(rec_tvalid[n] & rec_tlast[n]) - 4'(fifo_pop[n] & fifo_head[n].last);

    // A full FIFO also counts as a record, so a record longer than the FIFO
    // still drains instead of blocking the stage. Both flags come from
    // registers and may see a record that completes this cycle one cycle late.
    assign fifo_has_record[n] = (records != 4'd0) | (count == 4'(FIFO_DEPTH));
    assign fifo_has_another[n] = records > 4'd1;

    // Two beats can follow a falling rec_tready (our flop and the partition's
    // sampling flop), plus the one already allowed, so we keep three free
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        records <= '0;
        ready <= 1'b0;
      end else begin
        if (rec_tvalid[n]) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (fifo_pop[n]) begin
          read_pointer <= read_pointer + 3'd1;
        end
        count <= count_next;
        records <= records_next;
        ready <= count_next <= 4'(FIFO_DEPTH - 3);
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
    logic [2:0] turn;
    logic [2:0] has_beat;
    logic       owner_has_beat;
    logic [2:0] available;
    out_beat_t  beat;
    logic       move;
    logic       move_last;
    logic       pick;
    logic       found;
    logic [1:0] chosen_source;
    logic [2:0] next_turn;

    out_beat_t  main;
    out_beat_t  skid;
    logic       main_valid;
    logic       skid_valid;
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

    always_comb begin
      case (owner)
        SOURCE_A: begin
          owner_has_beat = has_beat[SOURCE_A];
          beat.data = fifo_head[k].data;
          beat.last = fifo_head[k].last;
          beat.user = fifo_head[k].user;
          beat.tid = 3'(k);
        end
        SOURCE_B: begin
          owner_has_beat = has_beat[SOURCE_B];
          beat.data = fifo_head[k + STAGES].data;
          beat.last = fifo_head[k + STAGES].last;
          beat.user = fifo_head[k + STAGES].user;
          beat.tid = 3'(k + STAGES);
        end
        default: begin
          owner_has_beat = has_beat[SOURCE_WEST];
          beat = west_beat;
        end
      endcase
    end

    // A granted source keeps the stage until its TLAST has moved
    assign move = locked & owner_has_beat & ~skid_valid;
    assign move_last = move & beat.last;
    assign pick = ~locked | move_last;
    assign fifo_pop[k] = move & (owner == SOURCE_A);
    assign fifo_pop[k + STAGES] = move & (owner == SOURCE_B);

    // What each source offers at the next edge. The west stage's output
    // register is valid then if it holds a beat we do not take now, or if its
    // skid or its own input refills it.
    assign available[SOURCE_WEST] = (west_valid & ~(move & (owner == SOURCE_WEST))) | west_more | west_move;
    assign available[SOURCE_A] = (move_last & (owner == SOURCE_A)) ? fifo_has_another[k] : fifo_has_record[k];
    assign available[SOURCE_B] = (move_last & (owner == SOURCE_B)) ? fifo_has_another[k + STAGES] : fifo_has_record[k + STAGES];

    always_comb begin
      found = 1'b0;
      chosen_source = SOURCE_WEST;
      next_turn = '0;
      for (int i = 0; i < SLOTS; i++) begin
        int slot;
        slot = int'(turn) + i;
        if (slot >= SLOTS) begin
          slot = slot - SLOTS;
        end
        if (!found && available[turn_source(SLOTS, slot)]) begin
          found = 1'b1;
          chosen_source = turn_source(SLOTS, slot);
          next_turn = (slot == SLOTS - 1) ? 3'd0 : 3'(slot + 1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        locked <= 1'b0;
        owner <= SOURCE_WEST;
        turn <= '0;
      end else if (pick) begin
        locked <= found;
        if (found) begin
          owner <= chosen_source;
          turn <= next_turn;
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

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (main_free) begin
          main_valid <= skid_valid | move;
          skid_valid <= 1'b0;
        end else if (move) begin
          skid_valid <= 1'b1;
        end
      end
    end

    // Output register
    out_beat_t main_next;
    logic      main_clk;

    assign main_next = skid_valid ? skid : beat;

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
  // this slice. The output register loads through a multiplexer instead of a
  // clock gate, since its load depends on m_rec_tready, which arrives 400 ps
  // into the cycle and is too late for a gate's earlier clock. Like a gated
  // register it also loads in reset, so the port leaves reset known.
  out_beat_t port_beat;
  out_beat_t port_skid;
  logic      port_valid;
  logic      port_skid_valid;
  logic      port_take;
  logic      port_free;
  logic      port_load;
  logic      port_valid_next;
  logic      port_skid_clk;

  assign port_in = last_valid & ~port_skid_valid;
  assign port_take = m_rec_tvalid & m_rec_tready;
  assign port_free = ~port_valid | port_take;
  assign port_load = port_free & (port_skid_valid | port_in);
  assign port_valid_next = port_free ? (port_skid_valid | port_in) : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_skid_valid <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= port_skid_valid | port_in;
        port_skid_valid <= 1'b0;
      end else if (port_in) begin
        port_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load || !rst_n) begin
      port_beat <= port_skid_valid ? port_skid : stage_beat[STAGES - 1];
    end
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

  // port_enable brackets the reset, so m_rec_tvalid falls before the stages
  // reset and rises only after they have left it.
  always_ff @(posedge clk) begin
    m_rec_tvalid <= port_enable & port_valid_next;
  end

  assign m_rec_tdata = port_beat.data;
  assign m_rec_tlast = port_beat.last;
  assign m_rec_tid = port_beat.tid;
  assign m_rec_tuser = port_beat.user;

endmodule
