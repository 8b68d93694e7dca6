// Shared sizes and pipeline latencies
package acq_pkg;

  // report depth, 8 to 32
  localparam int PEAK_DEPTH = 8;

  // wrapper read: request cycle to DOUT register
  localparam int SRAM_LATENCY = 3;

  // acq_fft: input cycle of position 0 to output cycle of position 0
  localparam int FFT_LATENCY = 270;

  // acq_code_mult: read request to product
  localparam int CM_LATENCY = 6;

endpackage
