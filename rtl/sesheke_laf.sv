module sesheke_laf
  import laf_pkg::*;
(
  input  logic                              core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                              core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [SAMPLES_PER_CYCLE*LINKS-1:0] phy_sample,
  input  logic                              bx_strobe,
  input  logic                              cal_start,
  output logic                              cal_trigger,
  output logic [FASTOR_BITS*LINKS-1:0]      map_bits,
  output logic [2*LINKS-1:0]                map_status,
  output logic                              map_strobe,
  input  logic                              hclk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                              hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                              hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                       haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                        htrans,
  input  logic                              hwrite,
  input  logic [2:0]                        hsize,
  input  logic [31:0]                       hwdata,
  input  logic                              hready,
  output logic [31:0]                       hrdata,
  output logic                              hreadyout,
  output logic                              hresp,
  input  logic                              scan_en,
  input  logic                              test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]            scan_out
);

  localparam int N = LINKS_PER_PARTITION;
  localparam int MASK_WORDS = (FASTOR_BITS * LINKS + 31) / 32;
  localparam int MASK_INDEX_BITS = $clog2(MASK_WORDS);
  localparam int ARRIVAL_INDEX_BITS = $clog2(N);
  localparam int PARTITION_SCAN = PARTITIONS * PARTITION_CHAINS;

  logic core_rst_sync_n;
  logic hclk_rst_sync_n;

  logic [1:0] phase;
  logic [PARTITIONS-1:0][1:0] xing_phase;
  logic [PARTITIONS-1:0] xing_rephase;
  logic rephased;
  logic rephased_clear;

  logic [FASTOR_BITS*LINKS-1:0] frame_bits;
  logic [2*LINKS-1:0] frame_status;

  logic cal_go;
  logic cal_busy;
  logic mask_write;
  logic [MASK_INDEX_BITS-1:0] mask_index;
  logic [31:0] mask_wdata;
  logic [31:0] mask_rdata;
  logic [ARRIVAL_INDEX_BITS-1:0] arrival_index;
  logic [31:0] arrival_rdata;

  logic req_toggle;
  logic [9:0] req_addr;
  logic req_write;
  logic [31:0] req_wdata;
  logic ack_toggle;
  logic [31:0] ack_rdata;
  logic ack_error;

  logic [PARTITIONS-1:0] reg_req;
  logic reg_write;
  logic [REG_ADDR_BITS-1:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [PARTITIONS-1:0][31:0] reg_rdata;
  logic [PARTITIONS-1:0] reg_ack;

  // resets
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  reset_sync u_hclk_reset (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(hclk_rst_sync_n)
  );

  // crossing timer
  bunch_timer u_timer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .bx_strobe(bx_strobe),
    .rephased_clear(rephased_clear),
    .phase(phase),
    .xing_phase(xing_phase),
    .xing_rephase(xing_rephase),
    .rephased(rephased)
  );

  // link partitions, west to east
  link_partition u_part0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_in(phy_sample[8*N*0 +: 8*N]),
    .xing_phase(xing_phase[0]),
    .xing_rephase(xing_rephase[0]),
    .frame_bits(frame_bits[6*N*0 +: 6*N]),
    .frame_status(frame_status[2*N*0 +: 2*N]),
    .reg_req(reg_req[0]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[0]),
    .reg_ack(reg_ack[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*0 +: 4]),
    .scan_out(scan_out[4*0 +: 4])
  );

  link_partition u_part1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_in(phy_sample[8*N*1 +: 8*N]),
    .xing_phase(xing_phase[1]),
    .xing_rephase(xing_rephase[1]),
    .frame_bits(frame_bits[6*N*1 +: 6*N]),
    .frame_status(frame_status[2*N*1 +: 2*N]),
    .reg_req(reg_req[1]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[1]),
    .reg_ack(reg_ack[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*1 +: 4]),
    .scan_out(scan_out[4*1 +: 4])
  );

  link_partition u_part2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_in(phy_sample[8*N*2 +: 8*N]),
    .xing_phase(xing_phase[2]),
    .xing_rephase(xing_rephase[2]),
    .frame_bits(frame_bits[6*N*2 +: 6*N]),
    .frame_status(frame_status[2*N*2 +: 2*N]),
    .reg_req(reg_req[2]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[2]),
    .reg_ack(reg_ack[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*2 +: 4]),
    .scan_out(scan_out[4*2 +: 4])
  );

  link_partition u_part3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_in(phy_sample[8*N*3 +: 8*N]),
    .xing_phase(xing_phase[3]),
    .xing_rephase(xing_rephase[3]),
    .frame_bits(frame_bits[6*N*3 +: 6*N]),
    .frame_status(frame_status[2*N*3 +: 2*N]),
    .reg_req(reg_req[3]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[3]),
    .reg_ack(reg_ack[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*3 +: 4]),
    .scan_out(scan_out[4*3 +: 4])
  );

  // the top chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:PARTITION_SCAN] = '0;

  // chip map
  map_assembler u_map (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .phase(phase),
    .xing_phase(xing_phase),
    .xing_rephase(xing_rephase),
    .frame_bits(frame_bits),
    .frame_status(frame_status),
    .mask_write(mask_write),
    .mask_index(mask_index),
    .mask_wdata(mask_wdata),
    .mask_rdata(mask_rdata),
    .map_bits(map_bits),
    .map_status(map_status),
    .map_strobe(map_strobe)
  );

  // calibration
  calibration_engine u_cal (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cal_start(cal_start),
    .cal_go(cal_go),
    .phase(phase),
    .map_strobe(map_strobe),
    .map_status(map_status),
    .arrival_index(arrival_index),
    .arrival_rdata(arrival_rdata),
    .cal_trigger(cal_trigger),
    .cal_busy(cal_busy)
  );

  // register access
  ahb_slave u_ahb (
    .hclk(hclk),
    .rst_n(hclk_rst_sync_n),
    .core_rst_n(core_rst_n),
    .hsel(hsel),
    .haddr(haddr[11:0]),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .req_toggle(req_toggle),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error)
  );

  core_regs u_regs (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .hresetn(hresetn),
    .req_toggle(req_toggle),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .cal_go(cal_go),
    .cal_busy(cal_busy),
    .rephased_clear(rephased_clear),
    .rephased(rephased),
    .mask_write(mask_write),
    .mask_index(mask_index),
    .mask_wdata(mask_wdata),
    .mask_rdata(mask_rdata),
    .arrival_index(arrival_index),
    .arrival_rdata(arrival_rdata),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack)
  );

endmodule
