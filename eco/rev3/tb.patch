--- a/tb/brayer_poa_tb.sv
+++ b/tb/brayer_poa_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] ADDR_DROPPED = 12'h028;
   localparam logic [11:0] ADDR_ROWS = 12'h02c;
   localparam logic [11:0] ADDR_MISSES = 12'h030;
-  localparam logic [31:0] ID_VALUE = 32'h504f4102;
+  localparam logic [31:0] ID_VALUE = 32'h504f4103;
   localparam logic [31:0] SCORING_RESET = 32'h02040402;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
@@ -34,6 +34,9 @@
   localparam int WINDOWS_OPEN_LIMIT = 3;
   localparam int QUEUE_WAIT_CYCLES = 32;
   localparam int RESPONSE_LIMIT = 64;
+  localparam logic [31:0] CLEAR_STALLED = 32'h4;
+  localparam int STALL_HISTORY = 64;
+  localparam int STALL_BEATS = 4;
 
   // First transfer after a reset
   // A two-stage synchronizer passes the release at the second edge of its clock, and the
@@ -137,6 +140,7 @@
   longint cycle_budget;
   bit monitor_on;
   bit hold_tests;
+  bit stall_tests;
 
   // Case contents
   logic [67:0] in_records [RECORD_DEPTH];
@@ -246,6 +250,35 @@
   int window_close [64];
   int window_end [64];
 
+  // Output stall model
+  bit stalled_expected;
+  bit read_stalled;
+  bit stall_history [STALL_HISTORY];
+  bit valid_history [STALL_HISTORY];
+  longint clear_cycle;
+  longint control_write_cycle;
+  bit command_address_seen;
+  bit command_data_seen;
+  logic [11:0] command_address;
+  logic [31:0] command_data;
+  logic [3:0] command_strobe;
+  longint command_address_cycle;
+  longint command_data_cycle;
+  longint write_effect_cycle;
+  int status_reads;
+  longint stall_count;
+  longint last_stall_cycle;
+  int clear_count;
+  int meet_count;
+
+  // Consensus ready plan around a command
+  bit ready_plan_on;
+  int ready_plan_end;
+  longint ready_plan_release;
+  longint ready_plan_stall;
+  bit stall_once_armed;
+  int stall_windows;
+
   // Consensus stream monitor state
   bit cn_stalled;
   logic [63:0] cn_held_data;
@@ -355,6 +388,15 @@
         ready_stall_max = 0;
         csr_random_order = 1'b1;
       end
+      3: begin
+        beat_gap_percent = 10;
+        beat_gap_max = 3;
+        packet_gap_max = 8;
+        ready_percent = 50;
+        ready_stall_percent = 10;
+        ready_stall_max = 30;
+        csr_random_order = 1'b1;
+      end
       default: begin
         beat_gap_percent = 30;
         beat_gap_max = 6;
@@ -404,6 +446,12 @@
     return value;
   endfunction
 
+  // STALLED as the bench's own model has it: set by any stalled beat of a test's traffic
+  // since the last rst_n or CLEAR_STALLED
+  function automatic logic [31:0] stalled_status();
+    return {28'd0, stalled_expected, 3'd0};
+  endfunction
+
   // AXI4-Lite master
   task automatic master_idle();
     csr_awvalid = 1'b0;
@@ -703,6 +751,9 @@
     else if (name == "drop_queue") begin
       build_drop_queue_case();
     end
+    else if (name == "stall") begin
+      build_stall_case();
+    end
     else begin
       $readmemh(in_path, in_records);
       $readmemh(out_path, out_records);
@@ -896,9 +947,16 @@
         drain = drain + 1;
         cn_tready = 1'b1;
       end
+      else if (ready_plan_on && cn_beats_taken < ready_plan_end) begin
+        cn_tready = cycle >= ready_plan_release && cycle != ready_plan_stall;
+      end
       else if (cn_hold_after >= 0 && cn_beats_taken >= cn_hold_after) begin
         cn_tready = 1'b0;
       end
