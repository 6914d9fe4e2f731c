module map_assembler
  import laf_pkg::*;
#(
  localparam int MAP_BITS = FASTOR_BITS * LINKS,
  localparam int MASK_WORDS = (MAP_BITS + 31) / 32,
  localparam int MASK_INDEX_BITS = $clog2(MASK_WORDS)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 phase,
  input  logic [PARTITIONS-1:0][1:0] xing_phase,
  input  logic [PARTITIONS-1:0]      xing_rephase,
  input  logic [MAP_BITS-1:0]        frame_bits,
  input  logic [2*LINKS-1:0]         frame_status,
  input  logic                       mask_write,
  input  logic [MASK_INDEX_BITS-1:0] mask_index,
  input  logic [31:0]                mask_wdata,
  output logic [31:0]                mask_rdata,
  output logic [MAP_BITS-1:0]        map_bits,
  output logic [2*LINKS-1:0]         map_status,
  output logic                       map_strobe
);

  localparam int N = LINKS_PER_PARTITION;

  logic [MAP_BITS-1:0] mask;
  logic [32*MASK_WORDS-1:0] mask_padded;
  logic [MAP_BITS-1:0] bits_next;
  logic [2*LINKS-1:0] status_next;

  // mask words
  for (genvar k = 0; k < MASK_WORDS; k++) begin : g_mask
    localparam int WIDTH = MAP_BITS - 32 * k < 32 ? MAP_BITS - 32 * k : 32;

    logic write_word;
    logic mask_clk;
    logic [WIDTH-1:0] word;

    assign write_word = mask_write && mask_index == MASK_INDEX_BITS'(k);

    clock_gate u_gate (
      .clk(clk),
      .enable(write_word),
      .scan_en(scan_en),
      .gclk(mask_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= mask_wdata[WIDTH-1:0];
      end
    end

    assign mask[32*k +: WIDTH] = word;
  end

  assign mask_padded = (32 * MASK_WORDS)'(mask);
  assign mask_rdata = mask_padded[32*mask_index +: 32];

  // masking and status
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic [1:0] status;
    logic pass;

    assign status = xing_rephase[l/N] ? STATUS_NO_DATA : frame_status[2*l +: 2];
    assign pass = status == STATUS_VALID;
    assign bits_next[6*l +: 6] = frame_bits[6*l +: 6] & ~mask[6*l +: 6] & {6{pass}};
    assign status_next[2*l +: 2] = status;
  end

  // map registers, one clock gate per partition slice
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_slice
    logic load;
    logic map_clk;
    logic [6*N-1:0] slice_bits;
    logic [2*N-1:0] slice_status;

    assign load = xing_phase[p] == 2'd0;

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gclk(map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_bits <= '0;
        slice_status <= {N{STATUS_NO_DATA}};
      end else begin
        slice_bits <= bits_next[6*N*p +: 6*N];
        slice_status <= status_next[2*N*p +: 2*N];
      end
    end

    assign map_bits[6*N*p +: 6*N] = slice_bits;
    assign map_status[2*N*p +: 2*N] = slice_status;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_strobe <= 1'b0;
    end else begin
      map_strobe <= phase == 2'd0;
    end
  end

endmodule
