package laf_pkg;

  // sizing
  localparam int LINKS_PER_PARTITION = 24;
  localparam int PARTITIONS = 4;
  localparam int LINKS = PARTITIONS * LINKS_PER_PARTITION;
  localparam int SAMPLES_PER_CYCLE = 8;
  localparam int FASTOR_BITS = 6;
  localparam int STORE0_LINKS = (LINKS_PER_PARTITION + 1) / 2;
  localparam int STORE1_LINKS = LINKS_PER_PARTITION / 2;

  // scan chains
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_HCLK_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTITIONS * PARTITION_CHAINS + TOP_CORE_CHAINS + TOP_HCLK_CHAINS;

  // link status codes
  localparam logic [1:0] STATUS_NO_DATA = 2'b00;
  localparam logic [1:0] STATUS_VALID = 2'b01;
  localparam logic [1:0] STATUS_TEST = 2'b10;
  localparam logic [1:0] STATUS_FAILED = 2'b11;

  // frame, first transmitted bit in bit 0
  localparam int FRAME_BITS = 8;
  localparam int MARKER_BIT = 6;
  localparam int PARITY_BIT = 7;
  localparam logic [5:0] TEST_PATTERN = 6'b010101;

  // programmable delay in crossings
  localparam int DELAY_MIN = 16;
  localparam int DELAY_MAX = 56;
  localparam int DELAY_RESET = 32;

  // partition register word addresses
  localparam int REG_ADDR_BITS = 7;
  localparam int REG_THRESHOLD = 64;
  localparam logic [15:0] THRESHOLD_RESET = 16'd64;

endpackage
