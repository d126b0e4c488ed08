// Reset capture and release through the scan test path of the stitched netlist, in test mode at 100 MHz
`timescale 1ns / 1ps

module scan_reset_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  // Ports
  logic clk = 1'b0;
  logic clk_csr_en = 1'b0;
  logic rst_n = 1'b1;
  logic rst_csr_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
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

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // Load words from the script, one per shift edge, and the unload
  logic [CHAINS-1:0] load_word [MAX_LENGTH];
  logic [CHAINS-1:0] observed [MAX_LENGTH];
  int cycles;

  // Inputs change at the falling edge, so each rising edge shifts one word in.
  task automatic load();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = load_word[cycle];
      @(negedge clk);
    end
    scan_in = '0;
  endtask

  // One capture clock and the unload. The last flop of each chain shows at scan_out before the
  // first shift edge.
  task automatic capture_and_unload(input string phase);
    string text;
    scan_en = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    scan_en = 1'b1;
    #1;
    observed[0] = scan_out;
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      #1;
      observed[cycle] = scan_out;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      text = "";
      for (int cycle = 0; cycle < cycles; cycle++) begin
        case (observed[cycle][chain])
          1'b0: text = {text, "0"};
          1'b1: text = {text, "1"};
          1'bz: text = {text, "z"};
          default: text = {text, "x"};
        endcase
      end
      $display("RESET %s chain %0d unload %s", phase, chain, text);
    end
    @(negedge clk);
  endtask

  initial begin
    string load_file;
    int chains;

    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("chains=%d", chains) || cycles < 1 || cycles > MAX_LENGTH || chains != CHAINS) begin
      $display("RESET FAIL no usable +load, +cycles or +chains");
      $fatal(1);
    end
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++) begin
      load_word[cycle] = 'x;
    end
    $readmemh(load_file, load_word, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($isunknown(load_word[cycle])) begin
        $display("RESET FAIL load word %0d of %0d not read from %s", cycle, cycles, load_file);
        $fatal(1);
      end
    end

    // Capture in reset
    // The load runs with both resets inactive, and both are asserted for the capture clock alone.
    load();
    rst_n = 1'b0;
    rst_csr_n = 1'b0;
    capture_and_unload("capture");

    // Capture just after the release
    // Both resets are asserted over the whole load and released half a cycle before the capture
    // clock. A synchronizer on the path would still hold its output low at that clock.
    rst_n = 1'b0;
    rst_csr_n = 1'b0;
    load();
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    capture_and_unload("release");

    $display("RESET unload done");
    $finish;
  end

endmodule
