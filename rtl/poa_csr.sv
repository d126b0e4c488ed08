// AXI4-Lite register port on clk_csr. It holds one write and one read with
// registered readies, and a write takes effect in the cycle after its address
// and data are both held. CONTROL commands leave the clk_csr domain as
// one-cycle levels, which the clk domain turns into single clk-cycle pulses.
// The clocks are synchronous, so status and counters are read over timed paths.
module poa_csr
  import poa_pkg::*;
(
  input  logic clk,
  input  logic clk_csr,
  input  logic rst_n,
  input  logic core_reset_csr_n,
  input  logic rst_csr_n,

  // Write address
  input  logic [11:0] csr_awaddr,
  input  logic csr_awvalid,
  output logic csr_awready,

  // Write data
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  input  logic csr_wvalid,
  output logic csr_wready,

  // Write response
  output logic [1:0] csr_bresp,
  output logic csr_bvalid,
  input  logic csr_bready,

  // Read address
  input  logic [11:0] csr_araddr,
  input  logic csr_arvalid,
  output logic csr_arready,

  // Read data
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_rvalid,
  input  logic csr_rready,

  // Status and counters from the clk domain
  input  logic phase_fault,
  input  logic busy,
  input  logic [31:0] count_windows,
  input  logic [31:0] count_subreads,
  input  logic [31:0] count_dropped,
  input  logic [31:0] count_rows,
  input  logic [31:0] count_misses,

  // Scoring register and commands
  output params_t scoring,
  output logic cmd_clear_counters,
  output logic cmd_clear_status
);

  localparam logic [31:0] ID_VALUE = 32'h504f4101;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Register addresses
  // Every bit of the address is decoded, so an address that is not a
  // multiple of four is unmapped.
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SCORING = 12'h010;
  localparam logic [11:0] ADDR_WINDOWS = 12'h020;
  localparam logic [11:0] ADDR_SUBREADS = 12'h024;
  localparam logic [11:0] ADDR_DROPPED = 12'h028;
  localparam logic [11:0] ADDR_ROWS = 12'h02c;
  localparam logic [11:0] ADDR_MISSES = 12'h030;

  logic port_open;
  logic aw_ready_q;
  logic w_ready_q;
  logic b_valid_q;
  logic [1:0] b_resp_q;
  logic ar_ready_q;
  logic r_valid_q;
  logic [1:0] r_resp_q;
  logic [31:0] r_data_q;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_fire;
  logic write_control;
  logic write_scoring;
  logic [31:0] scoring_merged;
  params_t scoring_next;
  logic clear_counters_level;
  logic clear_status_level;
  logic clear_counters_seen;
  logic clear_status_seen;
  logic [31:0] read_value;
  logic read_mapped;

  // Port outputs
  // The readies also fall while the clk domain is in reset, since the logic
  // behind the port is in reset then.
  assign port_open = rst_csr_n & core_reset_csr_n;
  assign csr_awready = aw_ready_q & port_open;
  assign csr_wready = w_ready_q & port_open;
  assign csr_arready = ar_ready_q & port_open;
  assign csr_bvalid = b_valid_q & rst_csr_n;
  assign csr_bresp = b_resp_q;
  assign csr_rvalid = r_valid_q & rst_csr_n;
  assign csr_rresp = r_resp_q;
  assign csr_rdata = r_data_q;

  assign aw_take = csr_awvalid & csr_awready;
  assign w_take = csr_wvalid & csr_wready;
  assign ar_take = csr_arvalid & csr_arready;
  assign write_fire = !aw_ready_q & !w_ready_q & (!b_valid_q | csr_bready);

  // Write decode
  assign write_control = write_address == ADDR_CONTROL;
  assign write_scoring = write_address == ADDR_SCORING;

  // Scoring merge with byte strobes, then open raised to extend
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      scoring_merged[8*i +: 8] = write_strobe[i] ? write_data[8*i +: 8] : scoring[8*i +: 8];
    end
    scoring_next = params_t'(scoring_merged);
    if (scoring_next.open < scoring_next.extend) begin
      scoring_next.open = scoring_next.extend;
    end
  end

  // Write address and data channels
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      aw_ready_q <= 1'b1;
      w_ready_q <= 1'b1;
    end else begin
      if (aw_take) begin
        aw_ready_q <= 1'b0;
      end else if (write_fire) begin
        aw_ready_q <= 1'b1;
      end
      if (w_take) begin
        w_ready_q <= 1'b0;
      end else if (write_fire) begin
        w_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_csr) begin
    if (aw_take) begin
      write_address <= csr_awaddr;
    end
    if (w_take) begin
      write_data <= csr_wdata;
      write_strobe <= csr_wstrb;
    end
  end

  // Write response
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      b_valid_q <= 1'b0;
      b_resp_q <= RESP_OKAY;
    end else if (write_fire) begin
      b_valid_q <= 1'b1;
      b_resp_q <= (write_control | write_scoring) ? RESP_OKAY : RESP_SLVERR;
    end else if (csr_bready) begin
      b_valid_q <= 1'b0;
    end
  end

  // Scoring register
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      scoring <= PARAMS_RESET;
    end else if (write_fire & write_scoring) begin
      scoring <= scoring_next;
    end
  end

  // Command levels, one clk_csr cycle long
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      clear_counters_level <= 1'b0;
      clear_status_level <= 1'b0;
    end else begin
      clear_counters_level <= write_fire & write_control & write_strobe[0] & write_data[0];
      clear_status_level <= write_fire & write_control & write_strobe[0] & write_data[1];
    end
  end

  // Command pulses in the clk domain
  // A level lasts two clk cycles, so its rising edge gives one pulse. The
  // sampling registers have no reset and simply follow the levels.
  always_ff @(posedge clk) begin
    clear_counters_seen <= clear_counters_level;
    clear_status_seen <= clear_status_level;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_clear_counters <= 1'b0;
      cmd_clear_status <= 1'b0;
    end else begin
      cmd_clear_counters <= clear_counters_level & !clear_counters_seen;
      cmd_clear_status <= clear_status_level & !clear_status_seen;
    end
  end

  // Read decode
  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (csr_araddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = 32'd0;
      ADDR_STATUS: read_value = {30'd0, busy, phase_fault};
      ADDR_SCORING: read_value = scoring;
      ADDR_WINDOWS: read_value = count_windows;
      ADDR_SUBREADS: read_value = count_subreads;
      ADDR_DROPPED: read_value = count_dropped;
      ADDR_ROWS: read_value = count_rows;
      ADDR_MISSES: read_value = count_misses;
      default: read_mapped = 1'b0;
    endcase
  end

  // Read address and data channels
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      ar_ready_q <= 1'b1;
      r_valid_q <= 1'b0;
      r_resp_q <= RESP_OKAY;
    end else if (ar_take) begin
      ar_ready_q <= 1'b0;
      r_valid_q <= 1'b1;
      r_resp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (r_valid_q & csr_rready) begin
      ar_ready_q <= 1'b1;
      r_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (ar_take) begin
      r_data_q <= read_value;
    end
  end

endmodule
