// Reset synchronizer, asserts and releases at clock edges
module acq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_q_s1;
  logic sync_q_s2;

  // These two flops have no reset, because they are the reset.
  always_ff @(posedge clk) begin
    sync_q_s1 <= rst_n_in;
    sync_q_s2 <= sync_q_s1;
  end

  assign rst_n_out = test_mode ? rst_n_in : sync_q_s2;

endmodule
