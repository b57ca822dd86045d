// Sequencer arrivals. An arrival is registered at the port, checked against
// its slot's state in the next cycle, and applied or dropped as a protocol
// error from a command register in the cycle after. A new or further query
// for a slot whose records may still be read waits in a one-entry parking
// register while other arrivals go on, and so does a return whose stack read
// cannot start. A return that passes the check starts its read at once.
module wm_arrival
  import wm_pkg::*;
#(
  parameter int WAVE_SLOTS = 48
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       seq_valid,
  output logic                       seq_ready,
  input  logic [1:0]                 seq_kind,
  input  logic [5:0]                 seq_wave,
  input  logic [31:0]                seq_pc,
  input  logic [31:0]                seq_mask,
  output logic                       seq_applied,
  output logic [5:0]                 seq_applied_wave,

  input  logic [WAVE_SLOTS-1:0]      group_valid,
  input  logic [WAVE_SLOTS-1:0][4:0] slot_depth,
  input  logic [WAVE_SLOTS-1:0]      displaced_any,
  input  logic [WAVE_SLOTS-1:0]      incoming,
  input  logic [WAVE_SLOTS-1:0]      tag_busy,

  input  logic                       job_valid,
  input  logic [5:0]                 job_slot,
  input  logic [31:0]                job_mask,
  input  logic [5:0]                 job_partner,
  input  logic [31:0]                job_xmask,
  input  logic [5:0]                 job_source,
  input  logic [31:0]                job_fmask,

  input  logic                       pop_ready,
  input  logic                       pop_loading_next,
  output logic                       pop_valid,
  output logic [5:0]                 pop_slot,
  output logic [3:0]                 pop_depth,

  output logic                       arrival_valid,
  output logic [1:0]                 arrival_kind,
  output logic [5:0]                 arrival_slot,
  output logic [31:0]                arrival_pc,
  output logic [31:0]                arrival_mask,
  output logic                       arrival_error
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  wave;
    logic [31:0] pc;
    logic [31:0] mask;
  } arrival_t;

  arrival_t inbox;
  arrival_t parked;
  arrival_t chosen;
  arrival_t command;
  logic     inbox_valid;
  logic     parked_valid;
  logic     command_valid;
  logic     command_ok;

  logic [WAVE_SLOTS-1:0] busy;

  assign busy = displaced_any | incoming | tag_busy;

  // State rules and holds for a waiting arrival. The write-back queue's busy
  // flags cover a job from the cycle after it shows in the job register, so
  // the register itself is checked here. The slot of the command being
  // applied waits a cycle, because its state is about to change.
  function automatic logic [1:0] judge(
    input logic [1:0]                 kind,
    input logic [5:0]                 wave,
    input logic [WAVE_SLOTS-1:0]      waiting,
    input logic [WAVE_SLOTS-1:0][4:0] depth,
    input logic [WAVE_SLOTS-1:0]      held,
    input logic                       job_hold,
    input logic                       same_slot,
    input logic                       stack_free,
    input logic                       entry_busy,
    input logic                       no_lanes
  );
    logic idle;
    logic empty;
    logic hold;
    logic ok;
    idle = 1'b0;
    empty = 1'b0;
    hold = 1'b0;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      if (wave == 6'(slot)) begin
        idle = !waiting[slot];
        empty = depth[slot] == '0;
        hold = held[slot] || job_hold;
      end
    end
    judge = 2'b00;
    case (kind)
      KIND_NEW: begin
        ok = idle && empty && !no_lanes;
        judge = {ok, same_slot || hold || entry_busy};
      end
      KIND_FURTHER: begin
        ok = idle && !no_lanes;
        judge = {ok, same_slot || hold || entry_busy};
      end
      KIND_RETURN: begin
        ok = idle && !empty;
        judge = {ok, same_slot || (ok && !stack_free)};
      end
      default: begin
        judge = {1'b0, same_slot};
      end
    endcase
  endfunction

  logic inbox_job;
  logic parked_job;
  logic job_own;

  assign job_own = (job_mask & ~job_xmask & ~job_fmask) != '0;
  assign inbox_job = job_valid && ((job_slot == inbox.wave && job_own) || (job_partner == inbox.wave && job_xmask != '0) || (job_source == inbox.wave && job_fmask != '0));
  assign parked_job = job_valid && ((job_slot == parked.wave && job_own) || (job_partner == parked.wave && job_xmask != '0) || (job_source == parked.wave && job_fmask != '0));

  logic inbox_ok;
  logic inbox_blocked;
  logic parked_ok;
  logic parked_blocked;
  assign {inbox_ok, inbox_blocked} = judge(inbox.kind, inbox.wave, group_valid, slot_depth, busy, inbox_job, command_valid && command.wave == inbox.wave, pop_ready, pop_loading_next, inbox.mask == '0);
  assign {parked_ok, parked_blocked} = judge(parked.kind, parked.wave, group_valid, slot_depth, busy, parked_job, command_valid && command.wave == parked.wave, pop_ready, pop_loading_next, parked.mask == '0);

  // Order: the parked arrival first, and the inbox never passes an arrival
  // for the same slot.
  logic apply_parked;
  logic inbox_same;
  logic apply_inbox;
  logic park_inbox;
  logic apply;
  logic chosen_ok;
  logic accept;
  logic inbox_valid_next;
  logic parked_valid_next;

  assign apply_parked = parked_valid && !parked_blocked;
  assign inbox_same = parked_valid && inbox.wave == parked.wave;
  assign apply_inbox = inbox_valid && !apply_parked && !inbox_same && !inbox_blocked;
  assign park_inbox = inbox_valid && inbox_blocked && !inbox_same && (!parked_valid || apply_parked);
  assign apply = apply_parked || apply_inbox;
  assign chosen = apply_parked ? parked : inbox;
  assign chosen_ok = apply_parked ? parked_ok : inbox_ok;

  assign accept = seq_valid && seq_ready;
  assign inbox_valid_next = (inbox_valid && !apply_inbox && !park_inbox) || accept;
  assign parked_valid_next = (parked_valid && !apply_parked) || park_inbox;

  always_ff @(posedge clk) begin
    if (rst) begin
      inbox_valid <= 1'b0;
      parked_valid <= 1'b0;
      command_valid <= 1'b0;
      seq_ready <= 1'b0;
      seq_applied <= 1'b0;
      seq_applied_wave <= '0;
    end else begin
      inbox_valid <= inbox_valid_next;
      parked_valid <= parked_valid_next;
      command_valid <= apply;
      seq_ready <= !(inbox_valid_next && parked_valid_next);
      seq_applied <= command_valid;
      seq_applied_wave <= command_valid ? command.wave : 6'd0;
    end
  end

  logic inbox_clk;
  logic parked_clk;
  logic command_clk;

  wm_clock_gate u_inbox_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (inbox_clk)
  );

  always_ff @(posedge inbox_clk) begin
    inbox <= '{kind: seq_kind, wave: seq_wave, pc: seq_pc, mask: seq_mask};
  end

  wm_clock_gate u_parked_gate (
    .clk         (clk),
    .enable      (park_inbox),
    .test_enable (scan_en),
    .gated_clk   (parked_clk)
  );

  always_ff @(posedge parked_clk) begin
    parked <= inbox;
  end

  wm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= chosen;
    command_ok <= chosen_ok;
  end

  // Effect in the scoreboard and stack pop
  assign arrival_valid = command_valid && command_ok;
  assign arrival_error = command_valid && !command_ok;
  assign arrival_kind = command.kind;
  assign arrival_slot = command.wave;
  assign arrival_pc = command.pc;
  assign arrival_mask = command.mask;

  assign pop_valid = apply && chosen_ok && chosen.kind == KIND_RETURN;
  assign pop_slot = chosen.wave;
  always_comb begin
    pop_depth = '0;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      if (chosen.wave == 6'(slot)) begin
        pop_depth = 4'(slot_depth[slot] - 5'd1);
      end
    end
  end

  inbox_never_lost: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) accept |-> !inbox_valid || apply_inbox || park_inbox);
  one_parked: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) park_inbox |-> !parked_valid || apply_parked);
  pop_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) pop_valid |-> pop_ready);

endmodule
