--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=reset",
       "+test=bist",
       "+test=columns",
-      "+test=stall +seed=3"
+      "+test=stall +seed=3",
+      "+test=status"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/bafa_rld_tb.sv
+++ b/tb/bafa_rld_tb.sv
@@ -111,7 +111,7 @@
   import bafa_model_pkg::*;
 
   localparam int          LANES = bafa_pkg::LANES;
-  localparam logic [31:0] IDCODE = 32'h1BAF_A001;
+  localparam logic [31:0] IDCODE = 32'h2BAF_A001;
   localparam logic [3:0]  IR_IDCODE = 4'b0001;
   localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
@@ -208,9 +208,22 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
+  // The status run may hold one low phase of tck longer, so that the next rising edge falls at
+  // tck_rise_at.
+  localparam real TCK_HALF_NS = 10.0;
+  realtime tck_rise_at = 0.0;
+
   initial begin
     #3.3;
-    forever #10.0 tck = ~tck;
+    forever begin
+      #TCK_HALF_NS;
+      if (tck_rise_at > $realtime) begin
+        #(tck_rise_at - $realtime);
+      end
+      tck = 1'b1;
+      #TCK_HALF_NS;
+      tck = 1'b0;
+    end
   end
 
   always @(posedge clk) begin
@@ -1867,7 +1880,8 @@
   endtask
 
   // RUN: BIST
-  // Polls MBIST_STATUS until done. Between two reads that show the run going, every port must stay shut.
+  // Polls MBIST_STATUS until running is low, and that read holds the outcome. Between two reads that
+  // show the run going, every port must stay shut.
   task automatic wait_bist(output logic [12:0] status, input int min_running_polls = 2);
     longint open_before;
     longint at_capture;
@@ -1875,21 +1889,20 @@
     int     running_polls = 0;
     for (int poll = 0; poll < 100; poll++) begin
       tap_read_status(status, open_before, at_capture);
