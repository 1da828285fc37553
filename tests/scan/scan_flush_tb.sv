// ============================================================================
// scan_flush_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int LIMIT  = 300;
  localparam int SHIFTS = LIMIT + 100;

  logic                   clk     = 1'b0;
  logic                   rst_n   = 1'b1;
  logic                   scan_en = 1'b0;
  logic [`SCAN_WIDTH-1:0] scan_in = '0;
  logic [`SCAN_WIDTH-1:0] scan_out;

  logic [31:0]            lfsr [CHAINS];
  logic [SHIFTS-1:0]      sent [CHAINS];
  logic [SHIFTS-1:0]      seen [CHAINS];
  int                     failures = 0;

  `DUT u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Shift and record
  // --------------------------------------------------------------------------

  // Each chain gets its own LFSR sequence, so that a chain crossed with
  // another one cannot match.
  task automatic shift(input int seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h2545f491);
    end
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[FIRST_CHAIN+chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[FIRST_CHAIN+chain] = lfsr[chain][0];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  function automatic bit aligned(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < SHIFTS; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle-delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check(input string phase);
    int measured;
    bit invert;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      invert   = 1'b0;
      for (int delay = 1; delay < SHIFTS - 64 && measured < 0; delay++) begin
        if (aligned(chain, delay, EXPECTED_INVERT[chain])) begin
          measured = delay;
          invert   = EXPECTED_INVERT[chain];
        end else if (aligned(chain, delay, !EXPECTED_INVERT[chain])) begin
          measured = delay;
          invert   = !EXPECTED_INVERT[chain];
        end
      end

      if (measured < 0) begin
        $display("%s chain %3d  length   -  expected %3d  FAIL  pattern never seen", phase, FIRST_CHAIN + chain, EXPECTED_LENGTH[chain]);
        failures++;
      end else if (measured != EXPECTED_LENGTH[chain] || invert != EXPECTED_INVERT[chain] || measured > LIMIT) begin
        $display("%s chain %3d  length %3d  expected %3d  inverted %0d  expected %0d  FAIL", phase, FIRST_CHAIN + chain, measured, EXPECTED_LENGTH[chain], invert, EXPECTED_INVERT[chain]);
        failures++;
      end else begin
        $display("%s chain %3d  length %3d  inverted %0d  PASS", phase, FIRST_CHAIN + chain, measured, invert);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    shift(1);
    check("shift  ");

    // One capture edge, then shift the captured state out
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    shift(2);
    check("capture");

    if (failures == 0) begin
      $display("PASS scan flush, %0d chains", CHAINS);
    end else begin
      $display("FAIL scan flush, %0d failures", failures);
    end
    $finish;
  end

endmodule
