// Consensus stream output register with one spare entry
module poa_consensus_out (
  input  logic clk,
  input  logic rst_n,

  // Beats from the consensus unit
  input  logic in_valid,
  input  logic [63:0] in_data,
  input  logic in_last,
  output logic [1:0] occupancy,
  output logic packet_sent,

  // Consensus stream
  output logic [63:0] cn_tdata,
  output logic cn_tvalid,
  input  logic cn_tready,
  output logic cn_tlast
);

  logic spare_valid;
  logic [63:0] spare_data;
  logic spare_last;
  logic take;
  logic main_free;

  assign take = cn_tvalid && cn_tready;
  assign main_free = take || !cn_tvalid;
  assign occupancy = {1'b0, cn_tvalid} + {1'b0, spare_valid};

  // Valid and last flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cn_tvalid <= 1'b0;
      cn_tlast <= 1'b0;
      spare_valid <= 1'b0;
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= take && cn_tlast;
      if (main_free) begin
        cn_tvalid <= spare_valid || in_valid;
        if (spare_valid) begin
          cn_tlast <= spare_last;
        end else if (in_valid) begin
          cn_tlast <= in_last;
        end
        spare_valid <= spare_valid && in_valid;
      end else if (in_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // Main beat, loaded only when free so it stays stable until taken
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (spare_valid) begin
        cn_tdata <= spare_data;
      end else if (in_valid) begin
        cn_tdata <= in_data;
      end
    end
  end

  // Spare beat
  always_ff @(posedge clk) begin
    if (in_valid && (!main_free || spare_valid)) begin
      spare_data <= in_data;
      spare_last <= in_last;
    end
  end

endmodule
