// Fold of the two halves into one candidate a lag.
// IA(d) outputs are written to u_plane by output position. Each IB(d) output
// reads its position from the plane in its own cycle and waits three cycles
// in flops for the word, because the plane is single-port and the read may
// not move ahead into IA's last write. Four stages then form |A+B|^2 and
// |A-B|^2, shift them right by two and keep the larger, A+B on a tie. The
// data of each stage up to s6 is clocked only behind a valid B word, so IA
// frames leave the pipeline still.
module acq_fold (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               inverse_valid,
  input  logic               inverse_half_b,
  input  logic [2:0]         bin_index,
  input  logic               user_last,
  input  logic [7:0]         out_index,
  input  logic signed [11:0] out_re,
  input  logic signed [11:0] out_im,

  output logic               candidate_valid,
  output logic               candidate_last,
  output logic [23:0]        candidate_magnitude,
  output logic [7:0]         candidate_lag,
  output logic [3:0]         candidate_bin,
  output logic               candidate_hypothesis
);

  // Position p of an inverse frame is lag bitrev8(p)
  logic [7:0]  lag;
  logic [3:0]  bin;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] plane_data;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [11:0] plane_re;
  logic signed [11:0] plane_im;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lag[i] = out_index[7-i];
    end
  end

  // Bin d for d = 0, +1, -1, +2, -2, +3, -3, -4
  always_comb begin
    unique case (bin_index)
      3'd0:    bin = 4'sd0;
      3'd1:    bin = 4'sd1;
      3'd2:    bin = -4'sd1;
      3'd3:    bin = 4'sd2;
      3'd4:    bin = -4'sd2;
      3'd5:    bin = 4'sd3;
      3'd6:    bin = -4'sd3;
      default: bin = -4'sd4;
    endcase
  end

  acq_sram_1p_256x32 u_plane (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (inverse_valid),
    .we      (~inverse_half_b),
    .addr    (out_index),
    .wr_data ({8'd0, out_im, out_re}),
    .rd_data (plane_data)
  );

  assign plane_re = plane_data[11:0];
  assign plane_im = plane_data[23:12];

  // Stage gates
  logic       valid_s1;
  logic       valid_s2;
  logic       valid_s3;
  logic       valid_s4;
  logic       valid_s5;
  logic       valid_s6;
  logic       valid_s7;
  logic [6:1] stage_enable;
  logic [6:1] stage_clk;

  assign stage_enable = {valid_s5, valid_s4, valid_s3, valid_s2, valid_s1, inverse_valid & inverse_half_b};

  for (genvar s = 1; s <= 6; s++) begin : g_stage
    acq_clock_gate u_cg_stage (
      .clk       (clk),
      .enable    (stage_enable[s] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // B waits for the plane read
  logic               last_s1;
  logic               last_s2;
  logic               last_s3;
  logic [11:0]        tag_s1;
  logic [11:0]        tag_s2;
  logic [11:0]        tag_s3;
  logic signed [11:0] b_re_s1;
  logic signed [11:0] b_im_s1;
  logic signed [11:0] b_re_s2;
  logic signed [11:0] b_im_s2;
  logic signed [11:0] b_re_s3;
  logic signed [11:0] b_im_s3;

  // Valid and last flags, clocked in every fold cycle
  logic last_s4;
  logic last_s5;
  logic last_s6;
  logic last_s7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
      last_s1  <= 1'b0;
      last_s2  <= 1'b0;
      last_s3  <= 1'b0;
      last_s4  <= 1'b0;
      last_s5  <= 1'b0;
      last_s6  <= 1'b0;
      last_s7  <= 1'b0;
    end else begin
      valid_s1 <= inverse_valid & inverse_half_b;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
      valid_s7 <= valid_s6;
      last_s1  <= inverse_valid & inverse_half_b & user_last;
      last_s2  <= last_s1;
      last_s3  <= last_s2;
      last_s4  <= last_s3;
      last_s5  <= last_s4;
      last_s6  <= last_s5;
      last_s7  <= last_s6;
    end
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tag_s1  <= '0;
      b_re_s1 <= '0;
      b_im_s1 <= '0;
    end else begin
      tag_s1  <= {lag, bin};
      b_re_s1 <= out_re;
      b_im_s1 <= out_im;
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      tag_s2  <= '0;
      b_re_s2 <= '0;
      b_im_s2 <= '0;
    end else begin
      tag_s2  <= tag_s1;
      b_re_s2 <= b_re_s1;
      b_im_s2 <= b_im_s1;
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      tag_s3  <= '0;
      b_re_s3 <= '0;
      b_im_s3 <= '0;
    end else begin
      tag_s3  <= tag_s2;
      b_re_s3 <= b_re_s2;
      b_im_s3 <= b_im_s2;
    end
  end

  // Sum and difference, 13 bits
  logic [11:0]        tag_s4;
  logic signed [12:0] sum_re_s4;
  logic signed [12:0] sum_im_s4;
  logic signed [12:0] diff_re_s4;
  logic signed [12:0] diff_im_s4;

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      tag_s4     <= '0;
      sum_re_s4  <= '0;
      sum_im_s4  <= '0;
      diff_re_s4 <= '0;
      diff_im_s4 <= '0;
    end else begin
      tag_s4     <= tag_s3;
      sum_re_s4  <= 13'(plane_re) + 13'(b_re_s3);
      sum_im_s4  <= 13'(plane_im) + 13'(b_im_s3);
      diff_re_s4 <= 13'(plane_re) - 13'(b_re_s3);
      diff_im_s4 <= 13'(plane_im) - 13'(b_im_s3);
    end
  end

  // Squares
  logic [11:0] tag_s5;
  logic [24:0] sum_re_sq_s5;
  logic [24:0] sum_im_sq_s5;
  logic [24:0] diff_re_sq_s5;
  logic [24:0] diff_im_sq_s5;

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      tag_s5        <= '0;
      sum_re_sq_s5  <= '0;
      sum_im_sq_s5  <= '0;
      diff_re_sq_s5 <= '0;
      diff_im_sq_s5 <= '0;
    end else begin
      tag_s5        <= tag_s4;
      sum_re_sq_s5  <= 25'(sum_re_s4 * sum_re_s4);
      sum_im_sq_s5  <= 25'(sum_im_s4 * sum_im_s4);
      diff_re_sq_s5 <= 25'(diff_re_s4 * diff_re_s4);
      diff_im_sq_s5 <= 25'(diff_im_s4 * diff_im_s4);
    end
  end

  // Magnitudes, truncated to 24 bits
  logic [11:0] tag_s6;
  logic [23:0] sum_magnitude_s6;
  logic [23:0] diff_magnitude_s6;

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      tag_s6            <= '0;
      sum_magnitude_s6  <= '0;
      diff_magnitude_s6 <= '0;
    end else begin
      tag_s6            <= tag_s5;
      sum_magnitude_s6  <= 24'(({1'b0, sum_re_sq_s5} + {1'b0, sum_im_sq_s5}) >> 2);
      diff_magnitude_s6 <= 24'(({1'b0, diff_re_sq_s5} + {1'b0, diff_im_sq_s5}) >> 2);
    end
  end

  // Larger magnitude and its hypothesis. This stage stays on the fold clock, so
  // that the sorter's insert path starts no later than the peak list's clock.
  logic [11:0] tag_s7;
  logic [23:0] magnitude_s7;
  logic        hypothesis_s7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_s7        <= '0;
      magnitude_s7  <= '0;
      hypothesis_s7 <= 1'b0;
    end else begin
      tag_s7 <= tag_s6;
      if (sum_magnitude_s6 >= diff_magnitude_s6) begin
        magnitude_s7  <= sum_magnitude_s6;
        hypothesis_s7 <= 1'b0;
      end else begin
        magnitude_s7  <= diff_magnitude_s6;
        hypothesis_s7 <= 1'b1;
      end
    end
  end

  assign candidate_valid      = valid_s7;
  assign candidate_last       = last_s7;
  assign candidate_magnitude  = magnitude_s7;
  assign candidate_lag        = tag_s7[11:4];
  assign candidate_bin        = tag_s7[3:0];
  assign candidate_hypothesis = hypothesis_s7;

endmodule
