module delay_line
  import laf_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  xing_phase,
  input  logic [1:0]  pin_phase,
  input  logic [5:0]  xing_count,
  input  logic        frame_valid,
  input  logic [7:0]  frame_byte,
  input  logic [1:0]  frame_tag,
  input  logic        failed,
  input  logic [5:0]  delay,
  output logic [31:0] pack_word,
  input  logic        store_filled,
  input  logic        unpack_load,
  input  logic [31:0] read_word,
  input  logic [3:0]  read_number,
  output logic [7:0]  frame_out
);

  localparam logic [1:0] GROUP_OFFSET = 2'(GROUP);

  logic [3:0][6:0] retime_code;
  logic [3:0]      retime_present;
  logic [6:0]      commit_code;
  logic            commit;
  logic [1:0]      commit_entry;
  logic [1:0]      commit_position;
  logic [7:0]      commit_byte;

  logic [31:0]     word_new;
  logic [31:8]     word_old;
  logic [3:0]      number_new;
  logic [3:0]      number_old;
  logic            unpack_clk;

  logic [5:0]      display_tag;
  logic [5:0]      display_offset;
  logic [1:0]      display_position;
  logic [3:0]      display_number;
  logic            hit_new;
  logic            hit_old;
  logic [7:0][7:0] buffer_bytes;
  logic [2:0]      display_select;
  logic [7:0]      display_byte;
  logic            display_load;
  logic            display_clk;

  // retiming buffer
  // The entry of tag X - 3 is committed in the first cycle of crossing X. A write to
  // that entry at the same edge can only be the tag four later, so it wins over the clear.
  assign commit = (xing_phase == 2'd0);
  assign commit_entry = xing_count[1:0] + 2'd1;
  assign commit_position = commit_entry - GROUP_OFFSET;

  for (genvar e = 0; e < 4; e++) begin : g_retime
    logic       entry_load;
    logic       entry_clk;
    logic [6:0] entry_code;
    logic       entry_present;

    assign entry_load = frame_valid && (frame_tag == 2'(e));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_code <= '0;
      end else begin
        entry_code <= frame_byte[6:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_present <= 1'b0;
      end else if (entry_load) begin
        entry_present <= 1'b1;
      end else if (commit && commit_entry == 2'(e)) begin
        entry_present <= 1'b0;
      end
    end

    assign retime_code[e] = entry_code;
    assign retime_present[e] = entry_present;
  end

  // The entries drop status bit 7. The aligner sends no data as 0 and the test pattern,
  // whose bit 0 is 1, as its only test frame, so bit 7 is rebuilt from bits 6 and 0.
  assign commit_code = retime_present[commit_entry] ? retime_code[commit_entry] : 7'd0;

  always_comb begin
    commit_byte = {!commit_code[6] && commit_code[0], commit_code};
    if (failed) begin
      commit_byte = {STATUS_FAILED, 6'd0};
    end
  end

  // packing register, one gate per byte
  for (genvar b = 0; b < 4; b++) begin : g_pack
    logic       pack_load;
    logic       pack_clk;
    logic [7:0] pack_byte;

    assign pack_load = commit && (commit_position == 2'(b));

    clock_gate u_pack_gate (
      .clk(clk),
      .enable(pack_load),
      .scan_en(scan_en),
      .gclk(pack_clk)
    );

    always_ff @(posedge pack_clk or negedge rst_n) begin
      if (!rst_n) begin
        pack_byte <= '0;
      end else begin
        pack_byte <= commit_byte;
      end
    end

    assign pack_word[8*b +: 8] = pack_byte;
  end

  // unpacking buffer
  clock_gate u_unpack_gate (
    .clk(clk),
    .enable(unpack_load),
    .scan_en(scan_en),
    .gclk(unpack_clk)
  );

  always_ff @(posedge unpack_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_new <= '0;
      word_old <= '0;
      number_new <= '0;
      number_old <= '0;
    end else begin
      word_new <= read_word;
      word_old <= word_new[31:8];
      number_new <= read_number;
      number_old <= number_new;
    end
  end

  // byte due in the next crossing
  assign display_tag = xing_count + 6'd1 - delay;
  assign display_offset = display_tag - 6'(GROUP);
  assign display_position = display_offset[1:0];
  assign display_number = display_offset[5:2];

  assign hit_new = (display_number == number_new);
  assign hit_old = (display_number == number_old) && (display_position != 2'd0);
  assign buffer_bytes = {word_new, word_old, 8'd0};
  assign display_select = {hit_new, display_position};
  assign display_byte = (store_filled && (hit_new || hit_old)) ? buffer_bytes[display_select] : 8'd0;

  // frame output register
  // It loads on the pin's phase 3, since a re-phase can end a crossing
  // after the registered phase 2.
  assign display_load = (pin_phase == 2'd3);

  clock_gate u_display_gate (
    .clk(clk),
    .enable(display_load),
    .scan_en(scan_en),
    .gclk(display_clk)
  );

  always_ff @(posedge display_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_out <= '0;
    end else begin
      frame_out <= display_byte;
    end
  end

`ifndef SYNTHESIS
  // State is undefined until the first reset, so the checks start there.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // The aligner's tag is T mod 4 with T one of X - 1, X or X + 1. A residue two away
  // from X would land in the entry of tag X - 2 before it is committed.
  logic [1:0] tag_distance;

  assign tag_distance = frame_tag - xing_count[1:0];

  retime_entry_free: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    !frame_valid || tag_distance != 2'd2
  );

  // The entries keep bits 6 to 0 only, so a frame must be one the aligner makes.
  retime_frame_kind: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    !frame_valid || frame_byte[7:6] == STATUS_VALID || frame_byte == 8'd0
      || frame_byte == {STATUS_TEST, TEST_PATTERN}
  );
`endif

endmodule
