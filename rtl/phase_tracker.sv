module phase_tracker
  import laf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] sample_in,
  input  logic       window_end,
  output logic [2:0] bits,
  output logic [1:0] bit_count,
  output logic [3:0] last_position,
  output logic [3:0] first_position,
  output logic [1:0] step,
  output logic [1:0] phase
);

  localparam logic [1:0] STEP_NONE = 2'b00;
  localparam logic [1:0] STEP_UP = 2'b01;
  localparam logic [1:0] STEP_DOWN = 2'b11;
  localparam logic [7:0] HYSTERESIS = 8'd4;
  localparam logic [3:0] PREVIOUS_WORD = 4'b1111;

  logic [SAMPLES_PER_CYCLE-1:0] samples;
  logic                         previous_sample;
  logic                         word_valid;
  logic [1:0]                   pending_step;
  logic [5:0]                   offset_counts [4];

  logic [SAMPLES_PER_CYCLE-1:0] transitions;
  logic [1:0]                   pairs [4];
  logic [6:0]                   totals [4];
  logic [7:0]                   edge_limit;
  logic                         margin_met;
  logic                         early_over_late;
  logic                         early_over_phase;
  logic [1:0]                   decision;
  logic                         slip_late;
  logic                         slip_early;

  // sample register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
      previous_sample <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      samples <= sample_in;
      previous_sample <= samples[SAMPLES_PER_CYCLE-1];
      word_valid <= 1'b1;
    end
  end

  // transitions per sample position
  assign transitions = samples ^ {samples[SAMPLES_PER_CYCLE-2:0], previous_sample};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pairs[k] = 2'(transitions[k]) + 2'(transitions[k + 4]);
    end
  end

  // The phase moves only in a window's last cycle, when the counts restart, so
  // each count is kept by its offset from the phase: offset 0 is the phase and
  // offset 2 the edge position. A count gains at most 2 a cycle, so it holds at
  // most 62 and reaches 64 only in the totals of a window's last cycle.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      totals[j] = 7'(offset_counts[j]) + 7'(pairs[phase + 2'(j)]);
    end
  end

  // margin over the edge count
  assign edge_limit = {1'b0, totals[2]} + HYSTERESIS;

  always_comb begin
    margin_met = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (j != 2 && {1'b0, totals[j]} >= edge_limit) begin
        margin_met = 1'b1;
      end
    end
  end

  // Once the margin is met the edge position is not the busiest, so a step down
  // needs offset 1 to beat offsets 3 and 0 alone. Ties go to the lower position.
  assign early_over_late = totals[1] > totals[3] || (totals[1] == totals[3] && (phase == 2'd0 || phase == 2'd3));
  assign early_over_phase = totals[1] > totals[0] || (totals[1] == totals[0] && phase == 2'd3);

  // phase decision
  always_comb begin
    decision = STEP_NONE;
    if (window_end && margin_met) begin
      if (early_over_late && early_over_phase) begin
        decision = STEP_DOWN;
      end else begin
        decision = STEP_UP;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      pending_step <= STEP_NONE;
      for (int j = 0; j < 4; j++) begin
        offset_counts[j] <= '0;
      end
    end else begin
      phase <= phase + decision;
      pending_step <= decision;
      for (int j = 0; j < 4; j++) begin
        offset_counts[j] <= window_end ? '0 : totals[j][5:0];
      end
    end
  end

  // bit selection
  assign slip_late = pending_step == STEP_UP && phase == 2'd0;
  assign slip_early = pending_step == STEP_DOWN && phase == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
      bit_count <= 2'd0;
      first_position <= '0;
      last_position <= '0;
      step <= STEP_NONE;
    end else begin
      step <= pending_step;
      if (!word_valid) begin
        bits <= '0;
        bit_count <= 2'd0;
        first_position <= '0;
        last_position <= '0;
      end else if (slip_late) begin
        bits <= {2'b00, samples[4]};
        bit_count <= 2'd1;
        first_position <= 4'd4;
        last_position <= 4'd4;
      end else if (slip_early) begin
        bits <= {samples[7], samples[3], previous_sample};
        bit_count <= 2'd3;
        first_position <= PREVIOUS_WORD;
        last_position <= 4'd7;
      end else begin
        bits <= {1'b0, samples[{1'b1, phase}], samples[{1'b0, phase}]};
        bit_count <= 2'd2;
        first_position <= {2'b00, phase};
        last_position <= {2'b01, phase};
      end
    end
  end

`ifndef SYNTHESIS
  // State is undefined until the first reset, so the checks start there.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // invariants
  step_down_to_busiest: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    decision != STEP_DOWN || (totals[1] >= totals[0] && totals[1] >= totals[3] && {1'b0, totals[1]} >= edge_limit));

  step_up_to_busiest: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    decision != STEP_UP || (({1'b0, totals[0]} >= edge_limit && totals[0] >= totals[1])
      || ({1'b0, totals[3]} >= edge_limit && totals[3] >= totals[1])));

  window_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    window_end || (totals[0] <= 7'd62 && totals[1] <= 7'd62 && totals[2] <= 7'd62 && totals[3] <= 7'd62));
`endif

endmodule
