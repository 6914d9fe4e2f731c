module tracker_window (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] sample_in,
  output logic [2:0] bits,
  output logic [1:0] bit_count,
  output logic [3:0] last_position,
  output logic [3:0] first_position,
  output logic [1:0] step,
  output logic [1:0] phase
);
  logic [4:0] window_count;
  logic       window_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      window_end <= 1'b0;
    end else begin
      window_count <= window_count + 5'd1;
      window_end <= (window_count == 5'd30);
    end
  end

  phase_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .sample_in(sample_in),
    .window_end(window_end),
    .bits(bits),
    .bit_count(bit_count),
    .last_position(last_position),
    .first_position(first_position),
    .step(step),
    .phase(phase)
  );
endmodule
