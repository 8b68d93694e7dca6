// Unit testbench of acq_fft_delay against D-word shift registers
`timescale 1ns / 1ps
module acq_fft_delay_tb;

  localparam int LANES = 6;
  localparam int DEPTHS [LANES] = '{1, 2, 4, 8, 16, 32};
  localparam real HALF_PERIOD = 4.1665;
  localparam int ERROR_LIMIT = 20;
  localparam int RESETS = 400;
  localparam int SCAN_BURSTS = 300;
  localparam int GATE_WINDOW = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] word = '0;

  always #(HALF_PERIOD) clk = ~clk;

  longint cycle = 0;
  longint low_phases = 0;
  int     errors = 0;
  int     seed = 1;
  longint checks = 0;
  longint scan_cycles = 0;
  int     resets_done = 0;
  int     pulses_done = 0;
  bit     gate_window = 1'b0;
  event   report_counts;

  always @(posedge clk) cycle++;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Input words
  always @(negedge clk) begin
    low_phases++;
    word <= 24'($urandom);
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int D = DEPTHS[k];
    localparam bit RING = (D >= 4);

    logic signed [11:0] out_re;
    logic signed [11:0] out_im;
    logic [23:0]        line  [D];
    logic [23:0]        plain [D];
    longint             plain_differences = 0;

    acq_fft_delay #(.DEPTH(D)) dut (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .in_re   (word[11:0]),
      .in_im   (word[23:12]),
      .out_re  (out_re),
      .out_im  (out_im)
    );

    // References
    // In shift every ring gate is open, so every entry takes the input word while the
    // output register still takes the entry at the pointer. Seen as a shift register,
    // stages 0 to D-2 all load the word and stage D-1 loads stage D-2.
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < D; i++) begin
          line[i]  <= '0;
          plain[i] <= '0;
        end
      end else begin
        plain[0] <= word;
        for (int i = 1; i < D; i++) plain[i] <= plain[i-1];
        if (RING && scan_en) begin
          for (int i = 0; i < D - 1; i++) line[i] <= word;
          line[D-1] <= line[(D >= 2) ? D - 2 : 0];
        end else begin
          line[0] <= word;
          for (int i = 1; i < D; i++) line[i] <= line[i-1];
        end
      end
    end

    // Output against the reference
    function automatic void compare(string when);
      checks++;
      if ({out_im, out_re} !== line[D-1])
        fail($sformatf("DEPTH %0d %s: out_im %03h out_re %03h, expected %06h", D, when, out_im, out_re,
                       line[D-1]));
      if ({out_im, out_re} !== plain[D-1]) plain_differences++;
    endfunction

    always @(negedge clk) compare("at the falling edge");

    always @(rst_n) begin
      #0.01;
      compare(rst_n ? "after reset release" : "after reset assertion");
    end

    // Entry clocks
    if (RING) begin : g_gates
      longint window_rises = 0;

      for (genvar j = 0; j < D - 1; j++) begin : g_entry
        longint rises = 0;
        longint previous = -1;
        longint reset_edges = 0;
        longint reset_rises = 0;

        always @(posedge dut.g_ring.entry_clk[j]) begin
          if (!rst_n) reset_rises++;
          if (gate_window) begin
            rises++;
            window_rises++;
            if (previous >= 0 && low_phases - previous != D - 1)
              fail($sformatf("DEPTH %0d entry %0d: clocked %0d cycles after its last edge, expected %0d", D, j,
                             low_phases - previous, D - 1));
            previous = low_phases;
          end
        end

        always @(posedge clk) begin
          if (!rst_n) reset_edges++;
        end

        always @(report_counts) begin
          if (rises < GATE_WINDOW / (D - 1) || rises > (GATE_WINDOW + D - 2) / (D - 1))
            fail($sformatf("DEPTH %0d entry %0d: %0d edges in %0d cycles", D, j, rises, GATE_WINDOW));
          if (reset_rises != reset_edges)
            fail($sformatf("DEPTH %0d entry %0d: %0d edges in %0d reset cycles", D, j, reset_rises, reset_edges));
        end
      end

      always @(report_counts) begin
        if (window_rises != GATE_WINDOW)
          fail($sformatf("DEPTH %0d: %0d entry edges in %0d cycles", D, window_rises, GATE_WINDOW));
        $display("DEPTH %0d: %0d entry edges in %0d cycles, %0d each, output off a plain shift register in %0d checks",
                 D, window_rises, GATE_WINDOW, g_entry[0].rises, plain_differences);
      end
    end
  end

  // Reset at a random phase, just after a rising edge as from a synchronizer, or
  // as a pulse between two rising edges
  function automatic real random_phase();
    real offset;
    offset = 0.05 + real'($urandom_range(8233)) / 1000.0;
    if (offset > HALF_PERIOD - 0.05 && offset < HALF_PERIOD + 0.05) offset += 0.1;
    return offset;
  endfunction

  task automatic core_reset();
    int  length;
    bit  synchronized;
    real start;
    real finish;
    length = 1 + $urandom_range(4);
    synchronized = ($urandom_range(2) == 0);
    @(posedge clk);
    if ($urandom_range(5) == 0) begin
      start = random_phase();
      finish = random_phase();
      if (finish < start) begin
        real swap = start;
        start = finish;
        finish = swap;
      end
      #(start);
      rst_n = 1'b0;
      #(finish - start + 0.02);
      rst_n = 1'b1;
      pulses_done++;
      return;
    end
    #(synchronized ? 0.1 : random_phase());
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(synchronized ? 0.1 : random_phase());
    rst_n = 1'b1;
    resets_done++;
  endtask

  function automatic int run_length();
    case ($urandom_range(3))
      0: return 1 + $urandom_range(8);
      1: return 1 + $urandom_range(40);
      default: return 1 + $urandom_range(300);
    endcase
  endfunction

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #(random_phase());
    rst_n = 1'b1;

    // resets in mid-traffic
    repeat (RESETS) begin
      repeat (run_length()) @(negedge clk);
      core_reset();
    end

    // long run for the entry clocks
    repeat (1 + $urandom_range(40)) @(negedge clk);
    gate_window = 1'b1;
    repeat (GATE_WINDOW) @(negedge clk);
    gate_window = 1'b0;

    // scan shift bursts, some with a reset
    repeat (SCAN_BURSTS) begin
      repeat (run_length()) @(negedge clk);
      scan_en = 1'b1;
      if ($urandom_range(4) == 0) begin
        repeat ($urandom_range(3)) @(negedge clk);
        core_reset();
        @(negedge clk);
      end else begin
        repeat (1 + $urandom_range(($urandom_range(1) == 0) ? 3 : 40)) begin
          @(negedge clk);
          scan_cycles++;
        end
      end
      scan_en = 1'b0;
    end
    repeat (64) @(negedge clk);

    -> report_counts;
    #1;
    $display("%0d resets, %0d of them shorter than a cycle, %0d scan cycles, %0d output checks, seed %0d",
             resets_done + pulses_done, pulses_done, scan_cycles, checks, seed);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
