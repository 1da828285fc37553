// ============================================================================
// vlsu_route_level4.sv : looping algorithm, 4-port and 2-port levels
// ============================================================================

module vlsu_route_level4 #(
  parameter bit LOWER  = 1'b0,
  parameter int COPIES = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0]                  half_in_swap,
  input  logic [3:0]                  half_out_swap,
  input  logic [3:0]                  half_destination_high,
  input  logic [7:6][2:1]             half_destination,
  input  logic [7:0][2:1]             half_source,
  output logic [COPIES-1:0][1:0]      first_swap,
  output logic [COPIES-1:0][1:0]      middle_swap,
  output logic [COPIES-1:0][1:0]      last_swap
);

  // Permutation of this quarter
  // Switch 0 never crosses, so the middle settings need only bit 1 of the
  // destinations at ports 0 and 1, and the loop step only the destination
  // at port 3.
  logic [1:0]      destination_high;
  logic [1:0]      destination_last;
  logic [3:0][1:0] source;

  always_comb begin
    for (int k = 0; k < 2; k++)
      destination_high[k] = half_in_swap[k] ^ LOWER ? half_destination_high[2*k + 1] : half_destination_high[2*k];
    destination_last = half_in_swap[3] ^ LOWER ? half_destination[7] : half_destination[6];
    for (int k = 0; k < 4; k++)
      source[k] = half_out_swap[k] ^ LOWER ? half_source[2*k + 1] : half_source[2*k];
  end

  // 4-port colours
  // Port 0 is the lowest of its own loop. A loop holds at most two ports of
  // one colour, so one step from port 2 finds the lowest port of its loop.
  logic [1:0] colour;

  always_comb begin
    logic [1:0] step;
    step      = source[destination_last ^ 2'd1];
    colour[0] = 1'b0;
    colour[1] = step < 2'd2 ? step[0] : 1'b0;
  end

  // Settings, 2-port level included
  logic [1:0] first_next;
  logic [1:0] middle_next;
  logic [1:0] last_next;

  always_comb begin
    logic [1:0] head;
    for (int k = 0; k < 2; k++) begin
      head          = source[2*k];
      first_next[k] = colour[k];
      last_next[k]  = colour[head[1]] ^ head[0];
    end
    middle_next[0] = colour[0] ? destination_high[1] : destination_high[0];
    middle_next[1] = colour[0] ? destination_high[0] : destination_high[1];
  end

  // Each copy drives one group of data bits. The reset holds the switches
  // straight until the routing pipeline has filled after reset, so that no
  // unknown setting steers a valid or write bit.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_swap[c]  <= '0;
        middle_swap[c] <= '0;
        last_swap[c]   <= '0;
      end else begin
        first_swap[c]  <= first_next;
        middle_swap[c] <= middle_next;
        last_swap[c]   <= last_next;
      end
    end
  end

endmodule
