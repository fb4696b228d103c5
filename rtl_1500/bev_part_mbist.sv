// March C- engine for the partition's thirteen macros. A start runs two passes,
// the twelve 64x256 macros together over addresses 0 to 63 and then the angle
// table over 0 to 127, each as up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
// down(r1,w0) up(r0) with solid backgrounds. The wrappers register every BIST
// output, so a read reaches its macro a cycle after we issue it and is compared
// in the cycle after that. We collect the fail bits one cycle later still,
// masked to the macros of the pass that made the read.
module bev_part_mbist
  import bev_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        running,

  // [0] the twelve 64x256 macros, [1] the angle table
  output logic        bist_en,
  output logic [1:0]  bist_ce,
  output logic        bist_we,
  output logic [6:0]  bist_addr,
  output logic        bist_wbit,
  output logic        bist_check,
  output logic        bist_expect,
  // [5:0] column buffer, [11:6] ray buffer, [12] angle table
  input  logic [12:0] bist_fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start;

  logic       seq_active;
  logic       seq_pass;
  logic [2:0] seq_element;
  logic       seq_second;
  logic [6:0] seq_addr;

  logic [6:0] last_addr;
  logic       single_op;
  logic       descending;
  logic       next_descending;
  logic       element_end;
  logic       op_write;
  logic       write_bit;
  logic       read_expect;
  logic       final_op;

  logic       op_read;
  logic       op_expect;
  logic       op_pass;
  logic       op_last;
  logic       check_pass;
  logic       check_last;
  logic       compare_pass;
  logic       compare_last;
  logic       sample_pass;
  logic       sample_last;
  logic       pass_fail;

  // Start pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= mbist_start;
    end
  end

  // Element decode
  assign last_addr = {seq_pass, 6'h3f};
  assign single_op = (seq_element == 3'd0) | (seq_element == LAST_ELEMENT);
  assign descending = (seq_element == 3'd3) | (seq_element == 3'd4);
  assign next_descending = (seq_element == 3'd2) | (seq_element == 3'd3);
  assign element_end = descending ? (seq_addr == 7'd0) : (seq_addr == last_addr);
  assign op_write = (seq_element == 3'd0) | seq_second;
  assign write_bit = (seq_element == 3'd1) | (seq_element == 3'd3);
  assign read_expect = (seq_element == 3'd2) | (seq_element == 3'd4);
  assign final_op = seq_pass & (seq_element == LAST_ELEMENT) & element_end;

  // Address sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_pass <= 1'b0;
      seq_element <= '0;
      seq_second <= 1'b0;
      seq_addr <= '0;
    end else if (start & ~running) begin
      seq_active <= 1'b1;
      seq_pass <= 1'b0;
      seq_element <= '0;
      seq_second <= 1'b0;
      seq_addr <= '0;
    end else if (seq_active) begin
      if (~single_op & ~seq_second) begin
        seq_second <= 1'b1;
      end else begin
        seq_second <= 1'b0;
        if (~element_end) begin
          seq_addr <= descending ? seq_addr - 1'b1 : seq_addr + 1'b1;
        end else if (seq_element != LAST_ELEMENT) begin
          seq_element <= seq_element + 1'b1;
          seq_addr <= next_descending ? last_addr : 7'd0;
        end else if (~seq_pass) begin
          seq_pass <= 1'b1;
          seq_element <= '0;
          seq_addr <= '0;
        end else begin
          seq_active <= 1'b0;
        end
      end
    end
  end

  // Macro operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= '0;
      bist_we <= 1'b0;
      op_read <= 1'b0;
      op_last <= 1'b0;
    end else begin
      bist_ce <= {seq_active & seq_pass, seq_active & ~seq_pass};
      bist_we <= seq_active & op_write;
      op_read <= seq_active & ~op_write;
      op_last <= seq_active & ~op_write & final_op;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= seq_addr;
    bist_wbit <= write_bit;
    op_expect <= read_expect;
    op_pass <= seq_pass;
  end

  // Compare in the wrappers
  // bist_check and bist_expect are registered again in each wrapper, so the
  // pass and last tags take one more stage to meet the fail bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_check <= 1'b0;
      check_last <= 1'b0;
      compare_last <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      bist_check <= op_read;
      check_last <= op_last;
      compare_last <= check_last;
      sample_last <= compare_last;
    end
  end

  always_ff @(posedge clk) begin
    bist_expect <= op_expect;
    check_pass <= op_pass;
    compare_pass <= check_pass;
    sample_pass <= compare_pass;
  end

  // Fail collection
  // Macros outside the pass also compare, against a stale read port, so we
  // mask them with the pass carried down the pipeline beside the read.
  assign pass_fail = sample_pass ? bist_fail[12] : |bist_fail[11:0];

  assign bist_en = running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (start & ~running) begin
      running <= 1'b1;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (running) begin
      if (pass_fail) begin
        mbist_fail <= 1'b1;
      end
      if (sample_last) begin
        running <= 1'b0;
        mbist_done <= 1'b1;
      end
    end
  end

endmodule
