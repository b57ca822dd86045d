// Oldest-first pick of one eligible slot a cycle. The pick is marked in
// flight by the scoreboard at the same clock edge, so a slot picked in one
// cycle is never eligible in the next.
module wm_select #(
  parameter int WAVE_SLOTS = 48
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic [WAVE_SLOTS-1:0]                 group_valid,
  input  logic [WAVE_SLOTS-1:0]                 popping,
  input  logic [WAVE_SLOTS-1:0]                 in_flight,
  input  logic [WAVE_SLOTS-1:0]                 reserved,
  input  logic [WAVE_SLOTS-1:0]                 backoff,
  input  logic [WAVE_SLOTS-1:0][WAVE_SLOTS-1:0] older,

  output logic [WAVE_SLOTS-1:0]                 pick,
  output logic                                  picked_valid,
  output logic [WAVE_SLOTS-1:0]                 picked,
  output logic [5:0]                            picked_slot
);

  logic [WAVE_SLOTS-1:0] eligible;
  logic [WAVE_SLOTS-1:0] blocked;
  logic [5:0]            pick_slot;

  assign eligible = group_valid & ~popping & ~in_flight & ~reserved & ~backoff;

  // A slot is blocked by any older eligible slot
  always_comb begin
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      blocked[slot] = 1'b0;
      for (int other = 0; other < WAVE_SLOTS; other++) begin
        blocked[slot] = blocked[slot] | (eligible[other] & older[other][slot]);
      end
    end
  end

  assign pick = eligible & ~blocked;

  always_comb begin
    pick_slot = '0;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      pick_slot = pick_slot | (pick[slot] ? 6'(slot) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      picked_valid <= 1'b0;
      picked <= '0;
    end else begin
      picked_valid <= pick != '0;
      picked <= pick;
    end
    picked_slot <= pick_slot;
  end

  pick_one_hot: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(pick));
  picked_not_eligible: assert property (@(posedge clk) disable iff (rst !== 1'b0) (picked & eligible) == '0);

endmodule