-      if (status[0] === 1'b1 && status[1] === 1'b0) begin
+      if (status[0] === 1'b1) begin
         if (running_since >= 0 && open_before != running_since) begin
           fail($sformatf("a port was open for %0d cycles while BIST ran", open_before - running_since));
         end
         running_since = at_capture;
         running_polls++;
-      end
-      if (status[1] === 1'b1) begin
+      end else begin
         if (running_polls < min_running_polls) begin
-          fail($sformatf("BIST finished before %0d status reads saw it running", min_running_polls));
+          fail($sformatf("BIST ended before %0d status reads saw it running", min_running_polls));
         end
         return;
       end
     end
-    fail($sformatf("BIST not done after 100 status reads (status %b)", status));
+    fail($sformatf("BIST still running after 100 status reads (status %b)", status));
   endtask
 
   task automatic wait_bist_running();
@@ -2076,6 +2089,368 @@
     small_traffic(2);
   endtask
 
+  // RUN: STATUS
+  // The interface's poll: after the start, MBIST_STATUS is read until a read shows running low, and
+  // that read holds the outcome. The ready ports are shut while the engine holds the macros, so the
+  // bench sees its start and release edges. Once a mask's run length is known, the tck low phase
+  // before one read is held so that the read samples the status at a chosen offset from the release
+  // edge, which also moves the tck phase against clk from round to round.
+  typedef enum {FINISHED, REFUSED, ABORTED} status_outcome_e;
+
+  typedef struct {
+    realtime     at;        // the tck edge into Select-DR, whose first-stage sample the read captures
+    logic [12:0] status;
+    bit          aimed;
+  } status_read_t;
+
+  localparam int          STATUS_READ_TCK = 19;    // a 13-bit DR scan from Run-Test/Idle and back
+  localparam logic [9:0]  STATUS_MASKS [4] = '{10'h03F, 10'h300, 10'h015, 10'h0C0};
+  localparam int          RESET_ABORT_CYCLES = 800;
+
+  int           status_rounds = 30;
+  bit           status_model = 1'b0;   // with the synchronizer model, reads near a change go either way
+  int           status_bound_ps = 0;
+  int           fail_bound_ps = 0;
+  longint       run_cycles [logic [9:0]];
+  status_read_t status_reads [$];
+  int           aimed_reads = 0;
+  int           aimed_inside = 0;
+
+  // Port view of the engine's hold, for the round that arms it. The ready ports shut at the start edge.
+  // After a run that took the macros they open one clk cycle after the release edge, where the
+  // datapath leaves its BIST reset.
+  bit      hold_watch = 1'b0;
+  longint  hold_rise_edge;
+  realtime hold_rise_time;
+  longint  hold_fall_edge;
+  realtime hold_fall_time;
+
+  always @(posedge clk) begin
+    realtime edge_time;
+    edge_time = $realtime;
+    #(period_ns * 0.1);
+    if (hold_watch) begin
+      if (hold_rise_edge < 0 && s_chunk_tready === 1'b0 && sel_ready === 1'b0) begin
+        hold_rise_edge = cycle;
+        hold_rise_time = edge_time;
+      end else if (hold_rise_edge >= 0 && hold_fall_edge < 0 && (s_chunk_tready === 1'b1 || sel_ready === 1'b1)) begin
+        hold_fall_edge = cycle;
+        hold_fall_time = edge_time;
+      end
+    end
+  end
+
+  function automatic void watch_hold();
+    hold_rise_edge = -1;
+    hold_fall_edge = -1;
+    hold_watch = 1'b1;
+    status_reads.delete();
+  endfunction
+
+  // With the instruction already loaded. The read's first rising edge of tck moves the TAP into
+  // Select-DR, and the status that the first stages take there is captured two edges later.
+  task automatic status_read(bit aimed, output logic [12:0] status);
+    logic [63:0]  captured;
+    status_read_t read;
+    fork
+      tap_dr(13, {source.next()}, captured);
+      begin
+        @(negedge tck);
+        @(posedge tck);
+        read.at = $realtime;
+      end
+    join
+    status = captured[12:0];
+    read.status = status;
+    read.aimed = aimed;
+    status_reads.push_back(read);
+  endtask
+
+  // The TAP stays in Run-Test/Idle until the last low phase that can be held until `at`, which is
+  // then at most one tck period longer than usual.
+  task automatic status_read_at(realtime at, output logic [12:0] status);
+    do begin
+      @(posedge tck);
+    end while (at - ($realtime + TCK_HALF_NS) >= 3.0 * TCK_HALF_NS);
+    if (at - ($realtime + TCK_HALF_NS) < TCK_HALF_NS) begin
+      fail($sformatf("the read aimed at %0.3f ns came too late", at));
+    end
+    tck_rise_at = at;
+    status_read(1'b1, status);
+    if (longint'((status_reads[$].at - at) * 1000.0) != 0) begin
+      fail($sformatf("the read aimed at %0.3f ns sampled at %0.3f ns", at, status_reads[$].at));
+    end
+  endtask
+
+  // Reads until running is low. The read nearest `at` is aimed there, where `at` is not negative.
+  task automatic status_poll(realtime at, int max_reads, string what, output logic [12:0] status);
+    bit pending = at >= 0.0;
+    int reads = 0;
+    do begin
+      if (reads == max_reads) begin
+        fail($sformatf("%s: running still high after %0d status reads (MBIST_STATUS %b)", what, reads, status));
+      end
+      if (pending && at - $realtime < (STATUS_READ_TCK + 3) * 2.0 * TCK_HALF_NS) begin
+        status_read_at(at, status);
+        pending = 1'b0;
+      end else begin
+        status_read(1'b0, status);
+      end
+      reads++;
+    end while (status[0] !== 1'b0);
+    if (pending) begin
+      fail($sformatf("%s: running fell before the read aimed at %0.3f ns", what, at));
+    end
+  endtask
+
+  // Offset of the aimed read from the release edge. Without the model a fixed list walks every
+  // stretch of the status timeline. With it, most offsets lie inside a bound after a status change:
+  // done and, in release 1.1, running at the release edge, running two cycles later, the fail bits
+  // a cycle before.
+  function automatic realtime status_offset(status_outcome_e kind, int round);
+    realtime finished_offsets [8] = '{0.3, 2.4, 1.6, -0.5, 0.8, 2.7, 3.3, 1.2};
+    realtime reset_offsets [3] = '{0.4, 2.5, 1.5};
+    int      cycles;
+    int      window_ps;
+    if (!status_model) begin
+      return period_ns * (kind == ABORTED ? reset_offsets[round % 3] : finished_offsets[round % 8]);
+    end
+    window_ps = status_bound_ps;
+    case (source.below(20))
+      0, 1, 2, 3, 4, 5, 6, 7, 8: cycles = 0;
+      9, 10, 11, 12, 13: cycles = 2;
+      14, 15, 16: begin
+        cycles = kind == ABORTED ? 0 : -1;
+        window_ps = kind == ABORTED ? status_bound_ps : fail_bound_ps;
+      end
+      default: begin
+        cycles = int'(source.between(-1, 3));
+        window_ps = int'(period_ns * 1000.0);
+      end
+    endcase
+    if (window_ps > int'(period_ns * 1000.0)) begin
+      window_ps = int'(period_ns * 1000.0);
+    end
+    return period_ns * cycles + 0.001 * real'(source.between(10, window_ps - 10));
+  endfunction
+
+  function automatic string outcome_text(status_outcome_e kind);
+    case (kind)
+      FINISHED: return "a finished run";
+      REFUSED: return "a refused start";
+      default: return "an aborted run";
+    endcase
+  endfunction
+
+  // The read that ends the poll must show the round's outcome alone.
+  function automatic void check_outcome(status_outcome_e kind, logic [12:0] status, logic [9:0] fail_bits,
+                                        realtime release_time, int round);
+    logic [12:0] want;
+    string       seen;
+    string       when;
+    case (kind)
+      FINISHED: want = {fail_bits, 3'b010};
+      REFUSED: want = 13'b100;
+      default: want = 13'b0;
+    endcase
+    if (status === want) begin
+      return;
+    end
+    // done and refused low read as an abort, whatever the fail bits show
+    if (status[2:1] === 2'b01) begin
+      seen = $sformatf("finished with fail bits %b", status[12:3]);
+    end else if (status === 13'b100) begin
+      seen = "refused";
+    end else if (status[2:1] === 2'b00) begin
+      seen = status[12:3] === 10'b0 ? "aborted" : $sformatf("aborted, with fail bits %b", status[12:3]);
+    end else begin
+      seen = $sformatf("MBIST_STATUS %b", status);
+    end
+    when = release_time >= 0.0 ? $sformatf("%0.3f ns after the release edge", status_reads[$].at - release_time) :
+                                 $sformatf("at %0.3f ns", status_reads[$].at);
+    fail($sformatf("%s read as %s (expected %b, sampled %s, round %0d)", outcome_text(kind), seen, want, when, round));
+  endfunction
+
+  // Without the model every read must show the status of the interface's timeline: running from one
+  // clk cycle after the start edge to two after the release edge, the fail bits from one cycle
+  // before the release edge, done or refused from the release edge on.
+  function automatic void check_timeline(status_outcome_e kind, logic [9:0] fail_bits, realtime release_time, int round);
+    logic [12:0] want;
+    realtime     at;
+    if (status_model) begin
+      return;
+    end
+    foreach (status_reads[index]) begin
+      at = status_reads[index].at;
+      want = '0;
+      want[0] = at > hold_rise_time + period_ns && at < release_time + 2.0 * period_ns;
+      want[1] = kind == FINISHED && at > release_time;
+      want[2] = kind == REFUSED && at > release_time;
+      want[12:3] = kind == FINISHED && at > release_time - period_ns ? fail_bits : '0;
+      if (status_reads[index].status !== want) begin
+        fail($sformatf("%s: MBIST_STATUS %b sampled %0.3f ns after the release edge, expected %b (round %0d)",
+                       outcome_text(kind), status_reads[index].status, at - release_time, want, round));
+      end
+    end
+  endfunction
+
+  function automatic void count_aimed(realtime release_time);
+    foreach (status_reads[index]) begin
+      if (status_reads[index].aimed) begin
+        aimed_reads++;
+        aimed_inside += status_reads[index].at > release_time &&
+                        status_reads[index].at - release_time < 0.001 * status_bound_ps;
+      end
+    end
+  endfunction
+
+  task automatic status_finished(int round, int run);
+    logic [9:0]  mask = STATUS_MASKS[run % 4];
+    bit          invert = status_model ? source.percent(50) : run % 8 >= 4;
+    logic [9:0]  fail_bits = invert ? mask : 10'b0;
+    logic [11:0] control;
+    logic [12:0] status;
+    realtime     at = -1.0;
+    realtime     offset = 0.0;
+    if (run_cycles.exists(mask)) begin
+      offset = status_offset(FINISHED, run);
+    end
+    watch_hold();
+    tap_write_control(1'b1, mask, invert, control);
+    tap_set_ir(IR_MBIST_STATUS);
+    if (hold_rise_edge < 0) begin
+      fail("the ready ports stayed open after a start");
+    end
+    if (run_cycles.exists(mask)) begin
+      at = hold_rise_time + period_ns * run_cycles[mask] + offset;
+    end
+    status_poll(at, 40, "a finished run", status);
+    check_outcome(FINISHED, status, fail_bits, hold_fall_edge >= 0 ? hold_fall_time - period_ns : -1.0, round);
+    if (hold_fall_edge < 0) begin
+      fail("the ready ports stayed shut after a finished run");
+    end
+    if (!run_cycles.exists(mask)) begin
+      run_cycles[mask] = hold_fall_edge - 1 - hold_rise_edge;
+    end else if (run_cycles[mask] != hold_fall_edge - 1 - hold_rise_edge) begin
+      fail($sformatf("a run with mask %b held the macros for %0d cycles, before for %0d", mask,
+                     hold_fall_edge - 1 - hold_rise_edge, run_cycles[mask]));
+    end
+    hold_watch = 1'b0;
+    check_timeline(FINISHED, fail_bits, hold_fall_time - period_ns, round);
+    count_aimed(hold_fall_time - period_ns);
+    tap_write_control(1'b0, mask, invert, control);
+  endtask
+
+  // Beats wait behind a low m_val_tready, so the datapath is busy at the start.
+  task automatic status_refused(int round);
+    stream_builder builder = new(source);
+    chunk_encoder  encoder = new(8);
+    logic [11:0]   control;
+    logic [12:0]   status;
+    builder.configuration(8, 0, 800);
+    encoder.packed_random(source, 100);
+    builder.chunk(encoder.bytes);
+    select_all(builder, 0, 800);
+    ready_low = 1'b1;
+    start_scenario(builder);
+    while (m_val_tvalid !== 1'b1) begin
+      @(posedge clk);
+    end
+    watch_hold();
+    tap_write_control(1'b1, ALL_MACROS, 1'b0, control);
+    tap_set_ir(IR_MBIST_STATUS);
+    status_poll(-1.0, 1, "a refused start", status);
+    check_outcome(REFUSED, status, 10'b0, hold_fall_edge >= 0 ? hold_fall_time : -1.0, round);
+    if (hold_rise_edge < 0 || hold_fall_edge < 0) begin
+      fail("the ready ports did not close and open again at a refused start");
+    end
+    hold_watch = 1'b0;
+    check_timeline(REFUSED, 10'b0, hold_fall_time, round);
+    tap_write_control(1'b0, ALL_MACROS, 1'b0, control);
+    ready_low = 1'b0;
+    wait_drained();
+    close_traffic();
+  endtask
+
+  // A run aborted by lowering start, once a read saw it running, or by rst_n at a planned clk edge
+  // with a read aimed near that edge.
+  task automatic status_aborted(int round, int run, bit by_reset);
+    logic [9:0]  mask = STATUS_MASKS[1 + 2 * (run % 2)];
+    logic [11:0] control;
+    logic [12:0] status;
+    realtime     reset_edge;
+    realtime     release_time;
+    watch_hold();
+    tap_write_control(1'b1, mask, 1'b0, control);
+    tap_set_ir(IR_MBIST_STATUS);
+    if (hold_rise_edge < 0) begin
+      fail("the ready ports stayed open after a start");
+    end
+    if (by_reset) begin
+      reset_edge = hold_rise_time + period_ns * RESET_ABORT_CYCLES;
+      fork
+        begin
+          #(reset_edge - 0.7 * period_ns - $realtime);
+          bist_select_watch::aborting = 1'b1;
+          assert_reset();
+          repeat (6) @(posedge clk);
+          release_reset();
+          bist_select_watch::aborting = 1'b0;
+        end
+        status_poll(reset_edge + status_offset(ABORTED, run), 10, "a run aborted by rst_n", status);
+      join
+      release_time = reset_edge;
+    end else begin
+      status_read(1'b0, status);
+      if (status !== 13'b1) begin
+        fail($sformatf("MBIST_STATUS %b at the first read of a run, expected running alone (round %0d)", status, round));
+      end
+      tap_write_control(1'b0, mask, 1'b0, control);
+      tap_set_ir(IR_MBIST_STATUS);
+      status_poll(-1.0, 10, "a run aborted by start", status);
+      if (hold_fall_edge < 0) begin
+        fail("the ready ports stayed shut after an abort");
+      end
+      release_time = hold_fall_time - period_ns;
+    end
+    check_outcome(ABORTED, status, 10'b0, release_time, round);
+    hold_watch = 1'b0;
+    check_timeline(ABORTED, 10'b0, release_time, round);
+    if (by_reset) begin
+      count_aimed(release_time);
+      tap_write_control(1'b0, mask, 1'b0, control);
+    end
+  endtask
+
+  task automatic run_status();
+    status_outcome_e kinds [10] = '{FINISHED, FINISHED, REFUSED, FINISHED, FINISHED, ABORTED, FINISHED, FINISHED,
+                                    ABORTED, FINISHED};
+    int finished = 0;
+    int refused = 0;
+    int aborted = 0;
+    for (int round = 0; round < status_rounds; round++) begin
+      case (kinds[round % 10])
+        FINISHED: begin
+          status_finished(round, finished);
+          finished++;
+        end
+        REFUSED: begin
+          status_refused(round);
+          refused++;
+        end
+        default: begin
+          status_aborted(round, aborted, round % 10 == 8);
+          aborted++;
+        end
+      endcase
+    end
+    $display("status: %0d finished runs, %0d refused starts and %0d aborted runs polled%s", finished, refused, aborted,
+             status_model ? $sformatf(" with the synchronizer model (bounds %0d and %0d ps)", status_bound_ps,
+                                      fail_bound_ps) : "");
+    $display("status: %0d reads aimed near a release edge%s", aimed_reads,
+             status_model ? $sformatf(", %0d of them less than %0d ps after it", aimed_inside, status_bound_ps) : "");
+  endtask
+
   // SELF CHECK OF THE ENCODER AND MODEL
   task automatic check_encoder();
     for (int trial = 0; trial < 40; trial++) begin
@@ -2109,6 +2484,13 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("status_rounds=%d", status_rounds));
+    status_model = $value$plusargs("sync_bound_ps=%d", status_bound_ps);
+    fail_bound_ps = status_bound_ps;
+    void'($value$plusargs("sync_fail_bound_ps=%d", fail_bound_ps));
+    if (test_name == "status") begin
+      watchdog_us = 100.0 + 8.0 * status_rounds;
+    end
     bist_select_watch::strict = $test$plusargs("strict_bist_select");
     source = new(seed);
     model = new(LANES);
@@ -2132,6 +2514,7 @@
       "malformed": run_malformed();
       "reset":     run_reset();
       "bist":      run_bist();
+      "status":    run_status();
       "columns":   run_columns();
       default:     fail({"unknown test ", test_name});
     endcase
--- a/tests/bist_sim_tb.sv
+++ b/tests/bist_sim_tb.sv
@@ -64,14 +64,15 @@
     forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
   end
 
-  // One BIST run: start low, then high with the mask, and MBIST_STATUS polled until done.
+  // One BIST run: start low, then high with the mask, and MBIST_STATUS polled until running is low.
+  // That read holds the outcome, since running falls two clk cycles after done rises.
   task automatic run_bist(logic [9:0] mask, bit invert, logic [9:0] expected_fail, string what);
     logic [12:0] status;
     tap_write_control(1'b0, mask, invert);
     tap_write_control(1'b1, mask, invert);
     for (int poll = 0; poll < STATUS_POLLS; poll++) begin
       tap_read_status(status);
-      if (status[1] === 1'b1) begin
+      if (status[0] === 1'b0) begin
         break;
       end
     end
--- /dev/null
+++ b/tests/status_sync_cell_binds.sv
@@ -0,0 +1,28 @@
+// Binds the random-resolution model to the first-stage flop of each status synchronizer in the final
+// netlist, where the TAP is flat and the flops keep their RTL names.
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[0].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(0))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[1].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(1))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[2].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(2))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[3].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(3))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[4].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(4))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[5].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(5))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[6].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(6))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[7].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(7))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[8].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(8))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[9].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(9))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[10].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(10))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[11].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(11))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
+bind bafa_rld_tb.dut.\u_tap.g_status_sync[12].u_sync.first_stage$_DFF_PN0_  status_sync_cell_model #(.BIT(12))
+  u_status_sync_model (.clk(CLK), .d(D), .first_stage_n(QN));
--- /dev/null
+++ b/tests/status_sync_model.sv
@@ -0,0 +1,154 @@
+`timescale 1ns / 1ps
+// Random resolution of the MBIST_STATUS synchronizers, for the project's own simulations of the testbench.
+
+// SETTINGS AND TALLY
+package status_sync_model_pkg;
+  int  seed = 1;
+  int  bound_ps [13];
+  bit  settings_read = 1'b0;
+  int  synchronizers = 0;
+  int  changed_edges [13];
+  int  kept_edges [13];
+
+  // +sync_bound_ps bounds the running, done and refused crossings and +sync_fail_bound_ps the fail
+  // bits', which default to the same.
+  function automatic void read_settings();
+    int status_bound_ps;
+    int fail_bound_ps;
+    if (settings_read) begin
+      return;
+    end
+    settings_read = 1'b1;
+    void'($value$plusargs("seed=%d", seed));
+    if (!$value$plusargs("sync_bound_ps=%d", status_bound_ps) || status_bound_ps <= 0) begin
+      $fatal(1, "status synchronizer model: no +sync_bound_ps given");
+    end
+    fail_bound_ps = status_bound_ps;
+    void'($value$plusargs("sync_fail_bound_ps=%d", fail_bound_ps));
+    foreach (bound_ps[index]) begin
+      bound_ps[index] = index < 3 ? status_bound_ps : fail_bound_ps;
+    end
+  endfunction
+endpackage
+
+// At a tck edge less than the bound after the input changed, the first stage takes the old or the
+// new value, drawn from the seed. The decision stands from 1 ps after the edge, once the flop has
+// taken the new value, until 1 ps after the next edge.
+module status_sync_resolver #(
+  parameter int BIT = 0
+) (
+  input  logic clk,
+  input  logic d
+);
+  import status_sync_model_pkg::*;
+
+  logic    keep_old = 1'b0;
+  logic    old_value = 1'b0;
+  event    resolved;
+  realtime change_times [$];
+  logic    values_before [$];
+  logic    value_now;
+
+  always @(d) begin
+    change_times.push_back($realtime);
+    values_before.push_back(value_now);
+    value_now = d;
+  end
+
+  initial begin
+    realtime edge_time;
+    logic    next_keep;
+    logic    next_old;
+    read_settings();
+    synchronizers++;
+    void'($urandom(seed * 16 + BIT));
+    forever begin
+      @(posedge clk);
+      edge_time = $realtime;
+      while (change_times.size() != 0 && longint'((edge_time - change_times[0]) * 1000.0 + 0.5) >= bound_ps[BIT]) begin
+        void'(change_times.pop_front());
+        void'(values_before.pop_front());
+      end
+      next_keep = 1'b0;
+      next_old = 1'b0;
+      if (change_times.size() != 0 && !$isunknown({values_before[0], d}) && values_before[0] !== d) begin
+        changed_edges[BIT]++;
+        if ($urandom_range(1) == 1) begin
+          next_keep = 1'b1;
+          next_old = values_before[0];
+          kept_edges[BIT]++;
+        end
+      end
+      #0.001;
+      keep_old = next_keep;
+      old_value = next_old;
+      ->resolved;
+    end
+  end
+
+  final begin
+    int changed_total;
+    int kept_total;
+    int fail_changed;
+    int fail_kept;
+    if (BIT == 0) begin
+      changed_total = 0;
+      kept_total = 0;
+      fail_changed = 0;
+      fail_kept = 0;
+      foreach (changed_edges[index]) begin
+        changed_total += changed_edges[index];
+        kept_total += kept_edges[index];
+        if (index >= 3) begin
+          fail_changed += changed_edges[index];
+          fail_kept += kept_edges[index];
+        end
+      end
+      $display("status sync model: %0d synchronizers, seed %0d, bounds %0d and %0d ps", synchronizers, seed,
+               bound_ps[0], bound_ps[3]);
+      $display("status sync model: %0d tck edges less than the bound after a change, %0d kept the old value",
+               changed_total, kept_total);
+      $display("status sync model: running %0d/%0d, done %0d/%0d, refused %0d/%0d, fail bits %0d/%0d",
+               changed_edges[0], kept_edges[0], changed_edges[1], kept_edges[1], changed_edges[2], kept_edges[2],
+               fail_changed, fail_kept);
+    end
+  end
+endmodule
+
+// RTL: the first stage of each sync_bit in the TAP is forced to the old value. A forced variable
+// keeps that value after the release, until the flop's next edge.
+module status_sync_rtl_model (
+  input logic        tck,
+  input logic [12:0] status_clk
+);
+  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : g_bit
+    status_sync_resolver #(.BIT(bit_index)) u_resolver (
+      .clk (tck),
+      .d   (status_clk[bit_index])
+    );
+
+    always @(u_resolver.resolved) begin
+      if (u_resolver.keep_old) begin
+        force tap.g_status_sync[bit_index].u_sync.first_stage = u_resolver.old_value;
+        release tap.g_status_sync[bit_index].u_sync.first_stage;
+      end
+    end
+  end
+endmodule
+
+// Netlist: a supply-strength driver on the first-stage flop's QN output wins over the cell's own
+// drive while the old value is kept, and lets go with z.
+module status_sync_cell_model #(
+  parameter int BIT = 0
+) (
+  input  logic clk,
+  input  logic d,
+  output wire  first_stage_n
+);
+  status_sync_resolver #(.BIT(BIT)) u_resolver (
+    .clk (clk),
+    .d   (d)
+  );
+
+  assign (supply0, supply1) first_stage_n = u_resolver.keep_old ? !u_resolver.old_value : 1'bz;
+endmodule
--- /dev/null
+++ b/tests/status_sync_rtl_binds.sv
@@ -0,0 +1,5 @@
+// Binds the random-resolution model into the status synchronizers of the TAP's RTL.
+bind tap status_sync_rtl_model u_status_sync_model (
+  .tck        (tck),
+  .status_clk (status_clk)
+);
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -7,7 +7,7 @@
   localparam int  RESET_CYCLES = 10;
   localparam int  EXPECTED_VALUES = 19;        // rows 2 to 20 of the chunk below
   localparam int  TRAFFIC_CYCLES = 2000;       // the chunk leaves in about 100
-  localparam logic [31:0] IDCODE_VALUE = 32'h1BAF_A001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2BAF_A001;
 
   // PORTS
   logic         clk = 1'b0;
