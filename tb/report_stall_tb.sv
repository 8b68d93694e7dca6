`timescale 1ns / 1ps

// Testbench of STATUS.REPORT_STALL on the pagosa_acq top level
module report_stall_tb;

  localparam longint NONE = -1;
  localparam int USERS = 16;
  localparam int PEAK_DEPTH = 8;
  localparam longint WATCHDOG_EDGES = 120000;
  localparam int AXIL_TIMEOUT = 200;
  localparam realtime SKEW = 0.05;

  // Report timing terms
  localparam longint FA_AFTER_HALF_A = 8;
  localparam longint FA_AFTER_FB = 4352;
  localparam longint FA_AFTER_REPORT = 8;
  localparam longint FB_AFTER_FA = 256;
  localparam longint FB_AFTER_HALF_B = 8;
  localparam longint REPORT_AFTER_FB = 4640;
  localparam longint REPORT_AFTER_REPORT = 2;

  // Register map
  localparam logic [12:0] ID_ADDRESS = 13'h000;
  localparam logic [12:0] CTRL_ADDRESS = 13'h004;
  localparam logic [12:0] STATUS_ADDRESS = 13'h008;
  localparam logic [12:0] SHORT_COUNT_ADDRESS = 13'h00c;
  localparam logic [12:0] LONG_COUNT_ADDRESS = 13'h010;
  localparam logic [12:0] USER_COUNT_ADDRESS = 13'h014;
  localparam logic [12:0] UNMAPPED_ADDRESS = 13'h018;
  localparam logic [31:0] ID_VALUE = 32'h5041_4351;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_ff1f;
  localparam logic [31:0] STATUS_IDLE = {16'h0, 8'(PEAK_DEPTH), 8'h00};

  // Report ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_FOLLOW = 1;
  localparam int READY_IDLE_RANDOM = 2;
  localparam int READY_RANDOM = 3;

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
  int seed;
  real period_ns;
  int aclk_offset_ps;
  realtime period;
  realtime high_time;
  realtime low_time;
  realtime aclk_offset;
  int errors;

  // Time base: clk_edge numbers the clk edges, and s_axil_aclk rises with the odd ones
  longint clk_edge;

  // Core reset tracking
  bit core_armed;
  bit core_in_reset;
  int core_low_run;
  int core_high_run;
  longint core_entry;
  longint core_exit;

  // Register reset tracking
  bit register_armed;
  bit register_in_reset;
  int register_low_run;
  int register_high_run;
  longint register_entry;
  longint register_exit;

  // REPORT_STALL model
  longint first_stall;
  longint previous_first_stall;
  longint clear_edge;
  int stall_count;
  int reads_at_stall;
  int reads_after_stall[3];
  int status_reads;

  // Report monitor
  int report_user;
  int report_beat;
  longint present_edge[USERS];
  longint last_edge[USERS];

  // Snapshot monitor
  bit stream_handshake;
  int in_user;
  int in_beat;
  longint ea_edge[USERS];
  longint eb_edge[USERS];

  // AXI4-Lite monitor
  bit previous_rvalid;
  bit previous_rready;
  bit read_accepted;
  bit read_answered;
  bit write_accepted;
  bit write_answered;
  logic [12:0] read_address;
  logic [31:0] answer_data;
  logic [1:0] answer_response;
  logic [1:0] write_response;
  longint answer_edge;
  longint read_latency;
  logic [38:0] register_outputs;

  // Report ready driver
  int ready_mode;
  int ready_percent;
  int plan_user;
  int plan_beat;
  int plan_left;

  // Snapshot driver
  bit stream_busy;

  // Failure reporting

  function automatic void finish_run();
    $display("run %s: %0d edges, %0d stalls, %0d STATUS reads (%0d at the stall edge, %0d/%0d/%0d at +0/+1/+2)",
             test_name, clk_edge, stall_count, status_reads, reads_at_stall,
             reads_after_stall[0], reads_after_stall[1], reads_after_stall[2]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL edge %0d: %s", clk_edge, message);
    if (errors >= 20) finish_run();
  endfunction

  function automatic longint later(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  // REPORT_STALL model

  // Value of STATUS[4] in a read word whose s_axil_rvalid rose at the given
  // edge, or 2 where the bench accepts either value. A core reset clears the
  // bit in its first cycle, so the entry edge and the one after are left
  // open.
  //
  // With s_axil_aclk behind clk, a zero-delay simulation lets the read flops
  // take the value that the stall edge has just set, where silicon with its
  // hold margins takes the old one. A read answered at the stall edge is
  // therefore judged only when the two clocks rise together.
  function automatic int stall_bit_at(longint rise);
    if (rise >= clear_edge && rise <= clear_edge + 1) return 2;
    if (rise < clear_edge)
      return (previous_first_stall != NONE && previous_first_stall < rise) ? 1 : 0;
    if (rise == first_stall && aclk_offset > 0.0) return 2;
    return (first_stall != NONE && first_stall < rise) ? 1 : 0;
  endfunction

  function automatic void check_status_word(longint rise, logic [31:0] data);
    int expected;
    expected = stall_bit_at(rise);
    status_reads++;
    if (data[15:8] !== 8'(PEAK_DEPTH))
      fail($sformatf("STATUS read at edge %0d: PEAK_DEPTH reads %0d", rise, data[15:8]));
    if (expected != 2 && data[4] !== 1'(expected))
      fail($sformatf("STATUS read at edge %0d: REPORT_STALL reads %0b, expected %0d (first stall at edge %0d)",
                     rise, data[4], expected, (rise <= clear_edge) ? previous_first_stall : first_stall));
    if (expected != 2 && rise > clear_edge + 1 && first_stall != NONE) begin
      if (rise == first_stall) reads_at_stall++;
      if (rise > first_stall && rise <= first_stall + 2) reads_after_stall[rise - first_stall]++;
    end
  endfunction

  // Report timing, for user u of the current core epoch

  function automatic longint report_edge(int u);
    longint fa[USERS];
    longint fb[USERS];
    longint valid_edge;
    for (int i = 0; i <= u; i++) begin
      if (eb_edge[i] == NONE) return NONE;
      fa[i] = ea_edge[i] + FA_AFTER_HALF_A;
      if (i > 0) fa[i] = later(fa[i], fb[i - 1] + FA_AFTER_FB);
      if (i > 1) begin
        if (last_edge[i - 2] == NONE) return NONE;
        fa[i] = later(fa[i], last_edge[i - 2] + FA_AFTER_REPORT);
      end
      fb[i] = later(fa[i] + FB_AFTER_FA, eb_edge[i] + FB_AFTER_HALF_B);
    end
    valid_edge = fb[u] + REPORT_AFTER_FB;
    if (u > 0) begin
      if (last_edge[u - 1] == NONE) return NONE;
      valid_edge = later(valid_edge, last_edge[u - 1] + REPORT_AFTER_REPORT);
    end
    return valid_edge;
  endfunction

  // Core samplers, run just before each clk edge

  function automatic void start_epoch();
    report_user = 0;
    report_beat = 0;
    in_user = 0;
    in_beat = 0;
    for (int u = 0; u < USERS; u++) begin
      present_edge[u] = NONE;
      last_edge[u] = NONE;
      ea_edge[u] = NONE;
      eb_edge[u] = NONE;
    end
  endfunction

  function automatic void report_monitor(longint n);
    longint expected_edge;
    if (!m_axis_tvalid || report_user >= USERS) return;
    if (report_beat == 0 && present_edge[report_user] == NONE) begin
      present_edge[report_user] = n;
      expected_edge = report_edge(report_user);
      if (expected_edge != NONE && n != expected_edge + 1)
        fail($sformatf("user %0d: beat 0 presented at edge %0d, expected %0d", report_user, n, expected_edge + 1));
    end
    if (!m_axis_tready) return;
    if (m_axis_tlast !== (report_beat == PEAK_DEPTH - 1))
      fail($sformatf("user %0d beat %0d: m_axis_tlast %0b", report_user, report_beat, m_axis_tlast));
    if (m_axis_tlast) begin
      last_edge[report_user] = n;
      report_user++;
      report_beat = 0;
    end else begin
      report_beat++;
    end
  endfunction

  function automatic void stream_monitor(longint n);
    stream_handshake = s_axis_tvalid && s_axis_tready;
    if (!stream_handshake || in_user >= USERS) return;
    if (in_beat == 127) ea_edge[in_user] = n;
    if (in_beat == 255) begin
      eb_edge[in_user] = n;
      in_user++;
      in_beat = 0;
    end else begin
      in_beat++;
    end
  endfunction

  // A domain enters reset at the second edge that samples its port low and
  // leaves it at the second edge that samples it high.
  function automatic void track_core_reset(longint n);
    if (!rst_n) begin
      core_high_run = 0;
      core_low_run++;
      if (core_low_run == 2 && !core_in_reset) begin
        core_in_reset = 1;
        core_armed = 1;
        core_entry = n;
        core_exit = NONE;
        previous_first_stall = first_stall;
        first_stall = NONE;
        clear_edge = n;
        start_epoch();
      end
    end else begin
      core_low_run = 0;
      core_high_run++;
      if (core_high_run == 2 && core_in_reset) begin
        core_in_reset = 0;
        core_exit = n;
      end
    end
  endfunction

  function automatic void sample_core(longint n);
    if (n > WATCHDOG_EDGES) begin
      fail($sformatf("watchdog: run %s still going after %0d edges", test_name, WATCHDOG_EDGES));
      finish_run();
    end

    // stalls, counted before a reset that enters at the same edge
    if (core_armed && m_axis_tvalid && !m_axis_tready) begin
      stall_count++;
      if (first_stall == NONE) first_stall = n;
    end

    if (core_armed && core_in_reset && n > core_entry) begin
      if (m_axis_tvalid || s_axis_tready)
        fail($sformatf("core in reset since edge %0d: m_axis_tvalid %0b s_axis_tready %0b",
                       core_entry, m_axis_tvalid, s_axis_tready));
      stream_handshake = 0;
    end else if (core_armed) begin
      report_monitor(n);
      stream_monitor(n);
    end

    track_core_reset(n);
  endfunction

  // Register samplers, run just before each s_axil_aclk edge

  function automatic void axil_monitor(longint n);
    bit new_answer;
    new_answer = s_axil_rvalid && (!previous_rvalid || previous_rready);
    if (new_answer) begin
      answer_data = s_axil_rdata;
      answer_response = s_axil_rresp;
      answer_edge = n - 2;
      read_answered = 1;
      if (read_address == STATUS_ADDRESS) check_status_word(answer_edge, answer_data);
    end
    if (s_axil_arvalid && s_axil_arready) read_accepted = 1;
    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) write_accepted = 1;
    if (s_axil_bvalid && s_axil_bready) begin
      write_answered = 1;
      write_response = s_axil_bresp;
    end
    previous_rvalid = s_axil_rvalid;
    previous_rready = s_axil_rready;
  endfunction

  function automatic void hold_register_outputs();
    register_outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                        s_axil_rresp, s_axil_rdata};
  endfunction

  function automatic void track_register_reset(longint n);
    if (!s_axil_aresetn) begin
      register_high_run = 0;
      register_low_run++;
      if (register_low_run == 2 && !register_in_reset) begin
        register_in_reset = 1;
        register_armed = 1;
        register_entry = n;
        register_exit = NONE;
      end
    end else begin
      register_low_run = 0;
      register_high_run++;
      if (register_high_run == 2 && register_in_reset) begin
        register_in_reset = 0;
        register_exit = n;
      end
    end
  endfunction

  function automatic void sample_register(longint n);
    if (register_armed && register_in_reset && n > register_entry) begin
      if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
        fail($sformatf("register domain in reset since edge %0d, a ready or valid output is high", register_entry));
      previous_rvalid = 0;
    end else if (register_armed) begin
      axil_monitor(n);
    end
    track_register_reset(n);
  endfunction

  // The slave's outputs belong to s_axil_aclk, so none may move at a clk edge
  // between two of its edges.
  function automatic void check_register_outputs_held();
    logic [38:0] outputs;
    outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
               s_axil_rresp, s_axil_rdata};
    if (register_armed && clk_edge > 2 && outputs !== register_outputs)
      fail("an AXI4-Lite output changed between two s_axil_aclk edges");
  endfunction

  // Clocks

  // With a zero offset both clocks change in one time step, so the two
  // domains see the same edge as they will in silicon.
  task automatic clocks();
    forever begin
      #(low_time - SKEW);
      clk_edge++;
      sample_core(clk_edge);
      if (clk_edge % 2 == 1) begin
        check_register_outputs_held();
        sample_register(clk_edge);
      end else begin
        hold_register_outputs();
      end
      #(SKEW);
      clk = 1;
      if (aclk_offset == 0.0) begin
        s_axil_aclk = (clk_edge % 2 == 1);
        #(high_time);
      end else begin
        #(aclk_offset);
        s_axil_aclk = (clk_edge % 2 == 1);
        #(high_time - aclk_offset);
      end
      clk = 0;
    end
  endtask

  task automatic clk_wait(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic aclk_wait(input int count = 1);
    repeat (count) @(posedge s_axil_aclk);
    #1;
  endtask

  // Report ready driver

  // After each edge, tready is chosen for the next one. A planned stall holds
  // tready low for plan_left edges while the planned beat is presented.
  task automatic ready_driver();
    forever begin
      clk_wait();
      if (plan_left > 0 && m_axis_tvalid && report_user == plan_user && report_beat == plan_beat) begin
        m_axis_tready = 0;
        plan_left--;
      end else begin
        case (ready_mode)
          READY_FOLLOW: m_axis_tready = m_axis_tvalid;
          READY_IDLE_RANDOM: m_axis_tready = m_axis_tvalid || ($urandom_range(99) < ready_percent);
          READY_RANDOM: m_axis_tready = ($urandom_range(99) < ready_percent);
          default: m_axis_tready = 1;
        endcase
      end
    end
  endtask

  function automatic void plan_stall(int user, int beat, int length);
    plan_user = user;
    plan_beat = beat;
    plan_left = length;
  endfunction

  // Snapshot driver

  // Sends snapshots back to back. With a parity of 0 or 1, beat 127 of the
  // first one is held until its acceptance edge has that parity, which
  // places the report beats of user 0 on known edges.
  task automatic send_snapshots(input int count, input int parity);
    stream_busy = 1;
    for (int snapshot = 0; snapshot < count; snapshot++) begin
      for (int beat = 0; beat < 256; beat++) begin
        if (snapshot == 0 && beat == 127 && parity >= 0) begin
          while ((clk_edge + 1) % 2 != parity) begin
            s_axis_tvalid = 0;
            clk_wait();
          end
        end
        s_axis_tdata = $urandom();
        s_axis_tlast = (beat == 255);
        s_axis_tvalid = 1;
        do clk_wait(); while (!stream_handshake);
      end
    end
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    stream_busy = 0;
  endtask

  task automatic start_snapshots(input int count, input int parity = -1);
    fork
      send_snapshots(count, parity);
    join_none
    #0;
  endtask

  // AXI4-Lite host, one access at a time, started just after an s_axil_aclk edge

  task automatic axil_read(input logic [12:0] address, output logic [31:0] data, output longint rise,
                           input logic [1:0] response = 2'b00);
    int waited;
    read_address = address;
    read_accepted = 0;
    read_answered = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    waited = 0;
    do begin
      aclk_wait();
      if (read_accepted) s_axil_arvalid = 0;
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("read of %04h not answered", address));
        s_axil_arvalid = 0;
        data = '0;
        rise = NONE;
        return;
      end
    end while (!read_answered);
    s_axil_arvalid = 0;
    if (answer_response !== response) fail($sformatf("read of %04h answered %0d", address, answer_response));
    data = answer_data;
    rise = answer_edge;
  endtask

  task automatic axil_write(input logic [12:0] address, input logic [31:0] data);
    int waited;
    write_accepted = 0;
    write_answered = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    waited = 0;
    do begin
      aclk_wait();
      if (write_accepted) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("write to %04h not answered", address));
        break;
      end
    end while (!write_answered);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    if (write_answered && write_response !== 2'b00) fail($sformatf("write to %04h answered %0d", address, write_response));
  endtask

  task automatic read_status(output logic [31:0] data);
    longint rise;
    axil_read(STATUS_ADDRESS, data, rise);
  endtask

  // A read needs read_latency + 4 edges from its start to the response.
  task automatic poll_status(input longint until_edge, input int gap_max = 0);
    logic [31:0] data;
    int gap;
    while (clk_edge + read_latency + 8 <= until_edge) begin
      read_status(data);
      gap = (gap_max > 0) ? $urandom_range(gap_max) : 0;
      while (gap > 0 && clk_edge + read_latency + 10 <= until_edge) begin
        aclk_wait();
        gap--;
      end
    end
  endtask

  task automatic poll_reports(input int count, input int gap_max = 0);
    logic [31:0] data;
    longint deadline;
    deadline = clk_edge + 12000 * count;
    while (report_user < count) begin
      if (clk_edge > deadline) begin
        fail($sformatf("%0d of %0d reports after %0d edges", report_user, count, 12000 * count));
        return;
      end
      read_status(data);
      if (gap_max > 0) aclk_wait($urandom_range(gap_max));
    end
  endtask

  // Polls until the read whose s_axil_rvalid rises at edge rise_edge can start.
  task automatic read_status_at(input longint rise_edge, output logic [31:0] data);
    longint start_edge;
    longint rise;
    start_edge = rise_edge - read_latency - 2;
    if (rise_edge % 2 != 1) fail($sformatf("edge %0d carries no s_axil_aclk edge", rise_edge));
    poll_status(start_edge, 3);
    if (clk_edge > start_edge) begin
      fail($sformatf("too late for a read that answers at edge %0d", rise_edge));
      return;
    end
    while (clk_edge < start_edge) aclk_wait();
    axil_read(STATUS_ADDRESS, data, rise);
    if (rise != rise_edge) fail($sformatf("timed read answered at edge %0d, expected %0d", rise, rise_edge));
  endtask

  task automatic check_status(input logic [31:0] data, input logic [31:0] expected, input string name);
    if ((data & STATUS_FIELDS) !== (expected & STATUS_FIELDS))
      fail($sformatf("%s: STATUS reads %08h, expected %08h under mask %08h", name, data, expected, STATUS_FIELDS));
  endtask

  // Resets at their minimum lengths, with a STATUS read in the first cycle after

  task automatic reset_status_read(output logic [31:0] data);
    longint rise;
    axil_read(STATUS_ADDRESS, data, rise);
  endtask

  // The read is started during the reset, so that s_axil_rvalid rises at the
  // first s_axil_aclk edge after the exit edge.
  task automatic pulse_core_reset(output logic [31:0] data);
    longint exit_edge;
    longint rise;
    if (stream_busy) fail("core reset with a snapshot in flight");
    aclk_wait();
    exit_edge = clk_edge + 6;
    rst_n = 0;
    fork
      begin
        #(4 * period);
        rst_n = 1;
      end
      begin
        aclk_wait();
        if (clk_edge > exit_edge - read_latency) fail("read latency too long to answer just after a core reset");
        while (clk_edge < exit_edge - read_latency) aclk_wait();
        axil_read(STATUS_ADDRESS, data, rise);
      end
    join
    if (core_exit != exit_edge) fail($sformatf("core left reset at edge %0d, expected %0d", core_exit, exit_edge));
    if (rise != exit_edge + 2) fail($sformatf("read after rst_n answered at edge %0d, expected %0d", rise, exit_edge + 2));
  endtask

  task automatic pulse_register_reset(output logic [31:0] data);
    aclk_wait();
    s_axil_aresetn = 0;
    #(8 * period);
    s_axil_aresetn = 1;
    while (register_in_reset || register_exit == NONE) aclk_wait();
    reset_status_read(data);
  endtask

  task automatic pulse_both_resets(output logic [31:0] data);
    if (stream_busy) fail("core reset with a snapshot in flight");
    aclk_wait();
    rst_n = 0;
    s_axil_aresetn = 0;
    #(4 * period);
    rst_n = 1;
    #(4 * period);
    s_axil_aresetn = 1;
    while (register_in_reset || register_exit == NONE || core_exit == NONE) aclk_wait();
    reset_status_read(data);
  endtask

  task automatic core_reset_check();
    logic [31:0] data;
    pulse_core_reset(data);
    check_status(data, STATUS_IDLE, "first read after rst_n");
  endtask

  // STATUS, REPORT_STALL included, keeps its value through s_axil_aresetn.
  task automatic register_reset_check();
    logic [31:0] held;
    logic [31:0] data;
    read_status(held);
    pulse_register_reset(data);
    check_status(data, held, "first read after s_axil_aresetn");
    axil_write(CTRL_ADDRESS, 32'h1);
  endtask

  task automatic both_resets_check();
    logic [31:0] data;
    pulse_both_resets(data);
    check_status(data, STATUS_IDLE, "first read after both resets");
    axil_write(CTRL_ADDRESS, 32'h1);
  endtask

  // Every other register reads as before, bit 4 included, whatever REPORT_STALL
  // holds. The runs send only full snapshots, so both length counters stay 0.
  task automatic other_registers_check(input string when);
    logic [31:0] data;
    longint rise;
    axil_read(ID_ADDRESS, data, rise);
    if (data !== ID_VALUE) fail($sformatf("%s: ID reads %08h", when, data));
    axil_read(CTRL_ADDRESS, data, rise);
    if (data !== 32'h1) fail($sformatf("%s: CTRL reads %08h", when, data));
    axil_read(SHORT_COUNT_ADDRESS, data, rise);
    if (data !== 32'h0) fail($sformatf("%s: SHORT_COUNT reads %08h", when, data));
    axil_read(LONG_COUNT_ADDRESS, data, rise);
    if (data !== 32'h0) fail($sformatf("%s: LONG_COUNT reads %08h", when, data));
    axil_read(USER_COUNT_ADDRESS, data, rise);
    if (data !== 32'(report_user)) fail($sformatf("%s: USER_COUNT reads %08h, expected %0d", when, data, report_user));
    axil_read(UNMAPPED_ADDRESS, data, rise, 2'b10);
    if (data !== 32'h0) fail($sformatf("%s: unmapped address reads %08h", when, data));
  endtask

  // Run start and shared steps

  task automatic start_run();
    logic [31:0] data;
    longint start_edge;
    longint rise;
    aclk_wait(6);
    rst_n = 1;
    s_axil_aresetn = 1;
    while (register_in_reset || core_in_reset) aclk_wait();
    reset_status_read(data);
    check_status(data, STATUS_IDLE, "first read after power-up reset");

    aclk_wait(2);
    start_edge = clk_edge;
    axil_read(ID_ADDRESS, data, rise);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h", data));
    read_latency = rise - start_edge - 2;
    $display("STATUS read latency: s_axil_rvalid rises %0d edges after arvalid is first sampled", read_latency);
    if (read_latency < 0 || read_latency % 2 != 0) fail("read latency is not a whole number of s_axil_aclk cycles");
    axil_write(CTRL_ADDRESS, 32'h1);
  endtask

  // Parity of edge EA(0) that puts beat b of user 0 at edge E, with E + offset
  // on an s_axil_aclk edge. Beat b is presented at edge V(0) + 1 + b when
  // nothing stalls before it.
  function automatic int half_a_parity(int beat, int offset);
    longint delay;
    delay = FA_AFTER_HALF_A + FB_AFTER_FA + REPORT_AFTER_FB + 1 + beat;
    return int'(((1 - offset - delay) % 2 + 2) % 2);
  endfunction

  // One-cycle stall of user 0 at the given beat, with a STATUS read answered
  // offset edges after the stall edge. A second snapshot follows back to back,
  // so the bit must hold through a later report taken at once.
  task automatic timed_stall(input int beat, input int offset);
    logic [31:0] data;
    longint valid_edge;
    longint stall_edge;
    ready_mode = READY_FOLLOW;
    plan_stall(0, beat, 1);
    start_snapshots(2, half_a_parity(beat, offset));
    while (eb_edge[0] == NONE) read_status(data);
    valid_edge = report_edge(0);
    stall_edge = valid_edge + 1 + beat;
    $display("user 0: beat 0 due at edge %0d, stall at edge %0d, read answered at edge %0d",
             valid_edge + 1, stall_edge, stall_edge + offset);
    read_status_at(stall_edge + offset, data);
    poll_reports(2, 2);
    poll_status(clk_edge + 64);
    if (first_stall != stall_edge) fail($sformatf("first stall at edge %0d, planned for %0d", first_stall, stall_edge));
    if (stall_count != 1) fail($sformatf("%0d stall edges, planned 1", stall_count));
    if (offset == 0 && aclk_offset == 0.0 && reads_at_stall != 1) fail("no STATUS read answered at the stall edge");
    if (offset > 0 && reads_after_stall[offset] != 1)
      fail($sformatf("no STATUS read answered %0d edges after the stall edge", offset));
    other_registers_check("after the stall");
  endtask

  // One user with tready taken from tvalid, which stalls nothing.
  task automatic clean_report();
    int stalls;
    stalls = stall_count;
    ready_mode = READY_FOLLOW;
    start_snapshots(1);
    poll_reports(1, 3);
    poll_status(clk_edge + 32);
    if (stall_count != stalls) fail("the bench stalled a report it should have taken at once");
  endtask

  // One user with a stall of the given length at the given beat.
  task automatic stalled_report(input int beat, input int length);
    ready_mode = READY_FOLLOW;
    plan_stall(report_user, beat, length);
    start_snapshots(1);
    poll_reports(report_user + 1, 2);
    poll_status(clk_edge + 32);
  endtask

  // Register reset, core reset, a stall, both resets, a clean user.
  task automatic reset_sequence(input int beat);
    register_reset_check();
    core_reset_check();
    stalled_report(beat, 3);
    both_resets_check();
    clean_report();
  endtask

  // Runs

  // Ready held low while no beat is offered and high through every report.
  task automatic run_quiet();
    logic [31:0] data;
    ready_mode = READY_FOLLOW;
    start_snapshots(2);
    poll_reports(2, 3);
    ready_mode = READY_IDLE_RANDOM;
    ready_percent = 30;
    start_snapshots(1);
    poll_reports(3, 1);
    ready_mode = READY_HIGH;
    start_snapshots(1);
    poll_reports(4, 0);
    poll_status(clk_edge + 32);
    if (stall_count != 0) fail($sformatf("the bench made %0d stall edges in a run without stalls", stall_count));
    read_status(data);
    check_status(data, STATUS_IDLE, "STATUS after four clean reports");
    other_registers_check("after four clean reports");
    register_reset_check();
    both_resets_check();
  endtask

  task automatic run_first();
    timed_stall(0, 0);
    reset_sequence(PEAK_DEPTH - 1);
  endtask

  task automatic run_middle();
    timed_stall(PEAK_DEPTH / 2, 1);
    reset_sequence(0);
  endtask

  task automatic run_last();
    timed_stall(PEAK_DEPTH - 1, 2);
    reset_sequence(PEAK_DEPTH / 2);
  endtask

  // Random ready, stalls and resets; every STATUS read is held to the model.
  task automatic run_random();
    logic [31:0] data;
    int users;
    int choice;
    for (int round = 0; round < 4; round++) begin
      users = 1 + $urandom_range(1);
      ready_mode = $urandom_range(READY_RANDOM);
      ready_percent = 20 + $urandom_range(70);
      if ($urandom_range(1)) plan_stall(report_user + $urandom_range(users - 1), $urandom_range(PEAK_DEPTH - 1),
                                        1 + $urandom_range(4));
      start_snapshots(users);
      choice = $urandom_range(3);
      $display("round %0d: %0d users, ready mode %0d at %0d%%, planned stall %0d edges, reset choice %0d",
               round, users, ready_mode, ready_percent, plan_left, choice);
      if (choice == 0) begin
        // core reset in the middle of a report, which drops it
        ready_mode = READY_RANDOM;
        ready_percent = 20;
        users = report_user;
        while (stream_busy || (report_user == users && report_beat < 2)) read_status(data);
        core_reset_check();
        ready_mode = READY_HIGH;
        plan_left = 0;
        continue;
      end
      poll_reports(report_user + users, 3);
      poll_status(clk_edge + $urandom_range(40));
      if (choice == 1) core_reset_check();
      if (choice == 2) register_reset_check();
      if (choice == 3) both_resets_check();
    end
    ready_mode = READY_HIGH;
    plan_left = 0;
    $display("random rounds: %0d stall edges", stall_count);
  endtask

  // Start-up

  task automatic configure();
    if (!$value$plusargs("test=%s", test_name)) test_name = "first";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("aclk_offset_ps=%d", aclk_offset_ps)) aclk_offset_ps = 0;
    void'($urandom(seed));

    // whole picoseconds keep the two clocks in step
    period = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0;
    high_time = real'(($rtoi(period_ns * 1000.0 + 0.5) + 1) / 2) / 1000.0;
    low_time = period - high_time;
    aclk_offset = real'(aclk_offset_ps) / 1000.0;
    if (aclk_offset > 1.0 || aclk_offset >= high_time) fail("s_axil_aclk offset out of range");
    errors = 0;
    clk_edge = 0;

    core_armed = 0;
    core_in_reset = 0;
    core_low_run = 0;
    core_high_run = 0;
    core_entry = NONE;
    core_exit = NONE;
    register_armed = 0;
    register_in_reset = 0;
    register_low_run = 0;
    register_high_run = 0;
    register_entry = NONE;
    register_exit = NONE;

    first_stall = NONE;
    previous_first_stall = NONE;
    clear_edge = 0;
    stall_count = 0;
    reads_at_stall = 0;
    reads_after_stall = '{0, 0, 0};
    status_reads = 0;
    start_epoch();
    stream_handshake = 0;

    previous_rvalid = 0;
    previous_rready = 0;
    read_accepted = 0;
    read_answered = 0;
    write_accepted = 0;
    write_answered = 0;
    read_address = '0;
    answer_data = '0;
    answer_response = '0;
    write_response = '0;
    answer_edge = NONE;
    read_latency = 0;
    register_outputs = '0;

    ready_mode = READY_HIGH;
    ready_percent = 100;
    plan_user = 0;
    plan_beat = 0;
    plan_left = 0;
    stream_busy = 0;

    // ports, with both resets asserted from the start
    clk = 0;
    s_axil_aclk = 0;
    rst_n = 0;
    s_axil_aresetn = 0;
    s_axis_tdata = '0;
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    m_axis_tready = 0;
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
    start_run();
    case (test_name)
      "quiet": run_quiet();
      "first": run_first();
      "middle": run_middle();
      "last": run_last();
      "random": run_random();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  endtask

  initial begin
    configure();
    fork
      clocks();
      ready_driver();
      run_test();
    join_none
  end

endmodule
