// Oldest-first pick of one eligible slot a cycle. The pick is marked in
// flight by the scoreboard at the same clock edge, so a slot picked in one
// cycle is never eligible in the next. Back-off lowers a slot's priority: in
// a cycle in which no other slot can be picked, the oldest slot that stalled
// at least 16 cycles ago is, so that a decision is still made every cycle.
// Such a fallback pick gives way when a commit makes the slot eligible again.
module wm_select #(
  parameter int WAVE_SLOTS = 48
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic [WAVE_SLOTS-1:0]                 group_valid,
  input  logic [WAVE_SLOTS-1:0]                 popping,
  input  logic [WAVE_SLOTS-1:0]                 in_flight,
  input  logic [WAVE_SLOTS-1:0]                 fallback_flight,
  input  logic [WAVE_SLOTS-1:0]                 fallback_deciding,
  input  logic [WAVE_SLOTS-1:0]                 reserved,
  input  logic [WAVE_SLOTS-1:0]                 backoff,
  input  logic [WAVE_SLOTS-1:0]                 backoff_late,
  input  logic [WAVE_SLOTS-1:0]                 same_pc,
  input  logic [WAVE_SLOTS-1:0][WAVE_SLOTS-1:0] older,

  output logic [WAVE_SLOTS-1:0]                 pick,
  output logic                                  pick_fallback,
  output logic                                  picked_valid,
  output logic                                  picked_fallback,
  output logic [WAVE_SLOTS-1:0]                 picked,
  output logic [5:0]                            picked_slot
);

  logic [WAVE_SLOTS-1:0] waiting;
  logic [WAVE_SLOTS-1:0] preferred;
  logic [WAVE_SLOTS-1:0] eligible;
  logic [WAVE_SLOTS-1:0] blocked;
  logic [5:0]            pick_slot;

  assign waiting = group_valid & ~popping & ~in_flight & ~reserved;
  // A slot whose fallback decision is being made waits for its outcome
  assign preferred = waiting & ~backoff & ~fallback_deciding;

  // The fallback leaves out slots that stalled less than 16 cycles ago and
  // slots at the program counter being matched, so that a likely partner is
  // seldom in flight when a swap could use it.
  assign eligible = preferred != '0 ? preferred : waiting & ~fallback_flight & backoff_late & ~same_pc;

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
  assign pick_fallback = preferred == '0;

  always_comb begin
    pick_slot = '0;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      pick_slot = pick_slot | (pick[slot] ? 6'(slot) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      picked_valid <= 1'b0;
      picked_fallback <= 1'b0;
      picked <= '0;
    end else begin
      picked_valid <= pick != '0;
      picked_fallback <= pick_fallback;
      picked <= pick;
    end
    picked_slot <= pick_slot;
  end

  pick_one_hot: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) $onehot0(pick));
  picked_not_eligible: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) (picked & eligible & ~(picked_fallback ? preferred : '0)) == '0);
  backoff_only_as_fallback: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) (pick & backoff) == '0 || preferred == '0);

endmodule
