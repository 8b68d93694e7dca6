// R2SDF butterfly BF2I with its feedback delay outside the module
//
// For the first DELAY words of each block of 2*DELAY the input goes into the
// delay and the delay output, which holds the halved differences of the block
// before, goes out. For the second DELAY words the stage sends out
// half(a + c) and stores half(a - c), where a is the delay output and c the
// input. A local position counter restarts at each start flag, and the start
// flag leaves with output position 0, DELAY + 1 cycles after it came in.
module acq_fft_bf2i #(
  parameter int DELAY = 128
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_start,
  input  logic               in_inverse,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [11:0] delay_in_re,
  output logic signed [11:0] delay_in_im,
  input  logic signed [11:0] delay_out_re,
  input  logic signed [11:0] delay_out_im,
  output logic               out_start,
  output logic               out_inverse,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  localparam int COUNT_WIDTH = $clog2(DELAY) + 1;

  // sat(rhe(v, 1)) of a 13-bit sum. A half rounds up only onto an even
  // result, that is when both low bits are set.
  function automatic logic signed [11:0] half(input logic [12:0] value);
    logic [12:0] rounded;
    rounded = {value[12], value[12:1]} + {12'b0, value[1] & value[0]};
    if (rounded == 13'h0800) begin
      return 12'sh7FF;
    end
    return rounded[11:0];
  endfunction

  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] position;
  logic                   pending_q;
  logic                   inverse_q;
  logic                   second_half;
  logic                   emit;
  logic signed [11:0]     sum_re;
  logic signed [11:0]     sum_im;
  logic signed [11:0]     difference_re;
  logic signed [11:0]     difference_im;

  // position of the current input
  assign position    = in_start ? '0 : count_q;
  assign second_half = position[COUNT_WIDTH-1];
  assign emit        = pending_q && (position == COUNT_WIDTH'(DELAY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q   <= '0;
      pending_q <= 1'b0;
      inverse_q <= 1'b0;
    end else begin
      count_q <= position + 1'b1;
      if (in_start) begin
        pending_q <= 1'b1;
        inverse_q <= in_inverse;
      end else if (emit) begin
        pending_q <= 1'b0;
      end
    end
  end

  // butterfly
  assign sum_re        = half({delay_out_re[11], delay_out_re} + {in_re[11], in_re});
  assign sum_im        = half({delay_out_im[11], delay_out_im} + {in_im[11], in_im});
  assign difference_re = half({delay_out_re[11], delay_out_re} - {in_re[11], in_re});
  assign difference_im = half({delay_out_im[11], delay_out_im} - {in_im[11], in_im});

  assign delay_in_re = second_half ? difference_re : in_re;
  assign delay_in_im = second_half ? difference_im : in_im;

  // stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_start   <= 1'b0;
      out_inverse <= 1'b0;
      out_re      <= '0;
      out_im      <= '0;
    end else begin
      out_start <= emit;
      if (emit) begin
        out_inverse <= inverse_q;
      end
      out_re <= second_half ? sum_re : delay_out_re;
      out_im <= second_half ? sum_im : delay_out_im;
    end
  end

endmodule
