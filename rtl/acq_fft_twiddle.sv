// Twiddle multiplier after a BF2II stage
//
// Stage s1 forms the four 12x12 products and stage s2 adds, rounds and
// saturates them. Words whose exponent is 0 bypass the multiplier, because
// 1.0 has no 12-bit code. The twiddle of the next word is looked up one cycle
// ahead from a local position counter, which the start flag restarts.
module acq_fft_twiddle #(
  parameter int STAGE = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_start,
  input  logic               in_inverse,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic               out_start,
  output logic               out_inverse,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  // Stages 2 and 3 read the stage 1 table at their position times 4 and 16,
  // which gives the same exponent.
  localparam int SHIFT       = 2 * (STAGE - 1);
  localparam int COUNT_WIDTH = 8 - SHIFT;

  // sat(rhe(v, 11)) of a 25-bit sum of products. The dropped bits round up
  // above one half, and at exactly one half when the kept value is odd.
  function automatic logic signed [11:0] scale(input logic [24:0] value);
    logic signed [13:0] rounded;
    rounded = value[24:11] + {13'b0, value[10] & (value[11] | (|value[9:0]))};
    if (rounded > 14'sd2047) begin
      return 12'sh7FF;
    end
    if (rounded < -14'sd2048) begin
      return 12'sh800;
    end
    return rounded[11:0];
  endfunction

  logic [COUNT_WIDTH-1:0] count_s0;
  logic [COUNT_WIDTH-1:0] position;
  logic [COUNT_WIDTH-1:0] next_position;
  logic [7:0]             rom_address;
  logic                   rom_bypass;
  logic [11:0]            rom_re;
  logic [11:0]            rom_im;
  logic                   bypass_s0;
  logic signed [11:0]     twiddle_re_s0;
  logic signed [11:0]     twiddle_im_s0;

  logic                   start_s1;
  logic                   inverse_s1;
  logic                   bypass_s1;
  logic signed [11:0]     re_s1;
  logic signed [11:0]     im_s1;
  logic signed [23:0]     product_rr_s1;
  logic signed [23:0]     product_ii_s1;
  logic signed [23:0]     product_ri_s1;
  logic signed [23:0]     product_ir_s1;
  logic signed [24:0]     real_sum;
  logic signed [24:0]     imag_sum;

  logic                   start_s2;
  logic                   inverse_s2;
  logic signed [11:0]     re_s2;
  logic signed [11:0]     im_s2;

  // twiddle lookup
  assign position      = in_start ? '0 : count_s0;
  assign next_position = position + 1'b1;
  assign rom_address   = 8'(next_position) << SHIFT;

  acq_fft_twiddle_rom u_rom (
    .address    (rom_address),
    .bypass     (rom_bypass),
    .twiddle_re (rom_re),
    .twiddle_im (rom_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_s0      <= '0;
      bypass_s0     <= 1'b1;
      twiddle_re_s0 <= '0;
      twiddle_im_s0 <= '0;
    end else begin
      count_s0      <= next_position;
      bypass_s0     <= rom_bypass;
      twiddle_re_s0 <= rom_re;
      twiddle_im_s0 <= rom_im;
    end
  end

  // s1: products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_s1      <= 1'b0;
      inverse_s1    <= 1'b0;
      bypass_s1     <= 1'b1;
      re_s1         <= '0;
      im_s1         <= '0;
      product_rr_s1 <= '0;
      product_ii_s1 <= '0;
      product_ri_s1 <= '0;
      product_ir_s1 <= '0;
    end else begin
      start_s1      <= in_start;
      inverse_s1    <= in_inverse;
      // The lookahead misses the first word after a restart, but that word
      // always has exponent 0.
      bypass_s1     <= in_start || bypass_s0;
      re_s1         <= in_re;
      im_s1         <= in_im;
      product_rr_s1 <= in_re * twiddle_re_s0;
      product_ii_s1 <= in_im * twiddle_im_s0;
      product_ri_s1 <= in_re * twiddle_im_s0;
      product_ir_s1 <= in_im * twiddle_re_s0;
    end
  end

  // s2: sum, round and saturate
  assign real_sum = product_rr_s1 - product_ii_s1;
  assign imag_sum = product_ri_s1 + product_ir_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_s2   <= 1'b0;
      inverse_s2 <= 1'b0;
      re_s2      <= '0;
      im_s2      <= '0;
    end else begin
      start_s2   <= start_s1;
      inverse_s2 <= inverse_s1;
      re_s2      <= bypass_s1 ? re_s1 : scale(real_sum);
      im_s2      <= bypass_s1 ? im_s1 : scale(imag_sum);
    end
  end

  assign out_start   = start_s2;
  assign out_inverse = inverse_s2;
  assign out_re      = re_s2;
  assign out_im      = im_s2;

endmodule
