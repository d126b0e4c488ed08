// clk_csr gate, clk_csr_en phase check and the reset synchronizers
module poa_clocking (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_csr_n,
  input  logic clk_csr_en,
  input  logic test_mode,
  input  logic clear_phase_fault,
  output logic clk_csr,
  output logic core_reset_n,
  output logic csr_reset_n,
  output logic core_reset_csr_n,
  output logic phase_fault
);

  logic phase_sample;
  logic phase_previous;

  // Phase sampling
  // These two registers have no reset, so clk_csr keeps its phase through rst_n.
  always_ff @(posedge clk) begin
    phase_sample <= clk_csr_en;
    phase_previous <= phase_sample;
  end

  // clk_csr gate
  poa_clock_gate u_csr_gate (
    .clk(clk),
    .enable(phase_sample),
    .test_enable(test_mode),
    .gated_clk(clk_csr)
  );

  // Reset synchronizers
  poa_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  poa_reset_sync u_csr_reset (
    .clk(clk_csr),
    .reset_in_n(rst_csr_n),
    .test_mode(test_mode),
    .reset_out_n(csr_reset_n)
  );

  // The clk domain's reset state, released on clk_csr. It asserts with the clk
  // domain's reset but releases on a clk_csr edge, so the csr readies that it
  // gates leave from a clk_csr register and keep their full output budget.
  poa_reset_sync u_core_reset_csr (
    .clk(clk_csr),
    .reset_in_n(core_reset_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_csr_n)
  );

  // Phase check
  // A fault seen in the cycle of a clear command still sets the flag.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      phase_fault <= 1'b0;
    end else if (phase_sample == phase_previous) begin
      phase_fault <= 1'b1;
    end else if (clear_phase_fault) begin
      phase_fault <= 1'b0;
    end
  end

endmodule
