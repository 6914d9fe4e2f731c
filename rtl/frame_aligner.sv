module frame_aligner
  import laf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  bits,
  input  logic [1:0]  bit_count,
  input  logic [3:0]  last_position,
  input  logic [3:0]  first_position,
  input  logic [1:0]  step,
  input  logic [1:0]  xing_phase,
  input  logic [1:0]  xing_count,
  input  logic        clear,
  input  logic [15:0] threshold,
  output logic        frame_valid,
  output logic [7:0]  frame_byte,
  output logic [1:0]  frame_tag,
  output logic        locked,
  output logic        failed,
  output logic [1:0]  link_status,
  output logic [15:0] error_count
);

  localparam logic [7:0] LOOPBACK_FRAME = {2'b00, TEST_PATTERN};
  localparam logic [1:0] RUN_LIMIT = 2'd3;
  localparam logic signed [5:0] DRIFT_LIMIT = 6'sd16;

  logic [6:0]            history;
  logic [2:0]            bit_offset;
  logic [7:0]            candidates;
  logic [5:0]            hunt_bits;
  logic [2:0]            lock_offset;
  logic                  confirming;
  logic [1:0]            error_run;
  logic [1:0]            latest_status;
  logic [3:0]            frame_position;
  logic                  anchor_pending;
  logic [4:0]            anchor;
  logic signed [5:0]     drift;

  logic [FRAME_BITS+1:0] stream;
  logic [FRAME_BITS-1:0] windows [3];
  logic [3:0]            positions [3];
  logic [2:0]            present;
  logic [2:0]            window_fit;
  logic [2:0]            lock_distance;
  logic [2:0]            at_lock;
  logic [7:0]            removal [3];

  logic                  round_end;
  logic [2:0]            late;
  logic [7:0]            removed_early;
  logic [7:0]            removed_late;
  logic [7:0]            remaining;
  logic [3:0]            pair_any;
  logic [3:0]            pair_both;
  logic [1:0]            quad_any;
  logic [1:0]            quad_many;
  logic                  remaining_single;
  logic [2:0]            remaining_index;
  logic                  lock_now;
  logic [2:0]            frame_at;
  logic                  frame_found;
  logic [7:0]            locked_window;
  logic [3:0]            locked_position;
  logic                  locked_fit;
  logic                  locked_good;
  logic [7:0]            frame_next;
  logic [3:0]            frame_position_next;
  logic                  frame_bad;
  logic                  locked_frame;
  logic                  locked_error;
  logic                  lose_lock;
  logic [7:0]            removed_after;
  logic [2:1]            after_frame;

  logic                  frame_error;
  logic [15:0]           error_count_next;
  logic [16:0]           count_above;
  logic                  anchoring;
  logic signed [6:0]     sample_time;
  logic signed [6:0]     anchor_used;
  logic signed [6:0]     drift_used;
  logic signed [6:0]     tag_offset;
  logic signed [5:0]     drift_base;
  logic signed [5:0]     drift_sum;

  // windows ending at each new bit
  assign stream = {bits, history};

  assign positions[0] = first_position;
  assign positions[1] = first_position + 4'd4;
  assign positions[2] = last_position;

  // offset of window j is bit_offset + j + 1
  assign lock_distance = lock_offset - bit_offset;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      present[j] = j < int'(bit_count);
      windows[j] = stream[j +: FRAME_BITS];
      window_fit[j] = windows[j][MARKER_BIT] & ^windows[j];
      at_lock[j] = present[j] && lock_distance == 3'(j + 1);
      for (int i = 0; i < 8; i++) begin
        removal[j][i] = present[j] && !window_fit[j] && bit_offset + 3'(j + 1) == 3'(i);
      end
    end
  end

  // A hunt round ends on at most one bit per cycle. Bits up to that one belong to the
  // ending round and later bits to the next, which keeps the candidate logic flat.
  assign round_end = !locked && {1'b0, hunt_bits} + {5'd0, bit_count} >= 7'd64;
  assign late[0] = 1'b0;
  assign late[1] = present[1] && hunt_bits == 6'd63;
  assign late[2] = present[2] && hunt_bits >= 6'd62;

  assign removed_early = removal[0] | (late[1] ? 8'd0 : removal[1]) | (late[2] ? 8'd0 : removal[2]);
  assign removed_late = (late[1] ? removal[1] : 8'd0) | (late[2] ? removal[2] : 8'd0);
  assign remaining = candidates & ~removed_early;

  // one candidate left, and its offset
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_any[i] = remaining[2*i] | remaining[2*i+1];
      pair_both[i] = remaining[2*i] & remaining[2*i+1];
    end

    for (int i = 0; i < 2; i++) begin
      quad_any[i] = pair_any[2*i] | pair_any[2*i+1];
      quad_many[i] = pair_both[2*i] | pair_both[2*i+1] | (pair_any[2*i] & pair_any[2*i+1]);
    end
  end

  assign remaining_single = (quad_any[0] ^ quad_any[1]) & ~quad_many[0] & ~quad_many[1];
  assign remaining_index[0] = remaining[1] | remaining[3] | remaining[5] | remaining[7];
  assign remaining_index[1] = remaining[2] | remaining[3] | remaining[6] | remaining[7];
  assign remaining_index[2] = quad_any[1];

  // While hunting, lock_offset holds the single candidate left by the previous round,
  // and confirming says that there was one. A lock needs it again in the next round.
  assign lock_now = round_end && confirming && remaining_single && remaining_index == lock_offset;

  // frames at the locked offset and at an offset locked in this cycle
  assign frame_at = at_lock & ({3{locked}} | ({3{lock_now}} & late));
  assign frame_found = |frame_at;

  // The three windows have distinct offsets, so at most one is at the locked offset.
  // It is checked before the hunt decides whether it is a frame. A marker of 1 rules
  // out the loopback frame, and the loopback frame's data bits are the test pattern.
  always_comb begin
    locked_window = '0;
    locked_position = '0;
    for (int j = 0; j < 3; j++) begin
      if (at_lock[j]) begin
        locked_window = locked_window | windows[j];
        locked_position = locked_position | positions[j];
      end
    end
  end

  assign locked_fit = |(at_lock & window_fit);
  assign locked_good = locked_fit | locked_window == LOOPBACK_FRAME;
  assign frame_bad = frame_found & ~locked_good;

  assign frame_next[7:6] = !frame_found || !locked_good ? STATUS_NO_DATA : locked_fit ? STATUS_VALID : STATUS_TEST;
  assign frame_next[FASTOR_BITS-1:0] = frame_found && locked_good ? locked_window[FASTOR_BITS-1:0] : '0;
  assign frame_position_next = frame_found ? locked_position : frame_position;

  // loss of lock, with the bits after the failing frame starting a new hunt
  assign locked_frame = |at_lock;
  assign locked_error = locked_frame & ~locked_good;
  assign lose_lock = locked && locked_error && error_run == RUN_LIMIT;

  assign after_frame[1] = present[1] && at_lock[0];
  assign after_frame[2] = present[2] && (at_lock[0] || at_lock[1]);

  assign removed_after = (after_frame[1] ? removal[1] : 8'd0) | (after_frame[2] ? removal[2] : 8'd0);

  // hunt and lock state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      bit_offset <= 3'd0;
      locked <= 1'b0;
      candidates <= '1;
      hunt_bits <= '0;
      lock_offset <= 3'd0;
      confirming <= 1'b0;
      error_run <= 2'd0;
    end else begin
      history <= 7'(stream >> bit_count);
      bit_offset <= bit_offset + {1'b0, bit_count};

      if (lose_lock) begin
        locked <= 1'b0;
        confirming <= 1'b0;
        candidates <= ~removed_after;
        hunt_bits <= 6'(after_frame[1]) + 6'(after_frame[2]);
      end else if (!locked) begin
        hunt_bits <= hunt_bits + {4'd0, bit_count};
        if (lock_now) begin
          locked <= 1'b1;
        end

        if (round_end) begin
          confirming <= remaining_single;
          candidates <= ~removed_late;
        end else begin
          candidates <= remaining;
        end

        if (round_end && remaining_single) begin
          lock_offset <= remaining_index;
        end
      end

      if (!locked) begin
        error_run <= 2'(frame_bad);
      end else if (locked_frame) begin
        error_run <= locked_error ? error_run + 2'd1 : 2'd0;
      end
    end
  end

  // registered frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_byte <= '0;
      frame_position <= '0;
    end else begin
      frame_valid <= frame_found;
      frame_byte <= frame_next;
      frame_position <= frame_position_next;
    end
  end

  // Count errors from the registered frame, a cycle after the hunt, to keep the counter
  // and the threshold compare off the hunt path. A clear in that cycle wins.
  assign frame_error = frame_valid && frame_byte[7:6] == STATUS_NO_DATA;
  assign error_count_next = error_count == 16'hffff ? error_count : error_count + 16'd1;

  // ripple compare with the threshold
  always_comb begin
    count_above[0] = 1'b1;
    for (int i = 0; i < 16; i++) begin
      count_above[i+1] = (error_count_next[i] & ~threshold[i]) | ((error_count_next[i] | ~threshold[i]) & count_above[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
      failed <= 1'b0;
      latest_status <= STATUS_NO_DATA;
    end else begin
      if (frame_valid) begin
        latest_status <= frame_byte[7:6];
      end

      if (clear) begin
        error_count <= '0;
        failed <= 1'b0;
      end else if (frame_error) begin
        error_count <= error_count_next;
        if (threshold != 16'd0 && count_above[16]) begin
          failed <= 1'b1;
        end
      end
    end
  end

  assign link_status = failed ? STATUS_FAILED : latest_status;

  // tag of the registered frame
  assign anchoring = frame_valid & anchor_pending;
  assign sample_time = signed'({2'b00, xing_phase, 3'b000}) + 7'(signed'(frame_position));

  // The first frame after a lock is its own anchor with no drift. Its tag is then the
  // crossing of its last sample, which is X - 1 for sample 7 of the previous crossing.
  assign anchor_used = anchoring ? 7'(sample_time[4:0]) : 7'(anchor);
  assign drift_used = anchoring ? 7'sd0 : 7'(drift);
  assign tag_offset = sample_time - drift_used + 7'sd16 - anchor_used;
  assign frame_tag = xing_count + 2'(tag_offset >>> 5);

  // drift since the anchor
  assign drift_base = anchoring ? 6'sd0 : drift;
  assign drift_sum = drift_base + 6'(signed'(step));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_pending <= 1'b0;
      anchor <= '0;
      drift <= '0;
    end else begin
      if (lock_now) begin
        anchor_pending <= 1'b1;
      end else if (anchoring) begin
        anchor_pending <= 1'b0;
      end

      if (anchoring) begin
        anchor <= sample_time[4:0];
      end

      if (drift_sum > DRIFT_LIMIT) begin
        drift <= -6'sd15;
      end else if (drift_sum < -DRIFT_LIMIT) begin
        drift <= 6'sd15;
      end else begin
        drift <= drift_sum;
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
  positions_consistent: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    bit_count == 2'd0 || last_position == first_position + {bit_count - 2'd1, 2'b00});

  drift_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    drift >= -DRIFT_LIMIT && drift <= DRIFT_LIMIT);

  anchor_while_locked: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !anchor_pending || locked);

  one_window_at_lock: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    at_lock == 3'd0 || (at_lock & (at_lock - 3'd1)) == 3'd0);

  one_frame_per_cycle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    frame_at == 3'd0 || (frame_at & (frame_at - 3'd1)) == 3'd0);
`endif

endmodule
