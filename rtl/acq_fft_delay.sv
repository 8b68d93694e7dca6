// FFT feedback delay of DEPTH words in flops
module acq_fft_delay #(
  parameter int DEPTH = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  logic [DEPTH-1:0][23:0] line_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q <= '0;
    end else begin
      line_q[0] <= {in_im, in_re};
      for (int i = 1; i < DEPTH; i++) begin
        line_q[i] <= line_q[i-1];
      end
    end
  end

  assign out_re = line_q[DEPTH-1][11:0];
  assign out_im = line_q[DEPTH-1][23:12];

endmodule
