// Partner search for the picked slot. Cycle 4 copies the picked slot's state
// into a picture register that every slot slice reads. In cycle 5 each slice
// compares its program counter and counts the lanes it could exchange: lanes
// traversing in the picked slot where the slice holds a ready thread of its
// own group. Cycle 6 takes the largest count, the oldest slot on ties, and
// registers it as the partner, which reserves it for the two decision cycles. The picture follows the pipeline and takes in the picked
// slot's commits of every cycle, so the decision starts from current masks.
module wm_matcher
  import wm_pkg::*;
#(
  parameter int WAVE_SLOTS = 48
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  picked_valid,
  input  logic [WAVE_SLOTS-1:0]                 picked,
  input  logic [5:0]                            picked_slot,

  input  logic [WAVE_SLOTS-1:0][31:0]           slot_pc,
  input  logic [WAVE_SLOTS-1:0][31:0]           slot_group,
  input  logic [WAVE_SLOTS-1:0][31:0]           slot_ready,
  input  logic [WAVE_SLOTS-1:0][31:0]           slot_traversing,
  input  logic [WAVE_SLOTS-1:0][31:0]           slot_displaced,
  input  logic [WAVE_SLOTS-1:0][5:0]            slot_source,
  input  logic [WAVE_SLOTS-1:0][4:0]            slot_depth,
  input  logic [WAVE_SLOTS-1:0][31:0]           slot_stamp,
  input  logic [WAVE_SLOTS-1:0]                 displaced_any,
  input  logic [WAVE_SLOTS-1:0]                 incoming,
  input  logic [WAVE_SLOTS-1:0]                 partner_ok,
  input  logic [WAVE_SLOTS-1:0]                 in_flight,
  input  logic [WAVE_SLOTS-1:0]                 reserved,
  input  logic [WAVE_SLOTS-1:0][WAVE_SLOTS-1:0] older,

  input  logic [15:0]                           commit_valid,
  input  logic [15:0][5:0]                      commit_slot,
  input  logic [15:0]                           commit_lane_hi,

  input  logic                                  cfg_swap_enable,
  input  logic [5:0]                            cfg_min_gain,

  output picture_t                              picture,
  output logic                                  partner_valid,
  output logic [WAVE_SLOTS-1:0]                 partner
);

  picture_t picked_state;
  picture_t broadcast;
  picture_t counted;
  logic     picked_incoming;

  // Cycle 4: copy of the picked slot. Its foreign lanes are its source's
  // displaced lanes.
  always_comb begin
    picked_state = '0;
    picked_state.valid = picked_valid;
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
      end
    end
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      if (picked_incoming && picked_state.source == 6'(slot)) begin
        picked_state.foreign = picked_state.foreign | slot_displaced[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    broadcast <= track(picked_state, slot_commits(picked_slot, commit_valid, commit_slot, commit_lane_hi));
    if (rst) begin
      broadcast.valid <= 1'b0;
    end
  end

  // Cycle 5: compare and count in every slice
  logic [31:0]                offer;
  logic [WAVE_SLOTS-1:0][5:0] gain_next;
  logic [WAVE_SLOTS-1:0][5:0] gain;

  assign offer = broadcast.traversing & broadcast.group & ~broadcast.foreign;

  always_comb begin
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      gain_next[slot] = '0;
      if (broadcast.valid && !broadcast.displaced_any && partner_ok[slot] && slot_pc[slot] == broadcast.pc) begin
        gain_next[slot] = count_lanes(offer & slot_ready[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    gain <= gain_next;
    counted <= track(broadcast, slot_commits(broadcast.slot, commit_valid, commit_slot, commit_lane_hi));
    if (rst) begin
      gain <= '0;
      counted.valid <= 1'b0;
    end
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
  // thermometer reaches the top step, which avoids encoding the maximum.
  always_comb begin
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      for (int level = 1; level <= 32; level++) begin
        at_least[slot][level] = candidate[slot] && gain[slot] >= 6'(level);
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
  assign enough = counted.valid && cfg_swap_enable && (minimum_gain > 6'd32 ? 1'b0 : reached[minimum_gain]);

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
    partner_valid <= enough;
    partner <= enough ? winner : '0;
    picture <= track(counted, slot_commits(counted.slot, commit_valid, commit_slot, commit_lane_hi));
    if (rst) begin
      partner_valid <= 1'b0;
      partner <= '0;
      picture.valid <= 1'b0;
    end
  end

  winner_one_hot: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(winner) && (enough -> winner != '0));
  partner_not_picked_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0) !enough || winner[counted.slot] == 1'b0);

endmodule
