--- a/tb/brayer_poa_tb.sv
+++ b/tb/brayer_poa_tb.sv
@@ -46,6 +46,21 @@
   localparam int FIRST_STREAM_TAKE = 2;
   localparam int FIRST_CSR_TAKE = 1;
 
+  // Resets seen from the clk_csr side
+  // After rst_n the csr readies still take transfers at the first and second clk_csr edges,
+  // fall at the second and rise again at the third clk_csr edge at which rst_n is high.
+  // rst_csr_n clears SCORING, HOLD and the command levels at its third clk_csr edge.
+  localparam int READY_CLOSE_EDGE = 2;
+  localparam int READY_OPEN_EDGE = 3;
+  localparam int CSR_RESET_EDGE = 3;
+
+  // rst_n resets the event counters at its third clk edge. BUSY falls at the second clk edge
+  // after the one that takes the window's cn_tlast beat.
+  localparam int COUNTER_RESET_EDGE = 3;
+  localparam int BUSY_FALL_EDGE = 2;
+  localparam int BUSY_PAUSE_CYCLES = 400;
+  localparam int EDGE_NONE = 1000000;
+
   // Clocks and resets
   real period_ns = 1.25;
   logic clk;
@@ -279,6 +294,22 @@
   bit stall_once_armed;
   int stall_windows;
 
+  // clk_csr edges and the resets
+  bit csr_enable_sample;
+  bit csr_edge_now;
+  realtime csr_edge_time;
+  int core_reset_edges;
+  int core_release_edges;
+  int csr_reset_edges;
+  int ready_fall_edge;
+  bit ready_edge_check;
+
+  // STATUS reads in a row
+  bit poll_on;
+  bit poll_done;
+  longint poll_edges [$];
+  logic [31:0] poll_values [$];
+
   // Consensus stream monitor state
   bit cn_stalled;
   logic [63:0] cn_held_data;
@@ -754,6 +785,9 @@
     else if (name == "stall") begin
       build_stall_case();
     end
+    else if (name == "busy") begin
+      build_busy_case();
+    end
     else begin
       $readmemh(in_path, in_records);
       $readmemh(out_path, out_records);
@@ -1106,6 +1140,7 @@
     stream_abort = 1'b1;
     sr_tvalid = 1'b0;
     cn_tready = 1'b0;
