module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic open;

  // for proofs only, in place of the latch in sg13g2_slgcp_1
  always_ff @(negedge clk) begin
    open <= enable || scan_en;
  end

  assign gclk = clk && open;

endmodule
