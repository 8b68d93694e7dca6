`timescale 1ns / 1ps

// Self-checking top-level testbench of pagosa_acq
module pagosa_acq_tb;

  // Sizes
  localparam int MAX_BEATS = 8192;
  localparam int MAX_USERS = 64;
  localparam int LIST_LENGTH = 32;
  localparam int CODE_WORDS = 1024;
  localparam int ERROR_LIMIT = 20;

  // Report timing terms
  localparam longint FA_AFTER_HALF_A = 8;
  localparam longint FA_AFTER_FB = 4352;
  localparam longint FA_AFTER_REPORT = 8;
  localparam longint FB_AFTER_FA = 256;
  localparam longint FB_AFTER_HALF_B = 8;
  localparam longint REPORT_AFTER_FB = 4640;
  localparam longint REPORT_AFTER_REPORT = 2;
  localparam longint UNKNOWN = -1;
  localparam longint FOREVER = 64'h0000_0100_0000_0000;

  // Throughput goals
  localparam longint SUSTAINED_PERIOD = 4608;
  localparam longint USER_CYCLES_GOAL = 4608;
  localparam longint BATCH_CYCLES_GOAL = 19000;

  // Register map
  localparam logic [12:0] ID_ADDRESS = 13'h000;
  localparam logic [12:0] CTRL_ADDRESS = 13'h004;
  localparam logic [12:0] STATUS_ADDRESS = 13'h008;
  localparam logic [12:0] SHORT_COUNT_ADDRESS = 13'h00c;
  localparam logic [12:0] LONG_COUNT_ADDRESS = 13'h010;
  localparam logic [12:0] USER_COUNT_ADDRESS = 13'h014;
  localparam logic [12:0] CODE_ADDRESS = 13'h1000;
  localparam logic [31:0] ID_VALUE = 32'h5041_4351;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Handshake limits
  localparam int AXIL_TIMEOUT = 3000;
  localparam longint ENABLE_MARGIN = 8;
  localparam longint OTHER_BANK_CYCLES = 40;
  localparam realtime SKEW = 0.05;

  // DUT ports
  logic clk;
  logic rst_n;
  logic [31:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic s_axil_aclk;
  logic s_axil_aresetn;
  logic [12:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [12:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  pagosa_acq dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string cases_root;
  int seed;
  real period_ns;
  int aclk_offset_ps;
  realtime period;
  realtime high_time;
  realtime low_time;
  realtime aclk_offset;
  longint watchdog_cycles;
  int errors;

  // Case data
  logic [31:0] info_memory[3];
  logic [32:0] stream_memory[MAX_BEATS];
  logic [31:0] code_memory[CODE_WORDS];
  logic [63:0] expect_memory[MAX_USERS * LIST_LENGTH];
  int stream_beats;
  int report_count;
  int snapshot_count;
  int depth;

  // Time base
  longint cycle;
  longint aclk_cycle;
  realtime last_aclk_step;

  // Core reset tracking
  bit core_armed;
  bit core_in_reset;
  int core_low_run;
  int core_high_run;
  longint core_quiet_from;
  longint core_quiet_to;
  bit core_quiet_reported;
  longint core_reset_entry;
  bit core_reset_in_report;
  int core_reset_user;

  // Register reset tracking
  bit register_armed;
  bit register_in_reset;
  int register_low_run;
  int register_high_run;
  longint register_quiet_from;
  longint register_quiet_to;
  bit register_quiet_reported;

  // Snapshot stream monitor
  int in_user;
  int in_beat;
  bit in_discard;
  longint fill_end;
  int fill_user;
  bit fill_reported;
  int short_snapshots;
  int long_snapshots;
  int discarded_beats;
  bit stream_handshake;
  longint first_edge[MAX_USERS];
  longint ea_edge[MAX_USERS];
  longint eb_edge[MAX_USERS];

  // Report monitor and timing model
  int out_user;
  int out_beat;
  bit out_started;
  bit out_must_be_valid;
  bit out_beat_reported;
  bit out_extra_reported;
  int reports_done;
  bit framed[MAX_USERS];
  bit timed[MAX_USERS];
  longint ta_edge[MAX_USERS];
  longint tb_edge[MAX_USERS];
  longint v_edge[MAX_USERS];
  longint l_edge[MAX_USERS];
  longint beat0_edge[MAX_USERS];

  // Engine enable as the bench last set it
  bit enable_state;
  longint enable_off_edge;

  // AXI4-Lite monitor
  bit write_taken;
  bit read_taken;
  bit response_taken;
  bit data_taken;
  logic [1:0] taken_bresp;
  logic [1:0] taken_rresp;
  logic [31:0] taken_rdata;
  longint write_taken_edge;
  longint read_taken_edge;
  longint response_taken_edge;
  longint data_taken_edge;
  int writes_open;
  int reads_open;
  bit bvalid_held;
  bit rvalid_held;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  bit axil_abort;

  // Stream driver settings
  bit stream_on;
  bit stream_pause;
  bit stream_restart;
  bit stream_garbage;
  int stream_next;
  int stream_end;
  int stream_valid_percent;
  longint stream_period;
  int stream_gap_min;
  int stream_gap_max;
  int stream_half_b_min;
  int stream_half_b_max;
  int stream_beat_in_snapshot;
  longint stream_hold_until;
  longint stream_next_start;

  // Report ready driver settings
  int ready_percent;
  longint ready_low_until;

  // Failure reporting

  function automatic void finish_run();
    if (errors == 0) begin
      $display("run %s: %0d cycles, %0d errors", test_name, cycle, errors);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d cycles", test_name, cycle);
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic longint later(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  function automatic string describe_beat(logic [63:0] beat);
    return $sformatf("mag %0d lag %0d bin %0d hyp %0d err %0d user %0d batch %0d rank %0d rsv %0h",
                     beat[23:0], beat[31:24], $signed(beat[35:32]), beat[36], beat[37],
                     beat[41:40], beat[47:42], beat[52:48], {beat[63:53], beat[39:38]});
  endfunction

  // names of the report fields in which two beats differ
  function automatic string beat_differences(logic [63:0] got, logic [63:0] expected);
    logic [63:0] differ;
    string names;
    differ = got ^ expected;
    names = "";
    if (differ[23:0] != 0) names = {names, " mag"};
    if (differ[31:24] != 0) names = {names, " lag"};
    if (differ[35:32] != 0) names = {names, " bin"};
    if (differ[36]) names = {names, " hyp"};
    if (differ[37]) names = {names, " err"};
    if (differ[41:40] != 0) names = {names, " user"};
    if (differ[47:42] != 0) names = {names, " batch"};
    if (differ[52:48] != 0) names = {names, " rank"};
    if ({differ[63:53], differ[39:38]} != 0) names = {names, " rsv"};
    if ((^got) === 1'bx) names = {names, " unknown"};
    return names;
  endfunction

  // User and batch fields of user u of an epoch
  function automatic logic [1:0] user_field(int u);
    return 2'(u % 4);
  endfunction

  function automatic logic [5:0] batch_field(int u);
    return 6'((u / 4) % 64);
  endfunction

  // Case loading

  function automatic void load_case(string name);
    string folder;
    folder = {cases_root, "/", name, "/"};
    for (int i = 0; i < 3; i++) info_memory[i] = '0;
    for (int i = 0; i < MAX_BEATS; i++) stream_memory[i] = '0;
    for (int i = 0; i < CODE_WORDS; i++) code_memory[i] = '0;
    for (int i = 0; i < MAX_USERS * LIST_LENGTH; i++) expect_memory[i] = '0;
    $readmemh({folder, "info.hex"}, info_memory);
    stream_beats = int'(info_memory[0]);
    report_count = int'(info_memory[1]);
    snapshot_count = int'(info_memory[2]);
    if (stream_beats < 256 || stream_beats > MAX_BEATS || report_count < 1 || report_count > MAX_USERS)
      fail($sformatf("case %s: info.hex gives %0d beats and %0d reports", name, stream_beats, report_count));
    $readmemh({folder, "stream.hex"}, stream_memory);
    $readmemh({folder, "codes.hex"}, code_memory);
    $readmemh({folder, "expect.hex"}, expect_memory);
    $display("case %s: %0d beats, %0d snapshots, %0d reports", name, stream_beats, snapshot_count, report_count);
    check_case_numbering(name);
  endfunction

  // Every case is run from a core reset, so report u of expect.hex must carry
  // the user and batch of user u of an epoch.  A set made by an older model
  // fails here rather than on the first beat of batch 1.
  function automatic void check_case_numbering(string name);
    logic [63:0] beat;
    int wrong;
    wrong = 0;
    for (int u = 0; u < report_count && u < MAX_USERS; u++) begin
      for (int rank = 0; rank < LIST_LENGTH; rank++) begin
        beat = expect_memory[u * LIST_LENGTH + rank];
        if (beat[41:40] === user_field(u) && beat[47:42] === batch_field(u) && beat[52:48] === 5'(rank)
            && {beat[63:53], beat[39:38]} === '0)
          continue;
        if (wrong == 0)
          fail($sformatf("case %s: expect.hex report %0d rank %0d reads %016h (%s), expected user %0d batch %0d",
                         name, u, rank, beat, describe_beat(beat), user_field(u), batch_field(u)));
        wrong++;
      end
    end
    if (wrong > 1) $display("case %s: %0d beats of expect.hex have the wrong numbering", name, wrong);
  endfunction

  // index of the first beat of snapshot n of the loaded stream
  function automatic int snapshot_start(int snapshot);
    int found;
    found = 0;
    for (int i = 0; i < stream_beats; i++) begin
      if (found == snapshot) return i;
      if (stream_memory[i][32]) found++;
    end
    return stream_beats;
  endfunction

  // Epochs

  // A core reset drops every user in flight, and numbering starts again at user 0.
  function automatic void start_epoch();
    in_user = 0;
    in_beat = 0;
    in_discard = 0;
    fill_end = UNKNOWN;
    fill_user = 0;
    fill_reported = 0;
    short_snapshots = 0;
    long_snapshots = 0;
    discarded_beats = 0;
    out_user = 0;
    out_beat = 0;
    out_started = 0;
    out_must_be_valid = 0;
    out_beat_reported = 0;
    out_extra_reported = 0;
    reports_done = 0;
    for (int u = 0; u < MAX_USERS; u++) begin
      first_edge[u] = UNKNOWN;
      ea_edge[u] = UNKNOWN;
      eb_edge[u] = UNKNOWN;
      framed[u] = 0;
      timed[u] = 0;
      ta_edge[u] = UNKNOWN;
      tb_edge[u] = UNKNOWN;
      v_edge[u] = UNKNOWN;
      l_edge[u] = UNKNOWN;
      beat0_edge[u] = UNKNOWN;
    end
  endfunction

  // Timing model

  function automatic bit frame_user(int u);
    longint start_a;
    if (framed[u]) return 1;
    if (eb_edge[u] == UNKNOWN) return 0;
    if (u > 0 && !framed[u - 1]) return 0;
    if (u > 1 && l_edge[u - 2] == UNKNOWN) return 0;
    start_a = ea_edge[u] + FA_AFTER_HALF_A;
    if (u > 0) start_a = later(start_a, tb_edge[u - 1] + FA_AFTER_FB);
    if (u > 1) start_a = later(start_a, l_edge[u - 2] + FA_AFTER_REPORT);
    ta_edge[u] = start_a;
    tb_edge[u] = later(start_a + FB_AFTER_FA, eb_edge[u] + FB_AFTER_HALF_B);
    framed[u] = 1;
    return 1;
  endfunction

  function automatic bit frames_known(int u);
    for (int i = 0; i <= u; i++) begin
      if (!frame_user(i)) return 0;
    end
    return 1;
  endfunction

  function automatic bit report_known(int u);
    if (timed[u]) return 1;
    if (!frames_known(u)) return 0;
    if (u > 0 && l_edge[u - 1] == UNKNOWN) return 0;
    v_edge[u] = tb_edge[u] + REPORT_AFTER_FB;
    if (u > 0) v_edge[u] = later(v_edge[u], l_edge[u - 1] + REPORT_AFTER_REPORT);
    timed[u] = 1;
    return 1;
  endfunction

  function automatic string describe_timing(int u);
    return $sformatf("EA %0d EB %0d TA %0d TB %0d V %0d L(u-1) %0d L(u-2) %0d",
                     ea_edge[u], eb_edge[u], ta_edge[u], tb_edge[u], v_edge[u],
                     (u > 0) ? l_edge[u - 1] : UNKNOWN, (u > 1) ? l_edge[u - 2] : UNKNOWN);
  endfunction

  // Snapshot stream monitor

  function automatic void end_snapshot();
    in_user++;
    in_beat = 0;
  endfunction

  function automatic void stream_monitor();
    int u;
    u = in_user;

    // zero fill after an early tlast
    if (fill_end != UNKNOWN && cycle <= fill_end && s_axis_tready && !fill_reported) begin
      fail($sformatf("user %0d: s_axis_tready high during the zero fill, which ends at edge %0d", fill_user, fill_end));
      fill_reported = 1;
    end

    if (!(s_axis_tvalid && s_axis_tready)) return;

    // beats after a missing tlast
    if (in_discard) begin
      discarded_beats++;
      if (s_axis_tlast) in_discard = 0;
      return;
    end

    if (u >= MAX_USERS) begin
      fail("more snapshots than the bench can follow");
      return;
    end

    if (in_beat == 0) begin
      first_edge[u] = cycle;
      if (!enable_state && cycle > enable_off_edge + ENABLE_MARGIN)
        fail($sformatf("user %0d: snapshot accepted with CTRL.ENABLE clear since edge %0d", u, enable_off_edge));
    end
    if (in_beat == 127) ea_edge[u] = cycle;

    if (s_axis_tlast && in_beat < 255) begin
      if (in_beat < 127) ea_edge[u] = cycle + 127 - in_beat;
      eb_edge[u] = cycle + 255 - in_beat;
      fill_end = cycle + 255 - in_beat;
      fill_user = u;
      fill_reported = 0;
      short_snapshots++;
      end_snapshot();
    end else if (in_beat == 255) begin
      eb_edge[u] = cycle;
      if (!s_axis_tlast) begin
        long_snapshots++;
        in_discard = 1;
      end
      end_snapshot();
    end else begin
      in_beat++;
    end
  endfunction

  // Report monitor

  function automatic void report_monitor();
    int u;
    logic [63:0] expected;
    u = out_user;

    if (!m_axis_tvalid) begin
      if (out_must_be_valid) begin
        fail($sformatf("user %0d rank %0d: m_axis_tvalid low before the beat was accepted", u, out_beat));
        out_must_be_valid = 0;
      end
      if (!out_started && u < report_count && report_known(u) && cycle == v_edge[u] + 1)
        fail($sformatf("user %0d: beat 0 not presented at edge %0d (%s)", u, v_edge[u] + 1, describe_timing(u)));
      return;
    end

    if (u >= report_count) begin
      if (!out_extra_reported)
        fail($sformatf("report beat after the %0d expected reports: %s", report_count, describe_beat(m_axis_tdata)));
      out_extra_reported = 1;
      return;
    end

    if (!out_started) begin
      if (!report_known(u))
        fail($sformatf("user %0d: m_axis_tvalid at edge %0d, before its snapshot is complete", u, cycle));
      else if (cycle != v_edge[u] + 1)
        fail($sformatf("user %0d: beat 0 presented at edge %0d, expected at edge %0d (%s)",
                       u, cycle, v_edge[u] + 1, describe_timing(u)));
      out_started = 1;
    end

    expected = expect_memory[u * LIST_LENGTH + out_beat];
    if (!out_beat_reported && m_axis_tdata !== expected) begin
      fail($sformatf("user %0d rank %0d: got %016h (%s), expected %016h (%s), differs in%s", u, out_beat,
                     m_axis_tdata, describe_beat(m_axis_tdata), expected, describe_beat(expected),
                     beat_differences(m_axis_tdata, expected)));
      out_beat_reported = 1;
    end
    if (!out_beat_reported && m_axis_tlast !== (out_beat == depth - 1)) begin
      fail($sformatf("user %0d rank %0d: m_axis_tlast is %0b with depth %0d", u, out_beat, m_axis_tlast, depth));
      out_beat_reported = 1;
    end

    out_must_be_valid = 1;
    if (!m_axis_tready) return;

    if (out_beat == 0) beat0_edge[u] = cycle;
    out_beat_reported = 0;
    if (out_beat == depth - 1) begin
      l_edge[u] = cycle;
      reports_done++;
      out_user++;
      out_beat = 0;
      out_started = 0;
      out_must_be_valid = 0;
    end else begin
      out_beat++;
    end
  endfunction

  // Reset tracking

  // A domain enters reset at the second edge that samples its port low and
  // leaves it at the second edge that samples it high.  Outputs must show the
  // reset values from the edge after entry up to the exit edge.
  function automatic void track_core_reset(logic port);
    if (!port) begin
      core_high_run = 0;
      core_low_run++;
      if (core_low_run == 2 && !core_in_reset) begin
        core_in_reset = 1;
        core_armed = 1;
        core_quiet_from = cycle + 1;
        core_quiet_to = FOREVER;
        core_quiet_reported = 0;
        core_reset_entry = cycle;
        core_reset_in_report = out_started;
        core_reset_user = out_user;
        if (core_armed && (in_beat > 0 || in_user > reports_done || out_started))
          $display("core reset at edge %0d: snapshot of user %0d at beat %0d, report of user %0d (batch %0d) at rank %0d, sending %0b",
                   cycle, in_user, in_beat, out_user, batch_field(out_user), out_beat, out_started);
        start_epoch();
      end
    end else begin
      core_low_run = 0;
      core_high_run++;
      if (core_high_run == 2 && core_in_reset) begin
        core_in_reset = 0;
        core_quiet_to = cycle;
      end
    end
  endfunction

  function automatic void track_register_reset(logic port, longint edge_number);
    if (!port) begin
      register_high_run = 0;
      register_low_run++;
      if (register_low_run == 2 && !register_in_reset) begin
        register_in_reset = 1;
        register_armed = 1;
        register_quiet_from = aclk_cycle + 1;
        register_quiet_to = FOREVER;
        register_quiet_reported = 0;
        writes_open = 0;
        reads_open = 0;
        bvalid_held = 0;
        rvalid_held = 0;
        enable_state = 0;
        enable_off_edge = edge_number;
      end
    end else begin
      register_low_run = 0;
      register_high_run++;
      if (register_high_run == 2 && register_in_reset) begin
        register_in_reset = 0;
        register_quiet_to = aclk_cycle;
      end
    end
  endfunction

  // Samplers, run just before each clock edge

  function automatic void sample_core();
    logic port;
    port = rst_n;
    stream_handshake = s_axis_tvalid && s_axis_tready;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

    if (core_armed && cycle >= core_quiet_from && cycle <= core_quiet_to) begin
      if ((s_axis_tready || m_axis_tvalid) && !core_quiet_reported) begin
        fail($sformatf("core in reset since edge %0d: s_axis_tready %0b m_axis_tvalid %0b",
                       core_reset_entry, s_axis_tready, m_axis_tvalid));
        core_quiet_reported = 1;
      end
    end else if (core_armed) begin
      stream_monitor();
      report_monitor();
    end

    track_core_reset(port);
  endfunction

  // The host drops its valids as it asserts s_axil_aresetn, so a ready that
  // was already on its way may meet no valid until the domain enters reset.
  function automatic void axil_monitor(longint edge_number, logic port);
    if (s_axil_awready !== s_axil_wready)
      fail($sformatf("s_axil_awready %0b and s_axil_wready %0b differ", s_axil_awready, s_axil_wready));
    if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid) && port)
      fail("write ready high without both address and data valid");

    // requests
    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
      write_taken = 1;
      write_taken_edge = edge_number;
      writes_open++;
      if (writes_open + reads_open > 1) fail("write accepted while another access was open");
    end
    if (s_axil_arvalid && s_axil_arready) begin
      read_taken = 1;
      read_taken_edge = edge_number;
      reads_open++;
      if (writes_open + reads_open > 1) fail("read accepted while another access was open");
    end

    // write responses
    if (bvalid_held && (!s_axil_bvalid || s_axil_bresp !== held_bresp))
      fail("s_axil_bvalid or s_axil_bresp changed before s_axil_bready");
    bvalid_held = 0;
    if (s_axil_bvalid) begin
      if (writes_open == 0) fail("write response with no write open");
      if (s_axil_bready) begin
        response_taken = 1;
        taken_bresp = s_axil_bresp;
        response_taken_edge = edge_number;
        if (writes_open > 0) writes_open--;
      end else begin
        bvalid_held = 1;
        held_bresp = s_axil_bresp;
      end
    end

    // read responses
    if (rvalid_held && (!s_axil_rvalid || s_axil_rresp !== held_rresp || s_axil_rdata !== held_rdata))
      fail("s_axil_rvalid, s_axil_rresp or s_axil_rdata changed before s_axil_rready");
    rvalid_held = 0;
    if (s_axil_rvalid) begin
      if (reads_open == 0) fail("read response with no read open");
      if (s_axil_rready) begin
        data_taken = 1;
        taken_rresp = s_axil_rresp;
        taken_rdata = s_axil_rdata;
        data_taken_edge = edge_number;
        if (reads_open > 0) reads_open--;
      end else begin
        rvalid_held = 1;
        held_rresp = s_axil_rresp;
        held_rdata = s_axil_rdata;
      end
    end
  endfunction

  function automatic void sample_register();
    longint edge_number;
    logic port;
    edge_number = 2 * aclk_cycle - 1;
    port = s_axil_aresetn;
    write_taken = 0;
    read_taken = 0;
    response_taken = 0;
    data_taken = 0;

    if (register_armed && aclk_cycle >= register_quiet_from && aclk_cycle <= register_quiet_to) begin
      if ((s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
          && !register_quiet_reported) begin
        fail($sformatf("register domain in reset: awready %0b wready %0b bvalid %0b arready %0b rvalid %0b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
        register_quiet_reported = 1;
      end
    end else if (register_armed) begin
      axil_monitor(edge_number, port);
    end

    track_register_reset(port, edge_number);
  endfunction

  // Clocks

  task automatic core_clock();
    forever begin
      #(low_time - SKEW);
      cycle++;
      sample_core();
      #(SKEW);
      clk = 1;
      #(high_time);
      clk = 0;
    end
  endtask

  // s_axil_aclk rises with every odd clk edge, delayed by the offset.
  task automatic register_clock();
    #(low_time + aclk_offset - SKEW);
    forever begin
      aclk_cycle++;
      sample_register();
      #(SKEW);
      s_axil_aclk = 1;
      #(period);
      s_axil_aclk = 0;
      #(period - SKEW);
    end
  endtask

  task automatic clk_step(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic aclk_step(input int count = 1);
    repeat (count) @(posedge s_axil_aclk);
    #1;
    last_aclk_step = $realtime;
  endtask

  // Snapshot stream driver

  function automatic int random_between(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  task automatic stream_driver();
    forever begin
      clk_step();

      if (stream_garbage) begin
        s_axis_tvalid = 1'($urandom_range(1));
        s_axis_tdata = $urandom();
        s_axis_tlast = ($urandom_range(15) == 0);
        continue;
      end

      if (stream_restart) begin
        stream_restart = 0;
        s_axis_tvalid = 0;
        stream_next = 0;
        stream_beat_in_snapshot = 0;
        stream_hold_until = 0;
        stream_next_start = 0;
      end

      // accepted beat
      if (s_axis_tvalid && stream_handshake) begin
        s_axis_tvalid = 0;
        stream_beat_in_snapshot++;
        if (stream_memory[stream_next][32]) begin
          stream_beat_in_snapshot = 0;
          stream_hold_until = cycle + random_between(stream_gap_min, stream_gap_max);
        end else if (stream_beat_in_snapshot == 128) begin
          stream_hold_until = cycle + random_between(stream_half_b_min, stream_half_b_max);
        end
        stream_next++;
      end

      if (stream_pause) begin
        s_axis_tvalid = 0;
        continue;
      end
      if (s_axis_tvalid) continue;
      if (!stream_on || stream_next >= stream_end || cycle < stream_hold_until) continue;
      if (stream_beat_in_snapshot == 0 && stream_period > 0) begin
        if (stream_next_start != 0 && cycle < stream_next_start) continue;
      end
      if (int'($urandom_range(99)) >= stream_valid_percent) continue;

      if (stream_beat_in_snapshot == 0 && stream_period > 0)
        stream_next_start = (stream_next_start == 0) ? cycle + stream_period : stream_next_start + stream_period;
      s_axis_tdata = stream_memory[stream_next][31:0];
      s_axis_tlast = stream_memory[stream_next][32];
      s_axis_tvalid = 1;
    end
  endtask

  function automatic void stream_settings(int valid_percent, longint snapshot_period, int gap_min, int gap_max,
                                          int half_b_min, int half_b_max);
    stream_valid_percent = valid_percent;
    stream_period = snapshot_period;
    stream_gap_min = gap_min;
    stream_gap_max = gap_max;
    stream_half_b_min = half_b_min;
    stream_half_b_max = half_b_max;
  endfunction

  // Report ready driver

  task automatic ready_driver();
    forever begin
      clk_step();
      if (cycle < ready_low_until) m_axis_tready = 0;
      else m_axis_tready = (int'($urandom_range(99)) < ready_percent);
    end
  endtask

  // AXI4-Lite host

  task automatic axil_align();
    if ($realtime != last_aclk_step) aclk_step();
  endtask

  task automatic drop_write_channels();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
  endtask

  task automatic drop_read_channels();
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  // order: 0 address and data together, 1 address first, 2 data first.
  // state: 0 not accepted, 1 accepted with no response, 2 answered.
  task automatic axil_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output int state,
                            input int order = 0, input int lead = 0, input int response_delay = 0);
    int waited;
    axil_align();
    state = 0;
    response = 2'b11;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_bready = (response_delay == 0);
    s_axil_awvalid = (order != 2);
    s_axil_wvalid = (order != 1);
    if (order != 0) begin
      repeat (lead) begin
        aclk_step();
        if (axil_abort) begin
          drop_write_channels();
          return;
        end
      end
      s_axil_awvalid = 1;
      s_axil_wvalid = 1;
    end

    waited = 0;
    forever begin
      aclk_step();
      if (write_taken) break;
      if (axil_abort) begin
        drop_write_channels();
        return;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("write to %04h not accepted in %0d s_axil_aclk cycles", address, AXIL_TIMEOUT));
        drop_write_channels();
        return;
      end
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    state = 1;
    if (address == CTRL_ADDRESS && strobe[0] && data[0]) enable_state = 1;

    repeat (response_delay) begin
      aclk_step();
      if (axil_abort) begin
        drop_write_channels();
        return;
      end
    end
    s_axil_bready = 1;

    waited = 0;
    forever begin
      aclk_step();
      if (response_taken) break;
      if (axil_abort) begin
        drop_write_channels();
        return;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("write to %04h not answered in %0d s_axil_aclk cycles", address, AXIL_TIMEOUT));
        drop_write_channels();
        return;
      end
    end
    s_axil_bready = 0;
    response = taken_bresp;
    state = 2;
    if (address == CTRL_ADDRESS && strobe[0] && !data[0]) begin
      enable_state = 0;
      enable_off_edge = response_taken_edge;
    end
  endtask

  task automatic axil_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response,
                           output int state, input int response_delay = 0);
    int waited;
    axil_align();
    state = 0;
    data = '0;
    response = 2'b11;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = (response_delay == 0);

    waited = 0;
    forever begin
      aclk_step();
      if (read_taken) break;
      if (axil_abort) begin
        drop_read_channels();
        return;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("read of %04h not accepted in %0d s_axil_aclk cycles", address, AXIL_TIMEOUT));
        drop_read_channels();
        return;
      end
    end
    s_axil_arvalid = 0;
    state = 1;

    repeat (response_delay) begin
      aclk_step();
      if (axil_abort) begin
        drop_read_channels();
        return;
      end
    end
    s_axil_rready = 1;

    waited = 0;
    forever begin
      aclk_step();
      if (data_taken) break;
      if (axil_abort) begin
        drop_read_channels();
        return;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("read of %04h not answered in %0d s_axil_aclk cycles", address, AXIL_TIMEOUT));
        drop_read_channels();
        return;
      end
    end
    s_axil_rready = 0;
    data = taken_rdata;
    response = taken_rresp;
    state = 2;
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'b1111, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    int state;
    axil_write(address, data, strobe, response, state);
    if (state != 2) fail($sformatf("write to %04h did not complete", address));
    else if (response !== expected)
      fail($sformatf("write to %04h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    logic [1:0] response;
    int state;
    axil_read(address, data, response, state);
    if (state != 2) fail($sformatf("read of %04h did not complete", address));
    else if (response !== expected)
      fail($sformatf("read of %04h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic check_register(input logic [12:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, expected, mask));
  endtask

  function automatic logic [12:0] code_address(int index);
    return CODE_ADDRESS + 13'(4 * index);
  endfunction

  task automatic load_codes(input int first_user, input int last_user);
    for (int i = first_user * 256; i < (last_user + 1) * 256; i++)
      write_register(code_address(i), code_memory[i]);
  endtask

  task automatic verify_codes(input int first_user, input int last_user, input int stride);
    for (int i = first_user * 256; i < (last_user + 1) * 256; i += stride)
      check_register(code_address(i), '1, code_memory[i], $sformatf("code word %0d", i));
  endtask

  task automatic enable_engine();
    write_register(CTRL_ADDRESS, 32'h1);
  endtask

  // Run helpers

  task automatic start_run();
    logic [31:0] data;
    aclk_step(8);
    rst_n = 1;
    s_axil_aresetn = 1;
    read_register(ID_ADDRESS, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
    read_depth();
  endtask

  // The report depth is taken from STATUS, so the bench follows PEAK_DEPTH.
  task automatic read_depth();
    logic [31:0] data;
    read_register(STATUS_ADDRESS, data);
    depth = int'(data[15:8]);
    if (depth < 8 || depth > LIST_LENGTH) begin
      fail($sformatf("STATUS.PEAK_DEPTH reads %0d, outside 8 to 32", depth));
      depth = 16;
    end
    $display("PEAK_DEPTH %0d", depth);
  endtask

  task automatic start_stream(input int first_beat, input int end_beat);
    stream_next = first_beat;
    stream_end = end_beat;
    stream_on = 1;
  endtask

  task automatic wait_reports(input int count, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (reports_done < count) begin
      if (cycle > deadline) begin
        fail($sformatf("%0d of %0d reports after %0d cycles (snapshots in %0d)", reports_done, count, limit, in_user));
        return;
      end
      clk_step();
    end
  endtask

  task automatic wait_report_beat(input int user, input int beat, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (out_user < user || (out_user == user && out_beat < beat)) begin
      if (cycle > deadline) begin
        fail($sformatf("report of user %0d did not reach rank %0d", user, beat));
        return;
      end
      clk_step();
    end
  endtask

  task automatic wait_snapshot_beat(input int user, input int beat, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (in_user < user || (in_user == user && in_beat < beat)) begin
      if (cycle > deadline) begin
        fail($sformatf("snapshot of user %0d did not reach beat %0d", user, beat));
        return;
      end
      clk_step();
    end
  endtask

  task automatic check_counters(input int users);
    check_register(SHORT_COUNT_ADDRESS, 32'h0000_ffff, short_snapshots, "SHORT_COUNT");
    check_register(LONG_COUNT_ADDRESS, 32'h0000_ffff, long_snapshots, "LONG_COUNT");
    check_register(USER_COUNT_ADDRESS, 32'h0000_ffff, users, "USER_COUNT");
  endtask

  // quiet tail, in which the report monitor catches any stray beat
  task automatic finish_traffic(input int users);
    clk_step(64);
    check_counters(users);
  endtask

  // Core reset of the given length, with the stream restarted at beat 0.
  task automatic pulse_core_reset(input int length);
    clk_step();
    stream_pause = 1;
    rst_n = 0;
    clk_step(length);
    stream_restart = 1;
    rst_n = 1;
    stream_pause = 0;
  endtask

  // Either reset or both at their minimum lengths, asserted together from the
  // current time, which need not be a clock edge of either domain.
  task automatic pulse_resets(input bit core, input bit register);
    if (core) begin
      stream_pause = 1;
      rst_n = 0;
    end
    if (register) begin
      s_axil_aresetn = 0;
      axil_abort = 1;
      drop_write_channels();
      drop_read_channels();
    end
    #(4 * period);
    if (core) begin
      stream_restart = 1;
      rst_n = 1;
      stream_pause = 0;
    end
    #(4 * period);
    if (register) begin
      s_axil_aresetn = 1;
      axil_abort = 0;
    end
  endtask

  // undisturbed transfer lengths in clk cycles, from the valid to the response
  task automatic measure_transfers(input int word, output int write_cycles, output int read_cycles);
    logic [31:0] data;
    logic [1:0] response;
    int state;
    longint start_edge;
    aclk_step();
    start_edge = 2 * aclk_cycle - 1;
    axil_write(code_address(word), code_memory[word], 4'b1111, response, state);
    if (state != 2 || response !== OKAY) fail("reference code write failed");
    write_cycles = int'(response_taken_edge - start_edge);
    aclk_step();
    start_edge = 2 * aclk_cycle - 1;
    axil_read(code_address(word), data, response, state);
    if (state != 2 || response !== OKAY || data !== code_memory[word]) fail("reference code read failed");
    read_cycles = int'(data_taken_edge - start_edge);
    $display("code write takes %0d cycles, code read %0d cycles", write_cycles, read_cycles);
  endtask

  // A reset at each cycle of a code write.  With the register reset in the
  // pulse the word holds either value, else the write must complete.
  task automatic sweep_code_write(input int first_word, input int write_cycles, input bit core, input bit register);
    logic [31:0] data;
    logic [31:0] original;
    logic [1:0] response;
    int state;
    int word;
    string outcomes;
    outcomes = "";
    for (int offset = 0; offset <= write_cycles + 2; offset++) begin
      word = first_word + offset;
      original = code_memory[word];
      write_register(code_address(word), original);
      aclk_step();
      fork
        axil_write(code_address(word), ~original, 4'b1111, response, state);
        begin
          #(offset * period);
          pulse_resets(core, register);
        end
      join
      if (register) recover_register_reset(offset);
      read_register(code_address(word), data);
      if (!register && (state != 2 || response !== OKAY))
        fail($sformatf("offset %0d: code write stopped by a core reset", offset));
      if ((state == 2 || !register) && data !== ~original)
        fail($sformatf("offset %0d: answered code write lost, word reads %08h", offset, data));
      else if (data !== original && data !== ~original)
        fail($sformatf("offset %0d: code word reads %08h, neither %08h nor %08h", offset, data, original, ~original));
      outcomes = {outcomes, $sformatf(" %0d%s", state, (data === ~original) ? "w" : "-")};
      write_register(code_address(word), original);
      check_register(code_address(word), '1, original, "restored code word");
    end
    $display("resets (core %0b, register %0b) by write offset (0 not taken, 1 taken, 2 answered; w written):%s",
             core, register, outcomes);
  endtask

  // Runs

  // Sustained rate: a snapshot offered every 4,608 cycles, reports always taken.
  task automatic run_workload();
    longint user_cycles;
    longint batch_cycles;
    load_case("workload");
    start_run();
    load_codes(0, 3);
    verify_codes(0, 3, 61);
    enable_engine();
    stream_settings(100, SUSTAINED_PERIOD, 0, 0, 0, 0);
    start_stream(0, stream_beats);
    wait_reports(report_count, report_count * 6000 + 10000);

    user_cycles = 0;
    for (int u = 1; u < report_count; u++)
      user_cycles = later(user_cycles, beat0_edge[u] - beat0_edge[u - 1]);
    batch_cycles = 0;
    for (int b = 0; b + 3 < report_count; b += 4)
      batch_cycles = later(batch_cycles, l_edge[b + 3] - first_edge[b]);
    $display("FIGURE user_cycles %0d", user_cycles);
    $display("FIGURE batch_cycles %0d", batch_cycles);
    if (user_cycles > USER_CYCLES_GOAL) fail($sformatf("user_cycles %0d above %0d", user_cycles, USER_CYCLES_GOAL));
    if (batch_cycles > BATCH_CYCLES_GOAL) fail($sformatf("batch_cycles %0d above %0d", batch_cycles, BATCH_CYCLES_GOAL));
    finish_traffic(report_count);
  endtask

  // Stream far ahead, report ready random and held low for longer than a user.
  task automatic run_backpressure();
    longint stall_start;
    load_case("workload");
    start_run();
    load_codes(0, 3);
    enable_engine();
    ready_percent = 50;
    stream_settings(100, 0, 0, 0, 0, 0);
    start_stream(0, stream_beats);

    wait_report_beat(0, 3, 20000);
    stall_start = cycle;
    ready_low_until = cycle + 6000;
    wait_report_beat(3, 5, 40000);
    ready_low_until = cycle + 700;
    wait_reports(report_count, report_count * 7000 + 20000);
    if (l_edge[0] - stall_start < 5000) fail("report stream was not held off for longer than a user");
    finish_traffic(report_count);
  endtask

  // Stream with gaps: half B late, idle time between snapshots, random tvalid.
  task automatic run_starve();
    int waited_fb;
    load_case("reset");
    start_run();
    load_codes(0, 3);
    enable_engine();
    ready_percent = 70;
    stream_settings(60, 0, 0, 6000, 300, 700);
    start_stream(0, stream_beats);
    wait_reports(report_count, report_count * 12000 + 20000);

    waited_fb = 0;
    for (int u = 0; u < report_count; u++)
      if (tb_edge[u] > ta_edge[u] + FB_AFTER_FA) waited_fb++;
    $display("FB waited for half B in %0d of %0d users", waited_fb, report_count);
    if (waited_fb == 0) fail("no user had FB wait for half B");
    finish_traffic(report_count);
  endtask

  // Saturation cases, then tie cases after a core reset.
  task automatic run_clip();
    load_case("clip");
    start_run();
    load_codes(0, 3);
    enable_engine();
    stream_settings(100, 0, 0, 0, 0, 0);
    start_stream(0, stream_beats);
    wait_reports(report_count, report_count * 6000 + 10000);
    finish_traffic(report_count);

    stream_on = 0;
    pulse_core_reset(8);
    load_case("ties");
    load_codes(0, 3);
    ready_percent = 80;
    start_stream(0, stream_beats);
    wait_reports(report_count, report_count * 6000 + 10000);
    finish_traffic(report_count);
  endtask

  // Early and missing tlast.
  task automatic run_length();
    load_case("length");
    start_run();
    load_codes(0, 3);
    enable_engine();
    stream_settings(100, 0, 0, 0, 0, 0);
    start_stream(0, stream_beats);
    wait_reports(report_count, report_count * 6000 + 10000);
    $display("snapshots: %0d short, %0d long, %0d beats discarded", short_snapshots, long_snapshots, discarded_beats);
    if (short_snapshots < 2 || long_snapshots < 1) fail("length case lacks an early or a missing tlast");
    finish_traffic(report_count);
  endtask

  // Code window, strobes, ordering, responses and registers.
  task automatic run_codes();
    logic [31:0] data;
    logic [31:0] original;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_state;
    int read_state;
    int word;
    longint issued;
    longint busy_from;

    load_case("reset");
    start_run();

    // registers after reset
    check_register(CTRL_ADDRESS, '1, 32'h0, "CTRL");
    check_register(STATUS_ADDRESS, 32'h0000_ff09, {16'h0, 8'(depth), 8'h00}, "STATUS");
    check_counters(0);

    // loading before any snapshot
    load_codes(0, 3);
    verify_codes(0, 3, 7);

    // byte strobes on a code word
    word = 3 * 256 + 5;
    original = code_memory[word];
    write_register(code_address(word), 32'hA5C3_5A3C, 4'b0011);
    check_register(code_address(word), '1, {original[31:16], 16'h5A3C}, "code word after strobe 0011");
    write_register(code_address(word), 32'h0000_0000, 4'b0000);
    check_register(code_address(word), '1, {original[31:16], 16'h5A3C}, "code word after strobe 0000");
    write_register(code_address(word), 32'h1E2D_3C4B, 4'b0100);
    check_register(code_address(word), '1, {original[31:24], 8'h2D, 16'h5A3C}, "code word after strobe 0100");
    write_register(code_address(word), 32'h96F0_0000, 4'b1000);
    check_register(code_address(word), '1, {8'h96, 8'h2D, 16'h5A3C}, "code word after strobe 1000");
    write_register(code_address(word), original);
    check_register(code_address(word), '1, original, "restored code word");

    // strobes on CTRL
    write_register(CTRL_ADDRESS, 32'hFFFF_FFFF, 4'b0000);
    check_register(CTRL_ADDRESS, '1, 32'h0, "CTRL after strobe 0000");
    write_register(CTRL_ADDRESS, 32'hFFFF_FFFE);
    check_register(CTRL_ADDRESS, '1, 32'h0, "CTRL after writing 0xFFFFFFFE");

    // write and read of one address in the same cycle: the write goes first
    word = 3 * 256 + 6;
    original = code_memory[word];
    fork
      axil_write(code_address(word), ~original, 4'b1111, write_response, write_state);
      axil_read(code_address(word), read_data, read_response, read_state);
    join
    if (write_state != 2 || read_state != 2) fail("write and read offered together did not both complete");
    else begin
      if (read_taken_edge <= write_taken_edge)
        fail($sformatf("read accepted at edge %0d, not after the write at edge %0d", read_taken_edge, write_taken_edge));
      if (read_data !== ~original)
        fail($sformatf("read offered with a write returned %08h, expected the new %08h", read_data, ~original));
    end
    write_register(code_address(word), original);

    // address before data, data before address, late ready
    word = 3 * 256 + 7;
    original = code_memory[word];
    axil_write(code_address(word), 32'h0F1E_2D3C, 4'b1111, write_response, write_state, 1, 3);
    if (write_state != 2 || write_response !== OKAY) fail("write with address first failed");
    check_register(code_address(word), '1, 32'h0F1E_2D3C, "code word written address first");
    axil_write(code_address(word), original, 4'b1111, write_response, write_state, 2, 3, 3);
    if (write_state != 2 || write_response !== OKAY) fail("write with data first failed");
    axil_read(code_address(word), read_data, read_response, read_state, 3);
    if (read_state != 2 || read_data !== original) fail("code word written data first reads back wrong");

    // read-only and unmapped addresses
    write_register(ID_ADDRESS, 32'h0, 4'b1111, OKAY);
    check_register(ID_ADDRESS, '1, ID_VALUE, "ID after a write");
    write_register(USER_COUNT_ADDRESS, 32'hFFFF, 4'b1111, OKAY);
    check_register(USER_COUNT_ADDRESS, 32'h0000_ffff, 32'h0, "USER_COUNT after a write");
    write_register(13'h018, 32'h1234_5678, 4'b1111, SLVERR);
    write_register(13'h0ffc, 32'h1234_5678, 4'b1111, SLVERR);
    read_register(13'h018, data, SLVERR);
    if (data !== 32'h0) fail($sformatf("unmapped read returned %08h", data));
    read_register(13'h800, data, SLVERR);
    if (data !== 32'h0) fail($sformatf("unmapped read returned %08h", data));
    read_register(13'h0ffc, data, SLVERR);
    if (data !== 32'h0) fail($sformatf("unmapped read returned %08h", data));

    // user 0 alone, with bank 0 traffic during its inverse frames
    write_register(CTRL_ADDRESS, 32'h0000_0001, 4'b0001);
    check_register(CTRL_ADDRESS, '1, 32'h1, "CTRL");
    stream_settings(100, 0, 0, 0, 0, 0);
    start_stream(0, snapshot_start(1));
    while (!frames_known(0)) clk_step();
    busy_from = tb_edge[0] + FB_AFTER_FA;
    while (cycle < busy_from + 600) clk_step();
    check_register(STATUS_ADDRESS, 32'h0000_0007, 32'h0000_0001, "STATUS while user 0 runs");

    word = 1 * 256 + 9;
    original = code_memory[word];
    aclk_step();
    issued = cycle;
    axil_write(code_address(word), ~original, 4'b1111, write_response, write_state);
    if (write_state != 2 || write_response !== OKAY) fail("write to the busy bank failed");
    else begin
      $display("write to the busy bank: issued at edge %0d, answered at edge %0d, inverse frames %0d to %0d",
                issued, response_taken_edge, busy_from, busy_from + 4096);
      if (response_taken_edge < busy_from + 4000)
        fail($sformatf("write to the bank the engine reads answered at edge %0d, inside the inverse frames", response_taken_edge));
    end
    check_register(code_address(word), '1, ~original, "code word written while the bank was busy");
    write_register(code_address(word), original);
    check_register(code_address(word), '1, original, "restored code word");
    wait_reports(1, 8000);

    // user 1, reading bank 0 and writing bank 1 while it runs
    start_stream(snapshot_start(1), snapshot_start(2));
    while (!frames_known(1)) clk_step();
    busy_from = tb_edge[1] + FB_AFTER_FA;
    while (cycle < busy_from + 300) clk_step();

    word = 0 * 256 + 17;
    axil_read(code_address(word), read_data, read_response, read_state);
    if (read_state != 2 || read_data !== code_memory[word]) fail("read of the busy bank failed");
    else begin
      $display("read of the busy bank answered at edge %0d, inverse frames %0d to %0d",
                data_taken_edge, busy_from, busy_from + 4096);
      if (data_taken_edge < busy_from + 4000)
        fail($sformatf("read of the bank the engine reads answered at edge %0d, inside the inverse frames", data_taken_edge));
    end

    while (cycle < tb_edge[1] + 3 * 256 - 50) clk_step();
    word = 2 * 256 + 200;
    original = code_memory[word];
    aclk_step();
    issued = cycle;
    axil_write(code_address(word), ~original, 4'b1111, write_response, write_state);
    if (write_state != 2 || write_response !== OKAY) fail("write to the idle bank failed");
    else if (response_taken_edge - issued > OTHER_BANK_CYCLES)
      fail($sformatf("write to the idle bank took %0d cycles", response_taken_edge - issued));
    check_register(code_address(word), '1, ~original, "code word in the idle bank");
    write_register(code_address(word), original);
    check_register(code_address(word), '1, original, "restored code word");
    wait_reports(2, 8000);

    // users 2 and 3
    start_stream(snapshot_start(2), stream_beats);
    wait_reports(report_count, report_count * 6000);
    clk_step(64);
    check_register(STATUS_ADDRESS, 32'h0000_ff09, {16'h0, 8'(depth), 8'h00}, "STATUS when idle");

    // reload between batches, with the engine idle and its datapath clock gated
    load_codes(0, 0);
    verify_codes(0, 0, 17);
    finish_traffic(report_count);
  endtask

  // rst_n alone mid-snapshot and mid-report, then a long one with code traffic.
  task automatic run_core_reset();
    int write_cycles;
    int read_cycles;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_state;
    int read_state;
    int word;

    load_case("reset");
    start_run();
    load_codes(0, 3);
    enable_engine();
    ready_percent = 100;
    stream_settings(100, 0, 0, 0, 0, 0);
    start_stream(0, stream_beats);

    // mid-snapshot, with a code write offered at the same time
    wait_snapshot_beat(1, 100, 20000);
    word = 3 * 256 + 40;
    aclk_step();
    fork
      pulse_core_reset(4);
      begin
        axil_write(code_address(word), code_memory[word], 4'b1111, write_response, write_state);
        if (write_state != 2 || write_response !== OKAY) fail("code write during a core reset failed");
      end
    join
    check_register(code_address(word), '1, code_memory[word], "code word written during a core reset");

    // mid-report, asserted from rank 1 so that it also lands inside a report of depth 8
    ready_percent = 60;
    wait_report_beat(0, 1, 20000);
    pulse_core_reset(4);
    if (!core_reset_in_report) fail("core reset did not land inside the report of user 0");
    ready_percent = 100;
    wait_reports(report_count, report_count * 6000 + 10000);
    finish_traffic(report_count);

    // rst_n at each cycle of a code write
    stream_on = 0;
    measure_transfers(2 * 256, write_cycles, read_cycles);
    sweep_code_write(2 * 256 + 1, write_cycles, 1, 0);

    // long reset: code accesses must complete while rst_n is low
    stream_on = 0;
    stream_pause = 1;
    rst_n = 0;
    aclk_step(4);
    word = 2 * 256 + 77;
    axil_write(code_address(word), ~code_memory[word], 4'b1111, write_response, write_state);
    axil_read(code_address(word), read_data, read_response, read_state);
    if (write_state != 2 || read_state != 2 || read_data !== ~code_memory[word])
      fail("code write and read during a long core reset did not complete");
    axil_write(code_address(word), code_memory[word], 4'b1111, write_response, write_state);
    if (write_state != 2) fail("code write during a long core reset did not complete");
    if (rst_n !== 1'b0 || !core_in_reset) fail("long core reset ended before its code accesses");
    clk_step(2);
    stream_restart = 1;
    rst_n = 1;
    stream_pause = 0;
    start_stream(0, snapshot_start(1));
    wait_reports(1, 8000);
    finish_traffic(1);

    // reset in a report of batch 1, after which batch 0 comes first again
    stream_on = 0;
    load_case("workload");
    load_codes(0, 3);
    pulse_core_reset(4);
    ready_percent = 70;
    start_stream(0, stream_beats);
    wait_report_beat(5, 1, 6 * 6000 + 10000);
    pulse_core_reset(4);
    if (!core_reset_in_report || batch_field(core_reset_user) != 1)
      fail($sformatf("core reset landed at user %0d, sending %0b, not inside a report of batch 1",
                     core_reset_user, core_reset_in_report));
    start_stream(0, stream_beats);
    wait_reports(report_count, report_count * 6000 + 10000);
    finish_traffic(report_count);
  endtask

  // s_axil_aresetn alone at each cycle of a code transfer, with the engine busy.
  task automatic run_reg_reset();
    logic [31:0] data;
    logic [1:0] response;
    int state;
    int word;
    int write_cycles;
    int read_cycles;
    string outcomes;

    load_case("reset");
    start_run();
    load_codes(0, 3);
    enable_engine();
    stream_settings(100, 0, 0, 0, 0, 0);
    start_stream(0, stream_beats);
    measure_transfers(3 * 256, write_cycles, read_cycles);

    // every reset below lands while the engine reads bank 0 for user 0
    while (!frames_known(0)) clk_step();
    while (cycle < tb_edge[0] + FB_AFTER_FA + 64) clk_step();
    sweep_code_write(3 * 256 + 1, write_cycles, 0, 1);

    // reads
    outcomes = "";
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      word = 3 * 256 + 100 + offset;
      aclk_step();
      fork
        axil_read(code_address(word), data, response, state);
        begin
          #(offset * period);
          pulse_resets(0, 1);
        end
      join
      recover_register_reset(offset);
      if (state == 2 && data !== code_memory[word])
        fail($sformatf("offset %0d: code read returned %08h, expected %08h", offset, data, code_memory[word]));
      check_register(code_address(word), '1, code_memory[word], "code word after a dropped read");
      outcomes = {outcomes, $sformatf(" %0d", state)};
    end
    $display("register resets by read offset:%s", outcomes);
    if (cycle > tb_edge[0] + FB_AFTER_FA + 4096) fail("reset loops ran past the inverse frames of user 0");

    // a write that waits for the busy bank, dropped at the arbiter
    word = 1 * 256 + 33;
    aclk_step();
    fork
      axil_write(code_address(word), code_memory[word], 4'b1111, response, state);
      begin
        #(40 * period);
        pulse_resets(0, 1);
      end
    join
    if (state == 2) fail("write to the busy bank answered within 40 cycles");
    recover_register_reset(0);
    check_register(code_address(word), '1, code_memory[word], "code word after a write dropped at the arbiter");

    wait_reports(report_count, report_count * 8000 + 10000);
    finish_traffic(report_count);
  endtask

  // First access right after a register reset, then ENABLE set again.
  task automatic recover_register_reset(input int offset);
    if (offset % 2 == 0) begin
      check_register(CTRL_ADDRESS, '1, 32'h0, "CTRL after a register reset");
      enable_engine();
    end else begin
      enable_engine();
      check_register(CTRL_ADDRESS, '1, 32'h1, "CTRL");
    end
  endtask

  // Both resets together from a random state, then each alone.
  task automatic run_both_reset();
    logic [31:0] data;
    int write_cycles;
    int read_cycles;
    load_case("reset");

    // random traffic with no reset yet
    stream_garbage = 1;
    ready_percent = 50;
    repeat (60) begin
      aclk_step();
      s_axil_awaddr = 13'($urandom());
      s_axil_awvalid = 1'($urandom_range(1));
      s_axil_wdata = $urandom();
      s_axil_wstrb = 4'($urandom());
      s_axil_wvalid = 1'($urandom_range(1));
      s_axil_bready = 1'($urandom_range(1));
      s_axil_araddr = 13'($urandom());
      s_axil_arvalid = 1'($urandom_range(1));
      s_axil_rready = 1'($urandom_range(1));
    end

    // both at their minimum lengths
    aclk_step();
    stream_garbage = 0;
    stream_pause = 1;
    drop_write_channels();
    drop_read_channels();
    pulse_resets(1, 1);
    ready_percent = 100;

    load_codes(0, 1);
    read_register(ID_ADDRESS, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h after both resets", data));
    read_depth();
    check_register(CTRL_ADDRESS, '1, 32'h0, "CTRL after both resets");
    check_counters(0);

    // both at each cycle of a code write
    measure_transfers(2 * 256, write_cycles, read_cycles);
    sweep_code_write(2 * 256 + 1, write_cycles, 1, 1);
    check_counters(0);
    enable_engine();
    stream_settings(100, 0, 0, 0, 0, 0);
    start_stream(0, snapshot_start(1));
    wait_reports(1, 8000);

    // core reset alone while user 1 streams in
    start_stream(snapshot_start(1), snapshot_start(2));
    wait_snapshot_beat(1, 50, 2000);
    pulse_core_reset(4);
    start_stream(0, snapshot_start(1));
    wait_reports(1, 8000);
    check_counters(1);

    // register reset alone while user 1 streams in
    start_stream(snapshot_start(1), snapshot_start(2));
    wait_snapshot_beat(1, 50, 2000);
    aclk_step();
    pulse_resets(0, 1);
    recover_register_reset(0);
    wait_reports(2, 8000);
    verify_codes(0, 1, 37);
    finish_traffic(2);
  endtask

  // One user with code traffic, for the register clock offset.
  task automatic run_offset();
    logic [31:0] data;
    int word;
    longint deadline;
    load_case("reset");
    start_run();
    load_codes(0, 0);
    verify_codes(0, 0, 5);
    enable_engine();
    stream_settings(100, 0, 0, 0, 0, 0);
    start_stream(0, snapshot_start(1));

    word = 0;
    deadline = cycle + 20000;
    while (reports_done < 1) begin
      if (cycle > deadline) begin
        fail("user 0 report missing");
        break;
      end
      write_register(code_address(512 + word), ~code_memory[512 + word]);
      check_register(code_address(512 + word), '1, ~code_memory[512 + word], "code word in bank 1");
      write_register(code_address(512 + word), code_memory[512 + word], 4'b0101);
      check_register(code_address(512 + word), '1,
                     (~code_memory[512 + word] & 32'hFF00_FF00) | (code_memory[512 + word] & 32'h00FF_00FF),
                     "code word after strobe 0101");
      read_register(code_address(256 + word), data);
      check_register(STATUS_ADDRESS, 32'h0000_ff00, {16'h0, 8'(depth), 8'h00}, "STATUS");
      word = (word + 1) % 256;
    end
    finish_traffic(1);
  endtask

  // Start-up

  task automatic configure();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("aclk_offset_ps=%d", aclk_offset_ps)) aclk_offset_ps = 500;
    void'($urandom(seed));

    // whole picoseconds keep the two clocks in step
    period = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0;
    high_time = real'(($rtoi(period_ns * 1000.0 + 0.5) + 1) / 2) / 1000.0;
    low_time = period - high_time;
    aclk_offset = real'(aclk_offset_ps) / 1000.0;
    watchdog_cycles = 200000;

    errors = 0;
    cycle = 0;
    aclk_cycle = 0;
    last_aclk_step = -1.0;
    depth = 16;
    stream_beats = 0;
    report_count = 0;
    snapshot_count = 0;

    core_armed = 0;
    core_in_reset = 0;
    core_low_run = 0;
    core_high_run = 0;
    core_quiet_from = FOREVER;
    core_quiet_to = FOREVER;
    core_quiet_reported = 0;
    core_reset_entry = UNKNOWN;
    core_reset_in_report = 0;
    core_reset_user = 0;
    register_armed = 0;
    register_in_reset = 0;
    register_low_run = 0;
    register_high_run = 0;
    register_quiet_from = FOREVER;
    register_quiet_to = FOREVER;
    register_quiet_reported = 0;
    start_epoch();
    stream_handshake = 0;

    enable_state = 0;
    enable_off_edge = 0;
    write_taken = 0;
    read_taken = 0;
    response_taken = 0;
    data_taken = 0;
    taken_bresp = '0;
    taken_rresp = '0;
    taken_rdata = '0;
    write_taken_edge = UNKNOWN;
    read_taken_edge = UNKNOWN;
    response_taken_edge = UNKNOWN;
    data_taken_edge = UNKNOWN;
    writes_open = 0;
    reads_open = 0;
    bvalid_held = 0;
    rvalid_held = 0;
    held_bresp = '0;
    held_rresp = '0;
    held_rdata = '0;
    axil_abort = 0;

    stream_on = 0;
    stream_pause = 0;
    stream_restart = 0;
    stream_garbage = 0;
    stream_next = 0;
    stream_end = 0;
    stream_settings(100, 0, 0, 0, 0, 0);
    stream_beat_in_snapshot = 0;
    stream_hold_until = 0;
    stream_next_start = 0;
    ready_percent = 100;
    ready_low_until = 0;

    // ports; both_reset starts with the resets released
    clk = 0;
    s_axil_aclk = 0;
    rst_n = (test_name == "both_reset");
    s_axil_aresetn = (test_name == "both_reset");
    s_axis_tdata = '0;
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    m_axis_tready = 1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    $display("run %s: period %0.3f ns, s_axil_aclk offset %0d ps, seed %0d", test_name, period, aclk_offset_ps, seed);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "starve": run_starve();
      "clip": run_clip();
      "length": run_length();
      "codes": run_codes();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "both_reset": run_both_reset();
      "offset": run_offset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  endtask

  initial begin
    configure();
    fork
      core_clock();
      register_clock();
      stream_driver();
      ready_driver();
      run_test();
    join_none
  end

endmodule
