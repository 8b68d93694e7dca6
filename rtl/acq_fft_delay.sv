// FFT feedback delay of DEPTH words in flops.
// From DEPTH 4 up it is a ring of DEPTH - 1 entries and an output register. In every
// cycle the output register takes the entry at the pointer, and that entry takes the
// new word at the same edge, so the output is the input of DEPTH cycles before. Each
// entry has its own clock gate, so an entry is clocked once per turn of the ring.
module acq_fft_delay #(
  parameter int DEPTH = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  logic [23:0] out_q;

  if (DEPTH < 4) begin : g_shift

    logic [DEPTH-1:0][23:0] line_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_q <= '0;
      end else begin
        line_q[0] <= {in_im, in_re};
        for (int i = 1; i < DEPTH; i++) begin
          line_q[i] <= line_q[i-1];
        end
      end
    end

    assign out_q = line_q[DEPTH-1];

  end else begin : g_ring

    localparam int Entries = DEPTH - 1;
    localparam int PointerBits = $clog2(Entries);

    logic [PointerBits-1:0] pointer_q;
    logic [Entries-1:0]     select;
    logic [23:0]            entry_q [Entries];
    logic [Entries-1:0]     entry_clk;
    logic [23:0]            read_word;
    logic [23:0]            ring_out_q;

    // Pointer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer_q <= '0;
      end else if (pointer_q == PointerBits'(Entries - 1)) begin
        pointer_q <= '0;
      end else begin
        pointer_q <= pointer_q + 1'b1;
      end
    end

    // Entries, each on its own gate
    for (genvar i = 0; i < Entries; i++) begin : g_entry
      assign select[i] = pointer_q == PointerBits'(i);

      acq_clock_gate u_cg_entry (
        .clk       (clk),
        .enable    (select[i] | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[i])
      );

      always_ff @(posedge entry_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          entry_q[i] <= '0;
        end else begin
          entry_q[i] <= {in_im, in_re};
        end
      end
    end

    // Read as an AND-OR of the one-hot select, so that a pointer step toggles two
    // select lines rather than the select of every multiplexer in the read tree
    always_comb begin
      read_word = '0;
      for (int i = 0; i < Entries; i++) begin
        read_word = read_word | ({24{select[i]}} & entry_q[i]);
      end
    end

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_out_q <= '0;
      end else begin
        ring_out_q <= read_word;
      end
    end

    assign out_q = ring_out_q;

  end

  assign out_re = out_q[11:0];
  assign out_im = out_q[23:12];

endmodule
