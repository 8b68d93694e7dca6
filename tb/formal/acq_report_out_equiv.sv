// acq_report_out against a changed copy of itself, on the global clock of formal
module acq_report_out_equiv #(
  parameter bit EVERY_CYCLE = 1'b0
) (
  input logic                               clk,
  input logic                               rst_n,
  input logic                               scan_en,
  input logic                               list_finished,
  input logic [acq_pkg::PEAK_DEPTH*37-1:0]  list_entries,
  input logic [1:0]                         list_user,
  input logic                               list_error,
  input logic                               m_axis_tready
);

  logic        original_copy;
  logic [63:0] original_tdata;
  logic        original_tvalid;
  logic        original_tlast;
  logic        original_sent;
  logic        original_pending;
  logic [15:0] original_count;
  logic        changed_copy;
  logic [63:0] changed_tdata;
  logic        changed_tvalid;
  logic        changed_tlast;
  logic        changed_sent;
  logic        changed_pending;
  logic [15:0] changed_count;

  acq_report_out u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .list_finished  (list_finished),
    .list_entries   (list_entries),
    .list_user      (list_user),
    .list_error     (list_error),
    .list_copy      (original_copy),
    .m_axis_tdata   (original_tdata),
    .m_axis_tvalid  (original_tvalid),
    .m_axis_tlast   (original_tlast),
    .m_axis_tready  (m_axis_tready),
    .report_sent    (original_sent),
    .report_pending (original_pending),
    .user_count     (original_count)
  );

  acq_report_out_changed u_changed (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .list_finished  (list_finished),
    .list_entries   (list_entries),
    .list_user      (list_user),
    .list_error     (list_error),
    .list_copy      (changed_copy),
    .m_axis_tdata   (changed_tdata),
    .m_axis_tvalid  (changed_tvalid),
    .m_axis_tlast   (changed_tlast),
    .m_axis_tready  (m_axis_tready),
    .report_sent    (changed_sent),
    .report_pending (changed_pending),
    .user_count     (changed_count)
  );

  // Environment
  logic started = 1'b0;
  logic clk_past;

  always @($global_clock) begin
    started  <= 1'b1;
    clk_past <= clk;
  end

  always @* begin
    if (!started) assume (!rst_n);
    if (started) assume (clk != clk_past);
  end

  // Outputs
  // The interface leaves m_axis_tdata free while m_axis_tvalid is low, so it
  // is compared only in valid cycles unless EVERY_CYCLE is set.
  always @* begin
    assert (changed_copy == original_copy);
    assert (changed_tvalid == original_tvalid);
    assert (changed_tlast == original_tlast);
    assert (changed_sent == original_sent);
    assert (changed_pending == original_pending);
    assert (changed_count == original_count);
    if (EVERY_CYCLE || original_tvalid) assert (changed_tdata == original_tdata);
  end

endmodule
