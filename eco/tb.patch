diff --git a/tb/brayer_poa_tb.sv b/tb/brayer_poa_tb.sv
index a252f4c..d22a559 100644
--- a/tb/brayer_poa_tb.sv
+++ b/tb/brayer_poa_tb.sv
@@ -5,13 +5,14 @@ module brayer_poa_tb;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CONTROL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
+  localparam logic [11:0] ADDR_INPUT = 12'h00c;
   localparam logic [11:0] ADDR_SCORING = 12'h010;
   localparam logic [11:0] ADDR_WINDOWS = 12'h020;
   localparam logic [11:0] ADDR_SUBREADS = 12'h024;
   localparam logic [11:0] ADDR_DROPPED = 12'h028;
   localparam logic [11:0] ADDR_ROWS = 12'h02c;
   localparam logic [11:0] ADDR_MISSES = 12'h030;
-  localparam logic [31:0] ID_VALUE = 32'h504f4101;
+  localparam logic [31:0] ID_VALUE = 32'h504f4102;
   localparam logic [31:0] SCORING_RESET = 32'h02040402;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
@@ -28,6 +29,11 @@ module brayer_poa_tb;
   localparam int DRAIN_CYCLES = 64;
   localparam int STALL_LIMIT = 20000;
   localparam int FIRST_TAKE_LIMIT = 4;
+  localparam longint NEVER = 64'h4000000000000000;
+  localparam int HELD_POLL_LIMIT = 2000;
+  localparam int WINDOWS_OPEN_LIMIT = 3;
+  localparam int QUEUE_WAIT_CYCLES = 32;
+  localparam int RESPONSE_LIMIT = 64;
 
   // First transfer after a reset
   // A two-stage synchronizer passes the release at the second edge of its clock, and the
@@ -130,6 +136,7 @@ module brayer_poa_tb;
   int unsigned rng_state;
   longint cycle_budget;
   bit monitor_on;
+  bit hold_tests;
 
   // Case contents
   logic [67:0] in_records [RECORD_DEPTH];
@@ -197,6 +204,48 @@ module brayer_poa_tb;
   bit background_aborted;
   logic [1:0] background_bresp;
 
+  // Subread source pause
+  int sr_pause_index;
+  longint sr_offer_cycle;
+
+  // Input hold model
+  bit hold_expected;
+  bit held_expected;
+  bit held_before;
+  int windows_open;
+  bit input_boundary;
+  bit header_next;
+  bit window_closing;
+  bit rst_csr_before;
+  bit bvalid_before;
+  bit rvalid_before;
+  bit write_address_seen;
+  bit write_data_seen;
+  logic [11:0] write_address;
+  logic [31:0] write_data;
+  logic [3:0] write_strobe;
+  logic [11:0] read_address;
+  bit read_held;
+  bit read_hold;
+  longint read_address_cycle;
+  longint hold_write_cycle;
+  bit hold_write_boundary;
+  int hold_write_open;
+  longint rst_csr_fall_cycle;
+  longint window_start_cycle;
+  longint window_end_cycle;
+  logic ready_history [16];
+  int write_latency;
+  bit meet_armed;
+  int meet_offset;
+  int owed_beat;
+  int owed_next_beat;
+
+  // Windows of the loaded case, by record index
+  int window_first [64];
+  int window_close [64];
+  int window_end [64];
+
   // Consensus stream monitor state
   bit cn_stalled;
   logic [63:0] cn_held_data;
