diff -ruN -x model a/rtl/smi_apb_regs.sv b/rtl/smi_apb_regs.sv
--- a/rtl/smi_apb_regs.sv
+++ b/rtl/smi_apb_regs.sv
@@ -204,7 +204,12 @@
         end
     end
 
-    assign irq = |((done | aborted) & irq_enable);
+    // Show an abort from the edge at which the stream reads idle, one edge before ABORTED registers it
+    logic [5:0] aborted_view;
+
+    assign aborted_view = aborted | abort_event;
+
+    assign irq = |((done | aborted_view) & irq_enable);
 
     // Read back
     always_comb begin
@@ -219,7 +224,7 @@
                         3'd3: prdata = loop[s][1];
                         3'd4: prdata = loop[s][2];
                         3'd5: prdata = loop[s][3];
-                        3'd7: prdata = {28'd0, claimed_view[s], aborted[s], done[s], busy_view[s]};
+                        3'd7: prdata = {28'd0, claimed_view[s], aborted_view[s], done[s], busy_view[s]};
                         default: prdata = '0;
                     endcase
                 end
@@ -227,7 +232,7 @@
         end else if (psel && global_hit) begin
             case (global_offset)
                 GLOBAL_IRQ_ENABLE: prdata = {26'd0, irq_enable};
-                GLOBAL_DONE_ALL:   prdata = {18'd0, aborted, 2'd0, done};
+                GLOBAL_DONE_ALL:   prdata = {18'd0, aborted_view, 2'd0, done};
                 GLOBAL_BUSY_ALL:   prdata = {18'd0, claimed_view, 2'd0, busy_view};
                 GLOBAL_CONFIG:     prdata = {16'd0, 4'd8, 4'd6, 8'(ROB_ENTRIES)};
                 default:           prdata = '0;
diff -ruN -x model a/rtl/smi_cdc.sv b/rtl/smi_cdc.sv
--- a/rtl/smi_cdc.sv
+++ b/rtl/smi_cdc.sv
@@ -74,20 +74,27 @@
         .q   ({core_answer_pclk, core_phase_pclk, core_hold_pclk})
     );
 
-    // Handshake with the core after an APB reset
+    // Handshake with the core after an APB reset.
+    // The hold ends only once the start toggles read 0. A core reset clears core_answer, which can
+    // match the phase before the core has seen the hold, and the core must see the toggles cleared
+    // before it sees the hold end, or it takes a stale start.
     always_ff @(posedge pclk) begin
         if (apb_rst) begin
             apb_hold  <= 1'b1;
             apb_phase <= ~core_answer_pclk;
-        end else if (apb_hold && core_answer_pclk == apb_phase) begin
+        end else if (apb_hold && core_answer_pclk == apb_phase && request_toggle == '0) begin
             apb_hold  <= 1'b0;
         end
     end
 
     // Answer a core reset one edge after the pclk half is cleared.
-    // The answer only copies the core's request phase, so it needs no reset and any start value is answered.
+    // An APB reset clears the answer, which can then release a core hold of phase 0. That is safe,
+    // because the APB reset clears the pclk half itself and raises apb_hold at the same edge, and the
+    // core takes one more edge to register its release, by which time it also sees the APB hold.
     always_ff @(posedge pclk) begin
-        if (core_hold_pclk && core_hold_seen) begin
+        if (apb_rst) begin
+            apb_answer <= 1'b0;
+        end else if (core_hold_pclk && core_hold_seen) begin
             apb_answer <= core_phase_pclk;
         end
     end
@@ -172,9 +179,11 @@
     end
 
     // Answer an APB reset one edge after the core half is cleared.
-    // Like apb_answer, this flop only copies a request phase and needs no reset.
+    // A core reset clears the answer at the edge at which it clears request_seen and raises core_hold.
     always_ff @(posedge clk_core) begin
-        if (apb_hold_core && apb_hold_seen) begin
+        if (core_rst) begin
+            core_answer <= 1'b0;
+        end else if (apb_hold_core && apb_hold_seen) begin
             core_answer <= apb_phase_core;
         end
     end
diff -ruN -x model a/scripts/xcheck.sh b/scripts/xcheck.sh
--- a/scripts/xcheck.sh
+++ b/scripts/xcheck.sh
@@ -0,0 +1,40 @@
+#!/bin/sh
+# Four-state reset check in Icarus
+#   scripts/xcheck.sh rtl [plusargs]       the RTL: both resets, then stream 0 run to DONE
+#   scripts/xcheck.sh NETLIST [plusargs]   a gate netlist: both resets, then idle
+# A stream on a gate netlist goes unknown in the address generators, where mapped gates compute a
+# next state such as Q & ~Q of a flop without reset, which four-state simulation can't resolve.
+set -eu
+netlist="${1:-build/flow/1_synth.v}"
+shift || true
+out=build/xcheck
+cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
+mkdir -p $out
+test "$netlist" = rtl || test -f "$netlist" || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }
+
+# Rename the kit's RVT models for the flavours in use
+echo "building cell models in $out"
+cat $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
+    $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v \
+    $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v > $out/cells_R.v
+sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $out/cells_R.v > $out/cells_L.v
+sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' $out/cells_R.v > $out/cells_SL.v
+
+# Give fill and tap cells empty models, since they have no logic
+grep -ohE "^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*" $(test "$netlist" = rtl || echo "$netlist") /dev/null | sort -u | \
+    awk '{print "module " $1 " ();\nendmodule"}' > $out/physical.v
+
+# Compile and run
+if [ "$netlist" = rtl ]; then
+    sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
+    mode=""
+    echo "compiling the RTL"
+else
+    sources="$netlist"
+    mode="+idle"
+    echo "compiling $netlist"
+fi
+iverilog -g2012 -I tests -o $out/xcheck.vvp -s xcheck_tb tests/xcheck_tb.v rtl/model/fakeram_256x64.sv \
+    $out/cells_L.v $out/cells_SL.v $out/physical.v $sources 2> $out/compile.log || { cat $out/compile.log; echo "XCHECK FAIL: compile"; exit 1; }
+vvp -n $out/xcheck.vvp $mode "$@" | tee $out/xcheck.log
+grep -q "^XCHECK PASS" $out/xcheck.log
diff -ruN -x model a/tb/brenta_smi_tb.sv b/tb/brenta_smi_tb.sv
--- a/tb/brenta_smi_tb.sv
+++ b/tb/brenta_smi_tb.sv
@@ -669,7 +669,10 @@
   // depending on whether the APB side saw its end before the reset.
   localparam int RECENT_END_CYCLES = 200;
 
