// Smoke bench for the top: model cases, report words and report-beat cycles
`timescale 1ns / 1ps

module pagosa_acq_smoke_tb;

  localparam int    Depth     = acq_pkg::PEAK_DEPTH;
  localparam real   ClkPeriod = 8.333;
  localparam int    MaxBeats  = 8192;
  localparam int    MaxUsers  = 64;
  localparam longint Never    = -64'sd1000000000;

  // Run options
  string  case_name;
  string  case_dir;
  int     sustained;
  int     stall_percent;
  int     stall_block;
  int     gap_percent;
  longint core_reset_at;
  longint register_reset_at;
  logic   in_reset = 1'b0;
  int     code_reads;
  longint longest_code_read = 0;
  logic   code_reads_done = 1'b0;
  real    aclk_offset;
  int     seed;

  // Clocks and resets
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  longint cycle = 0;

  // DUT ports
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [12:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [12:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [11:0] scan_out;

  pagosa_acq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // The register clock is clk divided by two and arrives a little late.
  // A zero offset toggles it without a delay statement, because Verilator
  // resumes a #0 after the register updates of that edge and the gated
  // register clock would then race its own domain.
  always #(ClkPeriod / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (aclk_offset > 0.0) begin
      #(aclk_offset);
    end
    s_axil_aclk = ~s_axil_aclk;
  end

  // Case data
  logic [31:0] info [3];
  logic [32:0] stream [MaxBeats];
  logic [31:0] codes [1024];
  logic [63:0] expect_words [MaxUsers*32];
  int          beat_count;
  int          report_count;
  int          snapshot_count;

  // Per-user events, in clk edges
  longint ea [MaxUsers];
  longint eb [MaxUsers];
  longint first_beat_edge [MaxUsers];
  longint last_accept [MaxUsers];
  longint valid_edge [MaxUsers];
  int     errors = 0;

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint ea_of(int u);
    return (u < 0) ? Never : ea[u];
  endfunction

  // Report-beat formula of the interface specification
  function automatic longint formula_v(int u);
    longint ta;
    longint tb;
    longint tb_prev;
    longint l1;
    longint l2;
    tb_prev = Never;
    for (int i = 0; i <= u; i++) begin
      l2 = (i >= 2) ? last_accept[i-2] : Never;
      ta = max2(max2(ea[i] + 8, tb_prev + 4352), l2 + 8);
      tb = max2(ta + 256, eb[i] + 8);
      tb_prev = tb;
    end
    l1 = (u >= 1) ? last_accept[u-1] : Never;
    return max2(tb_prev + 4640, l1 + 2);
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    errors++;
  endtask

  // AXI4-Lite master, driven after the falling register-clock edge
  task automatic axil_write(input logic [12:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [1:0] response);
    @(negedge s_axil_aclk);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_wvalid  = 1'b1;
    do @(negedge s_axil_aclk); while (!(s_axil_awready && s_axil_wready));
    @(negedge s_axil_aclk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    while (!s_axil_bvalid) @(negedge s_axil_aclk);
    response = s_axil_bresp;
    @(negedge s_axil_aclk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [12:0] address, output logic [31:0] data,
                           output logic [1:0] response);
    @(negedge s_axil_aclk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do @(negedge s_axil_aclk); while (!s_axil_arready);
    @(negedge s_axil_aclk);
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    while (!s_axil_rvalid) @(negedge s_axil_aclk);
    data     = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge s_axil_aclk);
    s_axil_rready = 1'b0;
  endtask

  // Snapshot stream driver and the bench's own view of snapshot ends
  int     next_beat = 0;
  logic   stream_pending = 1'b0;
  logic   stream_go = 1'b0;
  int     snapshot_index = 0;
  int     snapshot_position = 0;
  logic   discarding = 1'b0;
  int     expected_short = 0;
  int     expected_long = 0;
  longint stream_base = 0;
  longint batch_start [MaxUsers];

  always @(negedge clk) begin
    if (in_reset) begin
      next_beat         = 0;
      snapshot_index    = 0;
      snapshot_position = 0;
      discarding        = 1'b0;
      expected_short    = 0;
      expected_long     = 0;
      stream_base       = cycle;
      stream_pending    = 1'b0;
    end

    if (stream_pending) begin
      if (discarding) begin
        if (stream[next_beat][32]) begin
          discarding = 1'b0;
        end
      end else begin
        if (snapshot_position == 0) begin
          batch_start[snapshot_index] = cycle;
        end
        if (snapshot_position == 127) begin
          ea[snapshot_index] = cycle;
        end
        if (snapshot_position == 255) begin
          eb[snapshot_index] = cycle;
          if (!stream[next_beat][32]) begin
            discarding = 1'b1;
            expected_long++;
          end
          snapshot_index++;
          snapshot_position = 0;
        end else if (stream[next_beat][32]) begin
          // Zero fill of beats k+1 to 255, one a cycle
          if (snapshot_position < 127) begin
            ea[snapshot_index] = cycle + 127 - 64'(snapshot_position);
          end
          eb[snapshot_index] = cycle + 255 - 64'(snapshot_position);
          expected_short++;
          snapshot_index++;
          snapshot_position = 0;
        end else begin
          snapshot_position++;
        end
      end
      next_beat++;
    end

    // One snapshot every 4,608 cycles in sustained mode
    if (stream_go && !in_reset && next_beat < beat_count &&
        $urandom_range(99) >= gap_percent &&
        (!sustained || discarding || snapshot_position != 0 ||
         cycle >= stream_base + 64'(snapshot_index) * 4608)) begin
      s_axis_tdata  = stream[next_beat][31:0];
      s_axis_tlast  = stream[next_beat][32];
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'b0;
    end
    stream_pending = s_axis_tvalid & s_axis_tready;
  end

  // Report monitor
  int     report_index = 0;
  int     report_rank = 0;
  logic   report_active = 1'b0;
  longint previous_valid = Never;
  longint longest_user = 0;
  longint longest_batch = 0;

  always @(negedge clk) begin
    logic [63:0] expected;
    longint      formula;

    // Random stalls, or long stretches without tready
    m_axis_tready = ($urandom_range(99) >= stall_percent);
    if (in_reset) begin
      report_index   = 0;
      report_active  = 1'b0;
      previous_valid = Never;
      longest_user   = 0;
      longest_batch  = 0;
    end
    if (stall_block > 0 && (cycle / stall_block) % 2 == 1) begin
      m_axis_tready = 1'b0;
    end

    if (in_reset) begin
    end else if (m_axis_tvalid && !report_active) begin
      report_active = 1'b1;
      report_rank   = 0;
      valid_edge[report_index] = cycle;
      formula = formula_v(report_index);
      if (formula != cycle) begin
        fail($sformatf("user %0d: first beat at edge %0d, formula gives %0d",
                       report_index, cycle, formula));
      end
      if (report_index > 0) begin
        longest_user = max2(longest_user, cycle - previous_valid);
      end
      previous_valid = cycle;
    end else if (!m_axis_tvalid && report_active) begin
      fail($sformatf("user %0d: m_axis_tvalid fell inside a report", report_index));
      report_active = 1'b0;
    end

    if (m_axis_tvalid && m_axis_tready && !in_reset) begin
      expected = expect_words[report_index*32 + report_rank];
      if (m_axis_tdata !== expected) begin
        fail($sformatf("user %0d rank %0d: got %016h, expected %016h",
                       report_index, report_rank, m_axis_tdata, expected));
      end
      if (m_axis_tlast !== (report_rank == Depth - 1)) begin
        fail($sformatf("user %0d rank %0d: m_axis_tlast %0b", report_index, report_rank,
                       m_axis_tlast));
      end
      if (report_rank == Depth - 1) begin
        last_accept[report_index] = cycle + 1;
        if (report_index % 4 == 3) begin
          longest_batch = max2(longest_batch, cycle + 1 - batch_start[report_index - 3]);
        end
        report_index++;
        report_active = 1'b0;
      end else begin
        report_rank++;
      end
    end
  end

  // Core reset in mid-traffic, at the minimum length. The stream then starts
  // again at beat 0 of the case and the reports from its first user.
  initial begin
    wait (stream_go);
    if (core_reset_at > 0) begin
      while (cycle < stream_base + core_reset_at) @(negedge clk);
      in_reset = 1'b1;
      rst_n    = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (2) @(negedge clk);
      if (s_axis_tready || m_axis_tvalid) fail("stream ports active in core reset");
      in_reset = 1'b0;
      $display("core reset released at cycle %0d", cycle);
    end
  end

  // Register reset in mid-traffic: ENABLE clears, the engine goes on
  initial begin
    logic [1:0] response;
    wait (stream_go);
    if (register_reset_at > 0) begin
      while (cycle < stream_base + register_reset_at) @(negedge clk);
      s_axil_aresetn = 1'b0;
      repeat (4) @(negedge s_axil_aclk);
      s_axil_aresetn = 1'b1;
      repeat (3) @(negedge s_axil_aclk);
      $display("register reset released at cycle %0d", cycle);
      repeat (2000) @(negedge clk);
      axil_write(13'h004, 32'd1, 4'hf, response);
    end
  end

  // Code window reads against the engine's own reads
  initial begin
    logic [1:0]  response;
    logic [31:0] data;
    longint      start;
    int          index;
    wait (stream_go);
    for (int i = 0; i < code_reads; i++) begin
      index = $urandom_range(1023);
      start = cycle;
      axil_read(13'h1000 + 13'(4 * index), data, response);
      longest_code_read = max2(longest_code_read, cycle - start);
      if (data !== codes[index] || response !== 2'b00) begin
        fail($sformatf("code word %0d reads %08h during traffic", index, data));
      end
      repeat ($urandom_range(300)) @(negedge clk);
    end
    code_reads_done = 1'b1;
  end

  // Main sequence
  initial begin
    logic [1:0]  response;
    logic [31:0] data;
    longint      limit;

    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("sustained=%d", sustained)) sustained = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("stall_block=%d", stall_block)) stall_block = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("core_reset_at=%d", core_reset_at)) core_reset_at = 0;
    if (!$value$plusargs("code_reads=%d", code_reads)) code_reads = 0;
    if (!$value$plusargs("register_reset_at=%d", register_reset_at)) register_reset_at = 0;
    if (!$value$plusargs("aclk_offset=%f", aclk_offset)) aclk_offset = 0.5;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    case_dir = {"tests/cases/", case_name, "/"};

    $readmemh({case_dir, "info.hex"}, info);
    $readmemh({case_dir, "stream.hex"}, stream);
    $readmemh({case_dir, "codes.hex"}, codes);
    $readmemh({case_dir, "expect.hex"}, expect_words);
    beat_count     = int'(info[0]);
    report_count   = int'(info[1]);
    snapshot_count = int'(info[2]);
    $display("case %s: %0d beats, %0d reports, %0d snapshots, depth %0d", case_name,
             beat_count, report_count, snapshot_count, Depth);

    repeat (10) @(posedge clk);
    #1;
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (10) @(posedge clk);

    axil_read(13'h000, data, response);
    if (data !== 32'h5041_4351 || response !== 2'b00) fail($sformatf("ID reads %08h", data));
    axil_read(13'h008, data, response);
    if (data[15:8] !== 8'(Depth)) fail($sformatf("STATUS reads %08h", data));
    axil_read(13'h018, data, response);
    if (data !== 32'd0 || response !== 2'b10) fail("unmapped read not SLVERR");

    for (int i = 0; i < 1024; i++) begin
      axil_write(13'h1000 + 13'(4 * i), codes[i], 4'hf, response);
      if (response !== 2'b00) fail("code write response");
    end
    for (int i = 0; i < 1024; i += 97) begin
      axil_read(13'h1000 + 13'(4 * i), data, response);
      if (data !== codes[i]) fail($sformatf("code word %0d reads %08h", i, data));
    end
    $display("codes loaded at cycle %0d", cycle);

    axil_write(13'h004, 32'd1, 4'hf, response);
    @(negedge clk);
    stream_base = cycle;
    stream_go   = 1'b1;

    limit = cycle + 64'(snapshot_count + 2) * 12000 + 20000 + 64'(snapshot_count) * 64'(stall_block);
    while (report_index < report_count && cycle < limit) @(negedge clk);
    if (report_index < report_count) begin
      fail($sformatf("only %0d of %0d reports", report_index, report_count));
    end

    repeat (50) @(negedge clk);
    if (m_axis_tvalid) fail("extra report beats");
    wait (code_reads_done);

    axil_read(13'h00c, data, response);
    if (data !== 32'(expected_short)) fail($sformatf("SHORT_COUNT %0d, expected %0d", data, expected_short));
    axil_read(13'h010, data, response);
    if (data !== 32'(expected_long)) fail($sformatf("LONG_COUNT %0d, expected %0d", data, expected_long));
    axil_read(13'h014, data, response);
    if (data !== 32'(report_count)) fail($sformatf("USER_COUNT %0d", data));

    // Byte strobes on the code window
    axil_write(13'h1ffc, 32'h0123_0456, 4'hf, response);
    axil_write(13'h1ffc, 32'h0000_0789, 4'h3, response);
    axil_write(13'h1ffc, 32'hffff_ffff, 4'h0, response);
    axil_read(13'h1ffc, data, response);
    if (data !== 32'h0123_0789) fail($sformatf("strobed code word reads %08h", data));

    for (int u = 0; u < report_index; u++) begin
      $display("user %0d: EA %0d EB %0d V %0d L %0d", u, ea[u], eb[u], valid_edge[u],
               last_accept[u]);
    end
    if (code_reads > 0) $display("longest code read %0d cycles", longest_code_read);
    $display("FIGURE user_cycles %0d", longest_user);
    $display("FIGURE batch_cycles %0d", longest_batch);
    if (errors == 0) begin
      $display("%0d reports bit-exact and on their cycles", report_index);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
