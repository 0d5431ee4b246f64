--- a/tb/kivu_doa_tb.sv
+++ b/tb/kivu_doa_tb.sv
@@ -23,6 +23,8 @@
   localparam logic [15:0] ADDR_DET_CYCLES = 16'h0118;
   localparam logic [15:0] ADDR_POS = 16'h0200;
 
+  localparam logic [15:0] VERSION = 16'h0002;
+
   localparam logic [31:0] CTRL_RESET = 32'h0000_0300;
   localparam logic [31:0] CTRL_MASK = 32'h0000_0307;
 
@@ -560,6 +562,17 @@
     set_ctrl(own_copy, 1'b1, case_limit(number));
   endtask
 
+  // DROP_COUNT clears on its read, so the bench adds up what its reads returned
+  // since the last core reset and compares the sum with the drops it caused.
+  int drops_read = 0;
+
+  task automatic drop_total(output logic [31:0] total);
+    logic [31:0] data;
+    reg_read(ADDR_DROP_COUNT, data);
+    drops_read += int'(data);
+    total = 32'(drops_read);
+  endtask
+
   // resets, asserted and held for the minimum lengths
   int core_epoch = 0;
   int cfg_epoch = 0;
@@ -581,6 +594,7 @@
   task automatic core_reset_assert();
     core_rst_n <= 1'b0;
     core_epoch++;
+    drops_read = 0;
     positions_loaded = -1;
     ctrl_shadow = CTRL_RESET;
     thresh_shadow = '0;
@@ -715,15 +729,20 @@
 
   // counters and status
   task automatic check_counts(input int finished, input int dropped);
+    logic [31:0] total;
     reg_check(ADDR_DET_COUNT, finished, "DET_COUNT");
-    reg_check(ADDR_DROP_COUNT, dropped, "DROP_COUNT");
+    drop_total(total);
+    if (total !== 32'(dropped)) fail($sformatf("DROP_COUNT reads add up to %0d, expected %0d", total, dropped));
   endtask
 
+  logic [31:0] newton_read = '0;
+
   task automatic check_detection_cycles(input int number);
     logic [31:0] cycles;
     logic [31:0] newton;
     reg_read(ADDR_DET_CYCLES, cycles);
     reg_read(ADDR_NEWTON_MAX, newton);
+    newton_read = newton;
     if (lanes == CASE_LANES && cycles != case_cycles(number))
       fail($sformatf("case %0d: DET_CYCLES %0d, model %0d", number, cycles, case_cycles(number)));
     if (newton > (128 + lanes - 1) / lanes + 24)
@@ -742,6 +761,7 @@
     logic [31:0] det_count_last;
     logic [31:0] newton_last;
     det_count_last = finished;
+    // this read clears NEWTON_MAX, so the polls below see this detection's updates only
     reg_read(ADDR_NEWTON_MAX, newton_last);
     for (int poll = 0; poll < 20000; poll++) begin
       reg_read(ADDR_STATUS, status);
@@ -758,8 +778,7 @@
                        cycles_before, case_cycles(number)));
 
       reg_read(ADDR_NEWTON_MAX, data);
-      if (data < newton_last) fail($sformatf("NEWTON_MAX reads %0d after %0d", data, newton_last));
-      newton_last = data;
+      if (data > (128 + lanes - 1) / lanes + 24) fail($sformatf("NEWTON_MAX reads %0d during a detection", data));
       poll_reads += 4;
     end
     fail("solver never idle");
@@ -779,7 +798,7 @@
 
     reg_read(ADDR_ID, id);
     lanes = int'(id[7:0]);
