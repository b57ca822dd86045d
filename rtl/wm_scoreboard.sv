// Wave state of every slot in flops: program counter, current group, a ready
// and a traversing bit per lane, swap links, stack depth, back-off and age.
// A bank commit carries the tag of the slot that launched the ray, so it goes
// to the tag's partner when its lane is displaced there, and it is accepted
// only for a lane that is traversing in the receiving slot. A slot's foreign
// lanes are its source's displaced lanes and are not stored a second time.
// After a swap the origin holds the partner's threads in its displaced lanes
// until it proceeds, and the partner's records stay lent to it until then.
module wm_scoreboard
  import wm_pkg::*;
#(
  parameter int WAVE_SLOTS = 48
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic [15:0]                           commit_valid,
  input  logic [15:0][5:0]                      commit_tag,
  input  logic [15:0]                           commit_lane_hi,
  output logic [15:0][5:0]                      commit_slot,
  output logic [15:0]                           commit_accept,

  input  logic                                  release_valid,
  input  logic [5:0]                            release_slot,
  input  logic [5:0]                            release_source,
  input  logic [31:0]                           release_mask,

  input  logic                                  arrival_valid,
  input  logic [1:0]                            arrival_kind,
  input  logic [5:0]                            arrival_slot,
  input  logic [31:0]                           arrival_pc,
  input  logic [31:0]                           arrival_mask,
  input  logic                                  arrival_error,

  input  logic                                  pop_valid,
  input  logic [5:0]                            pop_slot,
  input  logic [31:0]                           pop_pc,
  input  logic [31:0]                           pop_counter,
  input  logic [31:0]                           pop_pending,

  input  logic [WAVE_SLOTS-1:0]                 pick,
  input  logic                                  pick_fallback,
  input  logic [WAVE_SLOTS-1:0]                 reserved,

  input  logic                                  decision_valid,
  input  logic                                  decision_fallback,
  input  logic [5:0]                            decision_slot,
  input  logic [5:0]                            decision_partner,
  input  logic                                  decision_swap,
  input  logic [31:0]                           decision_swap_lanes,
  input  logic                                  decision_proceed,
  input  logic [31:0]                           decision_proceed_lanes,
  input  logic                                  decision_push,
  input  logic                                  decision_backoff,
  input  logic                                  decision_returned,
  input  logic                                  decision_loan,
  input  logic [5:0]                            decision_lender,

  output logic [31:0]                           now,
  output logic [WAVE_SLOTS-1:0]                 group_valid,
  output logic [WAVE_SLOTS-1:0]                 popping,
  output logic [WAVE_SLOTS-1:0]                 backoff,
  output logic [WAVE_SLOTS-1:0]                 in_flight,
  output logic [WAVE_SLOTS-1:0]                 fallback_flight,
  output logic [WAVE_SLOTS-1:0]                 fallback_deciding,
  output logic [WAVE_SLOTS-1:0]                 spoiled,
  output logic [WAVE_SLOTS-1:0]                 backoff_late,
  output logic [WAVE_SLOTS-1:0]                 displaced_any,
  output logic [WAVE_SLOTS-1:0]                 incoming,
  output logic [WAVE_SLOTS-1:0]                 borrowing,
  output logic [WAVE_SLOTS-1:0]                 partner_ok,
  output logic [WAVE_SLOTS-1:0][31:0]           slot_pc,
  output logic [WAVE_SLOTS-1:0][31:0]           slot_group,
  output logic [WAVE_SLOTS-1:0][31:0]           slot_ready,
  output logic [WAVE_SLOTS-1:0][31:0]           slot_traversing,
  output logic [WAVE_SLOTS-1:0][31:0]           slot_displaced,
  output logic [WAVE_SLOTS-1:0][31:0]           slot_swappable,
  output logic [WAVE_SLOTS-1:0][5:0]            slot_partner,
  output logic [WAVE_SLOTS-1:0][5:0]            slot_source,
  output logic [WAVE_SLOTS-1:0][4:0]            slot_depth,
  output logic [WAVE_SLOTS-1:0][31:0]           slot_stamp,
  output logic [WAVE_SLOTS-1:0][WAVE_SLOTS-1:0] older,
  output logic [4:0]                            protocol_error_count,
  output logic [4:0]                            results_accepted
);

  logic [WAVE_SLOTS-1:0][5:0]  partner;
  logic [WAVE_SLOTS-1:0][31:0] accepted;
  logic                        commit_any;
  logic [WAVE_SLOTS-1:0]       tag_seen;
  logic [WAVE_SLOTS-1:0]       decided;
  logic [15:0][WAVE_SLOTS-1:0] tag_hit;
  logic [15:0][WAVE_SLOTS-1:0] displaced_lane;
  logic [5:0][WAVE_SLOTS-1:0]  partner_bit;
  logic [15:0]                 moved;
  logic [15:0][5:0]            moved_to;
  logic [15:0]                 commit_error;
  logic [15:0]                 commit_taken;
  logic [4:0]                  commit_taken_total;
  logic                        arrival_error_seen;
  logic [5:0]                  commit_error_total;

  // Free-running cycle count for wait and back-off stamps
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 32'd1;
    end
  end

  // Tag translation: a commit for a displaced lane goes to the tag's partner
  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
        partner_bit[bit_index][slot] = partner[slot][bit_index];
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
        tag_hit[bank][slot] = commit_tag[bank] == 6'(slot);
        displaced_lane[bank][slot] = commit_lane_hi[bank] ? slot_displaced[slot][bank + 16] : slot_displaced[slot][bank];
      end
      moved[bank] = |(tag_hit[bank] & displaced_lane[bank]);
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        moved_to[bank][bit_index] = |(tag_hit[bank] & partner_bit[bit_index]);
      end
      commit_slot[bank] = moved[bank] ? moved_to[bank] : commit_tag[bank];
    end
  end

  // Raw tags seen, for the slot clock gates
  assign commit_any = commit_valid != '0;

  always_comb begin
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      tag_seen[slot] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        tag_seen[slot] = tag_seen[slot] | (commit_valid[bank] && tag_hit[bank][slot]);
      end
    end
  end

  // Accepted and dropped commits, counted a cycle later. Both possible
  // receivers are looked up at once and the translation picks one of them.
  logic [15:0][WAVE_SLOTS-1:0] traversing_lane;
  logic [15:0][WAVE_SLOTS-1:0] moved_hit;
  logic [15:0]                 own_traversing;
  logic [15:0]                 moved_traversing;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
        traversing_lane[bank][slot] = commit_lane_hi[bank] ? slot_traversing[slot][bank + 16] : slot_traversing[slot][bank];
        moved_hit[bank][slot] = moved_to[bank] == 6'(slot);
      end
      own_traversing[bank] = |(tag_hit[bank] & traversing_lane[bank]);
      moved_traversing[bank] = |(moved_hit[bank] & traversing_lane[bank]);
      commit_accept[bank] = moved[bank] ? moved_traversing[bank] : own_traversing[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_error <= '0;
      commit_taken <= '0;
      arrival_error_seen <= 1'b0;
      protocol_error_count <= '0;
      results_accepted <= '0;
    end else begin
      commit_error <= commit_valid & ~commit_accept;
      commit_taken <= commit_valid & commit_accept;
      arrival_error_seen <= arrival_error;
      protocol_error_count <= 5'(commit_error_total + {5'd0, arrival_error_seen});
      results_accepted <= commit_taken_total;
    end
  end

  assign commit_error_total = count_lanes({16'd0, commit_error});
  assign commit_taken_total = 5'(count_lanes({16'd0, commit_taken}));

  // Group load bus, shared by all slots. The arrival logic keeps a new group
  // out of a cycle in which a popped entry is loaded.
  logic [31:0] entry_pc;
  logic [31:0] entry_group;
  logic [31:0] entry_stamp;

  assign entry_pc = pop_valid ? pop_pc : arrival_pc;
  assign entry_group = pop_valid ? pop_pending : arrival_mask;
  assign entry_stamp = pop_valid ? pop_counter : now;

  // Slots
  for (genvar slot = 0; slot < WAVE_SLOTS; slot++) begin : g_slot
    logic        is_arrival;
    logic        is_new;
    logic        is_further;
    logic        is_return;
    logic        is_pop;
    logic        is_swap_origin;
    logic        is_swap_partner;
    logic        is_partner;
    logic        is_proceed;
    logic        is_release_slot;
    logic        is_release_source;
    logic        is_lender;
    logic        lender_decided;
    logic [15:0] bank_hit;
    logic        expire;
    logic        late_start;
    logic        backing_off_late;
    logic        lanes_enable;
    logic        entry_enable;
    logic        lanes_clk;
    logic        entry_clk;

    logic [31:0] ready;
    logic [31:0] traversing;
    logic [31:0] displaced_lanes;
    logic        linked_in;
    logic        lending;
    logic        borrowed;
    logic        returned_early;
    logic        released_early;
    logic        release_here;
    logic [5:0]  partner_slot;
    logic [5:0]  source_slot;
    logic [4:0]  depth;
    logic        valid;
    logic        pop_wait;
    logic        backing_off;
    logic [5:0]  backoff_stamp;
    logic [31:0] pc;
    logic [31:0] group;
    logic [31:0] stamp;

    logic [31:0] ready_next;
    logic [31:0] traversing_next;
    logic [31:0] displaced_next;

    // Events for this slot
    assign is_arrival = arrival_valid && arrival_slot == 6'(slot);
    assign is_new = is_arrival && arrival_kind == KIND_NEW;
    assign is_further = is_arrival && arrival_kind == KIND_FURTHER;
    assign is_return = is_arrival && arrival_kind == KIND_RETURN;
    assign is_pop = pop_valid && pop_slot == 6'(slot);
    assign decided[slot] = decision_valid && decision_slot == 6'(slot);
    assign is_swap_origin = decided[slot] && decision_swap;
    assign is_partner = decision_valid && decision_partner == 6'(slot);
    assign is_swap_partner = is_partner && decision_swap;
    assign is_proceed = decided[slot] && decision_proceed;
    assign is_release_slot = release_valid && release_slot == 6'(slot);
    assign is_release_source = release_valid && release_source == 6'(slot);
    assign is_lender = decision_valid && decision_returned && decision_lender == 6'(slot);
    assign lender_decided = decision_valid && decision_loan && decision_lender == 6'(slot);
    assign expire = backing_off && backoff_stamp == now[5:0];
    assign late_start = backing_off && 6'(backoff_stamp + 6'd16) == now[5:0];

    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_hit[bank] = commit_valid[bank] && commit_slot[bank] == 6'(slot);
      end
    end

    assign accepted[slot] = commit_lanes(bank_hit, commit_lane_hi) & traversing;

    // Lane state
    always_comb begin
      ready_next = ready | accepted[slot];
      traversing_next = traversing & ~accepted[slot];
      if (is_swap_origin) begin
        ready_next = ready_next | decision_swap_lanes;
        traversing_next = traversing_next & ~decision_swap_lanes;
      end
      if (is_proceed) begin
        ready_next = ready_next & ~decision_proceed_lanes;
      end
      if (is_swap_partner) begin
        ready_next = ready_next & ~decision_swap_lanes;
        traversing_next = traversing_next | decision_swap_lanes;
      end
      if (is_new) begin
        ready_next = '0;
        traversing_next = arrival_mask;
      end
      if (is_further) begin
        ready_next = ready_next & ~arrival_mask;
        traversing_next = traversing_next | arrival_mask;
      end
    end

    // While the origin still holds borrowed threads in its displaced lanes,
    // the partner's release is noted and the lanes clear when it proceeds.
    assign release_here = is_release_source && (!borrowed || is_proceed);
    assign displaced_next = is_proceed && borrowed && returned_early ? 32'd0 : (displaced_lanes & ~(release_here ? release_mask : 32'd0)) | (is_swap_origin ? decision_swap_lanes : 32'd0);

    // A commit can only reach this slot through its own tag or, while it
    // holds foreign lanes, through its source's tag, so the gate opens on
    // the raw tags and does not wait for the translation. It also opens for
    // the decision's partner and lender whether or not the swap is made or
    // the loan ends, which keeps the proceed out of the enable's path.
    assign lanes_enable = rst || tag_seen[slot] || (linked_in && commit_any) || is_arrival || is_pop || decided[slot] || is_partner || lender_decided || is_release_slot || is_release_source || expire || late_start;

    wm_clock_gate u_lanes_gate (
      .clk         (clk),
      .enable      (lanes_enable),
      .test_enable (scan_en),
      .gated_clk   (lanes_clk)
    );

    always_ff @(posedge lanes_clk) begin
      if (rst) begin
        ready <= '0;
        traversing <= '0;
        displaced_lanes <= '0;
        linked_in <= 1'b0;
        lending <= 1'b0;
        borrowed <= 1'b0;
        returned_early <= 1'b0;
        released_early <= 1'b0;
        partner_slot <= '0;
        source_slot <= '0;
        depth <= '0;
        valid <= 1'b0;
        pop_wait <= 1'b0;
        backing_off <= 1'b0;
        backing_off_late <= 1'b0;
      end else begin
        ready <= ready_next;
        traversing <= traversing_next;
        displaced_lanes <= displaced_next;
        // Every foreign lane proceeds in one job, so one release ends the link.
        // A release that comes while the source still borrows this slot's
        // records waits for the source's proceed, so that the slot lends to
        // nobody else and its next query stays held until then.
        if (is_swap_partner) begin
          linked_in <= 1'b1;
        end else if ((is_release_slot || released_early) && (!lending || is_lender)) begin
          linked_in <= 1'b0;
        end
        if (is_release_slot && lending && !is_lender) begin
          released_early <= 1'b1;
        end else if (is_lender) begin
          released_early <= 1'b0;
        end
        // The partner's records stay lent until the origin proceeds
        if (is_swap_partner && !decision_proceed) begin
          lending <= 1'b1;
        end else if (is_lender) begin
          lending <= 1'b0;
        end
        if (is_swap_origin && !decision_proceed) begin
          borrowed <= 1'b1;
        end else if (is_proceed) begin
          borrowed <= 1'b0;
        end
        if (is_release_source && borrowed && !is_proceed) begin
          returned_early <= 1'b1;
        end else if (is_proceed) begin
          returned_early <= 1'b0;
        end
        if (is_swap_origin) begin
          partner_slot <= decision_partner;
        end
        if (is_swap_partner) begin
          source_slot <= decision_slot;
        end
        if (is_return) begin
          depth <= depth - 5'd1;
        end else if (decided[slot] && decision_push) begin
          depth <= depth + 5'd1;
        end
        if (is_arrival) begin
          valid <= 1'b1;
        end else if (is_proceed) begin
          valid <= 1'b0;
        end
        if (is_return) begin
          pop_wait <= 1'b1;
        end else if (is_pop) begin
          pop_wait <= 1'b0;
        end
        // Any commit, arrival or pop ends the back-off at once. A commit
        // that is dropped as a protocol error ends it too.
        backing_off <= ((backing_off && !expire) || (decided[slot] && decision_backoff)) && bank_hit == '0 && !is_arrival && !is_pop;
        // Late part of the back-off, from 16 cycles after the stall. It only
        // counts while the back-off itself lasts.
        if (decided[slot] && decision_backoff) begin
          backing_off_late <= 1'b0;
        end else if (late_start) begin
          backing_off_late <= 1'b1;
        end
      end
      if (decided[slot] && decision_backoff) begin
        backoff_stamp <= now[5:0];
      end
    end

    // Group entry, loaded by an arrival or a pop
    assign entry_enable = is_new || is_further || is_pop;

    wm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pc <= entry_pc;
      group <= entry_group;
      stamp <= entry_stamp;
    end

    // Views for select, matcher, decision and arrival
    assign slot_displaced[slot] = displaced_lanes;
    assign partner[slot] = partner_slot;
    assign group_valid[slot] = valid;
    assign popping[slot] = pop_wait;
    assign backoff[slot] = backing_off;
    assign backoff_late[slot] = backing_off && backing_off_late;
    assign displaced_any[slot] = displaced_lanes != '0;
    assign incoming[slot] = linked_in;
    assign borrowing[slot] = borrowed;
    assign slot_swappable[slot] = ready & ~displaced_lanes;
    assign slot_partner[slot] = partner_slot;
    assign partner_ok[slot] = valid && !pop_wait && !in_flight[slot] && depth == '0 && !linked_in;
    assign slot_pc[slot] = pc;
    assign slot_group[slot] = group;
    assign slot_ready[slot] = ready;
    assign slot_traversing[slot] = traversing;
    assign slot_source[slot] = source_slot;
    assign slot_depth[slot] = depth;
    assign slot_stamp[slot] = stamp;

    ready_not_traversing: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) (ready & traversing) == '0);
    // No result of a displaced thread is taken at its origin
    displaced_not_committed: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) (accepted[slot] & displaced_lanes) == '0);
    displaced_ready_only_borrowed: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) borrowed || (ready & displaced_lanes) == '0);
    // A partner's ready lanes are all in its group, so the matcher and the
    // decision need not mask them with the group.
    partner_ready_in_group: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) partner_ok[slot] |-> (ready & ~group) == '0);
    // The arrival hold relies on a lender keeping its incoming link
    lender_linked: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !lending || linked_in);
    depth_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) depth <= 5'(STACK_DEPTH));
  end

  // Pick flags change every cycle, so they stay off the slot clock gates and
  // out of the select loop's enable path. A slot in flight from a fallback
  // pick may still become a partner or be picked again after a commit; its
  // fallback decision then changes nothing ("spoiled"), because its picture
  // is no longer current.
  logic [WAVE_SLOTS-1:0] pick_preferred;
  logic [WAVE_SLOTS-1:0] decided_preferred;
  logic [WAVE_SLOTS-1:0] decided_fallback;

  assign pick_preferred = pick_fallback ? '0 : pick;
  assign decided_preferred = decision_fallback ? '0 : decided;
  assign decided_fallback = decision_fallback ? decided : '0;
  assign fallback_deciding = decided_fallback;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      fallback_flight <= '0;
      spoiled <= '0;
    end else begin
      in_flight <= (in_flight | pick_preferred) & ~decided_preferred;
      fallback_flight <= (fallback_flight | (pick_fallback ? pick : '0)) & ~decided_fallback;
      spoiled <= (spoiled | (fallback_flight & (reserved | pick_preferred))) & ~decided_fallback;
    end
  end

  // Age matrix, upper triangle stored: older[i][j] for i < j. A new wave
  // becomes the youngest.
  logic age_clk;
  logic new_arrival;

  assign new_arrival = arrival_valid && arrival_kind == KIND_NEW;

  wm_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (rst || new_arrival),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  for (genvar first = 0; first < WAVE_SLOTS; first++) begin : g_age_row
    assign older[first][first] = 1'b0;
    for (genvar second = first + 1; second < WAVE_SLOTS; second++) begin : g_age_pair
      logic first_older;

      always_ff @(posedge age_clk) begin
        if (rst) begin
          first_older <= 1'b1;
        end else if (arrival_slot == 6'(first)) begin
          first_older <= 1'b0;
        end else if (arrival_slot == 6'(second)) begin
          first_older <= 1'b1;
        end
      end

      assign older[first][second] = first_older;
      assign older[second][first] = !first_older;
    end
  end

  // Every displaced lane is accounted for: its thread sits in a slot with a
  // live incoming link, or the origin still holds borrowed threads there.
  logic [WAVE_SLOTS-1:0] received;

  always_comb begin
    received = '0;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      for (int origin = 0; origin < WAVE_SLOTS; origin++) begin
        if (incoming[slot] && slot_source[slot] == 6'(origin)) begin
          received[origin] = 1'b1;
        end
      end
    end
  end

  displaced_accounted: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) (displaced_any & ~received & ~borrowing) == '0);
  entry_bus_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(pop_valid && arrival_valid && arrival_kind != KIND_RETURN));
  one_pick_per_decision: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) (pick & in_flight) == '0 && (pick_fallback ? (pick & fallback_flight) == '0 : 1'b1));

endmodule
