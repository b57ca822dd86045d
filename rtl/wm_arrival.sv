// Sequencer arrivals. An arrival is registered at the port, checked against
// its slot's state in the next cycle, and applied or dropped as a protocol
// error from a command register in the cycle after. An arrival that cannot
// go at once (a new or further query for a slot whose records may still be
// read, a return whose stack read cannot start, or one that another arrival
// goes ahead of) moves into a small parking store while later arrivals go
// on. Parked arrivals leave oldest first as their holds end, and an arrival
// never passes an older one for its own slot.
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

  localparam int PARK_ENTRIES = 4;

  arrival_t inbox;
  arrival_t parked [PARK_ENTRIES];
  arrival_t chosen;
  arrival_t command;
  logic     inbox_valid;
  logic     [PARK_ENTRIES-1:0] parked_valid;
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

  logic job_own;
  logic inbox_job;
  logic [PARK_ENTRIES-1:0] parked_job;

  assign job_own = (job_mask & ~job_xmask & ~job_fmask) != '0;
  assign inbox_job = job_valid && ((job_slot == inbox.wave && job_own) || (job_partner == inbox.wave && job_xmask != '0) || (job_source == inbox.wave && job_fmask != '0));

  logic inbox_ok;
  logic inbox_blocked;
  logic [PARK_ENTRIES-1:0] parked_ok;
  logic [PARK_ENTRIES-1:0] parked_blocked;
  logic [PARK_ENTRIES-1:0] parked_behind;
  logic [PARK_ENTRIES-1:0] parked_go;
  logic [PARK_ENTRIES-1:0] inbox_behind;

  assign {inbox_ok, inbox_blocked} = judge(inbox.kind, inbox.wave, group_valid, slot_depth, busy, inbox_job, command_valid && command.wave == inbox.wave, pop_ready, pop_loading_next, inbox.mask == '0);

  // Entries are kept in age order, oldest at 0, and each waits behind an
  // older entry for its own slot.
  for (genvar entry = 0; entry < PARK_ENTRIES; entry++) begin : g_judge
    assign parked_job[entry] = job_valid && ((job_slot == parked[entry].wave && job_own) || (job_partner == parked[entry].wave && job_xmask != '0) || (job_source == parked[entry].wave && job_fmask != '0));
    assign {parked_ok[entry], parked_blocked[entry]} = judge(parked[entry].kind, parked[entry].wave, group_valid, slot_depth, busy, parked_job[entry], command_valid && command.wave == parked[entry].wave, pop_ready, pop_loading_next, parked[entry].mask == '0);
    assign inbox_behind[entry] = parked_valid[entry] && parked[entry].wave == inbox.wave;
    if (entry == 0) begin : g_first
      assign parked_behind[entry] = 1'b0;
    end else begin : g_later
      logic [entry-1:0] older_same;
      for (genvar older = 0; older < entry; older++) begin : g_older
        assign older_same[older] = parked_valid[older] && parked[older].wave == parked[entry].wave;
      end
      assign parked_behind[entry] = |older_same;
    end
    assign parked_go[entry] = parked_valid[entry] && !parked_blocked[entry] && !parked_behind[entry];
  end

  // Order: the oldest parked arrival that can go, then the inbox. An inbox
  // arrival that cannot go moves into the first free entry.
  logic [PARK_ENTRIES-1:0] apply_entry;
  logic [PARK_ENTRIES-1:0] shift;
  logic [PARK_ENTRIES-1:0] kept_valid;
  logic [PARK_ENTRIES-1:0] insert;
  logic [PARK_ENTRIES-1:0] parked_load;
  logic apply_parked;
  logic apply_inbox;
  logic park_inbox;
  logic apply;
  logic chosen_ok;
  logic accept;
  logic inbox_valid_next;
  logic [PARK_ENTRIES-1:0] parked_valid_next;

  assign apply_entry = parked_go & ~(parked_go - 1'b1);
  assign apply_parked = parked_go != '0;
  assign apply_inbox = inbox_valid && !apply_parked && inbox_behind == '0 && !inbox_blocked;
  assign park_inbox = inbox_valid && !apply_inbox && !kept_valid[PARK_ENTRIES-1];
  assign apply = apply_parked || apply_inbox;

  always_comb begin
    chosen = inbox;
    chosen_ok = inbox_ok;
    for (int entry = PARK_ENTRIES - 1; entry >= 0; entry--) begin
      if (apply_entry[entry]) begin
        chosen = parked[entry];
        chosen_ok = parked_ok[entry];
      end
    end
  end

  // Compaction: entries above the one applied move down by one
  for (genvar entry = 0; entry < PARK_ENTRIES; entry++) begin : g_order
    if (entry == 0) begin : g_first
      assign shift[entry] = apply_entry[entry];
    end else begin : g_later
      assign shift[entry] = shift[entry-1] || apply_entry[entry];
    end
    if (entry == PARK_ENTRIES - 1) begin : g_last
      assign kept_valid[entry] = parked_valid[entry] && !shift[entry];
    end else begin : g_inner
      assign kept_valid[entry] = shift[entry] ? parked_valid[entry+1] : parked_valid[entry];
    end
    if (entry == 0) begin : g_insert_first
      assign insert[entry] = park_inbox && !kept_valid[entry];
    end else begin : g_insert_later
      assign insert[entry] = park_inbox && !kept_valid[entry] && kept_valid[entry-1];
    end
    assign parked_load[entry] = insert[entry] || (shift[entry] && parked_valid[entry]);
  end

  assign accept = seq_valid && seq_ready;
  assign inbox_valid_next = (inbox_valid && !apply_inbox && !park_inbox) || accept;
  assign parked_valid_next = kept_valid | insert;

  always_ff @(posedge clk) begin
    if (rst) begin
      inbox_valid <= 1'b0;
      parked_valid <= '0;
      command_valid <= 1'b0;
      seq_ready <= 1'b0;
      seq_applied <= 1'b0;
      seq_applied_wave <= '0;
    end else begin
      inbox_valid <= inbox_valid_next;
      parked_valid <= parked_valid_next;
      command_valid <= apply;
      seq_ready <= !(inbox_valid_next && parked_valid_next[PARK_ENTRIES-1]);
      seq_applied <= command_valid;
      seq_applied_wave <= command_valid ? command.wave : 6'd0;
    end
  end

  logic inbox_clk;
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

  for (genvar entry = 0; entry < PARK_ENTRIES; entry++) begin : g_parked
    logic parked_clk;

    wm_clock_gate u_parked_gate (
      .clk         (clk),
      .enable      (parked_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (parked_clk)
    );

    // Each entry is its own register behind its own gate, so the array
    // is only read here and no tool takes it for a memory.
    arrival_t stored;

    if (entry == PARK_ENTRIES - 1) begin : g_last
      always_ff @(posedge parked_clk) begin
        stored <= inbox;
      end
    end else begin : g_inner
      always_ff @(posedge parked_clk) begin
        stored <= insert[entry] ? inbox : parked[entry+1];
      end
    end

    assign parked[entry] = stored;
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
  parked_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) (parked_valid & (parked_valid + 1'b1)) == '0);
  pop_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) pop_valid |-> pop_ready);

endmodule
