// acq_fft_delay against a DEPTH-word shift register, on the global clock of formal
module acq_fft_delay_equiv #(
  parameter int DEPTH = 4,
  parameter bit SCAN = 1'b0
) (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic signed [11:0] in_re,
  input logic signed [11:0] in_im
);

  logic signed [11:0] out_re;
  logic signed [11:0] out_im;

  acq_fft_delay #(.DEPTH(DEPTH)) dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .in_re   (in_re),
    .in_im   (in_im),
    .out_re  (out_re),
    .out_im  (out_im)
  );

  // Reference
  // In shift every ring gate is open, so stages 0 to DEPTH-2 all load the word.
  logic [23:0] line [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) line[i] <= '0;
    end else if (DEPTH >= 4 && scan_en) begin
      for (int i = 0; i < DEPTH - 1; i++) line[i] <= {in_im, in_re};
      line[DEPTH-1] <= line[(DEPTH >= 2) ? DEPTH - 2 : 0];
    end else begin
      line[0] <= {in_im, in_re};
      for (int i = 1; i < DEPTH; i++) line[i] <= line[i-1];
    end
  end

  // Environment
  logic started = 1'b0;
  logic clk_past;

  always @($global_clock) begin
    started  <= 1'b1;
    clk_past <= clk;
  end

  always @* begin
    if (!started) assume (!rst_n);
    if (started) assume (clk != clk_past);
    if (!SCAN) assume (!scan_en);
  end

  always @* begin
    assert ({out_im, out_re} == line[DEPTH-1]);
  end

  // Ring invariants
  // The probes are left undriven here and tied to the ring state by probes.tcl after
  // flattening, so that induction needs a few steps instead of two per word of delay.
  if (DEPTH >= 4) begin : g_ring
    localparam int Entries = DEPTH - 1;
    localparam int PointerBits = $clog2(Entries);

    logic [PointerBits-1:0]  probe_pointer;
    logic [Entries*24-1:0]   probe_entries;

    always @* begin
      assert (probe_pointer <= PointerBits'(Entries - 1));
      for (int i = 0; i < Entries; i++) begin
        if (i < probe_pointer)
          assert (probe_entries[i*24 +: 24] == line[probe_pointer - 1 - i]);
        else
          assert (probe_entries[i*24 +: 24] == line[Entries + probe_pointer - 1 - i]);
      end
    end
  end

endmodule
