// FFT input select: a forward sample from the input buffer or a code product
module acq_frame_input (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [31:0]        buffer_data,
  input  logic               sample_odd,
  input  logic               frame_start,
  input  logic               frame_inverse,
  input  logic signed [11:0] product_re,
  input  logic signed [11:0] product_im,

  output logic               in_start,
  output logic               in_inverse,
  output logic signed [11:0] in_re,
  output logic signed [11:0] in_im
);

  logic [15:0]        sample;
  logic signed [11:0] sample_re_s6;
  logic signed [11:0] sample_im_s6;
  logic               start_s6;
  logic               inverse_s6;

  // Sample 2n is in the low half of word n, I in its low byte
  assign sample = sample_odd ? buffer_data[31:16] : buffer_data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_re_s6 <= '0;
      sample_im_s6 <= '0;
      start_s6     <= 1'b0;
      inverse_s6   <= 1'b0;
    end else begin
      sample_re_s6 <= {sample[7:0], 4'b0000};
      sample_im_s6 <= {sample[15:8], 4'b0000};
      start_s6     <= frame_start;
      inverse_s6   <= frame_inverse;
    end
  end

  assign in_start   = start_s6;
  assign in_inverse = inverse_s6;
  assign in_re      = inverse_s6 ? product_re : sample_re_s6;
  assign in_im      = inverse_s6 ? product_im : sample_im_s6;

endmodule
