// Dump window for the glitch power runs, a second top module beside the top testbench
`timescale 1ns / 1ps
module glitch_window;
  integer snapshot;
  integer cycles;
  integer phase_percent;
  integer progress;
  reg [8 * 1024 - 1:0] vcd_path;
  reg [8 * 1024 - 1:0] window_path;
  reg [8 * 1024 - 1:0] sdf_path;
  integer window_file;
  integer lasts;
  integer edges;
  integer progress_edges;
  reg found;
  real start_time;
  real end_time;

  // Progress, for the log of a long run
  initial progress_edges = 0;
  always @(posedge pagosa_acq_tb.clk) begin
    progress_edges = progress_edges + 1;
    if (progress > 0 && progress_edges % progress == 0) begin
      $display("glitch_window: clk edge %0d at %0t ns", progress_edges, $realtime);
      $fflush;
    end
  end

  // Cell and wire delays, when the run is the timed one
  initial begin
    if ($value$plusargs("glitch_sdf=%s", sdf_path)) begin
      $sdf_annotate(sdf_path, pagosa_acq_tb.dut);
      $display("glitch_window: SDF annotated");
      $fflush;
    end
  end

  initial begin
    if (!$value$plusargs("glitch_snapshot=%d", snapshot)) snapshot = 2;
    if (!$value$plusargs("glitch_cycles=%d", cycles)) cycles = 4608;
    if (!$value$plusargs("glitch_phase_percent=%d", phase_percent)) phase_percent = 25;
    if (!$value$plusargs("glitch_progress=%d", progress)) progress = 0;
    if (!$value$plusargs("glitch_vcd=%s", vcd_path)) vcd_path = "window.vcd";
    if (!$value$plusargs("glitch_window=%s", window_path)) window_path = "window.txt";

    // A negative snapshot number dumps the whole run instead, to the bench's own end.
    if (snapshot < 0) begin
      $dumpfile(vcd_path);
      $dumpvars(1, pagosa_acq_tb.dut);
      start_time = $realtime;
    end else begin
      // Edge of the first accepted beat of the chosen snapshot
      lasts = 0;
      edges = 0;
      found = 0;
      while (!found) begin
        @(posedge pagosa_acq_tb.clk);
        edges = edges + 1;
        if (pagosa_acq_tb.s_axis_tvalid === 1'b1 && pagosa_acq_tb.s_axis_tready === 1'b1) begin
          if (lasts == snapshot)
            found = 1;
          else if (pagosa_acq_tb.s_axis_tlast === 1'b1)
            lasts = lasts + 1;
        end
      end

      // The window starts a fixed part of a period after that edge and spans whole
      // periods, so that it holds every phase of the cycle exactly as often.
      #(pagosa_acq_tb.period * phase_percent / 100.0);
      $dumpfile(vcd_path);
      $dumpvars(1, pagosa_acq_tb.dut);
      start_time = $realtime;
      #(pagosa_acq_tb.period * cycles);
      end_time = $realtime;
      $dumpflush;
      write_window(edges);
      $finish;
    end
  end

  final begin
    if (snapshot < 0) begin
      cycles = progress_edges;
      end_time = $realtime;
      $dumpflush;
      write_window(0);
    end
  end

  function void write_window(input integer start_edge);
    window_file = $fopen(window_path, "w");
    $fdisplay(window_file, "period_ps %0d", $rtoi(pagosa_acq_tb.period * 1000.0 + 0.5));
    $fdisplay(window_file, "snapshot %0d", snapshot);
    $fdisplay(window_file, "cycles %0d", cycles);
    $fdisplay(window_file, "start_edge %0d", start_edge);
    $fdisplay(window_file, "start_ps %0d", $rtoi(start_time * 1000.0 + 0.5));
    $fdisplay(window_file, "end_ps %0d", $rtoi(end_time * 1000.0 + 0.5));
    $fdisplay(window_file, "bench_errors %0d", pagosa_acq_tb.errors);
    $fdisplay(window_file, "reports_done %0d", pagosa_acq_tb.reports_done);
    $fclose(window_file);
    $display("glitch_window: window of %0d cycles from clk edge %0d, %0.3f to %0.3f ns, bench errors %0d, reports checked %0d",
             cycles, start_edge, start_time, end_time, pagosa_acq_tb.errors, pagosa_acq_tb.reports_done);
  endfunction
endmodule
