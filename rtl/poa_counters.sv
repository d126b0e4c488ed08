// Event counters in the clk domain
module poa_counters (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic event_window,
  input  logic event_subread,
  input  logic event_dropped,
  input  logic event_row,
  input  logic event_miss,
  output logic [31:0] count_windows,
  output logic [31:0] count_subreads,
  output logic [31:0] count_dropped,
  output logic [31:0] count_rows,
  output logic [31:0] count_misses
);

  logic [4:0] events;
  logic [31:0] counts [5];

  assign events = {event_miss, event_row, event_dropped, event_subread, event_window};

  // A clear in the cycle of an event wins, so the counter reads 0 afterwards.
  for (genvar i = 0; i < 5; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counts[i] <= 32'd0;
      end else if (clear) begin
        counts[i] <= 32'd0;
      end else if (events[i]) begin
        counts[i] <= counts[i] + 32'd1;
      end
    end
  end

  assign count_windows = counts[0];
  assign count_subreads = counts[1];
  assign count_dropped = counts[2];
  assign count_rows = counts[3];
  assign count_misses = counts[4];

endmodule
