// Pagosa-ACQ, four-user FFT code acquisition engine
module pagosa_acq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic [12:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [12:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  localparam int PEAK_DEPTH = acq_pkg::PEAK_DEPTH;

  // Scan chains are stitched by the flow, which connects scan_in and
  // rewires scan_out. The RTL only holds the ports.
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] scan_in_unused;
  // verilator lint_on UNUSEDSIGNAL
  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

  // Resets
  logic core_rst_n;
  logic register_rst_n;
  logic arbiter_rst_n;
  logic bank_rst_n;

  acq_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  acq_reset_sync u_rst_register (
    .clk       (s_axil_aclk),
    .rst_n_in  (s_axil_aresetn),
    .test_mode (test_mode),
    .rst_n_out (register_rst_n)
  );

  acq_reset_sync u_rst_arbiter (
    .clk       (clk),
    .rst_n_in  (s_axil_aresetn),
    .test_mode (test_mode),
    .rst_n_out (arbiter_rst_n)
  );

  // The bank pin registers are cleared only when both domains are in reset,
  // so that neither reset alone cuts off the other domain's code accesses.
  acq_reset_sync u_rst_bank (
    .clk       (clk),
    .rst_n_in  (rst_n | s_axil_aresetn),
    .test_mode (test_mode),
    .rst_n_out (bank_rst_n)
  );

  // Clock gates
  // Every gate opens during reset, so that gated registers see clock edges
  // while the reset is low, even when the reset never had a falling edge.
  logic datapath_enable;
  logic fold_enable;
  logic datapath_clk;
  logic fold_clk;

  acq_clock_gate u_cg_datapath (
    .clk       (clk),
    .enable    (datapath_enable | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  acq_clock_gate u_cg_fold (
    .clk       (clk),
    .enable    (fold_enable | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (fold_clk)
  );

  // Stream input
  logic        ctrl_enable;
  logic [1:0]  half_a_done;
  logic [1:0]  half_b_done;
  logic [1:0]  length_error;
  logic [1:0]  slot_release;
  logic        ibuf_rd_en;
  logic [8:0]  ibuf_rd_addr;
  logic [31:0] ibuf_rd_data;
  logic [15:0] short_count;
  logic [15:0] long_count;

  acq_stream_in u_stream (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (ctrl_enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .half_a_done   (half_a_done),
    .half_b_done   (half_b_done),
    .length_error  (length_error),
    .slot_release  (slot_release),
    .rd_en         (ibuf_rd_en),
    .rd_addr       (ibuf_rd_addr),
    .rd_data       (ibuf_rd_data),
    .short_count   (short_count),
    .long_count    (long_count)
  );

  // Sequencer
  logic       sample_odd;
  logic       frame_start;
  logic       frame_inverse;
  logic       sbuf_rd_en;
  logic [8:0] sbuf_rd_addr;
  logic       code_rd_en;
  logic [9:0] code_rd_addr;
  logic       report_sent;
  logic [1:0] report_user;
  logic       report_error;
  logic       status_busy;
  logic [1:0] status_user;

  acq_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .half_a_done     (half_a_done),
    .half_b_done     (half_b_done),
    .length_error    (length_error),
    .slot_release    (slot_release),
    .ibuf_rd_en      (ibuf_rd_en),
    .ibuf_rd_addr    (ibuf_rd_addr),
    .sample_odd      (sample_odd),
    .frame_start     (frame_start),
    .frame_inverse   (frame_inverse),
    .sbuf_rd_en      (sbuf_rd_en),
    .sbuf_rd_addr    (sbuf_rd_addr),
    .code_rd_en      (code_rd_en),
    .code_rd_addr    (code_rd_addr),
    .report_sent     (report_sent),
    .report_user     (report_user),
    .report_error    (report_error),
    .busy            (status_busy),
    .user            (status_user),
    .datapath_enable (datapath_enable),
    .fold_enable     (fold_enable)
  );

  // FFT input
  logic               fft_in_start;
  logic               fft_in_inverse;
  logic signed [11:0] fft_in_re;
  logic signed [11:0] fft_in_im;
  logic signed [11:0] product_re;
  logic signed [11:0] product_im;

  acq_frame_input u_frame_input (
    .clk           (datapath_clk),
    .rst_n         (core_rst_n),
    .buffer_data   (ibuf_rd_data),
    .sample_odd    (sample_odd),
    .frame_start   (frame_start),
    .frame_inverse (frame_inverse),
    .product_re    (product_re),
    .product_im    (product_im),
    .in_start      (fft_in_start),
    .in_inverse    (fft_in_inverse),
    .in_re         (fft_in_re),
    .in_im         (fft_in_im)
  );

  // FFT
  logic               fft_out_start;
  logic               fft_out_inverse;
  logic [7:0]         fft_out_index;
  logic signed [11:0] fft_out_re;
  logic signed [11:0] fft_out_im;

  acq_fft u_fft (
    .clk         (datapath_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_start    (fft_in_start),
    .in_inverse  (fft_in_inverse),
    .in_re       (fft_in_re),
    .in_im       (fft_in_im),
    .out_start   (fft_out_start),
    .out_inverse (fft_out_inverse),
    .out_index   (fft_out_index),
    .out_re      (fft_out_re),
    .out_im      (fft_out_im)
  );

  // Output frames
  logic       spectrum_wr_en;
  logic [8:0] spectrum_wr_addr;
  logic       inverse_valid;
  logic       inverse_half_b;
  logic [2:0] bin_index;
  logic       user_last;

  acq_frame_output u_frame_output (
    .clk              (datapath_clk),
    .rst_n            (core_rst_n),
    .out_start        (fft_out_start),
    .out_inverse      (fft_out_inverse),
    .out_index        (fft_out_index),
    .spectrum_wr_en   (spectrum_wr_en),
    .spectrum_wr_addr (spectrum_wr_addr),
    .inverse_valid    (inverse_valid),
    .inverse_half_b   (inverse_half_b),
    .bin_index        (bin_index),
    .user_last        (user_last)
  );

  // Spectrum buffer and code multiply
  logic [31:0] code_rd_data;

  acq_code_mult u_code_mult (
    .clk       (datapath_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .wr_en     (spectrum_wr_en),
    .wr_addr   (spectrum_wr_addr),
    .wr_re     (fft_out_re),
    .wr_im     (fft_out_im),
    .rd_en     (sbuf_rd_en),
    .rd_addr   (sbuf_rd_addr),
    .code_word (code_rd_data),
    .prod_re   (product_re),
    .prod_im   (product_im)
  );

  // Fold
  logic        candidate_valid;
  logic        candidate_last;
  logic [23:0] candidate_magnitude;
  logic [7:0]  candidate_lag;
  logic [3:0]  candidate_bin;
  logic        candidate_hypothesis;

  acq_fold u_fold (
    .clk                  (fold_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .inverse_valid        (inverse_valid),
    .inverse_half_b       (inverse_half_b),
    .bin_index            (bin_index),
    .user_last            (user_last),
    .out_index            (fft_out_index),
    .out_re               (fft_out_re),
    .out_im               (fft_out_im),
    .candidate_valid      (candidate_valid),
    .candidate_last       (candidate_last),
    .candidate_magnitude  (candidate_magnitude),
    .candidate_lag        (candidate_lag),
    .candidate_bin        (candidate_bin),
    .candidate_hypothesis (candidate_hypothesis)
  );

  // Peak list
  logic                     list_copy;
  logic                     list_finished;
  logic [PEAK_DEPTH*37-1:0] list_entries;
  logic [1:0]               list_user;
  logic                     list_error;

  acq_peak_sorter #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_sorter (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .candidate_valid      (candidate_valid),
    .candidate_last       (candidate_last),
    .candidate_magnitude  (candidate_magnitude),
    .candidate_lag        (candidate_lag),
    .candidate_bin        (candidate_bin),
    .candidate_hypothesis (candidate_hypothesis),
    .report_user          (report_user),
    .report_error         (report_error),
    .list_copy            (list_copy),
    .list_finished        (list_finished),
    .list_entries         (list_entries),
    .list_user            (list_user),
    .list_error           (list_error)
  );

  // Report stream
  logic        report_pending;
  logic        report_stall;
  logic [15:0] user_count;

  acq_report_out #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_report (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .list_finished  (list_finished),
    .list_entries   (list_entries),
    .list_user      (list_user),
    .list_error     (list_error),
    .list_copy      (list_copy),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .report_sent    (report_sent),
    .report_pending (report_pending),
    .report_stall   (report_stall),
    .user_count     (user_count)
  );

  // Registers
  logic        host_req;
  logic        host_we;
  logic [9:0]  host_addr;
  logic [31:0] host_wdata;
  logic [3:0]  host_wstrb;
  logic        host_ack;
  logic [31:0] host_rdata;

  acq_axil_regs #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_regs (
    .clk            (s_axil_aclk),
    .rst_n          (register_rst_n),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .ctrl_enable    (ctrl_enable),
    .status_busy    (status_busy),
    .status_user    (status_user),
    .status_report  (report_pending),
    .status_stall   (report_stall),
    .short_count    (short_count),
    .long_count     (long_count),
    .user_count     (user_count),
    .host_req       (host_req),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_wstrb     (host_wstrb),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata)
  );

  // Code banks
  acq_code_banks u_code_banks (
    .clk           (clk),
    .arbiter_rst_n (arbiter_rst_n),
    .bank_rst_n    (bank_rst_n),
    .scan_en       (scan_en),
    .code_rd_en    (code_rd_en),
    .code_rd_addr  (code_rd_addr),
    .code_rd_data  (code_rd_data),
    .host_req      (host_req),
    .host_we       (host_we),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_wstrb    (host_wstrb),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata)
  );

endmodule
