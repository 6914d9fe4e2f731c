module delay_line_frames
  import laf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       xing_phase,
  input  logic [1:0]       pin_phase,
  input  logic [5:0]       xing_count,
  input  logic             frame_valid,
  input  logic [1:0]       frame_status,
  input  logic [5:0]       frame_bits,
  input  logic [1:0]       frame_tag,
  input  logic             failed,
  input  logic [5:0]       delay,
  output logic [3:0][31:0] pack_word,
  input  logic             store_filled,
  input  logic             unpack_load,
  input  logic [31:0]      read_word,
  input  logic [3:0]       read_number,
  output logic [3:0][7:0]  frame_out
);

  logic [7:0] frame_byte;

  // the aligner's frames: valid, test pattern, or no data with bits 0
  always_comb begin
    frame_byte = 8'd0;
    if (frame_status == STATUS_VALID) begin
      frame_byte = {STATUS_VALID, frame_bits};
    end else if (frame_status == STATUS_TEST) begin
      frame_byte = {STATUS_TEST, TEST_PATTERN};
    end
  end

  // one delay line of each group
  for (genvar g = 0; g < 4; g++) begin : g_group
    delay_line #(
      .GROUP(g)
    ) u_delay (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .xing_phase(xing_phase),
      .pin_phase(pin_phase),
      .xing_count(xing_count),
      .frame_valid(frame_valid),
      .frame_byte(frame_byte),
      .frame_tag(frame_tag),
      .failed(failed),
      .delay(delay),
      .pack_word(pack_word[g]),
      .store_filled(store_filled),
      .unpack_load(unpack_load),
      .read_word(read_word),
      .read_number(read_number),
      .frame_out(frame_out[g])
    );
  end

endmodule