+    ready_fall_edge = (csr_awready === 1'b1 && csr_wready === 1'b1 && csr_arready === 1'b1 && rst_csr_n) ? -1 : -2;
     rst_n = 1'b0;
     clear_expected_counters();
     repeat (cycles) begin
@@ -1114,6 +1149,9 @@
     #(period_ns * 0.25);
     rst_n = 1'b1;
     core_release_cycle = cycle;
+    if (ready_fall_edge >= 0) begin
+      $display("rst_n: csr readies low from clk_csr edge %0d after rst_n was asserted, high before it", ready_fall_edge);
+    end
     abort_case();
   endtask
 
@@ -1167,6 +1205,35 @@
     end
   endtask
 
+  // clk_csr edges as the clock gate makes them
+  // A clk edge is a clk_csr edge when clk_csr_en was high at the clk edge before it. Each count
+  // below is of clk_csr edges at which its reset was low, so 1 is the first edge after the fall.
+  always @(posedge clk) begin
+    csr_edge_now = csr_enable_sample;
+    csr_enable_sample = clk_csr_en === 1'b1;
+    if (csr_edge_now) begin
+      csr_edge_time = $realtime;
+      if (rst_n === 1'b0) begin
+        core_reset_edges = core_reset_edges + 1;
+        core_release_edges = 0;
+      end
+      else if (core_reset_edges > 0) begin
+        core_release_edges = core_release_edges + 1;
+        if (core_release_edges >= READY_OPEN_EDGE) begin
+          core_reset_edges = 0;
+        end
+      end
+      csr_reset_edges = (rst_csr_n === 1'b0) ? csr_reset_edges + 1 : 0;
+    end
+  end
+
+  // csr readies change only at clk_csr edges while rst_csr_n is high
+  always @(csr_awready or csr_wready or csr_arready) begin
+    if (monitor_on && ready_edge_check && rst_csr_n === 1'b1 && $realtime != csr_edge_time) begin
+      fail($sformatf("csr readies changed between clk_csr edges with rst_csr_n high: csr_awready %0d csr_wready %0d csr_arready %0d in cycle %0d (rst_n %0d)", csr_awready, csr_wready, csr_arready, cycle, rst_n));
+    end
+  end
+
   // Port rules in every cycle
   always @(sample_point) begin
     if (monitor_on) begin
@@ -1177,10 +1244,15 @@
         if (sr_tready !== 1'b0 || cn_tvalid !== 1'b0) begin
           fail($sformatf("rst_n low but sr_tready %0d cn_tvalid %0d", sr_tready, cn_tvalid));
         end
+      end
+      if (core_reset_edges >= READY_CLOSE_EDGE) begin
         if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0) begin
-          fail($sformatf("rst_n low but csr_awready %0d csr_wready %0d csr_arready %0d", csr_awready, csr_wready, csr_arready));
+          fail($sformatf("csr_awready %0d csr_wready %0d csr_arready %0d in cycle %0d, after clk_csr edge %0d of rst_n and %0d after its release", csr_awready, csr_wready, csr_arready, cycle, core_reset_edges, core_release_edges));
         end
       end
+      if (!rst_n && rst_csr_n && ready_fall_edge < 0 && csr_awready === 1'b0 && csr_wready === 1'b0 && csr_arready === 1'b0) begin
+        ready_fall_edge = core_reset_edges;
+      end
       if (!rst_csr_n) begin
         if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0 || csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0) begin
           fail($sformatf("rst_csr_n low but csr_awready %0d csr_wready %0d csr_arready %0d csr_bvalid %0d csr_rvalid %0d", csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
@@ -1365,6 +1437,9 @@
     clear_expected_counters();
     check_counters();
 
+    // STATUS.BUSY through a window
+    test_busy();
+
     // clk_csr_en low in two cycles in a row
     inject_phase_fault(1'b0);
     csr_expect(ADDR_STATUS, 32'h1 | stalled_status(), RESP_OKAY, "STATUS after clk_csr_en low twice");
@@ -1451,6 +1526,7 @@
 
     // the graph and streams work after it
     run_case("small", 1);
+    reset_counter_read();
   endtask
 
   task automatic test_reset_csr();
@@ -1540,18 +1616,20 @@
 
   // Input hold model, one clk cycle at a time
   // HOLD changes at the clk_csr edge where csr_bvalid of an INPUT write rises, and at the
-  // first clk_csr edge inside rst_csr_n. The count of windows begun and unsent rises at a
+  // second clk_csr edge inside rst_csr_n. The count of windows begun and unsent rises at a
   // header taken at a boundary and falls at a consensus beat with cn_tlast.
   always @(sample_point) begin
     if (monitor_on) begin
-      if (master_clk === 1'b1 && !rst_csr_before) begin
+      if (csr_edge_now && csr_reset_edges == CSR_RESET_EDGE) begin
         hold_expected = 1'b0;
       end
       if (!rst_csr_n) begin
-        write_address_seen = 1'b0;
-        write_data_seen = 1'b0;
-        command_address_seen = 1'b0;
-        command_data_seen = 1'b0;
+        if (csr_reset_edges > 0) begin
+          write_address_seen = 1'b0;
+          write_data_seen = 1'b0;
+          command_address_seen = 1'b0;
+          command_data_seen = 1'b0;
+        end
         if (rst_csr_before) begin
           rst_csr_fall_cycle = cycle;
         end
@@ -1601,8 +1679,10 @@
       // AXI4-Lite handshakes at the end of the master cycle
       // A write takes effect at W, the clk_csr edge that ends the cycle after the one in which
       // the port holds both address and data, or the later edge at which an earlier response
-      // waiting for csr_bready is taken. rst_csr_n asserted after W leaves its command.
-      if (rst_csr_n && master_clk === 1'b0 && command_address_seen && command_data_seen) begin
+      // waiting for csr_bready is taken. rst_csr_n asserted after W leaves its command, and so
+      // does rst_csr_n asserted after the edge before W, since the command levels take their
+      // reset values only at the second clk_csr edge inside it.
+      if ((rst_csr_n || csr_reset_edges == 0) && master_clk === 1'b0 && command_address_seen && command_data_seen) begin
         if (cycle >= ((command_address_cycle > command_data_cycle) ? command_address_cycle : command_data_cycle) + 2 && (!csr_bvalid || csr_bready)) begin
           write_effect_cycle = cycle + 1;
           if (command_address == ADDR_CONTROL) begin
@@ -2299,7 +2379,8 @@
     clear_expected_counters();
   endtask
 
-  // rst_csr_n alone while held clears HOLD at its first clk_csr edge, and both resets together
+  // rst_csr_n alone while held clears HOLD at its second clk_csr edge, SCORING with it, so the
+  // window begun then aligns with the reset SCORING; and both resets together
   task automatic test_hold_reset_csr();
     longint edge_cycle;
     for (int phase = 0; phase < 2; phase++) begin
@@ -2309,11 +2390,14 @@
       write_hold(1'b1);
       resume();
       wait_held("before rst_csr_n");
+      csr_write_expect(ADDR_SCORING, 32'h01060503, 4'hf, RESP_OKAY, "SCORING before rst_csr_n while held");
       master_lock();
       csr_reset(8, phase);
-      edge_cycle = rst_csr_fall_cycle + ((phase == 1) ? 2 : 1);
+      edge_cycle = rst_csr_fall_cycle + ((phase == 1) ? 2 : 1) + 2 * (CSR_RESET_EDGE - 1);
+      wait (window_start_cycle > rst_csr_fall_cycle || driver_done);
+      $display("rst_csr_n while held, phase %0d: HOLD cleared at clk_csr edge %0d after rst_csr_n was asserted (header taken in cycle %0d, rst_csr_n asserted in cycle %0d)", phase, (window_start_cycle - rst_csr_fall_cycle + ((phase == 1) ? 0 : 1)) / 2, window_start_cycle, rst_csr_fall_cycle);
       if (window_start_cycle != edge_cycle) begin
-        fail($sformatf("rst_csr_n asserted in cycle %0d while held: header taken in cycle %0d, expected %0d", rst_csr_fall_cycle, window_start_cycle, edge_cycle));
+        fail($sformatf("rst_csr_n asserted in cycle %0d while held: header taken in cycle %0d, expected %0d, the cycle that begins at clk_csr edge %0d", rst_csr_fall_cycle, window_start_cycle, edge_cycle, CSR_RESET_EDGE));
       end
       first_read(ADDR_INPUT, 32'd0, 1'b1, $sformatf("rst_csr_n while held, phase %0d", phase));
       master_unlock();
@@ -2824,13 +2908,14 @@
     master_unlock();
     run_case("small", 1);
 
-    // a write offered while rst_n is asserted waits for the release
+    // a write offered while rst_n is asserted, after the readies closed, waits for the release
     what = "SCORING write offered during rst_n";
     master_lock();
     reset_point();
     rst_n = 1'b0;
     clear_expected_counters();
     reset_cycle = cycle;
+    wait (core_reset_edges >= READY_CLOSE_EDGE);
     master_sample_point();
     start = cycle + 1;
     background_arm();
@@ -2997,8 +3082,9 @@
     master_unlock();
     packet++;
 
-    // rst_csr_n in each cycle from two before W to one after
-    for (int offset = -2; offset <= 1; offset++) begin
+    // rst_csr_n in each cycle from four before W to one after: the write is lost when it is
+    // asserted before the edge that takes address and data, W-2
+    for (int offset = -4; offset <= 1; offset++) begin
       stalled_packet(packet++);
       if (write_latency < 0) begin
         measure_write_latency();
@@ -3015,7 +3101,7 @@
       from = cycle;
       csr_reset_release(from);
       wait (background_done);
-      first_read_bits(ADDR_STATUS, (offset < 0) ? 32'h8 : 32'h0, 32'h8, 1'b1, $sformatf("rst_csr_n asserted in the cycle that begins at %s of a CLEAR_STALLED write", edge_name(offset)));
+      first_read_bits(ADDR_STATUS, (offset < -2) ? 32'h8 : 32'h0, 32'h8, 1'b1, $sformatf("rst_csr_n asserted in the cycle that begins at %s of a CLEAR_STALLED write", edge_name(offset)));
       master_unlock();
     end
 
@@ -3043,6 +3129,329 @@
     run_case("small", 1);
   endtask
 
+  // rst_n alone with a write and a read offered
+  // rst_n is asserted first between the master's sample point, which saw the readies high, and
+  // the clk_csr edge after it, then in the second clk cycle of that clk_csr cycle before the
+  // sample point. Either way the master counts the write and the read as taken at that edge, so
+  // each must get exactly one response.
+  task automatic test_reset_handshake();
+    for (int variant = 0; variant < 2; variant++) begin
+      reset_handshake(variant);
+    end
+  endtask
+
+  task automatic handshake_reset(input string what);
+    $display("%s: rst_n asserted in cycle %0d, master clock %0d", what, cycle, master_clk);
+    ready_fall_edge = -2;
+    rst_n = 1'b0;
+    clear_expected_counters();
+    fork
+      begin
+        repeat (8) begin
+          @(drive_point);
+        end
+        #(period_ns * 0.25);
+        rst_n = 1'b1;
+        core_release_cycle = cycle;
+      end
+    join_none
+  endtask
+
+  task automatic reset_handshake(input int variant);
+    logic [31:0] value;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] read_data;
+    int write_responses;
+    int read_responses;
+    longint taken_edge;
+    string what;
+
+    what = (variant == 0) ? "rst_n after the master's sample point" : "rst_n before the master's sample point";
+    value = (variant == 0) ? 32'h02050303 : 32'h03060402;
+    write_responses = 0;
+    read_responses = 0;
+    write_response = 2'd3;
+    read_response = 2'd3;
+    read_data = 32'd0;
+    master_lock();
+    master_drive_point();
+    csr_awaddr = ADDR_SCORING;
+    csr_awvalid = 1'b1;
+    csr_wdata = value;
+    csr_wstrb = 4'hf;
+    csr_wvalid = 1'b1;
+    csr_araddr = ADDR_STATUS;
+    csr_arvalid = 1'b1;
+    csr_bready = 1'b1;
+    csr_rready = 1'b1;
+    if (variant == 1) begin
+      @(drive_point);
+      #(period_ns * 0.25);
+      handshake_reset(what);
+    end
+    master_sample_point();
+    if (csr_awready !== 1'b1 || csr_wready !== 1'b1 || csr_arready !== 1'b1) begin
+      fail($sformatf("%s: csr_awready %0d csr_wready %0d csr_arready %0d at the master's sample point in cycle %0d, expected the write and the read taken at the next clk_csr edge", what, csr_awready, csr_wready, csr_arready, cycle));
+    end
+    taken_edge = cycle + 1;
+    if (variant == 0) begin
+      #(period_ns * 0.15);
+      handshake_reset(what);
+    end
+
+    // taken, as the master counts them: responses through rst_n and after its release
+    master_drive_point();
+    csr_awvalid = 1'b0;
+    csr_wvalid = 1'b0;
+    csr_arvalid = 1'b0;
+    for (int n = 0; n < 24; n++) begin
+      master_sample_point();
+      if (csr_bvalid === 1'b1) begin
+        write_responses = write_responses + 1;
+        write_response = csr_bresp;
+      end
+      if (csr_rvalid === 1'b1) begin
+        read_responses = read_responses + 1;
+        read_response = csr_rresp;
+        read_data = csr_rdata;
+      end
+      master_drive_point();
+    end
+    master_idle();
+    master_unlock();
+    if (write_responses != 1 || read_responses != 1 || write_response !== RESP_OKAY || read_response !== RESP_OKAY || read_data[31:4] !== 28'd0) begin
+      fail($sformatf("%s: the write and the read that the master saw taken at clk edge %0d got %0d write responses (last bresp %0d) and %0d read responses (last rresp %0d, data 0x%08h), expected exactly one OKAY of each", what, taken_edge, write_responses, write_response, read_responses, read_response, read_data));
+    end
+    $display("%s: write and read taken at clk edge %0d, one response each, STATUS read 0x%08h", what, taken_edge, read_data);
+    scoring_shadow = scoring_apply(scoring_shadow, value, 4'hf);
+    csr_expect(ADDR_SCORING, scoring_shadow, RESP_OKAY, $sformatf("%s: SCORING written at that edge", what));
+    check_counters();
+  endtask
+
+  // A window of one subread of 200 bases, built in the bench
+  task automatic build_busy_case();
+    logic [63:0] bases;
+    in_records[0] = {KIND_BEAT, 39'd0, 1'b1, 8'h61, 16'd200};
+    out_records[0] = {KIND_BEAT, 16'd0, 8'd1, 8'd1, 8'd0, 8'h61, 16'd200};
+    for (int b = 0; b < 7; b++) begin
+      bases = 64'h9e3779b97f4a7c15 * 64'(b + 1);
+      if (b == 6) begin
+        bases = bases & 64'h000000000000ffff;
+      end
+      in_records[1 + b] = {(b == 6) ? KIND_BEAT_LAST : KIND_BEAT, bases};
+      out_records[1 + b] = {(b == 6) ? KIND_BEAT_LAST : KIND_BEAT, bases};
+    end
+    out_records[8] = {KIND_FIGURES, 32'd1, 32'd0};
+  endtask
+
+  // STATUS read as often as the port takes one, from the given master cycle on
+  task automatic status_poller(input int phase);
+    longint take_edge;
+    bit waiting;
+    waiting = 1'b0;
+    take_edge = -1;
+    master_drive_point();
+    repeat (phase) begin
+      master_drive_point();
+    end
+    while (poll_on || waiting) begin
+      csr_araddr = ADDR_STATUS;
+      csr_arvalid = poll_on && !waiting;
+      csr_rready = 1'b1;
+      master_sample_point();
+      if (waiting && csr_rvalid === 1'b1) begin
+        if (csr_rresp !== RESP_OKAY) begin
+          fail($sformatf("STATUS read taken at clk edge %0d answered %0d", take_edge, csr_rresp));
+        end
+        poll_edges.push_back(take_edge);
+        poll_values.push_back(csr_rdata);
+        waiting = 1'b0;
+      end
+      if (csr_arvalid && csr_arready === 1'b1) begin
+        take_edge = cycle + 1;
+        waiting = 1'b1;
+      end
+      master_drive_point();
+    end
+    master_idle();
+    poll_done = 1'b1;
+  endtask
+
+  task automatic poll_start(input int phase);
+    poll_edges.delete();
+    poll_values.delete();
+    poll_on = 1'b1;
+    poll_done = 1'b0;
+    fork
+      status_poller(phase);
+    join_none
+  endtask
+
+  task automatic poll_stop();
+    poll_on = 1'b0;
+    wait (poll_done);
+  endtask
+
+  // BUSY of each read against a clk edge, at which it rises or falls
+  // A read answers with BUSY as it stood before the edge that took its address. last_old and
+  // first_new collect the offsets of the last read before the change and the first after it.
+  task automatic busy_check(input longint reference, input bit rising, input string what, inout int last_old, inout int first_new);
+    int offset;
+    logic expected;
+    string reads;
+    reads = "";
+    foreach (poll_edges[i]) begin
+      offset = int'(poll_edges[i] - reference);
+      if (offset >= -8 && offset <= 8) begin
+        reads = $sformatf("%s %s%0d:%0d", reads, (offset >= 0) ? "+" : "", offset, poll_values[i][1]);
+      end
+    end
+    $display("%s: BUSY read at clk edges from it:%s", what, reads);
+    foreach (poll_edges[i]) begin
+      offset = int'(poll_edges[i] - reference);
+      expected = rising ? (offset > 0) : (offset <= BUSY_FALL_EDGE);
+      if (poll_values[i][1] !== expected) begin
+        fail($sformatf("%s: STATUS read 0x%08h with its address taken at clk edge %0d, %0d from clk edge %0d, expected BUSY %0d", what, poll_values[i], poll_edges[i], offset, reference, expected));
+      end
+      if (poll_values[i][1] === !rising && offset > last_old) begin
+        last_old = offset;
+      end
+      if (poll_values[i][1] === rising && offset < first_new) begin
+        first_new = offset;
+      end
+    end
+  endtask
+
+  // STATUS.BUSY from a window's first header until its consensus packet is sent
+  // The first packet stops after its header and two base beats, so that nothing but the input
+  // knows of the window. Reads go out in every second clk_csr cycle, so the four windows shift
+  // the header and the reads by one clk and one clk_csr cycle to see every edge.
+  task automatic test_busy();
+    longint header_edge;
+    longint tlast_edge;
+    longint offer;
+    logic [31:0] status;
+    logic [1:0] response;
+    int rise_last_zero;
+    int rise_first_one;
+    int fall_last_one;
+    int fall_first_zero;
+    string what;
+
+    rise_last_zero = -EDGE_NONE;
+    rise_first_one = EDGE_NONE;
+    fall_last_one = -EDGE_NONE;
+    fall_first_zero = EDGE_NONE;
+    for (int pass = 0; pass < 4; pass++) begin
+      what = $sformatf("BUSY, window %0d", pass);
+      sr_pause_index = 0;
+      sr_offer_cycle = NEVER;
+      start_case("busy", 0, -1);
+      master_lock();
+      wait_cycles(4);
+      poll_start(pass / 2);
+      wait_cycles(12);
+      offer = cycle + 8 + (pass % 2);
+      sr_offer_cycle = offer;
+      wait (sr_beats_taken >= 1 && window_start_cycle >= offer);
+      sr_pause_index = 3;
+      sr_offer_cycle = NEVER;
+      header_edge = window_start_cycle + 1;
+      wait_taken(3);
+      wait_cycles(24);
+      poll_stop();
+
+      // the input holds the window alone
+      wait_cycles(BUSY_PAUSE_CYCLES / 2);
+      if (sr_beats_taken != 3 || cn_beats_taken != 0) begin
+        fail($sformatf("%s: %0d subread and %0d consensus beats taken in the pause", what, sr_beats_taken, cn_beats_taken));
+      end
+      master_unlock();
+      csr_read(ADDR_STATUS, status, response);
+      if (response !== RESP_OKAY || status !== (32'h2 | stalled_status())) begin
+        fail($sformatf("%s: STATUS reads 0x%08h resp %0d with a window's first header and two base beats taken, expected 0x%08h (BUSY 1)", what, status, response, 32'h2 | stalled_status()));
+      end
+      busy_check(header_edge, 1'b1, $sformatf("%s, header taken at clk edge %0d", what, header_edge), rise_last_zero, rise_first_one);
+      wait_cycles(BUSY_PAUSE_CYCLES / 2);
+
+      // the rest of the subread, and the packet's last beat held back to an edge of the pass's phase
+      master_lock();
+      poll_start(pass / 2);
+      cn_hold_after = 7;
+      sr_offer_cycle = 0;
+      wait (cn_beats_taken >= 7);
+      wait_cycles(16);
+      offer = cycle + 4 + (pass % 2);
+      while (cycle < offer) begin
+        @(drive_point);
+      end
+      cn_hold_after = -1;
+      wait (cn_packets_taken >= 1);
+      tlast_edge = last_cn_take_cycle + 1;
+      wait_cycles(24);
+      poll_stop();
+      master_unlock();
+      finish_case();
+      busy_check(tlast_edge, 1'b0, $sformatf("%s, cn_tlast taken at clk edge %0d", what, tlast_edge), fall_last_one, fall_first_zero);
+      csr_read(ADDR_STATUS, status, response);
+      if (response !== RESP_OKAY || status !== stalled_status()) begin
+        fail($sformatf("%s: STATUS reads 0x%08h resp %0d after the consensus packet was sent, expected 0x%08h (BUSY 0)", what, status, response, stalled_status()));
+      end
+      $display("%s: header taken at clk edge %0d, cn_tlast at clk edge %0d", what, header_edge, tlast_edge);
+    end
+    sr_pause_index = -1;
+    sr_offer_cycle = 0;
+    $display("BUSY rise: last read of 0 with its address taken at clk edge H%s%0d, first read of 1 at H%s%0d, H the edge that took the first header", (rise_last_zero < 0) ? "" : "+", rise_last_zero, (rise_first_one < 0) ? "" : "+", rise_first_one);
+    $display("BUSY fall: last read of 1 with its address taken at clk edge T%s%0d, first read of 0 at T%s%0d, T the edge that took the cn_tlast beat", (fall_last_one < 0) ? "" : "+", fall_last_one, (fall_first_zero < 0) ? "" : "+", fall_first_zero);
+    check_counters();
+  endtask
+
+  // WINDOWS read with its address taken at the second clk_csr edge after rst_n, which is the
+  // third clk edge when rst_n falls in a clk cycle that ends at a clk_csr edge
+  task automatic reset_counter_read();
+    logic [31:0] data;
+    logic [1:0] response;
+    longint counted;
+    longint taken_edge;
+    string what;
+    what = "WINDOWS read at the second clk_csr edge of rst_n";
+    counted = expected_windows;
+    if (counted == 0) begin
+      fail($sformatf("%s: no window counted before it", what));
+    end
+    master_lock();
+    master_sample_point();
+    #(period_ns * 0.15);
+    handshake_reset(what);
+    master_drive_point();
+    csr_araddr = ADDR_WINDOWS;
+    csr_arvalid = 1'b1;
+    csr_rready = 1'b1;
+    master_sample_point();
+    if (csr_arready !== 1'b1) begin
+      fail($sformatf("%s: csr_arready %0d at the master's sample point before the second clk_csr edge", what, csr_arready));
+    end
+    taken_edge = cycle + 1;
+    master_drive_point();
+    csr_arvalid = 1'b0;
+    master_sample_point();
+    data = csr_rdata;
+    response = csr_rresp;
+    if (csr_rvalid !== 1'b1) begin
+      fail($sformatf("%s: no read response after the address was taken at clk edge %0d", what, taken_edge));
+    end
+    master_drive_point();
+    master_idle();
+    master_unlock();
+    $display("%s: address taken at clk edge %0d, WINDOWS read %0d, %0d before rst_n", what, taken_edge, data, counted);
+    if (response !== RESP_OKAY || data !== ((COUNTER_RESET_EDGE <= 2) ? 32'd0 : counted[31:0])) begin
+      fail($sformatf("%s: read 0x%08h resp %0d with its address taken at clk edge %0d, the third clk edge after rst_n, expected %0d: the counters reset at clk edge %0d of rst_n", what, data, response, taken_edge, (COUNTER_RESET_EDGE <= 2) ? 0 : counted, COUNTER_RESET_EDGE));
+    end
+    wait (rst_n);
+    check_counters();
+  endtask
+
   // Main sequence
   initial begin
     rst_n = 1'b0;
@@ -3061,6 +3470,16 @@
     scan_in = 16'd0;
     monitor_on = 1'b0;
     master_busy = 1'b0;
+    csr_enable_sample = 1'b0;
+    csr_edge_now = 1'b0;
+    csr_edge_time = 0.0;
+    core_reset_edges = 0;
+    core_release_edges = 0;
+    csr_reset_edges = 0;
+    ready_fall_edge = -2;
+    ready_edge_check = !$test$plusargs("no_ready_edge_check");
+    poll_on = 1'b0;
+    poll_done = 1'b1;
     scoring_shadow = SCORING_RESET;
     case_active = 1'b0;
     stream_abort = 1'b0;
@@ -3175,7 +3594,10 @@
       "random": run_case("random", 2);
       "limits_nodes", "limits_indegree", "lengths", "saturation", "band_miss", "ends", "small": run_case(test_name, 1);
       "registers": test_registers();
-      "reset_core": test_reset_core();
+      "reset_core": begin
+        test_reset_handshake();
+        test_reset_core();
+      end
       "reset_csr": test_reset_csr();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
