Release 1.2: the batch number in report bits 47:42. eco/eco.mk applies this to a copy of rtl, tb, model and tests.
diff -ruN a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -251,6 +251,7 @@
     def __init__(self, index):
         self.index = index
         self.user = index % 4
+        self.batch = (index // 4) % 64
         self.re = np.zeros(2 * BEATS, dtype=np.int64)
         self.im = np.zeros(2 * BEATS, dtype=np.int64)
         self.short = False
@@ -356,10 +357,14 @@
 
 # Report beats
 
-def report_beat(entry, error, user, rank):
+# Bits 39:38 and 63:53 are zero.
+RESERVED_MASK = (0x7FF << 53) | (0x3 << 38)
+
+
+def report_beat(entry, error, user, batch, rank):
     value, lag, d, hypothesis = entry
     return (value & 0xFFFFFF) | (lag << 24) | ((d & 0xF) << 32) | (hypothesis << 36) \
-        | (int(error) << 37) | (user << 40) | (rank << 48)
+        | (int(error) << 37) | (user << 40) | (batch << 42) | (rank << 48)
 
 
 def decode_report_beat(beat):
@@ -370,6 +375,7 @@
         "hypothesis": (beat >> 36) & 1,
         "error": (beat >> 37) & 1,
         "user": (beat >> 40) & 3,
+        "batch": (beat >> 42) & 0x3F,
         "rank": (beat >> 48) & 0x1F,
     }
 
@@ -378,7 +384,7 @@
     def __init__(self, snapshot, entries):
         self.snapshot = snapshot
         self.entries = entries
-        self.beats = [report_beat(entry, snapshot.error, snapshot.user, rank)
+        self.beats = [report_beat(entry, snapshot.error, snapshot.user, snapshot.batch, rank)
                       for rank, entry in enumerate(entries)]
 
 
@@ -476,11 +482,23 @@
     check(results, "peak list against a stable sort", entries == reference,
           f"top {entries[0]}, last {entries[-1]}")
 
-    beat = report_beat((0xABCDEF, 200, -4, 1), True, 3, 31)
+    beat = report_beat((0xABCDEF, 200, -4, 1), True, 3, 45, 31)
     fields = decode_report_beat(beat)
     passed = fields == {"magnitude": 0xABCDEF, "lag": 200, "bin": -4, "hypothesis": 1,
-                        "error": 1, "user": 3, "rank": 31}
-    check(results, "report beat fields", passed, f"{beat:016x}")
+                        "error": 1, "user": 3, "batch": 45, "rank": 31}
+    widest = report_beat((0xFFFFFF, 255, -1, 1), True, 3, 63, 31)
+    passed = passed and widest & RESERVED_MASK == 0 and widest | RESERVED_MASK == (1 << 64) - 1
+    check(results, "report beat fields", passed, f"{beat:016x}, all fields set {widest:016x}")
+
+    # The batch number wraps from 63 to 0 at user 256.
+    snapshots = parse_stream([(index % BEATS == BEATS - 1, 0) for index in range(BEATS * 260)])
+    picked = (0, 3, 4, 7, 8, 255, 256, 259)
+    got = [(snapshots[index].user, snapshots[index].batch) for index in picked]
+    beats = [Report(snapshots[index], [(0, 0, 0, 0)]).beats[0] for index in picked]
+    decoded = [(fields["user"], fields["batch"]) for fields in map(decode_report_beat, beats)]
+    expected = [(0, 0), (3, 0), (0, 1), (3, 1), (0, 2), (3, 63), (0, 0), (3, 0)]
+    check(results, "batch numbering", len(snapshots) == 260 and got == expected and decoded == expected,
+          f"users {picked} give (user, batch) {decoded}")
 
     full = np.full(N, WORD_MIN)
     re, im = fft(full, full, Exact(sine_sign))
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -224,7 +224,7 @@
 
 def summarise(name, reports, plants):
     print(f"{name}: {len(reports)} reports")
-    print("  snap user err | planted lag bin hyp |  found lag bin hyp magnitude | next")
+    print("  snap batch user err | planted lag bin hyp |  found lag bin hyp magnitude | next")
     misses = []
     for report, plant in zip(reports, plants):
         snapshot = report.snapshot
@@ -240,7 +240,7 @@
             match = "" if found else "  MISSED"
             if not found:
                 misses.append((snapshot.index, plant))
