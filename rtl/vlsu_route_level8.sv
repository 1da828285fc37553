// ============================================================================
// vlsu_route_level8.sv : looping algorithm, 8-port level
// ============================================================================

module vlsu_route_level8 (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0][2:0] destination,
  input  logic [7:0][2:0] source,
  output logic [3:0]      in_swap,
  output logic [3:0]      out_swap,
  output logic [3:0]      destination_high_q,
  output logic [7:6][2:1] destination_q,
  output logic [7:0][2:1] source_q
);

  // Loops hold at most four ports of one colour, and the window from
  // step^-1(p) to step^2(p) covers them.
  logic [7:0][2:0] step1;
  logic [3:0][2:0] step2;
  logic [3:0]      colour;

  function automatic logic [2:0] lower(logic [2:0] a, logic [2:0] b);
    return a < b ? a : b;
  endfunction

  always_comb begin
    logic [2:0] lowest;
    for (int p = 0; p < 8; p++)
      step1[p] = source[destination[p ^ 1] ^ 3'd1];
    for (int k = 0; k < 4; k++) begin
      step2[k]  = step1[step1[2*k]];
      lowest    = lower(lower(3'(2*k), step1[2*k]), lower(step1[2*k + 1] ^ 3'd1, step2[k]));
      colour[k] = lowest[0];
    end
  end

  logic [3:0] bank_side;

  always_comb begin
    logic [2:0] head;
    for (int k = 0; k < 4; k++) begin
      head         = source[2*k];
      bank_side[k] = colour[head[2:1]] ^ head[0];
    end
  end

  // The settings leave the center as route_lane_set and route_bank_set, so
  // they are held straight in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_swap  <= '0;
      out_swap <= '0;
    end else begin
      in_swap  <= colour;
      out_swap <= bank_side;
    end
  end

  // The 4-port level reads bit 2 of the destinations at ports 0 to 3, the
  // destinations at ports 6 and 7, and the sources, all without bit 0
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      destination_high_q[p] <= destination[p][2];
    for (int p = 6; p < 8; p++)
      destination_q[p] <= destination[p][2:1];
    for (int p = 0; p < 8; p++)
      source_q[p] <= source[p][2:1];
  end

endmodule
