module link_miter
  import laf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  sample_in,
  input  logic        window_end,
  input  logic [1:0]  xing_phase,
  input  logic [1:0]  xing_count,
  input  logic        clear,
  input  logic [15:0] threshold
);

  logic [2:0] bits;
  logic [1:0] bit_count;
  logic [3:0] last_position;
  logic [3:0] first_position;
  logic [1:0] step;
  logic [1:0] phase;

  phase_tracker u_tracker (
    .clk, .rst_n, .sample_in, .window_end, .bits, .bit_count, .last_position,
    .first_position, .step, .phase
  );

  logic        frame_valid [2];
  logic [7:0]  frame_byte [2];
  logic [1:0]  frame_tag [2];
  logic        locked [2];
  logic        failed [2];
  logic [1:0]  link_status [2];
  logic [15:0] error_count [2];

  frame_aligner u_original (
    .clk, .rst_n, .bits, .bit_count, .last_position, .first_position, .step, .xing_phase,
    .xing_count, .clear, .threshold, .frame_valid(frame_valid[0]), .frame_byte(frame_byte[0]),
    .frame_tag(frame_tag[0]), .locked(locked[0]), .failed(failed[0]),
    .link_status(link_status[0]), .error_count(error_count[0])
  );

  `MUTANT u_mutant (
    .clk, .rst_n, .bits, .bit_count, .last_position, .first_position, .step, .xing_phase,
    .xing_count, .clear, .threshold, .frame_valid(frame_valid[1]), .frame_byte(frame_byte[1]),
    .frame_tag(frame_tag[1]), .locked(locked[1]), .failed(failed[1]),
    .link_status(link_status[1]), .error_count(error_count[1])
  );

  // reset first
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // outputs
  always_comb begin
    if (started) begin
      assert (frame_valid[0] == frame_valid[1]);
      assert (frame_byte[0] == frame_byte[1]);
      locked_equal: assert (locked[0] == locked[1]);
      assert (failed[0] == failed[1]);
      assert (link_status[0] == link_status[1]);
      assert (error_count[0] == error_count[1]);
`ifdef TAG_ALWAYS
      tag_equal: assert (frame_tag[0] == frame_tag[1]);
`else
      // the delay line reads the tag only with a frame
      tag_equal_with_frame: assert (!frame_valid[0] || frame_tag[0] == frame_tag[1]);
`endif
    end
  end

`ifdef FIXED_PHASE
  // holds the phase and the reset to shorten the search for a counterexample,
  // so a proof must not use it
  always_comb if (started) assume (!window_end && rst_n);
`endif

  // every register of the two copies but the candidates
  wire others_equal = u_original.history == u_mutant.history && u_original.bit_offset == u_mutant.bit_offset
      && u_original.locked == u_mutant.locked && u_original.hunt_bits == u_mutant.hunt_bits
      && u_original.lock_offset == u_mutant.lock_offset && u_original.confirming == u_mutant.confirming
      && u_original.error_run == u_mutant.error_run && u_original.frame_position == u_mutant.frame_position
      && u_original.latest_status == u_mutant.latest_status && u_original.anchor_pending == u_mutant.anchor_pending
      && u_original.anchor == u_mutant.anchor && u_original.drift == u_mutant.drift;

`ifdef HELPERS_M0
  // induction helpers, proved along with the outputs
  // until the first bit the aligner holds its reset state, and the copies differ
  // at most in candidate 1
  logic reset_like;
  assign reset_like = u_original.history == '0 && u_original.bit_offset == '0 && u_original.hunt_bits == '0
                      && !u_original.locked && !u_original.confirming && u_original.error_run == '0
                      && !u_original.frame_valid && !u_original.anchor_pending;

  always_comb begin
    if (started) begin
      assert (u_tracker.word_valid || (bit_count == '0 && reset_like && u_original.candidates == 8'hff));
      assert (bit_count != '0 || reset_like);
      assert (u_original.candidates == u_mutant.candidates
              || (reset_like && (u_original.candidates ^ u_mutant.candidates) == 8'h02));
      assert (others_equal);
    end
  end
`endif

`ifdef HELPERS_M29
  // induction helpers, proved along with the outputs
  // while a lock is anchored, the next bit at the locked offset lies at the anchor
  // plus the drift, modulo 8 samples
  logic       anchoring;
  logic [2:0] next_index;
  logic [2:0] next_position;
  logic [2:0] base;
  logic [2:0] drift_base;

  assign anchoring = u_original.frame_valid && u_original.anchor_pending;
  assign next_index = u_original.lock_offset - u_original.bit_offset - 3'd1;
  assign next_position = first_position[2:0] + {next_index[0], 2'b00};
  assign base = anchoring ? u_original.frame_position[2:0] : u_original.anchor[2:0];
  assign drift_base = anchoring ? 3'd0 : u_original.drift[2:0];

  always_comb begin
    if (started) begin
      assert (u_tracker.word_valid || (bit_count == '0 && !u_original.locked && !u_original.frame_valid
                                       && !u_original.anchor_pending));
      assert (!u_original.locked || bit_count != '0);
      assert (!u_original.locked || (u_original.anchor_pending && !anchoring)
              || next_position - drift_base - {step[1], step} - base == 3'd0);
      assert (!u_original.frame_valid || u_original.anchor_pending
              || u_original.frame_position[2:0] - u_original.drift[2:0] - u_original.anchor[2:0] == 3'd0);
      assert (u_original.history == u_mutant.history && u_original.bit_offset == u_mutant.bit_offset
              && u_original.candidates == u_mutant.candidates
              && u_original.locked == u_mutant.locked && u_original.hunt_bits == u_mutant.hunt_bits
              && u_original.lock_offset == u_mutant.lock_offset && u_original.confirming == u_mutant.confirming
              && u_original.error_run == u_mutant.error_run && u_original.frame_position == u_mutant.frame_position
              && u_original.latest_status == u_mutant.latest_status && u_original.anchor_pending == u_mutant.anchor_pending
              && u_original.anchor == u_mutant.anchor && u_original.drift == u_mutant.drift);
    end
  end
`endif

`ifdef HELPERS_M101
  // induction helper, proved along with the outputs
  // the copies differ at most in the candidates, and only while locked
  always_comb begin
    if (started) begin
      assert (u_original.locked || u_original.candidates == u_mutant.candidates);
      assert (others_equal);
    end
  end
`endif

endmodule
