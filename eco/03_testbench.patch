# ------------------------------------------------------------------
# 03_testbench.patch
# Release 1.1 bench runs and register expectations
# ------------------------------------------------------------------

--- a/tb/palmas_rtr_tb.sv
+++ b/tb/palmas_rtr_tb.sv
@@ -32,6 +32,21 @@
   localparam int RESET_MIN_PS        = 20000;
   localparam int IRQ_RETURN_CYCLES   = 12;
 
+  // Error write-back sweeps. The events of offset 0 are placed
+  // WRITEBACK_LEAD core cycles after the read before the write starts, so
+  // that the offsets span the write's access.
+  localparam int WRITEBACK_OFFSETS = 28;
+  localparam int WRITEBACK_LEAD    = 37;
+  localparam int BLOCK_CYCLES      = 46;
+  localparam int STEP_MARGIN       = 3;
+  localparam int SATURATE_EVENTS   = 260;
+  localparam int BACKGROUND_ODDS   = 40;
+
+  // With a core period whose phase against reg_clk repeats only after
+  // more register cycles than this, rounds are not aligned, and a write
+  // may then meet the same event offset twice and miss another.
+  localparam int PHASE_CYCLES_LIMIT = 64;
+
   localparam logic [15:0] REG_ID          = 16'h0000;
   localparam logic [15:0] REG_EPOCH       = 16'h0004;
   localparam logic [15:0] REG_DIM         = 16'h0008;
@@ -52,6 +67,9 @@
   localparam logic [31:0] STATUS_EMPTY        = 32'h0000_0004;
   localparam logic [31:0] STATUS_REBUILD_DONE = 32'h0000_0100;
   localparam logic [31:0] STATUS_SWAP_DONE    = 32'h0000_0200;
+  localparam logic [31:0] STATUS_ERROR        = 32'h0000_0400;
+
+  localparam logic [3:0]  ID_REVISION = 4'd1;
 
   // partner modes
   localparam int MODE_SATURATE = 0;
@@ -507,6 +525,14 @@
   bit           rebuild_open;
   bit           irq_armed;
 
+  // error write-back
+  int           reg_cycle;
+  int           phase_cycles;
+  bit           background_on;
+  bit           background_guard [PORTS];
+  int           written_back   [PORTS][4];
+  int           step_offset    [PORTS][4];
+
   // ------------------------------------------------------------------
   // Reporting
   // ------------------------------------------------------------------
@@ -526,6 +552,10 @@
     $display("[%0d] %s", cycle, message);
   endfunction
 