+      else if (stall_once_armed && cn_tvalid === 1'b1) begin
+        cn_tready = 1'b0;
+        stall_once_armed = 1'b0;
+      end
       else begin
         cn_tready = choose_ready();
       end
@@ -1279,7 +1337,7 @@
     probe_done = 1'b0;
     while (!(driver_done && receiver_done)) begin
       csr_read(ADDR_STATUS, status, rresp);
-      if (rresp !== RESP_OKAY || status[0] !== 1'b0 || status[31:2] !== 30'd0) begin
+      if (rresp !== RESP_OKAY || status[0] !== 1'b0 || status[2] !== 1'b0 || status[31:4] !== 28'd0) begin
         fail($sformatf("STATUS reads 0x%08h resp %0d during the case", status, rresp));
       end
       if (status[1]) begin
@@ -1296,7 +1354,8 @@
       fail("STATUS.BUSY never read 1 while the small case ran");
     end
     wait_cycles(16);
-    csr_expect(ADDR_STATUS, 32'd0, RESP_OKAY, "STATUS after the case");
+    $display("STALLED after case small: %0d (last stalled beat in cycle %0d)", stalled_expected, last_stall_cycle);
+    csr_expect(ADDR_STATUS, stalled_status(), RESP_OKAY, "STATUS after the case");
     check_counters();
 
     // CONTROL commands
@@ -1308,15 +1367,15 @@
 
     // clk_csr_en low in two cycles in a row
     inject_phase_fault(1'b0);
-    csr_expect(ADDR_STATUS, 32'h1, RESP_OKAY, "STATUS after clk_csr_en low twice");
+    csr_expect(ADDR_STATUS, 32'h1 | stalled_status(), RESP_OKAY, "STATUS after clk_csr_en low twice");
     csr_write_expect(ADDR_CONTROL, 32'h1, 4'hf, RESP_OKAY, "CONTROL clear counters with a fault");
-    csr_expect(ADDR_STATUS, 32'h1, RESP_OKAY, "STATUS after a counter clear");
+    csr_expect(ADDR_STATUS, 32'h1 | stalled_status(), RESP_OKAY, "STATUS after a counter clear");
     csr_write_expect(ADDR_CONTROL, 32'h2, 4'hf, RESP_OKAY, "CONTROL clear fault");
-    csr_expect(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after the fault clear");
+    csr_expect(ADDR_STATUS, stalled_status(), RESP_OKAY, "STATUS after the fault clear");
 
     // clk_csr_en high in two cycles in a row, cleared by rst_n, SCORING kept
     inject_phase_fault(1'b1);
-    csr_expect(ADDR_STATUS, 32'h1, RESP_OKAY, "STATUS after clk_csr_en high twice");
+    csr_expect(ADDR_STATUS, 32'h1 | stalled_status(), RESP_OKAY, "STATUS after clk_csr_en high twice");
     core_reset(4);
     wait_cycles(8);
     csr_expect(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after rst_n");
@@ -1446,7 +1505,8 @@
     master_unlock();
     finish_case();
     csr_expect(ADDR_SCORING, SCORING_RESET, RESP_OKAY, "SCORING after the window");
-    csr_expect(ADDR_STATUS, 32'd0, RESP_OKAY, "STATUS after the window");
+    $display("STALLED after case small: %0d (last stalled beat in cycle %0d)", stalled_expected, last_stall_cycle);
+    csr_expect(ADDR_STATUS, stalled_status(), RESP_OKAY, "STATUS after the window");
     check_counters();
 
     // both resets together, mid-traffic
@@ -1490,11 +1550,16 @@
       if (!rst_csr_n) begin
         write_address_seen = 1'b0;
         write_data_seen = 1'b0;
+        command_address_seen = 1'b0;
+        command_data_seen = 1'b0;
         if (rst_csr_before) begin
           rst_csr_fall_cycle = cycle;
         end
       end
       else if (csr_bvalid && !bvalid_before) begin
+        if (cycle != write_effect_cycle) begin
+          fail($sformatf("csr_bvalid rose in cycle %0d, but the write held by the port takes effect at clk edge %0d", cycle, write_effect_cycle));
+        end
         if (write_address_seen && write_data_seen && write_address == ADDR_INPUT) begin
           if (write_strobe[0]) begin
             hold_expected = write_data[0];
@@ -1522,27 +1587,57 @@
         if (read_address == ADDR_STATUS && csr_rdata[2] !== read_held) begin
           fail($sformatf("STATUS.HELD read %0d for cycle %0d, expected %0d (HOLD %0d, windows open %0d)", csr_rdata[2], read_address_cycle, read_held, read_hold, windows_open));
         end
+        if (read_address == ADDR_STATUS) begin
+          status_reads = status_reads + 1;
+        end
+        if (read_address == ADDR_STATUS && csr_rdata[3] !== read_stalled) begin
+          fail($sformatf("STATUS.STALLED read %0d for cycle %0d, expected %0d (last stalled beat in cycle %0d, clear pulse in cycle %0d)", csr_rdata[3], read_address_cycle, read_stalled, last_stall_cycle, clear_cycle));
+        end
         if (read_address == ADDR_INPUT && csr_rdata !== {31'd0, read_hold}) begin
           fail($sformatf("INPUT read 0x%08h for cycle %0d, expected %0d", csr_rdata, read_address_cycle, read_hold));
         end
       end
 
       // AXI4-Lite handshakes at the end of the master cycle
+      // A write takes effect at W, the clk_csr edge that ends the cycle after the one in which
+      // the port holds both address and data, or the later edge at which an earlier response
+      // waiting for csr_bready is taken. rst_csr_n asserted after W leaves its command.
+      if (rst_csr_n && master_clk === 1'b0 && command_address_seen && command_data_seen) begin
+        if (cycle >= ((command_address_cycle > command_data_cycle) ? command_address_cycle : command_data_cycle) + 2 && (!csr_bvalid || csr_bready)) begin
+          write_effect_cycle = cycle + 1;
+          if (command_address == ADDR_CONTROL) begin
+            control_write_cycle = cycle + 1;
+            if (command_strobe[0] && command_data[2]) begin
+              clear_cycle = cycle + 2;
+            end
+          end
+          command_address_seen = 1'b0;
+          command_data_seen = 1'b0;
+        end
+      end
       if (rst_csr_n && master_clk === 1'b0) begin
         if (csr_arvalid && csr_arready) begin
           read_address = csr_araddr;
           read_held = held_expected;
           read_hold = hold_expected;
+          read_stalled = stalled_expected;
           read_address_cycle = cycle;
         end
         if (csr_awvalid && csr_awready) begin
           write_address = csr_awaddr;
           write_address_seen = 1'b1;
+          command_address = csr_awaddr;
+          command_address_seen = 1'b1;
+          command_address_cycle = cycle;
         end
         if (csr_wvalid && csr_wready) begin
           write_data = csr_wdata;
           write_strobe = csr_wstrb;
           write_data_seen = 1'b1;
+          command_data = csr_wdata;
+          command_strobe = csr_wstrb;
+          command_data_seen = 1'b1;
+          command_data_cycle = cycle;
         end
       end
 
@@ -1583,6 +1678,27 @@
           fail($sformatf("%0d windows begun and unsent in cycle %0d, at most %0d", windows_open, cycle, WINDOWS_OPEN_LIMIT));
         end
       end
+      // STALLED after the clk edge that ends this cycle
+      stall_history[cycle % STALL_HISTORY] = rst_n && cn_tvalid === 1'b1 && cn_tready === 1'b0;
+      valid_history[cycle % STALL_HISTORY] = cn_tvalid === 1'b1;
+      if (!rst_n) begin
+        stalled_expected = 1'b0;
+        clear_cycle = -1;
+      end
+      else if (stall_history[cycle % STALL_HISTORY]) begin
+        stalled_expected = 1'b1;
+        stall_count = stall_count + 1;
+        last_stall_cycle = cycle;
+        if (cycle == clear_cycle) begin
+          meet_count = meet_count + 1;
+        end
+      end
+      else if (cycle == clear_cycle) begin
+        if (stalled_expected) begin
+          clear_count = clear_count + 1;
+        end
+        stalled_expected = 1'b0;
+      end
       held_before = held_expected;
       rst_csr_before = rst_csr_n;
       bvalid_before = csr_bvalid;
@@ -2236,6 +2352,697 @@
     clear_expected_counters();
   endtask
 
+  // Windows of one subread of 96 bases, built in the bench
+  // A window of one subread sends that subread as its consensus: a header with one subread
+  // kept and received, then the three base beats as they came in, and no row is aligned.
+  task automatic build_stall_case();
+    logic [63:0] pattern [3];
+    logic [63:0] bases;
+    logic [7:0] tag;
+    pattern = '{64'h0123456789abcdef, 64'hfedcba9876543210, 64'h0f1e2d3c4b5a6978};
+    for (int w = 0; w < stall_windows; w++) begin
+      tag = 8'h51 + 8'(w);
+      in_records[STALL_BEATS * w] = {KIND_BEAT, 39'd0, 1'b1, tag, 16'd96};
+      out_records[STALL_BEATS * w] = {KIND_BEAT, 16'd0, 8'd1, 8'd1, 8'd0, tag, 16'd96};
+      for (int b = 0; b < 3; b++) begin
+        bases = pattern[b] ^ (64'h1111111111111111 * 64'(w));
+        in_records[STALL_BEATS * w + 1 + b] = {(b == 2) ? KIND_BEAT_LAST : KIND_BEAT, bases};
+        out_records[STALL_BEATS * w + 1 + b] = {(b == 2) ? KIND_BEAT_LAST : KIND_BEAT, bases};
+      end
+    end
+    out_records[STALL_BEATS * stall_windows] = {KIND_FIGURES, 32'(stall_windows), 32'd0};
+  endtask
+
+  // Cycle N below is the clk cycle that begins at clk edge N, so a beat stalled at edge N is
+  // one seen with cn_tvalid high and cn_tready low in cycle N-1.
+
+  function automatic string edge_name(input longint offset);
+    if (offset == 0) begin
+      return "W";
+    end
+    return $sformatf("W%s%0d", (offset > 0) ? "+" : "-", (offset > 0) ? offset : -offset);
+  endfunction
+
+  task automatic expect_stalled(input logic value, input string what);
+    logic [31:0] status;
+    logic [1:0] response;
+    csr_read(ADDR_STATUS, status, response);
+    if (response !== RESP_OKAY || status[3] !== value) begin
+      fail($sformatf("%s: STATUS reads 0x%08h resp %0d, expected STALLED %0d", what, status, response, value));
+    end
+  endtask
+
+  // A CONTROL write that gives no command finds the latency from an access's first cycle to W
+  task automatic measure_write_latency();
+    logic [1:0] write_response;
+    logic [1:0] unused_response;
+    logic [31:0] unused_data;
+    bit aborted;
+    longint start;
+    master_lock();
+    master_sample_point();
+    start = cycle + 1;
+    control_write_cycle = -1;
+    csr_access(1'b1, ADDR_CONTROL, 32'd0, 4'hf, 0, 0, 0, 1'b0, 12'd0, 0, 0, write_response, unused_response, unused_data, aborted);
+    master_unlock();
+    write_latency = int'(control_write_cycle - start);
+    $display("CONTROL write takes effect %0d clk cycles after its access begins", write_latency);
+    if (aborted || write_response !== RESP_OKAY || control_write_cycle < 0 || write_latency < 2 || write_latency % 2 != 0) begin
+      fail($sformatf("CONTROL write answered %0d and took effect %0d cycles after its access began", write_response, write_latency));
+    end
+  endtask
+
+  // CONTROL write with a STATUS read whose address is taken at clk edge W+read_at (none when
+  // read_at is negative). A packet held by the ready plan is taken from edge W+release_at on
+  // (the plan is left alone when release_at is negative) and stalled once more at edge
+  // W+stall_at (none when 0).
+  task automatic control_write_plan(input logic [31:0] data, input logic [3:0] strobe, input int release_at, input int stall_at, input int read_at, output logic [31:0] status, output longint w_cycle);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit aborted;
+    longint start;
+    int read_delay;
+    if (write_latency < 0) begin
+      measure_write_latency();
+    end
+    read_delay = (read_at >= 0) ? (write_latency + read_at - 2) / 2 : 0;
+    master_lock();
+    master_sample_point();
+    start = cycle + 1;
+    w_cycle = start + longint'(write_latency);
+    if (release_at >= 0) begin
+      ready_plan_release = w_cycle + longint'(release_at);
+      ready_plan_stall = (stall_at > 0) ? w_cycle + longint'(stall_at) - 1 : -1;
+    end
+    control_write_cycle = -1;
+    csr_access(1'b1, ADDR_CONTROL, data, strobe, 0, 0, 0, read_at >= 0, ADDR_STATUS, read_delay, 0, write_response, read_response, status, aborted);
+    master_unlock();
+    if (aborted || write_response !== RESP_OKAY || (read_at >= 0 && read_response !== RESP_OKAY)) begin
+      fail($sformatf("CONTROL write of 0x%08h strobe %h answered %0d, STATUS read %0d", data, strobe, write_response, read_response));
+    end
+    if (control_write_cycle != w_cycle) begin
+      fail($sformatf("CONTROL write took effect in cycle %0d, expected %0d", control_write_cycle, w_cycle));
+    end
+    if (read_at >= 0 && read_address_cycle != w_cycle + longint'(read_at) - 1) begin
+      fail($sformatf("STATUS read address taken at edge %0d, expected W+%0d = %0d", read_address_cycle + 1, read_at, w_cycle + longint'(read_at)));
+    end
+  endtask
+
+  // Packet of the stall case held at its header, with cn_tvalid high for some cycles
+  task automatic hold_packet(input int packet);
+    ready_plan_on = 1'b1;
+    ready_plan_end = STALL_BEATS * (packet + 1);
+    ready_plan_release = NEVER;
+    ready_plan_stall = -1;
+    cn_hold_after = ready_plan_end;
+    wait (cn_beats_taken == STALL_BEATS * packet && cn_tvalid === 1'b1);
+    wait_cycles(8);
+  endtask
+
+  // A held packet meets a CONTROL write: stalled at every edge before W+release_at, then taken
+  // beat by beat but for one more stall at W+stall_at. The STATUS read beside the write must
+  // give STALLED = expected, and the stalls must be exactly the planned ones.
+  task automatic stall_scenario(input int packet, input logic [31:0] data, input logic [3:0] strobe, input int release_at, input int stall_at, input int read_at, input logic expected, input string what, output longint w_cycle);
+    logic [31:0] status;
+    bit planned;
+    string history;
+    hold_packet(packet);
+    control_write_plan(data, strobe, release_at, stall_at, read_at, status, w_cycle);
+    wait (cn_beats_taken >= ready_plan_end);
+    while (cycle < w_cycle + 12) begin
+      @(sample_point);
+    end
+    history = "";
+    for (longint c = w_cycle - 2; c <= w_cycle + 8; c++) begin
+      history = {history, $sformatf(" %s:%0d%0d", edge_name(c + 1 - w_cycle), valid_history[c % STALL_HISTORY], stall_history[c % STALL_HISTORY])};
+    end
+    for (longint c = w_cycle - 2; c <= w_cycle + 10 && c <= last_cn_take_cycle; c++) begin
+      planned = c < w_cycle + longint'(release_at) || (stall_at > 0 && c == w_cycle + longint'(stall_at) - 1);
+      if (stall_history[c % STALL_HISTORY] !== planned) begin
+        fail($sformatf("%s: beat stalled %0d at clk edge %s, planned %0d (W is edge %0d; cn_tvalid and stall by edge:%s)", what, stall_history[c % STALL_HISTORY], edge_name(c + 1 - w_cycle), planned, w_cycle, history));
+      end
+    end
+    if (stall_at > 0 && w_cycle + longint'(stall_at) - 1 > last_cn_take_cycle) begin
+      fail($sformatf("%s: the packet ended at edge %s, before the planned stall", what, edge_name(last_cn_take_cycle + 1 - w_cycle)));
+    end
+    if (read_at >= 0 && status[3] !== expected) begin
+      fail($sformatf("%s: STATUS read at W+%0d gave 0x%08h, expected STALLED %0d", what, read_at, status, expected));
+    end
+    $display("%s: W at edge %0d, STATUS read at W+%0d gave STALLED %0d", what, w_cycle, read_at, status[3]);
+  endtask
+
+  // CLEAR_STALLED held by the port behind the response of an earlier write, which the master
+  // takes only in master cycle 4: W is the edge that ends that cycle, where csr_bvalid stays
+  // high. The held packet is stalled up to W+release_at, and STATUS is read at W+4.
+  task automatic clear_behind_response(input int packet, input int release_at, input logic expected, input string what);
+    longint start;
+    longint w_cycle;
+    logic [31:0] status;
+    hold_packet(packet);
+    master_lock();
+    master_sample_point();
+    start = cycle + 1;
+    w_cycle = start + 10;
+    ready_plan_release = w_cycle + longint'(release_at);
+    ready_plan_stall = -1;
+    status = 32'hffffffff;
+    for (int n = 0; n < 8; n++) begin
+      master_drive_point();
+      if (!rst_csr_n) begin
+        fail($sformatf("%s: rst_csr_n low", what));
+      end
+      csr_awaddr = ADDR_CONTROL;
+      csr_awvalid = n == 0 || n == 2;
+      csr_wdata = (n == 0) ? 32'd0 : CLEAR_STALLED;
+      csr_wstrb = 4'hf;
+      csr_wvalid = n == 0 || n == 2;
+      csr_bready = n == 4 || n == 5;
+      csr_araddr = ADDR_STATUS;
+      csr_arvalid = n == 6;
+      csr_rready = n == 7;
+      master_sample_point();
+      if ((n == 0 || n == 2) && !(csr_awready && csr_wready)) begin
+        fail($sformatf("%s: write not taken in master cycle %0d", what, n));
+      end
+      if (n >= 2 && n <= 5 && (csr_bvalid !== 1'b1 || csr_bresp !== RESP_OKAY)) begin
+        fail($sformatf("%s: csr_bvalid %0d resp %0d in master cycle %0d, expected both responses in turn from cycle 2 to 5", what, csr_bvalid, csr_bresp, n));
+      end
+      if (n == 6 && (csr_bvalid !== 1'b0 || csr_arready !== 1'b1)) begin
+        fail($sformatf("%s: csr_bvalid %0d and csr_arready %0d in master cycle 6", what, csr_bvalid, csr_arready));
+      end
+      if (n == 7) begin
+        if (csr_rvalid !== 1'b1 || csr_rresp !== RESP_OKAY) begin
+          fail($sformatf("%s: no read response in master cycle 7", what));
+        end
+        status = csr_rdata;
+      end
+    end
+    master_drive_point();
+    master_idle();
+    master_unlock();
+    if (control_write_cycle != w_cycle || read_address_cycle != w_cycle + 3) begin
+      fail($sformatf("%s: CLEAR_STALLED took effect in cycle %0d and STATUS was read in %0d, expected %0d and %0d", what, control_write_cycle, read_address_cycle, w_cycle, w_cycle + 3));
+    end
+    if (status[3] !== expected) begin
+      fail($sformatf("%s: STATUS read at W+4 gave 0x%08h, expected STALLED %0d", what, status, expected));
+    end
+    wait (cn_beats_taken >= ready_plan_end);
+    $display("%s: W at edge %0d, STATUS read at W+4 gave STALLED %0d", what, w_cycle, status[3]);
+  endtask
+
+  task automatic end_ready_plan();
+    ready_plan_on = 1'b0;
+    cn_hold_after = -1;
+  endtask
+
+  // One stalled beat sets STALLED, which holds through traffic and the other commands
+  task automatic test_stall_set();
+    logic [31:0] status;
+    longint w_cycle;
+    longint stalls;
+
+    control_write_plan(CLEAR_STALLED, 4'hf, -1, 0, 4, status, w_cycle);
+    if (status[3] !== 1'b0) begin
+      fail($sformatf("STALLED reads 1 after a clear with no stall near it (STATUS 0x%08h)", status));
+    end
+
+    // a collector that takes every beat at once
+    stall_windows = 4;
+    stalls = stall_count;
+    start_hold_case("stall", 0);
+    wait (cn_packets_taken >= 1);
+    expect_stalled(1'b0, "packets taken with cn_tready high");
+    if (stall_count != stalls) begin
+      fail($sformatf("beat stalled in cycle %0d with cn_tready held high", last_stall_cycle));
+    end
+
+    // one stalled beat
+    stall_once_armed = 1'b1;
+    wait (!stall_once_armed);
+    @(sample_point);
+    @(sample_point);
+    if (stall_count != stalls + 1) begin
+      fail($sformatf("%0d beats stalled, expected one", stall_count - stalls));
+    end
+    $display("one beat stalled in cycle %0d", last_stall_cycle);
+    expect_stalled(1'b1, "after one stalled beat");
+    wait_cycles(200);
+    expect_stalled(1'b1, "200 cycles after one stalled beat");
+    finish_case();
+    check_counters();
+    expect_stalled(1'b1, "after the case");
+
+    // the other commands leave it, as does a write to STATUS
+    csr_write_expect(ADDR_CONTROL, 32'h3, 4'hf, RESP_OKAY, "CONTROL clear counters and fault");
+    clear_expected_counters();
+    check_counters();
+    csr_write_expect(ADDR_STATUS, 32'h0, 4'hf, RESP_SLVERR, "STATUS write");
+    csr_expect(ADDR_STATUS, 32'h8, RESP_OKAY, "STALLED after the other commands and a STATUS write");
+    csr_expect(ADDR_CONTROL, 32'd0, RESP_OKAY, "CONTROL read");
+    if (stall_count != stalls + 1) begin
+      fail($sformatf("%0d beats stalled, expected one", stall_count - stalls));
+    end
+  endtask
+
+  // CLEAR_STALLED around held packets, one packet each
+  task automatic test_stall_clear();
+    longint w_cycle;
+    int packet;
+    int first_after;
+    int edge_even;
+    int edge_odd;
+    string offered;
+
+    stall_windows = 14;
+    ready_plan_on = 1'b1;
+    ready_plan_end = STALL_BEATS;
+    ready_plan_release = NEVER;
+    start_hold_case("stall", 0);
+    packet = 0;
+
+    // the edges at which a released packet offers its beats, with cn_tready high from W+2
+    stall_scenario(packet++, CLEAR_STALLED, 4'hf, 1, 0, 4, 1'b0, "stall at W+1, cleared", w_cycle);
+    offered = "";
+    first_after = 0;
+    edge_even = 0;
+    edge_odd = 0;
+    for (int e = 2; e <= 10 && w_cycle + longint'(e) - 1 <= last_cn_take_cycle; e++) begin
+      if (valid_history[(w_cycle + longint'(e) - 1) % STALL_HISTORY]) begin
+        offered = {offered, $sformatf(" W+%0d", e)};
+        if (e >= 3 && first_after == 0) begin
+          first_after = e;
+        end
+        if (e >= 4 && e % 2 == 0 && edge_even == 0) begin
+          edge_even = e;
+        end
+        if (e >= 5 && e % 2 == 1 && edge_odd == 0) begin
+          edge_odd = e;
+        end
+      end
+    end
+    $display("a packet released at W+2 offers beats at edges%s", offered);
+    if (first_after == 0 || edge_even == 0 || edge_odd == 0) begin
+      fail($sformatf("a packet released at W+2 offers beats only at edges%s, so no stall can be placed after the clear both at a clk_csr edge and between two", offered));
+    end
+
+    stall_scenario(packet++, CLEAR_STALLED, 4'hf, 0, 0, 2, 1'b1, "stall at W, read at W+2 before the clear", w_cycle);
+    stall_scenario(packet++, CLEAR_STALLED, 4'hf, 0, 0, 4, 1'b0, "stall at W, cleared", w_cycle);
+    stall_scenario(packet++, CLEAR_STALLED, 4'hf, 2, 0, 4, 1'b1, "stall at W+2 with the pulse, set wins", w_cycle);
+    stall_scenario(packet++, CLEAR_STALLED, 4'hf, 3, 0, 4, 1'b1, "stall through W+3", w_cycle);
+    stall_scenario(packet++, CLEAR_STALLED, 4'hf, 1, first_after, first_after + 2 - first_after % 2, 1'b1, $sformatf("first stall after the clear, at W+%0d", first_after), w_cycle);
+    stall_scenario(packet++, CLEAR_STALLED, 4'hf, 1, edge_even, edge_even, 1'b0, $sformatf("one stall at W+%0d, read at the same edge", edge_even), w_cycle);
+    stall_scenario(packet++, CLEAR_STALLED, 4'hf, 1, edge_even, edge_even + 2, 1'b1, $sformatf("one stall at W+%0d, read at the next clk_csr edge", edge_even), w_cycle);
+    stall_scenario(packet++, CLEAR_STALLED, 4'hf, 1, edge_odd, edge_odd - 1, 1'b0, $sformatf("one stall at W+%0d, read at the clk_csr edge before", edge_odd), w_cycle);
+    stall_scenario(packet++, CLEAR_STALLED, 4'hf, 1, edge_odd, edge_odd + 1, 1'b1, $sformatf("one stall at W+%0d, read at the clk_csr edge after", edge_odd), w_cycle);
+    stall_scenario(packet++, 32'hffffffff, 4'he, 0, 0, 4, 1'b1, "CLEAR_STALLED with csr_wstrb[0] low", w_cycle);
+    clear_behind_response(packet++, 1, 1'b0, "CLEAR_STALLED behind a waiting response, stall at W+1");
+    clear_behind_response(packet++, 2, 1'b1, "CLEAR_STALLED behind a waiting response, stall at W+2");
+
+    // the three commands in one write, with a phase fault standing
+    hold_packet(packet);
+    inject_phase_fault(1'b0);
+    stall_scenario(packet, 32'h7, 4'h1, 0, 0, 4, 1'b0, "all three commands", w_cycle);
+    end_ready_plan();
+    finish_case();
+    csr_expect(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after all three commands");
+
+    // the counters cleared before the last packet was sent
+    clear_expected_counters();
+    expected_windows = 1;
+    subreads_exact = 1'b0;
+    check_counters();
+    csr_write_expect(ADDR_CONTROL, 32'h1, 4'hf, RESP_OKAY, "CONTROL clear counters");
+    clear_expected_counters();
+  endtask
+
+  // Random backpressure beside random STATUS reads and CONTROL writes of bits 1 and 2, with
+  // every read checked against the bench's model of STALLED
+  task automatic random_csr_traffic();
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] data;
+    logic [31:0] unused_data;
+    logic [3:0] strobe;
+    bit aborted;
+    bit do_write;
+    bit do_read;
+    while (!(driver_done && receiver_done)) begin
+      do_write = random_below(4) != 0;
+      do_read = !do_write || random_below(2);
+      data = ((random_below(65536) << 16) | random_below(65536)) & 32'hfffffffa;
+      if (random_below(4) != 0) begin
+        data[2] = 1'b1;
+      end
+      strobe = 4'(random_below(16));
+      if (random_below(4) != 0) begin
+        strobe[0] = 1'b1;
+      end
+      master_lock();
+      csr_access(do_write, ADDR_CONTROL, data, strobe, random_below(3), random_below(3), random_below(2), do_read, ADDR_STATUS, random_below(4), random_below(2), write_response, read_response, unused_data, aborted);
+      master_unlock();
+      if (aborted || (do_write && write_response !== RESP_OKAY) || (do_read && read_response !== RESP_OKAY)) begin
+        fail($sformatf("random access answered write %0d read %0d", write_response, read_response));
+      end
+      wait_cycles(random_below(4));
+    end
+  endtask
+
+  task automatic test_stall_random();
+    int meets;
+    int clears;
+    longint stalls;
+    int reads;
+    string names [2];
+    meets = meet_count;
+    clears = clear_count;
+    stalls = stall_count;
+    reads = status_reads;
+    names = '{"small", "stall"};
+    stall_windows = 12;
+    foreach (names[i]) begin
+      start_hold_case(names[i], 3);
+      random_csr_traffic();
+      finish_case();
+      check_counters();
+    end
+    $display("random CLEAR_STALLED: %0d stalled beats, %0d clears that acted, %0d clears met by a stall, %0d STATUS reads checked", stall_count - stalls, clear_count - clears, meet_count - meets, status_reads - reads);
+    if (meet_count == meets || clear_count == clears) begin
+      fail("random CLEAR_STALLED traffic had no clear that acted or none that met a stalled beat");
+    end
+  endtask
+
+  // First read after a reset, of the bits in mask
+  task automatic first_read_bits(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input bit after_csr_reset, input string what);
+    logic [1:0] unused_response;
+    logic [1:0] response;
+    logic [31:0] data;
+    bit aborted;
+    csr_access(1'b0, 12'd0, 32'd0, 4'd0, 0, 0, 0, 1'b1, address, 0, 0, unused_response, response, data, aborted);
+    if (aborted || response !== RESP_OKAY || (data & mask) !== (value & mask)) begin
+      fail($sformatf("%s: first read of 0x%03h gave 0x%08h resp %0d, expected 0x%08h in bits 0x%08h", what, address, data, response, value, mask));
+    end
+    if (after_csr_reset && access_ar_cycle != FIRST_CSR_TAKE) begin
+      fail($sformatf("%s: read address offered from the first master cycle after rst_csr_n rose was taken in master cycle %0d, expected %0d", what, access_ar_cycle, FIRST_CSR_TAKE));
+    end
+    if (!after_csr_reset && access_ar_cycle > FIRST_TAKE_LIMIT - 1) begin
+      fail($sformatf("%s: read address offered from the first master cycle after rst_n rose was taken only in master cycle %0d", what, access_ar_cycle));
+    end
+    $display("%s: first read 0x%08h, taken in master cycle %0d", what, data, access_ar_cycle);
+  endtask
+
+  // rst_n alone: STALLED 0 from the first access after it, and set again by the next stall
+  task automatic test_stall_reset_core();
+    stall_windows = 4;
+    start_hold_case("stall", 0);
+    cn_hold_after = 1;
+    wait (cn_beats_taken == 1 && cn_tvalid === 1'b1);
+    wait_cycles(8);
+    expect_stalled(1'b1, "consensus packet stalled after its header");
+    core_reset(4);
+    if (reset_cn_tvalid !== 1'b1) begin
+      fail("rst_n did not meet a stalled consensus beat");
+    end
+    master_lock();
+    first_read_bits(ADDR_STATUS, 32'h0, 32'hf, 1'b0, "rst_n with a stalled packet");
+    master_unlock();
+
+    // after rst_n, a collector that takes every beat, then one stalled beat
+    start_hold_case("stall", 0);
+    wait (cn_packets_taken >= 2);
+    expect_stalled(1'b0, "packets taken with cn_tready high after rst_n");
+    stall_once_armed = 1'b1;
+    wait (!stall_once_armed);
+    @(sample_point);
+    @(sample_point);
+    expect_stalled(1'b1, "one stalled beat after rst_n");
+    finish_case();
+    check_counters();
+  endtask
+
+  // SCORING writes across rst_n, which takes the port's held write as usual
+  task automatic test_scoring_across_reset();
+    longint start;
+    longint reset_cycle;
+    string what;
+
+    // Address and data are taken at the clk_csr edge before rst_n falls, so W is inside rst_n.
+    // SCORING holds a value that changes the small case, which passes only if the write acted.
+    what = "SCORING write held across rst_n";
+    csr_write_expect(ADDR_SCORING, 32'h01300110, 4'hf, RESP_OKAY, what);
+    master_lock();
+    master_sample_point();
+    start = cycle + 1;
+    write_effect_cycle = -1;
+    background_arm();
+    fork
+      background_write(ADDR_SCORING, SCORING_RESET, 0, 0);
+    join_none
+    wait ((access_aw_cycle >= 0 && access_w_cycle >= 0) || background_done);
+    if (background_done) begin
+      fail($sformatf("%s: the write ended before rst_n", what));
+    end
+    reset_point();
+    reset_cycle = cycle;
+    $display("%s: rst_n asserted in cycle %0d, write begun in cycle %0d", what, reset_cycle, start);
+    rst_n = 1'b0;
+    clear_expected_counters();
+    wait_cycles(4);
+    #(period_ns * 0.25);
+    rst_n = 1'b1;
+    core_release_cycle = cycle;
+    for (int i = 0; i < RESPONSE_LIMIT && !background_done; i++) begin
+      @(sample_point);
+    end
+    if (!background_done || background_aborted || background_bresp !== RESP_OKAY) begin
+      fail($sformatf("%s: response done %0d, aborted %0d, bresp %0d", what, background_done, background_aborted, background_bresp));
+    end
+    if (write_effect_cycle <= reset_cycle || write_effect_cycle >= core_release_cycle) begin
+      fail($sformatf("%s: took effect in cycle %0d, expected inside rst_n from %0d to %0d", what, write_effect_cycle, reset_cycle, core_release_cycle));
+    end
+    scoring_shadow = SCORING_RESET;
+    first_read(ADDR_SCORING, SCORING_RESET, 1'b0, what);
+    master_unlock();
+    run_case("small", 1);
+
+    // a write offered while rst_n is asserted waits for the release
+    what = "SCORING write offered during rst_n";
+    master_lock();
+    reset_point();
+    rst_n = 1'b0;
+    clear_expected_counters();
+    reset_cycle = cycle;
+    master_sample_point();
+    start = cycle + 1;
+    background_arm();
+    fork
+      background_write(ADDR_SCORING, 32'h02050303, 0, 0);
+    join_none
+    wait_cycles(4);
+    #(period_ns * 0.25);
+    rst_n = 1'b1;
+    core_release_cycle = cycle;
+    for (int i = 0; i < RESPONSE_LIMIT && !background_done; i++) begin
+      @(sample_point);
+    end
+    master_unlock();
+    if (!background_done || background_aborted || background_bresp !== RESP_OKAY) begin
+      fail($sformatf("%s: response done %0d, aborted %0d, bresp %0d", what, background_done, background_aborted, background_bresp));
+    end
+    if (start + longint'(2 * access_aw_cycle + 1) < core_release_cycle || start + longint'(2 * access_w_cycle + 1) < core_release_cycle) begin
+      fail($sformatf("%s: address taken in cycle %0d and data in %0d, before rst_n rose in %0d", what, start + longint'(2 * access_aw_cycle + 1), start + longint'(2 * access_w_cycle + 1), core_release_cycle));
+    end
+    $display("%s: rst_n from cycle %0d to %0d, address and data taken in cycles %0d and %0d", what, reset_cycle, core_release_cycle, start + longint'(2 * access_aw_cycle + 1), start + longint'(2 * access_w_cycle + 1));
+    scoring_shadow = 32'h02050303;
+    csr_expect(ADDR_SCORING, 32'h02050303, RESP_OKAY, what);
+
+    // data taken before rst_n, address offered during it
+    what = "SCORING write with its data taken before rst_n";
+    master_lock();
+    background_arm();
+    fork
+      background_write(ADDR_SCORING, 32'h04080203, 4, 0);
+    join_none
+    wait (access_w_cycle >= 0 || background_done);
+    if (background_done) begin
+      fail($sformatf("%s: the write ended before rst_n", what));
+    end
+    reset_point();
+    rst_n = 1'b0;
+    clear_expected_counters();
+    wait_cycles(4);
+    #(period_ns * 0.25);
+    rst_n = 1'b1;
+    core_release_cycle = cycle;
+    for (int i = 0; i < RESPONSE_LIMIT && !background_done; i++) begin
+      @(sample_point);
+    end
+    master_unlock();
+    if (!background_done || background_aborted || background_bresp !== RESP_OKAY) begin
+      fail($sformatf("%s: response done %0d, aborted %0d, bresp %0d", what, background_done, background_aborted, background_bresp));
+    end
+    scoring_shadow = 32'h04080203;
+    csr_expect(ADDR_SCORING, 32'h04080203, RESP_OKAY, what);
+    check_counters();
+  endtask
+
+  // rst_csr_n asserted from a chosen cycle, released after at least the minimum length
+  task automatic csr_reset_from(input longint from_cycle);
+    while (cycle < from_cycle) begin
+      @(drive_point);
+    end
+    #(period_ns * 0.25);
+    $display("rst_csr_n asserted in cycle %0d, master clock %0d", cycle, master_clk);
+    master_idle();
+    rst_csr_n = 1'b0;
+    scoring_shadow = SCORING_RESET;
+  endtask
+
+  task automatic csr_reset_release(input longint from_cycle);
+    @(drive_point);
+    while (cycle < from_cycle + 8) begin
+      @(drive_point);
+    end
+    #(period_ns * 0.25);
+    rst_csr_n = 1'b1;
+  endtask
+
+  // Stall case packet sent with one stalled beat, the input paused before the next window
+  task automatic stalled_packet(input int packet);
+    pause_at(STALL_BEATS * (packet + 1));
+    stall_once_armed = 1'b1;
+    wait (cn_packets_taken > packet);
+    if (stall_once_armed) begin
+      fail($sformatf("packet %0d of the stall case sent without a stalled beat", packet));
+    end
+    wait_cycles(4);
+  endtask
+
+  // rst_csr_n alone keeps STALLED and records stalls during it. Around a CLEAR_STALLED write
+  // it loses the command only when it comes before W.
+  task automatic test_stall_reset_csr();
+    logic [31:0] status;
+    longint w_cycle;
+    longint start;
+    longint from;
+    longint stalls;
+    int packet;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit aborted;
+
+    if (write_latency < 0) begin
+      measure_write_latency();
+    end
+    stall_windows = 10;
+    start_hold_case("stall", 0);
+    pause_at(0);
+    packet = 0;
+
+    // STALLED 1, then rst_csr_n with a write in flight while the next window runs
+    stalled_packet(packet++);
+    pause_at(STALL_BEATS * (packet + 1));
+    master_lock();
+    background_arm();
+    fork
+      background_write(ADDR_SCORING, 32'h01030307, 0, 6);
+    join_none
+    wait (access_aw_cycle >= 0 || background_done);
+    csr_reset_from(cycle + 1);
+    from = cycle;
+    csr_reset_release(from);
+    wait (background_done);
+    if (!background_aborted) begin
+      fail("write in flight was not cut by rst_csr_n");
+    end
+    first_read_bits(ADDR_STATUS, 32'h8, 32'h8, 1'b1, "rst_csr_n keeps STALLED");
+    master_unlock();
+    wait (cn_packets_taken > packet);
+    packet++;
+
+    // first access after rst_csr_n: CLEAR_STALLED, with STATUS read at W+4
+    master_lock();
+    csr_reset_from(cycle + 1);
+    from = cycle;
+    csr_reset_release(from);
+    csr_access(1'b1, ADDR_CONTROL, CLEAR_STALLED, 4'hf, 0, 0, 0, 1'b1, ADDR_STATUS, write_latency / 2 + 2, 0, write_response, read_response, status, aborted);
+    master_unlock();
+    if (aborted || write_response !== RESP_OKAY || read_response !== RESP_OKAY || access_aw_cycle != FIRST_CSR_TAKE || access_w_cycle != FIRST_CSR_TAKE) begin
+      fail($sformatf("CLEAR_STALLED as the first access after rst_csr_n: answered %0d, address taken in master cycle %0d and data in %0d, expected %0d", write_response, access_aw_cycle, access_w_cycle, FIRST_CSR_TAKE));
+    end
+    if (status[3] !== 1'b0 || control_write_cycle != read_address_cycle - 3) begin
+      fail($sformatf("CLEAR_STALLED as the first access after rst_csr_n: STATUS 0x%08h read in cycle %0d, W in cycle %0d", status, read_address_cycle, control_write_cycle));
+    end
+    $display("CLEAR_STALLED as the first access after rst_csr_n: taken in master cycle %0d, STALLED 0 at W+4", access_aw_cycle);
+
+    // a packet stalled and sent while rst_csr_n is asserted, STALLED 0 before
+    ready_plan_on = 1'b1;
+    ready_plan_end = STALL_BEATS * (packet + 1);
+    ready_plan_release = NEVER;
+    cn_hold_after = ready_plan_end;
+    stalls = stall_count;
+    master_lock();
+    csr_reset_from(cycle + 1);
+    from = cycle;
+    if (stall_count != stalls || stalled_expected) begin
+      fail("STALLED set before rst_csr_n was asserted");
+    end
+    pause_at(STALL_BEATS * (packet + 1));
+    wait (stall_count > stalls);
+    wait_cycles(4);
+    ready_plan_release = 0;
+    wait (cn_packets_taken > packet);
+    end_ready_plan();
+    csr_reset_release(from);
+    first_read_bits(ADDR_STATUS, 32'h8, 32'h8, 1'b1, "packet stalled and sent during rst_csr_n");
+    master_unlock();
+    packet++;
+
+    // rst_csr_n in each cycle from two before W to one after
+    for (int offset = -2; offset <= 1; offset++) begin
+      stalled_packet(packet++);
+      if (write_latency < 0) begin
+        measure_write_latency();
+      end
+      master_lock();
+      master_sample_point();
+      start = cycle + 1;
+      w_cycle = start + longint'(write_latency);
+      background_arm();
+      fork
+        background_write(ADDR_CONTROL, CLEAR_STALLED, 0, 0);
+      join_none
+      csr_reset_from(w_cycle + longint'(offset));
+      from = cycle;
+      csr_reset_release(from);
+      wait (background_done);
+      first_read_bits(ADDR_STATUS, (offset < 0) ? 32'h8 : 32'h0, 32'h8, 1'b1, $sformatf("rst_csr_n asserted in the cycle that begins at %s of a CLEAR_STALLED write", edge_name(offset)));
+      master_unlock();
+    end
+
+    // both resets together
+    stalled_packet(packet++);
+    master_lock();
+    reset_point();
+    $display("rst_n and rst_csr_n asserted in cycle %0d with STALLED 1", cycle);
+    stream_abort = 1'b1;
+    sr_tvalid = 1'b0;
+    cn_tready = 1'b0;
+    master_idle();
+    rst_n = 1'b0;
+    rst_csr_n = 1'b0;
+    scoring_shadow = SCORING_RESET;
+    clear_expected_counters();
+    wait_cycles(8);
+    #(period_ns * 0.25);
+    rst_n = 1'b1;
+    rst_csr_n = 1'b1;
+    core_release_cycle = cycle;
+    abort_case();
+    first_read_bits(ADDR_STATUS, 32'h0, 32'hf, 1'b0, "both resets with STALLED 1");
+    master_unlock();
+    run_case("small", 1);
+  endtask
+
   // Main sequence
   initial begin
     rst_n = 1'b0;
@@ -2299,6 +3106,32 @@
     write_latency = -1;
     meet_armed = 1'b0;
     meet_offset = 0;
+    stalled_expected = 1'b0;
+    read_stalled = 1'b0;
+    foreach (stall_history[i]) begin
+      stall_history[i] = 1'b0;
+    end
+    clear_cycle = -1;
+    control_write_cycle = -1;
+    command_address_seen = 1'b0;
+    command_data_seen = 1'b0;
+    command_address = 12'd0;
+    command_data = 32'd0;
+    command_strobe = 4'd0;
+    command_address_cycle = -1;
+    command_data_cycle = -1;
+    write_effect_cycle = -1;
+    status_reads = 0;
+    stall_count = 0;
+    last_stall_cycle = -1;
+    clear_count = 0;
+    meet_count = 0;
+    ready_plan_on = 1'b0;
+    ready_plan_end = 0;
+    ready_plan_release = NEVER;
+    ready_plan_stall = -1;
+    stall_once_armed = 1'b0;
+    stall_windows = 4;
     set_profile(0);
     clear_expected_counters();
 
@@ -2309,6 +3142,7 @@
     case_dir = "tests/cases";
     void'($value$plusargs("cases=%s", case_dir));
     hold_tests = $test$plusargs("hold");
+    stall_tests = $test$plusargs("stall");
     rng_state = seed * 32'h9e3779b9 + 32'h6a09e667;
     if (rng_state == 0) begin
       rng_state = 1;
@@ -2322,6 +3156,9 @@
     if (hold_tests) begin
       cycle_budget = cycle_budget + 60000;
     end
+    if (stall_tests) begin
+      cycle_budget = cycle_budget + 60000;
+    end
 
     // power-on reset of both domains
     wait_cycles(2);
@@ -2365,6 +3202,23 @@
       endcase
     end
 
+    // output stall flag
+    if (stall_tests) begin
+      case (test_name)
+        "registers": begin
+          test_stall_set();
+          test_stall_clear();
+          test_stall_random();
+        end
+        "reset_core": begin
+          test_stall_reset_core();
+          test_scoring_across_reset();
+        end
+        "reset_csr": test_stall_reset_csr();
+        default: fail($sformatf("test %s has no output stall part", test_name));
+      endcase
+    end
+
     wait_cycles(8);
     $display("run %s done in %0d cycles", test_name, cycle);
     $display("BENCH PASS");
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -13,7 +13,7 @@
   localparam int REPORT_LIMIT = 4;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_SCORING = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h504f4102;
+  localparam logic [31:0] ID_VALUE = 32'h504f4103;
   localparam logic [31:0] SCORING_VALUE = 32'h02040402;
 
   // Ports
