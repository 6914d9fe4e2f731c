module calibration_engine
  import laf_pkg::*;
#(
  localparam int ARRIVAL_INDEX_BITS = $clog2(LINKS_PER_PARTITION)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          cal_start,
  input  logic                          cal_go,
  input  logic [1:0]                    phase,
  input  logic                          map_strobe,
  input  logic [2*LINKS-1:0]            map_status,
  input  logic [ARRIVAL_INDEX_BITS-1:0] arrival_index,
  output logic [31:0]                   arrival_rdata,
  output logic                          cal_trigger,
  output logic                          cal_busy
);

  localparam int N = LINKS_PER_PARTITION;
  localparam logic [7:0] NOT_SEEN = 8'hff;
  localparam logic [7:0] LAST_CROSSING = 8'd254;

  logic start_q;
  logic armed;
  logic running;
  logic all_seen;
  logic [7:0] elapsed;
  logic start;
  logic clear;
  logic load;
  logic finish;
  logic update;
  logic [8*LINKS-1:0] arrival;
  logic [8*LINKS-1:0] arrival_next;
  logic [LINKS-1:0] seen;

  // start port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= cal_start;
    end
  end

  assign cal_busy = armed || running;
  assign start = !cal_busy && (start_q || cal_go);
  assign load = phase == 2'd0;
  assign finish = running && elapsed != 8'd0 && ((map_strobe && elapsed == LAST_CROSSING) || all_seen);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      armed <= 1'b0;
      running <= 1'b0;
      cal_trigger <= 1'b0;
      elapsed <= 8'd0;
    end else begin
      clear <= start;

      if (start) begin
        armed <= 1'b1;
      end else if (armed && load) begin
        armed <= 1'b0;
      end

      if (armed && load) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end

      if (load) begin
        cal_trigger <= armed;
      end

      if (armed && load) begin
        elapsed <= 8'd0;
      end else if (running && load) begin
        elapsed <= elapsed + 8'd1;
      end
    end
  end

  // the results are cleared from a register one cycle after the start,
  // because the clear reaches every arrival count along the strip. no count
  // can be recorded before the next load
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic hit;

    assign seen[l] = arrival[8*l +: 8] != NOT_SEEN;
    assign hit = running && map_strobe && elapsed != 8'd0 && !seen[l] && map_status[2*l +: 2] == STATUS_TEST;
    assign arrival_next[8*l +: 8] = clear ? NOT_SEEN : hit ? elapsed : arrival[8*l +: 8];
  end

  assign update = clear || (running && map_strobe);

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_slice
    logic arrival_clk;
    logic [8*N-1:0] slice;

    clock_gate u_gate (
      .clk(clk),
      .enable(update),
      .scan_en(scan_en),
      .gclk(arrival_clk)
    );

    always_ff @(posedge arrival_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice <= {N{NOT_SEEN}};
      end else begin
        slice <= arrival_next[8*N*p +: 8*N];
      end
    end

    assign arrival[8*N*p +: 8*N] = slice;
  end

  // all_seen is registered and still holds the last calibration's value in
  // the first cycles of a new one, which is why finish waits for the first
  // counted crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_seen <= 1'b0;
    end else begin
      all_seen <= &seen;
    end
  end

  assign arrival_rdata = arrival[32*arrival_index +: 32];

endmodule
