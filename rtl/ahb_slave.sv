module ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        req_toggle,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_LAST,
    DATA,
    WAIT,
    CHECK1,
    CHECK2,
    CHECK3
  } state_t;

  state_t state;
  state_t state_next;
  logic core_in_reset;
  logic ack_sync;
  logic ack_seen;
  logic answer_error;
  logic start;
  logic illegal;
  logic answered;
  logic [1:0] settle;
  logic flag_valid;

  // flag settling after a bus reset
  // a transfer taken before the flag has seen the pin waits in its data phase,
  // since a core leaving reset in those cycles could catch a refused request
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign flag_valid = settle[1];

  // core reset flag and acknowledge
  // the flag comes out of a bus reset clear and is valid two cycles later
  sync_cell u_core_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(!core_rst_n),
    .q(core_in_reset)
  );

  sync_cell u_ack_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(ack_toggle),
    .q(ack_sync)
  );

  // the extra stage keeps the acknowledge at least as slow as the reset flag,
  // so an acknowledge toggled by a core reset is never taken as an answer
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  // transfer decode
  assign start = hsel && hready && htrans[1] && (state == READY || state == ERROR_LAST);
  assign illegal = hsize != 3'b010 || haddr[1:0] != 2'b00;
  assign answered = ack_seen == req_toggle;

  // wait three cycles for the reset flag after the answer is taken. a core
  // reset that clears the acknowledge data just before capture then still
  // ends the transfer with ERROR
  always_comb begin
    state_next = state;
    case (state)
      READY, ERROR_LAST: begin
        if (!start) begin
          state_next = READY;
        end else if (illegal || core_in_reset) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = DATA;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      DATA: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (flag_valid) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (answered) begin
          state_next = CHECK1;
        end
      end
      CHECK1: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = CHECK2;
        end
      end
      CHECK2: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = CHECK3;
        end
      end
      CHECK3: begin
        if (core_in_reset || answer_error) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = READY;
        end
      end
      default: begin
        state_next = READY;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= state_next == READY || state_next == ERROR_LAST;
      hresp <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
    end
  end

  // request held for the core
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      req_addr <= 10'd0;
      req_write <= 1'b0;
      req_wdata <= 32'd0;
    end else begin
      if (state_next == DATA && state != DATA) begin
        req_addr <= haddr[11:2];
        req_write <= hwrite;
      end

      if (state == DATA && flag_valid) begin
        req_wdata <= hwdata;
      end
    end
  end

  // the toggle is cleared while the core is in reset, so both halves agree
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
    end else if (core_in_reset) begin
      req_toggle <= 1'b0;
    end else if (state == DATA && flag_valid) begin
      req_toggle <= !req_toggle;
    end
  end

  // answer
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
      answer_error <= 1'b0;
    end else if (state == WAIT && state_next == CHECK1) begin
      hrdata <= req_write || ack_error ? 32'd0 : ack_rdata;
      answer_error <= ack_error;
    end else if (state_next == ERROR_FIRST || state_next == DATA) begin
      hrdata <= 32'd0;
    end
  end

endmodule
