// Stress testbench: AXI4-Lite responses held back, SCORING byte strobes and long consensus stalls
module brayer_poa_stress_tb;

  // Register map
  // The ID value and address 0x00c differ between revisions, so neither is relied on.
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SCORING = 12'h010;
  localparam logic [11:0] ADDR_WINDOWS = 12'h020;
  localparam logic [11:0] ADDR_SUBREADS = 12'h024;
  localparam logic [11:0] ADDR_DROPPED = 12'h028;
  localparam logic [11:0] ADDR_ROWS = 12'h02c;
  localparam logic [11:0] ADDR_MISSES = 12'h030;
  localparam logic [31:0] SCORING_RESET = 32'h02040402;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Case file records
  localparam logic [3:0] KIND_BEAT = 4'h0;
  localparam logic [3:0] KIND_BEAT_LAST = 4'h1;
  localparam logic [3:0] KIND_SCORING = 4'h2;
  localparam logic [3:0] KIND_FIGURES = 4'h3;
  localparam logic [3:0] KIND_END = 4'hf;
  localparam int RECORD_DEPTH = 4096;

  // Read data expectations
  // ID and the counters are only held to their first value while the response waits.
  localparam int READ_EXACT = 0;
  localparam int READ_STATUS = 1;
  localparam int READ_CAPTURED = 2;

  // Bench limits
  localparam int RESET_CYCLES = 16;
  localparam int PORT_OPEN_LIMIT = 40;
  localparam longint STREAM_IDLE_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 64;
  localparam int LONG_STALL_MIN = 2000;
  localparam int LONG_STALL_SPAN = 2000;
  localparam int LONG_STALL_SEEN = 1500;
  localparam int RESPONSE_HOLD_SEEN = 50;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int aw_delay;
    int w_delay;
    int b_delay;
  } write_request_t;

  typedef struct {
    logic [11:0] address;
    int ar_delay;
    int r_delay;
  } read_request_t;

  // Clocks and resets
  real period_ns = 1.25;
  logic clk;
  logic clk_csr_en;
  logic rst_n;
  logic rst_csr_n;
  longint clk_edges;
  event drive_point;
  event sample_point;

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

  // Run settings
  string test_name;
  string case_name;
  string case_dir;
  int unsigned seed;
  int unsigned rng_state;
  longint cycle_budget;

  // Case contents
  logic [67:0] in_records [RECORD_DEPTH];
  logic [67:0] out_records [RECORD_DEPTH];
  logic [64:0] expected_beats [$];
  int beat_stall [$];
  int beat_place [$];
  longint case_rows;
  int case_packets;
  int case_dropped;
  int case_in_beats;

  // Stream state
  bit stream_on;
  bit input_done;
  bit sr_took;
  bit cn_took;
  int sr_beats_taken;
  int cn_beats_taken;
  longint last_stream_cycle;
  int cn_stall_left;
  bit cn_stall_loaded;
  int cn_ready_percent;
  int sr_gap_percent;
  bit cn_held;
  logic [63:0] cn_held_data;
  logic cn_held_last;
  int cn_stall_run;
  int longest_stall [3];
  bit [2:0] planned_places;

  // AXI4-Lite master queues, in the order of issue
  write_request_t writes [$];
  read_request_t reads [$];
  int aw_next;
  int w_next;
  int b_next;
  int ar_next;
  int r_next;
  int aw_wait;
  int w_wait;
  int b_wait;
  int ar_wait;
  int r_wait;
  bit aw_wait_loaded;
  bit w_wait_loaded;
  bit b_wait_loaded;
  bit ar_wait_loaded;
  bit r_wait_loaded;
  int idle_ready_percent;
  bit took_aw;
  bit took_w;
  bit took_b;
  bit took_ar;
  bit took_r;

  // Port model, kept from the handshakes seen at the ports
  bit port_checks_on;
  bit model_aw_held;
  bit model_w_held;
  logic [11:0] model_write_address;
  logic [31:0] model_write_data;
  logic [3:0] model_write_strobe;
  bit model_b_valid;
  logic [1:0] model_b_resp;
  bit model_r_valid;
  logic [1:0] model_r_resp;
  logic [31:0] model_r_data;
  int model_r_kind;
  bit model_r_known;
  logic [11:0] model_r_address;
  logic [31:0] model_scoring;
  int writes_answered;
  int reads_answered;
  logic [1:0] write_responses [$];
  logic [31:0] read_values [$];

  // Port conditions reached
  int seen_aw_while_b;
  int seen_w_while_b;
  int seen_write_refused;
  int seen_back_to_back;
  int seen_response_change;
  int seen_read_refused;
  int seen_write_under_read;
  int b_hold_run;
  int r_hold_run;
  int longest_b_hold;
  int longest_r_hold;
  bit [15:0] seen_strobes;

  // Background traffic
  bit background_on;
  bit background_idle;

  // Failure report
  task automatic fail(input string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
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

  function automatic logic [31:0] random_word();
    logic [31:0] value;
    value[15:0] = 16'(random_below(65536));
    value[31:16] = 16'(random_below(65536));
    return value;
  endfunction

  // Clock
  // clk_csr rises with every second clk edge, which the bench counts as even. Inputs change
  // at the drive point, 0.2 of a period after a clk edge, and outputs are read at the sample
  // point, 0.7 of a period after it.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    clk_edges = 0;
    #(period_ns);
    forever begin
      clk = 1'b1;
      clk_edges = clk_edges + 1;
      #(period_ns * 0.2);
      ->drive_point;
      #(period_ns * 0.3);
      clk = 1'b0;
      #(period_ns * 0.2);
      ->sample_point;
      #(period_ns * 0.3);
    end
  end

  // clk_csr_en is high in the clk cycle that begins at each master clock edge
  always @(drive_point) begin
    clk_csr_en = (clk_edges % 2 == 0);
  end

  function automatic bit master_cycle_start();
    return clk_edges % 2 == 0;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(drive_point);
  endtask

  task automatic wait_master_cycles(input int count);
    repeat (count) begin
      do begin
        @(drive_point);
      end while (!master_cycle_start());
    end
  endtask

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

  // Register decode as the interface specification gives it
  function automatic logic [1:0] write_response_of(input logic [11:0] address);
    if (address == ADDR_CONTROL || address == ADDR_SCORING) begin
      return RESP_OKAY;
    end
    return RESP_SLVERR;
  endfunction

  function automatic int read_kind_of(input logic [11:0] address);
    case (address)
      ADDR_STATUS: return READ_STATUS;
      ADDR_ID, ADDR_WINDOWS, ADDR_SUBREADS, ADDR_DROPPED, ADDR_ROWS, ADDR_MISSES: return READ_CAPTURED;
      default: return READ_EXACT;
    endcase
  endfunction

  function automatic bit read_mapped(input logic [11:0] address);
    case (address)
      ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_SCORING: return 1'b1;
      ADDR_WINDOWS, ADDR_SUBREADS, ADDR_DROPPED, ADDR_ROWS, ADDR_MISSES: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Addresses that change nothing when written, in every revision
  function automatic logic [11:0] harmless_address();
    case (random_below(8))
      0: return ADDR_ID;
      1: return ADDR_STATUS;
      2: return ADDR_ROWS;
      3: return 12'h014;
      4: return 12'h018;
      5: return 12'h034;
      6: return 12'hffc;
      default: return 12'h011;
    endcase
  endfunction

  function automatic logic [11:0] any_read_address();
    case (random_below(12))
      0: return ADDR_ID;
      1: return ADDR_CONTROL;
      2: return ADDR_STATUS;
      3: return ADDR_WINDOWS;
      4: return ADDR_SUBREADS;
      5: return ADDR_DROPPED;
      6: return ADDR_ROWS;
      7: return ADDR_MISSES;
      8: return 12'h018;
      9: return 12'h400;
      default: return ADDR_SCORING;
    endcase
  endfunction

  // AXI4-Lite master requests
  task automatic queue_write(
    input logic [11:0] address,
    input logic [31:0] data,
    input logic [3:0] strobe,
    input int aw_delay,
    input int w_delay,
    input int b_delay,
    output int number
  );
    write_request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.aw_delay = aw_delay;
    request.w_delay = w_delay;
    request.b_delay = b_delay;
    number = writes.size();
    writes.push_back(request);
  endtask

  task automatic queue_read(input logic [11:0] address, input int ar_delay, input int r_delay, output int number);
    read_request_t request;
    request.address = address;
    request.ar_delay = ar_delay;
    request.r_delay = r_delay;
    number = reads.size();
    reads.push_back(request);
  endtask

  task automatic wait_write(input int number);
    while (writes_answered <= number) begin
      @(drive_point);
    end
  endtask

  task automatic wait_read(input int number, output logic [31:0] value);
    while (reads_answered <= number) begin
      @(drive_point);
    end
    value = read_values[number];
  endtask

  task automatic wait_port_idle();
    while (writes_answered < writes.size() || reads_answered < reads.size()) begin
      @(drive_point);
    end
  endtask

  task automatic write_and_wait(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int b_delay);
    int number;
    queue_write(address, data, strobe, int'(random_below(3)), int'(random_below(3)), b_delay, number);
    wait_write(number);
  endtask

  task automatic read_and_wait(input logic [11:0] address, input int r_delay, output logic [31:0] value);
    int number;
    queue_read(address, int'(random_below(3)), r_delay, number);
    wait_read(number, value);
  endtask

  // AXI4-Lite master channels
  // Each channel works through its own queue from the master clock edge, so address, data
  // and both responses move independently. A response is held back for its request's delay,
  // counted in master cycles from the first cycle in which its valid is seen.
  task automatic drive_master();
    if (took_aw) begin
      csr_awvalid = 1'b0;
      aw_next = aw_next + 1;
      aw_wait_loaded = 1'b0;
    end
    if (!csr_awvalid && aw_next < writes.size()) begin
      if (!aw_wait_loaded) begin
        aw_wait = writes[aw_next].aw_delay;
        aw_wait_loaded = 1'b1;
      end
      if (aw_wait > 0) begin
        aw_wait = aw_wait - 1;
      end else begin
        csr_awaddr = writes[aw_next].address;
        csr_awvalid = 1'b1;
      end
    end

    if (took_w) begin
      csr_wvalid = 1'b0;
      w_next = w_next + 1;
      w_wait_loaded = 1'b0;
    end
    if (!csr_wvalid && w_next < writes.size()) begin
      if (!w_wait_loaded) begin
        w_wait = writes[w_next].w_delay;
        w_wait_loaded = 1'b1;
      end
      if (w_wait > 0) begin
        w_wait = w_wait - 1;
      end else begin
        csr_wdata = writes[w_next].data;
        csr_wstrb = writes[w_next].strobe;
        csr_wvalid = 1'b1;
      end
    end

    if (took_b) begin
      b_next = b_next + 1;
      b_wait_loaded = 1'b0;
    end
    if (csr_bvalid === 1'b1 && b_next < writes.size()) begin
      if (!b_wait_loaded) begin
        b_wait = writes[b_next].b_delay;
        b_wait_loaded = 1'b1;
      end
      if (b_wait > 0) begin
        b_wait = b_wait - 1;
        csr_bready = 1'b0;
      end else begin
        csr_bready = 1'b1;
      end
    end else begin
      csr_bready = random_below(100) < idle_ready_percent;
    end

    if (took_ar) begin
      csr_arvalid = 1'b0;
      ar_next = ar_next + 1;
      ar_wait_loaded = 1'b0;
    end
    if (!csr_arvalid && ar_next < reads.size()) begin
      if (!ar_wait_loaded) begin
        ar_wait = reads[ar_next].ar_delay;
        ar_wait_loaded = 1'b1;
      end
      if (ar_wait > 0) begin
        ar_wait = ar_wait - 1;
      end else begin
        csr_araddr = reads[ar_next].address;
        csr_arvalid = 1'b1;
      end
    end

    if (took_r) begin
      r_next = r_next + 1;
      r_wait_loaded = 1'b0;
    end
    if (csr_rvalid === 1'b1 && r_next < reads.size()) begin
      if (!r_wait_loaded) begin
        r_wait = reads[r_next].r_delay;
        r_wait_loaded = 1'b1;
      end
      if (r_wait > 0) begin
        r_wait = r_wait - 1;
        csr_rready = 1'b0;
      end else begin
        csr_rready = 1'b1;
      end
    end else begin
      csr_rready = random_below(100) < idle_ready_percent;
    end
  endtask

  always @(drive_point) begin
    if (master_cycle_start()) begin
      drive_master();
    end
  end

  // AXI4-Lite port checker
  // Runs at the sample point before each master clock edge. The model holds one write and
  // one read, as the port does: the write takes effect at the edge after both halves are
  // held, or at the edge that takes a waiting response, and the read is answered from the
  // edge that takes its address. Every ready, valid and response is compared in every cycle.
  task automatic check_port();
    bit aw_take;
    bit w_take;
    bit b_take;
    bit ar_take;
    bit r_take;
    bit fire;
    logic [1:0] new_resp;

    if (!port_checks_on) begin
      took_aw = 1'b0;
      took_w = 1'b0;
      took_b = 1'b0;
      took_ar = 1'b0;
      took_r = 1'b0;
      return;
    end

    // Readies and valids
    if (csr_awready !== !model_aw_held) begin
      fail($sformatf("csr_awready is %b, the port holds write address: %b", csr_awready, model_aw_held));
    end
    if (csr_wready !== !model_w_held) begin
      fail($sformatf("csr_wready is %b, the port holds write data: %b", csr_wready, model_w_held));
    end
    if (csr_bvalid !== model_b_valid) begin
      fail($sformatf("csr_bvalid is %b, write responses owed: %0d", csr_bvalid, model_b_valid));
    end
    if (model_b_valid && csr_bresp !== model_b_resp) begin
      fail($sformatf("csr_bresp is %0d, expected %0d for write %0d", csr_bresp, model_b_resp, writes_answered));
    end
    if (csr_arready !== !model_r_valid) begin
      fail($sformatf("csr_arready is %b, read responses owed: %0d", csr_arready, model_r_valid));
    end
    if (csr_rvalid !== model_r_valid) begin
      fail($sformatf("csr_rvalid is %b, read responses owed: %0d", csr_rvalid, model_r_valid));
    end

    // Read data, fixed from its first cycle
    if (model_r_valid) begin
      if (!model_r_known) begin
        if (model_r_kind == READ_STATUS && (csr_rdata[0] !== 1'b0 || csr_rdata[31:4] !== 28'd0)) begin
          fail($sformatf("STATUS read 0x%08h: PHASE_FAULT or a reserved bit set", csr_rdata));
        end
        model_r_data = csr_rdata;
        model_r_known = 1'b1;
      end
      if (csr_rresp !== model_r_resp) begin
        fail($sformatf("csr_rresp is %0d, expected %0d for the read of 0x%03h", csr_rresp, model_r_resp, model_r_address));
      end
      if (csr_rdata !== model_r_data) begin
        fail($sformatf("csr_rdata is 0x%08h, expected 0x%08h for the read of 0x%03h", csr_rdata, model_r_data, model_r_address));
      end
    end

    aw_take = csr_awvalid && csr_awready;
    w_take = csr_wvalid && csr_wready;
    b_take = csr_bvalid && csr_bready;
    ar_take = csr_arvalid && csr_arready;
    r_take = csr_rvalid && csr_rready;

    // Conditions reached
    if (model_b_valid && aw_take) begin
      seen_aw_while_b = seen_aw_while_b + 1;
    end
    if (model_b_valid && w_take) begin
      seen_w_while_b = seen_w_while_b + 1;
    end
    if (model_b_valid && model_aw_held && model_w_held && (csr_awvalid || csr_wvalid)) begin
      seen_write_refused = seen_write_refused + 1;
    end
    if (model_r_valid && csr_arvalid) begin
      seen_read_refused = seen_read_refused + 1;
    end
    if (csr_bvalid && !csr_bready) begin
      b_hold_run = b_hold_run + 1;
      if (b_hold_run > longest_b_hold) begin
        longest_b_hold = b_hold_run;
      end
    end else begin
      b_hold_run = 0;
    end
    if (csr_rvalid && !csr_rready) begin
      r_hold_run = r_hold_run + 1;
      if (r_hold_run > longest_r_hold) begin
        longest_r_hold = r_hold_run;
      end
    end else begin
      r_hold_run = 0;
    end

    // Model at the coming master clock edge
    // A read taken at the same edge as a write's effect returns the value before the write.
    if (r_take) begin
      read_values.push_back(csr_rdata);
      reads_answered = reads_answered + 1;
      model_r_valid = 1'b0;
    end
    if (ar_take) begin
      model_r_valid = 1'b1;
      model_r_address = csr_araddr;
      model_r_kind = read_kind_of(csr_araddr);
      model_r_resp = read_mapped(csr_araddr) ? RESP_OKAY : RESP_SLVERR;
      model_r_known = model_r_kind == READ_EXACT;
      model_r_data = (csr_araddr == ADDR_SCORING) ? model_scoring : 32'd0;
    end

    fire = model_aw_held && model_w_held && (!model_b_valid || b_take);
    if (b_take) begin
      write_responses.push_back(csr_bresp);
      writes_answered = writes_answered + 1;
    end
    if (fire) begin
      new_resp = write_response_of(model_write_address);
      if (b_take) begin
        seen_back_to_back = seen_back_to_back + 1;
        if (new_resp != model_b_resp) begin
          seen_response_change = seen_response_change + 1;
        end
      end
      if (model_write_address == ADDR_SCORING) begin
        if (model_r_valid && model_r_address == ADDR_SCORING && !ar_take) begin
          seen_write_under_read = seen_write_under_read + 1;
        end
        seen_strobes[model_write_strobe] = 1'b1;
        model_scoring = scoring_apply(model_scoring, model_write_data, model_write_strobe);
      end
      model_b_valid = 1'b1;
      model_b_resp = new_resp;
      model_aw_held = 1'b0;
      model_w_held = 1'b0;
    end else if (b_take) begin
      model_b_valid = 1'b0;
    end
    if (aw_take) begin
      model_aw_held = 1'b1;
      model_write_address = csr_awaddr;
    end
    if (w_take) begin
      model_w_held = 1'b1;
      model_write_data = csr_wdata;
      model_write_strobe = csr_wstrb;
    end

    took_aw = aw_take;
    took_w = w_take;
    took_b = b_take;
    took_ar = ar_take;
    took_r = r_take;
  endtask

  // Consensus stream checker
  // Runs at every sample point. A beat that waits must hold its data, last flag and valid,
  // however long it waits, and every beat taken is compared with the case's expected output.
  task automatic check_stream();
    logic [64:0] expected;

    if (cn_held && (cn_tvalid !== 1'b1 || cn_tdata !== cn_held_data || cn_tlast !== cn_held_last)) begin
      fail($sformatf("consensus beat %0d did not hold after %0d stalled cycles: 0x%016h last %b, then valid %b 0x%016h last %b", cn_beats_taken, cn_stall_run, cn_held_data, cn_held_last, cn_tvalid, cn_tdata, cn_tlast));
    end

    sr_took = sr_tvalid && sr_tready;
    cn_took = cn_tvalid && cn_tready;
    if (sr_took) begin
      sr_beats_taken = sr_beats_taken + 1;
      last_stream_cycle = clk_edges;
    end
    if (cn_took) begin
      if (cn_beats_taken >= expected_beats.size()) begin
        fail($sformatf("consensus beat %0d (0x%016h) beyond the %0d expected", cn_beats_taken, cn_tdata, expected_beats.size()));
      end
      expected = expected_beats[cn_beats_taken];
      if ({cn_tlast, cn_tdata} !== expected) begin
        fail($sformatf("consensus beat %0d after a stall of %0d cycles: 0x%016h last %b, expected 0x%016h last %b", cn_beats_taken, cn_stall_run, cn_tdata, cn_tlast, expected[63:0], expected[64]));
      end
      cn_beats_taken = cn_beats_taken + 1;
      last_stream_cycle = clk_edges;
      cn_held = 1'b0;
      cn_stall_run = 0;
    end else if (cn_tvalid === 1'b1) begin
      if (!cn_held) begin
        cn_held_data = cn_tdata;
        cn_held_last = cn_tlast;
      end
      cn_held = 1'b1;
      cn_stall_run = cn_stall_run + 1;
      if (cn_beats_taken < beat_place.size() && cn_stall_run > longest_stall[beat_place[cn_beats_taken]]) begin
        longest_stall[beat_place[cn_beats_taken]] = cn_stall_run;
      end
    end
  endtask

  always @(sample_point) begin
    check_stream();
    if (!master_cycle_start()) begin
      check_port();
    end
    if (clk_edges > cycle_budget) begin
      fail($sformatf("watchdog: %0d cycles passed (%0d of %0d subread beats, %0d of %0d consensus beats taken)", clk_edges, sr_beats_taken, case_in_beats, cn_beats_taken, expected_beats.size()));
    end
    if (stream_on && clk_edges - last_stream_cycle > STREAM_IDLE_LIMIT) begin
      fail($sformatf("watchdog: no stream transfer for %0d cycles (%0d of %0d subread beats, %0d of %0d consensus beats taken)", STREAM_IDLE_LIMIT, sr_beats_taken, case_in_beats, cn_beats_taken, expected_beats.size()));
    end
  end

  // Consensus ready
  // Each beat waits for its planned stall, counted from the first cycle in which it is
  // offered. Outside the planned stalls cn_tready is random.
  always @(drive_point) begin
    if (cn_took) begin
      cn_stall_loaded = 1'b0;
    end
    if (cn_tvalid === 1'b1 && cn_beats_taken < beat_stall.size()) begin
      if (!cn_stall_loaded) begin
        cn_stall_left = beat_stall[cn_beats_taken];
        cn_stall_loaded = 1'b1;
      end
    end
    if (cn_stall_loaded && cn_stall_left > 0) begin
      cn_stall_left = cn_stall_left - 1;
      cn_tready = 1'b0;
    end else begin
      cn_tready = random_below(100) < cn_ready_percent;
    end
  end

  // Case files
  task automatic load_case(input string name);
    string in_path;
    string out_path;
    logic [67:0] record;
    int packet_beats;
    int header_length;
    int start;

    in_path = {case_dir, "/", name, ".in.hex"};
    out_path = {case_dir, "/", name, ".out.hex"};
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      in_records[i] = {KIND_END, 64'd0};
      out_records[i] = {KIND_END, 64'd0};
    end
    $readmemh(in_path, in_records);
    $readmemh(out_path, out_records);

    // Subread packets, with those dropped for length or beat count
    case_dropped = 0;
    case_in_beats = 0;
    packet_beats = 0;
    header_length = 0;
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      record = in_records[i];
      if (record[67:64] == KIND_END) begin
        break;
      end
      if (record[67:64] == KIND_SCORING) begin
        continue;
      end
      if (record[67:64] != KIND_BEAT && record[67:64] != KIND_BEAT_LAST) begin
        fail($sformatf("%s: record %0d of kind %0h", in_path, i, record[67:64]));
      end
      if (packet_beats == 0) begin
        header_length = int'(record[15:0]);
      end
      packet_beats = packet_beats + 1;
      case_in_beats = case_in_beats + 1;
      if (record[67:64] == KIND_BEAT_LAST) begin
        if (header_length < 1 || header_length > 256 || packet_beats - 1 != (header_length + 31) / 32) begin
          case_dropped = case_dropped + 1;
        end
        packet_beats = 0;
      end
    end
    if (case_in_beats == 0) begin
      fail($sformatf("%s holds no subread beat", in_path));
    end

    // Expected beats, and where each lies in its packet (0 header, 1 inside, 2 last)
    expected_beats.delete();
    beat_place.delete();
    case_rows = -1;
    case_packets = 0;
    start = 0;
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      record = out_records[i];
      if (record[67:64] == KIND_END) begin
        break;
      end
      if (record[67:64] == KIND_FIGURES) begin
        case_rows = longint'(record[31:0]);
        if (int'(record[63:32]) != case_packets) begin
          fail($sformatf("%s: %0d packets in the figure record, %0d beats with tlast", out_path, record[63:32], case_packets));
        end
        continue;
      end
      if (record[67:64] != KIND_BEAT && record[67:64] != KIND_BEAT_LAST) begin
        fail($sformatf("%s: record %0d of kind %0h", out_path, i, record[67:64]));
      end
      expected_beats.push_back({record[67:64] == KIND_BEAT_LAST, record[63:0]});
      if (expected_beats.size() - 1 == start) begin
        beat_place.push_back(0);
      end else if (record[67:64] == KIND_BEAT_LAST) begin
        beat_place.push_back(2);
      end else begin
        beat_place.push_back(1);
      end
      if (record[67:64] == KIND_BEAT_LAST) begin
        case_packets = case_packets + 1;
        start = expected_beats.size();
      end
    end
    if (case_rows < 0 || case_packets == 0) begin
      fail($sformatf("%s holds no figure record or no packet", out_path));
    end
  endtask

  // Stall plan
  // Each packet gets one long stall, at its header, at a beat inside it or at its last beat,
  // taking first a place that no earlier packet has had; once all three have had one, every
  // fourth packet instead holds each of its beats for a few hundred cycles.
  function automatic bit place_fits(input int place, input int count);
    case (place)
      0: return 1'b1;
      1: return count >= 3;
      default: return count >= 2;
    endcase
  endfunction

  task automatic plan_stalls(input bit long_stalls);
    int packet;
    int first;
    int count;
    int place;
    int chosen;
    bit [2:0] stalled;

    beat_stall.delete();
    planned_places = 3'b000;
    for (int i = 0; i < expected_beats.size(); i++) begin
      beat_stall.push_back(0);
    end
    if (!long_stalls) begin
      return;
    end
    packet = 0;
    first = 0;
    stalled = 3'b000;
    for (int i = 0; i < expected_beats.size(); i++) begin
      if (expected_beats[i][64]) begin
        count = i - first + 1;
        place = -1;
        for (int p = 0; p < 3; p++) begin
          if (place < 0 && !stalled[(packet + p) % 3] && place_fits((packet + p) % 3, count)) begin
            place = (packet + p) % 3;
          end
        end
        if (place < 0 && packet % 4 != 3) begin
          place = packet % 4;
          while (!place_fits(place, count)) begin
            place = place - 1;
          end
        end
        if (place >= 0) begin
          stalled[place] = 1'b1;
          planned_places[place] = 1'b1;
          case (place)
            0: chosen = first;
            1: chosen = first + count / 2;
            default: chosen = i;
          endcase
          beat_stall[chosen] = LONG_STALL_MIN + int'(random_below(LONG_STALL_SPAN));
        end else begin
          for (int b = first; b <= i; b++) begin
            beat_stall[b] = 100 + int'(random_below(300));
          end
        end
        packet = packet + 1;
        first = i + 1;
      end
    end
  endtask

  // SCORING written as the case asks, in one to four writes of random byte strobes
  // The byte with gap open goes last, so the raise of open to extend acts on the final
  // value exactly as one write of all four bytes. Bytes whose strobe is low carry noise.
  // The port checker compares the read-back with its own SCORING.
  task automatic write_scoring_split(input logic [31:0] value);
    logic [3:0] left;
    logic [3:0] strobe;
    logic [31:0] noise;
    int number;
    int read_number;
    logic [31:0] read_value;

    left = 4'hf;
    while (left != 4'd0) begin
      strobe = left;
      if (random_below(3) != 0) begin
        strobe = left & 4'(random_below(16)) & 4'b1011;
        if (strobe == 4'd0) begin
          strobe = left;
        end
      end
      noise = random_word();
      for (int i = 0; i < 4; i++) begin
        if (strobe[i]) begin
          noise[8*i +: 8] = value[8*i +: 8];
        end
      end
      queue_write(ADDR_SCORING, noise, strobe, int'(random_below(4)), int'(random_below(4)), int'(random_below(2) == 0 ? random_below(120) : 0), number);
      left = left & ~strobe;
    end
    wait_write(number);
    queue_read(ADDR_SCORING, int'(random_below(3)), int'(random_below(80)), read_number);
    wait_read(read_number, read_value);
  endtask

  // Subread stream driver
  task automatic play_input();
    logic [67:0] record;
    int index;
    int gap;

    index = 0;
    while (1) begin
      record = in_records[index];
      if (record[67:64] == KIND_END) begin
        break;
      end
      if (record[67:64] == KIND_SCORING) begin
        write_scoring_split(record[31:0]);
        index = index + 1;
        continue;
      end
      gap = (random_below(100) < sr_gap_percent) ? 1 + int'(random_below(6)) : 0;
      wait_cycles(gap);
      sr_tdata = record[63:0];
      sr_tlast = record[67:64] == KIND_BEAT_LAST;
      sr_tvalid = 1'b1;
      do begin
        @(drive_point);
      end while (!sr_took);
      sr_tvalid = 1'b0;
      sr_tdata = 64'd0;
      sr_tlast = 1'b0;
      index = index + 1;
    end
    input_done = 1'b1;
  endtask

  // Background register traffic during a case
  // Reads of every register with responses held back, and writes that change nothing: read-only
  // and unmapped addresses, CONTROL with no command bit and SCORING with no byte strobe.
  task automatic run_background(input int hold_max);
    int number;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;

    background_idle = 1'b0;
    while (background_on) begin
      if (writes_answered + 2 >= writes.size() && random_below(3) == 0) begin
        case (random_below(4))
          0: begin
            address = ADDR_CONTROL;
            data = random_word() & 32'hfffffff8;
            strobe = 4'(random_below(16));
          end
          1: begin
            address = ADDR_SCORING;
            data = random_word();
            strobe = 4'd0;
          end
          default: begin
            address = harmless_address();
            data = random_word();
            strobe = 4'(random_below(16));
          end
        endcase
        queue_write(address, data, strobe, int'(random_below(6)), int'(random_below(6)), int'(random_below(hold_max)), number);
      end
      if (reads_answered + 2 >= reads.size()) begin
        queue_read(any_read_address(), int'(random_below(6)), int'(random_below(hold_max)), number);
      end
      wait_master_cycles(1 + int'(random_below(8)));
    end
    wait_port_idle();
    background_idle = 1'b1;
  endtask

  // Counters after a case
  task automatic check_counters();
    logic [31:0] value;

    read_and_wait(ADDR_WINDOWS, int'(random_below(60)), value);
    if (value != 32'(case_packets)) begin
      fail($sformatf("WINDOWS reads %0d after %0d packets", value, case_packets));
    end
    read_and_wait(ADDR_ROWS, int'(random_below(60)), value);
    if (value != 32'(case_rows)) begin
      fail($sformatf("ROWS reads %0d, the model counts %0d", value, case_rows));
    end
    read_and_wait(ADDR_DROPPED, int'(random_below(60)), value);
    if (value != 32'(case_dropped)) begin
      fail($sformatf("DROPPED reads %0d after %0d dropped packets", value, case_dropped));
    end
  endtask

  // One case with long stalls and background register traffic
  task automatic run_case(input string name, input bit long_stalls, input int hold_max);
    load_case(name);
    plan_stalls(long_stalls);
    longest_stall = '{0, 0, 0};
    cn_beats_taken = 0;
    sr_beats_taken = 0;
    cn_held = 1'b0;
    cn_stall_run = 0;
    input_done = 1'b0;
    last_stream_cycle = clk_edges;
    stream_on = 1'b1;
    background_on = 1'b1;
    fork
      play_input();
      run_background(hold_max);
    join_none
    while (!input_done || cn_beats_taken < expected_beats.size()) begin
      @(drive_point);
    end
    cn_ready_percent = 100;
    wait_cycles(DRAIN_CYCLES);
    background_on = 1'b0;
    while (!background_idle) begin
      @(drive_point);
    end
    stream_on = 1'b0;
    check_counters();
    $display("case %s: %0d subread beats, %0d consensus beats in %0d packets, longest stall at a header %0d, inside a packet %0d, at a last beat %0d cycles", name, sr_beats_taken, cn_beats_taken, case_packets, longest_stall[0], longest_stall[1], longest_stall[2]);
  endtask

  // Port tests
  // These only make traffic. The port checker compares every response, read value and ready
  // with its own model of the port.

  // A write response held back while the next write's address and data are offered and a
  // third write waits behind them; reads offered while a read response is held back; SCORING
  // read while a write to it waits behind a response
  task automatic test_held_responses();
    int number;
    int read_number;
    logic [31:0] value;

    queue_write(12'h018, 32'h5a5a5a5a, 4'hf, 0, 0, 90, number);
    while (!model_b_valid) begin
      @(drive_point);
    end
    queue_write(ADDR_SCORING, 32'h070b0d11, 4'hf, 2, 0, 70, number);
    queue_write(ADDR_SCORING, 32'h00ff0000, 4'b0100, 0, 5, 0, number);
    queue_write(ADDR_CONTROL, 32'd0, 4'hf, 0, 0, 40, number);
    queue_read(ADDR_SCORING, 4, 80, read_number);
    queue_read(ADDR_SCORING, 0, 0, read_number);
    wait_port_idle();

    // Read response held while a SCORING write takes effect
    queue_read(ADDR_SCORING, 0, 100, read_number);
    queue_read(ADDR_ID, 3, 30, read_number);
    queue_read(ADDR_SCORING, 0, 0, read_number);
    wait_master_cycles(3);
    write_and_wait(ADDR_SCORING, 32'h01020304, 4'hf, 0);
    wait_port_idle();

    // Address long before data and data long before address, each behind a held response
    queue_write(ADDR_SCORING, 32'h11223344, 4'hf, 0, 40, 60, number);
    queue_write(ADDR_SCORING, 32'h08090a0b, 4'hf, 50, 0, 60, number);
    queue_write(12'h034, 32'hffffffff, 4'hf, 0, 0, 60, number);
    queue_write(ADDR_ROWS, 32'hffffffff, 4'hf, 0, 0, 0, number);
    queue_read(ADDR_SCORING, 20, 0, read_number);
    wait_port_idle();
    read_and_wait(ADDR_SCORING, 0, value);
  endtask

  // Every byte strobe pattern on SCORING over six starting values, each read back
  task automatic test_strobes();
    logic [31:0] bases [6];
    logic [31:0] value;

    bases = '{32'hffffffff, 32'h00000000, 32'h55aa55aa, 32'haa55aa55, 32'h3cc3a50f, random_word()};
    for (int b = 0; b < 6; b++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        write_and_wait(ADDR_SCORING, bases[b], 4'hf, int'(random_below(20)));
        write_and_wait(ADDR_SCORING, (b < 2) ? ~bases[b] : random_word(), 4'(strobe), int'(random_below(20)));
        read_and_wait(ADDR_SCORING, int'(random_below(20)), value);
      end
    end
  endtask

  // Random overlapping reads and writes with long holds
  task automatic test_random_port(input int count);
    int number;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;

    for (int i = 0; i < count; i++) begin
      if (random_below(2) == 0) begin
        if (random_below(2) == 0) begin
          address = ADDR_SCORING;
        end else if (random_below(4) == 0) begin
          address = ADDR_CONTROL;
        end else begin
          address = harmless_address();
        end
        data = random_word();
        if (address == ADDR_CONTROL) begin
          data = data & 32'hfffffffc;
        end
        strobe = 4'(random_below(16));
        queue_write(address, data, strobe, int'(random_below(12)), int'(random_below(12)), int'(random_below(4) == 0 ? random_below(150) : random_below(4)), number);
      end else begin
        queue_read(any_read_address(), int'(random_below(12)), int'(random_below(4) == 0 ? random_below(150) : random_below(4)), number);
      end
      if (random_below(3) == 0) begin
        wait_master_cycles(int'(random_below(20)));
      end
      while (writes.size() - writes_answered > 3 || reads.size() - reads_answered > 3) begin
        @(drive_point);
      end
    end
    wait_port_idle();
  endtask

  // The run fails unless the port tests reached every condition that they aim at
  task automatic check_port_reached();
    if (seen_aw_while_b == 0 || seen_w_while_b == 0 || seen_write_refused == 0 || seen_read_refused == 0 || seen_back_to_back == 0 || seen_response_change == 0 || seen_write_under_read == 0 || longest_b_hold < RESPONSE_HOLD_SEEN || longest_r_hold < RESPONSE_HOLD_SEEN || seen_strobes != 16'hffff) begin
      fail($sformatf("port conditions not all reached: write address %0d and data %0d taken while a response waited, writes %0d and reads %0d refused while the port was full, %0d writes in effect at the edge that took a waiting response (%0d with another response), %0d SCORING writes under a waiting read, responses held up to %0d (write) and %0d (read) master cycles, strobe patterns %016b", seen_aw_while_b, seen_w_while_b, seen_write_refused, seen_read_refused, seen_back_to_back, seen_response_change, seen_write_under_read, longest_b_hold, longest_r_hold, seen_strobes));
    end
  endtask

  // The run fails unless every place in a packet had a long stall
  task automatic check_stalls_reached();
    if (planned_places != 3'b111 || longest_stall[0] < LONG_STALL_SEEN || longest_stall[1] < LONG_STALL_SEEN || longest_stall[2] < LONG_STALL_SEEN) begin
      fail($sformatf("long stalls not all reached: planned at places %03b, longest %0d cycles at a header, %0d inside a packet, %0d at a last beat", planned_places, longest_stall[0], longest_stall[1], longest_stall[2]));
    end
  endtask

  // Bench state at time 0
  // Every variable is set here, since a gate-level run may fill the bench's variables at random.
  task automatic clear_state();
    stream_on = 1'b0;
    input_done = 1'b0;
    sr_took = 1'b0;
    cn_took = 1'b0;
    sr_beats_taken = 0;
    cn_beats_taken = 0;
    last_stream_cycle = 0;
    cn_stall_left = 0;
    cn_stall_loaded = 1'b0;
    cn_ready_percent = 90;
    sr_gap_percent = 10;
    cn_held = 1'b0;
    cn_held_data = 64'd0;
    cn_held_last = 1'b0;
    cn_stall_run = 0;
    longest_stall = '{0, 0, 0};
    planned_places = 3'b000;
    expected_beats.delete();
    beat_stall.delete();
    beat_place.delete();
    case_in_beats = 0;

    writes.delete();
    reads.delete();
    aw_next = 0;
    w_next = 0;
    b_next = 0;
    ar_next = 0;
    r_next = 0;
    aw_wait = 0;
    w_wait = 0;
    b_wait = 0;
    ar_wait = 0;
    r_wait = 0;
    aw_wait_loaded = 1'b0;
    w_wait_loaded = 1'b0;
    b_wait_loaded = 1'b0;
    ar_wait_loaded = 1'b0;
    r_wait_loaded = 1'b0;
    idle_ready_percent = 50;
    took_aw = 1'b0;
    took_w = 1'b0;
    took_b = 1'b0;
    took_ar = 1'b0;
    took_r = 1'b0;

    port_checks_on = 1'b0;
    model_aw_held = 1'b0;
    model_w_held = 1'b0;
    model_write_address = 12'd0;
    model_write_data = 32'd0;
    model_write_strobe = 4'd0;
    model_b_valid = 1'b0;
    model_b_resp = RESP_OKAY;
    model_r_valid = 1'b0;
    model_r_resp = RESP_OKAY;
    model_r_data = 32'd0;
    model_r_kind = READ_EXACT;
    model_r_known = 1'b0;
    model_r_address = 12'd0;
    model_scoring = SCORING_RESET;
    writes_answered = 0;
    reads_answered = 0;
    write_responses.delete();
    read_values.delete();

    seen_aw_while_b = 0;
    seen_w_while_b = 0;
    seen_write_refused = 0;
    seen_back_to_back = 0;
    seen_response_change = 0;
    seen_read_refused = 0;
    seen_write_under_read = 0;
    b_hold_run = 0;
    r_hold_run = 0;
    longest_b_hold = 0;
    longest_r_hold = 0;
    seen_strobes = 16'd0;
    background_on = 1'b0;
    background_idle = 1'b1;
  endtask

  // Run
  initial begin
    clear_state();
    test_name = "port";
    case_name = "";
    case_dir = "tests/cases";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    cycle_budget = 400000;

    clk_csr_en = 1'b0;
    rst_n = 1'b0;
    rst_csr_n = 1'b0;
    sr_tdata = 64'd0;
    sr_tvalid = 1'b0;
    sr_tlast = 1'b0;
    cn_tready = 1'b0;
    csr_awaddr = 12'd0;
    csr_awvalid = 1'b0;
    csr_wdata = 32'd0;
    csr_wstrb = 4'd0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_araddr = 12'd0;
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;

    // Both resets, released together at a master clock edge
    wait_cycles(RESET_CYCLES);
    wait_master_cycles(1);
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    for (int i = 0; i < PORT_OPEN_LIMIT; i++) begin
      @(sample_point);
      if (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0) begin
        fail("a response valid is high before any request");
      end
      if (csr_awready === 1'b1 && csr_wready === 1'b1 && csr_arready === 1'b1 && !master_cycle_start()) begin
        break;
      end
    end
    if (csr_awready !== 1'b1 || csr_wready !== 1'b1 || csr_arready !== 1'b1) begin
      fail($sformatf("AXI4-Lite readies not all high %0d cycles after the resets", PORT_OPEN_LIMIT));
    end
    port_checks_on = 1'b1;
    @(drive_point);

    if (test_name == "port") begin
      test_held_responses();
      test_strobes();
      test_random_port(400);
      write_and_wait(ADDR_SCORING, SCORING_RESET, 4'hf, 30);
      run_case("small", 1'b0, 200);
      check_port_reached();
    end else if (test_name == "stall") begin
      if (case_name == "") begin
        fail("+test=stall needs +case=NAME");
      end
      idle_ready_percent = 30;
      run_case(case_name, 1'b1, 120);
      check_stalls_reached();
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end

    $display("%s: %0d writes and %0d reads, write responses held up to %0d and read responses up to %0d master cycles", test_name, writes_answered, reads_answered, longest_b_hold, longest_r_hold);
    $display("BENCH PASS");
    $finish;
  end

endmodule
