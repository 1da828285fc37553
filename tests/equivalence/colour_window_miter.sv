// ============================================================================
// colour_window_miter.sv : 16-port level and one colouring mutant
// ============================================================================

module colour_window_miter #(
  parameter int WINDOW = 3
) (
  input logic         clk,
  input logic         rst_n,
  input logic [47:0]  lane_bank,
  input logic [31:0]  even_bank_lane,
  input logic [23:0]  odd_bank_lane,
  input logic [191:0] step,
  input logic [27:0]  step_even,
  input logic [55:0]  step_head
);

  // ==========================================================================
  // Both levels
  // ==========================================================================

  logic [7:0]  gold_lane_swap;
  logic [7:0]  gold_bank_swap;
  logic [23:0] gold_upper_destination;
  logic [23:0] gold_upper_source;
  logic [23:0] gold_lower_destination;
  logic [23:0] gold_lower_source;
  logic [7:0]  mutant_lane_swap;
  logic [7:0]  mutant_bank_swap;
  logic [23:0] mutant_upper_destination;
  logic [23:0] mutant_upper_source;
  logic [23:0] mutant_lower_destination;
  logic [23:0] mutant_lower_source;

  level16_gold u_gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_bank        (lane_bank),
    .even_bank_lane   (even_bank_lane),
    .odd_bank_lane    (odd_bank_lane),
    .step             (step),
    .step_even        (step_even),
    .step_head        (step_head),
    .lane_swap        (gold_lane_swap),
    .bank_swap        (gold_bank_swap),
    .upper_destination(gold_upper_destination),
    .upper_source     (gold_upper_source),
    .lower_destination(gold_lower_destination),
    .lower_source     (gold_lower_source)
  );

  level16_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_bank        (lane_bank),
    .even_bank_lane   (even_bank_lane),
    .odd_bank_lane    (odd_bank_lane),
    .step             (step),
    .step_even        (step_even),
    .step_head        (step_head),
    .lane_swap        (mutant_lane_swap),
    .bank_swap        (mutant_bank_swap),
    .upper_destination(mutant_upper_destination),
    .upper_source     (mutant_upper_source),
    .lower_destination(mutant_lower_destination),
    .lower_source     (mutant_lower_source)
  );

  // ==========================================================================
  // Windows
  // ==========================================================================

  // The script ties each probe to one level's window registers. Entry k of
  // window t is probe bits 24 * (t - 1) + 4 * k and up. The level's inputs
  // are free, and only this rule binds them: from the second edge on, the
  // mutant's window holds no two lanes of one input switch (colour_perm.sby
  // proves it for every lane to bank permutation, and the mutant leaves the
  // windows as they are).
  logic [167:0] gold_window;
  logic [167:0] mutant_window;
  logic         loaded = 1'b0;

  always_ff @(posedge clk)
    loaded <= 1'b1;

  always_comb
    if (loaded)
      for (int j = 0; j < 6; j++)
        for (int k = 0; k < 6; k++)
          if (j != k) begin
            assume ((gold_window[24*(WINDOW - 1) + 4*j +: 4] ^ gold_window[24*(WINDOW - 1) + 4*k +: 4]) != 4'd1);
            assume ((mutant_window[24*(WINDOW - 1) + 4*j +: 4] ^ mutant_window[24*(WINDOW - 1) + 4*k +: 4]) != 4'd1);
          end

  // ==========================================================================
  // Settings compare
  // ==========================================================================

  logic [1:0] age = '0;

  always_ff @(posedge clk)
    if (age != 2'd2)
      age <= age + 2'd1;

  always_comb
    if (age == 2'd2) begin
      assert (gold_lane_swap == mutant_lane_swap);
      assert (gold_bank_swap == mutant_bank_swap);
      assert (gold_upper_destination == mutant_upper_destination);
      assert (gold_upper_source == mutant_upper_source);
      assert (gold_lower_destination == mutant_lower_destination);
      assert (gold_lower_source == mutant_lower_source);
    end

endmodule
