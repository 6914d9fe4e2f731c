module core_regs
  import laf_pkg::*;
#(
  localparam int MASK_WORDS = (FASTOR_BITS * LINKS + 31) / 32,
  localparam int MASK_INDEX_BITS = $clog2(MASK_WORDS),
  localparam int ARRIVAL_INDEX_BITS = $clog2(LINKS_PER_PARTITION)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hresetn,
  input  logic                          req_toggle,
  input  logic [9:0]                    req_addr,
  input  logic                          req_write,
  input  logic [31:0]                   req_wdata,
  output logic                          ack_toggle,
  output logic [31:0]                   ack_rdata,
  output logic                          ack_error,
  output logic                          cal_go,
  input  logic                          cal_busy,
  output logic                          rephased_clear,
  input  logic                          rephased,
  output logic                          mask_write,
  output logic [MASK_INDEX_BITS-1:0]    mask_index,
  output logic [31:0]                   mask_wdata,
  input  logic [31:0]                   mask_rdata,
  output logic [ARRIVAL_INDEX_BITS-1:0] arrival_index,
  input  logic [31:0]                   arrival_rdata,
  output logic [PARTITIONS-1:0]         reg_req,
  output logic                          reg_write,
  output logic [REG_ADDR_BITS-1:0]      reg_addr,
  output logic [31:0]                   reg_wdata,
  input  logic [PARTITIONS-1:0][31:0]   reg_rdata,
  input  logic [PARTITIONS-1:0]         reg_ack
);

  localparam int N = LINKS_PER_PARTITION;
  localparam logic [31:0] ID = 32'h4c414631;

  typedef enum logic [2:0] {
    IDLE,
    HOLD1,
    HOLD2,
    EXEC,
    PART
  } state_t;

  state_t state;
  logic req_sync;
  logic req_seen;
  logic bus_ready;
  logic bus_in_reset;
  logic [9:0] command_addr;
  logic command_write;
  logic [31:0] command_wdata;
  logic [1:0] partition_index;
  logic [REG_ADDR_BITS-1:0] partition_word;
  logic is_partition;
  logic partition_mapped;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_links;
  logic is_mask;
  logic is_arrival;
  logic is_top;
  logic take;
  logic partition_ack;
  logic answer;
  logic [31:0] read_data;

  // bus reset flag and request
  sync_cell u_bus_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(hresetn),
    .q(bus_ready)
  );

  assign bus_in_reset = !bus_ready;

  sync_cell u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  // extra stage, so a toggle from a bus reset is never seen before the flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  // address decode
  assign is_partition = command_addr[9];
  assign partition_index = command_addr[8:7];
  assign partition_word = command_addr[6:0];
  assign is_id = command_addr == 10'h000;
  assign is_ctrl = command_addr == 10'h001;
  assign is_status = command_addr == 10'h002;
  assign is_links = command_addr == 10'h003;
  assign is_mask = command_addr[9:6] == 4'b0001 && command_addr[5:0] < 6'(MASK_WORDS);
  assign is_arrival = command_addr[9:7] == 3'b001 && command_addr[6:0] < 7'(N);
  assign is_top = is_id || is_ctrl || is_status || is_links || is_mask || is_arrival;

  assign partition_mapped = is_partition && (partition_word < 7'(2 * N) || partition_word == 7'(REG_THRESHOLD));

  assign mask_index = command_addr[MASK_INDEX_BITS-1:0];
  assign arrival_index = command_addr[ARRIVAL_INDEX_BITS-1:0];
  assign mask_wdata = command_wdata;

  // top register writes
  assign cal_go = state == EXEC && !bus_in_reset && is_ctrl && command_write && command_wdata[0];
  assign rephased_clear = state == EXEC && !bus_in_reset && is_status && command_write && command_wdata[1];
  assign mask_write = state == EXEC && !bus_in_reset && is_mask && command_write;

  // top register reads
  always_comb begin
    if (command_write) begin
      read_data = 32'd0;
    end else if (is_id) begin
      read_data = ID;
    end else if (is_status) begin
      read_data = {30'd0, rephased, cal_busy};
    end else if (is_links) begin
      read_data = 32'(LINKS);
    end else if (is_mask) begin
      read_data = mask_rdata;
    end else if (is_arrival) begin
      read_data = arrival_rdata;
    end else begin
      read_data = 32'd0;
    end
  end

  assign take = state == IDLE && !bus_in_reset && req_seen != ack_toggle;
  assign partition_ack = reg_ack[partition_index];
  assign answer = (state == EXEC && !partition_mapped) || (state == PART && partition_ack);

  // act on a request two cycles after it is captured. a bus reset that struck
  // while the held fields were sampled has raised the flag by then, and the
  // request is dropped instead of run with mixed bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= HOLD1;
          end
        end
        HOLD1: begin
          if (bus_in_reset) begin
            state <= IDLE;
          end else begin
            state <= HOLD2;
          end
        end
        HOLD2: begin
          if (bus_in_reset) begin
            state <= IDLE;
          end else begin
            state <= EXEC;
          end
        end
        EXEC: begin
          if (!bus_in_reset && partition_mapped) begin
            state <= PART;
          end else begin
            state <= IDLE;
          end
        end
        PART: begin
          if (partition_ack) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_addr <= 10'd0;
      command_write <= 1'b0;
      command_wdata <= 32'd0;
    end else if (take) begin
      command_addr <= req_addr;
      command_write <= req_write;
      command_wdata <= req_wdata;
    end
  end

  // partition register bus
  assign reg_write = command_write;
  assign reg_addr = partition_word;
  assign reg_wdata = command_wdata;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reg_req[p] <= 1'b0;
      end else if (state == EXEC && !bus_in_reset && partition_mapped && partition_index == 2'(p)) begin
        reg_req[p] <= 1'b1;
      end else if (reg_ack[p]) begin
        reg_req[p] <= 1'b0;
      end
    end
  end

  // acknowledge, cleared while the bus is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (bus_in_reset) begin
      ack_toggle <= 1'b0;
    end else if (answer) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata <= 32'd0;
      ack_error <= 1'b0;
    end else if (answer) begin
      ack_rdata <= state == PART && !command_write ? reg_rdata[partition_index] : read_data;
      ack_error <= state == EXEC && !is_top;
    end
  end

`ifndef SYNTHESIS
  // State is undefined until the first reset, so the check starts there.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // The SDC gives the read path from command_addr to ack_rdata two cycles. The address is loaded
  // in IDLE only and answered from EXEC or PART, so it must have held since the edge before last.
  command_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    answer |-> $stable(command_addr) && $past($stable(command_addr)));
`endif

endmodule
