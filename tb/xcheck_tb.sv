// Control outputs after both resets at their minimum length, idle and then in a small transfer
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CSR_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int CONSENSUS_LIMIT = 20000;
  localparam int TAIL_CYCLES = 64;
  localparam int REPORT_LIMIT = 4;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCORING = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h504f4101;
  localparam logic [31:0] SCORING_VALUE = 32'h02040402;

  // Ports
  logic clk = 1'b0;
  logic clk_csr_en = 1'b1;
  logic rst_n = 1'b0;
  logic rst_csr_n = 1'b0;
  logic [63:0] sr_tdata = '0;
  logic sr_tvalid = 1'b0;
  logic sr_tready;
  logic sr_tlast = 1'b0;
  logic [63:0] cn_tdata;
  logic cn_tvalid;
  logic cn_tready = 1'b0;
  logic cn_tlast;
  logic [11:0] csr_awaddr = '0;
  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready = 1'b0;
  logic [11:0] csr_araddr = '0;
  logic csr_arvalid = 1'b0;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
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

  always #(PERIOD_NS / 2) clk = ~clk;

  // Cycle bookkeeping
  int cycle = 0;
  bit core_checked = 1'b0;
  bit csr_checked = 1'b0;
  int errors = 0;
  int x_reports [string];
  int checked_cycles = 0;
  logic [31:0] signature = 32'h811c9dc5;

  // Values seen just before the coming edge
  logic seen_sr_tready;
  logic seen_cn_tvalid;
  logic seen_cn_tlast;
  logic seen_csr_awready;
  logic seen_csr_wready;
  logic seen_csr_bvalid;
  logic seen_csr_arready;
  logic seen_csr_rvalid;
  logic [31:0] seen_csr_rdata;

  task automatic check_known(input string name, input logic [15:0] value, input bit enabled);
    if (!enabled || !$isunknown(value)) begin
      return;
    end
    if (!x_reports.exists(name)) begin
      x_reports[name] = 0;
    end
    if (x_reports[name] < REPORT_LIMIT) begin
      $display("XCHECK FAIL %s is %b in cycle %0d", name, value, cycle);
    end
    x_reports[name]++;
    errors++;
  endtask

  // Sample point
  // Outputs are read at the falling edge, checked from the end of their own domain's reset, and
  // folded into a signature that the random two-state starts must reproduce.
  task automatic sample();
    logic [31:0] outputs;
    seen_sr_tready = sr_tready;
    seen_cn_tvalid = cn_tvalid;
    seen_cn_tlast = cn_tlast;
    seen_csr_awready = csr_awready;
    seen_csr_wready = csr_wready;
    seen_csr_bvalid = csr_bvalid;
    seen_csr_arready = csr_arready;
    seen_csr_rvalid = csr_rvalid;
    seen_csr_rdata = csr_rdata;
    check_known("sr_tready", 16'(sr_tready), core_checked);
    check_known("cn_tvalid", 16'(cn_tvalid), core_checked);
    check_known("cn_tlast", 16'(cn_tlast), core_checked);
    check_known("scan_out", scan_out, core_checked);
    check_known("csr_awready", 16'(csr_awready), csr_checked);
    check_known("csr_wready", 16'(csr_wready), csr_checked);
    check_known("csr_bvalid", 16'(csr_bvalid), csr_checked);
    check_known("csr_bresp", 16'(csr_bresp), csr_checked);
    check_known("csr_arready", 16'(csr_arready), csr_checked);
    check_known("csr_rvalid", 16'(csr_rvalid), csr_checked);
    check_known("csr_rresp", 16'(csr_rresp), csr_checked);
    if (core_checked && csr_checked) begin
      outputs = {sr_tready, cn_tvalid, cn_tlast, csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready,
                 csr_rvalid, csr_rresp, scan_out};
      signature = (signature ^ outputs) * 32'h01000193;
      checked_cycles++;
    end
  endtask

  // One clk cycle
  // clk_csr_en is high in the cycles that begin at even edges, which are the AXI4-Lite master's edges.
  task automatic step();
    @(negedge clk);
    sample();
    @(posedge clk);
    cycle++;
    #(PERIOD_NS / 10);
    clk_csr_en = cycle % 2 == 0;
  endtask

  task automatic master_step();
    do begin
      step();
    end while (cycle % 2 != 0);
  endtask

  task automatic fail(input string message);
    $display("XCHECK FAIL %s", message);
    errors++;
  endtask

  // AXI4-Lite master
  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    bit address_open;
    bit data_open;
    int waited;
    csr_awaddr = address;
    csr_awvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hf;
    csr_wvalid = 1'b1;
    csr_bready = 1'b1;
    address_open = 1'b1;
    data_open = 1'b1;
    waited = 0;
    while (address_open || data_open) begin
      master_step();
      if (seen_csr_awready === 1'b1) begin
        address_open = 1'b0;
        csr_awvalid = 1'b0;
      end
      if (seen_csr_wready === 1'b1) begin
        data_open = 1'b0;
        csr_wvalid = 1'b0;
      end
      if (++waited > HANDSHAKE_LIMIT) begin
        fail("write address or data never taken");
        return;
      end
    end
    waited = 0;
    do begin
      master_step();
      if (++waited > HANDSHAKE_LIMIT) begin
        fail("no write response");
        return;
      end
    end while (seen_csr_bvalid !== 1'b1);
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    csr_araddr = address;
    csr_arvalid = 1'b1;
    csr_rready = 1'b1;
    waited = 0;
    do begin
      master_step();
      if (++waited > HANDSHAKE_LIMIT) begin
        fail("read address never taken");
        return;
      end
    end while (seen_csr_arready !== 1'b1);
    csr_arvalid = 1'b0;
    waited = 0;
    do begin
      master_step();
      if (++waited > HANDSHAKE_LIMIT) begin
        fail("no read response");
        return;
      end
    end while (seen_csr_rvalid !== 1'b1);
    data = seen_csr_rdata;
    csr_rready = 1'b0;
  endtask

  // Subread stream
  task automatic send_beat(input logic [63:0] data, input logic last);
    int waited;
    sr_tdata = data;
    sr_tlast = last;
    sr_tvalid = 1'b1;
    waited = 0;
    do begin
      step();
      if (++waited > CONSENSUS_LIMIT) begin
        fail("subread beat never taken");
        return;
      end
    end while (seen_sr_tready !== 1'b1);
    sr_tvalid = 1'b0;
    sr_tlast = 1'b0;
  endtask

  initial begin
    logic [31:0] read_data;
    int beats;
    int waited;

    // Both resets from the unknown start, rst_n for 4 clk cycles and rst_csr_n for 4 clk_csr cycles
    repeat (CORE_RESET_CYCLES) begin
      step();
    end
    rst_n = 1'b1;
    core_checked = 1'b1;
    repeat (CSR_RESET_CYCLES - CORE_RESET_CYCLES) begin
      step();
    end
    rst_csr_n = 1'b1;
    csr_checked = 1'b1;

    // Idle inputs
    repeat (IDLE_CYCLES) begin
      step();
    end

    // Register write and read
    csr_write(ADDR_SCORING, SCORING_VALUE);
    csr_read(ADDR_ID, read_data);
    if (read_data !== ID_VALUE) begin
      fail($sformatf("ID reads %h", read_data));
    end

    // One window of one 8-base subread, and its consensus
    cn_tready = 1'b1;
    send_beat({39'd0, 1'b1, 8'h2a, 16'd8}, 1'b0);
    send_beat(64'h0000_0000_0000_e4e4, 1'b1);
    beats = 0;
    waited = 0;
    do begin
      step();
      if (seen_cn_tvalid === 1'b1) begin
        beats++;
      end
      if (++waited > CONSENSUS_LIMIT) begin
        fail("no consensus packet");
        break;
      end
    end while (!(seen_cn_tvalid === 1'b1 && seen_cn_tlast === 1'b1));
    if (beats != 2) begin
      fail($sformatf("consensus packet of %0d beats, expected 2", beats));
    end

    repeat (TAIL_CYCLES) begin
      step();
    end

    $display("XCHECK signature %h over %0d cycles", signature, checked_cycles);
    if (errors == 0) begin
      $display("XCHECK PASS no control output unknown after reset");
    end else begin
      $error("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
