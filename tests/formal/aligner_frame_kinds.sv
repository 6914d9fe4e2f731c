module aligner_frame_kinds
  import laf_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  bits,
  input logic [1:0]  bit_count,
  input logic [3:0]  last_position,
  input logic [3:0]  first_position,
  input logic [1:0]  step,
  input logic [1:0]  xing_phase,
  input logic [1:0]  xing_count,
  input logic        clear,
  input logic [15:0] threshold
);

  logic        frame_valid;
  logic [7:0]  frame_byte;
  logic [1:0]  frame_tag;
  logic        locked;
  logic        failed;
  logic [1:0]  link_status;
  logic [15:0] error_count;

  frame_aligner u_aligner (
    .clk(clk),
    .rst_n(rst_n),
    .bits(bits),
    .bit_count(bit_count),
    .last_position(last_position),
    .first_position(first_position),
    .step(step),
    .xing_phase(xing_phase),
    .xing_count(xing_count),
    .clear(clear),
    .threshold(threshold),
    .frame_valid(frame_valid),
    .frame_byte(frame_byte),
    .frame_tag(frame_tag),
    .locked(locked),
    .failed(failed),
    .link_status(link_status),
    .error_count(error_count)
  );

  // from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // valid, the test pattern with its status, or no data as 0
  always_comb begin
    if (reset_seen && rst_n) begin
`ifdef KINDS_CATCH
      assert (frame_byte[7:6] == STATUS_VALID || frame_byte == 8'd0);
`else
      assert (frame_byte[7:6] == STATUS_VALID || frame_byte == 8'd0 || frame_byte == {STATUS_TEST, TEST_PATTERN});
`endif
    end
  end

endmodule
