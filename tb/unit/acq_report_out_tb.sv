// Unit testbench of acq_report_out: report beats, batch wrap and core reset
`timescale 1ns / 1ps
module acq_report_out_tb;

  localparam int DEPTH = acq_pkg::PEAK_DEPTH;
  localparam int MAX_REPORTS = 4096;
  localparam int ERROR_LIMIT = 20;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam longint STALL_CYCLES = 2000;

  // How each epoch ends: after REPORTS full reports, a core reset at the
  // given point of the next one, or no reset in the last epoch.
  localparam int EPOCHS = 4;
  localparam int RESET_IN_REPORT = 0;
  localparam int RESET_AT_COPY = 1;
  localparam int RESET_NONE = 2;
  localparam int EPOCH_REPORTS [EPOCHS] = '{300, 255, 21, 264};
  localparam int EPOCH_END [EPOCHS] = '{RESET_IN_REPORT, RESET_IN_REPORT, RESET_AT_COPY, RESET_NONE};
  localparam int EPOCH_RANK [EPOCHS] = '{3, 5, 0, 0};

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   list_finished = 1'b0;
  logic [DEPTH*37-1:0]    list_entries = '0;
  logic [1:0]             list_user = '0;
  logic                   list_error = 1'b0;
  logic                   list_copy;
  logic [63:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   m_axis_tready = 1'b0;
  logic                   report_sent;
  logic                   report_pending;
  logic                   report_stall;
  logic [15:0]            user_count;

  always #4.1665 clk = ~clk;

  acq_report_out dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  longint cycle = 0;
  int     errors = 0;
  int     seed = 1;

  always @(posedge clk) cycle++;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // Expected fields of user u since the core reset
  function automatic logic [1:0] user_field(int u);
    return 2'(u % 4);
  endfunction

  function automatic logic [5:0] batch_field(int u);
    return 6'((u / 4) % 64);
  endfunction

  function automatic logic [63:0] expected_beat(logic [36:0] entry, int u, logic error, int rank);
    logic [63:0] beat;
    beat        = '0;
    beat[23:0]  = entry[36:13];
    beat[31:24] = entry[12:5];
    beat[35:32] = entry[4:1];
    beat[36]    = entry[0];
    beat[37]    = error;
    beat[41:40] = user_field(u);
    beat[47:42] = batch_field(u);
    beat[52:48] = 5'(rank);
    return beat;
  endfunction

  // Lists taken by the report stage, oldest first
  logic [DEPTH*37-1:0] copied_entries [MAX_REPORTS];
  logic                copied_error [MAX_REPORTS];
  int                  copied = 0;

  // Epoch state
  int     epoch = 0;
  int     listed = 0;
  bit     list_waiting = 1'b0;
  longint list_due = 0;
  int     out_user = 0;
  int     out_rank = 0;
  int     reports_done = 0;
  int     expected_count = 0;
  longint count_due [$];
  bit     held = 1'b0;
  logic [63:0] held_beat;
  longint last_progress = 0;
  longint ready_low_until = 0;
  int     previous_batch = -1;
  int     wraps = 0;
  int     beats_checked = 0;
  int     reset_batches [EPOCHS];

  function automatic void start_epoch();
    listed = 0;
    list_waiting = 1'b0;
    list_finished = 1'b0;
    list_due = cycle + 1;
    copied = 0;
    out_user = 0;
    out_rank = 0;
    reports_done = 0;
    expected_count = 0;
    count_due.delete();
    held = 1'b0;
    previous_batch = -1;
    last_progress = cycle;
  endfunction

  // Checks of one beat on offer, made before the edge that may accept it
  function automatic void check_beat();
    logic [63:0] expected;
    logic [63:0] beat;
    beat = m_axis_tdata;
    if (held && beat !== held_beat)
      fail($sformatf("user %0d rank %0d: beat changed from %016h to %016h before it was accepted",
                     out_user, out_rank, held_beat, beat));
    if (out_user >= copied) begin
      fail($sformatf("m_axis_tvalid with no list copied for user %0d", out_user));
      return;
    end
    expected = expected_beat(copied_entries[out_user][out_rank*37 +: 37], out_user, copied_error[out_user], out_rank);
    if (beat[47:42] !== expected[47:42])
      fail($sformatf("user %0d rank %0d: batch bits 47:42 read %0d, expected %0d", out_user, out_rank,
                     beat[47:42], expected[47:42]));
    if (beat[41:40] !== expected[41:40])
      fail($sformatf("user %0d rank %0d: user bits 41:40 read %0d, expected %0d", out_user, out_rank,
                     beat[41:40], expected[41:40]));
    if (beat[39:38] !== 2'b00 || beat[63:53] !== 11'd0)
      fail($sformatf("user %0d rank %0d: reserved bits 39:38 read %0b, 63:53 read %03h", out_user, out_rank,
                     beat[39:38], beat[63:53]));
    if ({beat[52:48], beat[37:0]} !== {expected[52:48], expected[37:0]})
      fail($sformatf("user %0d rank %0d: got %016h, expected %016h", out_user, out_rank, beat, expected));
    if (m_axis_tlast !== (out_rank == DEPTH - 1))
      fail($sformatf("user %0d rank %0d: m_axis_tlast is %0b", out_user, out_rank, m_axis_tlast));
    beats_checked++;
  endfunction

  task automatic core_reset(input string where);
    reset_batches[epoch] = int'(batch_field(out_user));
    $display("core reset %s: user %0d (batch %0d) at rank %0d, %0d reports sent, user_count %0d",
             where, out_user, batch_field(out_user), out_rank, reports_done, user_count);
    rst_n = 1'b0;
    list_finished = 1'b0;
    m_axis_tready = 1'b0;
    repeat (4) begin
      @(negedge clk);
      if (m_axis_tvalid !== 1'b0 || list_copy !== 1'b0 || user_count !== 16'd0)
        fail($sformatf("in reset: m_axis_tvalid %0b list_copy %0b user_count %0d", m_axis_tvalid, list_copy,
                       user_count));
    end
    rst_n = 1'b1;
    epoch++;
    start_epoch();
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    start_epoch();

    forever begin
      @(negedge clk);

      if (cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: %0d cycles, epoch %0d, %0d reports", cycle, epoch, reports_done));
        $finish;
      end
      if (cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("no copy and no beat accepted for %0d cycles, epoch %0d, user %0d", STALL_CYCLES, epoch,
                       out_user));
        $finish;
      end

      // user_count one edge after the edge that took a last beat
      while (count_due.size() > 0 && count_due[0] <= cycle) begin
        void'(count_due.pop_front());
        expected_count++;
      end
      if (user_count !== 16'(expected_count))
        fail($sformatf("user_count reads %0d, expected %0d", user_count, expected_count));

      // end of the epoch
      if (reports_done >= EPOCH_REPORTS[epoch]) begin
        if (EPOCH_END[epoch] == RESET_NONE) begin
          if (!m_axis_tvalid && !list_waiting && count_due.size() == 0) break;
        end else if (EPOCH_END[epoch] == RESET_IN_REPORT) begin
          if (m_axis_tvalid && out_rank == EPOCH_RANK[epoch]) begin
            core_reset("inside a report");
            continue;
          end
        end else if (list_copy) begin
          core_reset("at the copy edge");
          continue;
        end
      end

      // sorter side: the copy takes the list at the next edge
      list_finished = 1'b0;
      if (list_copy) begin
        if (!list_waiting) fail("list_copy with no finished list");
        else begin
          copied_entries[copied] = list_entries;
          copied_error[copied]   = list_error;
          copied++;
          list_waiting = 1'b0;
          list_due = cycle + 1 + (($urandom_range(3) == 0) ? longint'($urandom_range(20)) : 0);
          last_progress = cycle;
        end
      end else if (!list_waiting && cycle >= list_due && listed < MAX_REPORTS
                   && (EPOCH_END[epoch] != RESET_NONE || listed < EPOCH_REPORTS[epoch])) begin
        for (int i = 0; i < DEPTH; i++) list_entries[i*37 +: 37] = {$urandom, 5'($urandom)};
        list_user     = user_field(listed);
        list_error    = ($urandom_range(7) == 0);
        list_finished = 1'b1;
        list_waiting  = 1'b1;
        listed++;
      end

      // report side: random ready, held low now and then
      if (cycle >= ready_low_until && $urandom_range(199) == 0) ready_low_until = cycle + 20 + longint'($urandom_range(60));
      m_axis_tready = (cycle >= ready_low_until) && ($urandom_range(99) < 70);
      if (!m_axis_tvalid) begin
        if (held) fail($sformatf("user %0d rank %0d: m_axis_tvalid fell before the beat was accepted", out_user, out_rank));
        held = 1'b0;
        continue;
      end
      check_beat();
      if (out_rank == 0 && batch_field(out_user) == 0 && previous_batch == 63) wraps++;
      if (out_rank == 0) previous_batch = int'(batch_field(out_user));
      held      = !m_axis_tready;
      held_beat = m_axis_tdata;
      if (!m_axis_tready) continue;

      last_progress = cycle;
      if (out_rank == DEPTH - 1) begin
        count_due.push_back(cycle + 2);
        reports_done++;
        out_user++;
        out_rank = 0;
      end else begin
        out_rank++;
      end
    end

    $display("epochs %0d, reports in the last %0d, beats checked %0d, batch wraps from 63 to 0: %0d",
             epoch + 1, reports_done, beats_checked, wraps);
    $display("batch at each core reset: %0d %0d %0d", reset_batches[0], reset_batches[1], reset_batches[2]);
    if (wraps < 2) fail($sformatf("the batch wrapped %0d times, expected at least 2", wraps));
    if (reset_batches[1] != 63) fail("the second core reset did not land in batch 63");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
