// Scan shift through every chain of the stitched netlist, in test mode at 100 MHz
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 64;
  localparam int IDLE_CYCLES = 4;
  localparam int SEARCH_SPAN = 64;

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
  logic scan_en = 1'b0;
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

  // Chain lengths from the stitch report
  int length [CHAINS];
  int longest;
  int errors;

  // Patterns
  // Bit e of chain i is driven before rising edge e and read back after edge e + length - 1. The
  // shift runs for twice the longest chain, so a whole chain's worth of pattern comes back out.
  bit driven [CHAINS][2 * MAX_LENGTH + EXTRA_CYCLES + 1];
  logic observed [CHAINS][2 * MAX_LENGTH + EXTRA_CYCLES + 1];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] shifted;
    shifted = value ^ (value << 13);
    shifted = shifted ^ (shifted >> 17);
    return shifted ^ (shifted << 5);
  endfunction

  // Idle check
  // scan_out must read 0, never X, while scan_en is low.
  task automatic check_idle(input string phase);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (scan_out !== 16'h0000) begin
        $display("SCAN FAIL scan_out is %b with scan_en low (%s)", scan_out, phase);
        errors++;
      end
    end
  endtask

  // Offset search for a failing chain
  task automatic report_offset(input int chain, input int edges);
    for (int delay = 1; delay <= length[chain] + SEARCH_SPAN; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int matched;
        matched = delay <= edges - 16;
        for (int edge_index = delay; edge_index <= edges && matched; edge_index++) begin
          if (observed[chain][edge_index] !== (driven[chain][edge_index - delay + 1] ^ polarity[0])) begin
            matched = 0;
          end
        end
        if (matched) begin
          $display("SCAN chain %0d: scan_out follows scan_in after %0d cycles, %s, not after %0d",
                   chain, delay, polarity ? "inverted" : "not inverted", length[chain]);
          return;
        end
      end
    end
    $display("SCAN chain %0d: scan_out follows scan_in at no delay up to %0d cycles", chain,
             length[chain] + SEARCH_SPAN);
  endtask

  initial begin
    int edges;

    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
          length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL no usable +chain_length_%0d", chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end
    edges = 2 * longest + EXTRA_CYCLES;

    // From the unknown start, scan_en low
    #1;
    if (scan_out !== 16'h0000) begin
      $display("SCAN FAIL scan_out is %b at the start with scan_en low", scan_out);
      errors++;
    end
    check_idle("start");

    // Shift
    // Inputs change at the falling edge, and scan_out is read at the next falling edge.
    scan_en = 1'b1;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        driven[chain][edge_index] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_index] = scan_out[chain];
      end
    end

    // Compare
    // Each scan flop gives QN, so a chain of odd length returns the pattern inverted. The lockup
    // latch passes its value within the cycle and adds no stage.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first_bad;
      bit inverted;
      mismatches = 0;
      first_bad = 0;
      inverted = length[chain] % 2;
      for (int edge_index = length[chain]; edge_index <= edges; edge_index++) begin
        if (observed[chain][edge_index] !== (driven[chain][edge_index - length[chain] + 1] ^ inverted)) begin
          if (mismatches == 0) begin
            first_bad = edge_index;
          end
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("SCAN chain %0d length %0d flushed, %0d bits compared", chain, length[chain],
                 edges - length[chain] + 1);
      end else begin
        $display("SCAN FAIL chain %0d length %0d: %0d of %0d bits differ, first after edge %0d (read %b)", chain,
                 length[chain], mismatches, edges - length[chain] + 1, first_bad, observed[chain][first_bad]);
        report_offset(chain, edges);
        errors++;
      end
    end

    // Capture and functional mode
    scan_en = 1'b0;
    check_idle("capture in test mode");
    test_mode = 1'b0;
    check_idle("functional mode");

    if (errors == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
