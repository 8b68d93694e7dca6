// Spectrum buffer and multiply by the conjugate code spectrum
//
// Forward frames write their spectrum into u_sbuf, and inverse frames read it
// back at a rotated index. The read word and the code word, which arrive
// three cycles after the read request, are registered in s1, multiplied in s2
// and summed, rounded and saturated in s3.
module acq_code_mult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               wr_en,
  input  logic [8:0]         wr_addr,
  input  logic signed [11:0] wr_re,
  input  logic signed [11:0] wr_im,
  input  logic               rd_en,
  input  logic [8:0]         rd_addr,
  input  logic [31:0]        code_word,
  output logic signed [11:0] prod_re,
  output logic signed [11:0] prod_im
);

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

  logic [31:0]        spectrum_word;
  logic signed [11:0] x_re_s1;
  logic signed [11:0] x_im_s1;
  logic signed [11:0] c_re_s1;
  logic signed [11:0] c_im_s1;
  logic signed [23:0] product_rr_s2;
  logic signed [23:0] product_ii_s2;
  logic signed [23:0] product_ir_s2;
  logic signed [23:0] product_ri_s2;
  logic signed [24:0] real_sum;
  logic signed [24:0] imag_sum;
  logic signed [11:0] re_s3;
  logic signed [11:0] im_s3;

  acq_sram_2p_512x32 u_sbuf (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data ({8'b0, wr_im, wr_re}),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (spectrum_word)
  );

  // s1: operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_re_s1 <= '0;
      x_im_s1 <= '0;
      c_re_s1 <= '0;
      c_im_s1 <= '0;
    end else begin
      x_re_s1 <= spectrum_word[11:0];
      x_im_s1 <= spectrum_word[23:12];
      c_re_s1 <= code_word[11:0];
      c_im_s1 <= code_word[27:16];
    end
  end

  // s2: products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr_s2 <= '0;
      product_ii_s2 <= '0;
      product_ir_s2 <= '0;
      product_ri_s2 <= '0;
    end else begin
      product_rr_s2 <= x_re_s1 * c_re_s1;
      product_ii_s2 <= x_im_s1 * c_im_s1;
      product_ir_s2 <= x_im_s1 * c_re_s1;
      product_ri_s2 <= x_re_s1 * c_im_s1;
    end
  end

  // s3: X * conj(C), rounded and saturated
  assign real_sum = product_rr_s2 + product_ii_s2;
  assign imag_sum = product_ir_s2 - product_ri_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_s3 <= '0;
      im_s3 <= '0;
    end else begin
      re_s3 <= scale(real_sum);
      im_s3 <= scale(imag_sum);
    end
  end

  assign prod_re = re_s3;
  assign prod_im = im_s3;

endmodule
