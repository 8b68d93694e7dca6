// R2SDF butterfly BF2II with its feedback delay outside the module
//
// This is the BF2I butterfly with the input multiplied by -j in the last
// quarter of each block of 4*DELAY words. The last stage of the FFT sets LAST,
// which conjugates the output of inverse frames in the stage register and
// counts the output position.
module acq_fft_bf2ii #(
  parameter int DELAY = 64,
  parameter bit LAST  = 1'b0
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
  output logic [7:0]         out_index,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  localparam int COUNT_WIDTH = $clog2(DELAY) + 2;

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

  // sat(-v)
  function automatic logic signed [11:0] negate(input logic signed [11:0] value);
    if (value == -12'sd2048) begin
      return 12'sh7FF;
    end
    return -value;
  endfunction

  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] position;
  logic                   pending_q;
  logic                   inverse_q;
  logic                   second_half;
  logic                   rotate;
  logic                   emit;
  logic                   conjugate;
  logic signed [11:0]     c_re;
  logic signed [11:0]     c_im;
  logic signed [11:0]     sum_re;
  logic signed [11:0]     sum_im;
  logic signed [11:0]     difference_re;
  logic signed [11:0]     difference_im;
  logic signed [11:0]     result_re;
  logic signed [11:0]     result_im;

  // position of the current input
  assign position    = in_start ? '0 : count_q;
  assign second_half = position[COUNT_WIDTH-2];
  assign rotate      = second_half && position[COUNT_WIDTH-1];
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

  // -j on the last quarter
  assign c_re = rotate ? in_im : in_re;
  assign c_im = rotate ? negate(in_re) : in_im;

  // butterfly
  assign sum_re        = half({delay_out_re[11], delay_out_re} + {c_re[11], c_re});
  assign sum_im        = half({delay_out_im[11], delay_out_im} + {c_im[11], c_im});
  assign difference_re = half({delay_out_re[11], delay_out_re} - {c_re[11], c_re});
  assign difference_im = half({delay_out_im[11], delay_out_im} - {c_im[11], c_im});

  assign delay_in_re = second_half ? difference_re : c_re;
  assign delay_in_im = second_half ? difference_im : c_im;

  assign result_re = second_half ? sum_re : delay_out_re;
  assign result_im = second_half ? sum_im : delay_out_im;

  // direction of the word being registered
  assign conjugate = LAST && (emit ? inverse_q : out_inverse);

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
      out_re <= result_re;
      out_im <= conjugate ? negate(result_im) : result_im;
    end
  end

  // output position, used by the last stage only
  if (LAST) begin : g_index
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_index <= '0;
      end else if (emit) begin
        out_index <= '0;
      end else begin
        out_index <= out_index + 1'b1;
      end
    end
  end else begin : g_no_index
    assign out_index = '0;
  end

endmodule
