// Partner search for the picked slot. Cycle 4 copies the picked slot's state
// into a picture register that every slot reads, and in cycle 5 each slot at
// the same program counter counts the lanes it could exchange: lanes still
// traversing in the picked slot where it holds a ready thread. Cycle 6 takes
// the largest count, the oldest slot on ties, as the partner. The picture
// travels with the pipeline and takes in the picked slot's commits.
module wm_matcher
  import wm_pkg::*;
#(
  parameter int WAVE_SLOTS = 48
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  picked_valid,
  input  logic                                  picked_fallback,
  input  logic [WAVE_SLOTS-1:0]                 picked,
  input  logic [5:0]                            picked_slot,

  input  logic [WAVE_SLOTS-1:0][31:0]           slot_pc,
  input  logic [WAVE_SLOTS-1:0][31:0]           slot_group,
  input  logic [WAVE_SLOTS-1:0][31:0]           slot_ready,
  input  logic [WAVE_SLOTS-1:0][31:0]           slot_traversing,
  input  logic [WAVE_SLOTS-1:0][31:0]           slot_displaced,
  input  logic [WAVE_SLOTS-1:0][31:0]           slot_swappable,
  input  logic [WAVE_SLOTS-1:0][5:0]            slot_partner,
  input  logic [WAVE_SLOTS-1:0]                 borrowing,
  input  logic [WAVE_SLOTS-1:0][5:0]            slot_source,
  input  logic [WAVE_SLOTS-1:0][4:0]            slot_depth,
  input  logic [WAVE_SLOTS-1:0][31:0]           slot_stamp,
  input  logic [WAVE_SLOTS-1:0]                 displaced_any,
  input  logic [WAVE_SLOTS-1:0]                 incoming,
  input  logic [WAVE_SLOTS-1:0]                 group_valid,
  input  logic [WAVE_SLOTS-1:0]                 partner_ok,
  input  logic [WAVE_SLOTS-1:0]                 in_flight,
  input  logic [WAVE_SLOTS-1:0]                 spoiled,
  input  logic [WAVE_SLOTS-1:0]                 reserved,
  input  logic [WAVE_SLOTS-1:0][WAVE_SLOTS-1:0] older,

  input  logic [15:0]                           commit_valid,
  input  logic [15:0][5:0]                      commit_slot,
  input  logic [15:0]                           commit_lane_hi,

  input  logic                                  cfg_swap_enable,
  input  logic [5:0]                            cfg_min_gain,

  output logic                                  picture_valid,
  output picture_t                              picture,
  output logic                                  partner_valid,
  output logic [WAVE_SLOTS-1:0]                 partner,
  output logic                                  partner_spoiled,
  output logic [WAVE_SLOTS-1:0]                 same_pc
);

  picture_t picked_state;
  picture_t broadcast;
  picture_t counted;
  logic     broadcast_valid;
  logic     counted_valid;
  logic     picked_incoming;

  // Cycle 4: copy of the picked slot. Its foreign lanes are its source's
  // displaced lanes, and after a swap without a proceed its own displaced
  // lanes hold threads borrowed from its partner.
  always_comb begin
    picked_state = '0;
    picked_state.fallback = picked_fallback;
    picked_state.slot = picked_slot;
    picked_incoming = 1'b0;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      if (picked[slot]) begin
        picked_state.pc = picked_state.pc | slot_pc[slot];
        picked_state.group = picked_state.group | slot_group[slot];
        picked_state.ready = picked_state.ready | slot_ready[slot];
        picked_state.traversing = picked_state.traversing | slot_traversing[slot];
        picked_state.source = picked_state.source | slot_source[slot];
        picked_state.depth = picked_state.depth | slot_depth[slot];
        picked_state.stamp = picked_state.stamp | slot_stamp[slot];
        picked_state.displaced_any = picked_state.displaced_any | displaced_any[slot];
        picked_incoming = picked_incoming | incoming[slot];
        picked_state.lender = picked_state.lender | slot_partner[slot];
        if (borrowing[slot]) begin
          picked_state.borrowed = picked_state.borrowed | slot_displaced[slot];
        end
      end
    end
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      if (picked_incoming && picked_state.source == 6'(slot)) begin
        picked_state.foreign = picked_state.foreign | slot_displaced[slot];
      end
    end
  end

  // Stage valids, and stage registers gated by them
  logic broadcast_clk;
  logic counted_clk;
  logic picture_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
      counted_valid <= 1'b0;
      picture_valid <= 1'b0;
    end else begin
      broadcast_valid <= picked_valid;
      counted_valid <= broadcast_valid;
      picture_valid <= counted_valid;
    end
  end

  wm_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (picked_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast <= track(picked_state, slot_commits(picked_slot, commit_valid, commit_slot, commit_lane_hi));
  end

  // Cycle 5: compare and count in every slice
  logic [31:0]                offer;
  logic [WAVE_SLOTS-1:0]      pc_equal;
  logic [WAVE_SLOTS-1:0][5:0]  gain_next;
  logic [WAVE_SLOTS-1:0][32:1] steps_next;
  logic [WAVE_SLOTS-1:0][32:1] steps;

  assign offer = broadcast.traversing & broadcast.group & ~broadcast.foreign;

  always_comb begin
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      pc_equal[slot] = broadcast_valid && group_valid[slot] && slot_pc[slot] == broadcast.pc && broadcast.slot != 6'(slot);
      gain_next[slot] = '0;
      if (!broadcast.displaced_any && partner_ok[slot] && pc_equal[slot]) begin
        gain_next[slot] = count_lanes(offer & slot_swappable[slot]);
      end
      for (int level = 1; level <= 32; level++) begin
        steps_next[slot][level] = gain_next[slot] >= 6'(level);
      end
    end
  end

  // Other slots at the picked slot's program counter, for the select's
  // fallback pick
  always_ff @(posedge clk) begin
    if (rst) begin
      steps <= '0;
      same_pc <= '0;
    end else begin
      steps <= steps_next;
      same_pc <= pc_equal;
    end
  end

  wm_clock_gate u_counted_gate (
    .clk         (clk),
    .enable      (broadcast_valid),
    .test_enable (scan_en),
    .gated_clk   (counted_clk)
  );

  always_ff @(posedge counted_clk) begin
    counted <= track(broadcast, slot_commits(broadcast.slot, commit_valid, commit_slot, commit_lane_hi));
  end

  // Cycle 6: largest gain, oldest partner on ties
  logic [WAVE_SLOTS-1:0]        candidate;
  logic [WAVE_SLOTS-1:0][32:1]  at_least;
  logic [33:1]                  reached;
  logic [32:1]                  top;
  logic [WAVE_SLOTS-1:0]        best;
  logic [WAVE_SLOTS-1:0]        winner;
  logic [5:0]                   minimum_gain;
  logic                         enough;

  assign candidate = ~in_flight & ~reserved;

  // Thermometer of the gains present. A slot is among the best when its own
  // thermometer reaches the top step, which avoids encoding the maximum. The
  // steps are registered in cycle 5, which keeps the compare out of the loop
  // through the partner's reservation.
  always_comb begin
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      for (int level = 1; level <= 32; level++) begin
        at_least[slot][level] = candidate[slot] && steps[slot][level];
      end
    end
    reached[33] = 1'b0;
    for (int level = 1; level <= 32; level++) begin
      reached[level] = 1'b0;
      for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
        reached[level] = reached[level] | at_least[slot][level];
      end
    end
    for (int level = 1; level <= 32; level++) begin
      top[level] = reached[level] && !reached[level + 1];
    end
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      best[slot] = |(at_least[slot] & top);
    end
  end

  // Gain of the best partner against the minimum, from the thermometer
  assign minimum_gain = cfg_min_gain == '0 ? 6'd1 : cfg_min_gain;
  always_comb begin
    enough = 1'b0;
    for (int level = 1; level <= 32; level++) begin
      if (minimum_gain == 6'(level)) begin
        enough = counted_valid && cfg_swap_enable && reached[level];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      winner[slot] = best[slot];
      for (int other = 0; other < WAVE_SLOTS; other++) begin
        if (best[other] && older[other][slot]) begin
          winner[slot] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partner_valid <= 1'b0;
      partner <= '0;
    end else begin
      partner_valid <= enough;
      partner <= enough ? winner : '0;
    end
  end

  // A fallback pick that is already reserved or spoiled will be deferred, so
  // its own reservation must not spoil its partner's decision. Of two
  // adjacent fallback flights that choose each other, the earlier one swaps.
  logic counted_spoiled;

  always_comb begin
    counted_spoiled = 1'b0;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      if (counted.slot == 6'(slot)) begin
        counted_spoiled = counted.fallback && (spoiled[slot] || reserved[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partner_spoiled <= 1'b0;
    end else begin
      partner_spoiled <= counted_valid && counted_spoiled;
    end
  end

  wm_clock_gate u_picture_gate (
    .clk         (clk),
    .enable      (counted_valid),
    .test_enable (scan_en),
    .gated_clk   (picture_clk)
  );

  always_ff @(posedge picture_clk) begin
    picture <= track(counted, slot_commits(counted.slot, commit_valid, commit_slot, commit_lane_hi));
  end

  winner_one_hot: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) $onehot0(winner) && (enough -> winner != '0));
  partner_not_picked_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !enough || (winner & (WAVE_SLOTS'(1) << counted.slot)) == '0);

endmodule
