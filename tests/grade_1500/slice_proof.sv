// Record port slice of the speed grade against release 1.2's
module slice_proof (
  input  logic              rst_n,
  input  logic              port_enable,
  input  logic              scan_en,
  input  logic [5:0]        rec_tvalid,
  input  logic [5:0][255:0] rec_tdata,
  input  logic [5:0]        rec_tlast,
  input  logic [5:0][13:0]  rec_tuser,
  input  logic              m_rec_tready
);

  // Clock
  (* gclk *) logic formal_clock;
  logic clk = 1'b0;
  logic initial_step = 1'b1;

  always_ff @(posedge formal_clock) begin
    clk <= ~clk;
    initial_step <= 1'b0;
  end

  // Both copies on the same pins
  logic [5:0]   release_rec_tready, grade_rec_tready;
  logic         release_m_rec_tvalid, grade_m_rec_tvalid;
  logic [255:0] release_m_rec_tdata, grade_m_rec_tdata;
  logic         release_m_rec_tlast, grade_m_rec_tlast;
  logic [2:0]   release_m_rec_tid, grade_m_rec_tid;
  logic [13:0]  release_m_rec_tuser, grade_m_rec_tuser;

  bev_rec_merge_release u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_enable  (port_enable),
    .scan_en      (scan_en),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (release_rec_tready),
    .rec_tdata    (rec_tdata),
    .rec_tlast    (rec_tlast),
    .rec_tuser    (rec_tuser),
    .m_rec_tvalid (release_m_rec_tvalid),
    .m_rec_tready (m_rec_tready),
    .m_rec_tdata  (release_m_rec_tdata),
    .m_rec_tlast  (release_m_rec_tlast),
    .m_rec_tid    (release_m_rec_tid),
    .m_rec_tuser  (release_m_rec_tuser)
  );

  bev_rec_merge u_grade (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_enable  (port_enable),
    .scan_en      (scan_en),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (grade_rec_tready),
    .rec_tdata    (rec_tdata),
    .rec_tlast    (rec_tlast),
    .rec_tuser    (rec_tuser),
    .m_rec_tvalid (grade_m_rec_tvalid),
    .m_rec_tready (m_rec_tready),
    .m_rec_tdata  (grade_m_rec_tdata),
    .m_rec_tlast  (grade_m_rec_tlast),
    .m_rec_tid    (grade_m_rec_tid),
    .m_rec_tuser  (grade_m_rec_tuser)
  );

  // Last stage's output register
  // The sby script cuts both copies' main and main_valid of stage 2 loose, so
  // the FIFOs and stages drop out of the model. They differ by design, and
  // the slice sees them only through these two registers.
  always_comb begin
    stage_equal: assume ((u_release.gen_stage[2].main == u_grade.gen_stage[2].main)
                         && (u_release.gen_stage[2].main_valid == u_grade.gen_stage[2].main_valid));
  end

  // Slice registers
  logic slice_state_equal;

  assign slice_state_equal = (u_release.port_beat == u_grade.port_beat)
                             && (u_release.port_skid == u_grade.port_skid)
                             && (u_release.port_valid == u_grade.port_valid)
                             && (u_release.port_skid_valid == u_grade.port_skid_valid)
                             && (release_m_rec_tvalid == grade_m_rec_tvalid);

  always_comb begin
    if (initial_step) begin
      start_equal: assume (slice_state_equal);
    end
    slice_equal: assert (slice_state_equal);
  end

  // Pins and the ready towards the last stage
  always_comb begin
    pins_equal: assert ({release_m_rec_tvalid, release_m_rec_tdata, release_m_rec_tlast, release_m_rec_tid, release_m_rec_tuser}
                        == {grade_m_rec_tvalid, grade_m_rec_tdata, grade_m_rec_tlast, grade_m_rec_tid, grade_m_rec_tuser});
    port_in_equal: assert (u_release.port_in == u_grade.port_in);
  end

endmodule