+  int core_resets = 0;
+
   function automatic void apply_core_reset();
+    core_resets++;
     for (int s = 0; s < STREAMS; s++) begin
       if (run_active[s] || run_serving[s]) begin
         if (run_expect_done[s]) model_aborted[s] = 1'b1;
@@ -855,6 +858,7 @@
   int apb_wait_limit = 1;
   logic [31:0] apb_rdata = '0;
   bit apb_slverr = 1'b0;
+  logic apb_irq = 1'b0;
   bit apb_taken = 1'b0;
   event apb_access_phase;
 
@@ -879,6 +883,7 @@
       apb_taken = 1'b1;
       apb_rdata = prdata;
       apb_slverr = pslverr;
+      apb_irq = irq;
       apb_done_cycle = cycle;
       apb_accesses++;
     end else if (pready_required) begin
@@ -1637,6 +1642,229 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Run: STATUS at every pclk edge across a core reset
+
+  localparam int SWEEP_OFFSETS = 9;
+  localparam int SWEEP_SLOTS = 8;
+  localparam real SWEEP_PULSE_NS = 1.3;
+  localparam real SWEEP_PCLK_NS = 10.0;
+  localparam real START_AGAIN_NS = 11 * SWEEP_PCLK_NS;
+
+  // access plans of a trial
+  localparam int PLAN_STATUS = 0;
+  localparam int PLAN_STATUS_FIRST = 1;
+  localparam int PLAN_DONE_ALL_FIRST = 2;
+  localparam int PLAN_STARTS = 3;
+  localparam int SWEEP_PLANS = 4;
+
+  // access kinds
+  localparam int SWEEP_READ_STATUS = 0;
+  localparam int SWEEP_READ_DONE_ALL = 1;
+  localparam int SWEEP_START = 2;
+
+  int sweep_spares [5] = '{0, 2, 3, 4, 5};
+  int sweep_next_spare = 0;
+  bit sweep_fallen = 1'b0;
+  realtime sweep_fall = 0.0;
+  bit sweep_aborted_seen = 1'b0;
+  bit sweep_refusal_seen = 1'b0;
+  bit sweep_restarted = 1'b0;
+  int sweep_resets_before = 0;
+  int sweep_idle_edge = 0;
+  int sweep_refusal_edge = 0;
+  int sweep_restart_edge = 0;
+
+  function automatic int edge_after_fall(realtime at);
+    if (!sweep_fallen || at < sweep_fall) return 0;
+    return int'($ceil((at - sweep_fall) / SWEEP_PCLK_NS));
+  endfunction
+
+  function automatic int sweep_kind(int plan, int slot);
+    case (plan)
+      PLAN_STATUS: return SWEEP_READ_STATUS;
+      PLAN_STATUS_FIRST: return slot % 2 == 0 ? SWEEP_READ_STATUS : SWEEP_READ_DONE_ALL;
+      PLAN_DONE_ALL_FIRST: return slot % 2 == 0 ? SWEEP_READ_DONE_ALL : SWEEP_READ_STATUS;
+      default: return (sweep_restarted || sweep_next_spare >= 5) ? SWEEP_READ_STATUS : SWEEP_START;
+    endcase
+  endfunction
+
+  // A START taken after the model applied the core reset is never taken by the core, so it only reads ABORTED.
+  // One taken earlier is cut short by the reset, and one taken after a refusal runs to its end.
+  function automatic void sweep_start_taken(int s);
+    begin_run(s);
+    if (sweep_refusal_seen) begin
+      sweep_restarted = 1'b1;
+      sweep_restart_edge = edge_after_fall($realtime);
+    end else if (core_resets != sweep_resets_before) begin
+      run_active[s] = 1'b0;
+      run_killed[s] = 1'b1;
+      run_expect_done[s] = 1'b0;
+      model_aborted[s] = 1'b1;
+    end
+    sweep_next_spare++;
+  endfunction
+
+  // Stream 1 reads either BUSY or ABORTED, and irq follows ABORTED at every edge, since only its enable is set.
+  function automatic void check_sweep_status(logic [31:0] status, logic irq_level, string where);
+    if (status[2:0] == 3'b000)
+      fail($sformatf("%s: stream 1 reads STATUS %h, with BUSY, DONE and ABORTED all 0 after its START was accepted",
+                     where, status));
+    if (status[1]) fail($sformatf("%s: stream 1 reads DONE (STATUS %h) after a core reset cut it short", where, status));
+    if (status[1] && status[2]) fail($sformatf("%s: stream 1 reads both DONE and ABORTED", where));
+    if (status[0] && status[2]) fail($sformatf("%s: stream 1 reads BUSY and ABORTED together", where));
+    if (status[3]) fail($sformatf("%s: stream 1 reads CLAIMED", where));
+    if (sweep_aborted_seen && !status[2])
+      fail($sformatf("%s: stream 1 reads STATUS %h after it had read ABORTED", where, status));
+    if (irq_level !== status[2])
+      fail($sformatf("%s: irq %0d while STATUS of stream 1 shows ABORTED %0d, with IRQ_ENABLE %b", where, irq_level,
+                     status[2], model_irq_enable));
+    if (status[2] && !sweep_aborted_seen) sweep_idle_edge = edge_after_fall($realtime);
+    if (status[2]) sweep_aborted_seen = 1'b1;
+  endfunction
+
+  function automatic void check_sweep_done_all(logic [31:0] done, logic irq_level, bit spares_quiet, string where);
+    if (done[5:0] != 6'b0) fail($sformatf("%s: DONE_ALL reads DONE bits %b, no stream has ended", where, done[5:0]));
+    if (spares_quiet && (done[13:8] & 6'b111101) != 6'b0)
+      fail($sformatf("%s: DONE_ALL reads ABORTED bits %b, only stream 1 was started", where, done[13:8]));
+    if (sweep_aborted_seen && !done[9])
+      fail($sformatf("%s: DONE_ALL reads ABORTED of stream 1 as 0 after STATUS or DONE_ALL had read it as 1", where));
+    if (irq_level !== done[9])
+      fail($sformatf("%s: irq %0d while DONE_ALL shows ABORTED %0d for stream 1, with IRQ_ENABLE %b", where, irq_level,
+                     done[9], model_irq_enable));
+    if (done[9] && !sweep_aborted_seen) sweep_idle_edge = edge_after_fall($realtime);
+    if (done[9]) sweep_aborted_seen = 1'b1;
+  endfunction
+
+  // Until the first refusal, a START of an idle stream is refused exactly when irq shows stream 1 as ABORTED.
+  // After that the APB side must take a START again within START_AGAIN_NS of the rising reset.
+  function automatic void check_sweep_start(int s, bit refused, logic irq_level, string where);
+    if (refused && !irq_level)
+      fail($sformatf("%s: START of idle stream %0d refused while stream 1 still reads BUSY (irq low)", where, s));
+    if (!refused && irq_level && !sweep_refusal_seen)
+      fail($sformatf("%s: START of stream %0d accepted after stream 1 read ABORTED with irq high", where, s));
+    if (refused && sweep_fallen && $realtime - sweep_fall - SWEEP_PULSE_NS > START_AGAIN_NS)
+      fail($sformatf("%s: START of stream %0d still refused %0.1f ns after rst_core_n rose", where, s,
+                     $realtime - sweep_fall - SWEEP_PULSE_NS));
+    if (refused && !sweep_refusal_seen) sweep_refusal_edge = edge_after_fall($realtime);
+    if (refused) sweep_refusal_seen = 1'b1;
+    else sweep_start_taken(s);
+  endfunction
+
+  function automatic void check_sweep_access(int kind, int s, bit spares_quiet, string what);
+    string where = $sformatf("%s, pclk edge %0d after the fall", what, edge_after_fall($realtime));
+    if (!apb_taken) begin
+      fail($sformatf("%s: access not completed", where));
+      return;
+    end
+    if (kind != SWEEP_START && apb_slverr) fail($sformatf("%s: read refused", where));
+    case (kind)
+      SWEEP_READ_STATUS: check_sweep_status(apb_rdata, apb_irq, where);
+      SWEEP_READ_DONE_ALL: check_sweep_done_all(apb_rdata, apb_irq, spares_quiet, where);
+      default: check_sweep_start(s, apb_slverr, apb_irq, where);
+    endcase
+  endfunction
+
+  // Start stream 1, pull rst_core_n low for SWEEP_PULSE_NS at the given clk_core falling edge after pclk edge
+  // START + 3, and run back-to-back accesses from edge START + 2 + shift, so that the two shifts complete an
+  // access at every pclk edge.
+  task automatic status_sweep_trial(input int offset, input int plan, input int shift);
+    string what = $sformatf("fall at clk_core offset %0d, plan %0d, shift %0d", offset, plan, shift);
+    sweep_fallen = 1'b0;
+    sweep_aborted_seen = 1'b0;
+    sweep_refusal_seen = 1'b0;
+    sweep_restarted = 1'b0;
+    sweep_next_spare = 0;
+    sweep_idle_edge = 0;
+    sweep_refusal_edge = 0;
+    sweep_restart_edge = 0;
+    clear_status();
+    start_stream(1, 1'b0, {what, ", START of stream 1"});
+    sweep_resets_before = core_resets;
+
+    fork
+      begin
+        wait_pclk(3);
+        @(negedge clk_core);
+        repeat (offset) @(negedge clk_core);
+        sweep_fall = $realtime;
+        sweep_fallen = 1'b1;
+        rst_core_n = 1'b0;
+        #(SWEEP_PULSE_NS);
+        rst_core_n = 1'b1;
+      end
+      begin
+        if (shift != 0) wait_pclk(1);
+        for (int slot = 0; slot < SWEEP_SLOTS; slot++) begin
+          int kind = sweep_kind(plan, slot);
+          int spare = sweep_spares[sweep_next_spare < 5 ? sweep_next_spare : 0];
+          logic [11:0] address;
+          case (kind)
+            SWEEP_READ_STATUS: address = 12'(64 * 1) + REG_STATUS;
+            SWEEP_READ_DONE_ALL: address = REG_DONE_ALL;
+            default: address = 12'(64 * spare) + REG_START;
+          endcase
+          apb_access(kind == SWEEP_START, address, 32'h1);
+          check_sweep_access(kind, spare, plan != PLAN_STARTS, what);
+        end
+      end
+    join
+
+    // Check what the trial saw, then let every stream end
+    if (plan == PLAN_STARTS && !sweep_refusal_seen) fail($sformatf("%s: no START was refused after the core reset", what));
+    if (plan != PLAN_STARTS && !sweep_aborted_seen) fail($sformatf("%s: stream 1 never read ABORTED", what));
+    wait_idle(6'h3F, 8, what);
+    check_irq(what);
+  endtask
+
+  task automatic test_reset_status();
+    int idle_first [SWEEP_OFFSETS];
+    int idle_last [SWEEP_OFFSETS];
+    int refusal_first [SWEEP_OFFSETS];
+    int refusal_last [SWEEP_OFFSETS];
+    int restart_last [SWEEP_OFFSETS];
+
+    fill_rows(0, 39);
+    set_ports(READY_ALWAYS, 100, OFFER_ALWAYS, 100);
+    reg_write(REG_IRQ_ENABLE, 32'h02);
+    program_stream(1, 32'h0, 0, loop_word(300, 1));
+    program_stream(0, 32'h0, 0, loop_word(40, 1));
+    program_stream(2, 32'h0, 100, loop_word(40, 1));
+    program_stream(3, 32'h0, 200, loop_word(40, 1));
+    program_stream(4, 32'h0, 1000, loop_word(40, 1));
+    program_stream(5, 32'h0, 1100, loop_word(40, 1));
+
+    // Sweep the fall over every clk_core phase of one pclk period
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      idle_first[offset] = 1000;
+      idle_last[offset] = 0;
+      refusal_first[offset] = 1000;
+      refusal_last[offset] = 0;
+      restart_last[offset] = 0;
+      for (int plan = 0; plan < SWEEP_PLANS; plan++) begin
+        for (int shift = 0; shift < 2; shift++) begin
+          status_sweep_trial(offset, plan, shift);
+          if (plan == PLAN_STARTS) begin
+            if (sweep_refusal_edge < refusal_first[offset]) refusal_first[offset] = sweep_refusal_edge;
+            if (sweep_refusal_edge > refusal_last[offset]) refusal_last[offset] = sweep_refusal_edge;
+            if (sweep_restart_edge > restart_last[offset]) restart_last[offset] = sweep_restart_edge;
+          end else begin
+            if (sweep_idle_edge < idle_first[offset]) idle_first[offset] = sweep_idle_edge;
+            if (sweep_idle_edge > idle_last[offset]) idle_last[offset] = sweep_idle_edge;
+          end
+        end
+      end
+      note($sformatf("fall at clk_core offset %0d: ABORTED first read at pclk edge %0d to %0d after the fall, first refusal at edge %0d to %0d, START taken again by edge %0d",
+                     offset, idle_first[offset], idle_last[offset], refusal_first[offset], refusal_last[offset],
+                     restart_last[offset]));
+    end
+
+    // Run stream 1 to its end after the sweep
+    clear_status();
+    restart_after_resets(1, "stream 1 after the sweep");
+    read_back(0, 39, "after the sweep");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run: APB reset
 
   task automatic apb_reset_pulse(input int low_cycles);
@@ -2706,9 +2934,7 @@
   // ---------------------------------------------------------------------------
   // Main sequence
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
+  function automatic void clear_runs();
     for (int s = 0; s < STREAMS; s++) begin
       run_started[s] = 1'b0;
       run_active[s] = 1'b0;
@@ -2723,23 +2949,41 @@
       first_word_cycle[s] = -1;
       last_word_cycle[s] = -1;
     end
-    $display("brenta_smi_tb: test %s, seed %0d", test_name, seed);
+  endfunction
 
-    bring_up();
-    case (test_name)
-      "workload": test_workload();
-      "reset_core": test_reset_core();
-      "reset_apb": test_reset_apb();
-      "dma": test_dma();
-      "backpressure": test_backpressure();
-      "repeat": test_repeat();
-      "refusals": test_refusals();
-      "indirect": test_indirect();
-      "contention": test_contention();
-      "collide": test_collide();
-      "trace": test_trace();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+  // A second test named by +then runs in the same run after a fresh bring-up.
+  // The case stays in one loop so that Verilator inlines every test once.
+  initial begin
+    string next_test = "";
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", next_test));
+    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
+    $display("brenta_smi_tb: test %s%s, seed %0d", test_name, next_test == "" ? "" : {" then ", next_test}, seed);
+
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1) begin
+        if (next_test == "") break;
+        test_name = next_test;
+        note("starting the second test");
+      end
+      clear_runs();
+      bring_up();
+      case (test_name)
+        "workload": test_workload();
+        "reset_core": test_reset_core();
+        "reset_status": test_reset_status();
+        "reset_apb": test_reset_apb();
+        "dma": test_dma();
+        "backpressure": test_backpressure();
+        "repeat": test_repeat();
+        "refusals": test_refusals();
+        "indirect": test_indirect();
+        "contention": test_contention();
+        "collide": test_collide();
+        "trace": test_trace();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
 
     wait_core(20);
     note($sformatf("finished, %0d DMA lines and %0d APB accesses", dma_lines, apb_accesses));
diff -ruN -x model a/tests/crossing/crossing_tb.sv b/tests/crossing/crossing_tb.sv
--- a/tests/crossing/crossing_tb.sv
+++ b/tests/crossing/crossing_tb.sv
@@ -424,6 +424,201 @@
     end
   endtask
 
+  // Watch the stream through two resets that overlap
+  bit overlap_watch = 1'b0;
+  bit watch_core_first = 1'b0;
+  bit owed = 1'b0;
+  bit apb_reset_seen = 1'b0;
+  bit core_reset_taken = 1'b0;
+  bit seen_before_apb_reset = 1'b0;
+  bit fresh_accepted = 1'b0;
+  bit hold_hit = 1'b0;
+  bit hold_phase_seen = 1'b0;
+  int aborts = 0;
+  int dones = 0;
+  int overlaps_hit = 0;
+  int overlaps_run = 0;
+
+  always @(posedge pclk) begin
+    if (overlap_watch) begin
+      if (apb_rst) begin
+        if (!apb_reset_seen && watch_core_first) begin
+          hold_hit = u_cdc.core_hold;
+          hold_phase_seen = u_cdc.core_phase;
+        end
+        apb_reset_seen = 1'b1;
+        owed = 1'b0;
+      end else begin
+        if (core_reset_seen && !apb_reset_seen) seen_before_apb_reset = 1'b1;
+        if (done_event[STREAM]) begin
+          dones++;
+          if (!owed) fail("DONE for a START that was already reported");
+          owed = 1'b0;
+        end
+        if (abort_event[STREAM]) begin
+          aborts++;
+          if (!owed) fail("ABORTED for a START that was already reported");
+          owed = 1'b0;
+        end
+      end
+
+      // Check that both halves are clear when a START is accepted after the resets
+      if (|start_accept) begin
+        if (!apb_reset_seen || !core_reset_taken)
+          fail("START accepted before both resets took effect");
+        if (u_cdc.request_toggle !== '0 || u_cdc.ack_seen !== '0 || u_cdc.ack_pclk !== '0)
+          fail($sformatf("START accepted with the pclk half not clear (request %b, ack_seen %b, ack %b)",
+                         u_cdc.request_toggle, u_cdc.ack_seen, u_cdc.ack_pclk));
+        if (u_cdc.request_seen !== '0 || u_cdc.ack_toggle !== '0 || u_cdc.request_core !== '0 || active !== '0)
+          fail($sformatf("START accepted with the core half not clear (request_seen %b, ack %b, request %b, active %b)",
+                         u_cdc.request_seen, u_cdc.ack_toggle, u_cdc.request_core, active));
+        fresh_accepted = 1'b1;
+        owed = 1'b1;
+      end
+    end
+  end
+
+  always @(posedge clk_core) begin
+    if (overlap_watch) begin
+      if (core_rst) begin
+        if (!core_reset_taken && !watch_core_first) begin
+          hold_hit = u_cdc.apb_hold;
+          hold_phase_seen = u_cdc.apb_phase;
+        end
+        core_reset_taken = 1'b1;
+      end else if (core_reset_taken && !fresh_accepted && |start) begin
+        fail($sformatf("core took stream %b after the resets with no START accepted", start));
+      end
+    end
+  end
+
+  // Give the next reset of one domain the hold phase wanted.
+  // The phase is the inverse of the other side's answer, so one extra reset flips it.
+  task automatic set_hold_phase(input bit core_side, input bit phase_wanted);
+    bit answer;
+    answer = core_side ? u_cdc.apb_answer : u_cdc.core_answer;
+    if (answer == phase_wanted) begin
+      if (core_side) begin
+        @(negedge clk_core);
+        rst_core_n = 1'b0;
+        @(negedge clk_core);
+        rst_core_n = 1'b1;
+      end else begin
+        @(negedge pclk);
+        presetn = 1'b0;
+        repeat (2) @(negedge pclk);
+        presetn = 1'b1;
+      end
+      repeat (20) @(posedge pclk);
+    end
+    answer = core_side ? u_cdc.apb_answer : u_cdc.core_answer;
+    if (answer == phase_wanted) fail($sformatf("answer still %0d after a reset to flip it", answer));
+  endtask
+
+  // Place a one-cycle core reset and an APB reset of apb_cycles pclk cycles, both counted from one pclk edge.
+  // rst_core_n falls core_delay pclk cycles and phase clk_core edges after it, and presetn at the pclk negedge
+  // apb_delay cycles after it.
+  task automatic place_resets(input int core_delay, input int apb_delay, input int phase, input int apb_cycles);
+    @(posedge pclk);
+    fork
+      begin
+        repeat (core_delay) @(posedge pclk);
+        repeat (phase) @(posedge clk_core);
+        @(negedge clk_core);
+        rst_core_n = 1'b0;
+        @(negedge clk_core);
+        rst_core_n = 1'b1;
+      end
+      begin
+        repeat (apb_delay + 1) @(negedge pclk);
+        presetn = 1'b0;
+        repeat (apb_cycles) @(negedge pclk);
+        presetn = 1'b1;
+      end
+    join
+  endtask
+
+  // A START runs into a core reset and an APB reset that overlap. The first reset's hold, of phase
+  // hold_phase, still waits for its answer when the second reset arrives. The START must end in ABORTED if
+  // the APB side saw the core reset before its own reset and in neither bit otherwise, the core must take
+  // nothing until a fresh START, and that START must run alone to DONE.
+  task automatic overlap_once(input logic [SIGNALS-1:0] late, input int phase, input bit core_first,
+                              input bit hold_phase, input int starts, input int apb_cycles, input int offset);
+    logic [31:0] status;
+    int taken_before;
+    power_up(late);
+    program_stream();
+    set_hold_phase(core_first, hold_phase);
+    program_stream();
+    repeat (starts) run_to_done("START before the resets");
+    run_cycles = 100000;
+    write_reg(REG_START, 32'h1);
+    repeat (4) @(posedge pclk);
+    if (!active[STREAM]) fail("START before the resets not running");
+
+    // Arm the watch
+    owed = 1'b1;
+    apb_reset_seen = 1'b0;
+    core_reset_taken = 1'b0;
+    seen_before_apb_reset = 1'b0;
+    fresh_accepted = 1'b0;
+    hold_hit = 1'b0;
+    aborts = 0;
+    dones = 0;
+    watch_core_first = core_first;
+    overlap_watch = 1'b1;
+
+    // Overlap the resets
+    if (core_first) place_resets(2, offset, phase, apb_cycles);
+    else place_resets(offset + 2, 0, phase, apb_cycles);
+    repeat (4) @(posedge pclk);
+    if (!apb_reset_seen || !core_reset_taken) fail("a reset did not take effect");
+    overlaps_run++;
+    if (hold_hit) begin
+      overlaps_hit++;
+      if (hold_phase_seen != hold_phase)
+        fail($sformatf("waiting hold has phase %0d, expected %0d", hold_phase_seen, hold_phase));
+    end
+
+    // Check what the START before the resets reported
+    wait_idle(40, status);
+    program_stream();
+    read_status(status);
+    if (owed) fail("START before the resets ended in neither DONE, ABORTED nor the APB reset");
+    if (dones != 0) fail("DONE for a stream that the core reset killed");
+    if (seen_before_apb_reset && aborts != 1)
+      fail($sformatf("%0d ABORTED for a START whose core reset the APB side saw first", aborts));
+    if (!seen_before_apb_reset && aborts != 0)
+      fail($sformatf("%0d ABORTED for a START that the APB reset cleared", aborts));
+    if (status[2:1] !== 2'b00) fail($sformatf("DONE %0d ABORTED %0d after the APB reset", status[1], status[2]));
+
+    // Run a fresh START alone to DONE
+    taken_before = takes;
+    run_cycles = 20;
+    start_when_allowed("fresh START after the resets");
+    wait_idle(40, status);
+    if (status[2:1] !== 2'b01) fail($sformatf("fresh START after the resets: DONE %0d ABORTED %0d", status[1], status[2]));
+    if (takes != taken_before + 1) fail($sformatf("%0d takes for the fresh START after the resets", takes - taken_before));
+    overlap_watch = 1'b0;
+    write_reg(REG_STATUS, 32'h6);
+    run_to_done("second START after the resets");
+  endtask
+
+  // Sweep the second reset's arrival over the first one's hold, for one and two pclk cycles of APB reset
+  // and for a START of either request value
+  task automatic overlapping_resets(input logic [SIGNALS-1:0] late, input int phase, input bit core_first,
+                                    input bit hold_phase);
+    for (int starts = 1; starts <= 2; starts++)
+      for (int apb_cycles = 1; apb_cycles <= 2; apb_cycles++)
+        for (int offset = 0; offset < 5; offset++) begin
+          string outer;
+          outer = case_name;
+          case_name = $sformatf("%s starts=%0d apb_cycles=%0d offset=%0d", outer, starts, apb_cycles, offset);
+          overlap_once(late, phase, core_first, hold_phase, starts, apb_cycles, offset);
+          case_name = outer;
+        end
+  endtask
+
   // Sweep every set of late signals over clk_core phases
   initial begin
     int phases = 9;
@@ -437,12 +632,17 @@
     void'($value$plusargs("case=%s", only));
     $display("crossing: late-signal sets %0d to %0d, %0d phases", first_mask, last_mask, phases);
 
-    for (int kind = 0; kind < 5; kind++) begin
+    for (int kind = 0; kind < 9; kind++) begin
       int kind_failed;
       string kind_name;
       kind_failed = 0;
+      overlaps_hit = 0;
+      overlaps_run = 0;
       kind_name = kind == 0 ? "core_reset_second_start" : kind == 1 ? "apb_reset_idle"
-                : kind == 2 ? "apb_reset_running" : kind == 3 ? "core_reset_near_end" : "start_after_core_reset";
+                : kind == 2 ? "apb_reset_running" : kind == 3 ? "core_reset_near_end"
+                : kind == 4 ? "start_after_core_reset"
+                : kind == 5 ? "apb_reset_in_core_hold_phase0" : kind == 6 ? "apb_reset_in_core_hold_phase1"
+                : kind == 7 ? "core_reset_in_apb_hold_phase0" : "core_reset_in_apb_hold_phase1";
       if (only != "" && only != kind_name) continue;
       for (int mask = first_mask; mask <= last_mask; mask++) begin
         for (int phase = 0; phase < (kind == 3 ? 3 * phases : phases); phase++) begin
@@ -454,7 +654,11 @@
             1: apb_reset_idle(SIGNALS'(mask), phase);
             2: apb_reset_running(SIGNALS'(mask), phase);
             3: core_reset_near_end(SIGNALS'(mask), 18 + phase);
-            default: start_after_core_reset(SIGNALS'(mask), phase);
+            4: start_after_core_reset(SIGNALS'(mask), phase);
+            5: overlapping_resets(SIGNALS'(mask), phase, 1'b1, 1'b0);
+            6: overlapping_resets(SIGNALS'(mask), phase, 1'b1, 1'b1);
+            7: overlapping_resets(SIGNALS'(mask), phase, 1'b0, 1'b0);
+            default: overlapping_resets(SIGNALS'(mask), phase, 1'b0, 1'b1);
           endcase
           if (case_errors != 0) begin
             failed_cases++;
@@ -462,7 +666,11 @@
           end
         end
       end
-      $display("crossing: %s, %0d cases failed", kind_name, kind_failed);
+      if (kind >= 5)
+        $display("crossing: %s, %0d cases failed, the hold still waiting in %0d of %0d overlaps",
+                 kind_name, kind_failed, overlaps_hit, overlaps_run);
+      else
+        $display("crossing: %s, %0d cases failed", kind_name, kind_failed);
     end
     if (only == "" || only == "start_after_core_reset")
       $display("crossing: first START after a core reset at pclk edge %0d with no signal late, %0d with signals late",
diff -ruN -x model a/tests/xcheck_tb.v b/tests/xcheck_tb.v
--- a/tests/xcheck_tb.v
+++ b/tests/xcheck_tb.v
@@ -16,38 +16,101 @@
   integer cycle = 0;
   integer unknown = 0;
   integer checked = 0;
+  integer errors = 0;
   integer hold_reset = 12;
+  integer rd0_words = 0;
+  integer polls = 0;
+  reg busy_seen = 1'b0;
+  reg done_seen = 1'b0;
+  reg refused = 1'b0;
+  reg [31:0] status = 32'd0;
 
   `include "brenta_smi_instance.vh"
 
   always #0.588 clk_core = ~clk_core;
   always #5.0 pclk = ~pclk;
 
-  // Check the control outputs once reset has acted
-  always @(negedge clk_core) begin
-    cycle = cycle + 1;
+  // Check the control outputs shortly after every clock edge once reset has acted
+  always @(clk_core) begin
+    #0.1;
+    if (clk_core) cycle = cycle + 1;
     if (cycle > 4) begin
       checked = checked + 1;
       if (^{rd_valid, rd_last, wr_ready, dma_req_ready, dma_rsp_valid} === 1'bx) begin
         unknown = unknown + 1;
         if (unknown <= 5)
-          $display("unknown core control output at cycle %0d: rd_valid %b rd_last %b wr_ready %b dma_req_ready %b dma_rsp_valid %b",
-                   cycle, rd_valid, rd_last, wr_ready, dma_req_ready, dma_rsp_valid);
+          $display("unknown core control output at cycle %0d after the %0s edge: rd_valid %b rd_last %b wr_ready %b dma_req_ready %b dma_rsp_valid %b",
+                   cycle, clk_core ? "rising" : "falling", rd_valid, rd_last, wr_ready, dma_req_ready, dma_rsp_valid);
       end
     end
   end
 
-  always @(negedge pclk) begin
+  always @(pclk) begin
+    #0.1;
     if (cycle > 40) begin
       checked = checked + 1;
       if (^{pready, pslverr, irq} === 1'bx) begin
         unknown = unknown + 1;
         if (unknown <= 5)
-          $display("unknown APB control output at %0t: pready %b pslverr %b irq %b", $time, pready, pslverr, irq);
+          $display("unknown APB control output at %0t after the %0s edge: pready %b pslverr %b irq %b", $time,
+                   pclk ? "rising" : "falling", pready, pslverr, irq);
+      end
+    end
+  end
+
+  // Count rd0 words in mid-cycle, since rd0_ready stays high
+  always @(negedge clk_core) begin
+    if (rst_core_n && rd_valid[0] === 1'b1) begin
+      rd0_words = rd0_words + 1;
+      if (rd_last[0] !== (rd0_words == 4)) begin
+        errors = errors + 1;
+        $display("rd0_last is %b on word %0d of 4", rd_last[0], rd0_words);
       end
     end
+    if (rst_core_n && ((|rd_valid[3:1]) === 1'b1 || (|wr_ready) === 1'b1 || dma_rsp_valid === 1'b1)) begin
+      errors = errors + 1;
+      if (errors <= 5)
+        $display("transfer offered by an idle port at cycle %0d: rd_valid %b wr_ready %b dma_rsp_valid %b",
+                 cycle, rd_valid, wr_ready, dma_rsp_valid);
+    end
   end
 
+  // One APB access. Outputs are sampled in the access phase before the completing edge, since a START
+  // changes pslverr and STATUS at that edge.
+  task apb_access(input write, input [11:0] address, input [31:0] data, output [31:0] read_data, output error);
+    begin
+      @(negedge pclk);
+      psel = 1'b1;
+      penable = 1'b0;
+      pwrite = write;
+      paddr = address;
+      pwdata = data;
+      @(negedge pclk);
+      penable = 1'b1;
+      #1;
+      read_data = prdata;
+      error = pslverr;
+      if (pready !== 1'b1) begin
+        errors = errors + 1;
+        $display("pready %b in the access phase of %s %h", pready, write ? "a write to" : "a read of", address);
+      end
+      @(posedge pclk);
+      @(negedge pclk);
+      psel = 1'b0;
+      penable = 1'b0;
+    end
+  endtask
+
+  task reg_write(input [11:0] address, input [31:0] data);
+    begin
+      apb_access(1'b1, address, data, status, refused);
+      if (refused !== 1'b0) begin
+        errors = errors + 1;
+        $display("write of %h to %h: pslverr %b, expected 0", data, address, refused);
+      end
+    end
+  endtask
+
   initial begin
     if ($value$plusargs("hold_reset=%d", hold_reset))
       $display("reset held for %0d pclk cycles", hold_reset);
@@ -57,8 +120,65 @@
     presetn = 1'b1;
     $display("resets released, running idle");
     repeat (10) @(posedge pclk);
-    $display("checked %0d samples, %0d unknown", checked, unknown);
-    if (unknown == 0 && checked > 0)
+
+    // Stay idle on a gate netlist, whose address generators go unknown once a stream runs
+    if ($test$plusargs("idle")) begin
+      repeat (40) @(posedge pclk);
+      $display("checked %0d samples, %0d unknown, %0d other errors", checked, unknown, errors);
+      if (unknown == 0 && errors == 0 && checked > 0)
+        $display("XCHECK PASS");
+      else
+        $display("XCHECK FAIL");
+      $finish;
+    end
+
+    // Program stream 0 for four words and start it
+    $display("programming stream 0 for four words");
+    reg_write(12'h004, 32'h00000000);
+    reg_write(12'h008, 32'h00010004);
+    reg_write(12'h00C, 32'h00000001);
+    reg_write(12'h010, 32'h00000001);
+    reg_write(12'h014, 32'h00000001);
+    $display("starting stream 0");
+    reg_write(12'h018, 32'h00000001);
+
+    // Poll STATUS until it reads BUSY and then DONE
+    while (!done_seen && polls < 20) begin
+      apb_access(1'b0, 12'h01C, 32'h0, status, refused);
+      polls = polls + 1;
+      if (refused !== 1'b0 || ^status === 1'bx) begin
+        errors = errors + 1;
+        $display("STATUS of stream 0 read %h with pslverr %b", status, refused);
+        polls = 20;
+      end else if (status == 32'h1) begin
+        busy_seen = 1'b1;
+      end else if (status == 32'h2) begin
+        done_seen = 1'b1;
+      end else begin
+        errors = errors + 1;
+        $display("STATUS of stream 0 read %h, expected BUSY (1) or DONE (2)", status);
+        polls = 20;
+      end
+    end
+    if (!busy_seen) begin
+      errors = errors + 1;
+      $display("STATUS of stream 0 never read BUSY");
+    end
+    if (!done_seen) begin
+      errors = errors + 1;
+      $display("STATUS of stream 0 did not read DONE within %0d reads", polls);
+    end else begin
+      $display("stream 0 read BUSY and then DONE in %0d STATUS reads", polls);
+    end
+
+    // Watch the idle block a little longer
+    repeat (10) @(posedge pclk);
+    if (rd0_words != 4) begin
+      errors = errors + 1;
+      $display("rd0 moved %0d words, expected 4", rd0_words);
+    end
+    $display("checked %0d samples, %0d unknown, %0d other errors", checked, unknown, errors);
+    if (unknown == 0 && errors == 0 && checked > 0)
       $display("XCHECK PASS");
     else
       $display("XCHECK FAIL");
