// Frame sequencer.
// Each user runs as 18 frames of 256 positions (FA, FB, then IA(d) and IB(d)
// for d = 0, +1, -1, +2, -2, +3, -3, -4), and the unit drives their buffer reads.
// Every later event (FFT input, spectrum write, fold, report) sits at a fixed
// offset from the frame-start edge, so the only decisions taken here are when
// FA and FB of a user may start.
module acq_sequencer
  import acq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] half_a_done,
  input  logic [1:0] half_b_done,
  input  logic [1:0] length_error,
  output logic [1:0] slot_release,

  output logic       ibuf_rd_en,
  output logic [8:0] ibuf_rd_addr,
  output logic       sample_odd,
  output logic       frame_start,
  output logic       frame_inverse,

  output logic       sbuf_rd_en,
  output logic [8:0] sbuf_rd_addr,
  output logic       code_rd_en,
  output logic [9:0] code_rd_addr,

  input  logic       report_sent,
  output logic [1:0] report_user,
  output logic       report_error,

  output logic       busy,
  output logic [1:0] user,
  output logic       datapath_enable,
  output logic       fold_enable
);

  // Schedule
  //
  // T is the frame-start edge, the edge that loads position 0 into the s0
  // registers. TA and TB of the report-beat formula are the T of FA and FB.
  //
  //   event, position k or p of a frame                 cycle
  //   spectrum and code read request (s0)               T + k
  //   spectrum buffer address pin register              T + 1 + k
  //   input buffer read request (s2)                    T + 2 + k
  //   input buffer word in its DOUT register            T + 5 + k
  //   sample or code product at the FFT input (s6)      T + 6 + k
  //   FFT output                                        T + 6 + FFT_LATENCY + p
  //   plane word and delayed B sample                   T + 279 + p
  //   candidate at the sorter, after four fold stages   T + 283 + p
  //
  // Both paths reach the FFT input 6 cycles after T, so frames of either
  // direction follow each other without a gap or an overlap. From the
  // address pin register to the candidate is 282 = 255 + 27 cycles.
  //
  // The last candidate of a user comes from position 255 of IB(-4), which
  // starts at TB + 16*256, so it reaches the sorter at TB + 4634:
  //
  //   event                                             cycle
  //   last candidate inserted into the list             TB + 4635
  //   finished pulse, after the sorter's pad of 4       TB + 4638
  //   copy flop in the report buffer                    TB + 4639
  //   copy, m_axis_tvalid high with beat 0 (V)          TB + 4640
  //
  // The report buffer is free one cycle after the last beat of the previous
  // report, so the copy also waits for L(u-1) + 2.
  //
  //   constant        value  derivation
  //   ReadyDelay      7      half done at EA (EB), seen at EA+7, FA starts EA+8
  //   ReportDelay     6      report_sent at L, count falls at L+7, FA at L+8
  //   frame length    256    FB at TA+256, next FA at TB+17*256 = TB+4352
  //   DatapathDrain   814    512 + FFT_LATENCY + 32 cycles after the last input
  //   FoldDrain       300    last candidate 283 after its s0 cycle, list done
  //                          at 288, so BUSY overlaps the report flag
  localparam int ReadyDelay    = 7;
  localparam int ReportDelay   = 6;
  localparam int DatapathDrain = 512 + FFT_LATENCY + 32;
  localparam int FoldDrain     = 300;

  // Frame state (s0)
  logic                  busy_q;
  logic                  busy_d;
  logic [1:0]            user_q;
  logic [1:0]            user_d;
  logic [4:0]            frame_q;
  logic [4:0]            frame_d;
  logic                  running_s0;
  logic                  running_d;
  logic [7:0]            position_s0;
  logic [7:0]            position_d;
  logic [7:0]            rotated_s0;
  logic [7:0]            rotated_d;
  logic                  error_q;
  logic                  error_d;
  logic [1:0]            report_user_q;
  logic                  report_error_q;

  // Start conditions
  logic [ReadyDelay-1:0]  half_a_pipe_q [2];
  logic [ReadyDelay-1:0]  half_b_pipe_q [2];
  logic [ReportDelay-1:0] report_sent_pipe_q;
  logic [1:0]             reports_open_q;
  logic                   last_position;
  logic                   user_done;
  logic                   start_slot;
  logic                   start_user;
  logic                   start_fb;
  logic                   new_frame;
  logic [2:0]             bin_number;
  logic [7:0]             bin_offset;

  // Read pipeline
  logic                  valid_s1;
  logic                  inverse_s1;
  logic                  half_s1;
  logic                  slot_s1;
  logic [7:0]            position_s1;
  logic                  valid_s2;
  logic                  inverse_s2;
  logic                  half_s2;
  logic                  slot_s2;
  logic [7:0]            position_s2;
  logic [1:0]            release_s3;
  logic                  valid_s3;
  logic                  inverse_s3;
  logic                  first_s3;
  logic                  odd_s3;
  logic                  valid_s4;
  logic                  inverse_s4;
  logic                  first_s4;
  logic                  odd_s4;
  logic                  valid_s5;
  logic                  inverse_s5;
  logic                  first_s5;
  logic                  odd_s5;

  // Clock gate enables
  logic [9:0]            datapath_count_q;
  logic                  datapath_enable_q;
  logic [8:0]            fold_count_q;
  logic                  fold_enable_q;

  // Start conditions
  assign last_position = running_s0 & (position_s0 == 8'd255);
  assign user_done     = last_position & (frame_q == 5'd17);
  assign start_slot    = busy_q ? ~user_q[0] : user_q[0];
  assign start_user    = (~busy_q | user_done)
                       & half_a_pipe_q[start_slot][ReadyDelay-1]
                       & (reports_open_q <= 2'd1);
  assign start_fb      = half_b_pipe_q[user_q[0]][ReadyDelay-1]
                       & ((last_position & (frame_q == 5'd0))
                          | (busy_q & ~running_s0 & (frame_q == 5'd1)));

  // Next frame
  always_comb begin
    busy_d    = busy_q;
    user_d    = user_q;
    frame_d   = frame_q;
    running_d = running_s0;
    error_d   = error_q;

    if (last_position) begin
      if (frame_q == 5'd17) begin
        busy_d    = 1'b0;
        running_d = 1'b0;
        user_d    = user_q + 2'd1;
      end else begin
        frame_d   = frame_q + 5'd1;
        running_d = (frame_q != 5'd0);
      end
    end

    if (start_fb) begin
      frame_d   = 5'd1;
      running_d = 1'b1;
      error_d   = length_error[user_q[0]];
    end

    if (start_user) begin
      busy_d    = 1'b1;
      frame_d   = 5'd0;
      running_d = 1'b1;
    end
  end

  assign new_frame     = running_d & (~running_s0 | last_position);
  assign bin_number    = 3'((frame_d - 5'd2) >> 1);

  // Rotation by the bin: d mod 256 for d = 0, +1, -1, +2, -2, +3, -3, -4
  always_comb begin
    unique case (bin_number)
      3'd0:    bin_offset = 8'd0;
      3'd1:    bin_offset = 8'd1;
      3'd2:    bin_offset = 8'd255;
      3'd3:    bin_offset = 8'd2;
      3'd4:    bin_offset = 8'd254;
      3'd5:    bin_offset = 8'd3;
      3'd6:    bin_offset = 8'd253;
      default: bin_offset = 8'd252;
    endcase
  end

  assign position_d = running_s0 ? position_s0 + 8'd1 : 8'd0;
  assign rotated_d  = new_frame ? bin_offset : rotated_s0 + 8'd1;

  // Frame state registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q      <= 1'b0;
      user_q      <= '0;
      frame_q     <= '0;
      running_s0  <= 1'b0;
      position_s0 <= '0;
      rotated_s0  <= '0;
      error_q     <= 1'b0;
    end else begin
      busy_q      <= busy_d;
      user_q      <= user_d;
      frame_q     <= frame_d;
      running_s0  <= running_d;
      position_s0 <= position_d;
      rotated_s0  <= rotated_d;
      error_q     <= error_d;
    end
  end

  // Report tag, taken when IA(0) starts and held over the user's inverse frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_user_q  <= '0;
      report_error_q <= 1'b0;
    end else if (new_frame && frame_d == 5'd2) begin
      report_user_q  <= user_q;
      report_error_q <= error_q;
    end
  end

  // Slot and report readiness
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_a_pipe_q[0]   <= '0;
      half_a_pipe_q[1]   <= '0;
      half_b_pipe_q[0]   <= '0;
      half_b_pipe_q[1]   <= '0;
      report_sent_pipe_q <= '0;
      reports_open_q     <= '0;
    end else begin
      half_a_pipe_q[0]   <= {half_a_pipe_q[0][ReadyDelay-2:0], half_a_done[0]};
      half_a_pipe_q[1]   <= {half_a_pipe_q[1][ReadyDelay-2:0], half_a_done[1]};
      half_b_pipe_q[0]   <= {half_b_pipe_q[0][ReadyDelay-2:0], half_b_done[0]};
      half_b_pipe_q[1]   <= {half_b_pipe_q[1][ReadyDelay-2:0], half_b_done[1]};
      report_sent_pipe_q <= {report_sent_pipe_q[ReportDelay-2:0], report_sent};
      reports_open_q     <= reports_open_q + {1'b0, start_user}
                          - {1'b0, report_sent_pipe_q[ReportDelay-1]};
    end
  end

  // Read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1    <= 1'b0;
      inverse_s1  <= 1'b0;
      half_s1     <= 1'b0;
      slot_s1     <= 1'b0;
      position_s1 <= '0;
      valid_s2    <= 1'b0;
      inverse_s2  <= 1'b0;
      half_s2     <= 1'b0;
      slot_s2     <= 1'b0;
      position_s2 <= '0;
      release_s3  <= '0;
      valid_s3    <= 1'b0;
      inverse_s3  <= 1'b0;
      first_s3    <= 1'b0;
      odd_s3      <= 1'b0;
      valid_s4    <= 1'b0;
      inverse_s4  <= 1'b0;
      first_s4    <= 1'b0;
      odd_s4      <= 1'b0;
      valid_s5    <= 1'b0;
      inverse_s5  <= 1'b0;
      first_s5    <= 1'b0;
      odd_s5      <= 1'b0;
    end else begin
      valid_s1    <= running_s0;
      inverse_s1  <= frame_q > 5'd1;
      half_s1     <= frame_q[0];
      slot_s1     <= user_q[0];
      position_s1 <= position_s0;

      valid_s2    <= valid_s1;
      inverse_s2  <= inverse_s1;
      half_s2     <= half_s1;
      slot_s2     <= slot_s1;
      position_s2 <= position_s1;

      // FB has read its last word, so the slot can take a new snapshot
      release_s3[0] <= valid_s2 & ~inverse_s2 & half_s2 & ~slot_s2 & (position_s2 == 8'd255);
      release_s3[1] <= valid_s2 & ~inverse_s2 & half_s2 & slot_s2 & (position_s2 == 8'd255);
      valid_s3      <= valid_s2;
      inverse_s3    <= inverse_s2;
      first_s3      <= position_s2 == 8'd0;
      odd_s3        <= position_s2[0];

      valid_s4   <= valid_s3;
      inverse_s4 <= inverse_s3;
      first_s4   <= first_s3;
      odd_s4     <= odd_s3;

      valid_s5   <= valid_s4;
      inverse_s5 <= inverse_s4;
      first_s5   <= first_s4;
      odd_s5     <= odd_s4;
    end
  end

  // Clock gate enables, held until the pipelines behind them have drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_count_q  <= '0;
      datapath_enable_q <= 1'b0;
      fold_count_q      <= '0;
      fold_enable_q     <= 1'b0;
    end else begin
      datapath_enable_q <= running_d | (datapath_count_q != '0);
      if (running_d) begin
        datapath_count_q <= 10'(DatapathDrain);
      end else if (datapath_count_q != '0) begin
        datapath_count_q <= datapath_count_q - 10'd1;
      end

      fold_enable_q <= (running_d & (frame_d > 5'd1)) | (fold_count_q != '0);
      if (running_d && frame_d > 5'd1) begin
        fold_count_q <= 9'(FoldDrain);
      end else if (fold_count_q != '0) begin
        fold_count_q <= fold_count_q - 9'd1;
      end
    end
  end

  // Buffer reads
  assign sbuf_rd_en   = running_s0 & (frame_q > 5'd1);
  assign sbuf_rd_addr = {frame_q[0], rotated_s0};
  assign code_rd_en   = running_s0 & (frame_q > 5'd1);
  assign code_rd_addr = {user_q, position_s0};

  assign ibuf_rd_en   = valid_s2 & ~inverse_s2 & ~position_s2[0];
  assign ibuf_rd_addr = {slot_s2, half_s2, position_s2[7:1]};

  assign sample_odd    = odd_s5;
  assign frame_start   = valid_s5 & first_s5;
  assign frame_inverse = inverse_s5;

  assign slot_release    = release_s3;
  assign report_user     = report_user_q;
  assign report_error    = report_error_q;
  assign busy            = busy_q | fold_enable_q;
  assign user            = user_q;
  assign datapath_enable = datapath_enable_q;
  assign fold_enable     = fold_enable_q;

endmodule
