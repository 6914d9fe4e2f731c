module partition_regs
  import laf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [REG_ADDR_BITS-1:0]             reg_addr,
  input  logic [15:0]                          reg_wdata,
  output logic [31:0]                          reg_rdata,
  output logic                                 reg_ack,
  input  logic [LINKS_PER_PARTITION-1:0][1:0]  link_status,
  input  logic [LINKS_PER_PARTITION-1:0]       locked,
  input  logic [LINKS_PER_PARTITION-1:0]       failed,
  input  logic [LINKS_PER_PARTITION-1:0][1:0]  phase,
  input  logic [LINKS_PER_PARTITION-1:0][15:0] error_count,
  output logic [LINKS_PER_PARTITION-1:0][5:0]  delay,
  output logic [LINKS_PER_PARTITION-1:0]       clear,
  output logic [15:0]                          threshold
);

  localparam int N = LINKS_PER_PARTITION;

  logic                     start;
  logic                     access;
  logic                     request_clk;
  logic                     request_write;
  logic [REG_ADDR_BITS-1:0] request_addr;
  logic [15:0]              request_wdata;
  logic                     request_link_cfg;
  logic                     request_link_err;
  logic [5:0]               request_link;
  logic                     read_clk;
  logic [31:0]              read_value;
  logic                     write_strobe;
  logic [5:0]               delay_written;
  logic [5:0]               delay_value;
  logic                     threshold_load;
  logic                     threshold_clk;

  // request capture
  assign start = reg_req && !access && !reg_ack;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      access <= start;
      reg_ack <= access;
    end
  end

  // address decode
  assign request_link = request_addr[6:1];
  assign request_link_cfg = !request_addr[6] && !request_addr[0];
  assign request_link_err = !request_addr[6] && request_addr[0];

  // read data
  always_comb begin
    read_value = '0;
    if (request_addr == 7'(REG_THRESHOLD)) begin
      read_value[15:0] = threshold;
    end
    for (int l = 0; l < N; l++) begin
      if (request_link == 6'(l) && request_link_cfg) begin
        read_value[5:0] = delay[l];
        read_value[9:8] = link_status[l];
        read_value[10] = locked[l];
        read_value[11] = failed[l];
        read_value[13:12] = phase[l];
      end
      if (request_link == 6'(l) && request_link_err) begin
        read_value[15:0] = error_count[l];
      end
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(access),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

  // writes land at the edge that ends the acknowledge
  assign write_strobe = reg_ack && request_write;

  assign delay_written = request_wdata[5:0];

  always_comb begin
    delay_value = delay_written;
    if (delay_written < 6'(DELAY_MIN)) begin
      delay_value = 6'(DELAY_MIN);
    end else if (delay_written > 6'(DELAY_MAX)) begin
      delay_value = 6'(DELAY_MAX);
    end
  end

  for (genvar l = 0; l < N; l++) begin : g_link
    logic       delay_load;
    logic       delay_clk;
    logic [5:0] delay_reg;

    assign delay_load = write_strobe && request_link_cfg && (request_link == 6'(l));
    assign clear[l] = write_strobe && request_link_err && (request_link == 6'(l));

    clock_gate u_delay_gate (
      .clk(clk),
      .enable(delay_load),
      .scan_en(scan_en),
      .gclk(delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_reg <= 6'(DELAY_RESET);
      end else begin
        delay_reg <= delay_value;
      end
    end

    assign delay[l] = delay_reg;
  end

  assign threshold_load = write_strobe && (request_addr == 7'(REG_THRESHOLD));

  clock_gate u_threshold_gate (
    .clk(clk),
    .enable(threshold_load),
    .scan_en(scan_en),
    .gclk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= request_wdata;
    end
  end

endmodule
