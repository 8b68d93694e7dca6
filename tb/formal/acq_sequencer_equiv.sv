// acq_sequencer against a changed copy of itself, outputs compared in every cycle
module acq_sequencer_equiv #(
  parameter bit HINTS = 1'b1
) (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] half_a_done,
  input logic [1:0] half_b_done,
  input logic [1:0] length_error,
  input logic       report_sent
);

  localparam int OutputBits = 44;

  logic [OutputBits-1:0] original;
  logic [OutputBits-1:0] changed;

  acq_sequencer u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .half_a_done     (half_a_done),
    .half_b_done     (half_b_done),
    .length_error    (length_error),
    .slot_release    (original[1:0]),
    .ibuf_rd_en      (original[2]),
    .ibuf_rd_addr    (original[11:3]),
    .sample_odd      (original[12]),
    .frame_start     (original[13]),
    .frame_inverse   (original[14]),
    .sbuf_rd_en      (original[15]),
    .sbuf_rd_addr    (original[24:16]),
    .code_rd_en      (original[25]),
    .code_rd_addr    (original[35:26]),
    .report_sent     (report_sent),
    .report_user     (original[37:36]),
    .report_error    (original[38]),
    .busy            (original[39]),
    .user            (original[41:40]),
    .datapath_enable (original[42]),
    .fold_enable     (original[43])
  );

  acq_sequencer_changed u_changed (
    .clk             (clk),
    .rst_n           (rst_n),
    .half_a_done     (half_a_done),
    .half_b_done     (half_b_done),
    .length_error    (length_error),
    .slot_release    (changed[1:0]),
    .ibuf_rd_en      (changed[2]),
    .ibuf_rd_addr    (changed[11:3]),
    .sample_odd      (changed[12]),
    .frame_start     (changed[13]),
    .frame_inverse   (changed[14]),
    .sbuf_rd_en      (changed[15]),
    .sbuf_rd_addr    (changed[24:16]),
    .code_rd_en      (changed[25]),
    .code_rd_addr    (changed[35:26]),
    .report_sent     (report_sent),
    .report_user     (changed[37:36]),
    .report_error    (changed[38]),
    .busy            (changed[39]),
    .user            (changed[41:40]),
    .datapath_enable (changed[42]),
    .fold_enable     (changed[43])
  );

  // Both copies start from their own arbitrary state and are reset in the
  // first cycle. The proof takes one step per clock cycle, as the synchronized
  // reset asserts and releases at clock edges, so every reset spans at least
  // one edge. A reset pulse between two edges is the one case left out.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    assert (changed == original);
  end

  // Induction hints
  // Every register is equal in both copies, so that the proof needs one step
  // of induction. While the reset is asserted, the original odd_s3 reads 0 and
  // the changed one still holds its old value, which is why odd_s3 is
  // compared only outside reset.
  if (HINTS) begin : g_hints
    always_comb begin
      assert (u_changed.busy_q             == u_original.busy_q);
      assert (u_changed.user_q             == u_original.user_q);
      assert (u_changed.frame_q            == u_original.frame_q);
      assert (u_changed.running_s0         == u_original.running_s0);
      assert (u_changed.position_s0        == u_original.position_s0);
      assert (u_changed.rotated_s0         == u_original.rotated_s0);
      assert (u_changed.error_q            == u_original.error_q);
      assert (u_changed.report_user_q      == u_original.report_user_q);
      assert (u_changed.report_error_q     == u_original.report_error_q);
      assert (u_changed.half_a_pipe_q[0]   == u_original.half_a_pipe_q[0]);
      assert (u_changed.half_a_pipe_q[1]   == u_original.half_a_pipe_q[1]);
      assert (u_changed.half_b_pipe_q[0]   == u_original.half_b_pipe_q[0]);
      assert (u_changed.half_b_pipe_q[1]   == u_original.half_b_pipe_q[1]);
      assert (u_changed.report_sent_pipe_q == u_original.report_sent_pipe_q);
      assert (u_changed.reports_open_q     == u_original.reports_open_q);
      assert (u_changed.valid_s1           == u_original.valid_s1);
      assert (u_changed.inverse_s1         == u_original.inverse_s1);
      assert (u_changed.half_s1            == u_original.half_s1);
      assert (u_changed.slot_s1            == u_original.slot_s1);
      assert (u_changed.position_s1        == u_original.position_s1);
      assert (u_changed.valid_s2           == u_original.valid_s2);
      assert (u_changed.inverse_s2         == u_original.inverse_s2);
      assert (u_changed.half_s2            == u_original.half_s2);
      assert (u_changed.slot_s2            == u_original.slot_s2);
      assert (u_changed.position_s2        == u_original.position_s2);
      assert (u_changed.release_s3         == u_original.release_s3);
      assert (u_changed.valid_s3           == u_original.valid_s3);
      assert (u_changed.inverse_s3         == u_original.inverse_s3);
      assert (u_changed.first_s3           == u_original.first_s3);
      assert (u_changed.valid_s4           == u_original.valid_s4);
      assert (u_changed.inverse_s4         == u_original.inverse_s4);
      assert (u_changed.first_s4           == u_original.first_s4);
      assert (u_changed.odd_s4             == u_original.odd_s4);
      assert (u_changed.valid_s5           == u_original.valid_s5);
      assert (u_changed.inverse_s5         == u_original.inverse_s5);
      assert (u_changed.first_s5           == u_original.first_s5);
      assert (u_changed.odd_s5             == u_original.odd_s5);
      assert (u_changed.datapath_count_q   == u_original.datapath_count_q);
      assert (u_changed.datapath_enable_q  == u_original.datapath_enable_q);
      assert (u_changed.fold_count_q       == u_original.fold_count_q);
      assert (u_changed.fold_enable_q      == u_original.fold_enable_q);
      if (rst_n) assert (u_changed.odd_s3 == u_original.odd_s3);
    end
  end

endmodule
