// Reference model of the wave manager at its ports, for the top-level testbench

`timescale 1ns/1ps

package wm_ref_pkg;

  localparam int MAX_SLOTS = 64;
  localparam int LANES = 32;
  localparam int STACK_DEPTH = 16;

  // Configuration register reset values
  localparam int RESET_MIN_GAIN = 4;
  localparam int RESET_THRESHOLD = 32;
  localparam int RESET_TIMEOUT = 512;

  localparam int KIND_NEW = 0;
  localparam int KIND_FURTHER = 1;
  localparam int KIND_RETURN = 2;
  localparam int KIND_RESERVED = 3;

  typedef enum int {CELL_IDLE, CELL_TRAV, CELL_READY} cell_state_e;

  // One thread at one lane position of one slot
  typedef struct {
    int home;
    cell_state_e state;
    int ray;
    logic [31:0] pc;
    longint accept_cycle;
  } cell_t;

  typedef struct {
    int tag;
    int lane;
    int home;
    logic [31:0] pc;
    logic [63:0] record;
    bit accepted;
    bit issued;
    longint launch_cycle;
    longint accept_cycle;
  } ray_t;

  typedef struct {
    logic [31:0] pc;
    logic [31:0] active;
    logic [31:0] pending;
    longint start;
  } stack_entry_t;

  typedef struct {
    longint cycle;
    int wave;
    logic [31:0] pc;
    logic [31:0] mask;
    logic [31:0] group;
    bit swap;
    int partner;
    bit partial;
    int depth_after;
    int swapped_lanes;
  } decision_t;

  // A query that took effect, with the lanes then left behind on the slot's stack
  typedef struct {
    longint cycle;
    logic [31:0] pending;
  } applied_t;

  typedef struct {
    bit is_accept;
    int id;
    longint cycle;
  } deferred_op_t;

  class wm_ref_model;

    int slots = 48;
    bit verbose = 0;
    int errors;
    int max_reports = 40;
    longint now;

    // Threads and rays
    cell_t cells[MAX_SLOTS][LANES];
    int location[MAX_SLOTS][LANES];
    ray_t rays[int];
    int next_ray = 1;
    int ray_floor = 1;
    int latest_ray[MAX_SLOTS][LANES];

    // A query can take effect before the write-back of the slot's previous decision, so its
    // launch and results are applied to the threads only after that burst has named them.
    deferred_op_t deferred[MAX_SLOTS][$];
    bit ray_deferred[int];

    // Slot state as the sequencer sees it
    logic [31:0] group[MAX_SLOTS];
    logic [31:0] group_pc[MAX_SLOTS];
    longint group_start[MAX_SLOTS];
    stack_entry_t stack[MAX_SLOTS][$];
    applied_t applied_cycles[MAX_SLOTS][$];

    // Decisions waiting for their write-back burst
    decision_t decisions[$];
    decision_t completed[$];
    bit burst_active;
    int burst_wave;
    int burst_next_group;
    longint burst_last_cycle;
    logic [5:0] burst_home[LANES];
    logic [63:0] burst_data[LANES];

    // Configuration as the core sees it
    bit cfg_swap_enable = 1;
    int cfg_min_gain = RESET_MIN_GAIN;
    int cfg_threshold = RESET_THRESHOLD;
    int cfg_timeout = RESET_TIMEOUT;
    longint cfg_changed = -1000000;
    bit cfg_writing = 0;
    longint swap_disabled_since = -1;

    // Ready lanes left behind longer than this at a partial proceed are an error
    int ready_age_limit = 40;

    // Counts that the registers must match
    longint n_results;
    longint n_parity;
    longint n_protocol;
    longint n_proceeds;
    longint n_swaps_issued;
    longint n_splits;
    longint n_lanes_issued;
    longint n_exchanges;
    longint n_swaps_seen;
    longint n_partial_checked;

    function new();
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_reports)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function void core_reset();
      for (int s = 0; s < MAX_SLOTS; s++) begin
        for (int p = 0; p < LANES; p++) begin
          cells[s][p].home = s;
          cells[s][p].state = CELL_IDLE;
          cells[s][p].ray = 0;
          cells[s][p].pc = '0;
          cells[s][p].accept_cycle = 0;
          location[s][p] = s;
          latest_ray[s][p] = 0;
        end
        group[s] = '0;
        group_pc[s] = '0;
        group_start[s] = 0;
        stack[s].delete();
        applied_cycles[s].delete();
        deferred[s].delete();
      end
      rays.delete();
      ray_deferred.delete();
      ray_floor = next_ray;
      decisions.delete();
      completed.delete();
      burst_active = 0;
      n_results = 0;
      n_parity = 0;
      n_protocol = 0;
      n_proceeds = 0;
      n_swaps_issued = 0;
      n_swaps_seen = 0;
      n_splits = 0;
    endfunction

    function void set_config(bit swap_enable, int min_gain, int threshold, int timeout);
      if (swap_enable != cfg_swap_enable || min_gain != cfg_min_gain ||
          threshold != cfg_threshold || timeout != cfg_timeout)
        cfg_changed = now;
      if (!swap_enable && cfg_swap_enable)
        swap_disabled_since = now;
      if (swap_enable)
        swap_disabled_since = -1;
      cfg_swap_enable = swap_enable;
      cfg_min_gain = min_gain;
      cfg_threshold = threshold;
      cfg_timeout = timeout;
      cfg_writing = 0;
    endfunction

    // The AXI write reaches the core a few cycles around its response.
    function bit config_stable(longint cycle);
      return !cfg_writing && cycle - cfg_changed > 24;
    endfunction

    function int popcount(logic [31:0] mask);
      int n = 0;
      for (int p = 0; p < LANES; p++)
        n += mask[p];
      return n;
    endfunction

    function logic [75:0] result_word(int id);
      ray_t r = rays[id];
      logic [74:0] body = {r.lane[4:0], r.tag[5:0], r.record};
      return {^body, body};
    endfunction

    // Rays

    function bit decision_pending(int slot);
      foreach (decisions[i])
        if (decisions[i].wave == slot)
          return 1;
      return 0;
    endfunction

    function int launch(int tag, int lane, logic [31:0] pc, logic [31:0] distance, logic [3:0] status);
      int id = next_ray++;
      ray_t r;
      r.tag = tag;
      r.lane = lane;
      r.home = -1;
      r.pc = pc;
      r.record = {status, id[27:0], distance};
      r.accepted = 0;
      r.issued = 0;
      r.launch_cycle = now;
      r.accept_cycle = 0;
      rays[id] = r;
      if (decision_pending(tag) || deferred[tag].size() != 0) begin
        deferred_op_t op;
        op.is_accept = 0;
        op.id = id;
        op.cycle = now;
        deferred[tag].push_back(op);
        ray_deferred[id] = 1;
      end else begin
        place_ray(id);
      end
      return id;
    endfunction

    function void place_ray(int id);
      int tag = rays[id].tag;
      int lane = rays[id].lane;
      int old = latest_ray[tag][lane];
      if (old != 0 && rays.exists(old) && !rays[old].accepted)
        fail($sformatf("query launched on slot %0d lane %0d while ray %0d of that tag is still out (arrival applied too early)",
                       tag, lane, old));
      if (cells[tag][lane].state != CELL_IDLE)
        fail($sformatf("query launched on slot %0d lane %0d whose thread (home %0d) has not been issued",
                       tag, lane, cells[tag][lane].home));
      rays[id].home = cells[tag][lane].home;
      cells[tag][lane].state = CELL_TRAV;
      cells[tag][lane].ray = id;
      cells[tag][lane].pc = rays[id].pc;
      latest_ray[tag][lane] = id;
    endfunction

    function void accept(int id);
      if (!rays.exists(id)) begin
        fail($sformatf("accepted result for unknown ray %0d", id));
        return;
      end
      rays[id].accepted = 1;
      rays[id].accept_cycle = now;
      n_results++;
      if (ray_deferred.exists(id)) begin
        deferred_op_t op;
        op.is_accept = 1;
        op.id = id;
        op.cycle = now;
        deferred[rays[id].tag].push_back(op);
      end else begin
        mark_ready(id, now);
      end
    endfunction

    function void mark_ready(int id, longint cycle);
      int p = rays[id].lane;
      int s = location[rays[id].home][p];
      if (cells[s][p].ray != id || cells[s][p].state != CELL_TRAV) begin
        fail($sformatf("result of ray %0d (tag %0d lane %0d) has no traversing thread", id, rays[id].tag, p));
        return;
      end
      cells[s][p].state = CELL_READY;
      cells[s][p].accept_cycle = cycle;
    endfunction

    function void flush_deferred();
      for (int t = 0; t < MAX_SLOTS; t++)
        if (deferred[t].size() != 0 && !decision_pending(t))
          while (deferred[t].size() != 0) begin
            deferred_op_t op = deferred[t].pop_front();
            if (op.is_accept) begin
              mark_ready(op.id, op.cycle);
            end else begin
              place_ray(op.id);
              ray_deferred.delete(op.id);
            end
          end
    endfunction

    function void expect_parity_drop();
      n_parity++;
    endfunction

    function void expect_protocol_drop();
      n_protocol++;
    endfunction

    // Arrivals. Returns 1 when the arrival is legal, so that its rays may be launched.

    function bit applied(int kind, int wave, logic [31:0] pc, logic [31:0] mask);
      bit legal;
      // seq_applied is seen one cycle after its flop is set, which is one cycle after the effect.
      longint effect = now - 2;
      if (wave >= slots) begin
        n_protocol++;
        return 0;
      end
      case (kind)
        KIND_NEW: legal = group[wave] == 0 && stack[wave].size() == 0 && mask != 0;
        KIND_FURTHER: legal = group[wave] == 0 && mask != 0;
        KIND_RETURN: legal = group[wave] == 0 && stack[wave].size() != 0;
        default: legal = 0;
      endcase
      if (!legal) begin
        n_protocol++;
        return 0;
      end
      if (kind == KIND_RETURN) begin
        stack_entry_t entry = stack[wave].pop_back();
        group[wave] = entry.pending;
        group_pc[wave] = entry.pc;
        group_start[wave] = entry.start;
      end else begin
        group[wave] = mask;
        group_pc[wave] = pc;
        group_start[wave] = effect;
        begin
          applied_t record;
          record.cycle = effect;
          record.pending = '0;
          foreach (stack[wave][i])
            record.pending |= stack[wave][i].pending;
          applied_cycles[wave].push_back(record);
        end
        if (applied_cycles[wave].size() > 16)
          void'(applied_cycles[wave].pop_front());
      end
      return 1;
    endfunction

    // Issue port: called in the first cycle of each new iss_valid entry

    function void issue(int wave, logic [31:0] pc, logic [31:0] mask, bit swap, int partner);
      decision_t d;
      logic [31:0] left;
      if (wave >= slots) begin
        fail($sformatf("iss_wave %0d is not a slot", wave));
        return;
      end
      d.cycle = now;
      d.wave = wave;
      d.pc = pc;
      d.mask = mask;
      d.group = group[wave];
      d.swap = swap;
      d.partner = partner;
      d.swapped_lanes = 0;
      if (group[wave] == 0)
        fail($sformatf("issue for wave %0d, which has no group waiting", wave));
      if (pc != group_pc[wave])
        fail($sformatf("issue for wave %0d at pc %h, its group waits at %h", wave, pc, group_pc[wave]));
      if (mask == 0)
        fail($sformatf("issue for wave %0d with an empty mask", wave));
      if ((mask & ~group[wave]) != 0)
        fail($sformatf("issue for wave %0d with lanes %h outside its group %h", wave, mask, group[wave]));
      if (swap) begin
        if (partner >= slots || partner == wave)
          fail($sformatf("issue for wave %0d names partner %0d", wave, partner));
        if (!cfg_swap_enable && config_stable(now))
          fail($sformatf("issue for wave %0d swapped while SWAP_ENABLE is 0", wave));
      end else if (partner != 0) begin
        fail($sformatf("issue for wave %0d without a swap names partner %0d", wave, partner));
      end
      left = group[wave] & ~mask;
      d.partial = left != 0 && group[wave] != 0;
      if (d.partial) begin
        stack_entry_t entry;
        if (stack[wave].size() >= STACK_DEPTH)
          fail($sformatf("partial proceed of wave %0d with a full stack", wave));
        if (config_stable(now) && config_stable(group_start[wave]) &&
            popcount(mask) < cfg_threshold && now - 1 - group_start[wave] < cfg_timeout)
          fail($sformatf("partial proceed of wave %0d with %0d lanes (threshold %0d) after %0d cycles (timeout %0d)",
                         wave, popcount(mask), cfg_threshold, now - 1 - group_start[wave], cfg_timeout));
        entry.pc = pc;
        entry.active = group[wave];
        entry.pending = left;
        entry.start = group_start[wave];
        stack[wave].push_back(entry);
        n_splits++;
      end
      d.depth_after = stack[wave].size();
      group[wave] = '0;
      n_proceeds++;
      if (swap)
        n_swaps_issued++;
      decisions.push_back(d);
    endfunction

    // Write-back port

    function void tick(longint cycle);
      now = cycle;
      if (burst_active && cycle > burst_last_cycle + 1) begin
        fail($sformatf("write-back burst of wave %0d stopped after group %0d", burst_wave, burst_next_group - 1));
        burst_active = 0;
        void'(decisions.pop_front());
        flush_deferred();
      end
    endfunction

    function void wb_beat(int wave, int beat_group, logic [7:0] lane_mask, logic [47:0] homes, logic [511:0] data);
      decision_t d;
      if (beat_group == 0) begin
        if (burst_active)
          fail($sformatf("write-back burst of wave %0d restarted", burst_wave));
        if (decisions.size() == 0) begin
          fail($sformatf("write-back beat for wave %0d without a decision", wave));
          return;
        end
        if (decisions[0].wave != wave) begin
          fail($sformatf("write-back for wave %0d, next decision is for wave %0d", wave, decisions[0].wave));
          return;
        end
        burst_active = 1;
        burst_wave = wave;
        burst_next_group = 0;
      end else if (!burst_active || beat_group != burst_next_group || wave != burst_wave) begin
        fail($sformatf("write-back beat for wave %0d group %0d out of order", wave, beat_group));
        burst_active = 0;
        return;
      end
      d = decisions[0];
      if (lane_mask != d.mask[8*beat_group +: 8])
        fail($sformatf("wb_lane_mask %h for wave %0d group %0d, issued mask %h", lane_mask, wave, beat_group, d.mask));
      for (int k = 0; k < 8; k++) begin
        burst_home[8*beat_group + k] = homes[6*k +: 6];
        burst_data[8*beat_group + k] = data[64*k +: 64];
      end
      burst_last_cycle = now;
      burst_next_group = beat_group + 1;
      if (beat_group == 3) begin
        burst_active = 0;
        finish_burst();
      end
    endfunction

    function void exchange(int a, int b, int p);
      cell_t t = cells[a][p];
      if (verbose)
        $display("TRACE %0d swapped lane %0d between %0d and %0d", now, p, a, b);
      cells[a][p] = cells[b][p];
      cells[b][p] = t;
      location[cells[a][p].home][p] = a;
      location[cells[b][p].home][p] = b;
      n_exchanges++;
    endfunction

    function void finish_burst();
      decision_t d = decisions.pop_front();
      int from[LANES];
      bit partner_seen[MAX_SLOTS];
      int a = d.wave;
      for (int p = 0; p < LANES; p++) begin
        from[p] = -1;
        if (d.mask[p])
          check_lane(d, p, from[p]);
      end

      // Each slot that lanes came from stands for at least one swap.
      for (int s = 0; s < MAX_SLOTS; s++)
        partner_seen[s] = 0;
      for (int p = 0; p < LANES; p++)
        if (from[p] >= 0 && !partner_seen[from[p]]) begin
          partner_seen[from[p]] = 1;
          n_swaps_seen++;
        end
      for (int p = 0; p < LANES; p++) begin
        if (!d.mask[p]) begin
          if (burst_data[p] != 0)
            fail($sformatf("wave %0d lane %0d not in the mask carries data %h", a, p, burst_data[p]));
          if (burst_home[p] != cells[a][p].home)
            fail($sformatf("wb_home of wave %0d lane %0d is %0d, the map holds %0d", a, p, burst_home[p], cells[a][p].home));
        end
      end
      if (d.partial) begin
        logic [31:0] left = d.group & ~d.mask;
        n_partial_checked++;
        for (int p = 0; p < LANES; p++) begin
          if (left[p] && cells[a][p].state == CELL_READY &&
              cells[a][p].accept_cycle + ready_age_limit < d.cycle)
            fail($sformatf("wave %0d proceeded partly without lane %0d, ready since cycle %0d",
                           a, p, cells[a][p].accept_cycle));
          if (left[p] && cells[a][p].state == CELL_TRAV && rays.exists(cells[a][p].ray) &&
              rays[cells[a][p].ray].tag != a)
            fail($sformatf("wave %0d proceeded partly while lane %0d holds a foreign thread of slot %0d",
                           a, p, rays[cells[a][p].ray].tag));
        end
      end
      if (d.swap) begin
        int gained = 0;
        for (int p = 0; p < LANES; p++)
          if (from[p] == d.partner)
            gained++;
        d.swapped_lanes = gained;
        if (gained == 0)
          fail($sformatf("wave %0d issued a swap with %0d, but no lane came from it", a, d.partner));
        else if (config_stable(d.cycle) && gained < (cfg_min_gain > 1 ? cfg_min_gain : 1))
          fail($sformatf("wave %0d swapped %0d lanes with %0d, MIN_GAIN is %0d", a, gained, d.partner, cfg_min_gain));
      end
      completed.push_back(d);
      flush_deferred();
    endfunction

    function void check_lane(decision_t d, int p, output int from);
      logic [63:0] record = burst_data[p];
      int id = record[59:32];
      int a = d.wave;
      int s;
      ray_t r;
      from = -1;
      if (id != 0 && id < ray_floor && !rays.exists(id)) begin
        fail($sformatf("wave %0d lane %0d wrote record %h of a ray from before the core reset", a, p, record));
        return;
      end
      if (!rays.exists(id)) begin
        fail($sformatf("wave %0d lane %0d wrote record %h, which no ray returned", a, p, record));
        return;
      end
      if (ray_deferred.exists(id)) begin
        fail($sformatf("wave %0d lane %0d wrote the record of ray %0d before the slot's earlier write-back", a, p, id));
        return;
      end
      r = rays[id];
      if (r.lane != p)
        fail($sformatf("wave %0d lane %0d wrote the record of ray %0d from lane %0d", a, p, id, r.lane));
      if (r.record != record)
        fail($sformatf("wave %0d lane %0d record %h, ray %0d returned %h", a, p, record, id, r.record));
      if (burst_home[p] != r.home)
        fail($sformatf("wb_home of wave %0d lane %0d is %0d, the thread's home is %0d", a, p, burst_home[p], r.home));
      if (r.lane != p)
        return;
      s = location[r.home][p];
      if (s != a) begin
        // The thread was swapped in, by this decision or an earlier stall.
        if (cells[a][p].state == CELL_IDLE || cells[a][p].pc != d.pc || cells[s][p].pc != d.pc)
          fail($sformatf("wave %0d lane %0d shows thread home %0d from slot %0d, which no legal swap brings (pc %h/%h, state %0d)",
                         a, p, r.home, s, cells[a][p].pc, cells[s][p].pc, cells[a][p].state));
        if (swap_disabled_since >= 0 && r.launch_cycle > swap_disabled_since + 24 &&
            rays.exists(cells[a][p].ray) && rays[cells[a][p].ray].launch_cycle > swap_disabled_since + 24)
          fail($sformatf("wave %0d lane %0d swapped with slot %0d while SWAP_ENABLE is 0", a, p, s));
        exchange(a, s, p);
        from = s;
      end
      if (cells[a][p].ray != id) begin
        fail($sformatf("wave %0d lane %0d wrote ray %0d, the thread's latest ray is %0d", a, p, id, cells[a][p].ray));
        return;
      end
      if (cells[a][p].state != CELL_READY) begin
        fail($sformatf("wave %0d lane %0d issued without an unissued result (state %0d)", a, p, cells[a][p].state));
        return;
      end
      if (cells[a][p].accept_cycle >= d.cycle - 1)
        fail($sformatf("wave %0d lane %0d issued at cycle %0d, its result was accepted at %0d",
                       a, p, d.cycle, cells[a][p].accept_cycle));
      if (cells[a][p].pc != d.pc)
        fail($sformatf("wave %0d lane %0d issued at pc %h, its thread waits at %h", a, p, d.pc, cells[a][p].pc));
      // A displaced thread holds its tag until it is decided elsewhere. A further query on a split
      // slot is legal while the thread still waits there, left behind on the stack.
      if (r.tag != a)
        for (int i = 0; i < applied_cycles[r.tag].size(); i++) begin
          longint c = applied_cycles[r.tag][i].cycle;
          if (c > r.launch_cycle && c <= d.cycle - 1 && !applied_cycles[r.tag][i].pending[p])
            fail($sformatf("query for slot %0d took effect at cycle %0d while its displaced ray %0d (lane %0d) was undecided",
                           r.tag, c, id, p));
        end
      cells[a][p].state = CELL_IDLE;
      rays[id].issued = 1;
      n_lanes_issued++;
    endfunction

    // Quiescence

    function int unissued_results();
      int n = 0;
      for (int s = 0; s < slots; s++)
        for (int p = 0; p < LANES; p++)
          if (cells[s][p].state == CELL_READY)
            n++;
      return n;
    endfunction

    function void report_unissued();
      int shown = 0;
      for (int s = 0; s < slots; s++)
        for (int p = 0; p < LANES; p++)
          if (cells[s][p].state == CELL_READY && shown < 8) begin
            fail($sformatf("slot %0d lane %0d: result of ray %0d accepted at cycle %0d was never issued (group %h, depth %0d)",
                           s, p, cells[s][p].ray, cells[s][p].accept_cycle, group[s], stack[s].size()));
            shown++;
          end
    endfunction

    function bit slot_idle(int s);
      return group[s] == 0 && stack[s].size() == 0;
    endfunction

    function logic [31:0] ready_mask(int s);
      logic [31:0] m = '0;
      for (int p = 0; p < LANES; p++)
        m[p] = cells[s][p].state == CELL_READY;
      return m;
    endfunction

  endclass

endpackage
