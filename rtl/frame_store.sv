module frame_store #(
  parameter int LINKS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [1:0]             xing_phase,
  input  logic [5:0]             xing_count,
  input  logic                   xing_advance,
  input  logic                   xing_rephase,
  input  logic [LINKS-1:0][31:0] pack_word,
  input  logic [LINKS-1:0][5:0]  delay,
  output logic [31:0]            read_word,
  output logic [3:0]             read_number,
  output logic [LINKS-1:0]       unpack_load,
  output logic                   filled
);

  logic [5:0]  write_base;
  logic [3:0]  write_link;
  logic        write_request;
  logic [7:0]  write_addr;
  logic [31:0] write_word;
  logic [31:0] write_data;

  logic [1:0]  read_phase;
  logic [5:0]  read_crossing;
  logic [3:0]  read_link;
  logic [5:0]  read_delay;
  logic [3:0]  read_number_next;
  logic        read_request;
  logic [7:0]  read_addr;
  logic        pending_valid;
  logic [7:0]  pending_addr;
  logic [31:0] sram_data;
  logic [31:0] word_data;
  logic        word_valid;
  logic [7:0]  word_addr;

  logic [5:0]  fill_count;

  // write slot
  // The request loaded in phase p belongs to slot p - 1 of the group whose word was
  // completed by the last commit, so phase 0 serves slot 3 of the crossing before.
  assign write_base = xing_count - ((xing_phase == 2'd0) ? 6'd7 : 6'd6);
  assign write_link = {xing_phase - 2'd1, write_base[1:0]};

  // The write request of link j is loaded in phase j div 4 + 1 with the count at j + 2 mod 4,
  // or at j + 3 mod 4 in phase 0. The select compares the registered phase and count
  // directly, so the subtraction above stays off the 32-bit multiplexer.
  always_comb begin
    write_word = '0;
    for (int j = 0; j < LINKS; j++) begin
      if (xing_phase == 2'(j / 4 + 1) && xing_count[1:0] == 2'(j + ((j < 12) ? 2 : 3))) begin
        write_word = pack_word[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_request <= (32'(write_link) < LINKS);
      write_addr <= {write_link, write_base[5:2]};
      write_data <= write_word;
    end
  end

  // read slot of the next cycle
  // Both slots follow from the registered phase, so a read and a write never meet on one
  // link, even in the cycle after a re-phase.
  assign read_phase = xing_phase + 2'd1;
  assign read_crossing = xing_count + ((xing_phase == 2'd3) ? 6'd1 : 6'd0);
  assign read_link = {read_phase, read_crossing[1:0]};

  // The read request of link j is loaded in phase j div 4 - 1 with the count at j mod 4, or at
  // j - 1 mod 4 in phase 3.
  always_comb begin
    read_delay = '0;
    for (int j = 0; j < LINKS; j++) begin
      if (xing_phase == 2'(j / 4 + 3) && xing_count[1:0] == 2'(j - ((j < 4) ? 1 : 0))) begin
        read_delay = delay[j];
      end
    end
  end

  assign read_number_next = 4'(({read_crossing[5:2], 2'd0} + 6'd5 - read_delay) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_addr <= '0;
    end else begin
      read_request <= (32'(read_link) < LINKS);
      read_addr <= {read_link, read_number_next};
    end
  end

  sram_2p_256x32 u_sram (
    .clk(clk),
    .test_mode(test_mode),
    .wr_en(write_request),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .rd_en(read_request),
    .rd_addr(read_addr),
    .rd_data(sram_data)
  );

  // read capture
  // DOUT settles late in the cycle, so it goes into word_data with no logic in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_addr <= '0;
      word_data <= '0;
      word_valid <= 1'b0;
      word_addr <= '0;
    end else begin
      pending_valid <= read_request;
      pending_addr <= read_addr;
      word_data <= sram_data;
      word_valid <= pending_valid;
      word_addr <= pending_addr;
    end
  end

  assign read_word = word_data;
  assign read_number = word_addr[3:0];

  for (genvar j = 0; j < LINKS; j++) begin : g_unpack
    assign unpack_load[j] = word_valid && (word_addr[7:4] == 4'(j));
  end

  // fill count
  // After reset the crossing of the release is counted, so data shows from crossing 64 on. A
  // re-phased crossing is not counted, so data shows from the 65th crossing after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      filled <= 1'b0;
    end else if (xing_rephase) begin
      fill_count <= '0;
      filled <= 1'b0;
    end else if (xing_advance && !filled) begin
      fill_count <= fill_count + 6'd1;
      filled <= (fill_count == 6'd63);
    end
  end

`ifndef SYNTHESIS
  // State is undefined until the first reset, so the checks start there.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  logic [LINKS-1:0] word_waiting;

  store_port_conflict: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    !(write_request && read_request && write_addr == read_addr)
  );

  for (genvar j = 0; j < LINKS; j++) begin : g_pack_check
    localparam logic [1:0] LAST_COMMIT = 2'((j + 2) % 4);
    localparam logic [1:0] FIRST_COMMIT = 2'((j + 3) % 4);

    logic last_commit;
    logic first_commit;
    logic request_load;

    assign last_commit = (xing_phase == 2'd0) && (xing_count[1:0] == LAST_COMMIT);
    assign first_commit = (xing_phase == 2'd0) && (xing_count[1:0] == FIRST_COMMIT);
    assign request_load = (write_link == 4'(j));

    // the crossings after reset or a re-phase can lose write slots, so only a filled store is checked
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_waiting[j] <= 1'b0;
      end else if (xing_rephase || !filled) begin
        word_waiting[j] <= 1'b0;
      end else if (last_commit) begin
        word_waiting[j] <= 1'b1;
      end else if (request_load) begin
        word_waiting[j] <= 1'b0;
      end
    end

    pack_byte_kept: assert property (
      @(posedge clk) disable iff (!rst_n || !reset_seen)
      !first_commit || !word_waiting[j] || request_load
    );
  end
`endif

endmodule