-        print(f"  {snapshot.index:4d} {snapshot.user:4d} {int(snapshot.error):3d} | {planted} | "
+        print(f"  {snapshot.index:4d} {snapshot.batch:5d} {snapshot.user:4d} {int(snapshot.error):3d} | {planted} | "
               f"{best[1]:6d} {best[2]:+3d} {best[3]:3d} {best[0]:9d} | {following[0]:d}{match}")
     return misses
 
diff -ruN a/rtl/acq_report_out.sv b/rtl/acq_report_out.sv
--- a/rtl/acq_report_out.sv
+++ b/rtl/acq_report_out.sv
@@ -4,6 +4,9 @@
 // entries leave as one beat each, strongest first. The next beat is loaded
 // at the acceptance edge of the current one. The copy is decided a cycle
 // ahead into a flop, because it clears or loads every list and buffer bit.
+// The batch field is bits 7:2 of the user count, which equals the number of
+// the user being reported, since a report is copied only after the previous
+// one has been counted.
 module acq_report_out #(
   parameter int PEAK_DEPTH = acq_pkg::PEAK_DEPTH
 ) (
@@ -49,11 +52,13 @@
   logic [36:0]              next_entry;
   logic [63:0]              next_beat;
   logic [63:0]              first_beat;
+  logic [5:0]               batch;
 
   // Beat layout
   function automatic logic [63:0] beat(
     input logic [36:0]         entry,
     input logic [1:0]          beat_user,
+    input logic [5:0]          beat_batch,
     input logic                beat_error,
     input logic [RankBits-1:0] beat_rank
   );
@@ -64,6 +69,7 @@
     beat[36]    = entry[0];
     beat[37]    = beat_error;
     beat[41:40] = beat_user;
+    beat[47:42] = beat_batch;
     beat[52:48] = 5'(beat_rank);
   endfunction
 
@@ -81,8 +87,9 @@
     end
   end
 
-  assign next_beat  = beat(next_entry, user_q, error_q, next_rank_q);
-  assign first_beat = beat(list_entries[36:0], list_user, list_error, '0);
+  assign batch      = user_count_q[7:2];
+  assign next_beat  = beat(next_entry, user_q, batch, error_q, next_rank_q);
+  assign first_beat = beat(list_entries[36:0], list_user, batch, list_error, '0);
 
   acq_clock_gate u_cg_report (
     .clk       (clk),
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,7 +12,9 @@
 
 A monitor on each clock follows the transfers at the acceptance edges. The snapshot monitor records EA(u) and EB(u) for every user, including the zero fill after an early ``s_axis_tlast`` and the discarded beats after a missing one. From these and the report handshakes the timing model computes TA(u), TB(u) and V(u) as the interface specification gives them. The report monitor then requires beat 0 of user u at edge V(u) + 1 exactly, every later beat at the edge after its predecessor was accepted, and each beat bit-exact against ``expect.hex``, with ``m_axis_tlast`` on rank PEAK_DEPTH − 1. PEAK_DEPTH is read from STATUS at the start, so the bench follows the depth the block was built with. Any beat beyond the expected reports is an error.
 
-Resets are followed by their port samples. A domain is taken to enter reset at the second edge that samples its port low and to leave it at the second edge that samples it high. From the edge after entry to the exit edge, ``s_axis_tready`` and ``m_axis_tvalid`` (core) or every AXI4-Lite ready and valid (register domain) must be low. A core reset starts a new epoch: users count from 0 again, anything in flight is dropped, and the stream restarts at beat 0. The AXI4-Lite monitor also checks that ``s_axil_awready`` and ``s_axil_wready`` rise together and only with both valids, that a response holds until it is accepted, that one access is open at a time, and that no response arrives for an access that a register reset dropped. A snapshot that starts more than 8 cycles after CTRL.ENABLE was cleared (by a write or by the register reset) is an error.
+The user and batch fields are numbered by the bench itself. User u of an epoch must carry u mod 4 in bits 41:40 and (u div 4) mod 64 in bits 47:42, with bits 39:38 and 63:53 zero. When a case is loaded, every beat of ``expect.hex`` is checked for these fields and for its rank, so the bit-exact compare holds each beat to the bench's own count, and a case set from a model without the batch field fails at once. A failing beat is printed with its fields decoded and the names of the fields that differ.
+
+Resets are followed by their port samples. A domain is taken to enter reset at the second edge that samples its port low and to leave it at the second edge that samples it high. From the edge after entry to the exit edge, ``s_axis_tready`` and ``m_axis_tvalid`` (core) or every AXI4-Lite ready and valid (register domain) must be low. A core reset starts a new epoch: users count from 0 again, so the batch number restarts at 0, anything in flight is dropped, and the stream restarts at beat 0. The AXI4-Lite monitor also checks that ``s_axil_awready`` and ``s_axil_wready`` rise together and only with both valids, that a response holds until it is accepted, that one access is open at a time, and that no response arrives for an access that a register reset dropped. A snapshot that starts more than 8 cycles after CTRL.ENABLE was cleared (by a write or by the register reset) is an error.
 
 Every run has a watchdog of 200,000 cycles, and a run stops after 20 errors. Failures print ``BENCH FAIL cycle N:`` with the edge and what differed, decoded into the report fields where it helps.
 
@@ -45,7 +47,7 @@
      - Registers after reset, codes loaded before any snapshot and read back, strobes 0011, 0000, 0100 and 1000 on a code word and 0000 on CTRL, a write and a read of one address offered together (write first, read returns the new value), address before data and data before address, late ``bready`` and ``rready``, writes to read-only registers, SLVERR and zero data for unmapped addresses. Then a write and a read to the bank the engine is reading (they wait until the inverse frames end), a write to the other bank (answered within 40 cycles), STATUS while busy and idle, and a reload of codes with the engine idle.
      - review 4, code window rules, AXI4-Lite rules
    * - ``+test=core_reset +seed=6``
-     - ``rst_n`` at 4 cycles during a snapshot with a code write offered at the same time, and again during a report. The stream restarts at beat 0 in the first cycle with ready high, and every report is checked from each reset on. Then ``rst_n`` at each cycle of a code write (the write must complete), and a long core reset during which a code write and read must complete.
+     - ``rst_n`` at 4 cycles during a snapshot with a code write offered at the same time, and again inside the report of user 0. The stream restarts at beat 0 in the first cycle with ready high, and every report is checked from each reset on. Then ``rst_n`` at each cycle of a code write (the write must complete), and a long core reset during which a code write and read must complete. Last, ``workload`` runs until a core reset lands inside the report of user 5 (batch 1), and all eight users are checked again from batch 0.
      - review 1, core reset rules
    * - ``+test=reg_reset``
      - ``s_axil_aresetn`` at 4 ``s_axil_aclk`` cycles, asserted at each ``clk`` cycle of a code write and of a code read while the engine reads the other bank. The code word must hold either value, no response may follow the dropped access, CTRL must read 0, and the next access is offered before ready rises. Also a write waiting for the busy bank, dropped at the arbiter. The engine's reports must not change.
@@ -63,6 +65,8 @@
      - The ``codes`` run from a random initial state with both resets low from time zero, so that no reset ever has a falling edge. Gated registers must still be cleared, which needs every clock gate open during reset. Before that fix, 6 of 40 seeds of this run failed (CTRL read 1 after reset, and spurious or garbage reports).
      - both resets, random start
 
+The runs reach batches 0 and 1. The wrap of the batch number from 63 to 0 at user 256 would take over a million cycles here, so the unit bench of the report stage (``tb/unit/acq_report_out_tb.sv``) shows it, together with a core reset inside a report.
+
 Every run checks every report beat bit-exact and at its cycle, which is the latency check at the report port on the RTL and, through gate simulation, on the netlist. ``+cases=DIR`` reads the vectors from another folder, which is handy when trying a regenerated set.
 
 Surviving mutants
diff -ruN a/tb/pagosa_acq_tb.sv b/tb/pagosa_acq_tb.sv
--- a/tb/pagosa_acq_tb.sv
+++ b/tb/pagosa_acq_tb.sv
@@ -152,6 +152,8 @@
   longint core_quiet_to;
   bit core_quiet_reported;
   longint core_reset_entry;
+  bit core_reset_in_report;
+  int core_reset_user;
 
   // Register reset tracking
   bit register_armed;
@@ -266,9 +268,37 @@
   endfunction
 
   function automatic string describe_beat(logic [63:0] beat);
-    return $sformatf("mag %0d lag %0d bin %0d hyp %0d err %0d user %0d rank %0d rsv %0h",
+    return $sformatf("mag %0d lag %0d bin %0d hyp %0d err %0d user %0d batch %0d rank %0d rsv %0h",
                      beat[23:0], beat[31:24], $signed(beat[35:32]), beat[36], beat[37],
-                     beat[41:40], beat[52:48], {beat[63:53], beat[47:42], beat[39:38]});
+                     beat[41:40], beat[47:42], beat[52:48], {beat[63:53], beat[39:38]});
+  endfunction
+
+  // names of the report fields in which two beats differ
+  function automatic string beat_differences(logic [63:0] got, logic [63:0] expected);
+    logic [63:0] differ;
+    string names;
+    differ = got ^ expected;
+    names = "";
+    if (differ[23:0] != 0) names = {names, " mag"};
+    if (differ[31:24] != 0) names = {names, " lag"};
+    if (differ[35:32] != 0) names = {names, " bin"};
+    if (differ[36]) names = {names, " hyp"};
+    if (differ[37]) names = {names, " err"};
+    if (differ[41:40] != 0) names = {names, " user"};
+    if (differ[47:42] != 0) names = {names, " batch"};
+    if (differ[52:48] != 0) names = {names, " rank"};
+    if ({differ[63:53], differ[39:38]} != 0) names = {names, " rsv"};
+    if ((^got) === 1'bx) names = {names, " unknown"};
+    return names;
+  endfunction
+
+  // User and batch fields of user u of an epoch
+  function automatic logic [1:0] user_field(int u);
+    return 2'(u % 4);
+  endfunction
+
+  function automatic logic [5:0] batch_field(int u);
+    return 6'((u / 4) % 64);
   endfunction
 
   // Case loading
@@ -290,6 +320,29 @@
     $readmemh({folder, "codes.hex"}, code_memory);
     $readmemh({folder, "expect.hex"}, expect_memory);
     $display("case %s: %0d beats, %0d snapshots, %0d reports", name, stream_beats, snapshot_count, report_count);
+    check_case_numbering(name);
+  endfunction
+
+  // Every case is run from a core reset, so report u of expect.hex must carry
+  // the user and batch of user u of an epoch.  A set made by an older model
+  // fails here rather than on the first beat of batch 1.
+  function automatic void check_case_numbering(string name);
+    logic [63:0] beat;
+    int wrong;
+    wrong = 0;
+    for (int u = 0; u < report_count && u < MAX_USERS; u++) begin
+      for (int rank = 0; rank < LIST_LENGTH; rank++) begin
+        beat = expect_memory[u * LIST_LENGTH + rank];
+        if (beat[41:40] === user_field(u) && beat[47:42] === batch_field(u) && beat[52:48] === 5'(rank)
+            && {beat[63:53], beat[39:38]} === '0)
+          continue;
+        if (wrong == 0)
+          fail($sformatf("case %s: expect.hex report %0d rank %0d reads %016h (%s), expected user %0d batch %0d",
+                         name, u, rank, beat, describe_beat(beat), user_field(u), batch_field(u)));
+        wrong++;
+      end
+    end
+    if (wrong > 1) $display("case %s: %0d beats of expect.hex have the wrong numbering", name, wrong);
   endfunction
 
   // index of the first beat of snapshot n of the loaded stream
@@ -470,8 +523,9 @@
 
     expected = expect_memory[u * LIST_LENGTH + out_beat];
     if (!out_beat_reported && m_axis_tdata !== expected) begin
-      fail($sformatf("user %0d rank %0d: got %016h (%s), expected %016h (%s)", u, out_beat,
-                     m_axis_tdata, describe_beat(m_axis_tdata), expected, describe_beat(expected)));
+      fail($sformatf("user %0d rank %0d: got %016h (%s), expected %016h (%s), differs in%s", u, out_beat,
+                     m_axis_tdata, describe_beat(m_axis_tdata), expected, describe_beat(expected),
+                     beat_differences(m_axis_tdata, expected)));
       out_beat_reported = 1;
     end
     if (!out_beat_reported && m_axis_tlast !== (out_beat == depth - 1)) begin
@@ -512,9 +566,11 @@
         core_quiet_to = FOREVER;
         core_quiet_reported = 0;
         core_reset_entry = cycle;
+        core_reset_in_report = out_started;
+        core_reset_user = out_user;
         if (core_armed && (in_beat > 0 || in_user > reports_done || out_started))
-          $display("core reset at edge %0d: snapshot of user %0d at beat %0d, report of user %0d at rank %0d, sending %0b",
-                   cycle, in_user, in_beat, out_user, out_beat, out_started);
+          $display("core reset at edge %0d: snapshot of user %0d at beat %0d, report of user %0d (batch %0d) at rank %0d, sending %0b",
+                   cycle, in_user, in_beat, out_user, batch_field(out_user), out_beat, out_started);
         start_epoch();
       end
     end else begin
@@ -1446,10 +1502,11 @@
     join
     check_register(code_address(word), '1, code_memory[word], "code word written during a core reset");
 
-    // mid-report
+    // mid-report, asserted from rank 1 so that it also lands inside a report of depth 8
     ready_percent = 60;
-    wait_report_beat(0, 5, 20000);
+    wait_report_beat(0, 1, 20000);
     pulse_core_reset(4);
+    if (!core_reset_in_report) fail("core reset did not land inside the report of user 0");
     ready_percent = 100;
     wait_reports(report_count, report_count * 6000 + 10000);
     finish_traffic(report_count);
@@ -1479,6 +1536,22 @@
     start_stream(0, snapshot_start(1));
     wait_reports(1, 8000);
     finish_traffic(1);
+
+    // reset in a report of batch 1, after which batch 0 comes first again
+    stream_on = 0;
+    load_case("workload");
+    load_codes(0, 3);
+    pulse_core_reset(4);
+    ready_percent = 70;
+    start_stream(0, stream_beats);
+    wait_report_beat(5, 1, 6 * 6000 + 10000);
+    pulse_core_reset(4);
+    if (!core_reset_in_report || batch_field(core_reset_user) != 1)
+      fail($sformatf("core reset landed at user %0d, sending %0b, not inside a report of batch 1",
+                     core_reset_user, core_reset_in_report));
+    start_stream(0, stream_beats);
+    wait_reports(report_count, report_count * 6000 + 10000);
+    finish_traffic(report_count);
   endtask
 
   // s_axil_aresetn alone at each cycle of a code transfer, with the engine busy.
@@ -1688,6 +1761,8 @@
     core_quiet_to = FOREVER;
     core_quiet_reported = 0;
     core_reset_entry = UNKNOWN;
+    core_reset_in_report = 0;
+    core_reset_user = 0;
     register_armed = 0;
     register_in_reset = 0;
     register_low_run = 0;
diff -ruN a/tb/unit/acq_report_out_tb.sv b/tb/unit/acq_report_out_tb.sv
--- a/tb/unit/acq_report_out_tb.sv
+++ b/tb/unit/acq_report_out_tb.sv
@@ -0,0 +1,283 @@
+// Unit testbench of acq_report_out: report beats, batch wrap and core reset
+`timescale 1ns / 1ps
+module acq_report_out_tb;
+
+  localparam int DEPTH = acq_pkg::PEAK_DEPTH;
+  localparam int MAX_REPORTS = 4096;
+  localparam int ERROR_LIMIT = 20;
+  localparam longint WATCHDOG_CYCLES = 200000;
+  localparam longint STALL_CYCLES = 2000;
+
+  // How each epoch ends: after REPORTS full reports, a core reset at the
+  // given point of the next one, or no reset in the last epoch.
+  localparam int EPOCHS = 4;
+  localparam int RESET_IN_REPORT = 0;
+  localparam int RESET_AT_COPY = 1;
+  localparam int RESET_NONE = 2;
+  localparam int EPOCH_REPORTS [EPOCHS] = '{300, 255, 21, 264};
+  localparam int EPOCH_END [EPOCHS] = '{RESET_IN_REPORT, RESET_IN_REPORT, RESET_AT_COPY, RESET_NONE};
+  localparam int EPOCH_RANK [EPOCHS] = '{3, 5, 0, 0};
+
+  logic                   clk = 1'b0;
+  logic                   rst_n = 1'b0;
+  logic                   list_finished = 1'b0;
+  logic [DEPTH*37-1:0]    list_entries = '0;
+  logic [1:0]             list_user = '0;
+  logic                   list_error = 1'b0;
+  logic                   list_copy;
+  logic [63:0]            m_axis_tdata;
+  logic                   m_axis_tvalid;
+  logic                   m_axis_tlast;
+  logic                   m_axis_tready = 1'b0;
+  logic                   report_sent;
+  logic                   report_pending;
+  logic [15:0]            user_count;
+
+  always #4.1665 clk = ~clk;
+
+  acq_report_out dut (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .scan_en        (1'b0),
+    .list_finished  (list_finished),
+    .list_entries   (list_entries),
+    .list_user      (list_user),
+    .list_error     (list_error),
+    .list_copy      (list_copy),
+    .m_axis_tdata   (m_axis_tdata),
+    .m_axis_tvalid  (m_axis_tvalid),
+    .m_axis_tlast   (m_axis_tlast),
+    .m_axis_tready  (m_axis_tready),
+    .report_sent    (report_sent),
+    .report_pending (report_pending),
+    .user_count     (user_count)
+  );
+
+  longint cycle = 0;
+  int     errors = 0;
+  int     seed = 1;
+
+  always @(posedge clk) cycle++;
+
+  function automatic void fail(string message);
+    errors++;
+    $display("BENCH FAIL cycle %0d: %s", cycle, message);
+    if (errors >= ERROR_LIMIT) begin
+      $display("BENCH FAIL stopping after %0d errors", errors);
+      $finish;
+    end
+  endfunction
+
+  // Expected fields of user u since the core reset
+  function automatic logic [1:0] user_field(int u);
+    return 2'(u % 4);
+  endfunction
+
+  function automatic logic [5:0] batch_field(int u);
+    return 6'((u / 4) % 64);
+  endfunction
+
+  function automatic logic [63:0] expected_beat(logic [36:0] entry, int u, logic error, int rank);
+    logic [63:0] beat;
+    beat        = '0;
+    beat[23:0]  = entry[36:13];
+    beat[31:24] = entry[12:5];
+    beat[35:32] = entry[4:1];
+    beat[36]    = entry[0];
+    beat[37]    = error;
+    beat[41:40] = user_field(u);
+    beat[47:42] = batch_field(u);
+    beat[52:48] = 5'(rank);
+    return beat;
+  endfunction
+
+  // Lists taken by the report stage, oldest first
+  logic [DEPTH*37-1:0] copied_entries [MAX_REPORTS];
+  logic                copied_error [MAX_REPORTS];
+  int                  copied = 0;
+
+  // Epoch state
+  int     epoch = 0;
+  int     listed = 0;
+  bit     list_waiting = 1'b0;
+  longint list_due = 0;
+  int     out_user = 0;
+  int     out_rank = 0;
+  int     reports_done = 0;
+  int     expected_count = 0;
+  longint count_due [$];
+  bit     held = 1'b0;
+  logic [63:0] held_beat;
+  longint last_progress = 0;
+  longint ready_low_until = 0;
+  int     previous_batch = -1;
+  int     wraps = 0;
+  int     beats_checked = 0;
+  int     reset_batches [EPOCHS];
+
+  function automatic void start_epoch();
+    listed = 0;
+    list_waiting = 1'b0;
+    list_finished = 1'b0;
+    list_due = cycle + 1;
+    copied = 0;
+    out_user = 0;
+    out_rank = 0;
+    reports_done = 0;
+    expected_count = 0;
+    count_due.delete();
+    held = 1'b0;
+    previous_batch = -1;
+    last_progress = cycle;
+  endfunction
+
+  // Checks of one beat on offer, made before the edge that may accept it
+  function automatic void check_beat();
+    logic [63:0] expected;
+    logic [63:0] beat;
+    beat = m_axis_tdata;
+    if (held && beat !== held_beat)
+      fail($sformatf("user %0d rank %0d: beat changed from %016h to %016h before it was accepted",
+                     out_user, out_rank, held_beat, beat));
+    if (out_user >= copied) begin
+      fail($sformatf("m_axis_tvalid with no list copied for user %0d", out_user));
+      return;
+    end
+    expected = expected_beat(copied_entries[out_user][out_rank*37 +: 37], out_user, copied_error[out_user], out_rank);
+    if (beat[47:42] !== expected[47:42])
+      fail($sformatf("user %0d rank %0d: batch bits 47:42 read %0d, expected %0d", out_user, out_rank,
+                     beat[47:42], expected[47:42]));
+    if (beat[41:40] !== expected[41:40])
+      fail($sformatf("user %0d rank %0d: user bits 41:40 read %0d, expected %0d", out_user, out_rank,
+                     beat[41:40], expected[41:40]));
+    if (beat[39:38] !== 2'b00 || beat[63:53] !== 11'd0)
+      fail($sformatf("user %0d rank %0d: reserved bits 39:38 read %0b, 63:53 read %03h", out_user, out_rank,
+                     beat[39:38], beat[63:53]));
+    if ({beat[52:48], beat[37:0]} !== {expected[52:48], expected[37:0]})
+      fail($sformatf("user %0d rank %0d: got %016h, expected %016h", out_user, out_rank, beat, expected));
+    if (m_axis_tlast !== (out_rank == DEPTH - 1))
+      fail($sformatf("user %0d rank %0d: m_axis_tlast is %0b", out_user, out_rank, m_axis_tlast));
+    beats_checked++;
+  endfunction
+
+  task automatic core_reset(input string where);
+    reset_batches[epoch] = int'(batch_field(out_user));
+    $display("core reset %s: user %0d (batch %0d) at rank %0d, %0d reports sent, user_count %0d",
+             where, out_user, batch_field(out_user), out_rank, reports_done, user_count);
+    rst_n = 1'b0;
+    list_finished = 1'b0;
+    m_axis_tready = 1'b0;
+    repeat (4) begin
+      @(negedge clk);
+      if (m_axis_tvalid !== 1'b0 || list_copy !== 1'b0 || user_count !== 16'd0)
+        fail($sformatf("in reset: m_axis_tvalid %0b list_copy %0b user_count %0d", m_axis_tvalid, list_copy,
+                       user_count));
+    end
+    rst_n = 1'b1;
+    epoch++;
+    start_epoch();
+  endtask
+
+  initial begin
+    if ($value$plusargs("seed=%d", seed)) begin
+    end
+    void'($urandom(seed));
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    start_epoch();
+
+    forever begin
+      @(negedge clk);
+
+      if (cycle > WATCHDOG_CYCLES) begin
+        fail($sformatf("watchdog: %0d cycles, epoch %0d, %0d reports", cycle, epoch, reports_done));
+        $finish;
+      end
+      if (cycle - last_progress > STALL_CYCLES) begin
+        fail($sformatf("no copy and no beat accepted for %0d cycles, epoch %0d, user %0d", STALL_CYCLES, epoch,
+                       out_user));
+        $finish;
+      end
+
+      // user_count one edge after the edge that took a last beat
+      while (count_due.size() > 0 && count_due[0] <= cycle) begin
+        void'(count_due.pop_front());
+        expected_count++;
+      end
+      if (user_count !== 16'(expected_count))
+        fail($sformatf("user_count reads %0d, expected %0d", user_count, expected_count));
+
+      // end of the epoch
+      if (reports_done >= EPOCH_REPORTS[epoch]) begin
+        if (EPOCH_END[epoch] == RESET_NONE) begin
+          if (!m_axis_tvalid && !list_waiting && count_due.size() == 0) break;
+        end else if (EPOCH_END[epoch] == RESET_IN_REPORT) begin
+          if (m_axis_tvalid && out_rank == EPOCH_RANK[epoch]) begin
+            core_reset("inside a report");
+            continue;
+          end
+        end else if (list_copy) begin
+          core_reset("at the copy edge");
+          continue;
+        end
+      end
+
+      // sorter side: the copy takes the list at the next edge
+      list_finished = 1'b0;
+      if (list_copy) begin
+        if (!list_waiting) fail("list_copy with no finished list");
+        else begin
+          copied_entries[copied] = list_entries;
+          copied_error[copied]   = list_error;
+          copied++;
+          list_waiting = 1'b0;
+          list_due = cycle + 1 + (($urandom_range(3) == 0) ? longint'($urandom_range(20)) : 0);
+          last_progress = cycle;
+        end
+      end else if (!list_waiting && cycle >= list_due && listed < MAX_REPORTS
+                   && (EPOCH_END[epoch] != RESET_NONE || listed < EPOCH_REPORTS[epoch])) begin
+        for (int i = 0; i < DEPTH; i++) list_entries[i*37 +: 37] = {$urandom, 5'($urandom)};
+        list_user     = user_field(listed);
+        list_error    = ($urandom_range(7) == 0);
+        list_finished = 1'b1;
+        list_waiting  = 1'b1;
+        listed++;
+      end
+
+      // report side: random ready, held low now and then
+      if (cycle >= ready_low_until && $urandom_range(199) == 0) ready_low_until = cycle + 20 + longint'($urandom_range(60));
+      m_axis_tready = (cycle >= ready_low_until) && ($urandom_range(99) < 70);
+      if (!m_axis_tvalid) begin
+        if (held) fail($sformatf("user %0d rank %0d: m_axis_tvalid fell before the beat was accepted", out_user, out_rank));
+        held = 1'b0;
+        continue;
+      end
+      check_beat();
+      if (out_rank == 0 && batch_field(out_user) == 0 && previous_batch == 63) wraps++;
+      if (out_rank == 0) previous_batch = int'(batch_field(out_user));
+      held      = !m_axis_tready;
+      held_beat = m_axis_tdata;
+      if (!m_axis_tready) continue;
+
+      last_progress = cycle;
+      if (out_rank == DEPTH - 1) begin
+        count_due.push_back(cycle + 2);
+        reports_done++;
+        out_user++;
+        out_rank = 0;
+      end else begin
+        out_rank++;
+      end
+    end
+
+    $display("epochs %0d, reports in the last %0d, beats checked %0d, batch wraps from 63 to 0: %0d",
+             epoch + 1, reports_done, beats_checked, wraps);
+    $display("batch at each core reset: %0d %0d %0d", reset_batches[0], reset_batches[1], reset_batches[2]);
+    if (wraps < 2) fail($sformatf("the batch wrapped %0d times, expected at least 2", wraps));
+    if (reset_batches[1] != 63) fail("the second core reset did not land in batch 63");
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL %0d errors", errors);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -41,7 +41,7 @@
 
 The stream is given exactly as the channelizer offers it, including malformed snapshots and the beats that the engine must discard. The testbench writes ``codes.hex`` through AXI4-Lite before it sets CTRL.ENABLE. The code words have zeros in bits 15:12 and 31:28.
 
-``expect.hex`` always holds depth 32. A block built with PEAK_DEPTH = D sends the first D beats of each report, with ``m_axis_tlast`` on rank D − 1. The error bit and the user are set in every beat of a report, the all-zero entries included.
+``expect.hex`` always holds depth 32. A block built with PEAK_DEPTH = D sends the first D beats of each report, with ``m_axis_tlast`` on rank D − 1. The error bit, the user and the batch number are set in every beat of a report, the all-zero entries included. Users are numbered from the first snapshot of the case, so the file holds what a block sends when the case starts right after a core reset.
 
 The FFT unit frames are inputs in natural order. The outputs are in output position order, so output position p of a forward frame is bin ``bitrev8(p)`` and of an inverse frame lag ``bitrev8(p)``.
 
diff -ruN a/tests/cases/length/expect.hex b/tests/cases/length/expect.hex
--- a/tests/cases/length/expect.hex
+++ b/tests/cases/length/expect.hex
@@ -126,131 +126,131 @@
 001d0322f1000008
 001e032ec4000008
 001f032344000008
-00000030a00001f4
-0001003c1d000016
-000200300a000014
-0003003319000014
-0004003036000012
-0005003d19000012
-000600317f000011
-00070032b4000010
-0008003e8c000010
-0009003327000010
-000a003c20000010
-000b003eb400000f
-000c003c6200000e
-000d00305300000d
-000e003ee800000d
-000f0033c800000d
-001000333e00000d
-0011003cde00000d
-0012003c2300000d
-0013003d7800000c
-0014003dfc00000c
-0015003c1b00000c
-001600301400000b
-00170030ed00000b
-001800325800000b
-001900322d00000b
-001a003e1300000b
-001b00334400000b
-001c003d4400000b
-001d00308300000a
-001e0031c100000a
-001f00310700000a
-000001030800015c
-00010103f2000011
-00020102ca000010
-000301031e000010
-00040103bf000010
-00050100da00000d
-0006010f0f00000c
-00070103dc00000c
-00080103a200000c
-000901034600000c
-000a01038100000c
-000b01034500000c
-000c0103cb00000c
-000d01038f00000c
-000e01025c00000a
-000f01024600000a
-001001034000000a
-001101035100000a
-00120103f700000a
-0013010cd300000a
-00140102bd000009
-0015010304000009
-001601032a000009
-00170103e6000009
-001801036e000009
-00190103e1000009
-001a0103bb000009
-001b01032f000009
-001c010dba000009
-001d010036000008
-001e0100f1000008
-001f010089000008
-0000022c63000077
-0001022cab000009
-0002022f86000005
-0003022cc0000005
-0004022c25000005
-0005022c1b000005
-0006022c87000005
-00070221b4000004
-0008022f94000004
-0009022fae000004
-000a02229c000004
-000b022e44000004
-000c022ca0000004
-000d022ce8000004
-000e022034000003
-000f02200c000003
-0010022022000003
-0011022092000003
-0012022075000003
-0013022131000003
-00140221b9000003
-001502210d000003
-0016022f40000003
-00170222af000003
-0018022dc2000003
-0019022d76000003
-001a022c4a000003
-001b022090000002
-001c0220f0000002
-001d0220a8000002
-001e022098000002
-001f0220ec000002
-0000030efa0001f4
-0001030027000010
-0002030fa1000010
-0003030e61000010
-0004030e93000010
-0005030ccd000010
-00060300cd00000e
-0007030e7000000e
-0008030c9100000d
-0009030c2700000d
-000a03008100000c
-000b0302ff00000c
-000c030e8400000c
-000d030ed600000c
-000e030e1e00000c
-000f030e8500000c
-001003031000000c
-00110303dd00000c
-0012030c3f00000c
-001303006b00000b
-00140303f400000b
-001503004700000a
-0016030f8900000a
-00170302d100000a
-0018030e5400000a
-001903036e00000a
-001a03031e00000a
-001b0303be00000a
-001c03037700000a
-001d030d6100000a
-001e030d6300000a
-001f030cf500000a
+00000430a00001f4
+0001043c1d000016
+000204300a000014
+0003043319000014
+0004043036000012
+0005043d19000012
+000604317f000011
+00070432b4000010
+0008043e8c000010
+0009043327000010
+000a043c20000010
+000b043eb400000f
+000c043c6200000e
+000d04305300000d
+000e043ee800000d
+000f0433c800000d
+001004333e00000d
+0011043cde00000d
+0012043c2300000d
+0013043d7800000c
+0014043dfc00000c
+0015043c1b00000c
+001604301400000b
+00170430ed00000b
+001804325800000b
+001904322d00000b
+001a043e1300000b
+001b04334400000b
+001c043d4400000b
+001d04308300000a
+001e0431c100000a
+001f04310700000a
+000005030800015c
+00010503f2000011
+00020502ca000010
+000305031e000010
+00040503bf000010
+00050500da00000d
+0006050f0f00000c
+00070503dc00000c
+00080503a200000c
+000905034600000c
+000a05038100000c
+000b05034500000c
+000c0503cb00000c
+000d05038f00000c
+000e05025c00000a
+000f05024600000a
+001005034000000a
+001105035100000a
+00120503f700000a
+0013050cd300000a
+00140502bd000009
+0015050304000009
+001605032a000009
+00170503e6000009
+001805036e000009
+00190503e1000009
+001a0503bb000009
+001b05032f000009
+001c050dba000009
+001d050036000008
+001e0500f1000008
+001f050089000008
+0000062c63000077
+0001062cab000009
+0002062f86000005
+0003062cc0000005
+0004062c25000005
+0005062c1b000005
+0006062c87000005
+00070621b4000004
+0008062f94000004
+0009062fae000004
+000a06229c000004
+000b062e44000004
+000c062ca0000004
+000d062ce8000004
+000e062034000003
+000f06200c000003
+0010062022000003
+0011062092000003
+0012062075000003
+0013062131000003
+00140621b9000003
+001506210d000003
+0016062f40000003
+00170622af000003
+0018062dc2000003
+0019062d76000003
+001a062c4a000003
+001b062090000002
+001c0620f0000002
+001d0620a8000002
+001e062098000002
+001f0620ec000002
+0000070efa0001f4
+0001070027000010
+0002070fa1000010
+0003070e61000010
+0004070e93000010
+0005070ccd000010
+00060700cd00000e
+0007070e7000000e
+0008070c9100000d
+0009070c2700000d
+000a07008100000c
+000b0702ff00000c
+000c070e8400000c
+000d070ed600000c
+000e070e1e00000c
+000f070e8500000c
+001007031000000c
+00110703dd00000c
+0012070c3f00000c
+001307006b00000b
+00140703f400000b
+001507004700000a
+0016070f8900000a
+00170702d100000a
+0018070e5400000a
+001907036e00000a
+001a07031e00000a
+001b0703be00000a
+001c07037700000a
+001d070d6100000a
+001e070d6300000a
+001f070cf500000a
diff -ruN a/tests/cases/workload/expect.hex b/tests/cases/workload/expect.hex
--- a/tests/cases/workload/expect.hex
+++ b/tests/cases/workload/expect.hex
@@ -126,131 +126,131 @@
 001d031d92000014
 001e031dbd000014
 001f031024000012
-00000011ff0002a9
-0001001169000020
-000200119500001c
-00030013eb00001c
-0004001d82000019
-0005001f13000018
-0006001313000016
-000700118e000015
-0008001e5b000015
-0009001d7f000015
-000a001e78000014
-000b001ea3000014
-000c001c64000014
-000d001098000012
-000e001173000012
-000f00118b000012
-0010001f72000012
-0011001ff3000012
-0012001feb000012
-00130013b7000012
-0014001d7c000012
-0015001dc1000012
-0016001dab000012
-0017001cec000012
-00180010f3000011
-0019001266000011
-001a001e86000011
-001b001347000011
-001c001c12000011
-001d001cce000011
-001e001c29000011
-001f0010a2000010
-0000010e000001c4
-0001010ec300001c
-0002010ed9000019
-0003010e3d000016
-0004010e16000015
-0005010e87000015
-0006010fc2000014
-0007010207000014
-0008010eea000012
-0009010f54000010
-000a010fbf000010
-000b010d3e000010
-000c010eec00000f
-000d010e3e00000f
-000e010eef00000f
-000f010e6600000e
-001001004000000d
-0011010f8800000d
-0012010ec200000d
-001301011700000c
-0014010fcc00000c
-0015010f4100000c
-0016010e9a00000c
-0017010ede00000c
-0018010e7900000c
-0019010e2700000c
-001a010d5400000c
-001b010d4200000c
-001c010f4200000b
-001d010f3e00000b
-001e010fb100000b
-001f010eac00000b
-0000021240000174
-0001021202000018
-00020211ea000011
-0003021f4d000011
-0004021e22000011
-0005021e2e000010
-000602103800000f
-000702113300000e
-0008021e9000000e
-000902113400000d
-000a021f1d00000d
-000b021f6300000d
-000c021fd700000d
-000d0212f800000d
-000e0212a500000d
-000f02120700000d
-0010021ef000000d
-00110213ea00000d
-001202134d00000d
-0013021d3300000d
-0014021c3300000d
-001502114400000c
-00160211dd00000c
-0017021f4500000c
-001802121c00000c
-001902129d00000c
-001a021cf400000c
-001b02102100000b
-001c0210ed00000b
-001d02105f00000b
-001e0211de00000b
-001f02120100000b
-0000030d800000ea
-0001030f58000012
-0002030d35000011
-00030302e6000010
-0004030323000010
-0005030d12000010
-0006030c31000010
-000703024c00000f
-0008030ee100000e
-0009030df500000e
-000a0300af00000d
-000b03016400000d
-000c030ffa00000d
-000d031f9300000d
-000e030e0800000d
-000f030ed900000d
-0010030eef00000d
-0011030db400000d
-0012030cda00000d
-0013030c2300000d
-00140300e700000c
-001503010d00000c
-0016030e5c00000c
-001703039900000c
-001803008c00000b
-001903013b00000b
-001a030f0300000b
-001b0302a000000b
-001c030e1700000b
-001d03034400000b
-001e03037e00000b
-001f030ded00000b
+00000411ff0002a9
+0001041169000020
+000204119500001c
+00030413eb00001c
+0004041d82000019
+0005041f13000018
+0006041313000016
+000704118e000015
+0008041e5b000015
+0009041d7f000015
+000a041e78000014
+000b041ea3000014
+000c041c64000014
+000d041098000012
+000e041173000012
+000f04118b000012
+0010041f72000012
+0011041ff3000012
+0012041feb000012
+00130413b7000012
+0014041d7c000012
+0015041dc1000012
+0016041dab000012
+0017041cec000012
+00180410f3000011
+0019041266000011
+001a041e86000011
+001b041347000011
+001c041c12000011
+001d041cce000011
+001e041c29000011
+001f0410a2000010
+0000050e000001c4
+0001050ec300001c
+0002050ed9000019
+0003050e3d000016
+0004050e16000015
+0005050e87000015
+0006050fc2000014
+0007050207000014
+0008050eea000012
+0009050f54000010
+000a050fbf000010
+000b050d3e000010
+000c050eec00000f
+000d050e3e00000f
+000e050eef00000f
+000f050e6600000e
+001005004000000d
+0011050f8800000d
+0012050ec200000d
+001305011700000c
+0014050fcc00000c
+0015050f4100000c
+0016050e9a00000c
+0017050ede00000c
+0018050e7900000c
+0019050e2700000c
+001a050d5400000c
+001b050d4200000c
+001c050f4200000b
+001d050f3e00000b
+001e050fb100000b
+001f050eac00000b
+0000061240000174
+0001061202000018
+00020611ea000011
+0003061f4d000011
+0004061e22000011
+0005061e2e000010
+000606103800000f
+000706113300000e
+0008061e9000000e
+000906113400000d
+000a061f1d00000d
+000b061f6300000d
+000c061fd700000d
+000d0612f800000d
+000e0612a500000d
+000f06120700000d
+0010061ef000000d
+00110613ea00000d
+001206134d00000d
+0013061d3300000d
+0014061c3300000d
+001506114400000c
+00160611dd00000c
+0017061f4500000c
+001806121c00000c
+001906129d00000c
+001a061cf400000c
+001b06102100000b
+001c0610ed00000b
+001d06105f00000b
+001e0611de00000b
+001f06120100000b
+0000070d800000ea
+0001070f58000012
+0002070d35000011
+00030702e6000010
+0004070323000010
+0005070d12000010
+0006070c31000010
+000707024c00000f
+0008070ee100000e
+0009070df500000e
+000a0700af00000d
+000b07016400000d
+000c070ffa00000d
+000d071f9300000d
+000e070e0800000d
+000f070ed900000d
+0010070eef00000d
+0011070db400000d
+0012070cda00000d
+0013070c2300000d
+00140700e700000c
+001507010d00000c
+0016070e5c00000c
+001707039900000c
+001807008c00000b
+001907013b00000b
+001a070f0300000b
+001b0702a000000b
+001c070e1700000b
+001d07034400000b
+001e07037e00000b
+001f070ded00000b
