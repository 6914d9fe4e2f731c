module partition_checks_tb;

  import laf_pkg::*;

  localparam int N = LINKS_PER_PARTITION;
  localparam int CROSSINGS = 1024;
  localparam int ERROR_THRESHOLD = 5;
  localparam int CLEARED_LINK = 13;
  localparam int RESET_CYCLES = 12;
  localparam int LOCK_ROUNDS = 40;

  // LINK_CFG fields
  localparam int LOCKED_BIT = 10;
  localparam int FAILED_BIT = 11;

  // ports
  logic                            core_clk = 1'b0;
  logic                            core_rst_n = 1'b1;
  logic [8*N-1:0]                  sample_in = '0;
  logic [1:0]                      xing_phase = '0;
  logic                            xing_rephase = 1'b0;
  logic [6*N-1:0]                  frame_bits;
  logic [2*N-1:0]                  frame_status;
  logic                            reg_req = 1'b0;
  logic                            reg_write = 1'b0;
  logic [REG_ADDR_BITS-1:0]        reg_addr = '0;
  logic [31:0]                     reg_wdata = '0;
  logic [31:0]                     reg_rdata;
  logic                            reg_ack;
  logic                            scan_en = 1'b0;
  logic                            test_mode = 1'b0;
  logic [PARTITION_CHAINS-1:0]     scan_in = '0;
  logic [PARTITION_CHAINS-1:0]     scan_out;

  link_partition dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_in(sample_in),
    .xing_phase(xing_phase),
    .xing_rephase(xing_rephase),
    .frame_bits(frame_bits),
    .frame_status(frame_status),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  real period_ns = 7.352;
  int failures = 0;
  int print_limit = 40;

  function automatic void fail(string message);
    failures++;
    if (failures <= print_limit)
      $display("%0t: %s", $time, message);
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns) core_clk = ~core_clk;
    end
  end

  // Cycle k is the cycle whose inputs are driven at the k-th falling edge. Outputs are
  // read at that edge before the inputs change, so they are the outputs of cycle k.
  // xing_phase is k mod 4, so sample word k belongs to crossing (k + 2) / 4 and the
  // frame outputs of cycle k hold the display of crossing k / 4.
  int cycle = -1;
  bit request_open = 1'b0;
  int ack_cycle = -1;

  // link traffic
  int delay [N];
  bit error_frame [N][CROSSINGS];
  int masked_tag [N];
  int clear_cycle [N];
  int first_tag = CROSSINGS;
  bit display_on = 1'b0;
  int release_crossing = 0;
  int valid_shown [N];
  int failed_shown [N];
  int valid_after_clear [N];

  function automatic logic [5:0] fast_or(int link, int tag);
    int unsigned mix = 32'(link + 1) * 32'd2654435761 + 32'(tag) * 32'd40503;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'd2246822519;
    mix = mix ^ (mix >> 13);
    return 6'(mix);
  endfunction

  function automatic logic [7:0] frame_byte(int link, int tag);
    logic [7:0] frame = {1'b0, 1'b1, fast_or(link, tag)};
    frame[PARITY_BIT] = ~^frame[6:0];
    if (tag >= 0 && tag < CROSSINGS && error_frame[link][tag])
      frame[PARITY_BIT] = ~frame[PARITY_BIT];
    return frame;
  endfunction

  // Bit b of the stream covers samples 4b - 30 to 4b - 27 from the first sample word on,
  // so edges fall at position 2 and the tracker keeps phase 0. The last bit of the frame
  // tagged X is taken at sample 0 of word 4X, position 16 of crossing X.
  task automatic drive_samples();
    for (int link = 0; link < N; link++) begin
      for (int sample = 0; sample < 8; sample++) begin
        int stream_bit = (8 * cycle + sample + 30) / 4;
        logic [7:0] frame = frame_byte(link, stream_bit / 8);
        sample_in[8 * link + sample] = frame[stream_bit % 8];
      end
    end
  endtask

  // 0 normal, 1 failed, 2 either
  function automatic int mask_state(int link, int tag);
    int state = 0;
    int commit_cycle = 4 * tag + 13;
    if (tag >= masked_tag[link])
      state = 1;
    else if (tag >= masked_tag[link] - 3)
      state = 2;
    if (state != 0 && clear_cycle[link] >= 0) begin
      if (commit_cycle >= clear_cycle[link] + 4)
        state = 0;
      else if (commit_cycle > clear_cycle[link] - 4)
        state = 2;
    end
    return state;
  endfunction

  task automatic check_display();
    int crossing = cycle / 4;
    for (int link = 0; link < N; link++) begin
      logic [1:0] status = frame_status[2 * link +: 2];
      logic [5:0] bits = frame_bits[6 * link +: 6];
      int tag = crossing - delay[link];
      int state;

      // fill after reset
      if (crossing <= release_crossing)
        continue;
      if (crossing < release_crossing + 64) begin
        if (status != STATUS_NO_DATA)
          fail($sformatf("cycle %0d link %0d: status %b in fill crossing %0d", cycle, link, status, crossing - release_crossing));
        continue;
      end

      // masked crossings
      state = mask_state(link, tag);
      if (status == STATUS_FAILED) begin
        if (state == 0)
          fail($sformatf("cycle %0d link %0d: tag %0d shows failed", cycle, link, tag));
        else if (bits != '0)
          fail($sformatf("cycle %0d link %0d: failed tag %0d shows bits %b", cycle, link, tag, bits));
        else
          failed_shown[link]++;
        continue;
      end
      if (state == 1) begin
        fail($sformatf("cycle %0d link %0d: masked tag %0d shows status %b", cycle, link, tag, status));
        continue;
      end

      // frames sent after lock
      if (tag < first_tag)
        continue;
      if (error_frame[link][tag]) begin
        if (status != STATUS_NO_DATA)
          fail($sformatf("cycle %0d link %0d: error frame of tag %0d shows status %b", cycle, link, tag, status));
      end else if (status != STATUS_VALID || bits != fast_or(link, tag)) begin
        fail($sformatf("cycle %0d link %0d: tag %0d shows %b %b, expected 01 %b", cycle, link, tag, status, bits, fast_or(link, tag)));
      end else begin
        valid_shown[link]++;
        if (clear_cycle[link] >= 0 && 4 * tag + 13 >= clear_cycle[link] + 4)
          valid_after_clear[link]++;
      end
    end
  endtask

  // every cycle's checks and samples in one process, so that no caller repeats them
  event cycle_done;

  always @(negedge core_clk) begin
    cycle++;
    if (reg_ack && !request_open)
      fail($sformatf("cycle %0d: reg_ack without a request", cycle));
    if (display_on)
      check_display();
    drive_samples();
    xing_phase = 2'(cycle);
    -> cycle_done;
  end

  task automatic next_cycle();
    @(cycle_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_until_crossing(int crossing);
    while (cycle / 4 < crossing)
      next_cycle();
  endtask

  // The request rises in the current cycle and is held until the acknowledge, which must
  // come two cycles later. It falls in the cycle after, and the task returns in the cycle
  // in which the next request may start.
  task automatic register_access(bit write, int address, logic [31:0] data, output logic [31:0] read_data);
    int start = cycle;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = REG_ADDR_BITS'(address);
    reg_wdata = data;
    request_open = 1'b1;
    read_data = '0;
    do
      next_cycle();
    while (!reg_ack && cycle < start + 8);
    if (!reg_ack)
      fail($sformatf("cycle %0d: no reg_ack for the request to word %0d", cycle, address));
    else if (cycle != start + 2)
      fail($sformatf("cycle %0d: reg_ack %0d cycles after the request to word %0d", cycle, cycle - start, address));
    read_data = reg_rdata;
    ack_cycle = cycle;
    next_cycle();
    request_open = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    if (reg_ack)
      fail($sformatf("cycle %0d: reg_ack high for two cycles", cycle));
    next_cycle();
  endtask

  task automatic register_write(int address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(int address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic reset_pulse();
    core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
  endtask

  task automatic check_links(int count, bit masked, bit locked);
    logic [31:0] data;
    for (int link = 0; link < N; link++) begin
      int link_count = (link == CLEARED_LINK && clear_cycle[link] >= 0) ? 0 : count;
      bit link_masked = masked && !(link == CLEARED_LINK && clear_cycle[link] >= 0);
      register_read(2 * link + 1, data);
      if (data != 32'(link_count))
        fail($sformatf("link %0d: LINK_ERR %h, expected %0d", link, data, link_count));
      register_read(2 * link, data);
      if (data[5:0] != 6'(delay[link]))
        fail($sformatf("link %0d: DELAY %0d, expected %0d", link, data[5:0], delay[link]));
      if (data[FAILED_BIT] != link_masked)
        fail($sformatf("link %0d: FAILED %b, expected %b", link, data[FAILED_BIT], link_masked));
      if (locked && (!data[LOCKED_BIT] || data[13:12] != 2'd0))
        fail($sformatf("link %0d: LOCKED %b PHASE %0d, expected locked at phase 0", link, data[LOCKED_BIT], data[13:12]));
    end
  endtask

  task automatic run_errors();
    logic [31:0] data;
    int base;
    int last_tag;
    bit all_locked;

    foreach (delay[link]) begin
      delay[link] = DELAY_RESET;
      masked_tag[link] = CROSSINGS + 3;
      clear_cycle[link] = -1;
    end

    // release in the middle of a crossing
    wait_cycles(5);
    reset_pulse();
    release_crossing = (cycle + 2) / 4;
    display_on = 1'b1;
    wait_cycles(2);

    register_write(REG_THRESHOLD, 32'(ERROR_THRESHOLD));
    register_read(REG_THRESHOLD, data);
    if (data != 32'(ERROR_THRESHOLD))
      fail($sformatf("THRESHOLD reads %h after a write of %0d", data, ERROR_THRESHOLD));

    // delays of 16 to 56, two of them written out of range
    for (int link = 0; link < N; link++) begin
      int value = DELAY_MIN + (13 * link) % (DELAY_MAX - DELAY_MIN + 1);
      if (value == DELAY_MIN)
        register_write(2 * link, 32'hffff_ffc0 | 32'(5));
      else if (value == DELAY_MAX)
        register_write(2 * link, 32'hffff_ffc0 | 32'(63));
      else
        register_write(2 * link, 32'hffff_ffc0 | 32'(value));
      delay[link] = value;
    end
    check_links(0, 1'b0, 1'b0);

    // every link locks
    for (int round = 0; round < LOCK_ROUNDS; round++) begin
      all_locked = 1'b1;
      for (int link = 0; link < N; link++) begin
        register_read(2 * link, data);
        if (!data[LOCKED_BIT])
          all_locked = 1'b0;
      end
      if (all_locked)
        break;
    end
    if (!all_locked) begin
      fail("not every link locked");
      return;
    end
    first_tag = cycle / 4 + 2;

    // four errors, three crossings apart
    base = cycle / 4 + 3;
    last_tag = 0;
    for (int link = 0; link < N; link++)
      for (int error = 0; error < ERROR_THRESHOLD - 1; error++) begin
        int tag = base + 3 * error + link % 3;
        error_frame[link][tag] = 1'b1;
        last_tag = tag > last_tag ? tag : last_tag;
      end
    wait_until_crossing(last_tag + 3);
    check_links(ERROR_THRESHOLD - 1, 1'b0, 1'b1);

    // fifth error
    base = cycle / 4 + 3;
    for (int link = 0; link < N; link++) begin
      masked_tag[link] = base + link % 3;
      error_frame[link][masked_tag[link]] = 1'b1;
    end
    wait_until_crossing(base + 5);
    check_links(ERROR_THRESHOLD, 1'b1, 1'b1);

    // masked crossings reach the outputs
    last_tag = 0;
    for (int link = 0; link < N; link++)
      last_tag = masked_tag[link] + delay[link] > last_tag ? masked_tag[link] + delay[link] : last_tag;
    wait_until_crossing(last_tag + 4);

    // clear one link
    register_write(2 * CLEARED_LINK + 1, 32'h0000_ffff);
    clear_cycle[CLEARED_LINK] = ack_cycle;
    check_links(ERROR_THRESHOLD, 1'b1, 1'b1);
    wait_until_crossing(ack_cycle / 4 + delay[CLEARED_LINK] + 4);
    display_on = 1'b0;

    for (int link = 0; link < N; link++) begin
      if (valid_shown[link] == 0 || failed_shown[link] == 0)
        fail($sformatf("link %0d: %0d valid and %0d failed cycles shown", link, valid_shown[link], failed_shown[link]));
    end
    if (valid_after_clear[CLEARED_LINK] == 0)
      fail($sformatf("link %0d shows no valid frame after its clear", CLEARED_LINK));
    $display("errors: threshold %0d, first tag %0d, %0d cycles", ERROR_THRESHOLD, first_tag, cycle);
  endtask

  // With test_mode low the logic leaves reset two cycles after the pin, so a request
  // that rises with the pin waits until then. With test_mode high it leaves with the pin.
  task automatic run_scan_reset();
    logic [31:0] data;
    int release_cycle;

    // functional mode
    wait_cycles(3);
    reset_pulse();
    release_cycle = cycle;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_ADDR_BITS'(REG_THRESHOLD);
    request_open = 1'b1;
    do
      next_cycle();
    while (!reg_ack && cycle < release_cycle + 10);
    if (!reg_ack)
      fail("functional mode: no reg_ack for a request held from the release");
    else if (cycle < release_cycle + 4 || cycle > release_cycle + 6)
      fail($sformatf("functional mode: reg_ack %0d cycles after the release, expected 4 to 6", cycle - release_cycle));
    else if (reg_rdata != 32'(THRESHOLD_RESET))
      fail($sformatf("functional mode: THRESHOLD reads %h after reset", reg_rdata));
    $display("functional mode: request from the release acknowledged %0d cycles after it", cycle - release_cycle);
    next_cycle();
    request_open = 1'b0;
    reg_req = 1'b0;
    next_cycle();

    register_read(REG_THRESHOLD, data);
    if (data != 32'(THRESHOLD_RESET))
      fail($sformatf("functional mode: THRESHOLD reads %h", data));
    register_write(REG_THRESHOLD, 32'h0000_0123);
    register_read(REG_THRESHOLD, data);
    if (data != 32'h0000_0123)
      fail($sformatf("functional mode: THRESHOLD reads %h after a write of 123", data));

    // test mode
    test_mode = 1'b1;
    wait_cycles(2);
    reset_pulse();
    release_cycle = cycle;
    register_read(REG_THRESHOLD, data);
    if (data != 32'(THRESHOLD_RESET))
      fail($sformatf("test mode: THRESHOLD reads %h in the release cycle's request", data));
    $display("test mode: request from the release acknowledged %0d cycles after it", ack_cycle - release_cycle);
    register_write(REG_THRESHOLD, 32'h0000_0077);
    register_read(REG_THRESHOLD, data);
    if (data != 32'h0000_0077)
      fail($sformatf("test mode: THRESHOLD reads %h after a write of 77", data));
  endtask

  // watchdog
  initial begin
    #(100us);
    fail("watchdog after 100 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("print_limit=%d", print_limit));
    case (test_name)
      "errors": run_errors();
      "scan_reset": run_scan_reset();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    wait_cycles(4);
    $display("run %s: %0d errors", test_name, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
