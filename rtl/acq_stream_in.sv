// Snapshot stream slave and input buffer.
// Each snapshot goes to one of two slots in u_ibuf, one beat a word, and the
// user number follows the slot order. An early tlast is followed by a zero
// fill at one word a cycle with tready low, and a missing tlast by a discard
// up to the next tlast. A slot is held until the sequencer releases it.
module acq_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [1:0]  half_a_done,
  output logic [1:0]  half_b_done,
  output logic [1:0]  length_error,
  input  logic [1:0]  slot_release,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  output logic [15:0] short_count,
  output logic [15:0] long_count
);

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    FILL,
    DISCARD
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic [7:0]  beat_q;
  logic [7:0]  beat_d;
  logic        slot_q;
  logic        slot_d;
  logic [1:0]  slot_busy_q;
  logic [1:0]  slot_busy_d;
  logic [1:0]  half_a_q;
  logic [1:0]  half_a_d;
  logic [1:0]  half_b_q;
  logic [1:0]  half_b_d;
  logic [1:0]  error_q;
  logic [1:0]  error_d;
  logic        tready_q;
  logic        tready_d;
  logic        short_event;
  logic        long_event;
  logic        short_event_q;
  logic        long_event_q;
  logic [15:0] short_count_q;
  logic [15:0] long_count_q;
  logic        length_clk;

  logic        accept;
  logic        write_en_d;
  logic [31:0] write_data_d;
  logic        write_en_s1;
  logic [8:0]  write_addr_s1;
  logic [31:0] write_data_s1;

  assign accept = s_axis_tvalid & tready_q;

  // Next state
  always_comb begin
    state_d      = state_q;
    beat_d       = beat_q;
    slot_d       = slot_q;
    slot_busy_d  = slot_busy_q & ~slot_release;
    half_a_d     = half_a_q & ~slot_release;
    half_b_d     = half_b_q & ~slot_release;
    error_d      = error_q & ~slot_release;
    write_en_d   = 1'b0;
    write_data_d = s_axis_tdata;
    short_event  = 1'b0;
    long_event   = 1'b0;

    unique case (state_q)
      IDLE: begin
        if (accept) begin
          write_en_d          = 1'b1;
          slot_busy_d[slot_q] = 1'b1;
          beat_d              = 8'd1;
          if (s_axis_tlast) begin
            state_d         = FILL;
            error_d[slot_q] = 1'b1;
            short_event     = 1'b1;
          end else begin
            state_d = RECEIVE;
          end
        end
      end

      RECEIVE: begin
        if (accept) begin
          write_en_d = 1'b1;
          if (beat_q == 8'd127) begin
            half_a_d[slot_q] = 1'b1;
          end
          if (beat_q == 8'd255) begin
            half_b_d[slot_q] = 1'b1;
            slot_d           = ~slot_q;
            beat_d           = 8'd0;
            if (s_axis_tlast) begin
              state_d = IDLE;
            end else begin
              state_d         = DISCARD;
              error_d[slot_q] = 1'b1;
              long_event      = 1'b1;
            end
          end else begin
            beat_d = beat_q + 8'd1;
            if (s_axis_tlast) begin
              state_d         = FILL;
              error_d[slot_q] = 1'b1;
              short_event     = 1'b1;
            end
          end
        end
      end

      FILL: begin
        write_en_d   = 1'b1;
        write_data_d = '0;
        if (beat_q == 8'd127) begin
          half_a_d[slot_q] = 1'b1;
        end
        if (beat_q == 8'd255) begin
          half_b_d[slot_q] = 1'b1;
          slot_d           = ~slot_q;
          beat_d           = 8'd0;
          state_d          = IDLE;
        end else begin
          beat_d = beat_q + 8'd1;
        end
      end

      DISCARD: begin
        if (accept && s_axis_tlast) begin
          state_d = IDLE;
        end
      end

      default: begin
        state_d = IDLE;
      end
    endcase

    // ENABLE only counts between snapshots
    unique case (state_d)
      IDLE:    tready_d = enable & ~slot_busy_d[slot_d];
      RECEIVE: tready_d = 1'b1;
      DISCARD: tready_d = 1'b1;
      default: tready_d = 1'b0;
    endcase
  end

  // Stream state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      beat_q      <= '0;
      slot_q      <= 1'b0;
      slot_busy_q <= '0;
      half_a_q    <= '0;
      half_b_q    <= '0;
      error_q     <= '0;
      tready_q    <= 1'b0;
    end else begin
      state_q     <= state_d;
      beat_q      <= beat_d;
      slot_q      <= slot_d;
      slot_busy_q <= slot_busy_d;
      half_a_q    <= half_a_d;
      half_b_q    <= half_b_d;
      error_q     <= error_d;
      tready_q    <= tready_d;
    end
  end

  // Buffer write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_s1   <= 1'b0;
      write_addr_s1 <= '0;
      write_data_s1 <= '0;
    end else begin
      write_en_s1   <= write_en_d;
      write_addr_s1 <= {slot_q, beat_q};
      write_data_s1 <= write_data_d;
    end
  end

  // Length error counters, saturating. Each event is counted a cycle after it,
  // from a flop, so that s_axis_tvalid and s_axis_tlast reach no carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_event_q <= 1'b0;
      long_event_q  <= 1'b0;
    end else begin
      short_event_q <= short_event;
      long_event_q  <= long_event;
    end
  end

  acq_clock_gate u_cg_length (
    .clk       (clk),
    .enable    (short_event_q | long_event_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_count_q <= '0;
      long_count_q  <= '0;
    end else begin
      if (short_event_q && short_count_q != 16'hffff) begin
        short_count_q <= short_count_q + 16'd1;
      end
      if (long_event_q && long_count_q != 16'hffff) begin
        long_count_q <= long_count_q + 16'd1;
      end
    end
  end

  acq_sram_2p_512x32 u_ibuf (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (write_en_s1),
    .wr_addr (write_addr_s1),
    .wr_data (write_data_s1),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  assign s_axis_tready = tready_q;
  assign half_a_done   = half_a_q;
  assign half_b_done   = half_b_q;
  assign length_error  = error_q;
  assign short_count   = short_count_q;
  assign long_count    = long_count_q;

endmodule
