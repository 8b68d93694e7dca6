// Report buffer and report stream master.
// A finished peak list is copied into the buffer once the buffer is free,
// which is two cycles after the last beat of the previous report, and its
// entries leave as one beat each, strongest first. The next beat is loaded
// at the acceptance edge of the current one. The copy is decided a cycle
// ahead into a flop, because it clears or loads every list and buffer bit.
// The batch field is bits 7:2 of the user count, which equals the number of
// the user being reported, since a report is copied only after the previous
// one has been counted. The stall flag records any cycle that ends with a
// beat offered and not accepted, and only the core reset clears it.
module acq_report_out #(
  parameter int PEAK_DEPTH = acq_pkg::PEAK_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     list_finished,
  input  logic [PEAK_DEPTH*37-1:0] list_entries,
  input  logic [1:0]               list_user,
  input  logic                     list_error,
  output logic                     list_copy,

  output logic [63:0]              m_axis_tdata,
  output logic                     m_axis_tvalid,
  output logic                     m_axis_tlast,
  input  logic                     m_axis_tready,

  output logic                     report_sent,
  output logic                     report_pending,
  output logic                     report_stall,
  output logic [15:0]              user_count
);

  localparam int RankBits = $clog2(PEAK_DEPTH);

  logic                     buffer_clk;
  logic [PEAK_DEPTH*37-1:0] buffer_q;
  logic [1:0]               user_q;
  logic                     error_q;
  logic                     done_q;
  logic                     done_d;
  logic                     free_q;
  logic                     free_d;
  logic                     copy_q;
  logic                     sent_q;
  logic [15:0]              user_count_q;
  logic [RankBits-1:0]      next_rank_q;
  logic [63:0]              tdata_q;
  logic                     tvalid_q;
  logic                     tlast_q;
  logic                     stall_q;
  logic                     accept;
  logic                     accept_last;
  logic [36:0]              next_entry;
  logic [63:0]              next_beat;
  logic [63:0]              first_beat;
  logic [5:0]               batch;

  // Beat layout
  function automatic logic [63:0] beat(
    input logic [36:0]         entry,
    input logic [1:0]          beat_user,
    input logic [5:0]          beat_batch,
    input logic                beat_error,
    input logic [RankBits-1:0] beat_rank
  );
    beat        = '0;
    beat[23:0]  = entry[36:13];
    beat[31:24] = entry[12:5];
    beat[35:32] = entry[4:1];
    beat[36]    = entry[0];
    beat[37]    = beat_error;
    beat[41:40] = beat_user;
    beat[47:42] = beat_batch;
    beat[52:48] = 5'(beat_rank);
  endfunction

  assign list_copy   = copy_q;
  assign accept      = tvalid_q & m_axis_tready;
  assign accept_last = accept & tlast_q;

  // Entry select, zero past the last rank when the depth is no power of two
  always_comb begin
    next_entry = '0;
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      if (next_rank_q == RankBits'(i)) begin
        next_entry = buffer_q[i*37 +: 37];
      end
    end
  end

  assign batch      = user_count_q[7:2];
  assign next_beat  = beat(next_entry, user_q, batch, error_q, next_rank_q);
  assign first_beat = beat(list_entries[36:0], list_user, batch, list_error, '0);

  acq_clock_gate u_cg_report (
    .clk       (clk),
    .enable    (list_copy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  // Report buffer, clocked only by a copy
  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_q <= '0;
      user_q   <= '0;
      error_q  <= 1'b0;
    end else begin
      buffer_q <= list_entries;
      user_q   <= list_user;
      error_q  <= list_error;
    end
  end

  // Report stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdata_q     <= '0;
      tvalid_q    <= 1'b0;
      tlast_q     <= 1'b0;
      next_rank_q <= '0;
    end else if (list_copy) begin
      tdata_q     <= first_beat;
      tvalid_q    <= 1'b1;
      tlast_q     <= 1'b0;
      next_rank_q <= RankBits'(1);
    end else if (accept) begin
      tdata_q     <= next_beat;
      tvalid_q    <= ~tlast_q;
      tlast_q     <= next_rank_q == RankBits'(PEAK_DEPTH - 1);
      next_rank_q <= next_rank_q + RankBits'(1);
    end
  end

  // The buffer is free again one cycle after the last beat is accepted
  assign done_d = (done_q & ~copy_q) | list_finished;
  assign free_d = (free_q & ~copy_q) | sent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q       <= 1'b0;
      free_q       <= 1'b1;
      copy_q       <= 1'b0;
      sent_q       <= 1'b0;
      user_count_q <= '0;
    end else begin
      done_q <= done_d;
      free_q <= free_d;
      copy_q <= done_d & free_d;
      sent_q <= accept_last;
      // Counted a cycle after the last beat, from sent_q, so that m_axis_tready
      // reaches no carry chain
      if (sent_q) begin
        user_count_q <= user_count_q + 16'd1;
      end
    end
  end

  // Stall flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else if (tvalid_q && !m_axis_tready) begin
      stall_q <= 1'b1;
    end
  end

  assign m_axis_tdata   = tdata_q;
  assign m_axis_tvalid  = tvalid_q;
  assign m_axis_tlast   = tlast_q;
  assign report_sent    = sent_q;
  assign report_pending = done_q | tvalid_q;
  assign report_stall   = stall_q;
  assign user_count     = user_count_q;

endmodule
