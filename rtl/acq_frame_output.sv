// Output frame tracking: spectrum writes for FA and FB, tags for the fold
module acq_frame_output (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       out_start,
  input  logic       out_inverse,
  input  logic [7:0] out_index,

  output logic       spectrum_wr_en,
  output logic [8:0] spectrum_wr_addr,
  output logic       inverse_valid,
  output logic       inverse_half_b,
  output logic [2:0] bin_index,
  output logic       user_last
);

  // Output frames of a user: 0 FA, 1 FB, 2 to 17 the inverse frames
  logic [4:0] frame_q;
  logic [4:0] next_frame_q;
  logic       active_q;
  logic [4:0] frame;
  logic [3:0] inverse_index;
  logic       valid;
  logic [7:0] bin_position;

  assign frame         = out_start ? next_frame_q : frame_q;
  assign valid         = out_start | active_q;
  assign inverse_index = 4'(frame - 5'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q      <= '0;
      next_frame_q <= '0;
      active_q     <= 1'b0;
    end else begin
      if (out_start) begin
        frame_q      <= next_frame_q;
        next_frame_q <= (next_frame_q == 5'd17) ? 5'd0 : next_frame_q + 5'd1;
        active_q     <= 1'b1;
      end else if (out_index == 8'd255) begin
        active_q <= 1'b0;
      end
    end
  end

  // Forward output position p holds bin bitrev8(p)
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bin_position[i] = out_index[7-i];
    end
  end

  assign spectrum_wr_en   = valid & ~out_inverse;
  assign spectrum_wr_addr = {frame[0], bin_position};
  assign inverse_valid    = valid & out_inverse;
  assign inverse_half_b   = inverse_index[0];
  assign bin_index        = inverse_index[3:1];
  assign user_last        = (frame == 5'd17) & (out_index == 8'd255);

endmodule
