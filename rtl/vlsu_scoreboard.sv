// ============================================================================
// vlsu_scoreboard.sv : scoreboard queue, grant loop and grant register
// ============================================================================

module vlsu_scoreboard
  import vlsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Access at edge 3
  input  logic        access_valid,
  input  logic        access_load,
  input  logic [63:0] bank_num,
  input  logic [15:0] bank_perf,

  // Grant register
  output logic [15:0] grant_lanes,
  output logic [63:0] grant_bank,
  output logic        grant_last,
  output logic        grant_load
);

  // The head holds one credit outside the queue, so Q - 1 entries take every
  // access that can wait behind it.
  localparam int DEPTH   = QUEUE_ENTRIES - 1;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int PAIRS   = 16 * 15 / 2;

  // Register copies for the wide selects, one per group of four lanes for
  // the queue read and one per eighth of the head banks and pairs
  localparam int GROUPS  = 4;
  localparam int EIGHTHS = 8;

  // Lower-triangle pair index
  function automatic int pair(int lane, int lower);
    return lane * (lane - 1) / 2 + lower;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [DEPTH-1:0][63:0]       slot_bank_read;
  logic [DEPTH-1:0][15:0]       slot_perf_read;
  logic [DEPTH-1:0]             slot_load_read;
  logic [DEPTH-1:0]             write_slot;
  logic [GROUPS-1:0][PTR_W-1:0] read_pointer;
  logic [GROUPS-1:0][DEPTH-1:0] read_slot;
  logic [GROUPS-1:0]            queue_empty;
  logic [COUNT_W-1:0]           queue_count;
  logic [GROUPS-1:0]            pop;
  logic                         push;

  logic [63:0]                  queue_bank_out;
  logic [15:0]                  queue_perf_out;
  logic                         queue_load_out;
  logic [63:0]                  next_bank;
  logic [63:0]                  next_bank_copy;
  logic [15:0]                  next_perf;
  logic                         next_load;
  logic [PAIRS-1:0]             next_same;

  logic [15:0]                  head_pending;
  logic [EIGHTHS-1:0]           head_new;
  logic [EIGHTHS-1:0]           head_old;
  logic                         head_valid;
  logic [63:0]                  new_bank;
  logic                         new_load;
  logic [63:0]                  head_bank;
  logic                         head_load;
  logic [PAIRS-1:0]             new_same;
  logic [PAIRS-1:0]             old_same;
  logic [PAIRS-1:0]             head_same;

  logic [15:0]                  blocked;
  logic [15:0]                  grant;
  logic                         head_free;
  logic [GROUPS-1:0]            take;
  logic [15:0]                  taken_perf;

  // ==========================================================================
  // Grant loop
  // ==========================================================================

  // Lanes of the head that share a bank are registered as one bit per pair,
  // so the loop is only AND-OR logic on the pending vector.
  for (genvar lane = 1; lane < 16; lane++) begin : g_lane
    logic [lane-1:0] conflict;

    for (genvar lower = 0; lower < lane; lower++) begin : g_lower
      assign conflict[lower] = head_pending[lower] & head_same[pair(lane, lower)];
    end

    assign blocked[lane] = head_pending[lane] & (|conflict);
  end

  assign blocked[0]  = 1'b0;
  assign grant       = head_pending & ~blocked;
  assign head_free   = ~|blocked;
  assign head_valid  = head_new[0] | head_old[0];

  // ==========================================================================
  // Next access
  // ==========================================================================

  always_comb begin
    queue_bank_out = '0;
    queue_perf_out = '0;
    queue_load_out = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      queue_bank_out |= slot_bank_read[slot];
      queue_perf_out |= slot_perf_read[slot];
      queue_load_out |= slot_load_read[slot];
    end
  end

  // The queue is bypassed when empty
  for (genvar group = 0; group < GROUPS; group++) begin : g_next
    assign next_bank[16*group +: 16] = queue_empty[group] ? bank_num[16*group +: 16] : queue_bank_out[16*group +: 16];
    assign next_perf[4*group +: 4]   = queue_empty[group] ? bank_perf[4*group +: 4] : queue_perf_out[4*group +: 4];
    assign take[group]               = head_free & (access_valid | ~queue_empty[group]);
    assign taken_perf[4*group +: 4]  = next_perf[4*group +: 4] & {4{take[group]}};
  end

  assign next_load = queue_empty[0] ? access_load : queue_load_out;

  // A second copy of the bypass select, from another copy of the empty
  // flag, takes half of each lane's compares off the late bank_ path.
  for (genvar group = 0; group < GROUPS; group++) begin : g_copy
    assign next_bank_copy[16*group +: 16] = queue_empty[(group + 2) % GROUPS] ? bank_num[16*group +: 16]
                                                                           : queue_bank_out[16*group +: 16];
  end

  for (genvar lane = 1; lane < 16; lane++) begin : g_same
    for (genvar lower = 0; lower < lane; lower++) begin : g_lower
      if ((lane + lower) % 2 == 1) begin : g_odd
        assign next_same[pair(lane, lower)] = (next_bank[4*lane +: 4] == next_bank_copy[4*lower +: 4]);
      end else begin : g_even
        assign next_same[pair(lane, lower)] = (next_bank_copy[4*lane +: 4] == next_bank[4*lower +: 4]);
      end
    end
  end

  // ==========================================================================
  // Head access
  // ==========================================================================

  // A free head has no blocked lane, so the kept lanes and the taken
  // access merge with an OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pending <= '0;
    end else begin
      head_pending <= blocked | taken_perf;
    end
  end

  // The head banks and pairs load without an enable, which keeps the late
  // take off some 200 load enables. The new registers take the next access
  // every cycle, the grant register and old_same keep what the head used
  // last, and head_new or head_old picks one after the edge.
  for (genvar eighth = 0; eighth < EIGHTHS; eighth++) begin : g_head
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_new[eighth] <= 1'b0;
        head_old[eighth] <= 1'b0;
      end else begin
        head_new[eighth] <= take[eighth / 2];
        head_old[eighth] <= head_valid & ~head_free;
      end
    end

    assign head_bank[8*eighth +: 8] = (new_bank[8*eighth +: 8] & {8{head_new[eighth]}})
                                    | (grant_bank[8*eighth +: 8] & {8{head_old[eighth]}});

    for (genvar index = eighth; index < PAIRS; index += EIGHTHS) begin : g_pair
      assign head_same[index] = (new_same[index] & head_new[eighth])
                              | (old_same[index] & head_old[eighth]);
    end
  end

  assign head_load = (new_load & head_new[0]) | (grant_load & head_old[0]);

  always_ff @(posedge clk) begin
    new_bank <= next_bank;
    new_load <= next_load;
    new_same <= next_same;
    old_same <= head_same;
  end

  // ==========================================================================
  // Scoreboard queue
  // ==========================================================================

  assign push = access_valid & ~(head_free & queue_empty[0]);

  // Each entry is written on its own gated clock in place of a load enable
  // on every storage flip-flop. An arriving access is written at the write
  // slot even when it goes straight to the head, because that slot is then
  // free.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] bank;
    logic [15:0] perf;
    logic        load;

    vlsu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (access_valid & write_slot[slot]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bank <= bank_num;
      perf <= bank_perf;
      load <= access_load;
    end

    // Read select
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign slot_bank_read[slot][16*group +: 16] = bank[16*group +: 16] & {16{read_slot[group][slot]}};
      assign slot_perf_read[slot][4*group +: 4]   = perf[4*group +: 4] & {4{read_slot[group][slot]}};
    end

    assign slot_load_read[slot] = load & read_slot[0][slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot  <= DEPTH'(1);
      queue_count <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      queue_count <= queue_count + COUNT_W'(push) - COUNT_W'(pop[0]);
    end
  end

  // Read pointer and empty flag, one copy per group. The pointer is binary
  // so that pop loads only a few bits, and the one-hot slot is decoded after
  // the register.
  for (genvar group = 0; group < GROUPS; group++) begin : g_read
    assign pop[group] = head_free & ~queue_empty[group];

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[group] <= '0;
        queue_empty[group]  <= 1'b1;
      end else begin
        if (pop[group]) begin
          read_pointer[group] <= (read_pointer[group] == PTR_W'(DEPTH - 1)) ? '0 : read_pointer[group] + 1'b1;
        end
        queue_empty[group] <= ~push & (queue_count == COUNT_W'(pop[group]));
      end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_decode
      assign read_slot[group][slot] = (read_pointer[group] == PTR_W'(slot));
    end
  end

  // ==========================================================================
  // Grant register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_lanes <= '0;
      grant_last  <= 1'b0;
    end else begin
      grant_lanes <= grant;
      grant_last  <= head_valid & head_free;
    end
  end

  // Both head flags are low when idle, so the banks are zero then
  always_ff @(posedge clk) begin
    grant_bank <= head_bank;
    grant_load <= head_load;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push && !pop[0] |-> queue_count < COUNT_W'(DEPTH));

endmodule
