// Self-checking top-level testbench, driven by the case files in tests/cases
module brayer_poa_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SCORING = 12'h010;
  localparam logic [11:0] ADDR_WINDOWS = 12'h020;
  localparam logic [11:0] ADDR_SUBREADS = 12'h024;
  localparam logic [11:0] ADDR_DROPPED = 12'h028;
  localparam logic [11:0] ADDR_ROWS = 12'h02c;
  localparam logic [11:0] ADDR_MISSES = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h504f4101;
  localparam logic [31:0] SCORING_RESET = 32'h02040402;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Case file records
  localparam logic [3:0] KIND_BEAT = 4'h0;
  localparam logic [3:0] KIND_BEAT_LAST = 4'h1;
  localparam logic [3:0] KIND_SCORING = 4'h2;
  localparam logic [3:0] KIND_FIGURES = 4'h3;
  localparam logic [3:0] KIND_END = 4'hf;
  localparam int RECORD_DEPTH = 16384;

  // Bench limits
  localparam int DRAIN_CYCLES = 64;
  localparam int STALL_LIMIT = 20000;
  localparam int FIRST_TAKE_LIMIT = 4;

  // First transfer after a reset
  // A two-stage synchronizer passes the release at the second edge of its clock, and the
  // port takes a transfer in the cycle that begins there. A beat offered from the first
  // clk cycle after rst_n rises is therefore handed over in cycle 2 after it, and a read
  // offered from the first master cycle after rst_csr_n rises in master cycle 1.
  localparam int FIRST_STREAM_TAKE = 2;
  localparam int FIRST_CSR_TAKE = 1;

  // Clocks and resets
  real period_ns = 1.25;
  logic clk;
  logic master_clk;
  logic clk_csr_en;
  logic rst_n;
  logic rst_csr_n;
  longint cycle;
  event drive_point;
  event sample_point;
  bit phase_hold;

  // Subread stream
  logic [63:0] sr_tdata;
  logic sr_tvalid;
  logic sr_tready;
  logic sr_tlast;

  // Consensus stream
  logic [63:0] cn_tdata;
  logic cn_tvalid;
  logic cn_tready;
  logic cn_tlast;

  // AXI4-Lite
  logic [11:0] csr_awaddr;
  logic csr_awvalid;
  logic csr_awready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_wvalid;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready;
  logic [11:0] csr_araddr;
  logic csr_arvalid;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready;

  // Scan
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  brayer_poa dut (
    .clk(clk),
    .clk_csr_en(clk_csr_en),
    .rst_n(rst_n),
    .rst_csr_n(rst_csr_n),
    .sr_tdata(sr_tdata),
    .sr_tvalid(sr_tvalid),
    .sr_tready(sr_tready),
    .sr_tlast(sr_tlast),
    .cn_tdata(cn_tdata),
    .cn_tvalid(cn_tvalid),
    .cn_tready(cn_tready),
    .cn_tlast(cn_tlast),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  string case_name;
  string case_dir;
  int unsigned seed;
  int unsigned rng_state;
  longint cycle_budget;
  bit monitor_on;

  // Case contents
  logic [67:0] in_records [RECORD_DEPTH];
  logic [67:0] out_records [RECORD_DEPTH];
  logic [64:0] expected_beats [$];
  int expected_packets;
  longint expected_rows;
  int case_packets;
  int case_windows;
  int case_dropped;
  int case_beats;
  int case_kept;
  int case_received;
  bit case_limit_flags;
  bit case_saturated;
  bit case_starts_with_beat;
  int last_window_header_beat;
  int mid_packet_beat;
  int first_multi_beat_packet;

  // Stream progress
  bit case_active;
  bit stream_abort;
  bit driver_done;
  bit receiver_done;
  bit receiver_active;
  int sr_beats_taken;
  int cn_beats_taken;
  int cn_packets_taken;
  int cn_beat_in_packet;
  int cn_hold_after;
  longint first_sr_take_cycle;
  longint last_cn_take_cycle;
  longint progress_cycle;
  longint core_release_cycle;
  logic reset_sr_tvalid;
  logic reset_cn_tvalid;

  // Backpressure profile
  int beat_gap_percent;
  int beat_gap_max;
  int packet_gap_max;
  int ready_percent;
  int ready_stall_percent;
  int ready_stall_max;
  int ready_stall_left;
  bit csr_random_order;

  // Expected counters since the last clear
  longint expected_windows;
  longint expected_subreads;
  longint expected_dropped;
  longint expected_rows_total;
  longint expected_misses;
  bit misses_exact;
  bit subreads_exact;

  // AXI4-Lite master state
  bit master_busy;
  logic [31:0] scoring_shadow;
  int access_aw_cycle;
  int access_w_cycle;
  int access_ar_cycle;
  bit background_done;
  bit background_aborted;
  logic [1:0] background_bresp;

  // Consensus stream monitor state
  bit cn_stalled;
  logic [63:0] cn_held_data;
  logic cn_held_last;

  // Failure report
  task automatic fail(input string message);
    $display("[%0t ps] %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // Pseudo-random numbers of the bench's own
  function automatic int unsigned random_below(input int unsigned bound);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    if (bound == 0) begin
      return 0;
    end
    return rng_state % bound;
  endfunction

  // Clock generator
  // clk and the master clock rise together, the master clock on every second clk edge.
  // Inputs change at the drive point, 0.2 of a period after a clk edge, and outputs are
  // read at the sample point, 0.7 of a period after it.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    master_clk = 1'b0;
    cycle = 0;
    #(period_ns);
    forever begin
      clk = 1'b1;
      master_clk = ~master_clk;
      cycle = cycle + 1;
      #(period_ns * 0.2);
      ->drive_point;
      #(period_ns * 0.3);
      clk = 1'b0;
      #(period_ns * 0.2);
      ->sample_point;
      #(period_ns * 0.3);
    end
  end

  // clk_csr_en from the master clock
  // phase_hold keeps the present level through one more master clock edge.
  initial begin
    clk_csr_en = 1'b0;
    phase_hold = 1'b0;
  end

  always @(master_clk) begin
    #(period_ns * 0.1);
    if (phase_hold) begin
      phase_hold = 1'b0;
    end
    else begin
      clk_csr_en = master_clk;
    end
  end

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(drive_point);
  endtask

  task automatic reset_point();
    @(drive_point);
    #(period_ns * 0.25);
  endtask

  task automatic master_drive_point();
    do begin
      @(drive_point);
    end while (master_clk !== 1'b1);
  endtask

  task automatic master_sample_point();
    do begin
      @(sample_point);
    end while (master_clk !== 1'b0);
  endtask

  // Backpressure profiles
  task automatic set_profile(input int profile);
    ready_stall_left = 0;
    case (profile)
      0: begin
        beat_gap_percent = 0;
        beat_gap_max = 0;
        packet_gap_max = 0;
        ready_percent = 100;
        ready_stall_percent = 0;
        ready_stall_max = 0;
        csr_random_order = 1'b0;
      end
      1: begin
        beat_gap_percent = 10;
        beat_gap_max = 3;
        packet_gap_max = 8;
        ready_percent = 85;
        ready_stall_percent = 0;
        ready_stall_max = 0;
        csr_random_order = 1'b1;
      end
      default: begin
        beat_gap_percent = 30;
        beat_gap_max = 6;
        packet_gap_max = 60;
        ready_percent = 55;
        ready_stall_percent = 2;
        ready_stall_max = 60;
        csr_random_order = 1'b1;
      end
    endcase
  endtask

  function automatic int choose_gap(input bit packet_start);
    if (packet_start && packet_gap_max > 0) begin
      return random_below(packet_gap_max + 1);
    end
    if (beat_gap_percent > 0 && random_below(100) < beat_gap_percent) begin
      return 1 + random_below(beat_gap_max);
    end
    return 0;
  endfunction

  function automatic logic choose_ready();
    if (ready_stall_left > 0) begin
      ready_stall_left = ready_stall_left - 1;
      return 1'b0;
    end
    if (ready_stall_percent > 0 && random_below(100) < ready_stall_percent) begin
      ready_stall_left = 1 + random_below(ready_stall_max);
      return 1'b0;
    end
    return random_below(100) < ready_percent;
  endfunction

  // SCORING as the specification computes it
  function automatic logic [31:0] scoring_apply(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) begin
        value[8*i +: 8] = data[8*i +: 8];
      end
    end
    if (value[23:16] < value[31:24]) begin
      value[23:16] = value[31:24];
    end
    return value;
  endfunction

  // AXI4-Lite master
  task automatic master_idle();
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
  endtask

  task automatic master_lock();
    while (master_busy) begin
      @(sample_point);
    end
    master_busy = 1'b1;
  endtask

  task automatic master_unlock();
    master_busy = 1'b0;
  endtask

  // One write, one read or both, each channel from its own master cycle. The access is
  // abandoned, as the master is reset, when rst_csr_n falls after it has begun. Handshake
  // cycles are left in access_*_cycle, counted from the access's first master cycle.
  // bready and rready stay up after the last response until the next access drives them,
  // because the response is taken at the master clock edge after the sample point.
  task automatic csr_access(
    input bit do_write,
    input logic [11:0] write_address,
    input logic [31:0] write_data,
    input logic [3:0] write_strobe,
    input int aw_delay,
    input int w_delay,
    input int b_delay,
    input bit do_read,
    input logic [11:0] read_address,
    input int ar_delay,
    input int r_delay,
    output logic [1:0] write_response,
    output logic [1:0] read_response,
    output logic [31:0] read_data,
    output bit aborted
  );
    int n;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit b_waiting;
    bit r_waiting;
    logic [1:0] b_held;
    logic [1:0] r_held_response;
    logic [31:0] r_held_data;
    int both_taken;

    n = 0;
    aborted = 1'b0;
    write_response = 2'd3;
    read_response = 2'd3;
    read_data = 32'd0;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    b_held = 2'd0;
    r_held_response = 2'd0;
    r_held_data = 32'd0;
    access_aw_cycle = -1;
    access_w_cycle = -1;
    access_ar_cycle = -1;

    // wait out a reset in progress
    master_drive_point();
    while (!rst_csr_n) begin
      master_idle();
      master_drive_point();
    end

    while (!(b_done && r_done)) begin
      if (n > 0) begin
        master_drive_point();
      end
      if (!rst_csr_n) begin
        master_idle();
        aborted = 1'b1;
        return;
      end

      // drive
      csr_awaddr = write_address;
      csr_awvalid = !aw_done && n >= aw_delay;
      csr_wdata = write_data;
      csr_wstrb = write_strobe;
      csr_wvalid = !w_done && n >= w_delay;
      csr_bready = !b_done && n >= b_delay;
      csr_araddr = read_address;
      csr_arvalid = !ar_done && n >= ar_delay;
      csr_rready = !r_done && n >= r_delay;

      master_sample_point();
      if (!rst_csr_n) begin
        master_idle();
        aborted = 1'b1;
        return;
      end

      // write response
      if (csr_bvalid) begin
        if (!do_write || b_done || !aw_done || !w_done) begin
          fail($sformatf("csr_bvalid high in master cycle %0d with no write taken (write 0x%03h)", n, write_address));
        end
        if (b_waiting && csr_bresp !== b_held) begin
          fail($sformatf("csr_bresp changed from %0d to %0d while bvalid waited for bready", b_held, csr_bresp));
        end
        if (!b_waiting) begin
          both_taken = (access_aw_cycle > access_w_cycle) ? access_aw_cycle : access_w_cycle;
          if (n - both_taken > 2) begin
            fail($sformatf("csr_bvalid rose %0d master cycles after the write to 0x%03h was taken", n - both_taken, write_address));
          end
        end
        if (csr_bready) begin
          write_response = csr_bresp;
          b_done = 1'b1;
          b_waiting = 1'b0;
        end
        else begin
          b_waiting = 1'b1;
          b_held = csr_bresp;
        end
      end
      else if (b_waiting) begin
        fail($sformatf("csr_bvalid fell before bready (write 0x%03h)", write_address));
      end

      // read response
      if (csr_rvalid) begin
        if (!do_read || r_done || !ar_done) begin
          fail($sformatf("csr_rvalid high in master cycle %0d with no read taken (read 0x%03h)", n, read_address));
        end
        if (r_waiting && (csr_rdata !== r_held_data || csr_rresp !== r_held_response)) begin
          fail($sformatf("csr_rdata or csr_rresp changed while rvalid waited for rready (read 0x%03h)", read_address));
        end
        if (!r_waiting && n != access_ar_cycle + 1) begin
          fail($sformatf("csr_rvalid rose %0d master cycles after the read address 0x%03h was taken, expected 1", n - access_ar_cycle, read_address));
        end
        if (csr_rready) begin
          read_response = csr_rresp;
          read_data = csr_rdata;
          r_done = 1'b1;
          r_waiting = 1'b0;
        end
        else begin
          r_waiting = 1'b1;
          r_held_data = csr_rdata;
          r_held_response = csr_rresp;
        end
      end
      else if (r_waiting) begin
        fail($sformatf("csr_rvalid fell before rready (read 0x%03h)", read_address));
      end

      // address and data, taken at the next edge
      if (csr_awvalid && csr_awready) begin
        aw_done = 1'b1;
        access_aw_cycle = n;
      end
      if (csr_wvalid && csr_wready) begin
        w_done = 1'b1;
        access_w_cycle = n;
      end
      if (csr_arvalid && csr_arready) begin
        ar_done = 1'b1;
        access_ar_cycle = n;
      end
      n = n + 1;
    end
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused_response;
    bit aborted;
    master_lock();
    csr_access(1'b0, 12'd0, 32'd0, 4'd0, 0, 0, 0, 1'b1, address, 0, 0, unused_response, response, data, aborted);
    master_unlock();
    if (aborted) begin
      fail($sformatf("read of 0x%03h cut by rst_csr_n", address));
    end
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int aw_delay, input int w_delay, output logic [1:0] response);
    logic [1:0] unused_response;
    logic [31:0] unused_data;
    bit aborted;
    master_lock();
    csr_access(1'b1, address, data, strobe, aw_delay, w_delay, 0, 1'b0, 12'd0, 0, 0, response, unused_response, unused_data, aborted);
    master_unlock();
    if (aborted) begin
      fail($sformatf("write of 0x%03h cut by rst_csr_n", address));
    end
    if (address == ADDR_SCORING && response == RESP_OKAY) begin
      scoring_shadow = scoring_apply(scoring_shadow, data, strobe);
    end
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response, input string what);
    logic [31:0] data;
    logic [1:0] got;
    csr_read(address, data, got);
    if (got !== response || data !== value) begin
      fail($sformatf("%s: read of 0x%03h gave data 0x%08h resp %0d, expected 0x%08h resp %0d", what, address, data, got, value, response));
    end
  endtask

  task automatic csr_write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] response, input string what);
    logic [1:0] got;
    csr_write(address, data, strobe, 0, 0, got);
    if (got !== response) begin
      fail($sformatf("%s: write of 0x%08h strobe %h to 0x%03h answered %0d, expected %0d", what, data, strobe, address, got, response));
    end
  endtask

  // Accesses left running while the main sequence resets the port
  task automatic background_arm();
    background_done = 1'b0;
    background_aborted = 1'b0;
    access_aw_cycle = -1;
    access_w_cycle = -1;
    access_ar_cycle = -1;
  endtask

  task automatic background_write(input logic [11:0] address, input logic [31:0] data, input int aw_delay, input int w_delay);
    logic [1:0] unused_response;
    logic [31:0] unused_data;
    csr_access(1'b1, address, data, 4'hf, aw_delay, w_delay, 0, 1'b0, 12'd0, 0, 0, background_bresp, unused_response, unused_data, background_aborted);
    background_done = 1'b1;
  endtask

  task automatic background_read(input logic [11:0] address, input int r_delay);
    logic [1:0] unused_response;
    logic [1:0] unused_read_response;
    logic [31:0] unused_data;
    csr_access(1'b0, 12'd0, 32'd0, 4'd0, 0, 0, 0, 1'b1, address, 0, r_delay, unused_response, unused_read_response, unused_data, background_aborted);
    background_done = 1'b1;
  endtask

  // SCORING write of a case file, complete before the next beat
  task automatic case_scoring_write(input logic [31:0] data);
    logic [1:0] response;
    logic [1:0] unused_response;
    logic [31:0] unused_data;
    bit aborted;
    int aw_delay;
    int w_delay;
    aw_delay = 0;
    w_delay = 0;
    if (csr_random_order) begin
      aw_delay = random_below(3);
      w_delay = random_below(3);
    end
    master_lock();
    csr_access(1'b1, ADDR_SCORING, data, 4'hf, aw_delay, w_delay, random_below(2), 1'b0, 12'd0, 0, 0, response, unused_response, unused_data, aborted);
    master_unlock();
    if (!aborted) begin
      if (response !== RESP_OKAY) begin
        fail($sformatf("case %s: SCORING write of 0x%08h answered %0d", case_name, data, response));
      end
      scoring_shadow = scoring_apply(scoring_shadow, data, 4'hf);
    end
  endtask

  // Case files
  task automatic load_case(input string name);
    string in_path;
    string out_path;
    logic [67:0] record;
    logic [63:0] header;
    int base_beats;
    int length;
    int header_beat;
    bit packet_open;
    bit window_open;
    bit header_next;
    int tlast_count;

    in_path = {case_dir, "/", name, ".in.hex"};
    out_path = {case_dir, "/", name, ".out.hex"};
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      in_records[i] = {KIND_END, 64'd0};
      out_records[i] = {KIND_END, 64'd0};
    end
    $readmemh(in_path, in_records);
    $readmemh(out_path, out_records);

    // subread packets
    case_packets = 0;
    case_windows = 0;
    case_dropped = 0;
    case_beats = 0;
    last_window_header_beat = -1;
    mid_packet_beat = -1;
    first_multi_beat_packet = -1;
    case_starts_with_beat = (in_records[0][67:64] == KIND_BEAT || in_records[0][67:64] == KIND_BEAT_LAST);
    packet_open = 1'b0;
    window_open = 1'b0;
    header = 64'd0;
    base_beats = 0;
    length = 0;
    header_beat = 0;
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      record = in_records[i];
      if (record[67:64] == KIND_END) begin
        break;
      end
      if (record[67:64] == KIND_SCORING) begin
        continue;
      end
      if (record[67:64] != KIND_BEAT && record[67:64] != KIND_BEAT_LAST) begin
        fail($sformatf("%s line record %0d has kind %h", in_path, i, record[67:64]));
      end
      if (!packet_open) begin
        header = record[63:0];
        length = int'(header[15:0]);
        base_beats = 0;
        header_beat = case_beats;
        packet_open = 1'b1;
        if (!window_open) begin
          last_window_header_beat = case_beats;
          window_open = 1'b1;
        end
      end
      else begin
        base_beats = base_beats + 1;
      end
      case_beats = case_beats + 1;
      if (record[67:64] == KIND_BEAT_LAST) begin
        packet_open = 1'b0;
        if (!(length >= 1 && length <= 256 && base_beats == (length + 31) / 32)) begin
          case_dropped = case_dropped + 1;
        end
        if (base_beats >= 1) begin
          if (first_multi_beat_packet < 0) begin
            first_multi_beat_packet = case_packets;
            mid_packet_beat = header_beat + 1;
          end
          else if (case_packets == 1) begin
            mid_packet_beat = header_beat + 1;
          end
        end
        case_packets = case_packets + 1;
        if (header[24]) begin
          window_open = 1'b0;
          case_windows = case_windows + 1;
        end
      end
    end
    if (case_beats == 0) begin
      fail($sformatf("%s holds no subread beat", in_path));
    end

    // expected consensus
    expected_beats.delete();
    expected_packets = -1;
    expected_rows = -1;
    case_kept = 0;
    case_received = 0;
    case_limit_flags = 1'b0;
    case_saturated = 1'b0;
    tlast_count = 0;
    header_next = 1'b1;
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      record = out_records[i];
      if (record[67:64] == KIND_END) begin
        break;
      end
      if (record[67:64] == KIND_FIGURES) begin
        expected_rows = longint'(record[31:0]);
        expected_packets = int'(record[63:32]);
        continue;
      end
      if (record[67:64] != KIND_BEAT && record[67:64] != KIND_BEAT_LAST) begin
        fail($sformatf("%s record %0d has kind %h", out_path, i, record[67:64]));
      end
      expected_beats.push_back({record[64], record[63:0]});
      if (header_next) begin
        case_kept = case_kept + int'(record[39:32]);
        case_received = case_received + int'(record[47:40]);
        if (record[26:24] != 3'd0) begin
          case_limit_flags = 1'b1;
        end
        if (record[39:32] == 8'hff || record[47:40] == 8'hff) begin
          case_saturated = 1'b1;
        end
      end
      header_next = record[64];
      if (record[64]) begin
        tlast_count = tlast_count + 1;
      end
    end
    if (expected_packets < 0) begin
      fail($sformatf("%s has no figure record", out_path));
    end
    if (tlast_count != expected_packets || expected_packets != case_windows) begin
      fail($sformatf("case %s: %0d packets in %s, figure record says %0d, %0d windows closed in %s", name, tlast_count, out_path, expected_packets, case_windows, in_path));
    end
  endtask

  // Subread source
  task automatic drive_subreads();
    int index;
    int gap;
    bit holding;
    logic [67:0] record;
    index = 0;
    gap = 0;
    holding = 1'b0;
    forever begin
      @(drive_point);
      if (stream_abort) begin
        sr_tvalid = 1'b0;
        break;
      end
      if (!holding) begin
        record = in_records[index];
        if (record[67:64] == KIND_END) begin
          sr_tvalid = 1'b0;
          break;
        end
        if (record[67:64] == KIND_SCORING) begin
          sr_tvalid = 1'b0;
          case_scoring_write(record[31:0]);
          index = index + 1;
          continue;
        end
        if (gap > 0) begin
          sr_tvalid = 1'b0;
          gap = gap - 1;
          continue;
        end
        sr_tdata = record[63:0];
        sr_tlast = record[64];
        sr_tvalid = 1'b1;
        holding = 1'b1;
      end
      @(sample_point);
      if (rst_n && sr_tvalid && sr_tready) begin
        holding = 1'b0;
        index = index + 1;
        sr_beats_taken = sr_beats_taken + 1;
        if (first_sr_take_cycle < 0) begin
          first_sr_take_cycle = cycle;
        end
        progress_cycle = cycle;
        gap = choose_gap(sr_tlast);
      end
    end
    driver_done = 1'b1;
  endtask

  // Consensus sink and checker
  task automatic receive_consensus();
    int drain;
    logic [64:0] expected;
    drain = 0;
    forever begin
      @(drive_point);
      if (stream_abort) begin
        cn_tready = 1'b0;
        break;
      end
      if (driver_done && cn_beats_taken == expected_beats.size()) begin
        if (drain >= DRAIN_CYCLES) begin
          cn_tready = 1'b0;
          break;
        end
        drain = drain + 1;
        cn_tready = 1'b1;
      end
      else if (cn_hold_after >= 0 && cn_beats_taken >= cn_hold_after) begin
        cn_tready = 1'b0;
      end
      else begin
        cn_tready = choose_ready();
      end
      @(sample_point);
      if (rst_n && cn_tvalid && cn_tready) begin
        if (cn_beats_taken >= expected_beats.size()) begin
          fail($sformatf("case %s: unexpected consensus beat %0d after the %0d expected: tlast %0d tdata %016h", case_name, cn_beats_taken, expected_beats.size(), cn_tlast, cn_tdata));
        end
        expected = expected_beats[cn_beats_taken];
        if ({cn_tlast, cn_tdata} !== expected) begin
          if (cn_beat_in_packet == 0) begin
            $display("got header:      length %0d tag %0d status %02h kept %0d received %0d (tlast %0d)", cn_tdata[15:0], cn_tdata[23:16], cn_tdata[29:24], cn_tdata[39:32], cn_tdata[47:40], cn_tlast);
            $display("expected header: length %0d tag %0d status %02h kept %0d received %0d (tlast %0d)", expected[15:0], expected[23:16], expected[29:24], expected[39:32], expected[47:40], expected[64]);
          end
          fail($sformatf("case %s: consensus mismatch at beat %0d (packet %0d, beat %0d of the packet): got tlast %0d tdata %016h, expected tlast %0d tdata %016h", case_name, cn_beats_taken, cn_packets_taken, cn_beat_in_packet, cn_tlast, cn_tdata, expected[64], expected[63:0]));
        end
        cn_beats_taken = cn_beats_taken + 1;
        cn_beat_in_packet = cn_beat_in_packet + 1;
        if (cn_tlast) begin
          cn_packets_taken = cn_packets_taken + 1;
          cn_beat_in_packet = 0;
        end
        last_cn_take_cycle = cycle;
        progress_cycle = cycle;
        drain = 0;
      end
    end
    receiver_active = 1'b0;
    receiver_done = 1'b1;
  endtask

  // Case control
  task automatic restore_scoring();
    if (scoring_shadow !== SCORING_RESET) begin
      $display("SCORING set back to its reset value before case %s", case_name);
      csr_write_expect(ADDR_SCORING, SCORING_RESET, 4'hf, RESP_OKAY, "restore SCORING");
    end
  endtask

  task automatic start_case(input string name, input int profile, input int hold_after);
    case_name = name;
    load_case(name);
    set_profile(profile);
    restore_scoring();
    sr_beats_taken = 0;
    cn_beats_taken = 0;
    cn_packets_taken = 0;
    cn_beat_in_packet = 0;
    cn_hold_after = hold_after;
    first_sr_take_cycle = -1;
    last_cn_take_cycle = -1;
    progress_cycle = cycle;
    stream_abort = 1'b0;
    driver_done = 1'b0;
    receiver_done = 1'b0;
    receiver_active = 1'b1;
    case_active = 1'b1;
    fork
      drive_subreads();
      receive_consensus();
    join_none
  endtask

  task automatic finish_case();
    wait (driver_done && receiver_done);
    case_active = 1'b0;
    if (cn_packets_taken != expected_packets) begin
      fail($sformatf("case %s: %0d consensus packets, expected %0d", case_name, cn_packets_taken, expected_packets));
    end
    expected_windows = expected_windows + longint'(expected_packets);
    expected_subreads = expected_subreads + longint'(case_kept);
    expected_dropped = expected_dropped + longint'(case_dropped);
    expected_rows_total = expected_rows_total + expected_rows;
    expected_misses = expected_misses + longint'(case_received - case_kept - case_dropped);
    if (case_limit_flags || case_saturated) begin
      misses_exact = 1'b0;
    end
    if (case_saturated) begin
      subreads_exact = 1'b0;
    end
    $display("case %s: %0d subread beats, %0d consensus packets, %0d rows, cycles %0d to %0d", case_name, sr_beats_taken, cn_packets_taken, expected_rows, first_sr_take_cycle, last_cn_take_cycle);
  endtask

  // Streams stop at once, as their partner is reset with rst_n
  task automatic abort_case();
    if (case_active) begin
      wait (driver_done && receiver_done);
      case_active = 1'b0;
    end
    stream_abort = 1'b0;
  endtask

  task automatic run_case(input string name, input int profile);
    start_case(name, profile, -1);
    finish_case();
    check_counters();
  endtask

  task automatic clear_expected_counters();
    expected_windows = 0;
    expected_subreads = 0;
    expected_dropped = 0;
    expected_rows_total = 0;
    expected_misses = 0;
    misses_exact = 1'b1;
    subreads_exact = 1'b1;
  endtask

  task automatic check_counter(input logic [11:0] address, input longint expected, input string name);
    logic [31:0] data;
    logic [1:0] response;
    csr_read(address, data, response);
    if (response !== RESP_OKAY || data !== expected[31:0]) begin
      fail($sformatf("counter %s reads 0x%08h (resp %0d), expected %0d", name, data, response, expected));
    end
  endtask

  // Counters against the case files
  // A fusion stopped at a limit counts as kept and as a miss, and the case files do not
  // say how many there were, so MISSES only has a lower bound when a limit flag is set.
  task automatic check_counters();
    logic [31:0] data;
    logic [1:0] response;
    check_counter(ADDR_WINDOWS, expected_windows, "WINDOWS");
    check_counter(ADDR_DROPPED, expected_dropped, "DROPPED");
    check_counter(ADDR_ROWS, expected_rows_total, "ROWS");
    if (subreads_exact) begin
      check_counter(ADDR_SUBREADS, expected_subreads, "SUBREADS");
    end
    if (misses_exact) begin
      check_counter(ADDR_MISSES, expected_misses, "MISSES");
    end
    else begin
      csr_read(ADDR_MISSES, data, response);
      if (response !== RESP_OKAY || longint'(data) < expected_misses) begin
        fail($sformatf("counter MISSES reads %0d (resp %0d), expected at least %0d", data, response, expected_misses));
      end
    end
  endtask

  // Resets
  task automatic core_reset(input int cycles);
    reset_point();
    reset_sr_tvalid = sr_tvalid;
    reset_cn_tvalid = cn_tvalid;
    $display("rst_n asserted in cycle %0d for %0d cycles: subread beats taken %0d of %0d, sr_tvalid %0d, consensus beats taken %0d of %0d, cn_tvalid %0d", cycle, cycles, sr_beats_taken, case_beats, sr_tvalid, cn_beats_taken, expected_beats.size(), cn_tvalid);
    stream_abort = 1'b1;
    sr_tvalid = 1'b0;
    cn_tready = 1'b0;
    rst_n = 1'b0;
    clear_expected_counters();
    repeat (cycles) begin
      @(drive_point);
    end
    #(period_ns * 0.25);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    abort_case();
  endtask

  // The caller holds the master. phase 1 asserts in a clk cycle that begins at a master
  // clock rise, phase 0 in the other, and any other value in the next cycle.
  task automatic csr_reset(input int cycles, input int phase);
    do begin
      @(drive_point);
    end while ((phase == 0 || phase == 1) && master_clk !== phase[0]);
    #(period_ns * 0.25);
    $display("rst_csr_n asserted in cycle %0d for %0d cycles, master clock %0d: consensus packets taken %0d of %0d", cycle, cycles, master_clk, cn_packets_taken, expected_packets);
    master_idle();
    rst_csr_n = 1'b0;
    scoring_shadow = SCORING_RESET;
    repeat (cycles) begin
      @(drive_point);
    end
    #(period_ns * 0.25);
    rst_csr_n = 1'b1;
  endtask

  // First access after a reset
  task automatic first_read(input logic [11:0] address, input logic [31:0] value, input bit after_csr_reset, input string what);
    logic [1:0] unused_response;
    logic [1:0] response;
    logic [31:0] data;
    bit aborted;
    csr_access(1'b0, 12'd0, 32'd0, 4'd0, 0, 0, 0, 1'b1, address, 0, 0, unused_response, response, data, aborted);
    if (aborted || response !== RESP_OKAY || data !== value) begin
      fail($sformatf("%s: first read of 0x%03h gave 0x%08h resp %0d, expected 0x%08h", what, address, data, response, value));
    end
    if (after_csr_reset && access_ar_cycle != FIRST_CSR_TAKE) begin
      fail($sformatf("%s: read address offered from the first master cycle after rst_csr_n rose was taken in master cycle %0d, expected %0d", what, access_ar_cycle, FIRST_CSR_TAKE));
    end
    if (!after_csr_reset && access_ar_cycle > FIRST_TAKE_LIMIT - 1) begin
      fail($sformatf("%s: read address offered from the first master cycle after rst_n rose was taken only in master cycle %0d", what, access_ar_cycle));
    end
    $display("%s: read offered from the first master cycle after release, taken in master cycle %0d", what, access_ar_cycle);
  endtask

  task automatic check_first_beat(input string what);
    wait (first_sr_take_cycle >= 0 || driver_done);
    if (!case_starts_with_beat) begin
      $display("%s: case %s starts with a SCORING write, no first-cycle beat", what, case_name);
    end
    else if (first_sr_take_cycle < 0 || first_sr_take_cycle - core_release_cycle != longint'(FIRST_STREAM_TAKE)) begin
      fail($sformatf("%s: subread beat offered from the first cycle after rst_n rose was taken %0d cycles after the release, expected %0d", what, first_sr_take_cycle - core_release_cycle, FIRST_STREAM_TAKE));
    end
    else begin
      $display("%s: first subread beat taken %0d cycles after rst_n rose", what, first_sr_take_cycle - core_release_cycle);
    end
  endtask

  // Port rules in every cycle
  always @(sample_point) begin
    if (monitor_on) begin
      if (scan_out !== 16'd0) begin
        fail($sformatf("scan_out is %04h in functional mode", scan_out));
      end
      if (!rst_n) begin
        if (sr_tready !== 1'b0 || cn_tvalid !== 1'b0) begin
          fail($sformatf("rst_n low but sr_tready %0d cn_tvalid %0d", sr_tready, cn_tvalid));
        end
        if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0) begin
          fail($sformatf("rst_n low but csr_awready %0d csr_wready %0d csr_arready %0d", csr_awready, csr_wready, csr_arready));
        end
      end
      if (!rst_csr_n) begin
        if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0 || csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0) begin
          fail($sformatf("rst_csr_n low but csr_awready %0d csr_wready %0d csr_arready %0d csr_bvalid %0d csr_rvalid %0d", csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
        end
      end
      if (rst_n && cn_stalled) begin
        if (cn_tvalid !== 1'b1) begin
          fail("cn_tvalid fell before the beat was taken");
        end
        if (cn_tdata !== cn_held_data || cn_tlast !== cn_held_last) begin
          fail($sformatf("cn_tdata/cn_tlast changed while cn_tvalid waited for cn_tready: %016h/%0d to %016h/%0d", cn_held_data, cn_held_last, cn_tdata, cn_tlast));
        end
      end
      if (rst_n && cn_tvalid && !receiver_active) begin
        fail($sformatf("consensus beat offered outside a case: tlast %0d tdata %016h", cn_tlast, cn_tdata));
      end
      cn_stalled = rst_n && cn_tvalid && !cn_tready;
      cn_held_data = cn_tdata;
      cn_held_last = cn_tlast;
    end
  end

  // Watchdog
  always @(sample_point) begin
    if (cycle_budget > 0 && cycle > cycle_budget) begin
      fail($sformatf("watchdog: run passed its budget of %0d cycles (case %s, %0d subread beats taken of %0d, %0d consensus beats of %0d)", cycle_budget, case_name, sr_beats_taken, case_beats, cn_beats_taken, expected_beats.size()));
    end
    if (case_active && cycle - progress_cycle > longint'(STALL_LIMIT)) begin
      fail($sformatf("watchdog: no stream progress for %0d cycles (case %s, %0d subread beats taken of %0d, %0d consensus beats of %0d)", STALL_LIMIT, case_name, sr_beats_taken, case_beats, cn_beats_taken, expected_beats.size()));
    end
  end

  // Runs
  task automatic test_workload();
    longint cycles;
    real rate;
    run_case("workload", 0);
    cycles = last_cn_take_cycle - first_sr_take_cycle;
    rate = real'(expected_rows) * 1000.0 / real'(cycles);
    $display("FIGURE rows_per_kcycle %0.2f", rate);
    $display("FIGURE cycles %0d", cycles);
  endtask

  task automatic test_registers();
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    logic [31:0] old;
    logic [31:0] status;
    bit aborted;
    bit seen_busy;
    bit probe_done;
    logic [11:0] unmapped [6];
    logic [11:0] read_only [7];

    // reset values
    csr_expect(ADDR_ID, ID_VALUE, RESP_OKAY, "ID");
    csr_expect(ADDR_CONTROL, 32'd0, RESP_OKAY, "CONTROL reset");
    csr_expect(ADDR_STATUS, 32'd0, RESP_OKAY, "STATUS reset");
    csr_expect(ADDR_SCORING, SCORING_RESET, RESP_OKAY, "SCORING reset");
    check_counters();

    // unmapped reads
    unmapped = '{12'h00c, 12'h014, 12'h01c, 12'h034, 12'h400, 12'hffc};
    foreach (unmapped[i]) begin
      csr_expect(unmapped[i], 32'd0, RESP_SLVERR, "unmapped read");
    end

    // writes that change nothing
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_WINDOWS, ADDR_SUBREADS, ADDR_DROPPED, ADDR_ROWS, ADDR_MISSES};
    foreach (read_only[i]) begin
      csr_write_expect(read_only[i], 32'hffffffff, 4'hf, RESP_SLVERR, "read-only write");
    end
    foreach (unmapped[i]) begin
      csr_write_expect(unmapped[i], 32'h01010101, 4'hf, RESP_SLVERR, "unmapped write");
    end
    csr_expect(ADDR_ID, ID_VALUE, RESP_OKAY, "ID after writes");
    csr_expect(ADDR_STATUS, 32'd0, RESP_OKAY, "STATUS after writes");
    csr_expect(ADDR_SCORING, SCORING_RESET, RESP_OKAY, "SCORING after unmapped writes");
    check_counters();

    // SCORING strobes and the open clamp
    csr_write_expect(ADDR_SCORING, 32'h03050607, 4'hf, RESP_OKAY, "SCORING full");
    csr_expect(ADDR_SCORING, scoring_shadow, RESP_OKAY, "SCORING full");
    csr_write_expect(ADDR_SCORING, 32'haabbcc09, 4'h1, RESP_OKAY, "SCORING byte 0");
    csr_expect(ADDR_SCORING, scoring_shadow, RESP_OKAY, "SCORING byte 0");
    csr_write_expect(ADDR_SCORING, 32'h000a0b00, 4'h6, RESP_OKAY, "SCORING bytes 1 and 2");
    csr_expect(ADDR_SCORING, scoring_shadow, RESP_OKAY, "SCORING bytes 1 and 2");
    csr_write_expect(ADDR_SCORING, 32'h06020301, 4'hf, RESP_OKAY, "SCORING open below extend");
    csr_expect(ADDR_SCORING, 32'h06060301, RESP_OKAY, "SCORING open below extend");
    csr_write_expect(ADDR_SCORING, 32'h20000000, 4'h8, RESP_OKAY, "SCORING extend alone");
    csr_expect(ADDR_SCORING, 32'h20200301, RESP_OKAY, "SCORING extend alone");
    csr_write_expect(ADDR_SCORING, 32'h00050000, 4'h4, RESP_OKAY, "SCORING open alone");
    csr_expect(ADDR_SCORING, 32'h20200301, RESP_OKAY, "SCORING open alone");
    csr_write_expect(ADDR_SCORING, 32'h01010101, 4'h0, RESP_OKAY, "SCORING no strobe");
    csr_expect(ADDR_SCORING, 32'h20200301, RESP_OKAY, "SCORING no strobe");

    // address before data, data before address, slow response readies
    master_lock();
    csr_access(1'b1, ADDR_SCORING, 32'h04080203, 4'hf, 0, 3, 2, 1'b0, 12'd0, 0, 0, bresp, rresp, rdata, aborted);
    master_unlock();
    if (aborted) begin
      fail("register access cut by rst_csr_n");
    end
    if (bresp !== RESP_OKAY || access_w_cycle - access_aw_cycle != 3) begin
      fail($sformatf("address-first write answered %0d, address taken in master cycle %0d, data in %0d", bresp, access_aw_cycle, access_w_cycle));
    end
    scoring_shadow = scoring_apply(scoring_shadow, 32'h04080203, 4'hf);
    master_lock();
    csr_access(1'b0, 12'd0, 32'd0, 4'd0, 0, 0, 0, 1'b1, ADDR_SCORING, 0, 3, bresp, rresp, rdata, aborted);
    master_unlock();
    if (aborted) begin
      fail("register access cut by rst_csr_n");
    end
    if (rresp !== RESP_OKAY || rdata !== 32'h04080203) begin
      fail($sformatf("read with late rready gave 0x%08h resp %0d, expected 0x04080203", rdata, rresp));
    end
    master_lock();
    csr_access(1'b1, ADDR_SCORING, 32'h03060105, 4'hf, 3, 0, 0, 1'b0, 12'd0, 0, 0, bresp, rresp, rdata, aborted);
    master_unlock();
    if (aborted) begin
      fail("register access cut by rst_csr_n");
    end
    if (bresp !== RESP_OKAY || access_aw_cycle - access_w_cycle != 3) begin
      fail($sformatf("data-first write answered %0d, address taken in master cycle %0d, data in %0d", bresp, access_aw_cycle, access_w_cycle));
    end
    scoring_shadow = scoring_apply(scoring_shadow, 32'h03060105, 4'hf);
    csr_expect(ADDR_SCORING, 32'h03060105, RESP_OKAY, "data-first write");

    // a write and a read of SCORING taken in the same cycle
    old = scoring_shadow;
    master_lock();
    csr_access(1'b1, ADDR_SCORING, 32'h01070402, 4'hf, 0, 0, 0, 1'b1, ADDR_SCORING, 0, 0, bresp, rresp, rdata, aborted);
    master_unlock();
    if (aborted) begin
      fail("register access cut by rst_csr_n");
    end
    if (access_aw_cycle != access_ar_cycle || access_w_cycle != access_ar_cycle) begin
      fail($sformatf("write and read not taken in one cycle: address %0d, data %0d, read address %0d", access_aw_cycle, access_w_cycle, access_ar_cycle));
    end
    if (bresp !== RESP_OKAY || rresp !== RESP_OKAY || rdata !== old) begin
      fail($sformatf("read taken with a write of one register gave 0x%08h, expected the old value 0x%08h", rdata, old));
    end
    scoring_shadow = scoring_apply(scoring_shadow, 32'h01070402, 4'hf);
    csr_expect(ADDR_SCORING, 32'h01070402, RESP_OKAY, "after the write beside a read");

    // CONTROL is write-only
    csr_write_expect(ADDR_CONTROL, 32'd0, 4'hf, RESP_OKAY, "CONTROL write");
    csr_expect(ADDR_CONTROL, 32'd0, RESP_OKAY, "CONTROL read");

    // small case, STATUS polled, and a SCORING write inside the last window
    start_case("small", 1, -1);
    seen_busy = 1'b0;
    probe_done = 1'b0;
    while (!(driver_done && receiver_done)) begin
      csr_read(ADDR_STATUS, status, rresp);
      if (rresp !== RESP_OKAY || status[0] !== 1'b0 || status[31:2] !== 30'd0) begin
        fail($sformatf("STATUS reads 0x%08h resp %0d during the case", status, rresp));
      end
      if (status[1]) begin
        seen_busy = 1'b1;
      end
      if (!probe_done && sr_beats_taken > last_window_header_beat) begin
        csr_write_expect(ADDR_SCORING, 32'h01300110, 4'hf, RESP_OKAY, "SCORING inside a window");
        probe_done = 1'b1;
      end
      wait_cycles(16);
    end
    finish_case();
    if (!seen_busy) begin
      fail("STATUS.BUSY never read 1 while the small case ran");
    end
    wait_cycles(16);
    csr_expect(ADDR_STATUS, 32'd0, RESP_OKAY, "STATUS after the case");
    check_counters();

    // CONTROL commands
    csr_write_expect(ADDR_CONTROL, 32'h2, 4'hf, RESP_OKAY, "CONTROL clear fault");
    check_counters();
    csr_write_expect(ADDR_CONTROL, 32'h1, 4'hf, RESP_OKAY, "CONTROL clear counters");
    clear_expected_counters();
    check_counters();

    // clk_csr_en low in two cycles in a row
    inject_phase_fault(1'b0);
    csr_expect(ADDR_STATUS, 32'h1, RESP_OKAY, "STATUS after clk_csr_en low twice");
    csr_write_expect(ADDR_CONTROL, 32'h1, 4'hf, RESP_OKAY, "CONTROL clear counters with a fault");
    csr_expect(ADDR_STATUS, 32'h1, RESP_OKAY, "STATUS after a counter clear");
    csr_write_expect(ADDR_CONTROL, 32'h2, 4'hf, RESP_OKAY, "CONTROL clear fault");
    csr_expect(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after the fault clear");

    // clk_csr_en high in two cycles in a row, cleared by rst_n, SCORING kept
    inject_phase_fault(1'b1);
    csr_expect(ADDR_STATUS, 32'h1, RESP_OKAY, "STATUS after clk_csr_en high twice");
    core_reset(4);
    wait_cycles(8);
    csr_expect(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after rst_n");
    csr_expect(ADDR_SCORING, scoring_shadow, RESP_OKAY, "SCORING after rst_n");
    csr_expect(ADDR_ID, ID_VALUE, RESP_OKAY, "ID after rst_n");
  endtask

  // The master stays idle while clk_csr misses or gains an edge
  task automatic inject_phase_fault(input logic level);
    master_lock();
    wait_cycles(2);
    do begin
      @(drive_point);
    end while (master_clk !== level);
    phase_hold = 1'b1;
    wait_cycles(8);
    master_unlock();
  endtask

  task automatic test_reset_core();
    // mid subread packet
    start_case("small", 0, -1);
    wait (sr_beats_taken >= mid_packet_beat || driver_done);
    core_reset(4);
    if (reset_sr_tvalid !== 1'b1) begin
      fail("rst_n did not meet a subread beat in the middle of a packet");
    end
    restore_scoring();
    master_lock();
    start_case("small", 0, (expected_beats[0][64] == 1'b0) ? 1 : -1);
    first_read(ADDR_WINDOWS, 32'd0, 1'b0, "rst_n mid subread packet");
    master_unlock();
    check_first_beat("rst_n mid subread packet");

    // mid consensus packet, stalled after its header
    if (cn_hold_after < 0) begin
      fail("case small has no consensus packet of two beats or more to reset in");
    end
    wait (cn_beats_taken >= cn_hold_after);
    wait_cycles(6);
    if (cn_tvalid !== 1'b1) begin
      fail("no consensus beat offered after the first header");
    end
    core_reset(4);
    if (reset_cn_tvalid !== 1'b1) begin
      fail("rst_n did not meet a consensus beat in the middle of a packet");
    end
    restore_scoring();
    master_lock();
    start_case("small", 1, -1);
    first_read(ADDR_WINDOWS, 32'd0, 1'b0, "rst_n mid consensus packet");
    master_unlock();
    check_first_beat("rst_n mid consensus packet");
    finish_case();
    check_counters();

    // write held across rst_n: address taken before, data not taken during
    master_lock();
    background_arm();
    fork
      background_write(ADDR_SCORING, 32'h02050303, 0, 2);
    join_none
    wait (access_aw_cycle >= 0 || background_done);
    core_reset(4);
    wait (background_done);
    master_unlock();
    if (background_aborted || background_bresp !== RESP_OKAY) begin
      fail($sformatf("write held across rst_n answered %0d", background_bresp));
    end
    scoring_shadow = scoring_apply(scoring_shadow, 32'h02050303, 4'hf);
    csr_expect(ADDR_SCORING, 32'h02050303, RESP_OKAY, "SCORING written across rst_n");
    check_counters();

    // the graph and streams work after it
    run_case("small", 1);
  endtask

  task automatic test_reset_csr();
    // rst_csr_n with a write in flight, in a window
    start_case("small", 1, -1);
    wait (sr_beats_taken > last_window_header_beat || driver_done);
    master_lock();
    background_arm();
    fork
      background_write(ADDR_SCORING, 32'h01030307, 0, 6);
    join_none
    wait (access_aw_cycle >= 0 || background_done);
    if (background_done || cn_packets_taken >= expected_packets) begin
      fail("the write was not in flight or the last window had ended before rst_csr_n");
    end
    csr_reset(8, 1);
    wait (background_done);
    if (!background_aborted) begin
      fail("write in flight was not cut by rst_csr_n");
    end
    first_read(ADDR_SCORING, SCORING_RESET, 1'b1, "rst_csr_n released after a master clock rise");

    // rst_csr_n with a read response waiting
    background_arm();
    fork
      background_read(ADDR_ID, 12);
    join_none
    wait (access_ar_cycle >= 0 || background_done);
    wait_cycles(4);
    csr_reset(8, 0);
    wait (background_done);
    if (!background_aborted) begin
      fail("read in flight was not cut by rst_csr_n");
    end
    first_read(ADDR_ID, ID_VALUE, 1'b1, "rst_csr_n released in the other clk phase");

    // rst_csr_n in each clk cycle after a command's data is taken
    for (int offset = 0; offset < 4; offset++) begin
      background_arm();
      fork
        background_write(ADDR_CONTROL, 32'h2, 0, 0);
      join_none
      wait (access_w_cycle >= 0 || background_done);
      wait_cycles(offset);
      csr_reset(8, -1);
      wait (background_done);
      if (cn_packets_taken >= expected_packets) begin
        fail("the last window ended before the command resets");
      end
      first_read(ADDR_SCORING, SCORING_RESET, 1'b1, $sformatf("rst_csr_n %0d cycles into a command", offset));
    end
    master_unlock();
    finish_case();
    csr_expect(ADDR_SCORING, SCORING_RESET, RESP_OKAY, "SCORING after the window");
    csr_expect(ADDR_STATUS, 32'd0, RESP_OKAY, "STATUS after the window");
    check_counters();

    // both resets together, mid-traffic
    start_case("small", 1, -1);
    wait (sr_beats_taken >= case_beats / 2 || driver_done);
    master_lock();
    reset_point();
    stream_abort = 1'b1;
    sr_tvalid = 1'b0;
    cn_tready = 1'b0;
    master_idle();
    rst_n = 1'b0;
    rst_csr_n = 1'b0;
    scoring_shadow = SCORING_RESET;
    clear_expected_counters();
    wait_cycles(4);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    abort_case();
    start_case("small", 1, -1);
    wait_cycles(4);
    #(period_ns * 0.25);
    rst_csr_n = 1'b1;
    first_read(ADDR_SCORING, SCORING_RESET, 1'b1, "both resets");
    master_unlock();
    check_first_beat("both resets");
    finish_case();
    check_counters();
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b0;
    rst_csr_n = 1'b0;
    sr_tdata = 64'd0;
    sr_tvalid = 1'b0;
    sr_tlast = 1'b0;
    cn_tready = 1'b0;
    csr_awaddr = 12'd0;
    csr_wdata = 32'd0;
    csr_wstrb = 4'd0;
    csr_araddr = 12'd0;
    master_idle();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    monitor_on = 1'b0;
    master_busy = 1'b0;
    scoring_shadow = SCORING_RESET;
    case_active = 1'b0;
    stream_abort = 1'b0;
    driver_done = 1'b1;
    receiver_done = 1'b1;
    receiver_active = 1'b0;
    sr_beats_taken = 0;
    cn_beats_taken = 0;
    case_beats = 0;
    cn_stalled = 1'b0;
    cn_held_data = 64'd0;
    cn_held_last = 1'b0;
    background_done = 1'b1;
    background_aborted = 1'b0;
    access_aw_cycle = -1;
    access_w_cycle = -1;
    access_ar_cycle = -1;
    first_sr_take_cycle = -1;
    last_cn_take_cycle = -1;
    progress_cycle = 0;
    core_release_cycle = 0;
    case_name = "none";
    set_profile(0);
    clear_expected_counters();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    rng_state = seed * 32'h9e3779b9 + 32'h6a09e667;
    if (rng_state == 0) begin
      rng_state = 1;
    end
    case (test_name)
      "workload": cycle_budget = 200000;
      "random", "limits_nodes", "saturation": cycle_budget = 120000;
      "limits_indegree", "lengths", "band_miss", "ends": cycle_budget = 60000;
      default: cycle_budget = 30000;
    endcase

    // power-on reset of both domains
    wait_cycles(2);
    monitor_on = 1'b1;
    wait_cycles(6);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    core_release_cycle = cycle;
    wait_cycles(8);

    case (test_name)
      "workload": test_workload();
      "random": run_case("random", 2);
      "limits_nodes", "limits_indegree", "lengths", "saturation", "band_miss", "ends", "small": run_case(test_name, 1);
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_csr": test_reset_csr();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(8);
    $display("run %s done in %0d cycles", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
