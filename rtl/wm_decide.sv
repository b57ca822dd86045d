// Stall, proceed or swap for the picked slot, in two cycles. Cycle 7 reads
// the partner's current ready lanes, forms the exchange mask against the
// picture of the picked slot and counts it. Cycle 8 weighs the gain, the
// proceed threshold and the timeout with and without the swap, and sends the
// outcome to the scoreboard, the stack, the lane map, write-back and issue.
module wm_decide
  import wm_pkg::*;
#(
  parameter int WAVE_SLOTS = 48
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        picture_valid,
  input  picture_t                    picture,
  input  logic                        partner_valid,
  input  logic [WAVE_SLOTS-1:0]       partner,
  input  logic                        partner_spoiled,
  input  logic [WAVE_SLOTS-1:0][31:0] slot_swappable,
  input  logic [WAVE_SLOTS-1:0]       partner_ok,
  input  logic [WAVE_SLOTS-1:0]       in_flight,
  input  logic [WAVE_SLOTS-1:0]       spoiled,
  input  logic [WAVE_SLOTS-1:0][31:0] slot_pc,

  input  logic [15:0]                 commit_valid,
  input  logic [15:0][5:0]            commit_tag,
  input  logic [15:0]                 commit_lane_hi,
  input  logic [15:0][5:0]            commit_slot,
  input  logic [31:0]                 now,

  input  logic                        cfg_swap_enable,
  input  logic [5:0]                  cfg_min_gain,
  input  logic [5:0]                  cfg_proceed_threshold,
  input  logic [15:0]                 cfg_timeout,

  output logic                        decision_valid,
  output logic                        decision_fallback,
  output logic [5:0]                  decision_slot,
  output logic [5:0]                  decision_partner,
  output logic                        decision_swap,
  output logic [31:0]                 decision_swap_lanes,
  output logic                        decision_proceed,
  output logic [31:0]                 decision_proceed_lanes,
  output logic                        decision_push,
  output logic                        decision_backoff,
  output logic                        decision_returned,
  output logic                        decision_loan,
  output logic [5:0]                  decision_lender,
  output logic [WAVE_SLOTS-1:0]       reserved,

  output logic                        push_valid,
  output logic [5:0]                  push_slot,
  output logic [3:0]                  push_depth,
  output logic [127:0]                push_entry,

  input  logic                        job_space,
  output logic                        job_valid,
  output logic [5:0]                  job_slot,
  output logic [31:0]                 job_mask,
  output logic [5:0]                  job_partner,
  output logic [31:0]                 job_xmask,
  output logic [5:0]                  job_source,
  output logic [31:0]                 job_fmask,

  input  logic                        swap_space,
  output logic                        swap_valid,
  output logic [5:0]                  swap_a,
  output logic [5:0]                  swap_b,
  output logic [31:0]                 swap_x,

  output logic                        iss_valid,
  input  logic                        iss_ready,
  output logic [5:0]                  iss_wave,
  output logic [31:0]                 iss_pc,
  output logic [31:0]                 iss_mask,
  output logic                        iss_swap,
  output logic [5:0]                  iss_partner,

  output logic                        count_decision,
  output logic                        count_proceed,
  output logic                        count_swap,
  output logic                        count_stall,
  output logic                        count_split
);

  typedef struct packed {
    logic        fallback;
    logic [5:0]  slot;
    logic [31:0] pc;
    logic [31:0] group;
    logic [31:0] stamp;
    logic [5:0]  source;
    logic [4:0]  depth;
    logic [31:0] foreign;
    logic [31:0] borrowed;
    logic [5:0]  lender;
    logic [31:0] ready_group;
    logic [31:0] traversing_group;
    logic [31:0] exchange;
    logic [5:0]  gain;
    logic [5:0]  ready_count;
    logic        complete_plain;
    logic        complete_swap;
    logic        foreign_traversing;
    logic        timed_out;
    logic        swap_allowed;
    logic        late_commit;
    logic [5:0]  partner_slot;
  } counted_t;

  // Cycle 7: partner lanes, exchange mask and counts
  logic [31:0] partner_lanes;
  logic        partner_free;
  logic [5:0]  partner_slot;
  logic [31:0] offer;
  logic [31:0] waited;
  counted_t    first;
  counted_t    second;
  logic        second_valid;
  logic        second_clk;
  logic [WAVE_SLOTS-1:0] second_partner;

  always_comb begin
    partner_lanes = '0;
    partner_free = 1'b0;
    partner_slot = '0;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      if (partner[slot]) begin
        partner_lanes = partner_lanes | slot_swappable[slot];
        partner_free = partner_free | partner_ok[slot];
        partner_slot = partner_slot | 6'(slot);
      end
    end
  end

  assign offer = picture.traversing & picture.group & ~picture.foreign;
  assign waited = now - picture.stamp;

  always_comb begin
    first.fallback = picture.fallback;
    first.slot = picture.slot;
    first.pc = picture.pc;
    first.group = picture.group;
    first.stamp = picture.stamp;
    first.source = picture.source;
    first.depth = picture.depth;
    first.foreign = picture.foreign;
    first.borrowed = picture.borrowed;
    first.lender = picture.lender;
    first.ready_group = picture.ready & picture.group;
    first.traversing_group = picture.traversing & picture.group;
    first.exchange = offer & partner_lanes & ~tagged_lanes(picture.slot, commit_valid, commit_tag, commit_lane_hi);
    first.gain = count_lanes(first.exchange);
    first.ready_count = count_lanes(first.ready_group);
    first.complete_plain = first.traversing_group == '0;
    first.complete_swap = (first.traversing_group & ~first.exchange) == '0;
    first.foreign_traversing = (picture.foreign & first.traversing_group) != '0;
    first.timed_out = waited[31:16] != '0 || waited[15:0] >= cfg_timeout;
    first.swap_allowed = partner_valid && partner_free && !picture.displaced_any;
    first.late_commit = slot_commits(picture.slot, commit_valid, commit_slot, commit_lane_hi) != '0;
    first.partner_slot = partner_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
      second_partner <= '0;
    end else begin
      second_valid <= picture_valid;
      second_partner <= partner;
    end
  end

  wm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (picture_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second <= first;
  end

  // Cycle 8: decision
  logic [5:0]  minimum_gain;
  logic        conflict;
  logic        swap_ok;
  logic [6:0]  swap_count;
  logic [6:0]  threshold;
  logic        splittable;
  logic        proceed_plain;
  logic        proceed_swap;
  logic        use_swap;
  logic        proceed;
  logic        issue_space;
  logic        issue_ok;
  logic        take;
  logic        take_swap;
  logic        complete;
  logic        stall;
  logic        deferred;
  logic [31:0] proceed_lanes;
  logic [31:0] pending;
  logic        overtaken;

  assign minimum_gain = cfg_min_gain == '0 ? 6'd1 : cfg_min_gain;
  assign conflict = (second.exchange & tagged_lanes(second.slot, commit_valid, commit_tag, commit_lane_hi)) != '0;
  // A swap is made when it fills a partial proceed, with or without its lanes
  // counted in, or at a fallback pick. At a preferred pick a swap that would
  // complete a group that otherwise waits, or leave the slot stalled, only
  // moves the wait into the partner and ties both slots' next queries to the
  // later wave, so it is not made.
  logic swap_qualifies;
  logic swap_fills;
  assign swap_qualifies = second.swap_allowed && cfg_swap_enable && second.gain >= minimum_gain && !conflict && swap_space;
  assign swap_fills = second.fallback || proceed_plain || (proceed_swap && !second.complete_swap);
  assign swap_ok = swap_qualifies && swap_fills;
  assign swap_count = {1'b0, second.ready_count} + {1'b0, second.gain};
  assign threshold = {1'b0, cfg_proceed_threshold};
  assign splittable = !second.foreign_traversing && second.depth < 5'(STACK_DEPTH);

  assign proceed_plain = second.complete_plain || (splittable && second.ready_group != '0 && ({1'b0, second.ready_count} >= threshold || second.timed_out));
  assign proceed_swap = second.complete_swap || (splittable && (swap_count >= threshold || second.timed_out));
  // The same as swap_ok ? proceed_swap : proceed_plain, since proceed_plain
  // implies proceed_swap, with the swap rule's flags taken from registers
  assign proceed = proceed_plain || (swap_qualifies && proceed_swap && (second.fallback || !second.complete_swap));

  // A fallback pick whose slot became a partner, or was picked again after a
  // commit, is decided as deferred, since its picture is stale. A partner
  // choice of this cycle counts only if that match will not be deferred.
  always_comb begin
    overtaken = 1'b0;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      if (second.slot == 6'(slot)) begin
        overtaken = second.fallback && (spoiled[slot] || second_partner[slot] || (partner[slot] && !partner_spoiled));
      end
    end
  end

  // A deferred proceed changes nothing, so it drops the swap too
  assign issue_ok = issue_space && job_space && !overtaken;
  assign take = second_valid && proceed && issue_ok;
  assign stall = second_valid && !proceed && !overtaken;
  assign deferred = second_valid && (proceed || overtaken) && !issue_ok;
  assign use_swap = swap_ok && !deferred;
  assign take_swap = second_valid && use_swap;
  assign complete = swap_ok ? second.complete_swap : second.complete_plain;

  assign proceed_lanes = swap_ok ? second.ready_group | second.exchange : second.ready_group;
  assign pending = swap_ok ? second.traversing_group & ~second.exchange : second.traversing_group;

  // Scoreboard updates
  assign decision_valid = second_valid;
  assign decision_fallback = second.fallback;
  assign decision_slot = second.slot;
  assign decision_partner = second.partner_slot;
  assign decision_swap = take_swap;
  assign decision_swap_lanes = second.exchange;
  assign decision_proceed = take;
  assign decision_proceed_lanes = proceed_lanes;
  // A proceed carries every borrowed lane, which ends the loan
  assign decision_returned = take && second.borrowed != '0;
  assign decision_loan = second.borrowed != '0;
  assign decision_lender = second.lender;
  assign decision_push = take && !complete;
  // No back-off when a commit of cycle 7 is missing from the picture
  assign decision_backoff = stall && !second.late_commit;
  // Partner reservation in both decision cycles
  assign reserved = partner | second_partner;

  // Stack push
  assign push_valid = take && !complete;
  assign push_slot = second.slot;
  assign push_depth = second.depth[3:0];
  assign push_entry = {pending, second.group, second.stamp, second.pc};

  // Write-back job and map update
  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      swap_valid <= 1'b0;
    end else begin
      job_valid <= take;
      swap_valid <= take_swap;
    end
  end

  // The job and swap registers are read only with their valids, so their
  // gates open for every decision and keep the proceed out of the enables.
  logic job_clk;

  wm_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_slot <= second.slot;
    job_mask <= proceed_lanes;
    job_partner <= use_swap ? second.partner_slot : second.borrowed != '0 ? second.lender : 6'd0;
    job_xmask <= use_swap ? second.exchange : second.borrowed & proceed_lanes;
    job_source <= second.source;
    // Foreign lanes are never exchanged, so the swap does not change this mask
    job_fmask <= second.foreign & second.ready_group;
  end

  logic swap_clk;

  wm_clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    swap_a <= second.slot;
    swap_b <= second.partner_slot;
    swap_x <= second.exchange;
  end

  // Issue register. A proceed needs it empty at the start of the cycle, so
  // iss_ready stays out of the decision path and every write-back burst
  // follows its issue.
  typedef struct packed {
    logic [5:0]  wave;
    logic [31:0] pc;
    logic [31:0] mask;
    logic        swap;
    logic [5:0]  partner;
  } issue_t;

  issue_t head;
  logic   head_valid;
  logic   head_clk;

  assign issue_space = !head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (take) begin
      head_valid <= 1'b1;
    end else if (iss_ready) begin
      head_valid <= 1'b0;
    end
  end

  wm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take || rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head <= '0;
    end else begin
      head <= '{wave: second.slot, pc: second.pc, mask: proceed_lanes, swap: use_swap, partner: use_swap ? second.partner_slot : 6'd0};
    end
  end

  assign iss_valid = head_valid;
  assign iss_wave = head.wave;
  assign iss_pc = head.pc;
  assign iss_mask = head.mask;
  assign iss_swap = head.swap;
  assign iss_partner = head.partner;

  // Status counts
  always_ff @(posedge clk) begin
    if (rst) begin
      count_decision <= 1'b0;
      count_proceed <= 1'b0;
      count_swap <= 1'b0;
      count_stall <= 1'b0;
      count_split <= 1'b0;
    end else begin
      count_decision <= second_valid;
      count_proceed <= take;
      count_swap <= take_swap;
      count_stall <= stall || deferred;
      count_split <= take && !complete;
    end
  end

  localparam int SLOT_BITS = $clog2(WAVE_SLOTS);

  partner_not_in_flight: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) take_swap |-> (in_flight & second_partner) == '0);
  partner_same_pc: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) take_swap |-> slot_pc[SLOT_BITS'(second.partner_slot)] == second.pc);
  issue_not_overwritten: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) take |-> !head_valid);

endmodule
