// 256-point radix-2^2 single-delay-feedback FFT
//
// Eight butterflies (BF2I and BF2II in turn) with feedback delays of 128 down
// to 1 word, and twiddle multipliers after stages 2, 4 and 6. The delays of
// 128 and 64 are circular buffers in two-port SRAM, the others are flops,
// as gated rings from 32 down to 4.
// Inverse frames are conjugated in the input register and in the last stage
// register, and the start flag travels with the first word of every frame.
module acq_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_start,
  input  logic               in_inverse,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic               out_start,
  output logic               out_inverse,
  output logic [7:0]         out_index,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  // The SRAM output reaches the butterfly three cycles after the read
  // request, so each buffer reads DELAY - 3 words behind the write pointer.
  // The two addresses therefore never meet in one cycle.
  localparam logic [7:0] DL128_READ_OFFSET = 8'(128 - acq_pkg::SRAM_LATENCY);
  localparam logic [7:0] DL64_READ_OFFSET  = 8'(64 - acq_pkg::SRAM_LATENCY);

  // sat(-v)
  function automatic logic signed [11:0] negate(input logic signed [11:0] value);
    if (value == -12'sd2048) begin
      return 12'sh7FF;
    end
    return -value;
  endfunction

  logic               input_inverse;
  logic               start_s0;
  logic               inverse_s0;
  logic signed [11:0] re_s0;
  logic signed [11:0] im_s0;
  logic [7:0]         delay_address_s0;

  logic               bf_start   [1:8];
  logic               bf_inverse [1:8];
  logic signed [11:0] bf_re      [1:8];
  logic signed [11:0] bf_im      [1:8];
  logic signed [11:0] dl_in_re   [1:8];
  logic signed [11:0] dl_in_im   [1:8];
  logic signed [11:0] dl_out_re  [1:8];
  logic signed [11:0] dl_out_im  [1:8];
  logic               tw_start   [1:3];
  logic               tw_inverse [1:3];
  logic signed [11:0] tw_re      [1:3];
  logic signed [11:0] tw_im      [1:3];
  logic [31:0]        dl128_rd_data;
  logic [31:0]        dl64_rd_data;

  // input register and conjugation
  assign input_inverse = in_start ? in_inverse : inverse_s0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_s0   <= 1'b0;
      inverse_s0 <= 1'b0;
      re_s0      <= '0;
      im_s0      <= '0;
    end else begin
      start_s0   <= in_start;
      inverse_s0 <= input_inverse;
      re_s0      <= in_re;
      im_s0      <= input_inverse ? negate(in_im) : in_im;
    end
  end

  // stage 1
  acq_fft_bf2i #(.DELAY(128)) u_bf1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_start     (start_s0),
    .in_inverse   (inverse_s0),
    .in_re        (re_s0),
    .in_im        (im_s0),
    .delay_in_re  (dl_in_re[1]),
    .delay_in_im  (dl_in_im[1]),
    .delay_out_re (dl_out_re[1]),
    .delay_out_im (dl_out_im[1]),
    .out_start    (bf_start[1]),
    .out_inverse  (bf_inverse[1]),
    .out_re       (bf_re[1]),
    .out_im       (bf_im[1])
  );

  // SRAM delay write pointer, shared by both buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_address_s0 <= '0;
    end else begin
      delay_address_s0 <= delay_address_s0 + 1'b1;
    end
  end

  acq_sram_2p_256x32 #(
    .GATED (1'b0)
  ) u_dl128 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (1'b1),
    .wr_addr (delay_address_s0),
    .wr_data ({8'b0, dl_in_im[1], dl_in_re[1]}),
    .rd_en   (1'b1),
    .rd_addr (delay_address_s0 - DL128_READ_OFFSET),
    .rd_data (dl128_rd_data)
  );

  assign dl_out_re[1] = dl128_rd_data[11:0];
  assign dl_out_im[1] = dl128_rd_data[23:12];

  // stage 2
  acq_fft_bf2ii #(.DELAY(64)) u_bf2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_start     (bf_start[1]),
    .in_inverse   (bf_inverse[1]),
    .in_re        (bf_re[1]),
    .in_im        (bf_im[1]),
    .delay_in_re  (dl_in_re[2]),
    .delay_in_im  (dl_in_im[2]),
    .delay_out_re (dl_out_re[2]),
    .delay_out_im (dl_out_im[2]),
    .out_start    (bf_start[2]),
    .out_inverse  (bf_inverse[2]),
    .out_index    (),
    .out_re       (bf_re[2]),
    .out_im       (bf_im[2])
  );

  acq_sram_2p_256x32 #(
    .GATED (1'b0)
  ) u_dl64 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (1'b1),
    .wr_addr (delay_address_s0),
    .wr_data ({8'b0, dl_in_im[2], dl_in_re[2]}),
    .rd_en   (1'b1),
    .rd_addr (delay_address_s0 - DL64_READ_OFFSET),
    .rd_data (dl64_rd_data)
  );

  assign dl_out_re[2] = dl64_rd_data[11:0];
  assign dl_out_im[2] = dl64_rd_data[23:12];

  acq_fft_twiddle #(.STAGE(1)) u_tw1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_start    (bf_start[2]),
    .in_inverse  (bf_inverse[2]),
    .in_re       (bf_re[2]),
    .in_im       (bf_im[2]),
    .out_start   (tw_start[1]),
    .out_inverse (tw_inverse[1]),
    .out_re      (tw_re[1]),
    .out_im      (tw_im[1])
  );

  // stages 3 and 4
  acq_fft_bf2i #(.DELAY(32)) u_bf3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_start     (tw_start[1]),
    .in_inverse   (tw_inverse[1]),
    .in_re        (tw_re[1]),
    .in_im        (tw_im[1]),
    .delay_in_re  (dl_in_re[3]),
    .delay_in_im  (dl_in_im[3]),
    .delay_out_re (dl_out_re[3]),
    .delay_out_im (dl_out_im[3]),
    .out_start    (bf_start[3]),
    .out_inverse  (bf_inverse[3]),
    .out_re       (bf_re[3]),
    .out_im       (bf_im[3])
  );

  acq_fft_delay #(.DEPTH(32)) u_dl32 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en (scan_en),
    .in_re  (dl_in_re[3]),
    .in_im  (dl_in_im[3]),
    .out_re (dl_out_re[3]),
    .out_im (dl_out_im[3])
  );

  acq_fft_bf2ii #(.DELAY(16)) u_bf4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_start     (bf_start[3]),
    .in_inverse   (bf_inverse[3]),
    .in_re        (bf_re[3]),
    .in_im        (bf_im[3]),
    .delay_in_re  (dl_in_re[4]),
    .delay_in_im  (dl_in_im[4]),
    .delay_out_re (dl_out_re[4]),
    .delay_out_im (dl_out_im[4]),
    .out_start    (bf_start[4]),
    .out_inverse  (bf_inverse[4]),
    .out_index    (),
    .out_re       (bf_re[4]),
    .out_im       (bf_im[4])
  );

  acq_fft_delay #(.DEPTH(16)) u_dl16 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en (scan_en),
    .in_re  (dl_in_re[4]),
    .in_im  (dl_in_im[4]),
    .out_re (dl_out_re[4]),
    .out_im (dl_out_im[4])
  );

  acq_fft_twiddle #(.STAGE(2)) u_tw2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_start    (bf_start[4]),
    .in_inverse  (bf_inverse[4]),
    .in_re       (bf_re[4]),
    .in_im       (bf_im[4]),
    .out_start   (tw_start[2]),
    .out_inverse (tw_inverse[2]),
    .out_re      (tw_re[2]),
    .out_im      (tw_im[2])
  );

  // stages 5 and 6
  acq_fft_bf2i #(.DELAY(8)) u_bf5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_start     (tw_start[2]),
    .in_inverse   (tw_inverse[2]),
    .in_re        (tw_re[2]),
    .in_im        (tw_im[2]),
    .delay_in_re  (dl_in_re[5]),
    .delay_in_im  (dl_in_im[5]),
    .delay_out_re (dl_out_re[5]),
    .delay_out_im (dl_out_im[5]),
    .out_start    (bf_start[5]),
    .out_inverse  (bf_inverse[5]),
    .out_re       (bf_re[5]),
    .out_im       (bf_im[5])
  );

  acq_fft_delay #(.DEPTH(8)) u_dl8 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en (scan_en),
    .in_re  (dl_in_re[5]),
    .in_im  (dl_in_im[5]),
    .out_re (dl_out_re[5]),
    .out_im (dl_out_im[5])
  );

  acq_fft_bf2ii #(.DELAY(4)) u_bf6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_start     (bf_start[5]),
    .in_inverse   (bf_inverse[5]),
    .in_re        (bf_re[5]),
    .in_im        (bf_im[5]),
    .delay_in_re  (dl_in_re[6]),
    .delay_in_im  (dl_in_im[6]),
    .delay_out_re (dl_out_re[6]),
    .delay_out_im (dl_out_im[6]),
    .out_start    (bf_start[6]),
    .out_inverse  (bf_inverse[6]),
    .out_index    (),
    .out_re       (bf_re[6]),
    .out_im       (bf_im[6])
  );

  acq_fft_delay #(.DEPTH(4)) u_dl4 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en (scan_en),
    .in_re  (dl_in_re[6]),
    .in_im  (dl_in_im[6]),
    .out_re (dl_out_re[6]),
    .out_im (dl_out_im[6])
  );

  acq_fft_twiddle #(.STAGE(3)) u_tw3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_start    (bf_start[6]),
    .in_inverse  (bf_inverse[6]),
    .in_re       (bf_re[6]),
    .in_im       (bf_im[6]),
    .out_start   (tw_start[3]),
    .out_inverse (tw_inverse[3]),
    .out_re      (tw_re[3]),
    .out_im      (tw_im[3])
  );

  // stages 7 and 8
  acq_fft_bf2i #(.DELAY(2)) u_bf7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_start     (tw_start[3]),
    .in_inverse   (tw_inverse[3]),
    .in_re        (tw_re[3]),
    .in_im        (tw_im[3]),
    .delay_in_re  (dl_in_re[7]),
    .delay_in_im  (dl_in_im[7]),
    .delay_out_re (dl_out_re[7]),
    .delay_out_im (dl_out_im[7]),
    .out_start    (bf_start[7]),
    .out_inverse  (bf_inverse[7]),
    .out_re       (bf_re[7]),
    .out_im       (bf_im[7])
  );

  acq_fft_delay #(.DEPTH(2)) u_dl2 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en (scan_en),
    .in_re  (dl_in_re[7]),
    .in_im  (dl_in_im[7]),
    .out_re (dl_out_re[7]),
    .out_im (dl_out_im[7])
  );

  acq_fft_bf2ii #(.DELAY(1), .LAST(1'b1)) u_bf8 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_start     (bf_start[7]),
    .in_inverse   (bf_inverse[7]),
    .in_re        (bf_re[7]),
    .in_im        (bf_im[7]),
    .delay_in_re  (dl_in_re[8]),
    .delay_in_im  (dl_in_im[8]),
    .delay_out_re (dl_out_re[8]),
    .delay_out_im (dl_out_im[8]),
    .out_start    (bf_start[8]),
    .out_inverse  (bf_inverse[8]),
    .out_index    (out_index),
    .out_re       (bf_re[8]),
    .out_im       (bf_im[8])
  );

  acq_fft_delay #(.DEPTH(1)) u_dl1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en (scan_en),
    .in_re  (dl_in_re[8]),
    .in_im  (dl_in_im[8]),
    .out_re (dl_out_re[8]),
    .out_im (dl_out_im[8])
  );

  assign out_start   = bf_start[8];
  assign out_inverse = bf_inverse[8];
  assign out_re      = bf_re[8];
  assign out_im      = bf_im[8];

endmodule