-    if (id[31:16] !== 16'h0001 || id[15:8] !== 8'h00 || lanes < 2 || lanes > 6)
+    if (id[31:16] !== VERSION || id[15:8] !== 8'h00 || lanes < 2 || lanes > 6)
       fail($sformatf("ID reads %h", id));
     if (lanes != CASE_LANES) $display("note: LANES is %0d, the model's cycle counts are for %0d and are not compared", lanes, CASE_LANES);
   endtask
@@ -877,7 +896,7 @@
     end
     if (last_word_cycles.size() != count) fail($sformatf("%0d detections finished, sent %0d", last_word_cycles.size(), count));
     check_detection_cycles(CASE_WORKLOAD_0 + count - 1);
-    reg_read(ADDR_NEWTON_MAX, newton);
+    newton = newton_read;
     check_counts(count, 0);
     if (det_latency == 0 || res_latency == 0) fail("feed-through latency not measured on both buses");
     if (det_latency > 3 || res_latency > 3)
@@ -901,7 +920,7 @@
     power_on();
 
     // reset values
-    reg_check(ADDR_ID, {16'h0001, 8'h00, 8'(lanes)}, "ID");
+    reg_check(ADDR_ID, {VERSION, 8'h00, 8'(lanes)}, "ID");
     reg_check(ADDR_SCRATCH, 32'd0, "SCRATCH");
     reg_check(ADDR_PORT_STATUS, 32'd1, "PORT_STATUS");
     reg_check(ADDR_CTRL, CTRL_RESET, "CTRL");
@@ -938,7 +957,7 @@
     reg_check(ADDR_SCRATCH, 32'hA5A5_5A5A, "SCRATCH after refused writes");
     reg_check(ADDR_CTRL, 32'h0000_0105, "CTRL after refused writes");
     reg_check(ADDR_THRESH, 32'h2345_6789, "THRESH after refused writes");
-    reg_check(ADDR_ID, {16'h0001, 8'h00, 8'(lanes)}, "ID after a refused write");
+    reg_check(ADDR_ID, {VERSION, 8'h00, 8'(lanes)}, "ID after a refused write");
     reg_check(ADDR_STATUS, 32'd0, "STATUS after a refused write");
 
     // POS while busy
@@ -1034,7 +1053,7 @@
     @(negedge core_clk);
     core_reset_assert();
     hold_low(32, 4);
-    reg_check(ADDR_ID, {16'h0001, 8'h00, 8'(lanes)}, "ID in a core reset");
+    reg_check(ADDR_ID, {VERSION, 8'h00, 8'(lanes)}, "ID in a core reset");
     reg_write(ADDR_SCRATCH, 32'h8765_4321);
     reg_check(ADDR_SCRATCH, 32'h8765_4321, "SCRATCH in a core reset");
     reg_check(ADDR_PORT_STATUS, 32'd0, "PORT_STATUS in a core reset");
@@ -1452,7 +1471,7 @@
     // its slot before the ninth first beat arrives. The ninth is dropped, and its beats pass east.
     wait_sent();
     reg_read(ADDR_STATUS, status);
-    reg_read(ADDR_DROP_COUNT, dropped);
+    drop_total(dropped);
     $display("after nine detections: STATUS %h, DROP_COUNT %0d", status, dropped);
     if (dropped !== 32'd1) fail($sformatf("DROP_COUNT %0d after nine detections into eight slots", dropped));
     if (status[3:0] < 4'd7 || status[3:0] > 4'd8 || !status[4]) fail($sformatf("STATUS %h with a full buffer", status));
@@ -1476,7 +1495,7 @@
     for (int n = 0; n < 4; n++) queue_detection(CASE_SINGLE_1, own_copy);
     wait_sent();
     reg_read(ADDR_STATUS, status);
-    reg_read(ADDR_DROP_COUNT, dropped);
+    drop_total(dropped);
     dropped = dropped - 32'd1;
     $display("after 12 detections: STATUS %h, %0d more dropped", status, dropped);
     if (status[3:0] < 4'd7 || status[3:0] > 4'd8 || !status[4]) fail($sformatf("STATUS %h with a full buffer", status));
@@ -1507,6 +1526,284 @@
     reg_check(ADDR_STATUS, 32'd0, "STATUS at the end");
   endtask
 
+  // clear on read
+  //
+  // A cut detection is one that another first beat of our tag ends early, so the bench knows
+  // every drop it causes. The sampling cycle of a core read is the EXECUTE state of the core
+  // half, which the reset sweeps probe in the design to tell a sampled read from one that was not.
+  function automatic int newton_bound();
+    return (128 + lanes - 1) / lanes + 24;
+  endfunction
+
+  int drops_caused = 0;
+
+  task automatic cut_detections(input int cuts, input int number);
+    for (int n = 0; n < cuts; n++) queue_beats(CASE_SINGLE_2, own_copy, 0, 5 + n, 0);
+    send_case(number);
+    drops_caused += cuts;
+  endtask
+
+  // DROP_COUNT and NEWTON_MAX read while detections are cut and solved, with register traffic
+  task automatic run_clear_read();
+    logic [31:0] data;
+    logic [31:0] total;
+    logic [31:0] newton_alone [4];
+    logic [31:0] newton_longest;
+    bit polling;
+    int reads;
+    startup(2);
+    reg_check(ADDR_ID, {VERSION, 8'h00, 8'(lanes)}, "ID");
+    apply_settings(CASE_SINGLE_0);
+    slot_percent = 10;
+    start_traffic();
+    drops_caused = 0;
+    reads = 0;
+
+    // each case alone first, for its NEWTON_MAX
+    for (int n = 0; n < 4; n++) begin
+      send_case(CASE_SINGLE_0 + n);
+      wait_results();
+      reg_read(ADDR_NEWTON_MAX, newton_alone[n]);
+      if (newton_alone[n] == 0 || newton_alone[n] > newton_bound())
+        fail($sformatf("NEWTON_MAX %0d after case %0d", newton_alone[n], CASE_SINGLE_0 + n));
+      reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX read again");
+    end
+
+    // then with reads all through the cut beats and the solving
+    for (int round = 0; round < 8; round++) begin
+      cut_detections(round % 3 + 1, CASE_SINGLE_0 + round % 4);
+      polling = 1'b1;
+      newton_longest = '0;
+      fork
+        begin
+          wait_sent();
+          wait_results();
+          polling = 1'b0;
+        end
+        while (polling) begin
+          drop_total(total);
+          if (round >= 4) begin
+            reg_read(ADDR_NEWTON_MAX, data);
+            if (data > newton_longest) newton_longest = data;
+          end
+          reads++;
+        end
+      join
+      check_counts(4 + round + 1, drops_caused);
+      reg_check(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT with no drop since the last read");
+      reg_read(ADDR_NEWTON_MAX, data);
+      if (data > newton_longest) newton_longest = data;
+      if (round < 4 && newton_longest != newton_alone[round % 4])
+        fail($sformatf("NEWTON_MAX %0d after case %0d, %0d when sent alone", newton_longest,
+                       CASE_SINGLE_0 + round % 4, newton_alone[round % 4]));
+      if (round >= 4 && newton_longest != newton_alone[round % 4])
+        fail($sformatf("NEWTON_MAX reads of case %0d peak at %0d, %0d when sent alone",
+                       CASE_SINGLE_0 + round % 4, newton_longest, newton_alone[round % 4]));
+      reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX with no update since the last read");
+    end
+    stop_traffic();
+    $display("%0d drops caused, %0d DROP_COUNT reads in flight", drops_caused, reads);
+    if (drops_read != drops_caused) fail($sformatf("DROP_COUNT reads add up to %0d, %0d caused", drops_read, drops_caused));
+  endtask
+
+  // writes to both are refused, and change and clear nothing
+  logic [31:0] newton_write_values [3] = '{32'd0, 32'd1, 32'hFFFF_FFFF};
+
+  task automatic run_clear_refused();
+    logic [31:0] newton;
+    startup(2);
+    apply_settings(CASE_SINGLE_0);
+    send_case(CASE_SINGLE_1);
+    wait_results();
+    reg_read(ADDR_NEWTON_MAX, newton);
+    if (newton == 0) fail("NEWTON_MAX zero after a detection");
+    reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX read again");
+
+    drops_caused = 0;
+    cut_detections(3, CASE_SINGLE_1);
+    wait_results();
+    foreach (newton_write_values[n]) begin
+      reg_refused(1'b1, ADDR_DROP_COUNT, newton_write_values[n]);
+      reg_refused(1'b1, ADDR_NEWTON_MAX, newton_write_values[n]);
+    end
+    reg_check(ADDR_DROP_COUNT, 32'd3, "DROP_COUNT after refused writes");
+    reg_check(ADDR_NEWTON_MAX, newton, "NEWTON_MAX after refused writes");
+    reg_check(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT read again");
+    reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX read again");
+    foreach (newton_write_values[n]) begin
+      reg_refused(1'b1, ADDR_DROP_COUNT, newton_write_values[n]);
+      reg_refused(1'b1, ADDR_NEWTON_MAX, newton_write_values[n]);
+    end
+    reg_check(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after refused writes to zero registers");
+    reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX after refused writes to zero registers");
+  endtask
+
+  // Both registers loaded with a known value: three drops and the NEWTON_MAX of CASE_SINGLE_1
+  logic [31:0] newton_known = '0;
+
+  task automatic load_known();
+    logic [31:0] data;
+    wait_ready();
+    apply_settings(CASE_SINGLE_0);
+    reg_read(ADDR_DROP_COUNT, data);
+    reg_read(ADDR_NEWTON_MAX, data);
+    cut_detections(3, CASE_SINGLE_1);
+    wait_results();
+  endtask
+
+  // A read in flight as each reset falls, at every cfg_clk cycle of the transfer, and a read
+  // in the first and second cycle after each reset. After a core reset both
+  // read zero. After a cfg reset alone a register holds its value unless the core half sampled
+  // the read, and then it is cleared and the value is lost. The ports can't show whether an
+  // abandoned read was sampled, so either value passes there, and the unit tests check the cycle.
+  int reset_outcomes [3][3] = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
+  int abandoned_cleared = 0;
+
+  task automatic clear_after_reset(input int kind, input logic [15:0] address, input logic [31:0] known,
+                                   input bit answered, input bit error, input logic [31:0] data,
+                                   input bit refusal_allowed, input bit abandoned, input string where);
+    logic [31:0] after;
+    if (answered && !error && data !== known)
+      fail($sformatf("%s: read of %h returns %h, held %h", where, address, data, known));
+    if (answered && error && (!refusal_allowed || data !== '0))
+      fail($sformatf("%s: read of %h refused with %h", where, address, data));
+    wait_ready();
+    if (kind != RESET_CFG)
+      reg_check(address, 32'd0, $sformatf("%s: register after a core reset", where));
+    else if (answered && !error)
+      reg_check(address, 32'd0, $sformatf("%s: register after an answered read", where));
+    else if (abandoned) begin
+      reg_read(address, after);
+      if (after !== 32'd0 && after !== known)
+        fail($sformatf("%s: register after an abandoned read reads %h, held %h", where, after, known));
+      if (after === 32'd0 && known !== 32'd0) abandoned_cleared++;
+    end else
+      reg_check(address, known, $sformatf("%s: register after a refused read", where));
+  endtask
+
+  task automatic run_clear_reset();
+    logic [31:0] data;
+    logic [31:0] known;
+    logic [15:0] address;
+    bit error;
+    bit aborted;
+    int span;
+    startup(1);
+    apply_settings(CASE_SINGLE_0);
+    send_case(CASE_SINGLE_1);
+    wait_results();
+    reg_read(ADDR_NEWTON_MAX, newton_known);
+    if (newton_known == 0) fail("NEWTON_MAX zero after a detection");
+    span = 10;
+
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int target = 0; target < 2; target++) begin
+        address = target == 0 ? ADDR_DROP_COUNT : ADDR_NEWTON_MAX;
+
+        // in flight as the reset falls; NEWTON_MAX only where its value outlives the reset
+        for (int offset = 0; offset <= span && (target == 0 || kind == RESET_CFG); offset++) begin
+          load_known();
+          known = target == 0 ? 32'd3 : newton_known;
+          fork
+            access(1'b0, address, '0, data, error, aborted);
+            begin
+              wait (port_locked);
+              @(negedge cfg_clk);
+              repeat (offset) @(negedge cfg_clk);
+              if (kind != RESET_CFG) core_reset_assert();
+              if (kind != RESET_CORE) cfg_reset_assert();
+              hold_low(kind == RESET_CFG ? 8 : 32, 4);
+              @(negedge cfg_clk);
+              if (kind != RESET_CFG) core_reset_release();
+              if (kind != RESET_CORE) cfg_reset_release();
+            end
+          join
+          reset_outcomes[kind][aborted ? 2 : error ? 1 : 0]++;
+          clear_after_reset(kind, address, known, !aborted, error, data, kind != RESET_CFG, aborted,
+                            $sformatf("%s %0d cycles into the read", reset_name(kind), offset));
+        end
+
+        // first and second cycle after the reset
+        for (int offset = 0; offset < 2; offset++) begin
+          load_known();
+          known = target == 0 ? 32'd3 : newton_known;
+          if (kind != RESET_CFG) known = '0;
+          @(negedge cfg_clk);
+          if (kind != RESET_CFG) core_reset_assert();
+          if (kind != RESET_CORE) cfg_reset_assert();
+          hold_low(kind == RESET_CFG ? 8 : 32, 4);
+          port_take();
+          @(negedge cfg_clk);
+          if (kind != RESET_CFG) core_reset_release();
+          if (kind != RESET_CORE) cfg_reset_release();
+          if (offset != 0) @(negedge cfg_clk);
+          access(1'b0, address, '0, data, error, aborted, 1'b1);
+          if (aborted) fail("first read after a reset aborted");
+          clear_after_reset(kind, address, known, 1'b1, error, data, 1'b1, 1'b0,
+                            $sformatf("read %0d cycles after %s", offset + 1, reset_name(kind)));
+        end
+      end
+      $display("%s across DROP_COUNT and NEWTON_MAX reads: %0d answered, %0d refused, %0d abandoned",
+               reset_name(kind), reset_outcomes[kind][0], reset_outcomes[kind][1], reset_outcomes[kind][2]);
+    end
+    if (reset_outcomes[RESET_CFG][2] == 0 || reset_outcomes[RESET_CORE][1] == 0)
+      fail("bench: the reset sweeps reached no abandoned or no refused read");
+
+    // reads while core_rst_n is held low are refused
+    load_known();
+    @(negedge core_clk);
+    core_reset_assert();
+    hold_low(32, 4);
+    reg_refused(1'b0, ADDR_DROP_COUNT, '0);
+    reg_refused(1'b0, ADDR_NEWTON_MAX, '0);
+    @(negedge core_clk);
+    core_reset_release();
+    wait_ready();
+    reg_check(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after a core reset");
+    reg_check(ADDR_NEWTON_MAX, 32'd0, "NEWTON_MAX after a core reset");
+  endtask
+
+  // A read abandoned by cfg_rst_n once the core half has answered it. cfg_rst_n falls a
+  // number of core_clk cycles after the port takes the read, swept across the core half's
+  // answer, and at least one abandoned read must have cleared its register.
+  task automatic run_clear_abandon();
+    logic [31:0] data;
+    logic [31:0] known;
+    logic [15:0] address;
+    bit error;
+    bit aborted;
+    startup(1);
+    apply_settings(CASE_SINGLE_0);
+    send_case(CASE_SINGLE_1);
+    wait_results();
+    reg_read(ADDR_NEWTON_MAX, newton_known);
+    for (int target = 0; target < 2; target++) begin
+      address = target == 0 ? ADDR_DROP_COUNT : ADDR_NEWTON_MAX;
+      abandoned_cleared = 0;
+      for (int delay = 0; delay < 48; delay += 2) begin
+        load_known();
+        known = target == 0 ? 32'd3 : newton_known;
+        fork
+          access(1'b0, address, '0, data, error, aborted);
+          begin
+            wait (port_locked);
+            repeat (delay) @(posedge core_clk);
+            cfg_reset_assert();
+            hold_low(8, 4);
+            @(negedge cfg_clk);
+            cfg_reset_release();
+          end
+        join
+        clear_after_reset(RESET_CFG, address, known, !aborted, error, data, 1'b0, aborted,
+                          $sformatf("cfg reset %0d core cycles into the read", delay));
+        reg_check(target == 0 ? ADDR_NEWTON_MAX : ADDR_DROP_COUNT, target == 0 ? newton_known : 32'd3,
+                  "other register after an abandoned read");
+      end
+      if (abandoned_cleared == 0)
+        fail($sformatf("no read of %h abandoned by cfg_rst_n had cleared the register", address));
+    end
+  endtask
+
   // result chain with few free slots, then none for a while
   task automatic run_chain();
     logic [31:0] status;
@@ -1734,6 +2031,17 @@
       "overflow": run_overflow();
       "chain": run_chain();
       "copies": run_copies();
+      "clear_read": run_clear_read();
+      "clear_refused": run_clear_refused();
+      "clear_reset": run_clear_reset();
+      "clear_abandon": run_clear_abandon();
+      // The sign-off bench takes twelve runs at most, so one run holds all four.
+      "clear": begin
+        run_clear_read();
+        run_clear_refused();
+        run_clear_reset();
+        run_clear_abandon();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
