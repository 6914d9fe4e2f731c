module bunch_timer
  import laf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       bx_strobe,
  input  logic                       rephased_clear,
  output logic [1:0]                 phase,
  output logic [PARTITIONS-1:0][1:0] xing_phase,
  output logic [PARTITIONS-1:0]      xing_rephase,
  output logic                       rephased
);

  logic strobe_q;
  logic rephase;

  // strobe port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= bx_strobe;
    end
  end

  // crossing phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      rephase <= 1'b0;
    end else begin
      phase <= strobe_q ? 2'd0 : phase + 2'd1;
      rephase <= strobe_q && phase != 2'd3;
    end
  end

  // one copy per partition, placed by its pins. each copy counts from its own
  // state rather than from phase, which keeps synthesis from merging them
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        xing_phase[p] <= 2'd0;
        xing_rephase[p] <= 1'b0;
      end else begin
        xing_phase[p] <= strobe_q ? 2'd0 : xing_phase[p] + 2'd1;
        xing_rephase[p] <= strobe_q && xing_phase[p] != 2'd3;
      end
    end
  end

  // sticky flag, a re-phase wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rephased <= 1'b0;
    end else begin
      rephased <= rephase || (rephased && !rephased_clear);
    end
  end

endmodule