@@ -648,8 +697,16 @@ module brayer_poa_tb;
       in_records[i] = {KIND_END, 64'd0};
       out_records[i] = {KIND_END, 64'd0};
     end
-    $readmemh(in_path, in_records);
-    $readmemh(out_path, out_records);
+    if (name == "beat_count") begin
+      build_beat_count_case();
+    end
+    else if (name == "drop_queue") begin
+      build_drop_queue_case();
+    end
+    else begin
+      $readmemh(in_path, in_records);
+      $readmemh(out_path, out_records);
+    end
 
     // subread packets
     case_packets = 0;
@@ -796,6 +853,10 @@ module brayer_poa_tb;
           gap = gap - 1;
           continue;
         end
+        if (index == sr_pause_index && cycle < sr_offer_cycle) begin
+          sr_tvalid = 1'b0;
+          continue;
+        end
         sr_tdata = record[63:0];
         sr_tlast = record[64];
         sr_tvalid = 1'b1;
@@ -1125,7 +1186,7 @@ module brayer_poa_tb;
     check_counters();
 
     // unmapped reads
-    unmapped = '{12'h00c, 12'h014, 12'h01c, 12'h034, 12'h400, 12'hffc};
+    unmapped = '{12'h018, 12'h014, 12'h01c, 12'h034, 12'h400, 12'hffc};
     foreach (unmapped[i]) begin
       csr_expect(unmapped[i], 32'd0, RESP_SLVERR, "unmapped read");
     end
@@ -1417,6 +1478,764 @@ module brayer_poa_tb;
     check_counters();
   endtask
 
+  // Input hold model, one clk cycle at a time
+  // HOLD changes at the clk_csr edge where csr_bvalid of an INPUT write rises, and at the
+  // first clk_csr edge inside rst_csr_n. The count of windows begun and unsent rises at a
+  // header taken at a boundary and falls at a consensus beat with cn_tlast.
+  always @(sample_point) begin
+    if (monitor_on) begin
+      if (master_clk === 1'b1 && !rst_csr_before) begin
+        hold_expected = 1'b0;
+      end
+      if (!rst_csr_n) begin
+        write_address_seen = 1'b0;
+        write_data_seen = 1'b0;
+        if (rst_csr_before) begin
+          rst_csr_fall_cycle = cycle;
+        end
+      end
+      else if (csr_bvalid && !bvalid_before) begin
+        if (write_address_seen && write_data_seen && write_address == ADDR_INPUT) begin
+          if (write_strobe[0]) begin
+            hold_expected = write_data[0];
+          end
+          hold_write_cycle = cycle;
+          hold_write_boundary = input_boundary;
+          hold_write_open = windows_open;
+        end
+        write_address_seen = 1'b0;
+        write_data_seen = 1'b0;
+      end
+      held_expected = hold_expected && windows_open == 0;
+      ready_history[cycle % 16] = sr_tready;
+
+      // sr_tready against HOLD
+      if (rst_n && hold_expected && input_boundary && sr_tready !== 1'b0) begin
+        fail($sformatf("sr_tready high in cycle %0d at a window boundary while HOLD is 1", cycle));
+      end
+      if (rst_n && cycle >= core_release_cycle + longint'(FIRST_STREAM_TAKE) && held_before && !hold_expected && sr_tready !== 1'b1) begin
+        fail($sformatf("sr_tready low in cycle %0d, the first cycle without HOLD after every window was sent", cycle));
+      end
+
+      // register reads against the model
+      if (rst_csr_n && csr_rvalid && !rvalid_before && csr_rresp == RESP_OKAY) begin
+        if (read_address == ADDR_STATUS && csr_rdata[2] !== read_held) begin
+          fail($sformatf("STATUS.HELD read %0d for cycle %0d, expected %0d (HOLD %0d, windows open %0d)", csr_rdata[2], read_address_cycle, read_held, read_hold, windows_open));
+        end
+        if (read_address == ADDR_INPUT && csr_rdata !== {31'd0, read_hold}) begin
+          fail($sformatf("INPUT read 0x%08h for cycle %0d, expected %0d", csr_rdata, read_address_cycle, read_hold));
+        end
+      end
+
+      // AXI4-Lite handshakes at the end of the master cycle
+      if (rst_csr_n && master_clk === 1'b0) begin
+        if (csr_arvalid && csr_arready) begin
+          read_address = csr_araddr;
+          read_held = held_expected;
+          read_hold = hold_expected;
+          read_address_cycle = cycle;
+        end
+        if (csr_awvalid && csr_awready) begin
+          write_address = csr_awaddr;
+          write_address_seen = 1'b1;
+        end
+        if (csr_wvalid && csr_wready) begin
+          write_data = csr_wdata;
+          write_strobe = csr_wstrb;
+          write_data_seen = 1'b1;
+        end
+      end
+
+      // windows begun and sent
+      if (!rst_n) begin
+        windows_open = 0;
+        input_boundary = 1'b1;
+        header_next = 1'b1;
+      end
+      else begin
+        if (sr_tvalid && sr_tready) begin
+          if (header_next) begin
+            if (input_boundary) begin
+              windows_open = windows_open + 1;
+              window_start_cycle = cycle;
+            end
+            input_boundary = 1'b0;
+            window_closing = sr_tdata[24];
+            header_next = 1'b0;
+          end
+          if (sr_tlast) begin
+            header_next = 1'b1;
+            if (window_closing) begin
+              input_boundary = 1'b1;
+              window_end_cycle = cycle;
+            end
+          end
+        end
+        if (cn_tvalid && cn_tready && cn_tlast) begin
+          if (windows_open == 0) begin
+            fail("consensus packet sent with no window begun");
+          end
+          windows_open = windows_open - 1;
+        end
+
+        // one window aligning or sending, one in each read buffer
+        if (windows_open > WINDOWS_OPEN_LIMIT) begin
+          fail($sformatf("%0d windows begun and unsent in cycle %0d, at most %0d", windows_open, cycle, WINDOWS_OPEN_LIMIT));
+        end
+      end
+      held_before = held_expected;
+      rst_csr_before = rst_csr_n;
+      bvalid_before = csr_bvalid;
+      rvalid_before = csr_rvalid;
+    end
+  end
+
+  // Wrong beat counts, built in the bench
+  // A subread of 40 bases with one base beat closes window 0x41, one of 5 bases with two
+  // beats opens window 0x42, and windows 0x42 and 0x43 each keep one short subread.
+  task automatic build_beat_count_case();
+    in_records[0] = {KIND_BEAT, 64'h0000000001410028};
+    in_records[1] = {KIND_BEAT_LAST, 64'h0123456789abcdef};
+    in_records[2] = {KIND_BEAT, 64'h0000000000420005};
+    in_records[3] = {KIND_BEAT, 64'h00000000000003e4};
+    in_records[4] = {KIND_BEAT_LAST, 64'h000000000000ffff};
+    in_records[5] = {KIND_BEAT, 64'h0000000001420005};
+    in_records[6] = {KIND_BEAT_LAST, 64'h00000000000003e4};
+    in_records[7] = {KIND_BEAT, 64'h0000000001430003};
+    in_records[8] = {KIND_BEAT_LAST, 64'h000000000000001a};
+    out_records[0] = {KIND_BEAT_LAST, 64'h0000010008410000};
+    out_records[1] = {KIND_BEAT, 64'h0000020108420005};
+    out_records[2] = {KIND_BEAT_LAST, 64'h00000000000003e4};
+    out_records[3] = {KIND_BEAT, 64'h0000010100430003};
+    out_records[4] = {KIND_BEAT_LAST, 64'h000000000000001a};
+    out_records[5] = {KIND_FIGURES, 64'h0000000300000000};
+  endtask
+
+  // Length-0 windows queued behind a stalled packet
+  // Window 0x44 keeps one subread of 3 bases, and windows 0x45 to 0x47 are each one header
+  // beat of length 0 with the last-of-window flag, so each sends a header alone with
+  // LENGTH_DROP and one subread received.
+  function automatic logic [63:0] drop_header(input logic [7:0] tag);
+    return {16'd0, 8'd1, 8'd0, 2'd0, 6'b001000, tag, 16'd0};
+  endfunction
+
+  task automatic build_drop_queue_case();
+    in_records[0] = {KIND_BEAT, 64'h0000000001440003};
+    in_records[1] = {KIND_BEAT_LAST, 64'h000000000000001a};
+    in_records[2] = {KIND_BEAT_LAST, 64'h0000000001450000};
+    in_records[3] = {KIND_BEAT_LAST, 64'h0000000001460000};
+    in_records[4] = {KIND_BEAT_LAST, 64'h0000000001470000};
+    out_records[0] = {KIND_BEAT, 64'h0000010100440003};
+    out_records[1] = {KIND_BEAT_LAST, 64'h000000000000001a};
+    out_records[2] = {KIND_BEAT_LAST, drop_header(8'h45)};
+    out_records[3] = {KIND_BEAT_LAST, drop_header(8'h46)};
+    out_records[4] = {KIND_BEAT_LAST, drop_header(8'h47)};
+    out_records[5] = {KIND_FIGURES, 64'h0000000400000000};
+  endtask
+
+  // Record index of each window's first header, closing header and last beat
+  task automatic find_windows();
+    int windows;
+    bit packet_open;
+    bit window_open;
+    bit closing;
+    logic [67:0] record;
+    windows = 0;
+    packet_open = 1'b0;
+    window_open = 1'b0;
+    closing = 1'b0;
+    for (int i = 0; i < RECORD_DEPTH && windows < 64; i++) begin
+      record = in_records[i];
+      if (record[67:64] == KIND_END) begin
+        break;
+      end
+      if (record[67:64] == KIND_SCORING) begin
+        fail($sformatf("case %s: hold tests take a case without SCORING records", case_name));
+      end
+      if (!packet_open) begin
+        if (!window_open) begin
+          window_first[windows] = i;
+          window_open = 1'b1;
+        end
+        window_close[windows] = i;
+        closing = record[24];
+        packet_open = 1'b1;
+      end
+      if (record[67:64] == KIND_BEAT_LAST) begin
+        packet_open = 1'b0;
+        if (closing) begin
+          window_end[windows] = i;
+          window_open = 1'b0;
+          windows = windows + 1;
+        end
+      end
+    end
+  endtask
+
+  function automatic int packet_end_beat(input int packet);
+    int seen;
+    seen = 0;
+    foreach (expected_beats[i]) begin
+      if (expected_beats[i][64]) begin
+        if (seen == packet) begin
+          return i;
+        end
+        seen = seen + 1;
+      end
+    end
+    return -1;
+  endfunction
+
+  task automatic start_hold_case(input string name, input int profile);
+    sr_pause_index = -1;
+    sr_offer_cycle = 0;
+    start_case(name, profile, -1);
+    find_windows();
+  endtask
+
+  task automatic pause_at(input int record);
+    sr_offer_cycle = NEVER;
+    sr_pause_index = record;
+  endtask
+
+  task automatic resume();
+    sr_offer_cycle = 0;
+  endtask
+
+  task automatic wait_taken(input int beats);
+    wait (sr_beats_taken >= beats);
+    @(sample_point);
+    if (sr_beats_taken != beats) begin
+      fail($sformatf("case %s: %0d subread beats taken, expected the input to stop at %0d", case_name, sr_beats_taken, beats));
+    end
+  endtask
+
+  // INPUT write, with a STATUS read whose address is offered read_delay master cycles
+  // into the access (none when negative). The first write measures the latency to W.
+  task automatic hold_write_status(input logic [31:0] data, input logic [3:0] strobe, input int read_delay, output logic [31:0] status);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit aborted;
+    longint start;
+    master_lock();
+    master_sample_point();
+    start = cycle + 1;
+    if (meet_armed) begin
+      sr_offer_cycle = start + longint'(write_latency + meet_offset);
+      meet_armed = 1'b0;
+    end
+    hold_write_cycle = -1;
+    csr_access(1'b1, ADDR_INPUT, data, strobe, 0, 0, 0, read_delay >= 0, ADDR_STATUS, read_delay, 0, write_response, read_response, status, aborted);
+    master_unlock();
+    if (aborted || write_response !== RESP_OKAY || (read_delay >= 0 && read_response !== RESP_OKAY)) begin
+      fail($sformatf("INPUT write of 0x%08h strobe %h answered %0d, STATUS read %0d", data, strobe, write_response, read_response));
+    end
+    if (write_latency < 0) begin
+      write_latency = int'(hold_write_cycle - start);
+      $display("INPUT write takes effect %0d clk cycles after its access begins", write_latency);
+      if (hold_write_cycle < 0 || write_latency < 2 || write_latency % 2 != 0) begin
+        fail($sformatf("INPUT write took effect %0d cycles after its access began", write_latency));
+      end
+    end
+    if (hold_write_cycle != start + longint'(write_latency)) begin
+      fail($sformatf("INPUT write took effect in cycle %0d, expected %0d", hold_write_cycle, start + longint'(write_latency)));
+    end
+    if (read_delay >= 0 && read_address_cycle != start + longint'(2 * read_delay + 1)) begin
+      fail($sformatf("STATUS read address taken in cycle %0d, expected %0d", read_address_cycle, start + longint'(2 * read_delay + 1)));
+    end
+  endtask
+
+  task automatic write_hold(input bit value);
+    logic [31:0] unused_status;
+    hold_write_status({31'd0, value}, 4'hf, -1, unused_status);
+  endtask
+
+  task automatic write_hold_inside(input bit value, input string what);
+    write_hold(value);
+    if (hold_write_boundary) begin
+      fail($sformatf("%s: HOLD was written at a window boundary, not inside a window", what));
+    end
+  endtask
+
+  task automatic release_hold(input string what);
+    write_hold(1'b0);
+    wait (window_start_cycle >= hold_write_cycle || driver_done);
+    if (window_start_cycle != hold_write_cycle) begin
+      fail($sformatf("%s: the waiting header was taken in cycle %0d, expected %0d where HOLD fell", what, window_start_cycle, hold_write_cycle));
+    end
+  endtask
+
+  task automatic wait_held(input string what);
+    logic [31:0] status;
+    logic [1:0] response;
+    for (int i = 0; i < HELD_POLL_LIMIT; i++) begin
+      csr_read(ADDR_STATUS, status, response);
+      if (status[2]) begin
+        return;
+      end
+      wait_cycles(8);
+    end
+    fail($sformatf("%s: STATUS.HELD never rose", what));
+  endtask
+
+  // The last owed consensus beat is taken in a chosen cycle X, and STATUS is read beside it
+  // With read_after the read samples cycle X+1, where HELD must have risen; without it the
+  // read samples X, where HELD must still be 0.
+  task automatic release_owed_beat(input int beat, input bit read_after, input bit expect_held, input string what);
+    logic [1:0] unused_response;
+    logic [1:0] response;
+    logic [31:0] status;
+    bit aborted;
+    longint take;
+    cn_hold_after = beat;
+    while (!(cn_beats_taken == beat && cn_tvalid === 1'b1 && cn_tlast === 1'b1)) begin
+      @(sample_point);
+    end
+    master_lock();
+    master_sample_point();
+    if (read_after) begin
+      take = cycle + 1;
+      cn_hold_after = -1;
+    end
+    else begin
+      take = cycle + 2;
+      fork
+        begin
+          @(sample_point);
+          cn_hold_after = -1;
+        end
+      join_none
+    end
+    csr_access(1'b0, 12'd0, 32'd0, 4'd0, 0, 0, 0, 1'b1, ADDR_STATUS, 0, 0, unused_response, response, status, aborted);
+    master_unlock();
+    if (aborted || response !== RESP_OKAY) begin
+      fail($sformatf("%s: STATUS read beside the last owed beat answered %0d", what, response));
+    end
+    if (last_cn_take_cycle != take || read_address_cycle != (read_after ? take + 1 : take)) begin
+      fail($sformatf("%s: beat taken in cycle %0d and STATUS in %0d, expected %0d and %0d", what, last_cn_take_cycle, read_address_cycle, take, read_after ? take + 1 : take));
+    end
+    if (status[2] !== (read_after && expect_held)) begin
+      fail($sformatf("%s: STATUS.HELD read %0d in cycle %0d, the last owed beat taken in %0d", what, status[2], read_address_cycle, take));
+    end
+    $display("%s: last owed beat taken in cycle %0d, HELD %0d in cycle %0d", what, take, status[2], read_address_cycle);
+  endtask
+
+  // INPUT register
+  task automatic test_input_register();
+    logic [31:0] status;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] data;
+    bit aborted;
+    int rise;
+
+    csr_expect(ADDR_INPUT, 32'd0, RESP_OKAY, "INPUT reset");
+    write_hold(1'b0);
+    rise = write_latency / 2;
+
+    // HOLD set with nothing begun: HELD and sr_tready from W
+    hold_write_status(32'hffffffff, 4'hf, rise - 1, status);
+    if (status[2] !== 1'b0 || ready_history[(hold_write_cycle - 1) % 16] !== 1'b1 || ready_history[hold_write_cycle % 16] !== 1'b0) begin
+      fail($sformatf("HOLD set in cycle %0d: HELD %0d in the cycle before, sr_tready %0d before and %0d at it", hold_write_cycle, status[2], ready_history[(hold_write_cycle - 1) % 16], ready_history[hold_write_cycle % 16]));
+    end
+    csr_expect(ADDR_INPUT, 32'd1, RESP_OKAY, "INPUT other bits");
+    csr_expect(ADDR_STATUS, 32'd4, RESP_OKAY, "STATUS held");
+    hold_write_status(32'd0, 4'hf, rise - 1, status);
+    if (status[2] !== 1'b1 || ready_history[(hold_write_cycle - 1) % 16] !== 1'b0 || ready_history[hold_write_cycle % 16] !== 1'b1) begin
+      fail($sformatf("HOLD cleared in cycle %0d: HELD %0d in the cycle before, sr_tready %0d before and %0d at it", hold_write_cycle, status[2], ready_history[(hold_write_cycle - 1) % 16], ready_history[hold_write_cycle % 16]));
+    end
+    hold_write_status(32'd1, 4'h1, rise, status);
+    if (status[2] !== 1'b1) begin
+      fail("HELD not 1 in the cycle after HOLD was set with nothing begun");
+    end
+    hold_write_status(32'd0, 4'h1, rise, status);
+    if (status[2] !== 1'b0) begin
+      fail("HELD not 0 in the cycle after HOLD was cleared");
+    end
+
+    // byte strobes
+    hold_write_status(32'hffffffff, 4'he, -1, status);
+    csr_expect(ADDR_INPUT, 32'd0, RESP_OKAY, "INPUT with strobe 0 low");
+    hold_write_status(32'h00000001, 4'h1, -1, status);
+    csr_expect(ADDR_INPUT, 32'd1, RESP_OKAY, "INPUT strobe 0");
+    hold_write_status(32'h00000000, 4'h0, -1, status);
+    csr_expect(ADDR_INPUT, 32'd1, RESP_OKAY, "INPUT with no strobe");
+    hold_write_status(32'hfffffffe, 4'hf, -1, status);
+    csr_expect(ADDR_INPUT, 32'd0, RESP_OKAY, "INPUT bit 0 cleared");
+
+    // a write and a read of INPUT taken in the same cycle
+    master_lock();
+    csr_access(1'b1, ADDR_INPUT, 32'd1, 4'hf, 0, 0, 0, 1'b1, ADDR_INPUT, 0, 0, write_response, read_response, data, aborted);
+    master_unlock();
+    if (aborted || access_aw_cycle != access_ar_cycle || access_w_cycle != access_ar_cycle) begin
+      fail("INPUT write and read not taken in one cycle");
+    end
+    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY || data !== 32'd0) begin
+      fail($sformatf("INPUT read taken with a write of 1 gave 0x%08h, expected the old value 0", data));
+    end
+    csr_expect(ADDR_INPUT, 32'd1, RESP_OKAY, "INPUT after the write beside a read");
+    write_hold(1'b0);
+  endtask
+
+  // HOLD set inside each window of the small case, released with a header waiting
+  task automatic test_hold_inside();
+    start_hold_case("small", 0);
+    cn_hold_after = packet_end_beat(0);
+    pause_at(window_close[0]);
+    wait_taken(window_close[0]);
+    write_hold_inside(1'b1, "inside window 0");
+    resume();
+    wait_taken(window_first[1]);
+    if (window_end_cycle + 1 > cycle || sr_tvalid !== 1'b1) begin
+      fail("the header of window 1 is not waiting");
+    end
+    release_owed_beat(packet_end_beat(0), 1'b1, 1'b1, "HOLD inside window 0");
+    wait_taken(window_first[1]);
+
+    cn_hold_after = packet_end_beat(1);
+    pause_at(window_close[1]);
+    release_hold("release after window 0");
+    wait_taken(window_close[1]);
+    write_hold_inside(1'b1, "inside window 1");
+    resume();
+    release_owed_beat(packet_end_beat(1), 1'b0, 1'b1, "HOLD inside window 1");
+    wait_held("HOLD inside window 1");
+    write_hold(1'b0);
+    finish_case();
+    check_counters();
+  endtask
+
+  // HOLD written while a header is offered at a boundary
+  task automatic test_hold_meets_header();
+    logic [31:0] status;
+
+    // header in the last cycle before W: taken, and its window whole
+    start_hold_case("small", 0);
+    cn_hold_after = packet_end_beat(0);
+    pause_at(0);
+    meet_armed = 1'b1;
+    meet_offset = -1;
+    write_hold(1'b1);
+    if (window_start_cycle != hold_write_cycle - 1 || ready_history[hold_write_cycle % 16] !== 1'b1) begin
+      fail($sformatf("header offered in the cycle before W (%0d) was taken in cycle %0d, sr_tready %0d at W", hold_write_cycle, window_start_cycle, ready_history[hold_write_cycle % 16]));
+    end
+    wait_taken(window_first[1]);
+    release_owed_beat(packet_end_beat(0), 1'b0, 1'b1, "header before W");
+    wait_held("header before W");
+    release_hold("header before W");
+    finish_case();
+    check_counters();
+
+    // header from W: waits, and HELD rises at W
+    start_hold_case("small", 0);
+    pause_at(0);
+    meet_armed = 1'b1;
+    meet_offset = 0;
+    hold_write_status(32'd1, 4'hf, write_latency / 2, status);
+    if (status[2] !== 1'b1 || ready_history[(hold_write_cycle - 1) % 16] !== 1'b1) begin
+      fail($sformatf("header offered from W (%0d): HELD %0d, sr_tready %0d in the cycle before", hold_write_cycle, status[2], ready_history[(hold_write_cycle - 1) % 16]));
+    end
+    wait_cycles(16);
+    if (sr_beats_taken != 0 || sr_tvalid !== 1'b1) begin
+      fail("header offered from W was taken while HOLD was 1");
+    end
+    release_hold("header from W");
+    finish_case();
+    check_counters();
+  endtask
+
+  // HOLD set while window 1 waits in a read buffer behind window 0's packet
+  task automatic test_hold_behind_packet();
+    start_hold_case("small", 0);
+    cn_hold_after = packet_end_beat(0);
+    wait (sr_beats_taken >= window_first[1] + 2 && cn_beats_taken == cn_hold_after && cn_tvalid === 1'b1);
+    write_hold_inside(1'b1, "window 1 behind a packet");
+    if (hold_write_open != 2) begin
+      fail($sformatf("HOLD set with %0d windows open, expected 2", hold_write_open));
+    end
+    release_owed_beat(packet_end_beat(0), 1'b1, 1'b0, "window 0 sent, window 1 begun");
+    cn_hold_after = packet_end_beat(1);
+    release_owed_beat(packet_end_beat(1), 1'b1, 1'b1, "window 1 sent");
+    write_hold(1'b0);
+    finish_case();
+    check_counters();
+  endtask
+
+  // Held after windows closed by dropped subreads
+  task automatic test_hold_dropped();
+    // window 0 closes with 257 bases, window 2 with length 0
+    start_hold_case("lengths", 0);
+    cn_hold_after = packet_end_beat(0);
+    pause_at(window_end[0]);
+    wait_taken(window_end[0]);
+    write_hold_inside(1'b1, "inside a packet of 257 bases");
+    resume();
+    wait_taken(window_first[1]);
+    release_owed_beat(packet_end_beat(0), 1'b1, 1'b1, "held after a packet of 257 bases");
+    wait_taken(window_first[1]);
+    cn_hold_after = packet_end_beat(2);
+    pause_at(window_close[2]);
+    release_hold("after a packet of 257 bases");
+    wait_taken(window_close[2]);
+    write_hold_inside(1'b1, "before a packet of length 0");
+    resume();
+    wait_taken(window_first[3]);
+    release_owed_beat(packet_end_beat(2), 1'b0, 1'b1, "held after a packet of length 0");
+    wait_held("held after a packet of length 0");
+    wait_taken(window_first[3]);
+    release_hold("after a packet of length 0");
+    finish_case();
+    check_counters();
+
+    // window 0x41 closes with too few beats
+    start_hold_case("beat_count", 0);
+    cn_hold_after = packet_end_beat(0);
+    pause_at(window_end[0]);
+    wait_taken(window_end[0]);
+    write_hold_inside(1'b1, "inside a packet short of a beat");
+    resume();
+    wait_taken(window_first[1]);
+    release_owed_beat(packet_end_beat(0), 1'b1, 1'b1, "held after a packet short of a beat");
+    wait_taken(window_first[1]);
+    release_hold("after a packet short of a beat");
+    finish_case();
+    check_counters();
+  endtask
+
+  // The next packet is held at its last beat once this one is taken
+  task automatic release_owed_packet(input int packet, input string what);
+    owed_beat = packet_end_beat(packet);
+    owed_next_beat = packet_end_beat(packet + 1);
+    fork
+      begin
+        wait (cn_beats_taken > owed_beat);
+        cn_hold_after = owed_next_beat;
+      end
+    join_none
+    release_owed_beat(owed_beat, 1'b1, 1'b0, $sformatf("%s, packet %0d", what, packet));
+  endtask
+
+  // Three length-0 windows behind a stalled packet: the input takes two, one per read buffer,
+  // and the third waits until the stalled packet is sent. HOLD is set either with the third
+  // waiting, which then is not taken, or once it is taken.
+  task automatic test_hold_drop_queue();
+    string what;
+    string when_set;
+    string when_read;
+    longint stalled_sent;
+    for (int late = 0; late < 2; late++) begin
+      for (int after = 0; after < 2; after++) begin
+        when_set = "with the last waiting";
+        if (late) begin
+          when_set = "after the last is taken";
+        end
+        when_read = "beside the last beat";
+        if (after) begin
+          when_read = "after the last beat";
+        end
+        what = $sformatf("length-0 windows queued, HOLD set %s, HELD read %s", when_set, when_read);
+        start_hold_case("drop_queue", 0);
+        if (window_first[3] != 4 || window_end[3] != 4) begin
+          fail($sformatf("%s: case drop_queue has no fourth window at record 4", what));
+        end
+
+        // window 0 stalled, windows 1 and 2 in the read buffers
+        cn_hold_after = packet_end_beat(0);
+        wait_taken(window_first[3]);
+        wait (cn_beats_taken == cn_hold_after && cn_tvalid === 1'b1);
+        for (int i = 0; i < QUEUE_WAIT_CYCLES; i++) begin
+          @(sample_point);
+          if (sr_tvalid !== 1'b1 || sr_tready !== 1'b0 || windows_open != 3) begin
+            fail($sformatf("%s: cycle %0d with both read buffers full: sr_tvalid %0d sr_tready %0d, windows open %0d, expected 3", what, cycle, sr_tvalid, sr_tready, windows_open));
+          end
+        end
+        if (sr_beats_taken != window_first[3]) begin
+          fail($sformatf("%s: %0d subread beats taken while window 0 was stalled, expected %0d", what, sr_beats_taken, window_first[3]));
+        end
+
+        if (!late) begin
+          // HELD waits for windows 0 to 2, window 3 stays out
+          write_hold(1'b1);
+          if (!hold_write_boundary || hold_write_open != 3) begin
+            fail($sformatf("%s: HOLD set with boundary %0d and %0d windows open, expected 1 and 3", what, hold_write_boundary, hold_write_open));
+          end
+          release_owed_packet(0, what);
+          release_owed_packet(1, what);
+          release_owed_beat(packet_end_beat(2), after, 1'b1, what);
+          wait_held(what);
+          if (sr_beats_taken != window_first[3] || sr_tvalid !== 1'b1) begin
+            fail($sformatf("%s: the last length-0 header was taken while HOLD was 1", what));
+          end
+          release_hold(what);
+        end
+        else begin
+          // window 3 taken once window 0 is sent, then HELD waits for windows 1 to 3
+          release_owed_packet(0, what);
+          stalled_sent = last_cn_take_cycle;
+          wait_taken(window_end[3] + 1);
+          if (window_start_cycle <= stalled_sent) begin
+            fail($sformatf("%s: the last length-0 header was taken in cycle %0d, before window 0's packet was sent in cycle %0d", what, window_start_cycle, stalled_sent));
+          end
+          write_hold(1'b1);
+          if (hold_write_open != 3) begin
+            fail($sformatf("%s: HOLD set with %0d windows open, expected 3", what, hold_write_open));
+          end
+          release_owed_packet(1, what);
+          release_owed_packet(2, what);
+          release_owed_beat(packet_end_beat(3), after, 1'b1, what);
+          wait_held(what);
+          write_hold(1'b0);
+        end
+        finish_case();
+        check_counters();
+      end
+    end
+  endtask
+
+  // rst_n alone while held: HOLD stays, no header is taken, nothing is lost
+  task automatic test_hold_reset_core();
+    start_hold_case("small", 1);
+    pause_at(window_first[1]);
+    wait_taken(window_first[1]);
+    write_hold(1'b1);
+    wait_held("before rst_n");
+    reset_point();
+    $display("rst_n asserted in cycle %0d while held", cycle);
+    rst_n = 1'b0;
+    wait_cycles(4);
+    #(period_ns * 0.25);
+    rst_n = 1'b1;
+    core_release_cycle = cycle;
+    resume();
+    master_lock();
+    first_read(ADDR_STATUS, 32'd4, 1'b0, "rst_n while held");
+    master_unlock();
+    csr_expect(ADDR_INPUT, 32'd1, RESP_OKAY, "INPUT after rst_n");
+    wait_cycles(32);
+    if (sr_beats_taken != window_first[1] || sr_tvalid !== 1'b1) begin
+      fail("a header was taken after rst_n with HOLD at 1");
+    end
+    release_hold("rst_n while held");
+    finish_case();
+    check_counter(ADDR_WINDOWS, 1, "WINDOWS after rst_n while held");
+    csr_write_expect(ADDR_CONTROL, 32'h1, 4'hf, RESP_OKAY, "CONTROL clear counters");
+    clear_expected_counters();
+  endtask
+
+  // INPUT write held by the port when rst_n is asserted
+  // Address and data are taken at the clk_csr edge just before rst_n falls, so the write
+  // takes effect inside rst_n, and the input comes out of it held.
+  task automatic test_hold_write_in_reset();
+    longint start;
+    longint reset_cycle;
+    string what;
+    what = "INPUT write held across rst_n";
+    start_hold_case("small", 0);
+    pause_at(window_first[1]);
+    wait_taken(window_first[1]);
+    wait (cn_packets_taken == 1 && windows_open == 0);
+    write_hold(1'b0);
+
+    master_lock();
+    master_sample_point();
+    start = cycle + 1;
+    hold_write_cycle = -1;
+    background_arm();
+    fork
+      background_write(ADDR_INPUT, 32'd1, 0, 0);
+    join_none
+    wait ((access_aw_cycle >= 0 && access_w_cycle >= 0) || background_done);
+    if (background_done) begin
+      fail($sformatf("%s: the write ended before rst_n", what));
+    end
+    reset_point();
+    reset_cycle = cycle;
+    $display("%s: rst_n asserted in cycle %0d, write begun in cycle %0d", what, reset_cycle, start);
+    rst_n = 1'b0;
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
+    if (hold_write_cycle != start + longint'(write_latency) || hold_write_cycle <= reset_cycle || hold_write_cycle >= core_release_cycle) begin
+      fail($sformatf("%s: HOLD written in cycle %0d, expected %0d, inside rst_n from %0d to %0d", what, hold_write_cycle, start + longint'(write_latency), reset_cycle, core_release_cycle));
+    end
+    $display("%s: HOLD written in cycle %0d, rst_n released in cycle %0d", what, hold_write_cycle, core_release_cycle);
+
+    // held after the release
+    resume();
+    first_read(ADDR_STATUS, 32'd4, 1'b0, what);
+    master_unlock();
+    csr_expect(ADDR_INPUT, 32'd1, RESP_OKAY, what);
+    wait_cycles(32);
+    if (sr_beats_taken != window_first[1] || sr_tvalid !== 1'b1) begin
+      fail($sformatf("%s: a header was taken after rst_n with HOLD at 1", what));
+    end
+    release_hold(what);
+    finish_case();
+    check_counter(ADDR_WINDOWS, longint'(expected_packets - 1), what);
+    csr_write_expect(ADDR_CONTROL, 32'h1, 4'hf, RESP_OKAY, "CONTROL clear counters");
+    clear_expected_counters();
+  endtask
+
+  // rst_csr_n alone while held clears HOLD at its first clk_csr edge, and both resets together
+  task automatic test_hold_reset_csr();
+    longint edge_cycle;
+    for (int phase = 0; phase < 2; phase++) begin
+      start_hold_case("small", 0);
+      pause_at(window_first[1]);
+      wait_taken(window_first[1]);
+      write_hold(1'b1);
+      resume();
+      wait_held("before rst_csr_n");
+      master_lock();
+      csr_reset(8, phase);
+      edge_cycle = rst_csr_fall_cycle + ((phase == 1) ? 2 : 1);
+      if (window_start_cycle != edge_cycle) begin
+        fail($sformatf("rst_csr_n asserted in cycle %0d while held: header taken in cycle %0d, expected %0d", rst_csr_fall_cycle, window_start_cycle, edge_cycle));
+      end
+      first_read(ADDR_INPUT, 32'd0, 1'b1, $sformatf("rst_csr_n while held, phase %0d", phase));
+      master_unlock();
+      finish_case();
+      check_counters();
+    end
+
+    start_hold_case("small", 0);
+    pause_at(window_first[1]);
+    wait_taken(window_first[1]);
+    write_hold(1'b1);
+    wait_held("before both resets");
+    master_lock();
+    reset_point();
+    $display("rst_n and rst_csr_n asserted in cycle %0d while held", cycle);
+    master_idle();
+    rst_n = 1'b0;
+    rst_csr_n = 1'b0;
+    scoring_shadow = SCORING_RESET;
+    wait_cycles(8);
+    #(period_ns * 0.25);
+    rst_n = 1'b1;
+    rst_csr_n = 1'b1;
+    core_release_cycle = cycle;
+    resume();
+    $display("both resets released in cycle %0d, master clock %0d", cycle, master_clk);
+    first_read(ADDR_INPUT, 32'd0, 1'b0, "both resets while held");
+    master_unlock();
+    wait (window_start_cycle > core_release_cycle || driver_done);
+    if (window_start_cycle - core_release_cycle != longint'(FIRST_STREAM_TAKE)) begin
+      fail($sformatf("both resets while held: header taken %0d cycles after the release, expected %0d", window_start_cycle - core_release_cycle, FIRST_STREAM_TAKE));
+    end
+    finish_case();
+    check_counter(ADDR_WINDOWS, 1, "WINDOWS after both resets while held");
+    csr_write_expect(ADDR_CONTROL, 32'h1, 4'hf, RESP_OKAY, "CONTROL clear counters");
+    clear_expected_counters();
+  endtask
+
   // Main sequence
   initial begin
     rst_n = 1'b0;
@@ -1457,6 +2276,29 @@ module brayer_poa_tb;
     progress_cycle = 0;
     core_release_cycle = 0;
     case_name = "none";
+    sr_pause_index = -1;
+    sr_offer_cycle = 0;
+    hold_expected = 1'b0;
+    held_expected = 1'b0;
+    held_before = 1'b0;
+    windows_open = 0;
+    input_boundary = 1'b1;
+    header_next = 1'b1;
+    window_closing = 1'b0;
+    rst_csr_before = 1'b0;
+    bvalid_before = 1'b0;
+    rvalid_before = 1'b0;
+    write_address_seen = 1'b0;
+    write_data_seen = 1'b0;
+    read_address = 12'd0;
+    read_address_cycle = -1;
+    hold_write_cycle = -1;
+    rst_csr_fall_cycle = -1;
+    window_start_cycle = -1;
+    window_end_cycle = -1;
+    write_latency = -1;
+    meet_armed = 1'b0;
+    meet_offset = 0;
     set_profile(0);
     clear_expected_counters();
 
@@ -1466,6 +2308,7 @@ module brayer_poa_tb;
     void'($value$plusargs("seed=%d", seed));
     case_dir = "tests/cases";
     void'($value$plusargs("cases=%s", case_dir));
+    hold_tests = $test$plusargs("hold");
     rng_state = seed * 32'h9e3779b9 + 32'h6a09e667;
     if (rng_state == 0) begin
       rng_state = 1;
@@ -1476,6 +2319,9 @@ module brayer_poa_tb;
       "limits_indegree", "lengths", "band_miss", "ends": cycle_budget = 60000;
       default: cycle_budget = 30000;
     endcase
+    if (hold_tests) begin
+      cycle_budget = cycle_budget + 60000;
+    end
 
     // power-on reset of both domains
     wait_cycles(2);
@@ -1497,6 +2343,28 @@ module brayer_poa_tb;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // input hold
+    if (hold_tests) begin
+      case (test_name)
+        "registers": begin
+          test_input_register();
+          test_hold_inside();
+          test_hold_meets_header();
+          test_hold_behind_packet();
+        end
+        "lengths": begin
+          test_hold_drop_queue();
+          test_hold_dropped();
+        end
+        "reset_core": begin
+          test_hold_reset_core();
+          test_hold_write_in_reset();
+        end
+        "reset_csr": test_hold_reset_csr();
+        default: fail($sformatf("test %s has no input hold part", test_name));
+      endcase
+    end
+
     wait_cycles(8);
     $display("run %s done in %0d cycles", test_name, cycle);
     $display("BENCH PASS");
diff --git a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -13,7 +13,7 @@
   localparam int REPORT_LIMIT = 4;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_SCORING = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h504f4101;
+  localparam logic [31:0] ID_VALUE = 32'h504f4102;
   localparam logic [31:0] SCORING_VALUE = 32'h02040402;
 
   // Ports
