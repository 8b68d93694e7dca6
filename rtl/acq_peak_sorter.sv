// Peak list of one user.
// Every candidate is compared with all entries at once and goes in ahead of
// the first entry with a strictly lower magnitude, so an earlier candidate
// keeps its place on a tie and a zero magnitude never enters. When the
// user's last candidate is in, the list waits for the report buffer, which
// copies it in one cycle, and then starts again as all zeros.
module acq_peak_sorter #(
  parameter int PEAK_DEPTH = acq_pkg::PEAK_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     candidate_valid,
  input  logic                     candidate_last,
  input  logic [23:0]              candidate_magnitude,
  input  logic [7:0]               candidate_lag,
  input  logic [3:0]               candidate_bin,
  input  logic                     candidate_hypothesis,
  input  logic [1:0]               report_user,
  input  logic                     report_error,

  input  logic                     list_copy,
  output logic                     list_finished,
  output logic [PEAK_DEPTH*37-1:0] list_entries,
  output logic [1:0]               list_user,
  output logic                     list_error
);

  // The finished pulse is padded so that the copy comes exactly 4,640
  // cycles after FB starts (see the schedule table in acq_sequencer).
  localparam int DonePad = 4;

  // Entry: magnitude [36:13], lag [12:5], bin [4:1], hypothesis [0]
  logic [36:0]             list_q [PEAK_DEPTH];
  logic [36:0]             candidate;
  logic [PEAK_DEPTH-1:0]   greater;
  logic                    list_clk;
  logic                    list_enable;
  logic [DonePad-1:0]      done_pipe_q;
  logic [1:0]              user_q;
  logic                    error_q;

  assign candidate = {candidate_magnitude, candidate_lag, candidate_bin, candidate_hypothesis};

  // Broadcast compare
  always_comb begin
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      greater[i] = candidate_valid & (candidate_magnitude > list_q[i][36:13]);
    end
  end

  assign list_enable = candidate_valid | list_copy | ~rst_n;

  acq_clock_gate u_cg_list (
    .clk       (clk),
    .enable    (list_enable),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  // Insert, or clear at the copy
  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PEAK_DEPTH; i++) begin
        list_q[i] <= '0;
      end
    end else if (list_copy) begin
      for (int i = 0; i < PEAK_DEPTH; i++) begin
        list_q[i] <= '0;
      end
    end else begin
      if (greater[0]) begin
        list_q[0] <= candidate;
      end
      for (int i = 1; i < PEAK_DEPTH; i++) begin
        if (greater[i]) begin
          list_q[i] <= greater[i-1] ? list_q[i-1] : candidate;
        end
      end
    end
  end

  // List finished and its tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pipe_q <= '0;
      user_q      <= '0;
      error_q     <= 1'b0;
    end else begin
      done_pipe_q <= {done_pipe_q[DonePad-2:0], candidate_valid & candidate_last};
      if (done_pipe_q[0]) begin
        user_q  <= report_user;
        error_q <= report_error;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      list_entries[i*37 +: 37] = list_q[i];
    end
  end

  assign list_finished = done_pipe_q[DonePad-1];
  assign list_user     = user_q;
  assign list_error    = error_q;

endmodule