+  function automatic logic [31:0] id_value();
+    return {16'h5254, 8'h0, ID_REVISION, 4'(vcs)};
+  endfunction
+
   // ------------------------------------------------------------------
   // Table configurations
   // ------------------------------------------------------------------
@@ -791,6 +821,7 @@
   endtask
 
   always @(posedge clk) cycle <= cycle + 1;
+  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;
 
   // ------------------------------------------------------------------
   // Engine: link partners, allocator and scoreboards, one call a cycle
@@ -1741,7 +1772,8 @@
     csr_expect(REG_EPOCH, 32'h0);
   endtask
 
-  // compare the four error counts of every port
+  // Compare the four error counts of every port. A clear writes back
+  // the counts on even ports and all ones on odd ones, which stops at 0.
   task automatic check_errors(bit clear = 0);
     logic [31:0] expected;
     for (int p = 0; p < port_count; p++) begin
@@ -1751,7 +1783,7 @@
                   8'(expected_link[p] > 255 ? 255 : expected_link[p])};
       csr_expect(REG_ERRORS + 16'(4 * p), expected);
       if (clear) begin
-        csr_write(REG_ERRORS + 16'(4 * p), (p % 2 == 1) ? 32'hFFFF_FFFF : 32'h0);
+        csr_write(REG_ERRORS + 16'(4 * p), (p % 2 == 1) ? 32'hFFFF_FFFF : expected);
         expected_link[p] = 0;
         expected_grant[p] = 0;
         expected_shadow[p] = 0;
@@ -2658,7 +2690,7 @@
         0: begin
           we = 0;
           address = REG_ID;
-          expected = {16'h5254, 12'h0, 4'(vcs)};
+          expected = id_value();
         end
         1: begin
           we = 1;
@@ -2697,13 +2729,13 @@
     smoke_traffic();
 
     note("identity and read-only registers");
-    csr_expect(REG_ID, {16'h5254, 12'h0, 4'(vcs)});
+    csr_expect(REG_ID, id_value());
     csr_write(REG_ID, 32'hFFFF_FFFF, 1);
-    csr_expect(REG_ID, {16'h5254, 12'h0, 4'(vcs)});
+    csr_expect(REG_ID, id_value());
     csr_write(REG_OLD_PACKETS, 32'h1, 1);
     csr_write(REG_QUIESCED, 32'h1, 1);
-    csr_expect(REG_ID + 16'd1, {16'h5254, 12'h0, 4'(vcs)});
-    csr_expect(REG_ID + 16'd3, {16'h5254, 12'h0, 4'(vcs)});
+    csr_expect(REG_ID + 16'd1, id_value());
+    csr_expect(REG_ID + 16'd3, id_value());
 
     note("read and write registers, unlisted fields read 0");
     csr_write(REG_DIM, 32'hFFFF_F444);
@@ -2731,7 +2763,7 @@
     csr_write(REG_REPATCH, 32'h0000_0000);
     csr_expect(REG_REPATCH, 32'h0000_0000);
     csr_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    csr_expect(REG_IRQ_ENABLE, 32'h0000_0003);
+    csr_expect(REG_IRQ_ENABLE, 32'h0000_0007);
     csr_write(REG_IRQ_ENABLE, 32'h0);
     csr_expect(REG_IRQ_ENABLE, 32'h0);
     csr_write(REG_EPOCH, 32'hFFFF_FFFF);
@@ -2831,7 +2863,7 @@
 
     note("an access held over the acknowledge starts the next");
     csr_access(0, REG_ID, '0, data, err, acked, 400, 1);
-    if (!acked || err || data !== {16'h5254, 12'h0, 4'(vcs)}) fail("first of two back-to-back reads wrong");
+    if (!acked || err || data !== id_value()) fail("first of two back-to-back reads wrong");
     csr_access(0, REG_EPOCH, '0, data, err, acked, 400, 1);
     if (!acked || err || data !== {31'h0, current_epoch}) fail("second of two back-to-back reads wrong");
     csr_access(1, REG_REPATCH, 32'h81, data, err, acked);
@@ -2872,7 +2904,7 @@
 
     if (acked) begin
       if (err && data !== '0) fail("failed access returned read data");
-      if (!write && !err && data !== {16'h5254, 12'h0, 4'(vcs)})
+      if (!write && !err && data !== id_value())
         fail($sformatf("read of ID against a reset %0d ps into the access gave %h with csr_err 0, acknowledged %0t after the reset",
                        offset_ps, data, last_ack_time - fall));
       if (err && !core) fail("register reset alone ended an access with csr_err");
@@ -2897,7 +2929,7 @@
       if (write && offset_ps > 2500 && data !== 32'h0)
         fail($sformatf("write taken before a core reset %0d ps into it took effect after the reset", offset_ps));
     end else begin
-      csr_expect(REG_ID, {16'h5254, 12'h0, 4'(vcs)});
+      csr_expect(REG_ID, id_value());
       csr_read(REG_REPATCH, data);
       if (data !== prior && !(write && data === value))
         fail($sformatf("REPATCH %h after a write against a register reset, was %h, written %h", data, prior, value));
@@ -2962,7 +2994,7 @@
 
     note("register reset in mid-traffic");
     pulse_reg_reset();
-    csr_expect(REG_ID, {16'h5254, 12'h0, 4'(vcs)});
+    csr_expect(REG_ID, id_value());
     csr_expect(REG_DIM, case_words[table_case[0]][0]);
     wait_cycles(200);
 
@@ -3008,7 +3040,7 @@
           pulse_reg_reset();
         end
       join
-      csr_expect(REG_ID, {16'h5254, 12'h0, 4'(vcs)});
+      csr_expect(REG_ID, id_value());
       wait_cycles(20);
       check_after_core_reset();
       check_credits_settled();
@@ -3033,7 +3065,7 @@
     join
     wait_cycles(8);
     scan_mode = 0;
-    csr_expect(REG_ID, {16'h5254, 12'h0, 4'(vcs)});
+    csr_expect(REG_ID, id_value());
     check_after_core_reset();
     check_credits_settled();
     restore_state(0);
@@ -3123,6 +3155,8 @@
   // may or may not have been counted.
   task automatic check_core_cleared();
     logic [31:0] data;
+    logic [31:0] status;
+    bit counted;
     csr_expect(REG_EPOCH, 32'h0);
     csr_expect(REG_DIM, 32'h0);
     csr_expect(REG_COORD, 32'h0);
@@ -3131,16 +3165,24 @@
     csr_expect(REG_DATELINE, 32'h0);
     csr_expect(REG_REPATCH, 32'h0);
     csr_expect(REG_IRQ_ENABLE, 32'h0);
-    csr_expect(REG_STATUS, STATUS_EMPTY);
+    csr_read(REG_STATUS, status);
+    if ((status & ~STATUS_ERROR) !== STATUS_EMPTY) fail($sformatf("STATUS %h after a core reset", status));
     csr_expect(REG_OLD_PACKETS, 32'h0);
     csr_expect(REG_QUIESCED, 32'h0);
+    counted = 0;
     for (int p = 0; p < port_count; p++) begin
       csr_read(REG_ERRORS + 16'(4 * p), data);
       if (data[31:16] !== 16'h0 || int'(data[7:0]) > late_flits[p] || int'(data[15:8]) > late_grants[p])
         fail($sformatf("port %0d ERRORS %h after a core reset, with %0d flits and %0d grants after the pin rose", p,
                        data, late_flits[p], late_grants[p]));
-      if (data !== 32'h0) csr_write(REG_ERRORS + 16'(4 * p), 32'h0);
+      if (data !== 32'h0) begin
+        counted = 1;
+        csr_write(REG_ERRORS + 16'(4 * p), data);
+      end
     end
+    if (status[10] !== counted) fail($sformatf("STATUS error pending %b after a core reset with counts %s 0", status[10],
+                                               counted ? "above" : "all"));
+    if (counted) csr_expect(REG_STATUS, 32'h0, STATUS_ERROR);
     if (csr_irq !== 1'b0) fail("csr_irq not 0 after a core reset");
     irq_armed = 0;
     rebuild_open = 0;
@@ -3413,7 +3455,7 @@
     end
     if (acked[0] && !err[0]) begin
       if (write && data[0] !== 32'h0) fail($sformatf("write returned read data %h", data[0]));
-      if (!write && data[0] !== {16'h5254, 12'h0, 4'(vcs)})
+      if (!write && data[0] !== id_value())
         fail($sformatf("read of ID %0d ps into the transfer gave %h", offset_ps, data[0]));
     end
     if (acked[1] && !err[1] && !(data[1] === value && write) && !(data[1] === 32'h0 && core)
@@ -3512,9 +3554,540 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Error counts written back
+  // ------------------------------------------------------------------
+
+  function automatic int expected_count(int p, int kind);
+    case (kind)
+      0:       return expected_link[p];
+      1:       return expected_grant[p];
+      2:       return expected_shadow[p];
+      default: return expected_route[p];
+    endcase
+  endfunction
+
+  function automatic void clear_expected(int p);
+    expected_link[p] = 0;
+    expected_grant[p] = 0;
+    expected_shadow[p] = 0;
+    expected_route[p] = 0;
+  endfunction
+
+  // Tables with invalid groups from 128 up. Rebuilds then rewrite the
+  // shadow tables from their own configuration, so no entry changes.
+  task automatic ensure_error_tables();
+    if (table_case[0] != CASE_E0 || table_case[1] != CASE_E1) program_tables(CASE_E0, CASE_E1);
+    load_config(table_case[!current_epoch]);
+    set_traffic(MODE_SATURATE, 1, 1, EPOCH_CURRENT, POLICY_RANDOM, 0);
+  endtask
+
+  // Returns at a falling edge of reg_clk in register cycle target.
+  task automatic to_reg_cycle(int target);
+    if (reg_clk !== 1'b0) @(negedge reg_clk);
+    if (reg_cycle > target) fail($sformatf("register cycle %0d had passed before its access", target));
+    while (reg_cycle < target) @(negedge reg_clk);
+  endtask
+
+  // Rounds start at one phase of reg_clk against clk, so that each access
+  // of a round meets the same core cycle in every round.
+  task automatic to_round_start(output int start);
+    if (reg_clk !== 1'b0) @(negedge reg_clk);
+    while (reg_cycle % phase_cycles != 0) @(negedge reg_clk);
+    start = reg_cycle;
+  endtask
+
+  // One error of each kind on port p: a flit and a grant of a VC at or
+  // above VCS in cycle first, a head with an invalid route in first + 1
+  // and, during a rebuild, a head of the shadow epoch in first + 2.
+  task automatic place_errors(int p, int first, bit shadow);
+    to_cycle(first - 4);
+    background_guard[p] = 1;
+    to_cycle(first);
+    inject_link[p] = LINK_BAD_VC;
+    inject_grant[p] = GRANT_BAD_VC;
+    to_cycle(first + 1);
+    if (inject_link[p] != 0 || inject_grant[p] != 0)
+      fail($sformatf("port %0d link or grant error not placed in cycle %0d", p, first));
+    directed_push(p, make_packet(first % vcs, 1, 128 + first % 128, current_epoch, 1));
+    to_cycle(first + 2);
+    if (directed_count[p] != 0) fail($sformatf("port %0d invalid route not placed in cycle %0d", p, first + 1));
+    if (shadow) begin
+      directed_push(p, make_packet((first + 1) % vcs, 1, first % 128, !current_epoch, 0));
+      expected_shadow[p]++;
+    end
+    to_cycle(first + 3);
+    if (directed_count[p] != 0) fail($sformatf("port %0d shadow head not placed in cycle %0d", p, first + 2));
+    to_cycle(first + 8);
+    background_guard[p] = 0;
+  endtask
+
+  // Two errors of each kind on port p, from cycle first, during a rebuild
+  task automatic top_up_errors(int p, int first);
+    for (int i = 0; i < 2; i++) begin
+      to_cycle(first + 2 * i);
+      inject_link[p] = LINK_BAD_VC;
+      inject_grant[p] = GRANT_BAD_VC;
+    end
+    to_cycle(first + 4);
+    for (int i = 0; i < 2; i++) begin
+      directed_push(p, make_packet(i % vcs, 1, 200 + i, current_epoch, 1));
+      directed_push(p, make_packet((i + 1) % vcs, 1, 20 + i, !current_epoch, 0));
+      expected_shadow[p]++;
+    end
+    to_cycle(first + 12);
+    if (inject_link[p] != 0 || inject_grant[p] != 0 || directed_count[p] != 0)
+      fail($sformatf("port %0d errors to refill the counts not placed", p));
+  endtask
+
+  // Link and grant errors at random on every port outside its own window
+  task automatic background_errors();
+    while (background_on) begin
+      @(posedge clk);
+      for (int p = 0; p < port_count; p++) begin
+        if (background_guard[p]) continue;
+        if (inject_link[p] == 0 && $urandom_range(BACKGROUND_ODDS - 1, 0) == 0) inject_link[p] = LINK_BAD_VC;
+        if (inject_grant[p] == 0 && $urandom_range(BACKGROUND_ODDS - 1, 0) == 0) inject_grant[p] = GRANT_BAD_VC;
+      end
+    end
+  endtask
+
+  // Every count of the ports in the mask driven past 255: shadow heads
+  // during one rebuild, invalid routes, then link and grant errors.
+  task automatic saturate_counts(logic [7:0] mask);
+    csr_write(REG_COMMAND, 32'h1);
+    for (int k = 0; k < SATURATE_EVENTS; k++)
+      for (int p = 0; p < port_count; p++)
+        if (mask[p]) begin
+          directed_push(p, make_packet(k % vcs, 1, k % 128, !current_epoch, 0));
+          expected_shadow[p]++;
+        end
+    for (int k = 0; k < SATURATE_EVENTS; k++)
+      for (int p = 0; p < port_count; p++)
+        if (mask[p]) directed_push(p, make_packet(k % vcs, 1, 128 + k % 128, current_epoch, 1));
+    wait_directed();
+    wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
+    csr_write(REG_STATUS, STATUS_REBUILD_DONE);
+    for (int k = 0; k < 2 * SATURATE_EVENTS; k++) begin
+      for (int p = 0; p < port_count; p++)
+        if (mask[p]) begin
+          if (k < SATURATE_EVENTS) inject_link[p] = LINK_BAD_VC;
+          if (inject_grant[p] == 0) inject_grant[p] = GRANT_BAD_VC;
+        end
+      wait_cycles(1);
+    end
+    wait_until_quiet();
+    check_errors();
+  endtask
+
+  // Results of one port in a round of the limit sweep, lane by lane: the
+  // low value while the event reaches the count before the write, the
+  // high one from the write's own cycle on.
+  function automatic void judge_step(int p, int offset, logic [31:0] value, logic [7:0] low, logic [7:0] high, string what);
+    logic [7:0] lane;
+    for (int kind = 0; kind < 4; kind++) begin
+      lane = value[8 * kind +: 8];
+      if (lane === high) begin
+        if (step_offset[p][kind] < 0) step_offset[p][kind] = offset;
+      end else if (lane === low) begin
+        if (step_offset[p][kind] >= 0)
+          fail($sformatf("port %0d %s count %0d at offset %0d after %0d from offset %0d", p, what, lane, offset, high,
+                         step_offset[p][kind]));
+      end else begin
+        fail($sformatf("port %0d %s count %0d of kind %0d at offset %0d, expected %0d or %0d", p, what, lane, kind, offset,
+                       low, high));
+      end
+    end
+  endfunction
+
+  // One block of a round: a rebuild, then ports a and b each read and
+  // written back, with one error of each kind placed offset cycles into
+  // the window of each write. In the limit sweep port a is written one
+  // more than it read in every count (stopping at 0), and port b is
+  // refilled to 255 and has 1 taken away, so the results show where the
+  // events fall against each write.
+  task automatic writeback_block(int a, int b, int offset, bit limits);
+    int ports [2];
+    int reference;
+    logic [31:0] value;
+    logic [31:0] written;
+    ports = '{a, b};
+    csr_write(REG_COMMAND, 32'h1);
+    if (limits) begin
+      reference = cycle;
+      fork
+        top_up_errors(b, reference + 4);
+      join_none
+    end
+    for (int i = 0; i < 2; i++) begin
+      reference = cycle;
+      fork
+        place_errors(ports[i], reference + WRITEBACK_LEAD + offset, 1);
+      join_none
+      csr_read(REG_ERRORS + 16'(4 * ports[i]), value);
+      if (!limits) begin
+        written = value;
+        for (int kind = 0; kind < 4; kind++) begin
+          if (value[8 * kind +: 8] == 8'hFF) fail($sformatf("port %0d count of kind %0d saturated in the sweep", ports[i], kind));
+          written_back[ports[i]][kind] += int'(value[8 * kind +: 8]);
+        end
+      end else if (i == 0) begin
+        written = value + 32'h0101_0101;
+        if ((value & 32'hFEFE_FEFE) != 0) fail($sformatf("port %0d counts %h before a write of more than each", a, value));
+      end else begin
+        written = 32'h0101_0101;
+        if (value != 32'hFFFF_FFFF) fail($sformatf("port %0d counts %h, not refilled to 255", b, value));
+      end
+      csr_write(REG_ERRORS + 16'(4 * ports[i]), written);
+    end
+    if (limits) begin
+      csr_read(REG_ERRORS + 16'(4 * a), value);
+      judge_step(a, offset, value, 8'd0, 8'd1, "written more than it held");
+      csr_read(REG_ERRORS + 16'(4 * b), value);
+      judge_step(b, offset, value, 8'd254, 8'd255, "saturated");
+    end
+  endtask
+
+  task automatic writeback_sweep(bit limits);
+    int start;
+    for (int offset = 0; offset < WRITEBACK_OFFSETS; offset++) begin
+      to_round_start(start);
+      for (int block = 0; block < port_count / 2; block++) begin
+        to_reg_cycle(start + block * BLOCK_CYCLES);
+        writeback_block(2 * block, 2 * block + 1, offset, limits);
+      end
+    end
+    wait_until_quiet();
+  endtask
+
+  // The step of each count must lie inside the window with room on both
+  // sides, so that the main sweep places writes before, in and after the
+  // cycle in which each event is counted.
+  task automatic check_steps();
+    string kinds [4];
+    string line;
+    kinds = '{"link", "grant", "shadow", "route"};
+    for (int kind = 0; kind < 4; kind++) begin
+      line = "";
+      for (int p = 0; p < port_count; p++) begin
+        line = {line, $sformatf(" %0d", step_offset[p][kind])};
+        if (step_offset[p][kind] < STEP_MARGIN || step_offset[p][kind] > WRITEBACK_OFFSETS - 1 - STEP_MARGIN)
+          fail($sformatf("port %0d %s event meets the write at offset %0d, outside %0d to %0d", p, kinds[kind],
+                         step_offset[p][kind], STEP_MARGIN, WRITEBACK_OFFSETS - 1 - STEP_MARGIN));
+      end
+      note($sformatf("%s event counted with the write from offset%s on ports 0 to 7", kinds[kind], line));
+    end
+  endtask
+
+  // software reads each count and writes back what it read while errors keep arriving
+  task automatic run_error_writeback();
+    logic [31:0] data;
+    int left;
+    ensure_error_tables();
+    resume(0);
+    note($sformatf("rounds of %0d register cycles, %0d offsets", phase_cycles, WRITEBACK_OFFSETS));
+
+    // Every count reaches 255 from 254, and the even ports are then
+    // written all ones, which brings them to 0 for the floor sweep.
+    note("every count saturated at 255");
+    saturate_counts(8'hFF);
+    for (int p = 0; p < port_count; p += 2) begin
+      csr_write(REG_ERRORS + 16'(4 * p), 32'hFFFF_FFFF);
+      clear_expected(p);
+    end
+    check_errors();
+
+    note("writes of more than the count, and of 1 from a saturated count, against an event of each kind");
+    for (int p = 0; p < port_count; p++)
+      for (int kind = 0; kind < 4; kind++) step_offset[p][kind] = -1;
+    writeback_sweep(1);
+    check_steps();
+    for (int p = 0; p < port_count; p++) begin
+      csr_write(REG_ERRORS + 16'(4 * p), 32'hFFFF_FFFF);
+      csr_expect(REG_ERRORS + 16'(4 * p), 32'h0);
+      clear_expected(p);
+    end
+    csr_expect(REG_STATUS, 32'h0, STATUS_ERROR);
+
+    note("counts read and written back with errors arriving on every port");
+    for (int p = 0; p < port_count; p++)
+      for (int kind = 0; kind < 4; kind++) written_back[p][kind] = 0;
+    background_on = 1;
+    fork
+      background_errors();
+    join_none
+    writeback_sweep(0);
+    background_on = 0;
+    wait_cycles(20);
+    for (int p = 0; p < port_count; p++) begin
+      csr_read(REG_ERRORS + 16'(4 * p), data);
+      for (int kind = 0; kind < 4; kind++) begin
+        left = int'(data[8 * kind +: 8]);
+        if (written_back[p][kind] + left != expected_count(p, kind))
+          fail($sformatf("port %0d kind %0d: %0d written back and %0d left, %0d errors made", p, kind,
+                         written_back[p][kind], left, expected_count(p, kind)));
+      end
+      note($sformatf("port %0d: %0d link, %0d grant, %0d shadow and %0d route errors, all accounted for", p,
+                     expected_link[p], expected_grant[p], expected_shadow[p], expected_route[p]));
+      csr_write(REG_ERRORS + 16'(4 * p), data);
+      clear_expected(p);
+    end
+    check_errors();
+    csr_write(REG_STATUS, STATUS_REBUILD_DONE);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Error pending and the interrupt
+  // ------------------------------------------------------------------
+
+  // one error of a kind on port p, counted when the task returns
+  task automatic one_error(int p, int kind);
+    case (kind)
+      0: inject_link[p] = LINK_BAD_VC;
+      1: inject_grant[p] = GRANT_BAD_VC;
+      2: begin
+        csr_write(REG_COMMAND, 32'h1);
+        directed_push(p, make_packet(0, 1, 5, !current_epoch, 0));
+        expected_shadow[p]++;
+      end
+      default: directed_push(p, make_packet(0, 1, 131, current_epoch, 1));
+    endcase
+    wait_until_quiet();
+    wait_cycles(12);
+    if (inject_link[p] != 0 || inject_grant[p] != 0) fail($sformatf("port %0d error of kind %0d not placed", p, kind));
+    if (kind == 2) begin
+      wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
+      csr_write(REG_STATUS, STATUS_REBUILD_DONE);
+    end
+  endtask
+
+  task automatic expect_pending(bit pending, string what);
+    logic [31:0] status;
+    csr_read(REG_STATUS, status);
+    if (status[10] !== pending) fail($sformatf("STATUS error pending %b %s", status[10], what));
+  endtask
+
+  // Each count of port p, now 255 and the only one above 0, brought down
+  // to each single bit in turn by writes that leave the other counts at 0.
+  task automatic pending_each_bit(int p, int kind);
+    int left;
+    logic [31:0] other;
+    other = 32'hA5A5_A5A5 & ~(32'hFF << (8 * kind));
+    left = 255;
+    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
+      csr_write(REG_ERRORS + 16'(4 * p), other | (32'(left - (1 << bit_index)) << (8 * kind)));
+      left = 1 << bit_index;
+      csr_expect(REG_ERRORS + 16'(4 * p), 32'(left) << (8 * kind));
+      expect_pending(1, $sformatf("with count bit %0d alone", bit_index));
+    end
+    csr_write(REG_ERRORS + 16'(4 * p), other | (32'h2 << (8 * kind)));
+    csr_expect(REG_ERRORS + 16'(4 * p), 32'h0);
+    expect_pending(0, "with every count written back");
+    clear_expected(p);
+  endtask
+
+  task automatic run_error_pending();
+    logic [31:0] values [PORTS];
+    logic [31:0] data;
+    ensure_error_tables();
+    resume(0);
+    check_errors(1);
+    expect_pending(0, "with no error counted");
+
+    note("error pending for a single error of each kind on each port");
+    for (int p = 0; p < port_count; p++)
+      for (int kind = 0; kind < 4; kind++) begin
+        one_error(p, kind);
+        expect_pending(1, "after one error");
+        csr_expect(REG_ERRORS + 16'(4 * p), 32'h1 << (8 * kind));
+        csr_write(REG_ERRORS + 16'(4 * p), 32'h1 << (8 * kind));
+        clear_expected(p);
+        expect_pending(0, "after the error was written back");
+      end
+
+    note("error pending for each bit of one count of each kind");
+    for (int kind = 0; kind < 4; kind++) begin
+      saturate_counts(8'h1 << (2 * kind + 1));
+      for (int other = 0; other < 4; other++)
+        if (other != kind) csr_write(REG_ERRORS + 16'(4 * (2 * kind + 1)), 32'hFF << (8 * other));
+      clear_expected(2 * kind + 1);
+      if (kind == 0) expected_link[1] = 255;
+      if (kind == 1) expected_grant[3] = 255;
+      if (kind == 2) expected_shadow[5] = 255;
+      if (kind == 3) expected_route[7] = 255;
+      check_errors();
+      pending_each_bit(2 * kind + 1, kind);
+    end
+
+    note("error pending falls with the last count written back");
+    for (int p = 0; p < port_count; p++) inject_grant[p] = GRANT_BAD_VC;
+    for (int k = 0; k < 3; k++) begin
+      for (int p = 0; p < port_count; p++)
+        if (k <= p % 3) inject_link[p] = LINK_BAD_VC;
+      wait_cycles(2);
+    end
+    wait_cycles(20);
+    for (int p = 0; p < port_count; p++) csr_read(REG_ERRORS + 16'(4 * p), values[p]);
+    expect_pending(1, "with every port counting");
+    for (int p = 0; p < port_count; p++) begin
+      csr_write(REG_ERRORS + 16'(4 * p), values[p]);
+      expect_pending(p < port_count - 1, $sformatf("after port %0d was written back", p));
+      clear_expected(p);
+    end
+    check_errors();
+
+    note("error pending stays up for an error between the read and the write-back");
+    for (int p = 0; p < port_count; p++) inject_grant[p] = GRANT_BAD_VC;
+    wait_cycles(20);
+    for (int p = 0; p < port_count; p++) csr_read(REG_ERRORS + 16'(4 * p), values[p]);
+    inject_link[3] = LINK_BAD_VC;
+    wait_cycles(20);
+    for (int p = 0; p < port_count; p++) csr_write(REG_ERRORS + 16'(4 * p), values[p]);
+    for (int p = 0; p < port_count; p++) expected_grant[p] = 0;
+    expect_pending(1, "with an error left on port 3");
+    check_errors();
+    csr_write(REG_ERRORS + 16'(12), 32'h1);
+    expected_link[3] = 0;
+    expect_pending(0, "after port 3 was written back");
+
+    note("writes to STATUS leave error pending as it is");
+    one_error(4, 3);
+    csr_write(REG_STATUS, STATUS_ERROR);
+    expect_pending(1, "after a write of 1 to it");
+    csr_write(REG_STATUS, 32'hFFFF_FFFF);
+    csr_expect(REG_STATUS, STATUS_ERROR | STATUS_EMPTY);
+    csr_write(REG_STATUS, 32'h0);
+    expect_pending(1, "after a write of 0 to it");
+    check_errors();
+    csr_read(REG_ERRORS + 16'(16), data);
+    csr_write(REG_ERRORS + 16'(16), data);
+    clear_expected(4);
+    expect_pending(0, "after the write-back");
+    csr_write(REG_STATUS, STATUS_ERROR);
+    csr_expect(REG_STATUS, STATUS_EMPTY);
+    check_errors();
+  endtask
+
+  task automatic expect_irq(bit level, string what);
+    repeat (8) @(negedge reg_clk);
+    if (csr_irq !== level) fail($sformatf("csr_irq %b %s", csr_irq, what));
+  endtask
+
+  // csr_irq for every value of IRQ_ENABLE with the given STATUS bits 10 to 8
+  task automatic irq_enable_sweep(logic [2:0] sources);
+    for (int enable = 0; enable < 8; enable++) begin
+      csr_write(REG_IRQ_ENABLE, 32'(enable));
+      expect_irq(|(sources & 3'(enable)), $sformatf("with STATUS[10:8] %b and IRQ_ENABLE %b", sources, 3'(enable)));
+    end
+    csr_expect(REG_IRQ_ENABLE, 32'h7);
+    csr_expect(REG_STATUS, {21'h0, sources, 8'h0}, STATUS_ERROR | STATUS_SWAP_DONE | STATUS_REBUILD_DONE);
+  endtask
+
+  task automatic write_back_all();
+    logic [31:0] data;
+    for (int p = 0; p < port_count; p++) begin
+      csr_read(REG_ERRORS + 16'(4 * p), data);
+      if (data != 0) csr_write(REG_ERRORS + 16'(4 * p), data);
+      clear_expected(p);
+    end
+  endtask
+
+  task automatic run_interrupt();
+    ensure_error_tables();
+    resume(0);
+    check_errors(1);
+    csr_write(REG_STATUS, STATUS_REBUILD_DONE | STATUS_SWAP_DONE);
+
+    note("interrupt for each set of STATUS bits 8 to 10 and each IRQ_ENABLE");
+    irq_enable_sweep(3'b000);
+    one_error(0, 0);
+    irq_enable_sweep(3'b100);
+    csr_write(REG_COMMAND, 32'h1);
+    wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
+    irq_enable_sweep(3'b101);
+    write_back_all();
+    irq_enable_sweep(3'b001);
+    csr_write(REG_REPATCH, 32'h0);
+    csr_write(REG_COMMAND, 32'h2);
+    wait_status(STATUS_DRAIN_BUSY | STATUS_SWAP_DONE, STATUS_SWAP_DONE, "swap done");
+    current_epoch = !current_epoch;
+    csr_expect(REG_EPOCH, {31'h0, current_epoch});
+    load_config(table_case[!current_epoch]);
+    irq_enable_sweep(3'b011);
+    one_error(6, 1);
+    irq_enable_sweep(3'b111);
+    csr_write(REG_STATUS, STATUS_REBUILD_DONE);
+    irq_enable_sweep(3'b110);
+    write_back_all();
+    irq_enable_sweep(3'b010);
+    csr_write(REG_STATUS, STATUS_SWAP_DONE);
+    irq_enable_sweep(3'b000);
+
+    note("a driver of release 1.0 writing ones to unused IRQ_ENABLE bits");
+    one_error(2, 0);
+    csr_write(REG_IRQ_ENABLE, 32'hFFFF_FFFC);
+    csr_expect(REG_IRQ_ENABLE, 32'h4);
+    expect_irq(1, "with error pending and IRQ_ENABLE written FFFFFFFC");
+
+    note("interrupt of error pending across a register reset alone");
+    to_reg_phase($urandom_range(4999, 0));
+    reset_pair(0, 1, 0, 0);
+    repeat (IRQ_RETURN_CYCLES) @(negedge reg_clk);
+    if (csr_irq !== 1'b1) fail("csr_irq of error pending not raised again after a register reset");
+    csr_expect(REG_IRQ_ENABLE, 32'h4);
+    csr_expect(REG_STATUS, STATUS_ERROR, STATUS_ERROR);
+    check_errors();
+    csr_write(REG_IRQ_ENABLE, 32'h3);
+    expect_irq(0, "with error pending and IRQ_ENABLE 3");
+    to_reg_phase($urandom_range(4999, 0));
+    reset_pair(0, 1, 0, 0);
+    repeat (IRQ_RETURN_CYCLES) @(negedge reg_clk);
+    if (csr_irq !== 1'b0) fail("csr_irq raised after a register reset with error pending not enabled");
+    csr_write(REG_IRQ_ENABLE, 32'h4);
+    expect_irq(1, "with error pending enabled again");
+
+    note("interrupt of rebuild done and error pending across a core reset");
+    csr_write(REG_IRQ_ENABLE, 32'h7);
+    csr_write(REG_COMMAND, 32'h1);
+    wait_status(STATUS_REBUILD_BUSY | STATUS_REBUILD_DONE, STATUS_REBUILD_DONE, "rebuild done");
+    one_error(5, 3);
+    csr_expect(REG_STATUS, STATUS_ERROR | STATUS_REBUILD_DONE, STATUS_ERROR | STATUS_SWAP_DONE | STATUS_REBUILD_DONE);
+    expect_irq(1, "before the core reset");
+    to_reg_phase($urandom_range(4999, 0));
+    reset_pair(1, 0, 0, 0);
+    check_core_cleared();
+    check_credits_settled();
+    restore_state(0);
+    load_config(table_case[!current_epoch]);
+    one_error(1, 1);
+    expect_pending(1, "after an error following the core reset");
+    expect_irq(0, "with error pending and IRQ_ENABLE 0 after the core reset");
+    csr_write(REG_IRQ_ENABLE, 32'h4);
+    expect_irq(1, "with error pending enabled after the core reset");
+    write_back_all();
+    expect_irq(0, "after the write-back");
+    csr_write(REG_IRQ_ENABLE, 32'h0);
+    smoke_traffic(300);
+  endtask
+
+  // ------------------------------------------------------------------
   // Start-up, run selection and the verdict
   // ------------------------------------------------------------------
 
+  // register cycles after which reg_clk meets clk at the same phase again
+  function automatic int phase_period(int core_ps, int reg_ps);
+    int a;
+    int b;
+    int r;
+    a = core_ps;
+    b = reg_ps;
+    while (b != 0) begin
+      r = a % b;
+      a = b;
+      b = r;
+    end
+    return core_ps / a;
+  endfunction
+
   task automatic finish_run();
     logic [31:0] data;
     drain_traffic();
@@ -3544,6 +4117,8 @@
     sweep_steps = 48;
     repeats = 3;
     cycle = 0;
+    reg_cycle = 0;
+    background_on = 0;
     error_count = 0;
     finished = 0;
     vcs = 2;
@@ -3600,6 +4175,7 @@
       flit_serial[p] = 0;
       late_flits[p] = 0;
       late_grants[p] = 0;
+      background_guard[p] = 0;
       delivered[p] = 0;
       expected_link[p] = 0;
       expected_grant[p] = 0;
@@ -3666,10 +4242,39 @@
     end
   endtask
 
+  // A run may join several parts with +, each with its own verdict.
+  task automatic run_part(string name);
+    case (name)
+      "workload":        run_workload();
+      "pressure":        run_pressure();
+      "back_to_back":    run_back_to_back();
+      "collide":         run_collide();
+      "drain":           run_drain();
+      "epoch":           run_epoch();
+      "errors":          run_errors();
+      "error_writeback": run_error_writeback();
+      "error_pending":   run_error_pending();
+      "interrupt":       run_interrupt();
+      "registers":       run_registers();
+      "reset_core":      run_reset_core();
+      "reset_reg":       run_reset_reg();
+      "reset_both":      run_reset_both();
+      "reset_limits":    run_reset_limits();
+      "reset_start", "reset_first_access", "reset_min_alone", "reset_min_both", "reset_core_traffic",
+      "reset_during_transfer":
+                         reset_part(name);
+      default:           fail($sformatf("unknown run %s", name));
+    endcase
+  endtask
+
   initial begin
     logic [31:0] id;
     bit err;
     bit acked;
+    string part;
+    int parts;
+    int begin_at;
+    int errors_before;
     // the design's assertions mean nothing until its resets have acted
     $assertoff;
     clear_state();
@@ -3679,12 +4284,14 @@
     reg_clk = 0;
     core_down = 1;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    prompt_start = test_name == "reset_limits" || test_name == "reset_start";
+    prompt_start = test_name.substr(0, 11) == "reset_limits" || test_name.substr(0, 10) == "reset_start";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("trace=%d", trace_port)) trace_port = -1;
     trace_registers = $test$plusargs("trace_registers");
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
     core_half_ps = int'(period_ns * 500.0);
+    phase_cycles = phase_period(2 * core_half_ps, 5000);
+    if (phase_cycles > PHASE_CYCLES_LIMIT) phase_cycles = 1;
     void'($urandom(seed));
     load_cases();
     check_model();
@@ -3701,7 +4308,7 @@
 
     // an access in the first cycle after the resets end
     csr_access(0, REG_ID, '0, id, err, acked, 400, 0, CHECK_READ, prompt_start);
-    if (id[31:16] !== 16'h5254 || id[3:0] < 2 || id[3:0] > 6 || id[15:4] !== '0) begin
+    if (id[31:16] !== 16'h5254 || id[3:0] < 2 || id[3:0] > 6 || id[7:4] !== ID_REVISION || id[15:8] !== '0) begin
       $display("ERROR ID reads %h", id);
       $display("BENCH FAIL");
       $finish;
@@ -3718,24 +4325,22 @@
     vcs_known = 1;
     note($sformatf("VCS %0d, %0d slots per VC", vcs, share[0]));
 
-    case (test_name)
-      "workload":     run_workload();
-      "pressure":     run_pressure();
-      "back_to_back": run_back_to_back();
-      "collide":      run_collide();
-      "drain":        run_drain();
-      "epoch":        run_epoch();
-      "errors":       run_errors();
-      "registers":    run_registers();
-      "reset_core":   run_reset_core();
-      "reset_reg":    run_reset_reg();
-      "reset_both":   run_reset_both();
-      "reset_limits": run_reset_limits();
-      "reset_start", "reset_first_access", "reset_min_alone", "reset_min_both", "reset_core_traffic",
-      "reset_during_transfer":
-                      reset_part(test_name);
-      default:        fail($sformatf("unknown run %s", test_name));
-    endcase
+    parts = 1;
+    for (int i = 0; i < test_name.len(); i++)
+      if (test_name.getc(i) == "+") parts++;
+    begin_at = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name.getc(i) == "+") begin
+        part = test_name.substr(begin_at, i - 1);
+        errors_before = error_count;
+        if (parts > 1) note(part);
+        run_part(part);
+        if (parts > 1) begin
+          if (error_count == errors_before) $display("%s PASS", part);
+          else $display("%s FAIL, %0d errors", part, error_count - errors_before);
+        end
+        begin_at = i + 1;
+      end
     finish_run();
   end
 
