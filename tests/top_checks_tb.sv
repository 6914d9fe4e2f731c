module top_checks_tb;

  import laf_pkg::*;

  localparam int MAP_WIDTH = FASTOR_BITS * LINKS;
  localparam int SAMPLE_WIDTH = SAMPLES_PER_CYCLE * LINKS;
  localparam int STATUS_WIDTH = 2 * LINKS;
  localparam int MASK_WORDS = MAP_WIDTH / 32;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam logic [31:0] ADDRESS_ID = 32'h000;
  localparam logic [31:0] ADDRESS_STATUS = 32'h008;
  localparam logic [31:0] ADDRESS_LINKS = 32'h00C;
  localparam logic [31:0] ADDRESS_MASK = 32'h100;
  localparam logic [31:0] ADDRESS_ARRIVAL = 32'h200;
  localparam logic [31:0] ADDRESS_UNMAPPED = 32'h010;
  localparam logic [31:0] ID_VALUE = 32'h4C41_4631;

  // status bits of LINK_CFG follow the links, so they are not compared
  localparam logic [31:0] LINK_CFG_CARE = 32'hFFFF_C0FF;

  localparam real HCLK_NS = 20.0;
  localparam real RESET_NS = 80.0;
  localparam real EDGE_CLEARANCE_NS = 0.3;

  localparam int ANSWER_OKAY = 0;
  localparam int ANSWER_ERROR = 1;
  localparam int ANSWER_EITHER = 2;

  localparam int ACCESS_TOP_WRITE = 0;
  localparam int ACCESS_TOP_READ = 1;
  localparam int ACCESS_PARTITION_WRITE = 2;
  localparam int ACCESS_PARTITION_READ = 3;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [SAMPLE_WIDTH-1:0] phy_sample = '0;
  logic bx_strobe = 1'b0;
  logic cal_start = 1'b0;
  logic cal_trigger;
  logic [MAP_WIDTH-1:0] map_bits;
  logic [STATUS_WIDTH-1:0] map_status;
  logic map_strobe;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  assign hready = hreadyout;

  sesheke_laf dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .phy_sample(phy_sample),
    .bx_strobe(bx_strobe),
    .cal_start(cal_start),
    .cal_trigger(cal_trigger),
    .map_bits(map_bits),
    .map_status(map_status),
    .map_strobe(map_strobe),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  int seed = 1;
  real period_ns = 7.352;
  real watchdog_ns = 0.0;
  int failures = 0;
  bit checks_on = 1'b0;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("ERROR at %0.2f ns: %s", now_ns(), message);
  endfunction

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic real wrap(real value, real size);
    return value - size * $floor(value / size);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  // hclk counts its own rising edges, and a stretch lengthens one low phase to move it against core_clk
  longint hclk_edges = 0;
  real hclk_rise_ns = 0.0;
  real hclk_stretch_ns = 0.0;

  initial begin
    #3.1ns;
    forever begin
      hclk_edges++;
      hclk_rise_ns = now_ns();
      hclk = 1'b1;
      #10ns;
      hclk = 1'b0;
      #((HCLK_NS * 0.5 + hclk_stretch_ns) * 1ns);
      hclk_stretch_ns = 0.0;
    end
  end

  // hclk edge at which each reset pin last moved, so edge n after it is that count plus n
  longint bus_rise_edge = 0;
  longint core_fall_edge = 0;
  longint core_rise_edge = 0;
  bit bus_reset_struck = 1'b0;

  always @(negedge hresetn) begin
    bus_reset_struck = 1'b1;
    #0.1ns;
    if (checks_on && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail("bus side not idle at once when hresetn falls");
  end

  function automatic void drive_hresetn(bit level);
    hresetn = level;
    if (level)
      bus_rise_edge = hclk_edges;
  endfunction

  function automatic void drive_core_rst_n(bit level);
    core_rst_n = level;
    if (level)
      core_rise_edge = hclk_edges;
    else
      core_fall_edge = hclk_edges;
  endfunction

  // reset pins move clear of every clock edge, so the order of events is defined
  function automatic real clear_of_edges(real instant);
    real result = instant;
    for (int step = 0; step < 40; step++) begin
      real core_offset = wrap(result, period_ns * 0.5);
      real bus_offset = wrap(result - hclk_rise_ns, HCLK_NS * 0.5);
      if (core_offset > EDGE_CLEARANCE_NS && core_offset < period_ns * 0.5 - EDGE_CLEARANCE_NS
          && bus_offset > EDGE_CLEARANCE_NS && bus_offset < HCLK_NS * 0.5 - EDGE_CLEARANCE_NS)
        break;
      result += 0.25;
    end
    return result;
  endfunction

  task automatic wait_until(real instant);
    if (instant > now_ns())
      #((instant - now_ns()) * 1ns);
  endtask

  // AHB-Lite master
  typedef struct {
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    longint address_edge;
    longint end_edge;
  } transfer_t;

  bit bus_busy = 1'b0;

  task automatic drive_idle();
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hwdata = '0;
  endtask

  // one NONSEQ transfer whose address phase ends at hclk edge at_edge, or at the next free edge for 0.
  // hresetn resets the master too, so the transfer is dropped when it falls
  task automatic transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                          input longint at_edge, output transfer_t result);
    result.data = '0;
    result.error = 1'b0;
    result.aborted = 1'b0;
    result.waits = 0;
    result.address_edge = 0;
    result.end_edge = 0;

    if (at_edge == 0) begin
      if (hclk)
        @(negedge hclk);
    end else begin
      forever begin
        if (hclk_edges >= at_edge) begin
          fail($sformatf("bench: transfer meant for hclk edge %0d is late", at_edge));
          break;
        end
        if (hclk_edges == at_edge - 1 && !hclk)
          break;
        @(negedge hclk);
      end
    end

    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = SIZE_WORD;
    result.address_edge = hclk_edges + 1;
    @(posedge hclk or negedge hresetn);
    if (!hresetn) begin
      drive_idle();
      result.aborted = 1'b1;
      return;
    end
    bus_busy = 1'b1;

    @(negedge hclk or negedge hresetn);
    if (hresetn) begin
      hsel = 1'b0;
      haddr = '0;
      htrans = TRANS_IDLE;
      hwrite = 1'b0;
      hwdata = write ? data : '0;
    end
    while (hresetn && !hreadyout) begin
      result.waits++;
      if (result.waits > 200) begin
        fail($sformatf("no answer to the transfer at %h", address));
        break;
      end
      @(negedge hclk or negedge hresetn);
    end
    if (!hresetn) begin
      drive_idle();
      bus_busy = 1'b0;
      result.aborted = 1'b1;
      return;
    end

    result.error = hresp;
    result.data = hrdata;
    result.end_edge = hclk_edges + 1;
    @(posedge hclk or negedge hresetn);
    drive_idle();
    bus_busy = 1'b0;
    if (!hresetn) begin
      result.aborted = 1'b1;
      return;
    end
    if ((write || result.error) && result.data !== '0)
      fail($sformatf("hrdata %h on a write or an ERROR at %h", result.data, address));
  endtask

  task automatic read_expect(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] care,
                             input string what);
    transfer_t result;
    transfer(1'b0, address, '0, 0, result);
    if (result.error || result.aborted)
      fail($sformatf("%s: read of %h ended with %s", what, address, result.error ? "ERROR" : "reset"));
    else if ((result.data & care) !== (expected & care))
      fail($sformatf("%s: %h reads %h, expected %h in %h", what, address, result.data, expected, care));
  endtask

  task automatic write_okay(input logic [31:0] address, input logic [31:0] data, input string what);
    transfer_t result;
    transfer(1'b1, address, data, 0, result);
    if (result.error || result.aborted)
      fail($sformatf("%s: write of %h ended with %s", what, address, result.error ? "ERROR" : "reset"));
  endtask

  // two transfers, the second address phase held through the first data phase
  task automatic pipelined_pair(input bit first_write, input logic [31:0] first_address, input logic [2:0] first_size,
                                input bit second_write, input logic [31:0] second_address, input logic [31:0] second_data,
                                output transfer_t first, output transfer_t second);
    transfer_t result [2];
    logic [31:0] address [2] = '{first_address, second_address};
    bit write [2] = '{first_write, second_write};
    logic [31:0] data [2] = '{32'hDEAD_BEEF, second_data};

    if (hclk)
      @(negedge hclk);
    hsel = 1'b1;
    haddr = first_address;
    htrans = TRANS_NONSEQ;
    hwrite = first_write;
    hsize = first_size;
    @(posedge hclk);
    bus_busy = 1'b1;

    for (int index = 0; index < 2; index++) begin
      result[index] = '{default: 0};
      result[index].address_edge = hclk_edges;
      @(negedge hclk);
      if (index == 0) begin
        haddr = second_address;
        hwrite = second_write;
        hsize = SIZE_WORD;
      end else begin
        hsel = 1'b0;
        haddr = '0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
      end
      hwdata = write[index] ? data[index] : '0;
      while (!hreadyout) begin
        result[index].waits++;
        if (result[index].waits > 200) begin
          fail($sformatf("no answer to the pipelined transfer at %h", address[index]));
          break;
        end
        @(negedge hclk);
      end
      result[index].error = hresp;
      result[index].data = hrdata;
      result[index].end_edge = hclk_edges + 1;
      @(posedge hclk);
      if ((write[index] || result[index].error) && result[index].data !== '0)
        fail($sformatf("hrdata %h on a pipelined write or ERROR at %h", result[index].data, address[index]));
    end
    drive_idle();
    bus_busy = 1'b0;
    first = result[0];
    second = result[1];
  endtask

  // a transfer answered with ERROR and one taken in the second cycle of that ERROR
  task automatic expect_after_error(input bit first_write, input logic [31:0] first_address, input logic [2:0] first_size,
                                    input bit second_write, input logic [31:0] second_address, input logic [31:0] second_data,
                                    input bit second_error, input string what, output transfer_t second);
    transfer_t first;
    string got = "OKAY";
    string expected = "OKAY";
    pipelined_pair(first_write, first_address, first_size, second_write, second_address, second_data, first, second);
    if (!first.error)
      fail($sformatf("%s: first transfer at %h with size %b got OKAY", what, first_address, first_size));
    if (second.error)
      got = "ERROR";
    if (second_error)
      expected = "ERROR";
    if (second.error != second_error)
      fail($sformatf("%s: transfer at %h in the second ERROR cycle got %s after %0d wait cycles, expected %s", what,
                     second_address, got, second.waits, expected));
    else if (!second_error && second.waits == 0)
      fail($sformatf("%s: transfer at %h in the second ERROR cycle answered with no wait state", what, second_address));
  endtask

  // bus protocol, sampled between the rising edges
  bit previous_first = 1'b0;

  always @(negedge hclk) begin
    if (checks_on) begin
      if (!hresetn) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail("bus side not idle during hresetn");
      end else if (!bus_reset_struck) begin
        if (hresp === 1'b1 && hreadyout === 1'b1 && !previous_first)
          fail("ERROR response without its first cycle");
        if (previous_first && !(hresp === 1'b1 && hreadyout === 1'b1))
          fail("ERROR response without its second cycle");
        if (!bus_busy && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail("response without a transfer");
      end
    end
    previous_first = hresp === 1'b1 && hreadyout === 1'b0;
    bus_reset_struck = !hresetn;
  end

  // registers and what they read back
  function automatic logic [31:0] mask_address(int word);
    return ADDRESS_MASK + 32'(4 * word);
  endfunction

  function automatic logic [31:0] threshold_address(int partition);
    return 32'h900 + 32'(32'h200 * partition);
  endfunction

  function automatic logic [31:0] link_cfg_address(int link);
    return 32'h800 + 32'(32'h200 * (link / LINKS_PER_PARTITION)) + 32'(8 * (link % LINKS_PER_PARTITION));
  endfunction

  function automatic bit is_threshold(logic [31:0] address);
    return address[11] && address[8:0] == 9'h100;
  endfunction

  function automatic bit is_link_cfg(logic [31:0] address);
    return address[11] && !address[8] && !address[2];
  endfunction

  function automatic logic [31:0] care_bits(logic [31:0] address);
    return is_link_cfg(address) ? LINK_CFG_CARE : 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] written_image(logic [31:0] address, logic [31:0] data);
    if (is_threshold(address))
      return {16'd0, data[15:0]};
    if (is_link_cfg(address)) begin
      if (data[5:0] < 6'(DELAY_MIN))
        return 32'(DELAY_MIN);
      if (data[5:0] > 6'(DELAY_MAX))
        return 32'(DELAY_MAX);
      return {26'd0, data[5:0]};
    end
    return data;
  endfunction

  function automatic logic [31:0] reset_image(logic [31:0] address);
    if (is_threshold(address))
      return 32'(THRESHOLD_RESET);
    if (is_link_cfg(address))
      return 32'(DELAY_RESET);
    return '0;
  endfunction

  logic [31:0] model [logic [31:0]];

  function automatic logic [31:0] model_of(logic [31:0] address);
    if (!model.exists(address))
      return reset_image(address);
    return model[address];
  endfunction

  function automatic void reset_model();
    model.delete();
  endfunction

  function automatic bit same_image(logic [31:0] address, logic [31:0] value, logic [31:0] image);
    return (value & care_bits(address)) === (image & care_bits(address));
  endfunction

  // write data whose image differs from the old one, from the reset value, from 0 and from ID
  function automatic logic [31:0] fresh_data(logic [31:0] address);
    logic [31:0] data;
    logic [31:0] image;
    for (int attempt = 0; attempt < 64; attempt++) begin
      data = random_word();
      image = written_image(address, data);
      if (image != model_of(address) && image != reset_image(address) && image != '0 && image != ID_VALUE)
        break;
    end
    return data;
  endfunction

  task automatic write_model(input logic [31:0] address, input logic [31:0] data, input string what);
    write_okay(address, data, what);
    model[address] = written_image(address, data);
  endtask

  // targets of one trial
  function automatic logic [31:0] top_target(int trial);
    return mask_address((7 * trial + 3) % MASK_WORDS);
  endfunction

  function automatic logic [31:0] partition_target(int trial);
    if (trial % 2 == 0)
      return threshold_address((trial / 2) % PARTITIONS);
    return link_cfg_address((37 * trial + 5) % LINKS);
  endfunction

  function automatic bit access_writes(int access);
    return access == ACCESS_TOP_WRITE || access == ACCESS_PARTITION_WRITE;
  endfunction

  function automatic bit access_top(int access);
    return access == ACCESS_TOP_WRITE || access == ACCESS_TOP_READ;
  endfunction

  function automatic string access_name(int access);
    case (access)
      ACCESS_TOP_WRITE: return "top write";
      ACCESS_TOP_READ: return "top read";
      ACCESS_PARTITION_WRITE: return "partition write";
      default: return "partition read";
    endcase
  endfunction

  // the next address edge lands phase_ns after a rising core_clk edge; returns its time
  task automatic align_phase(input real phase_ns, output real address_ns);
    real next_rise;
    @(posedge hclk);
    next_rise = now_ns() + HCLK_NS;
    hclk_stretch_ns = wrap(phase_ns - (next_rise - period_ns * 0.5), period_ns);
    address_ns = next_rise + hclk_stretch_ns;
  endtask

  // cycles of the swept transfer that a reset fell in, counted from its address edge
  bit hclk_cycle_hit [64];
  bit core_cycle_hit [128];

  function automatic void clear_hits();
    hclk_cycle_hit = '{default: 1'b0};
    core_cycle_hit = '{default: 1'b0};
  endfunction

  function automatic void mark_hit(real address_ns, real fall_ns);
    int bus_cycle = int'($floor((fall_ns - address_ns) / HCLK_NS));
    int core_cycle = int'($floor((fall_ns - period_ns * 0.5) / period_ns) - $floor((address_ns - period_ns * 0.5) / period_ns));
    if (bus_cycle >= 0 && bus_cycle < 64)
      hclk_cycle_hit[bus_cycle] = 1'b1;
    if (core_cycle >= 0 && core_cycle < 128)
      core_cycle_hit[core_cycle] = 1'b1;
  endfunction

  // one reset pulse of the minimum length
  task automatic reset_pulse(input bit bus, input real address_ns, input real delta_ns);
    real fall_ns = clear_of_edges(address_ns + delta_ns);
    real rise_ns;
    wait_until(fall_ns);
    if (bus)
      drive_hresetn(1'b0);
    else
      drive_core_rst_n(1'b0);
    mark_hit(address_ns, fall_ns);
    rise_ns = clear_of_edges(fall_ns + RESET_NS);
    wait_until(rise_ns);
    if (bus)
      drive_hresetn(1'b1);
    else
      drive_core_rst_n(1'b1);
  endtask

  // start-up
  task automatic boot();
    #50ns;
    drive_core_rst_n(1'b0);
    drive_hresetn(1'b0);
    wait_until(clear_of_edges(now_ns() + 2.0 * RESET_NS));
    drive_hresetn(1'b1);
    drive_core_rst_n(1'b1);
    checks_on = 1'b1;
    repeat (4) @(negedge hclk);
    reset_model();
  endtask

  // sweep statistics
  int trials = 0;
  int dropped = 0;
  int done_whole = 0;
  int refused = 0;
  int answered_late = 0;
  int third_edge_okay = 0;
  int third_edge_total = 0;
  int refused_low = 0;
  int refused_released = 0;

  // hresetn alone: bus side idle at once, a write done whole or not at all, core registers kept,
  // and the transfer at the third edge after the release served normally
  task automatic bus_reset_trial(input int access, input int trial, input real phase_ns, input real delta_ns);
    bit write = access_writes(access);
    logic [31:0] target = access_top(access) ? top_target(trial) : partition_target(trial);
    logic [31:0] witness = access_top(access) ? partition_target(trial + 1) : top_target(trial + 1);
    logic [31:0] old_image = model_of(target);
    logic [31:0] data = write ? fresh_data(target) : '0;
    logic [31:0] new_image = written_image(target, data);
    logic [31:0] second;
    real address_ns;
    transfer_t swept;
    transfer_t first;
    string where;

    align_phase(phase_ns, address_ns);
    where = $sformatf("%s of %h, hresetn %0.2f ns after the address edge (phase %0.2f)",
                      access_name(access), target, delta_ns, phase_ns);
    fork
      transfer(write, target, data, 0, swept);
      reset_pulse(1'b1, address_ns, delta_ns);
    join
    trials++;

    if (swept.aborted) begin
      dropped++;
    end else begin
      if (swept.error)
        fail($sformatf("%s: ERROR before the reset", where));
      if (!write && !same_image(target, swept.data, old_image))
        fail($sformatf("%s: read %h before the reset, expected %h", where, swept.data, old_image));
    end

    // first transfer the slave can see, at the third edge after the release
    if (write)
      transfer(1'b0, target, '0, bus_rise_edge + 3, first);
    else
      transfer(1'b0, witness, '0, bus_rise_edge + 3, first);
    if (first.error || first.aborted) begin
      fail($sformatf("%s: read at the third edge after the release ended with %s", where, first.error ? "ERROR" : "reset"));
    end else if (write) begin
      if (!swept.aborted && !same_image(target, first.data, new_image))
        fail($sformatf("%s: write got OKAY but reads %h, expected %h", where, first.data, new_image));
      else if (!same_image(target, first.data, old_image) && !same_image(target, first.data, new_image))
        fail($sformatf("%s: reads %h, neither the old %h nor the new %h", where, first.data, old_image, new_image));
      if (same_image(target, first.data, new_image)) begin
        model[target] = new_image;
        if (swept.aborted)
          done_whole++;
      end
    end else if (!same_image(witness, first.data, model_of(witness))) begin
      fail($sformatf("%s: %h reads %h at the third edge, expected %h", where, witness, first.data, model_of(witness)));
    end

    // a later pair is exact
    second = fresh_data(target);
    write_model(target, second, where);
    read_expect(target, model_of(target), care_bits(target), where);
  endtask

  // answer the specification gives a transfer taken at hclk edge address_edge around a core reset
  function automatic int core_answer(longint address_edge, bit risen);
    longint after_fall = address_edge - core_fall_edge;
    longint after_rise = address_edge - core_rise_edge;
    if (!risen || after_rise <= 0)
      return after_fall >= 4 ? ANSWER_ERROR : ANSWER_EITHER;
    if (after_rise <= 2)
      return ANSWER_ERROR;
    if (after_rise == 3)
      return ANSWER_EITHER;
    return ANSWER_OKAY;
  endfunction

  bit core_pulse_done = 1'b0;

  // core_rst_n alone: the outstanding transfer ends with ERROR unless answered in its last three cycles,
  // ERROR while the flag is up, core registers at their reset values, and no request replayed
  task automatic core_reset_trial(input int access, input int trial, input real phase_ns, input real delta_ns);
    bit write = access_writes(access);
    logic [31:0] target = access_top(access) ? top_target(trial) : partition_target(trial);
    logic [31:0] old_image = model_of(target);
    logic [31:0] data = write ? fresh_data(target) : '0;
    logic [31:0] second;
    int probe_edge = 1 + trial % 3;
    int expected;
    longint first_edge;
    logic [31:0] first_address;
    logic [31:0] first_image;
    real address_ns;
    transfer_t swept;
    transfer_t probe;
    string where;

    align_phase(phase_ns, address_ns);
    where = $sformatf("%s of %h, core_rst_n %0.2f ns after the address edge (phase %0.2f)",
                      access_name(access), target, delta_ns, phase_ns);
    core_pulse_done = 1'b0;
    fork
      begin
        reset_pulse(1'b0, address_ns, delta_ns);
        core_pulse_done = 1'b1;
      end
      begin
        transfer(write, target, data, 0, swept);

        // refused while the pin is low
        wait (!core_rst_n || core_pulse_done);
        while (!core_pulse_done) begin
          transfer(1'b0, ADDRESS_ID, '0, 0, probe);
          expected = core_answer(probe.address_edge, core_rst_n);
          if (expected == ANSWER_ERROR && !probe.error)
            fail($sformatf("%s: read with the pin low for %0d edges got OKAY", where, probe.address_edge - core_fall_edge));
          if (!probe.error && probe.data !== ID_VALUE)
            fail($sformatf("%s: ID read with the pin low got OKAY with %h", where, probe.data));
          if (probe.error)
            refused_low++;
          if (core_rst_n)
            break;
        end
      end
    join
    trials++;

    // outcome of the swept transfer, edges counted from the pin's fall
    if (swept.aborted) begin
      fail($sformatf("%s: transfer ended by hresetn", where));
    end else if (swept.end_edge > core_fall_edge) begin
      if (!swept.error && swept.end_edge - core_fall_edge > 3)
        fail($sformatf("%s: OKAY at edge %0d after the pin fell, later than its last three cycles", where,
                       swept.end_edge - core_fall_edge));
      if (swept.error && swept.end_edge - core_fall_edge < 4)
        fail($sformatf("%s: ERROR ended at edge %0d after the pin fell, before the flag could rise", where,
                       swept.end_edge - core_fall_edge));
      if (swept.error && swept.end_edge - core_fall_edge > 6)
        fail($sformatf("%s: ERROR ended at edge %0d after the pin fell, after the flag had risen", where,
                       swept.end_edge - core_fall_edge));
      if (swept.error)
        refused++;
      else
        answered_late++;
    end else begin
      if (swept.error)
        fail($sformatf("%s: ERROR before the reset", where));
      done_whole++;
    end
    if (!swept.aborted && !swept.error && !write && !same_image(target, swept.data, old_image))
      fail($sformatf("%s: read got OKAY with %h, expected %h", where, swept.data, old_image));

    // after the release, refused until the flag falls
    if (core_rise_edge + probe_edge > hclk_edges) begin
      transfer(1'b0, ADDRESS_ID, '0, core_rise_edge + probe_edge, probe);
      expected = core_answer(probe.address_edge, 1'b1);
      if (expected == ANSWER_ERROR && !probe.error)
        fail($sformatf("%s: read at edge %0d after the release got OKAY", where, probe_edge));
      if (!probe.error && probe.data !== ID_VALUE)
        fail($sformatf("%s: ID read at edge %0d after the release got %h", where, probe_edge, probe.data));
      if (probe.error)
        refused_released++;
      if (probe_edge == 3) begin
        third_edge_total++;
        if (!probe.error)
          third_edge_okay++;
      end
    end

    // first transfer that must be served; a mask word reads 0 after the reset, like a stale write answer,
    // so ID goes first there
    first_edge = core_rise_edge + 4 > hclk_edges ? core_rise_edge + 4 : 0;
    first_address = reset_image(target) == '0 ? ADDRESS_ID : target;
    first_image = reset_image(target) == '0 ? ID_VALUE : reset_image(target);
    transfer(1'b0, first_address, '0, first_edge, probe);
    if (probe.error || probe.aborted)
      fail($sformatf("%s: read %0d edges after the release ended with ERROR", where, probe.address_edge - core_rise_edge));
    else if (!same_image(first_address, probe.data, first_image))
      fail($sformatf("%s: %h reads %h after the release, expected %h", where, first_address, probe.data, first_image));
    reset_model();
    if (first_address == ADDRESS_ID)
      read_expect(target, reset_image(target), care_bits(target), {where, ", after the reset"});

    // an exact pair
    second = fresh_data(target);
    write_model(target, second, where);
    read_expect(target, model_of(target), care_bits(target), where);
  endtask

  // reference transfer at the sweep's phase, to find its length
  task automatic measure_access(input int access, input int trial, input real phase_ns, output real length_ns);
    bit write = access_writes(access);
    logic [31:0] target = access_top(access) ? top_target(trial) : partition_target(trial);
    logic [31:0] data = fresh_data(target);
    real address_ns;
    transfer_t result;
    align_phase(phase_ns, address_ns);
    transfer(write, target, data, 0, result);
    if (result.error || result.aborted)
      fail($sformatf("reference %s of %h ended with ERROR", access_name(access), target));
    if (write)
      model[target] = written_image(target, data);
    else if (!same_image(target, result.data, model_of(target)))
      fail($sformatf("reference read of %h got %h, expected %h", target, result.data, model_of(target)));
    length_ns = (result.end_edge - result.address_edge) * HCLK_NS;
  endtask

  // mask words hold values unlike any stale answer
  task automatic fill_targets();
    for (int word = 0; word < MASK_WORDS; word++)
      write_model(mask_address(word), fresh_data(mask_address(word)), "fill");
  endtask

  // resets from the address edge to one hclk cycle past the end of the transfer: one in each hclk cycle,
  // or for a fine sweep one a quarter period after each rising core_clk edge
  task automatic sweep(input bit bus, input int access, input real phase_fraction, input bit fine, inout int trial);
    real phase_ns = phase_fraction * period_ns;
    real length_ns;
    real deltas [$];
    int bus_cycles;
    int core_cycles;
    int missed = 0;
    measure_access(access, trial, phase_ns, length_ns);
    deltas.push_back(0.5);
    if (fine) begin
      for (int cycle = 0; cycle < 64; cycle++) begin
        real delta_ns = (cycle + 0.25) * period_ns - phase_ns;
        if (delta_ns > 1.0 && delta_ns < length_ns + HCLK_NS)
          deltas.push_back(delta_ns);
      end
    end else begin
      for (int cycle = 1; cycle * HCLK_NS < length_ns + HCLK_NS; cycle++)
        deltas.push_back(0.5 + cycle * HCLK_NS);
    end

    clear_hits();
    foreach (deltas[index]) begin
      if (bus)
        bus_reset_trial(access, trial, phase_ns, deltas[index]);
      else
        core_reset_trial(access, trial, phase_ns, deltas[index]);
      trial++;
    end

    // every cycle up to the end edge got a reset
    bus_cycles = int'(length_ns / HCLK_NS) + 1;
    core_cycles = int'($floor((length_ns + HCLK_NS + phase_ns) / period_ns));
    for (int cycle = 0; cycle < bus_cycles; cycle++)
      if (!hclk_cycle_hit[cycle])
        missed++;
    if (fine)
      for (int cycle = 0; cycle < core_cycles; cycle++)
        if (!core_cycle_hit[cycle])
          missed++;
    if (missed != 0)
      fail($sformatf("bench: %0d cycles of the %s got no reset", missed, access_name(access)));
    $display("%s sweep, %s with the address edge %0.2f ns after core_clk: %0d ns transfer, %0d resets, %0d hclk%s cycles hit",
             bus ? "hresetn" : "core_rst_n", access_name(access), phase_ns, int'(length_ns), deltas.size(), bus_cycles,
             fine ? $sformatf(" and %0d core_clk", core_cycles) : "");
  endtask

  task automatic run_ahb_reset_sweep();
    int trial = 0;
    real bus_phase [4] = '{0.12, 0.38, 0.22, 0.62};
    real core_phase [4] = '{0.75, 0.87, 0.5, 0.07};
    watchdog_ns = 600000.0;
    boot();
    fill_targets();

    for (int access = 0; access < 4; access++)
      sweep(1'b1, access, bus_phase[access], access == ACCESS_PARTITION_WRITE, trial);
    $display("hresetn: %0d resets, %0d transfers dropped, %0d dropped writes done whole", trials, dropped, done_whole);

    trials = 0;
    done_whole = 0;
    for (int access = 0; access < 4; access++)
      sweep(1'b0, access, core_phase[access], access == ACCESS_PARTITION_READ, trial);
    $display("core_rst_n: %0d resets, %0d transfers ended before, %0d refused, %0d answered in their last cycles",
             trials, done_whole, refused, answered_late);
    $display("core_rst_n: ERROR for %0d reads with the pin low and %0d in the two edges after the release",
             refused_low, refused_released);
    $display("core_rst_n: reads at the third edge after the release served %0d of %0d", third_edge_okay, third_edge_total);
  endtask

  // map_strobe after the release: first high after core edge first_edge, then every fourth
  task automatic expect_strobes(input int first_edge, input string mode);
    for (int edge_number = 1; edge_number <= first_edge + 8; edge_number++) begin
      bit expected = edge_number >= first_edge && (edge_number - first_edge) % 4 == 0;
      @(posedge core_clk);
      @(negedge core_clk);
      if (map_strobe !== expected)
        fail($sformatf("%s: map_strobe %b after core edge %0d from the release, expected %b", mode, map_strobe,
                       edge_number, expected));
    end
  endtask

  task automatic release_both(input real hold_ns);
    wait_until(clear_of_edges(now_ns()));
    drive_core_rst_n(1'b0);
    drive_hresetn(1'b0);
    wait_until(clear_of_edges(now_ns() + hold_ns));
    drive_core_rst_n(1'b1);
    drive_hresetn(1'b1);
  endtask

  task automatic run_scan_reset();
    transfer_t unseen;
    transfer_t served;
    longint functional_end;
    longint test_end;
    watchdog_ns = 20000.0;
    #50ns;

    // functional mode: the slave cannot see a transfer before the third edge
    test_mode = 1'b0;
    release_both(RESET_NS);
    checks_on = 1'b1;
    fork
      expect_strobes(3, "functional mode");
      begin
        transfer(1'b0, threshold_address(0), '0, bus_rise_edge + 1, unseen);
        if (unseen.waits != 0 || unseen.error)
          fail($sformatf("functional mode: transfer at the first edge after the release was seen (%0d wait cycles)", unseen.waits));
        transfer(1'b0, threshold_address(0), '0, bus_rise_edge + 3, served);
        if (served.error || served.data !== 32'(THRESHOLD_RESET))
          fail($sformatf("functional mode: THRESHOLD read at the third edge got %s with %h", served.error ? "ERROR" : "OKAY", served.data));
        functional_end = served.end_edge - bus_rise_edge;
      end
    join
    $display("functional mode: read taken at hclk edge 3 after the release ends at edge %0d", functional_end);

    for (int partition = 0; partition < PARTITIONS; partition++)
      write_okay(threshold_address(partition), 32'(200 + partition), "before the reset in test mode");
    write_okay(mask_address(0), 32'h0F0F_F0F0, "before the reset in test mode");
    write_okay(link_cfg_address(LINKS - 1), 32'd50, "before the reset in test mode");
    read_expect(threshold_address(2), 32'd202, 32'hFFFF_FFFF, "before the reset in test mode");

    // test mode: both pins reach the logic straight, so the first edge already serves
    wait_until(clear_of_edges(now_ns()));
    drive_hresetn(1'b0);
    drive_core_rst_n(1'b0);
    #1ns;
    test_mode = 1'b1;
    release_both(RESET_NS);
    fork
      expect_strobes(1, "test mode");
      begin
        transfer(1'b0, threshold_address(0), '0, bus_rise_edge + 1, served);
        if (served.error || served.aborted)
          fail("test mode: read at the first edge after the release ended with ERROR");
        else if (served.waits == 0)
          fail("test mode: read at the first edge after the release was not seen");
        else if (served.data !== 32'(THRESHOLD_RESET))
          fail($sformatf("test mode: THRESHOLD reads %h at the first edge after the release", served.data));
        test_end = served.end_edge - bus_rise_edge;
      end
    join
    $display("test mode: read taken at hclk edge 1 after the release ends at edge %0d", test_end);
    if (test_end >= functional_end)
      fail($sformatf("test mode: first read ends at edge %0d, no sooner than %0d in functional mode", test_end, functional_end));

    // reset values
    read_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "test mode");
    read_expect(ADDRESS_LINKS, 32'(LINKS), 32'hFFFF_FFFF, "test mode");
    read_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "test mode");
    read_expect(ADDRESS_ARRIVAL, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "test mode");
    read_expect(mask_address(0), 32'h0, 32'hFFFF_FFFF, "test mode");
    for (int partition = 1; partition < PARTITIONS; partition++)
      read_expect(threshold_address(partition), 32'(THRESHOLD_RESET), 32'hFFFF_FFFF, "test mode");
    read_expect(link_cfg_address(LINKS - 1), 32'(DELAY_RESET), LINK_CFG_CARE, "test mode");

    // and the registers still take writes
    write_okay(threshold_address(3), 32'h0001_2345, "test mode");
    read_expect(threshold_address(3), 32'h0000_2345, 32'hFFFF_FFFF, "test mode");
  endtask

  task automatic run_ahb_error_pipeline();
    logic [31:0] link_cfg = link_cfg_address(LINKS - 1);
    logic [31:0] data;
    transfer_t second;
    watchdog_ns = 20000.0;
    boot();
    write_model(mask_address(0), fresh_data(mask_address(0)), "before the ERROR pairs");
    write_model(link_cfg, fresh_data(link_cfg), "before the ERROR pairs");

    // size, alignment and map errors, each with a transfer behind it
    expect_after_error(1'b0, ADDRESS_ID + 2, SIZE_WORD, 1'b0, ADDRESS_ID, '0, 1'b0, "read after an unaligned read", second);
    if (second.data !== ID_VALUE)
      fail($sformatf("ID read in the second ERROR cycle reads %h", second.data));
    expect_after_error(1'b1, ADDRESS_MASK, SIZE_BYTE, 1'b0, ADDRESS_LINKS, '0, 1'b0, "read after a byte write", second);
    if (second.data !== 32'(LINKS))
      fail($sformatf("LINKS read in the second ERROR cycle reads %h", second.data));

    data = fresh_data(mask_address(3));
    expect_after_error(1'b1, ADDRESS_MASK + 1, SIZE_WORD, 1'b1, mask_address(3), data, 1'b0, "write after an unaligned write",
                       second);
    model[mask_address(3)] = written_image(mask_address(3), data);
    read_expect(mask_address(3), model_of(mask_address(3)), 32'hFFFF_FFFF, "MASK[3] written in the second ERROR cycle");
    read_expect(mask_address(0), model_of(mask_address(0)), 32'hFFFF_FFFF, "MASK[0] after a byte write with a write behind it");

    expect_after_error(1'b1, ADDRESS_MASK + 2, SIZE_WORD, 1'b0, ADDRESS_ID + 1, '0, 1'b1,
                       "unaligned read after an unaligned write", second);
    expect_after_error(1'b0, ADDRESS_UNMAPPED, SIZE_WORD, 1'b0, link_cfg, '0, 1'b0, "read after an unmapped read", second);
    if (!same_image(link_cfg, second.data, model_of(link_cfg)))
      fail($sformatf("LINK_CFG read in the second ERROR cycle reads %h, expected %h", second.data, model_of(link_cfg)));

    // with the core in reset, both refused
    wait_until(clear_of_edges(now_ns()));
    drive_core_rst_n(1'b0);
    repeat (4) @(negedge hclk);
    expect_after_error(1'b0, ADDRESS_ID, SIZE_WORD, 1'b0, ADDRESS_LINKS, '0, 1'b1, "read after a read with the core in reset",
                       second);
    wait_until(clear_of_edges(now_ns()));
    drive_core_rst_n(1'b1);
    reset_model();
    transfer(1'b0, ADDRESS_ID, '0, core_rise_edge + 4, second);
    if (second.error)
      fail("ID read after the core reset ended with ERROR");
    else if (second.data !== ID_VALUE)
      fail($sformatf("ID read after the core reset reads %h", second.data));
  endtask

  // watchdog
  initial begin
    #1ns;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= longint'(seed) * 64'h0000_0100_0000_01B3;
    void'(random_word());
    case (test_name)
      "ahb_reset_sweep": run_ahb_reset_sweep();
      "scan_reset": run_scan_reset();
      "ahb_error_pipeline": run_ahb_error_pipeline();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    repeat (4) @(negedge hclk);
    $display("run %s: %0d errors", test_name, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
