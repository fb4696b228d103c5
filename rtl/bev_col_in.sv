// Column input. Every beat is captured at the pins and written through the write register into bank
// wr_ptr, so the port never stalls inside a record. Beat 0 fixes the record's fate: stored, discarded
// while disabled, or dropped as an overflow when no bank is free. A stored record of exactly 160 beats
// marks its bank full and moves wr_ptr on, and any other length leaves the bank to the next record.
module bev_col_in
  import bev_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // column port (partition pins; inputs flopped here, outputs from flops)
  input  logic         col_tvalid,
  output logic         col_tready,
  input  logic [255:0] col_tdata,
  input  logic         col_tlast,
  input  logic [6:0]   col_tuser,
  output logic         col_free,

  input  logic         enable,

  // column buffer write port (write registers, placed above the column-buffer row)
  output logic         cb_wr_en,
  output logic         cb_wr_bank,
  output logic [1:0]   cb_wr_macro,
  output logic [5:0]   cb_wr_addr,
  output logic [255:0] cb_wr_data,

  // bank handoff to the MAC sequencer
  output logic [1:0]   bank_full,
  output logic [13:0]  bank_column,
  input  logic [1:0]   bank_release,

  // one-cycle events for the counters
  output logic         ev_column,
  output logic         ev_length_error,
  output logic         ev_discard,
  output logic         ev_overflow,
  output logic         receiving
);

  localparam logic [7:0] FINAL_BEAT = 8'(RECORD_BEATS - 1);

  localparam logic [1:0] MACRO_DEPTH = 2'd0;
  localparam logic [1:0] MACRO_FEATURE_A = 2'd1;
  localparam logic [1:0] MACRO_FEATURE_B = 2'd2;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [6:0]   beat_user;

  logic         in_record;
  logic [7:0]   beat_count;
  logic         record_store;
  logic         record_disabled;
  logic         overrun;
  logic [4:0]   feature_row;
  logic [1:0]   feature_group;
  logic         wr_ptr;

  logic         first_beat;
  logic [7:0]   beat_index;
  logic         final_beat;
  logic         depth_beat;
  logic         start_store;
  logic         mode_store;
  logic         mode_disabled;
  logic         bad_length;
  logic         record_end;
  logic         stored_column;
  logic [1:0]   bank_busy;
  logic [1:0]   write_macro;
  logic [5:0]   write_addr;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      col_tready <= 1'b0;
    end else begin
      beat_valid <= col_tvalid;
      col_tready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= col_tdata;
    beat_last <= col_tlast;
    beat_user <= col_tuser;
  end

  // Beat position and record mode
  assign first_beat = beat_valid & ~in_record;
  assign beat_index = in_record ? beat_count : 8'd0;
  assign final_beat = beat_index == FINAL_BEAT;
  assign depth_beat = beat_index < 8'(DEPTH_BEATS);

  assign start_store = enable & ~bank_full[wr_ptr];
  assign mode_store = in_record ? record_store : start_store;
  assign mode_disabled = in_record ? record_disabled : ~enable;

  // A record that runs past beat 159 ends only at its TLAST. Overrun stops its writes until then
  // and turns the end into a length error.
  assign bad_length = ~final_beat | overrun;
  assign record_end = beat_valid & beat_last;
  assign stored_column = record_end & ~bad_length & mode_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      beat_count <= 8'd0;
      record_store <= 1'b0;
      record_disabled <= 1'b0;
      overrun <= 1'b0;
    end else if (beat_valid) begin
      in_record <= ~beat_last;
      beat_count <= beat_index + 8'd1;
      record_store <= mode_store;
      record_disabled <= mode_disabled;
      overrun <= ~beat_last & (overrun | final_beat);
    end
  end

  // Feature row and group counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feature_row <= 5'd0;
      feature_group <= 2'd0;
    end else if (beat_valid) begin
      if (depth_beat) begin
        feature_row <= 5'd0;
        feature_group <= 2'd0;
      end else if (feature_group == 2'd2) begin
        feature_row <= feature_row + 5'd1;
        feature_group <= 2'd0;
      end else begin
        feature_group <= feature_group + 2'd1;
      end
    end
  end

  // Macro and address of the beat
  always_comb begin
    if (depth_beat) begin
      write_macro = MACRO_DEPTH;
      write_addr = beat_index[5:0];
    end else if (feature_group == 2'd1) begin
      write_macro = MACRO_FEATURE_B;
      write_addr = {1'b0, feature_row};
    end else begin
      write_macro = MACRO_FEATURE_A;
      write_addr = {feature_group[1], feature_row};
    end
  end

  // Write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_wr_en <= 1'b0;
    end else begin
      cb_wr_en <= beat_valid & mode_store & ~overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      cb_wr_bank <= wr_ptr;
      cb_wr_macro <= write_macro;
      cb_wr_addr <= write_addr;
      cb_wr_data <= beat_data;
    end
  end

  // Bank state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 1'b0;
      bank_full <= 2'b00;
    end else begin
      if (stored_column) begin
        wr_ptr <= ~wr_ptr;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (stored_column && wr_ptr == bank[0]) begin
          bank_full[bank] <= 1'b1;
        end else if (bank_release[bank]) begin
          bank_full[bank] <= 1'b0;
        end
      end
    end
  end

  // The tag goes in on beat 0. The bank is not full while it fills, so the MAC side never reads it then.
  always_ff @(posedge clk) begin
    if (first_beat && start_store) begin
      if (wr_ptr) begin
        bank_column[13:7] <= beat_user;
      end else begin
        bank_column[6:0] <= beat_user;
      end
    end
  end

  // Free bank flag
  assign bank_busy[0] = bank_full[0] | (in_record & record_store & ~wr_ptr);
  assign bank_busy[1] = bank_full[1] | (in_record & record_store & wr_ptr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_free <= 1'b0;
    end else begin
      col_free <= ~enable | ~&bank_busy;
    end
  end

  assign receiving = in_record & record_store;

  // Events, one per record at its TLAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_column <= 1'b0;
      ev_length_error <= 1'b0;
      ev_discard <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      ev_column <= stored_column;
      ev_length_error <= record_end & bad_length;
      ev_discard <= record_end & ~bad_length & mode_disabled;
      ev_overflow <= record_end & ~bad_length & ~mode_disabled & ~mode_store;
    end
  end

endmodule
