// Self-checking top-level testbench of the wave manager

`timescale 1ns/1ps

module ararat_wm_tb;

  import wm_ref_pkg::*;

  // Clocks

  real period_ns = 0.8695;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint cycle = 0;
  realtime posedge_time = 0;

  // In shift mode both clocks run at 100 MHz and rise together.
  bit shift_clocks = 0;
  real shift_period_ns = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #((shift_clocks ? shift_period_ns : period_ns) / 2.0);
      clk = 1'b1;
      axi_clk = shift_clocks ? 1'b1 : ~axi_clk;
      #((shift_clocks ? shift_period_ns : period_ns) / 2.0);
      clk = 1'b0;
      if (shift_clocks)
        axi_clk = 1'b0;
    end
  end

  // Device under test

  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic trv_valid = 1'b0;
  logic trv_ready;
  logic [3:0] trv_lane_valid = '0;
  logic [303:0] trv_result = '0;
  logic seq_valid = 1'b0;
  logic seq_ready;
  logic [1:0] seq_kind = '0;
  logic [5:0] seq_wave = '0;
  logic [31:0] seq_pc = '0;
  logic [31:0] seq_mask = '0;
  logic seq_applied;
  logic [5:0] seq_applied_wave;
  logic iss_valid;
  logic iss_ready = 1'b0;
  logic [5:0] iss_wave;
  logic [31:0] iss_pc;
  logic [31:0] iss_mask;
  logic iss_swap;
  logic [5:0] iss_partner;
  logic wb_valid;
  logic [5:0] wb_wave;
  logic [1:0] wb_group;
  logic [7:0] wb_lane_mask;
  logic [47:0] wb_home;
  logic [511:0] wb_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ararat_wm dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .trv_valid(trv_valid),
    .trv_ready(trv_ready),
    .trv_lane_valid(trv_lane_valid),
    .trv_result(trv_result),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_kind(seq_kind),
    .seq_wave(seq_wave),
    .seq_pc(seq_pc),
    .seq_mask(seq_mask),
    .seq_applied(seq_applied),
    .seq_applied_wave(seq_applied_wave),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_wave(iss_wave),
    .iss_pc(iss_pc),
    .iss_mask(iss_mask),
    .iss_swap(iss_swap),
    .iss_partner(iss_partner),
    .wb_valid(wb_valid),
    .wb_wave(wb_wave),
    .wb_group(wb_group),
    .wb_lane_mask(wb_lane_mask),
    .wb_home(wb_home),
    .wb_data(wb_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Register map

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_MIN_GAIN = 12'h014;
  localparam logic [11:0] REG_THRESHOLD = 12'h018;
  localparam logic [11:0] REG_TIMEOUT = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h024;
  localparam logic [11:0] REG_PROTOCOL_ERRORS = 12'h028;
  localparam logic [11:0] REG_RESULTS = 12'h030;
  localparam logic [11:0] REG_DECISIONS = 12'h034;
  localparam logic [11:0] REG_PROCEEDS = 12'h038;
  localparam logic [11:0] REG_SWAPS = 12'h03C;
  localparam logic [11:0] REG_STALLS = 12'h040;
  localparam logic [11:0] REG_SPLITS = 12'h044;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  wm_ref_model model;
  string test_name = "workload";
  string then_name;
  int seed = 1;
  bit verbose = 0;
  int slots = 48;
  longint watchdog_limit = 60000;

  // Random numbers, the same in every simulator
  // The queue shuffles below draw on the simulator's own generator, so a run
  // repeats exactly only with the same simulator seed (sign-off passes
  // +verilator+seed+1).

  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic logic [31:0] lane_range(int low, int high);
    logic [31:0] mask = '0;
    for (int p = low; p <= high; p++)
      mask[p] = 1'b1;
    return mask;
  endfunction

  // Traversal unit model

  typedef struct {
    int id;
    longint due;
  } pending_ray_t;

  localparam int BEAT_NORMAL = 0;
  localparam int BEAT_PARITY = 1;
  localparam int BEAT_PROTOCOL = 2;

  typedef struct {
    logic [3:0] lane_valid;
    logic [75:0] word[4];
    int id[4];
    int kind[4];
  } beat_t;

  pending_ray_t pool[$];
  beat_t beat_q[$];
  beat_t current_beat;
  bit beat_shown = 0;
  bit hold_rays = 0;
  int delay_min = 8;
  int delay_max = 90;
  int jitter_max = 20;
  int trv_gap_percent = 0;
  bit any_due = 0;
  longint last_accept[MAX_SLOTS];
  longint accepted_lanes = 0;
  longint trv_stall_cycles = 0;

  logic drv_trv_valid = 1'b0;
  logic [3:0] drv_lane_valid = '0;
  logic [303:0] drv_result = '0;

  function automatic void release_rays(int tag, logic [31:0] lanes, longint due);
    foreach (pool[i])
      if (model.rays[pool[i].id].tag == tag && lanes[model.rays[pool[i].id].lane])
        pool[i].due = due;
  endfunction

  function automatic int take_ray(int tag, int lane);
    foreach (pool[i])
      if (model.rays[pool[i].id].tag == tag && model.rays[pool[i].id].lane == lane) begin
        int id = pool[i].id;
        pool.delete(i);
        return id;
      end
    fail($sformatf("bench has no ray out on slot %0d lane %0d", tag, lane));
    return 0;
  endfunction

  function automatic void queue_beat(int ids[4], int count);
    beat_t beat;
    beat.lane_valid = '0;
    for (int i = 0; i < 4; i++) begin
      beat.word[i] = '0;
      beat.id[i] = 0;
      beat.kind[i] = BEAT_NORMAL;
      if (i < count && ids[i] != 0) begin
        beat.lane_valid[i] = 1'b1;
        beat.id[i] = ids[i];
        beat.word[i] = model.result_word(ids[i]);
      end
    end
    beat_q.push_back(beat);
  endfunction

  // Queue every outstanding ray of a slot as explicit beats in random lane order
  function automatic void queue_slot_beats(int tag, logic [31:0] lanes);
    int ids[$];
    int four[4];
    for (int p = 0; p < LANES; p++)
      if (lanes[p])
        ids.push_back(take_ray(tag, p));
    ids.shuffle();
    while (ids.size() > 0) begin
      int n = 0;
      for (int i = 0; i < 4; i++) begin
        four[i] = 0;
        if (ids.size() > 0) begin
          four[i] = ids.pop_front();
          n++;
        end
      end
      queue_beat(four, n);
    end
  endfunction

  // An explicit beat without lanes is a cycle with trv_valid low.
  function automatic void queue_gap();
    int none[4] = '{0, 0, 0, 0};
    queue_beat(none, 0);
  endfunction

  function automatic void build_beat();
    int candidates[$];
    int order[$] = '{0, 1, 2, 3};
    if (beat_q.size() > 0) begin
      current_beat = beat_q.pop_front();
      beat_shown = current_beat.lane_valid != 0;
      return;
    end
    beat_shown = 0;
    if (trv_gap_percent > 0 && chance(trv_gap_percent))
      return;
    foreach (pool[i]) begin
      if (pool[i].due <= cycle)
        candidates.push_back(i);
      if (candidates.size() >= 12 && !any_due)
        break;
    end
    if (candidates.size() == 0)
      return;
    candidates.shuffle();
    while (candidates.size() > 4)
      void'(candidates.pop_back());
    candidates.rsort();
    order.shuffle();
    current_beat.lane_valid = '0;
    for (int i = 0; i < 4; i++) begin
      current_beat.word[i] = '0;
      current_beat.id[i] = 0;
      current_beat.kind[i] = BEAT_NORMAL;
    end
    foreach (candidates[k]) begin
      int id = pool[candidates[k]].id;
      int position = order[k];
      pool.delete(candidates[k]);
      current_beat.lane_valid[position] = 1'b1;
      current_beat.id[position] = id;
      current_beat.word[position] = model.result_word(id);
    end
    beat_shown = 1;
  endfunction

  function automatic void drive_beat();
    drv_trv_valid = beat_shown;
    drv_lane_valid = beat_shown ? current_beat.lane_valid : 4'b0;
    for (int i = 0; i < 4; i++)
      drv_result[76*i +: 76] = beat_shown ? current_beat.word[i] : 76'b0;
  endfunction

  // Sequencer model

  typedef struct {
    int kind;
    int wave;
    logic [31:0] pc;
    logic [31:0] mask;
  } arrival_t;

  localparam int SQ_FREE = 0;
  localparam int SQ_ARRIVING = 1;
  localparam int SQ_WAITING = 2;
  localparam int SQ_RUNNING = 3;
  localparam int SQ_EXECUTING = 4;

  arrival_t arrival_q[$];
  arrival_t inflight[MAX_SLOTS][$];
  arrival_t current_arrival;
  bit arrival_shown = 0;
  longint arrivals_accepted = 0;
  longint arrivals_applied = 0;

  int sq_state[MAX_SLOTS];
  logic [31:0] sq_running[MAX_SLOTS];
  bit sq_taken[MAX_SLOTS];
  bit sq_written[MAX_SLOTS];
  longint sq_exec_end[MAX_SLOTS];
  int sq_budget[MAX_SLOTS];
  int sq_kernel[MAX_SLOTS];
  int sq_step[MAX_SLOTS];
  bit short_rays[MAX_SLOTS];
  longint applied_at[MAX_SLOTS];
  longint arrival_taken_at[MAX_SLOTS];

  bit auto_sequencer = 0;
  bit auto_launch = 0;
  int launch_slots = MAX_SLOTS;
  int new_percent = 20;
  int return_percent = 50;
  int exec_min = 2;
  int exec_max = 16;
  int kernels = 2;

  logic drv_seq_valid = 1'b0;
  logic [1:0] drv_seq_kind = '0;
  logic [5:0] drv_seq_wave = '0;
  logic [31:0] drv_seq_pc = '0;
  logic [31:0] drv_seq_mask = '0;

  function automatic logic [31:0] program_pc(int kernel, int step);
    return 32'h0040_0000 + 32'(kernel) * 32'h1000 + 32'(step) * 4;
  endfunction

  function automatic void send_arrival(int kind, int wave, logic [31:0] pc, logic [31:0] mask);
    arrival_t a;
    a.kind = kind;
    a.wave = wave;
    a.pc = pc;
    a.mask = mask;
    arrival_q.push_back(a);
    if (wave < MAX_SLOTS)
      sq_state[wave] = SQ_ARRIVING;
  endfunction

  function automatic bit arrival_pending(int wave);
    if (inflight[wave].size() != 0)
      return 1;
    if (arrival_shown && current_arrival.wave == wave)
      return 1;
    foreach (arrival_q[i])
      if (arrival_q[i].wave == wave)
        return 1;
    return 0;
  endfunction

  function automatic void launch_query(int wave, logic [31:0] pc, logic [31:0] mask);
    longint base = cycle + rnd_range(delay_min, delay_max);
    for (int p = 0; p < LANES; p++)
      if (mask[p]) begin
        pending_ray_t entry;
        entry.id = model.launch(wave, p, pc, rnd(), 4'(rnd()));
        if (hold_rays)
          entry.due = NEVER;
        else if (short_rays[wave])
          entry.due = cycle + 1;
        else
          entry.due = base + rnd_range(0, jitter_max);
        pool.push_back(entry);
      end
  endfunction

  function automatic void on_applied(int wave);
    arrival_t a;
    bit legal;
    if (wave >= MAX_SLOTS || inflight[wave].size() == 0) begin
      fail($sformatf("seq_applied for wave %0d, which has no arrival outstanding", wave));
      return;
    end
    a = inflight[wave].pop_front();
    arrivals_applied++;
    if (verbose)
      $display("TRACE %0d applied kind %0d wave %0d pc %h mask %h", cycle, a.kind, wave, a.pc, a.mask);
    applied_at[wave] = cycle;
    legal = model.applied(a.kind, wave, a.pc, a.mask);
    if (legal && (a.kind == KIND_NEW || a.kind == KIND_FURTHER))
      launch_query(wave, a.pc, a.mask);
    sq_state[wave] = legal ? SQ_WAITING : SQ_FREE;
  endfunction

  // Issue and write-back observation

  typedef struct {
    longint cycle;
    int wave;
    logic [31:0] pc;
    logic [31:0] mask;
    bit swap;
    int partner;
  } issue_t;

  issue_t issue_log[$];
  bit iss_held = 0;
  issue_t held_issue;
  int issue_count[MAX_SLOTS];
  int burst_count[MAX_SLOTS];
  longint issue_cycle[MAX_SLOTS];
  int iss_ready_percent = 100;
  bit iss_ready_forced_low = 0;
  logic drv_iss_ready = 1'b1;

  // Workload window
  bit window = 0;
  longint window_cycles = 0;
  longint window_lanes = 0;
  longint window_beats = 0;
  longint window_burst_cycles = 0;
  longint window_masked_lanes = 0;
  longint burst_first = 0;
  longint window_start = 0;
  longint window_short_offers = 0;
  longint window_waiting_slots = 0;

  // Last record delivered on each lane of each wave
  logic [63:0] delivered[MAX_SLOTS][LANES];

  // Core reset state seen by the bench
  bit core_reset_active = 0;
  bit shifting = 0;
  bit core_reset_released = 1;
  int core_reset_cycles = 0;
  bit checks_on = 0;

  function automatic void on_issue();
    issue_t i;
    i.cycle = cycle;
    i.wave = iss_wave;
    i.pc = iss_pc;
    i.mask = iss_mask;
    i.swap = iss_swap;
    i.partner = iss_partner;
    if (verbose)
      $display("TRACE %0d issue wave %0d pc %h mask %h swap %0d partner %0d", cycle, iss_wave, iss_pc, iss_mask,
               iss_swap, iss_partner);
    model.issue(iss_wave, iss_pc, iss_mask, iss_swap, iss_partner);
    issue_log.push_back(i);
    if (issue_log.size() > 256)
      void'(issue_log.pop_front());
    held_issue = i;
    if (iss_wave < MAX_SLOTS) begin
      issue_count[iss_wave]++;
      issue_cycle[iss_wave] = cycle;
      sq_state[iss_wave] = SQ_RUNNING;
      sq_running[iss_wave] = iss_mask;
      sq_taken[iss_wave] = 0;
      sq_written[iss_wave] = 0;
    end
  endfunction

  function automatic void running_done(int wave);
    if (sq_state[wave] == SQ_RUNNING && sq_taken[wave] && sq_written[wave]) begin
      sq_state[wave] = SQ_EXECUTING;
      sq_exec_end[wave] = cycle + rnd_range(exec_min, exec_max);
      if (!auto_sequencer && model.stack[wave].size() == 0)
        sq_state[wave] = SQ_FREE;
    end
  endfunction

  function automatic void auto_step();
    for (int w = 0; w < slots; w++) begin
      if (sq_state[w] == SQ_EXECUTING && cycle >= sq_exec_end[w]) begin
        int depth = model.stack[w].size();
        if (depth > 0 && (!auto_launch || chance(return_percent) || depth >= 4 || sq_budget[w] <= 0)) begin
          send_arrival(KIND_RETURN, w, model.stack[w][depth - 1].pc, '0);
        end else if (auto_launch && sq_budget[w] > 0) begin
          logic [31:0] mask = sq_running[w];
          if (chance(15)) begin
            mask = mask & rnd();
            if (mask == 0)
              mask = sq_running[w];
          end
          sq_budget[w]--;
          sq_step[w]++;
          send_arrival(KIND_FURTHER, w, program_pc(sq_kernel[w], sq_step[w]), mask);
        end else if (depth == 0) begin
          sq_state[w] = SQ_FREE;
        end
      end else if (sq_state[w] == SQ_FREE && auto_launch && w < launch_slots && model.slot_idle(w) &&
                   !arrival_pending(w) && chance(new_percent)) begin
        logic [31:0] mask = chance(80) ? 32'hffff_ffff : rnd();
        if (mask == 0)
          mask = 32'h0000_ffff;
        sq_kernel[w] = rnd_range(0, kernels - 1);
        sq_step[w] = 0;
        sq_budget[w] = rnd_range(1, 5);
        send_arrival(KIND_NEW, w, program_pc(sq_kernel[w], 0), mask);
      end
    end
  endfunction

  function automatic void clear_sequencer();
    arrival_q.delete();
    arrival_shown = 0;
    for (int w = 0; w < MAX_SLOTS; w++) begin
      inflight[w].delete();
      sq_state[w] = SQ_FREE;
      sq_running[w] = '0;
      short_rays[w] = 0;
    end
    pool.delete();
    beat_q.delete();
    beat_shown = 0;
    iss_held = 0;
    arrivals_applied = arrivals_accepted;
  endfunction

  // Streaming sequencer: each slot's next wave (or its return, while split) follows the last
  // write-back beat of its previous job by 0 to 2 cycles.

  bit stream_sequencer = 0;
  bit stream_launch = 0;
  longint next_arrival_at[MAX_SLOTS];

  function automatic void stream_step();
    for (int w = 0; w < slots; w++)
      if (next_arrival_at[w] <= cycle) begin
        next_arrival_at[w] = NEVER;
        if (model.stack[w].size() != 0)
          send_arrival(KIND_RETURN, w, '0, '0);
        else if (stream_launch)
          send_arrival(KIND_NEW, w, program_pc(26, rnd_range(0, 3)), 32'hffff_ffff);
      end
  endfunction

  // Core clock: sample the ports, feed the model, choose the next inputs

  always @(posedge clk) begin
    posedge_time = $realtime;
    cycle++;
    if (!shifting)
      model.tick(cycle);
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_run();
    end
    if (core_reset_active) begin
      core_reset_cycles++;
      if (core_reset_cycles > 5 && (trv_ready !== 1'b0 || seq_ready !== 1'b0 || iss_valid !== 1'b0 ||
                                    wb_valid !== 1'b0 || seq_applied !== 1'b0))
        fail("a core output is not low while rst_n is asserted");
    end else if (!shifting) begin
      core_step();
    end
  end

  function automatic void core_step();
    if (checks_on) begin
      if ($isunknown({trv_ready, seq_ready, seq_applied, iss_valid, wb_valid}))
        fail("a core valid or ready output is unknown");
      if (seq_applied === 1'b1 && $isunknown(seq_applied_wave))
        fail("seq_applied_wave is unknown");
      if (iss_valid === 1'b1 && $isunknown({iss_wave, iss_pc, iss_mask, iss_swap, iss_partner}))
        fail("an iss_* field is unknown while iss_valid is high");
      if (wb_valid === 1'b1 && $isunknown({wb_wave, wb_group, wb_lane_mask, wb_home, wb_data}))
        fail("a wb_* field is unknown while wb_valid is high");
    end

    // Traversal return
    if (trv_valid && trv_ready) begin
      for (int i = 0; i < 4; i++)
        if (current_beat.lane_valid[i]) begin
          case (current_beat.kind[i])
            BEAT_NORMAL: begin
              if (verbose)
                $display("TRACE %0d result slot %0d lane %0d ray %0d", cycle, model.rays[current_beat.id[i]].tag,
                         model.rays[current_beat.id[i]].lane, current_beat.id[i]);
              model.accept(current_beat.id[i]);
              last_accept[model.rays[current_beat.id[i]].tag] = cycle;
              accepted_lanes++;
              if (window)
                window_lanes++;
            end
            BEAT_PARITY: model.expect_parity_drop();
            default: model.expect_protocol_drop();
          endcase
        end
      beat_shown = 0;
    end else if (trv_valid) begin
      trv_stall_cycles++;
    end

    // Arrivals
    if (seq_valid && seq_ready) begin
      inflight[current_arrival.wave].push_back(current_arrival);
      arrival_taken_at[current_arrival.wave] = cycle;
      if (verbose)
        $display("TRACE %0d taken kind %0d wave %0d pc %h mask %h", cycle, current_arrival.kind,
                 current_arrival.wave, current_arrival.pc, current_arrival.mask);
      arrivals_accepted++;
      arrival_shown = 0;
    end
    if (seq_applied)
      on_applied(seq_applied_wave);

    // Issue
    if (iss_valid) begin
      if (!iss_held) begin
        on_issue();
      end else if (iss_wave != held_issue.wave || iss_pc != held_issue.pc || iss_mask != held_issue.mask ||
                   iss_swap != held_issue.swap || iss_partner != held_issue.partner) begin
        fail("iss_* changed while iss_valid waited for iss_ready");
      end
      if (iss_ready) begin
        iss_held = 0;
        if (iss_wave < MAX_SLOTS) begin
          sq_taken[iss_wave] = 1;
          running_done(iss_wave);
        end
      end else begin
        iss_held = 1;
      end
    end else begin
      if (iss_held)
        fail("iss_valid fell before iss_ready");
      iss_held = 0;
    end

    // Write-back
    if (wb_valid) begin
      if (wb_group == 0)
        burst_first = cycle;
      model.wb_beat(wb_wave, wb_group, wb_lane_mask, wb_home, wb_data);
      for (int k = 0; k < 8; k++)
        if (wb_lane_mask[k])
          delivered[wb_wave][8*wb_group + k] = wb_data[64*k +: 64];
      if (window && wb_group == 3 && burst_first > window_start) begin
        window_beats += 4;
        window_burst_cycles += cycle - burst_first + 1;
      end
      if (window)
        for (int k = 0; k < 8; k++)
          window_masked_lanes += wb_lane_mask[k];
    end
    while (model.completed.size() > 0) begin
      decision_t d = model.completed.pop_front();
      burst_count[d.wave]++;
      sq_written[d.wave] = 1;
      if (stream_sequencer)
        next_arrival_at[d.wave] = cycle + rnd_range(0, 2);
      running_done(d.wave);
    end

    if (window) begin
      window_cycles++;
      if (!(trv_valid && trv_lane_valid == 4'hf))
        window_short_offers++;
      for (int w = 0; w < slots; w++)
        if (model.group[w] != 0)
          window_waiting_slots++;
    end

    // Next inputs
    if (auto_sequencer)
      auto_step();
    if (stream_sequencer)
      stream_step();
    if (!beat_shown)
      build_beat();
    drive_beat();
    if (!arrival_shown && arrival_q.size() > 0) begin
      current_arrival = arrival_q.pop_front();
      arrival_shown = 1;
    end
    drv_seq_valid = arrival_shown;
    drv_seq_kind = arrival_shown ? 2'(current_arrival.kind) : 2'b0;
    drv_seq_wave = arrival_shown ? 6'(current_arrival.wave) : 6'b0;
    drv_seq_pc = arrival_shown ? current_arrival.pc : 32'b0;
    drv_seq_mask = arrival_shown ? current_arrival.mask : 32'b0;
    drv_iss_ready = !iss_ready_forced_low && chance(iss_ready_percent);
  endfunction

  // Core inputs change at the falling edge, so that a combinational path to an output shows.
  always @(negedge clk) begin
    if (core_reset_active || shifting) begin
      trv_valid <= 1'b0;
      trv_lane_valid <= '0;
      seq_valid <= 1'b0;
    end else begin
      trv_valid <= drv_trv_valid;
      trv_lane_valid <= drv_lane_valid;
      trv_result <= drv_result;
      seq_valid <= drv_seq_valid;
      seq_kind <= drv_seq_kind;
      seq_wave <= drv_seq_wave;
      seq_pc <= drv_seq_pc;
      seq_mask <= drv_seq_mask;
    end
    iss_ready <= drv_iss_ready;
  end

  // Every output comes from a flop, so it changes only at a rising clock edge.
  always @(trv_ready or seq_ready or seq_applied or seq_applied_wave or iss_valid or iss_wave or iss_pc or
           iss_mask or iss_swap or iss_partner or wb_valid or wb_wave or wb_group or wb_lane_mask or
           wb_home or wb_data or s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or
           s_axi_arready or s_axi_rvalid or s_axi_rdata or s_axi_rresp)
    if (checks_on && $realtime != posedge_time)
      fail("an output changed between clock edges");

  // AXI4-Lite master

  bit axi_reset_active = 0;
  int axi_expect_response = 0;

  always @(posedge axi_clk) begin
    if (checks_on && !axi_reset_active) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("an AXI valid or ready output is unknown");
      if ((s_axi_bvalid || s_axi_rvalid) && axi_expect_response == 0)
        fail("AXI response without a request");
      if ((s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) ||
          (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp})))
        fail("an AXI response field is unknown");
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input int wait_limit = 400);
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;
    axi_expect_response++;
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;
    resp = 2'bxx;
    forever begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1;
      if (s_axi_bvalid && s_axi_bready) begin
        if (!(address_done && data_done))
          fail($sformatf("AXI write response to %h before its address and data were taken", address));
        resp = s_axi_bresp;
        break;
      end
      waited++;
      if (waited > wait_limit) begin
        fail($sformatf("AXI write to %h got no response", address));
        break;
      end
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_expect_response--;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          input int wait_limit = 400);
    bit address_done = 0;
    int waited = 0;
    axi_expect_response++;
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    data = 'x;
    resp = 2'bxx;
    forever begin
      @(posedge axi_clk);
      if (s_axi_arvalid && s_axi_arready)
        address_done = 1;
      if (s_axi_rvalid && s_axi_rready) begin
        if (!address_done)
          fail($sformatf("AXI read data from %h before its address was taken", address));
        data = s_axi_rdata;
        resp = s_axi_rresp;
        break;
      end
      waited++;
      if (waited > wait_limit) begin
        fail($sformatf("AXI read of %h got no response", address));
        break;
      end
      @(negedge clk);
      if (address_done)
        s_axi_arvalid = 1'b0;
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_expect_response--;
  endtask

  // A second write presented as soon as the first is taken, before its response
  task automatic axi_write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                                input logic [11:0] second_address, input logic [31:0] second_data);
    bit address_done = 0;
    bit data_done = 0;
    int taken = 0;
    int responses = 0;
    int waited = 0;
    axi_expect_response++;
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = first_address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = first_data;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b1;
    while (responses < 2 && waited < 400) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1;
      if (s_axi_bvalid && s_axi_bready) begin
        responses++;
        if (s_axi_bresp !== RESP_OKAY)
          fail($sformatf("back-to-back write %0d answered %b", responses, s_axi_bresp));
        if (responses > taken + (address_done && data_done))
          fail("AXI write response before its write was taken");
      end
      waited++;
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (address_done && data_done) begin
        taken++;
        address_done = 0;
        data_done = 0;
        if (taken == 1) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = second_address;
          s_axi_wvalid = 1'b1;
          s_axi_wdata = second_data;
        end
      end
    end
    if (responses < 2)
      fail($sformatf("back-to-back writes got %0d responses", responses));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_expect_response--;
  endtask

  // A second read presented as soon as the first address is taken
  task automatic axi_read_pair(input logic [11:0] first_address, input logic [11:0] second_address,
                               output logic [31:0] first_data, output logic [31:0] second_data);
    int taken = 0;
    int responses = 0;
    int waited = 0;
    bit address_done = 0;
    axi_expect_response++;
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = first_address;
    s_axi_rready = 1'b1;
    first_data = 'x;
    second_data = 'x;
    while (responses < 2 && waited < 400) begin
      @(posedge axi_clk);
      address_done = s_axi_arvalid && s_axi_arready;
      if (s_axi_rvalid && s_axi_rready) begin
        if (responses == 0)
          first_data = s_axi_rdata;
        else
          second_data = s_axi_rdata;
        responses++;
        if (responses > taken + address_done)
          fail("AXI read data before its address was taken");
      end
      waited++;
      @(negedge clk);
      if (address_done) begin
        taken++;
        s_axi_arvalid = taken == 1;
        s_axi_araddr = second_address;
      end
    end
    if (responses < 2)
      fail($sformatf("back-to-back reads got %0d responses", responses));
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_expect_response--;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, 4'hf, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("AXI write to %h answered %b", address, resp));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("AXI read of %h answered %b", address, resp));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic set_config(input bit swap_enable, input int min_gain, input int threshold, input int timeout);
    model.cfg_writing = 1;
    write_reg(REG_CTRL, {31'b0, swap_enable});
    write_reg(REG_MIN_GAIN, min_gain);
    write_reg(REG_THRESHOLD, threshold);
    write_reg(REG_TIMEOUT, timeout);
    model.set_config(swap_enable, min_gain, threshold, timeout);
    wait_cycles(4);
  endtask

  // Waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_applied(input int wave, input int limit = 2000);
    int waited = 0;
    while (arrival_pending(wave)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("arrival for wave %0d not applied after %0d cycles", wave, limit));
        return;
      end
    end
  endtask

  task automatic wait_issues(input int wave, input int count, input int limit = 2000);
    int waited = 0;
    while (issue_count[wave] < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("wave %0d not issued after %0d cycles", wave, limit));
        return;
      end
    end
  endtask

  task automatic wait_bursts(input int wave, input int count, input int limit = 2000);
    int waited = 0;
    while (burst_count[wave] < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("write-back of wave %0d missing after %0d cycles", wave, limit));
        return;
      end
    end
  endtask

  // Swaps made in a stall show only in SWAPS
  task automatic wait_swaps(input int count, input int limit, output bit reached);
    logic [31:0] swaps = '0;
    longint start = cycle;
    reached = 0;
    while (!reached && cycle - start <= limit) begin
      read_reg(REG_SWAPS, swaps);
      reached = swaps >= 32'(count);
    end
  endtask

  function automatic bit quiet();
    if (arrival_q.size() != 0 || arrival_shown || pool.size() != 0 || beat_q.size() != 0 || beat_shown)
      return 0;
    if (model.decisions.size() != 0 || model.burst_active || iss_held)
      return 0;
    for (int w = 0; w < slots; w++)
      if (inflight[w].size() != 0 || model.group[w] != 0 || model.stack[w].size() != 0 ||
          sq_state[w] == SQ_RUNNING || sq_state[w] == SQ_EXECUTING || sq_state[w] == SQ_ARRIVING)
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(input int limit);
    int waited = 0;
    while (!quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles (%0d rays out, %0d decisions unwritten)",
                       limit, pool.size(), model.decisions.size()));
        for (int w = 0; w < slots; w++)
          if (model.group[w] != 0 || model.stack[w].size() != 0 || sq_state[w] != SQ_FREE)
            $display("INFO slot %0d group %h ready %h depth %0d state %0d", w, model.group[w],
                     model.ready_mask(w), model.stack[w].size(), sq_state[w]);
        model.report_unissued();
        return;
      end
    end
    if (model.unissued_results() != 0)
      model.report_unissued();
  endtask

  // Resets

  task automatic core_reset_pulse(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_active = 1;
    core_reset_cycles = 0;
    // The traversal unit cancels every query and the sequencer drops its waves.
    clear_sequencer();
    drv_trv_valid = 1'b0;
    drv_seq_valid = 1'b0;
    wait_cycles(3);
    model.core_reset();
    wait_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_active = 0;
  endtask

  task automatic check_counters(input string what, input bit exact_swaps = 0);
    logic [31:0] results, decisions, proceeds, swaps, stalls, splits, parity, protocol, status;
    read_reg(REG_RESULTS, results);
    read_reg(REG_PROCEEDS, proceeds);
    read_reg(REG_SPLITS, splits);
    read_reg(REG_SWAPS, swaps);
    read_reg(REG_DECISIONS, decisions);
    read_reg(REG_STALLS, stalls);
    read_reg(REG_PARITY_ERRORS, parity);
    read_reg(REG_PROTOCOL_ERRORS, protocol);
    read_reg(REG_STATUS, status);
    $display("INFO %s: results %0d proceeds %0d splits %0d swaps %0d decisions %0d stalls %0d", what,
             results, proceeds, splits, swaps, decisions, stalls);
    if (results != 32'(model.n_results))
      fail($sformatf("%s: RESULTS %0d, expected %0d", what, results, model.n_results));
    if (proceeds != 32'(model.n_proceeds))
      fail($sformatf("%s: PROCEEDS %0d, expected %0d", what, proceeds, model.n_proceeds));
    if (splits != 32'(model.n_splits))
      fail($sformatf("%s: SPLITS %0d, expected %0d", what, splits, model.n_splits));
    // Swaps made in a stall show only through the lanes they moved, so the count is a lower bound.
    if (swaps < 32'(model.n_swaps_issued) || swaps < 32'(model.n_swaps_seen) ||
        (exact_swaps && swaps != 32'(model.n_swaps_seen)))
      fail($sformatf("%s: SWAPS %0d, %0d issued with a swap, at least %0d seen", what, swaps,
                     model.n_swaps_issued, model.n_swaps_seen));
    if (decisions != proceeds + stalls)
      fail($sformatf("%s: DECISIONS %0d is not PROCEEDS %0d plus STALLS %0d", what, decisions, proceeds, stalls));
    if (parity != 32'(model.n_parity))
      fail($sformatf("%s: PARITY_ERRORS %0d, expected %0d", what, parity, model.n_parity));
    if (protocol != 32'(model.n_protocol))
      fail($sformatf("%s: PROTOCOL_ERRORS %0d, expected %0d", what, protocol, model.n_protocol));
    if (status[1:0] !== {model.n_protocol != 0, model.n_parity != 0} || status[8] !== 1'b0)
      fail($sformatf("%s: STATUS %h with %0d parity and %0d protocol errors", what, status,
                     model.n_parity, model.n_protocol));
  endtask

  task automatic bring_up();
    logic [31:0] params;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_reset_active = 1;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_reset_active = 0;
    wait_cycles(6);
    checks_on = 1;
    expect_reg(REG_ID, 32'h4157_4D31, "ID");
    read_reg(REG_PARAMS, params);
    slots = params[7:0];
    if (slots < 24 || slots > 64 || params[31:8] !== 24'h10_10_20) begin
      fail($sformatf("PARAMS reads %h", params));
      if (slots < 24 || slots > 64)
        slots = 48;
    end
    model.slots = slots;
    $display("INFO %0d wave slots", slots);
  endtask

  // Tests

  task automatic run_workload();
    logic [31:0] decisions_start, decisions_end;
    longint start_cycle, end_cycle;
    realtime start_time, end_time;
    real ingest, decision_rate, burst_rate;
    auto_sequencer = 1;
    auto_launch = 1;
    delay_min = 2;
    delay_max = 24;
    jitter_max = 12;
    exec_min = 2;
    exec_max = 8;
    new_percent = 50;

    // Reset configuration, except a shorter TIMEOUT so that some waves split and return
    set_config(1, RESET_MIN_GAIN, RESET_THRESHOLD, 128);
    wait_cycles(1500);
    read_reg(REG_DECISIONS, decisions_start);
    start_cycle = cycle;
    start_time = $realtime;
    window_start = cycle;
    window = 1;
    wait_cycles(8000);
    read_reg(REG_DECISIONS, decisions_end);
    end_cycle = cycle;
    end_time = $realtime;
    window = 0;
    auto_launch = 0;
    delay_min = 2;
    delay_max = 10;
    foreach (pool[i])
      if (pool[i].due > cycle + 10)
        pool[i].due = cycle + 10;
    wait_quiet(8000);
    check_counters("workload");
    ingest = 1000.0 * window_lanes / window_cycles;
    decision_rate = 1000.0 * (decisions_end - decisions_start) / (end_cycle - start_cycle);
    burst_rate = window_burst_cycles == 0 ? 0.0 : 1000.0 * 8 * window_beats / window_burst_cycles;
    $display("INFO workload: %0d lanes accepted in %0d cycles, %0d cycles with trv_ready low, %0d swapped lanes",
             window_lanes, window_cycles, trv_stall_cycles, model.n_exchanges);
    $display("INFO workload: %0d write-back beats carrying %0d lanes", window_beats, window_masked_lanes);
    $display("INFO workload: %0d cycles without a full beat offered, %0.1f slots waiting on average",
             window_short_offers, 1.0 * window_waiting_slots / window_cycles);
    $display("FIGURE ingest_lanes_per_kcycle %0.1f", ingest);
    $display("FIGURE decisions_per_kcycle %0.1f", decision_rate);
    $display("FIGURE writeback_burst_lanes_per_kcycle %0.1f", burst_rate);
    // Steady traffic between these two times, for the power analysis window
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", end_time);
    // Swaps here fill timed-out partial proceeds or come at fallback picks, which this workload
    // makes only now and then (none at some seeds), so only the splits are required. The swap runs
    // test the swap rule itself.
    $display("INFO workload: %0d swaps, %0d splits", model.n_swaps_seen, model.n_splits);
    if (model.n_splits == 0)
      fail("the workload made no split");
  endtask

  task automatic run_latency();
    int worst = 0;
    set_config(1, 4, 32, 512);
    hold_rays = 1;
    for (int k = 0; k < 6; k++) begin
      int wave = (k * 11 + 3) % slots;
      int issued = issue_count[wave];
      int latency;
      send_arrival(KIND_NEW, wave, program_pc(3, k), 32'hffff_ffff);
      wait_applied(wave);
      wait_cycles(20);
      queue_slot_beats(wave, 32'hffff_ffff);
      wait_issues(wave, issued + 1, 200);
      latency = int'(issue_cycle[wave] - 1 - last_accept[wave]);
      $display("INFO wave %0d decided %0d cycles after its last result", wave, latency);
      if (latency > worst)
        worst = latency;
      if (latency > 10)
        fail($sformatf("wave %0d decided %0d cycles after its last result, limit 10", wave, latency));
      wait_quiet(400);
    end

    // The last lane commits around the decision that a stall of the same slot makes. The second
    // sweep runs on the highest slot, with its last lanes in the middle of the wave.
    for (int sweep = 0; sweep < 2; sweep++)
    for (int offset = 0; offset <= 9; offset++) begin
      int wave = sweep == 0 ? (offset * 7 + 5) % slots : slots - 1;
      int issued = issue_count[wave];
      int latency;
      logic [31:0] second_last = 32'h1 << (sweep == 0 ? 30 : 21);
      logic [31:0] last_lane = 32'h1 << (sweep == 0 ? 31 : 20);
      send_arrival(KIND_NEW, wave, program_pc(3, 10 + offset), 32'hffff_ffff);
      wait_applied(wave);
      release_rays(wave, ~(second_last | last_lane), cycle + 1);
      wait_cycles(30);
      release_rays(wave, second_last, cycle + 1);
      release_rays(wave, last_lane, cycle + 1 + offset);
      wait_issues(wave, issued + 1, 200);
      latency = int'(issue_cycle[wave] - 1 - last_accept[wave]);
      $display("INFO wave %0d decided %0d cycles after its last result, %0d cycles after the one before",
               wave, latency, offset);
      if (latency > worst)
        worst = latency;
      if (latency > 10)
        fail($sformatf("wave %0d decided %0d cycles after its last result, limit 10", wave, latency));
      wait_quiet(400);
    end
    hold_rays = 0;
    $display("FIGURE decision_latency_cycles %0d", worst);
  endtask

  // R2: a lane of the swap mask commits, and the partner is picked, around the decision. The slots,
  // their roles and the racing lanes change from one call to the next.
  task automatic swap_race(input int index, input int x_offset, input int partner_offset);
    int a = (2 * index + index % 2) % slots;
    int b = (2 * index + 1 - index % 2) % slots;
    logic [31:0] pc = program_pc(4, index);
    logic [31:0] trigger_lane = 32'h1 << (8 + (index + 3) % 8);
    logic [31:0] x_lane = 32'h1 << (16 + (5 * index) % 16);
    logic [31:0] partner_lane = 32'h1 << (8 + index % 8);
    longint trigger;
    send_arrival(KIND_NEW, a, pc, 32'hffff_ffff);
    wait_applied(a);
    send_arrival(KIND_NEW, b, pc, lane_range(8, 31));
    wait_applied(b);
    release_rays(a, lane_range(0, 7), cycle + 1);
    wait_cycles(24);
    release_rays(b, lane_range(16, 31), cycle + 1);
    wait_cycles(24);
    trigger = cycle + 4;
    release_rays(a, trigger_lane, trigger);
    release_rays(a, x_lane, trigger + x_offset);
    if (partner_offset >= -1)
      release_rays(b, partner_lane, trigger + partner_offset);
    wait_cycles(40);
    release_rays(a, 32'hffff_ffff, cycle + 1);
    release_rays(b, 32'hffff_ffff, cycle + 1);
    finish_split_waves(600);
  endtask

  // Return every split slot until the traffic drains
  task automatic finish_split_waves(input int limit);
    int waited = 0;
    while (!quiet()) begin
      for (int w = 0; w < slots; w++)
        if (model.group[w] == 0 && model.stack[w].size() != 0 && !arrival_pending(w) &&
            sq_state[w] == SQ_EXECUTING) begin
          send_arrival(KIND_RETURN, w, '0, '0);
        end
      for (int w = 0; w < slots; w++)
        if (sq_state[w] == SQ_EXECUTING && model.group[w] == 0 && model.stack[w].size() == 0)
          sq_state[w] = SQ_FREE;
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        wait_quiet(0);
        return;
      end
    end
  endtask

  // R1: the origin's next query is parked behind its displaced lanes while a return on another slot passes
  task automatic parked_origin();
    int a = 3 % slots;
    int b = 7 % slots;
    int c = 11 % slots;
    int origin, partner;
    logic [31:0] x_lanes;
    int count_before;
    issue_t swap_issue;
    bit found = 0;
    longint parked_since;

    // Slot c is split so that it can take a return later
    set_config(1, 1, 16, 65535);
    send_arrival(KIND_NEW, c, program_pc(5, 0), 32'hffff_ffff);
    wait_applied(c);
    release_rays(c, lane_range(0, 19), cycle + 1);
    wait_issues(c, issue_count[c] + 1);
    wait_bursts(c, issue_count[c]);
    if (model.stack[c].size() != 1)
      fail("slot c did not split");

    set_config(1, 1, 63, 65535);
    send_arrival(KIND_NEW, a, program_pc(5, 1), 32'hffff_ffff);
    wait_applied(a);
    send_arrival(KIND_NEW, b, program_pc(5, 1), 32'hffff_ffff);
    wait_applied(b);
    count_before = issue_count[a] + issue_count[b];
    release_rays(a, lane_range(0, 23), cycle + 1);
    wait_cycles(12);
    release_rays(b, lane_range(24, 31), cycle + 1);

    // The slot that proceeds first carries the other's ready lanes, whether the swap came with the
    // proceed or in an earlier stall.
    for (int waited = 0; waited < 200 && !found; waited++) begin
      @(negedge clk);
      if (issue_count[a] + issue_count[b] != count_before) begin
        swap_issue = issue_log[$];
        found = 1;
      end
    end
    if (!found) begin
      fail("R1: neither slot proceeded");
      return;
    end
    origin = swap_issue.wave;
    partner = origin == a ? b : a;
    wait_bursts(origin, issue_count[origin]);
    x_lanes = '0;
    for (int p = 0; p < LANES; p++)
      if (model.cells[partner][p].state == CELL_TRAV && model.rays[model.cells[partner][p].ray].tag == origin)
        x_lanes[p] = 1'b1;
    if (x_lanes == 0) begin
      fail("R1: no lanes were swapped between the two slots");
      return;
    end
    $display("INFO R1: wave %0d swapped lanes %h with %0d", origin, x_lanes, partner);

    // The partner's own lanes reach a low threshold, but its foreign lanes still traverse.
    set_config(1, 1, 2, 65535);
    count_before = issue_count[partner];
    release_rays(partner, ~x_lanes, cycle + 1);
    wait_cycles(80);
    if (issue_count[partner] != count_before)
      fail("R1: the partner proceeded while its foreign lanes were traversing");

    // The origin's next query waits, a return on another slot passes.
    send_arrival(KIND_FURTHER, origin, program_pc(5, 2), swap_issue.mask);
    parked_since = cycle;
    wait_cycles(20);
    if (!arrival_pending(origin))
      fail("R1: the origin's next query was applied while its lanes were displaced");
    send_arrival(KIND_RETURN, c, '0, '0);
    wait_applied(c, 40);
    if (!seq_ready)
      fail("R1: seq_ready is low with one arrival parked");
    if (!arrival_pending(origin))
      fail("R1: the origin's next query was applied before its displaced lanes were written back");

    // Displaced lanes return, the partner proceeds, the parked query goes in.
    release_rays(origin, x_lanes, cycle + 1);
    release_rays(c, 32'hffff_ffff, cycle + 1);
    wait_applied(origin, 400);
    $display("INFO R1: parked query applied %0d cycles after it was sent", cycle - parked_since);
    release_rays(origin, 32'hffff_ffff, cycle + 1);
    finish_split_waves(1000);
  endtask

  // Two full waves at one pc swap half their lanes. Slot a has lanes 0 to 19 ready and is backed off
  // when b's lanes 16 to 31 commit. Taking a's lanes 0 to 15 would complete b's waiting group, so b
  // stalls at its preferred pick and takes exactly those 16 at its next fallback pick, where it
  // proceeds with every lane. MIN_GAIN 16 keeps a, which could gain only b's lanes 20 to 31, from
  // swapping the other way at one of its own fallback picks.
  task automatic make_swap(input int a, input int b);
    int homes_before[LANES];
    int moved = 0;
    int issued;
    for (int p = 0; p < LANES; p++)
      homes_before[p] = model.cells[a][p].home;
    hold_rays = 1;
    if (!model.config_stable(cycle) || !model.cfg_swap_enable || model.cfg_min_gain != 16 ||
        model.cfg_threshold != 63 || model.cfg_timeout != 65535)
      set_config(1, 16, 63, 65535);
    send_arrival(KIND_NEW, a, program_pc(6, 0), 32'hffff_ffff);
    wait_applied(a);
    send_arrival(KIND_NEW, b, program_pc(6, 0), 32'hffff_ffff);
    wait_applied(b);
    issued = issue_count[b];
    release_rays(a, lane_range(0, 19), cycle + 1);
    wait_cycles(12);
    release_rays(b, lane_range(16, 31), cycle + 1);
    wait_issues(b, issued + 1, 200);
    wait_bursts(b, issued + 1);
    if (!issue_log[$].swap || issue_log[$].partner != a || issue_log[$].mask != 32'hffff_ffff)
      fail($sformatf("make swap: wave %0d issued %h swap %0d partner %0d, expected every lane with %0d", b,
                     issue_log[$].mask, issue_log[$].swap, issue_log[$].partner, a));

    // The origin's next query parks behind its displaced lanes until a has read them.
    send_arrival(KIND_FURTHER, b, program_pc(6, 1), 32'hffff_ffff);
    wait_cycles(20);
    if (!arrival_pending(b))
      fail($sformatf("slot %0d's next query was applied while its lanes were displaced to %0d", b, a));
    // Slot a now holds b's traversing threads at lanes 0 to 15, whose rays carry tag b.
    release_rays(a, 32'hffff_ffff, cycle + 1);
    release_rays(b, 32'hffff_ffff, cycle + 1);
    wait_applied(b, 300);
    release_rays(b, 32'hffff_ffff, cycle + 1);
    finish_split_waves(600);
    for (int p = 0; p < LANES; p++)
      if (model.cells[a][p].home != homes_before[p])
        moved++;
    if (moved != 16)
      fail($sformatf("slots %0d and %0d swapped %0d lanes, expected lanes 0 to 15", a, b, moved));
  endtask

  // A swap and a full proceed in one decision. Swaps are off until both waves have stalled and
  // backed off, and the wave picked first then takes the other's ready lanes and completes. Which
  // one that is depends on the order of the results, since the later a wave's last stall, the later
  // its back-off ends. Slot b, whose 8 results need fewer beats, is usually first and takes a's lanes
  // 0 to 23, so the swapped lanes lead the first beat. Otherwise a takes b's lanes 24 to 31.
  int swap_proceed_calls = 0;
  int swap_proceed_first_beat = 0;

  task automatic swap_and_proceed(input int a, input int b, input bit withhold, output int picked);
    int issued_a;
    int issued_b;
    int other;
    int waited = 0;
    a = a % slots;
    b = b % slots;
    picked = b;
    issued_a = issue_count[a];
    issued_b = issue_count[b];
    hold_rays = 1;
    set_config(0, 1, 30, 65535);
    send_arrival(KIND_NEW, a, program_pc(18, a), 32'hffff_ffff);
    wait_applied(a);
    send_arrival(KIND_NEW, b, program_pc(18, a), 32'hffff_ffff);
    wait_applied(b);
    release_rays(a, lane_range(0, 23), cycle + 1);
    release_rays(b, lane_range(24, 31), cycle + 1);
    wait_cycles(20);
    set_config(1, 1, 30, 65535);
    while (issue_count[a] == issued_a && issue_count[b] == issued_b) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("swap and proceed: neither wave %0d nor wave %0d issued after 200 cycles", a, b));
        return;
      end
    end
    picked = issue_count[b] != issued_b ? b : a;
    other = picked == b ? a : b;
    swap_proceed_calls++;
    if (picked == b)
      swap_proceed_first_beat++;
    else
      $display("INFO swap and proceed: wave %0d picked before wave %0d, took lanes 24 to 31", a, b);
    if (issue_log[$].wave != picked || !issue_log[$].swap || issue_log[$].partner != other ||
        issue_log[$].mask != 32'hffff_ffff)
      fail($sformatf("swap and proceed: issue wave %0d mask %h swap %0d partner %0d, expected %0d with %0d",
                     issue_log[$].wave, issue_log[$].mask, issue_log[$].swap, issue_log[$].partner, picked, other));
    if (withhold) begin
      wait_bursts(picked, (picked == b ? issued_b : issued_a) + 1);
      return;
    end
    release_rays(a, 32'hffff_ffff, cycle + 1);
    release_rays(b, 32'hffff_ffff, cycle + 1);
    finish_split_waves(600);
  endtask

  // Every slot is the origin of three swaps in a row, and the partner of three others.
  task automatic swap_every_slot();
    for (int w = 0; w < slots; w++)
      repeat (3)
        make_swap((w + 1) % slots, w);
  endtask

  function automatic logic [31:0] random_lanes(int count);
    int lanes[$];
    logic [31:0] mask = '0;
    for (int p = 16; p < 32; p++)
      lanes.push_back(p);
    lanes.shuffle();
    for (int k = 0; k < count; k++)
      mask[lanes[k]] = 1'b1;
    return mask;
  endfunction

  // Partner choice: best gain wins, the oldest partner on ties, never a partner at another pc
  // The older candidate has the higher slot index unless older_low, so that age and not slot order
  // breaks the tie.
  // With all_decoys, every other slot waits at another pc with a bigger gain and an older age.
  // Without decoys the picked slot swaps in a stall at a fallback pick before its own lanes commit.
  // With them the older decoys take the fallback picks, so PROCEED_THRESHOLD 17 lets the swap fill a
  // partial proceed at the picked slot's preferred pick once its lanes 0 to 15 are ready. No slot
  // reaches 17 ready lanes on its own, and the gains of these calls stay below 16, so the picked
  // slot keeps some lanes traversing.
  task automatic partner_choice(input int older_gain, input int younger_gain, input int first_slot,
                                input bit all_decoys = 0, input bit older_low = 0);
    int decoy = first_slot % slots;
    int older = (first_slot + (older_low ? 1 : 2)) % slots;
    int younger = (first_slot + (older_low ? 2 : 1)) % slots;
    int picked = (first_slot + 3) % slots;
    int decoys[$];
    logic [31:0] older_lanes = random_lanes(older_gain);
    logic [31:0] younger_lanes = random_lanes(younger_gain);
    int expected;
    int homes[4][LANES];
    int slot_of[4];
    hold_rays = 1;
    set_config(1, 1, all_decoys ? 17 : 63, 65535);
    decoys.push_back(decoy);
    if (all_decoys)
      for (int w = 0; w < slots; w++)
        if (w != decoy && w != older && w != younger && w != picked)
          decoys.push_back(w);
    foreach (decoys[i]) begin
      send_arrival(KIND_NEW, decoys[i], program_pc(17, decoys[i]), 32'hffff_ffff);
      wait_applied(decoys[i]);
    end
    // A candidate's traversing lanes are 0 to 15 only, so the two candidates never gain from each other.
    send_arrival(KIND_NEW, older, program_pc(15, 0), 32'h0000_ffff | older_lanes);
    wait_applied(older);
    send_arrival(KIND_NEW, younger, program_pc(15, 0), 32'h0000_ffff | younger_lanes);
    wait_applied(younger);
    send_arrival(KIND_NEW, picked, program_pc(15, 0), 32'hffff_ffff);
    wait_applied(picked);
    slot_of = '{decoy, older, younger, picked};
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < LANES; p++)
        homes[k][p] = model.cells[slot_of[k]][p].home;
    foreach (decoys[i])
      release_rays(decoys[i], all_decoys ? lane_range(16, 31) : lane_range(24, 31), cycle + 1);
    wait_cycles(all_decoys ? 4 * slots + 20 : 4);
    release_rays(older, older_lanes, cycle + 1);
    release_rays(younger, younger_lanes, cycle + 1);
    wait_cycles(24);
    release_rays(picked, lane_range(0, 15), cycle + 1);

    // Swaps go off before a backed-off candidate can be picked again, so only the first choice is seen.
    wait_cycles(6);
    set_config(0, 1, 63, 65535);
    foreach (decoys[i])
      release_rays(decoys[i], 32'hffff_ffff, cycle + 1);
    release_rays(older, 32'hffff_ffff, cycle + 1);
    release_rays(younger, 32'hffff_ffff, cycle + 1);
    release_rays(picked, 32'hffff_ffff, cycle + 1);
    finish_split_waves(800);
    expected = older_gain >= younger_gain ? older : younger;
    for (int k = 0; k < 3; k++) begin
      int moved = 0;
      for (int p = 0; p < LANES; p++)
        if (model.cells[slot_of[k]][p].home != homes[k][p])
          moved++;
      if ((slot_of[k] == expected) != (moved != 0) ||
          (slot_of[k] == expected && moved != (older_gain >= younger_gain ? older_gain : younger_gain)))
        fail($sformatf("partner choice (gains %0d and %0d): slot %0d swapped %0d lanes, expected partner %0d",
                       older_gain, younger_gain, slot_of[k], moved, expected));
    end
  endtask

  // Two candidates at one pc offer the same gain in different lanes, and only the older one may
  // give its lanes. The candidates traverse lanes 0 to 3, which no slot holds ready, so the only
  // swap is the picked slot's. The picked slot's first query comes once the candidates have stalled
  // and before they can take fallback picks. Its swap comes with a stall, so it is made at the picked
  // slot's first fallback pick, where both candidates still wait without results and are candidates.
  task automatic tied_partners(input int older, input int younger, input int picked, input int settle);
    logic [31:0] pc = program_pc(19, picked);
    int slot_of[3];
    int homes[3][LANES];
    int moved[3];
    older = older % slots;
    younger = younger % slots;
    picked = picked % slots;
    slot_of = '{older, younger, picked};
    hold_rays = 1;
    set_config(1, 1, 63, 65535);
    send_arrival(KIND_NEW, older, pc, 32'h0000_000f | lane_range(16, 23));
    wait_applied(older);
    send_arrival(KIND_NEW, younger, pc, 32'h0000_000f | lane_range(24, 31));
    wait_applied(younger);
    for (int k = 0; k < 3; k++)
      for (int p = 0; p < LANES; p++)
        homes[k][p] = model.cells[slot_of[k]][p].home;
    release_rays(older, lane_range(16, 23), cycle + 1);
    release_rays(younger, lane_range(24, 31), cycle + 1);
    wait_cycles(settle);
    send_arrival(KIND_NEW, picked, pc, 32'hffff_fff0);
    wait_applied(picked);
    wait_cycles(40);
    release_rays(older, 32'hffff_ffff, cycle + 1);
    release_rays(younger, 32'hffff_ffff, cycle + 1);
    release_rays(picked, 32'hffff_ffff, cycle + 1);
    finish_split_waves(800);
    for (int k = 0; k < 3; k++) begin
      moved[k] = 0;
      for (int p = 0; p < LANES; p++)
        if (model.cells[slot_of[k]][p].home != homes[k][p])
          moved[k]++;
    end
    if (moved[0] != 8 || moved[1] != 0)
      fail($sformatf("tied partners: older slot %0d gave %0d lanes and younger slot %0d gave %0d, expected 8 and 0",
                     older, moved[0], younger, moved[1]));
  endtask

  // S2: a new wave on a slot keeps the homes that earlier swaps left there
  task automatic new_wave_keeps_map();
    int a = 20 % slots;
    int b = 21 % slots;
    int moved = 0;
    make_swap(a, b);
    for (int p = 0; p < LANES; p++)
      if (model.cells[a][p].home != a)
        moved++;
    if (moved == 0)
      fail("S2: no lane of the slot was swapped");
    send_arrival(KIND_NEW, a, program_pc(6, 1), 32'hffff_ffff);
    wait_applied(a);
    release_rays(a, 32'hffff_ffff, cycle + 1);
    finish_split_waves(600);
    $display("INFO S2: %0d lanes of slot %0d kept a foreign home across a new wave", moved, a);
  endtask

  // The origin of a finished swap swaps again, in a stall, while the write-back queue has been idle
  // since its partner's release. It then proceeds before its new partner's foreign lanes return,
  // and those results must still be steered to the partner. Both swaps are made at the origin's
  // fallback picks, the first as in make_swap.
  task automatic swap_after_release(input int origin, input int partner, input int lender);
    logic [31:0] pc = program_pc(21, 0);
    logic [31:0] next_pc = program_pc(21, 1);
    logic [31:0] swaps_before;
    bit swapped;
    int issued;
    origin = origin % slots;
    partner = partner % slots;
    lender = lender % slots;
    hold_rays = 1;
    set_config(1, 16, 63, 65535);

    // First swap: the origin takes the partner's ready lanes 0 to 15 and proceeds.
    send_arrival(KIND_NEW, partner, pc, 32'hffff_ffff);
    wait_applied(partner);
    send_arrival(KIND_NEW, origin, pc, 32'hffff_ffff);
    wait_applied(origin);
    issued = issue_count[origin];
    release_rays(partner, lane_range(0, 19), cycle + 1);
    wait_cycles(12);
    release_rays(origin, lane_range(16, 31), cycle + 1);
    wait_issues(origin, issued + 1, 200);
    wait_bursts(origin, issued + 1);
    if (!issue_log[$].swap || issue_log[$].partner != partner)
      fail($sformatf("release reuse: wave %0d issued swap %0d with %0d, expected a swap with %0d",
                     origin, issue_log[$].swap, issue_log[$].partner, partner));

    // The origin's next query parks behind its displaced lanes, and the lender waits at the next pc.
    set_config(1, 1, 63, 65535);
    send_arrival(KIND_FURTHER, origin, next_pc, 32'hffff_ffff);
    send_arrival(KIND_NEW, lender, next_pc, lane_range(0, 30));
    wait_applied(lender);
    wait_cycles(20);

    // The partner's job releases the origin's lanes, and the parked query goes in.
    release_rays(partner, 32'hffff_ffff, cycle + 1);
    release_rays(origin, lane_range(0, 15), cycle + 1);
    wait_applied(origin, 300);
    wait_cycles(20);

    // The lender gets lanes 0 to 7 ready. A commit on lane 31, which is outside the lender's group,
    // then brings the origin back. It would stall with the swap, so the swap waits for its next
    // fallback pick, where the lender, backed off without results, is still a candidate.
    read_reg(REG_SWAPS, swaps_before);
    release_rays(lender, lane_range(0, 7), cycle + 1);
    wait_cycles(14);
    release_rays(origin, 32'h8000_0000, cycle + 1);
    wait_swaps(swaps_before + 1, 200, swapped);
    if (!swapped)
      fail("release reuse: the origin's next group did not swap with the lender");
    if (issue_count[origin] != issued + 1)
      fail("release reuse: the origin proceeded before its own lanes returned");

    // The origin proceeds with the borrowed lanes, then its threads in the lender return.
    issued = issue_count[origin];
    release_rays(origin, lane_range(8, 30), cycle + 1);
    wait_issues(origin, issued + 1, 200);
    if (issue_log[$].mask != 32'hffff_ffff)
      fail($sformatf("release reuse: wave %0d proceeded with %h, expected every lane", origin, issue_log[$].mask));
    wait_cycles(20);
    release_rays(origin, lane_range(0, 7), cycle + 1);
    wait_cycles(20);
    release_rays(lender, 32'hffff_ffff, cycle + 1);
    finish_split_waves(600);
  endtask

  // Swap lanes in the order that keeps both map engines busy
  function automatic logic [31:0] swap_lanes(int gain);
    int order[$];
    logic [31:0] mask = '0;
    for (int p = 0; p < 8; p++)
      order.push_back(p);
    for (int p = 16; p < 24; p++)
      order.push_back(p);
    for (int p = 8; p < 16; p++)
      order.push_back(p);
    for (int p = 24; p < 31; p++)
      order.push_back(p);
    for (int k = 0; k < gain; k++)
      mask[order[k]] = 1'b1;
    return mask;
  endfunction

  // Each candidate is the only slot at its picked slot's pc and offers exactly MIN_GAIN lanes, so
  // every pair must swap. Both keep lane 31 traversing, so the swap comes in a stall and only SWAPS
  // shows it, and a core reset clears the slots for the next round. A swap with a stall is made
  // only at a fallback pick, and with every slot of a round in back-off the oldest slots take those
  // picks. The picked slots therefore arrive before the candidates, so that each of them is older
  // than every candidate and gets a fallback pick in every back-off period. Pairs start one map
  // update apart, because a swap that finds the update queue full is dropped.
  task automatic gain_round(input int gain, input int first, input int pairs, input int offset);
    logic [31:0] exchange = swap_lanes(gain);
    logic [31:0] lanes = exchange | 32'h8000_0000;
    logic [31:0] swaps;
    int spacing = gain <= 16 ? 9 : 14;
    int lead = 6;
    bit swapped;
    int candidate[$];
    int picked[$];
    for (int i = 0; i < pairs; i++) begin
      candidate.push_back(first + i);
      picked.push_back((first + offset + i) % slots);
    end
    for (int i = 0; i < pairs; i++)
      send_arrival(KIND_NEW, picked[i], program_pc(22, i), lanes);
    for (int step = 0; step <= (pairs - 1) * spacing + lead; step++) begin
      if (step % spacing == 0 && step / spacing < pairs)
        send_arrival(KIND_NEW, candidate[step / spacing], program_pc(22, step / spacing), lanes);
      if (step >= lead && (step - lead) % spacing == 0 && (step - lead) / spacing < pairs) begin
        wait_applied(candidate[(step - lead) / spacing]);
        release_rays(candidate[(step - lead) / spacing], exchange, cycle + 1);
      end
      wait_cycles(1);
    end
    wait_swaps(pairs, 600, swapped);
    if (!swapped) begin
      read_reg(REG_SWAPS, swaps);
      fail($sformatf("MIN_GAIN %0d: %0d of %0d candidates from slot %0d offering exactly %0d lanes swapped",
                     gain, swaps, pairs, first, gain));
    end
    core_reset_pulse(2);
  endtask

  // Every slot as the sole candidate at every MIN_GAIN from 1 to 31. A gain of 32 needs a candidate
  // whose whole group is ready, and such a slot proceeds as soon as it is picked.
  task automatic gain_sweep();
    int half = slots / 2;
    longint start = cycle;
    hold_rays = 1;
    set_config(1, 1, 63, 65535);
    core_reset_pulse(2);
    for (int gain = 1; gain < LANES; gain++) begin
      model.cfg_writing = 1;
      write_reg(REG_MIN_GAIN, gain);
      model.set_config(1, gain, 63, 65535);
      for (int first = 0; first < slots; first += half)
        gain_round(gain, first, first + half <= slots ? half : slots - first, half);
    end
    $display("INFO gain sweep: MIN_GAIN 1 to %0d in %0d cycles", LANES - 1, cycle - start);
  endtask

  task automatic run_swap();
    int index = 0;
    int picked_slot;
    hold_rays = 1;
    set_config(1, 1, 20, 65535);
    for (int x = 0; x <= 6; x++)
      for (int partner = -2; partner <= 4; partner++) begin
        swap_race(index, x, partner);
        index++;
      end
    $display("INFO swap races: %0d swapped lanes, %0d issues with a swap", model.n_exchanges, model.n_swaps_issued);
    if (model.n_swaps_issued == 0)
      fail("swap races: no issue carried a swap");
    partner_choice(16, 16, 40);
    partner_choice(8, 16, 40);
    partner_choice(12, 12, 20, 1);
    partner_choice(9, 10, 24, 1);
    partner_choice(16, 16, 12, 0, 1);
    partner_choice(5, 5, 16, 1, 1);
    for (int k = 0; k < 4; k++)
      swap_and_proceed(2 * k + 1, 2 * k + 2, 0, picked_slot);
    $display("INFO swap and proceed: %0d of %0d picks took the lanes of the first beat", swap_proceed_first_beat,
             swap_proceed_calls);
    for (int k = 0; k < 8; k++) begin
      int gain = rnd_range(1, 15);
      case (k % 3)
        0: partner_choice(gain, gain + 1, 4 * k);
        1: partner_choice(gain + 1, gain, 4 * k);
        default: partner_choice(gain, gain, 4 * k);
      endcase
    end
    tied_partners(21, 16, 26, 14);
    tied_partners(9, 8, 12, 16);
    swap_every_slot();
    new_wave_keeps_map();
    swap_after_release(19, 20, 21);
    wait_quiet(1000);
    check_counters("swap");
    gain_sweep();
  endtask

  // A parked query takes effect once its own hold ends, ahead of older parked queries of other
  // slots. The picked slots of three swaps, whose former lanes stay out in their partners, fill
  // entries 0 to 2. The last slot's query, sent right after its issue, is held in entry 3 only
  // while its write-back job still reads the slot's records, which ends by the job's first beat.
  localparam int OVERTAKE_CYCLES = 4;

  task automatic overtake_parked(input int first, input int last);
    int partner[3];
    int picked[3];
    int issued;
    longint first_beat = -1;
    last = last % slots;
    for (int k = 0; k < 3; k++) begin
      swap_and_proceed(first + 2 * k, first + 2 * k + 1, 1, picked[k]);
      partner[k] = picked[k] == (first + 2 * k + 1) % slots ? (first + 2 * k) % slots : (first + 2 * k + 1) % slots;
    end

    // Entries 0 to 2
    for (int k = 0; k < 3; k++)
      send_arrival(KIND_NEW, picked[k], program_pc(21, k), 32'hffff_ffff);
    wait_cycles(30);
    for (int k = 0; k < 3; k++)
      if (!arrival_pending(picked[k]))
        fail($sformatf("overtake: slot %0d's query took effect while its lanes ran in slot %0d", picked[k],
                       partner[k]));

    // Entry 3
    issued = issue_count[last];
    send_arrival(KIND_NEW, last, program_pc(21, 3), 32'hffff_ffff);
    wait_applied(last);
    release_rays(last, 32'hffff_ffff, cycle + 1);
    wait_issues(last, issued + 1, 200);
    send_arrival(KIND_NEW, last, program_pc(21, 4), 32'hffff_ffff);
    for (int waited = 0; waited < 400 && (arrival_pending(last) || first_beat < 0); waited++) begin
      @(negedge clk);
      if (first_beat < 0 && wb_valid && wb_wave == 6'(last) && wb_group == 0)
        first_beat = cycle + 1;
    end
    if (arrival_pending(last)) begin
      fail($sformatf("overtake: slot %0d's query, behind slots %0d %0d %0d, still parked %0d cycles after its first beat",
                     last, picked[0], picked[1], picked[2], cycle - first_beat));
    end else begin
      $display("INFO overtake: slot %0d's query taken %0d cycles after its issue, applied %0d after %s",
               last, arrival_taken_at[last] - issue_cycle[last], applied_at[last] - arrival_taken_at[last],
               $sformatf("its handshake and %0d after its first write-back beat", applied_at[last] - first_beat));
      // A query that is not held takes effect three cycles after its handshake.
      if (applied_at[last] - arrival_taken_at[last] <= 3)
        fail("overtake: the query after the issue was not held, so it never reached entry 3");
      if (applied_at[last] - first_beat > OVERTAKE_CYCLES)
        fail($sformatf("overtake: slot %0d's query applied %0d cycles after its first write-back beat, limit %0d",
                       last, applied_at[last] - first_beat, OVERTAKE_CYCLES));
    end
    for (int k = 0; k < 3; k++)
      if (!arrival_pending(picked[k]))
        fail($sformatf("overtake: slot %0d's query took effect before its lanes came back", picked[k]));

    // Release and drain
    release_rays(last, 32'hffff_ffff, cycle + 1);
    for (int k = 0; k < 3; k++) begin
      release_rays(partner[k], 32'hffff_ffff, cycle + 1);
      release_rays(picked[k], 32'hffff_ffff, cycle + 1);
    end
    for (int k = 0; k < 3; k++) begin
      wait_applied(picked[k], 400);
      release_rays(picked[k], 32'hffff_ffff, cycle + 1);
    end
    wait_applied(last, 400);
    release_rays(last, 32'hffff_ffff, cycle + 1);
    finish_split_waves(1000);
  endtask

  task automatic run_hazards();
    hold_rays = 1;
    parked_origin();
    wait_quiet(1000);
    many_waves_then_next_query(16, 0, 22);
    many_waves_then_next_query(2, 20);
    many_waves_then_next_query(3, 30);
    many_waves_then_next_query(5, 40);
    many_waves_then_next_query(8, 22);
    queued_job_hold(29, 0, 10);
    overtake_parked(12, 18);
    wait_quiet(1000);
    check_counters("hazards");
  endtask

  // S3, R7 and the full stack
  task automatic run_reconv();
    int wave = 9 % slots;
    logic [31:0] group_mask = 32'hffff_ffff;
    logic [31:0] pcs[17];
    int issued;
    int latency;
    hold_rays = 1;
    set_config(0, 4, 63, 40);
    pcs[0] = program_pc(8, 0);
    send_arrival(KIND_NEW, wave, pcs[0], group_mask);
    wait_applied(wave);

    // Sixteen partial proceeds by timeout, each followed by a further query of the running lanes
    for (int level = 0; level < 16; level++) begin
      int left_lane = 31 - level;
      issued = issue_count[wave];
      queue_slot_beats(wave, group_mask & ~(32'h1 << left_lane));
      wait_issues(wave, issued + 1, 400);
      wait_bursts(wave, issued + 1);
      if (issue_log[$].mask != (group_mask & ~(32'h1 << left_lane)))
        fail($sformatf("stack level %0d: issued %h", level, issue_log[$].mask));
      if (model.stack[wave].size() != level + 1)
        fail($sformatf("stack level %0d: depth %0d", level, model.stack[wave].size()));
      // Left-behind lanes collect results while the slot is split, except the one kept for R7.
      if (level != 5)
        release_rays(wave, 32'h1 << left_lane, cycle + 1);
      group_mask = group_mask & ~(32'h1 << left_lane);
      pcs[level + 1] = program_pc(8, level + 1);
      send_arrival(KIND_FURTHER, wave, pcs[level + 1], group_mask);
      wait_applied(wave);
    end

    // With sixteen entries the slot must not split again, even after the timeout.
    issued = issue_count[wave];
    queue_slot_beats(wave, group_mask & ~32'h1);
    wait_cycles(150);
    if (issue_count[wave] != issued)
      fail("partial proceed with a full stack");
    release_rays(wave, 32'h1, cycle + 1);
    wait_issues(wave, issued + 1, 100);
    wait_bursts(wave, issued + 1);

    // Sixteen returns in last-in first-out order
    for (int level = 15; level >= 0; level--) begin
      issued = issue_count[wave];
      send_arrival(KIND_RETURN, wave, '0, '0);
      wait_applied(wave);
      if (level == 5) begin
        wait_cycles(20);
        if (issue_count[wave] != issued)
          fail("R7: the popped group proceeded before its result arrived");
        release_rays(wave, 32'h1 << (31 - level), cycle + 1);
        wait_issues(wave, issued + 1, 100);
        latency = int'(issue_cycle[wave] - 1 - last_accept[wave]);
        $display("INFO R7: popped group decided %0d cycles after its result", latency);
      end else begin
        wait_issues(wave, issued + 1, 100);
        latency = int'(issue_cycle[wave] - 1 - arrival_taken_at[wave]);
        $display("INFO R7: popped group decided %0d cycles after its return was taken", latency);
      end
      if (latency > 10)
        fail($sformatf("R7: popped group at level %0d decided after %0d cycles", level, latency));
      if (issue_log[$].pc != pcs[level] || issue_log[$].mask != (32'h1 << (31 - level)))
        fail($sformatf("return to level %0d issued pc %h mask %h", level, issue_log[$].pc, issue_log[$].mask));
      wait_bursts(wave, issued + 1);
    end
    if (model.stack[wave].size() != 0)
      fail("stack not empty after sixteen returns");
    wait_quiet(500);
    popped_group_timeout(9 % slots);
    popped_group_timeout(40 % slots);
    hold_rays = 0;
    check_counters("reconv", 1);
  endtask

  // A popped group with too few ready lanes waits for TIMEOUT, counted from its own wait start or
  // from the return, and then proceeds with its ready lanes.
  task automatic popped_group_timeout(input int wave);
    int issued;
    longint returned;
    set_config(0, 4, 16, 300);
    issued = issue_count[wave];
    send_arrival(KIND_NEW, wave, program_pc(16, wave), 32'hffff_ffff);
    wait_applied(wave);
    queue_slot_beats(wave, lane_range(0, 15));
    wait_issues(wave, issued + 1, 300);
    if (issue_log[$].mask != lane_range(0, 15))
      fail($sformatf("timeout: slot %0d first issued %h", wave, issue_log[$].mask));
    wait_bursts(wave, issued + 1);
    release_rays(wave, lane_range(16, 23), cycle + 1);
    wait_cycles(20);
    send_arrival(KIND_RETURN, wave, '0, '0);
    wait_applied(wave);
    returned = cycle;
    wait_cycles(150);
    if (issue_count[wave] != issued + 1)
      fail($sformatf("timeout: popped group of slot %0d proceeded %0d cycles after its return", wave,
                     issue_cycle[wave] - returned));
    wait_issues(wave, issued + 2, 300 + 64 + 20);
    if (issue_log[$].mask != lane_range(16, 23))
      fail($sformatf("timeout: popped group of slot %0d issued %h", wave, issue_log[$].mask));
    $display("INFO timeout: popped group of slot %0d proceeded %0d cycles after its return", wave,
             issue_cycle[wave] - returned);
    release_rays(wave, 32'hffff_ffff, cycle + 1);
    finish_split_waves(600);
  endtask

  // R3: four results of one beat into one bank, beat after beat
  task automatic one_bank_beats(input int bank, input bit gaps);
    int ids[$];
    int four[4];
    for (int w = 0; w < 16; w++) begin
      send_arrival(KIND_NEW, w, program_pc(9, bank), (32'h1 << bank) | (32'h1 << (bank + 16)));
      wait_applied(w);
    end
    for (int w = 0; w < 16; w++) begin
      ids.push_back(take_ray(w, bank));
      ids.push_back(take_ray(w, bank + 16));
    end
    while (ids.size() > 0) begin
      for (int i = 0; i < 4; i++)
        four[i] = ids.pop_front();
      queue_beat(four, 4);
      if (gaps)
        queue_gap();
    end
    wait_quiet(1000);
  endtask

  task automatic run_ingest_bank();
    longint stalls_before = trv_stall_cycles;
    hold_rays = 1;
    set_config(0, 4, 63, 65535);
    for (int bank = 0; bank < 16; bank++)
      one_bank_beats(bank, bank % 2);
    $display("INFO R3: trv_ready held back %0d beats", trv_stall_cycles - stalls_before);
    if (trv_stall_cycles == stalls_before)
      fail("R3: trv_ready never fell with four results a beat into one bank");
    check_counters("ingest_bank");
    hold_rays = 0;
  endtask

  task automatic run_parity();
    logic [31:0] status, count;
    int s1 = 5 % slots;
    int s2 = 7 % slots;
    int s1_issues;
    hold_rays = 1;
    set_config(0, 4, 63, 65535);

    // R11: a flipped tag bit that names another traversing slot, and a flipped distance bit
    s1_issues = issue_count[s1];
    send_arrival(KIND_NEW, s1, program_pc(10, 0), 32'hffff_ffff);
    wait_applied(s1);
    send_arrival(KIND_NEW, s2, program_pc(10, 1), 32'hffff_ffff);
    wait_applied(s2);
    begin
      beat_t beat;
      int bad_tag = take_ray(s1, 3);
      int bad_distance = take_ray(s1, 4);
      beat.lane_valid = 4'b0101;
      for (int i = 0; i < 4; i++) begin
        beat.word[i] = '0;
        beat.id[i] = 0;
        beat.kind[i] = BEAT_NORMAL;
      end
      beat.word[0] = model.result_word(bad_tag) ^ (76'h1 << (64 + 1));
      beat.kind[0] = BEAT_PARITY;
      beat.word[2] = model.result_word(bad_distance) ^ (76'h1 << 17);
      beat.kind[2] = BEAT_PARITY;
      beat_q.push_back(beat);
    end
    wait_cycles(10);
    release_rays(s1, 32'hffff_ffff, cycle + 1);
    release_rays(s2, 32'hffff_ffff, cycle + 1);
    wait_issues(s2, issue_count[s2] + 1, 300);
    wait_cycles(200);
    if (issue_count[s1] != s1_issues)
      fail("R11: the wave with dropped results proceeded");
    read_reg(REG_PARITY_ERRORS, count);
    if (count != 2)
      fail($sformatf("R11: PARITY_ERRORS %0d, expected 2", count));
    read_reg(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("R11: STATUS %h has no parity error", status));
    write_reg(REG_STATUS, 32'h0000_0001);
    read_reg(REG_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("R11: STATUS %h after clearing the parity bit", status));
    model.n_parity = 0;
    core_reset_pulse(10);
    wait_cycles(10);

    // Protocol errors
    begin
      beat_t beat;
      logic [74:0] body;
      int idle = 30 % slots;
      send_arrival(KIND_NEW, s1, program_pc(10, 2), 32'hffff_ffff);
      wait_applied(s1);
      beat.lane_valid = '0;
      for (int i = 0; i < 4; i++) begin
        beat.word[i] = '0;
        beat.id[i] = 0;
        beat.kind[i] = BEAT_PROTOCOL;
      end
      body = {5'd6, 6'(idle), 4'h1, 28'h0, 32'h3f80_0000};
      beat.word[1] = {^body, body};
      beat.lane_valid[1] = 1'b1;
      if (slots < 64) begin
        body = {5'd2, 6'd63, 4'h1, 28'h0, 32'h3f80_0000};
        beat.word[3] = {^body, body};
        beat.lane_valid[3] = 1'b1;
      end
      beat_q.push_back(beat);
      send_arrival(KIND_RETURN, idle, '0, '0);
      send_arrival(KIND_RESERVED, (idle + 1) % slots, '0, '0);
      send_arrival(KIND_NEW, s1, program_pc(10, 3), 32'hffff_ffff);
      wait_applied(s1);
      send_arrival(KIND_FURTHER, s1, program_pc(10, 4), 32'h0000_ffff);
      wait_applied(s1);
      wait_applied(idle);
      wait_applied((idle + 1) % slots);
      release_rays(s1, 32'hffff_ffff, cycle + 1);
      wait_issues(s1, issue_count[s1] + 1, 300);
      wait_quiet(400);
      check_counters("protocol errors");
      write_reg(REG_STATUS, 32'h0000_0002);
      read_reg(REG_STATUS, status);
      if (status[1] !== 1'b0)
        fail($sformatf("STATUS %h after clearing the protocol bit", status));
      model.n_protocol = 0;
    end
    hold_rays = 0;
  endtask

  // R4 and S6: stalled old slots never starve the youngest full one
  task automatic run_starvation();
    int young = slots - 1;
    int alone;
    hold_rays = 1;
    set_config(1, 4, 63, 65535);

    // The same wave alone gives the latency without contention.
    send_arrival(KIND_NEW, young, program_pc(12, 9), 32'hffff_ffff);
    wait_applied(young);
    wait_cycles(10);
    queue_slot_beats(young, 32'hffff_ffff);
    wait_issues(young, 1, 200);
    alone = int'(issue_cycle[young] - 1 - last_accept[young]);
    wait_quiet(200);

    for (int w = 0; w < slots - 1; w++)
      send_arrival(KIND_NEW, w, program_pc(11, w), 32'hffff_ffff);
    for (int w = 0; w < slots - 1; w++)
      wait_applied(w);
    for (int w = 0; w < slots - 1; w++)
      release_rays(w, 32'h1, cycle + 1);
    wait_cycles(200);

    for (int k = 0; k < 8; k++) begin
      int issued = issue_count[young];
      int wait_time;
      send_arrival(KIND_NEW, young, program_pc(12, k), 32'hffff_ffff);
      wait_applied(young);
      wait_cycles(rnd_range(5, 60));
      queue_slot_beats(young, 32'hffff_ffff);
      wait_issues(young, issued + 1, 600);
      // The wait is the latency beyond that of the same wave alone.
      wait_time = int'(issue_cycle[young] - 1 - last_accept[young]) - alone;
      $display("INFO S6: youngest full slot waited %0d cycles beyond its %0d-cycle latency alone", wait_time, alone);
      // Each other slot can take at most one pick ahead of it, because it then stalls and stays
      // backed off for longer than that, and a backed-off slot never takes a pick from an eligible one.
      if (wait_time > slots - 1)
        fail($sformatf("S6: youngest full slot waited %0d cycles, %0d other slots", wait_time, slots - 1));
      wait_bursts(young, issued + 1);
    end
    for (int w = 0; w < slots - 1; w++)
      release_rays(w, 32'hffff_ffff, cycle + 1 + w);
    wait_quiet(2000);
    check_counters("starvation");
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0] resp;
    int swapped_slot = -1;
    make_swap(20 % slots, 21 % slots);
    hold_rays = 0;
    auto_sequencer = 1;
    auto_launch = 1;
    delay_min = 6;
    delay_max = 60;
    trv_gap_percent = 20;
    set_config(1, 2, 12, 300);
    wait_cycles(1200);

    // R9: the first wave after the reset goes to a slot whose map words hold a swap.
    for (int w = 0; w < slots && swapped_slot < 0; w++)
      for (int p = 0; p < LANES; p++)
        if (model.cells[w][p].home != w)
          swapped_slot = w;
    $display("INFO core_reset: %0d swapped lanes before the reset, slot %0d holds foreign homes",
             model.n_exchanges, swapped_slot);
    if (swapped_slot < 0) begin
      fail("R9: no slot held a swapped lane at the core reset");
      swapped_slot = 0;
    end

    // Core reset with rays out and results held; the AXI side keeps answering STATUS.
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_active = 1;
    core_reset_cycles = 0;
    core_reset_released = 0;
    clear_sequencer();
    model.core_reset();
    fork
      begin
        wait_cycles(6);
        read_reg(REG_STATUS, data);
        if (data[8] !== 1'b1)
          fail($sformatf("STATUS %h during the core reset", data));
        axi_read(REG_RESULTS, data, resp, 800);
        if (!core_reset_released)
          fail("a core-domain register answered during the core reset");
        if (resp !== RESP_OKAY || data > 32'(model.n_results))
          fail($sformatf("RESULTS after the core reset reads %h (%b)", data, resp));
      end
      begin
        wait_cycles(40);
        @(negedge clk);
        rst_n = 1'b1;
        core_reset_active = 0;
        core_reset_released = 1;
        // First cycle after the reset
        sq_kernel[swapped_slot] = 0;
        sq_step[swapped_slot] = 0;
        sq_budget[swapped_slot] = 2;
        send_arrival(KIND_NEW, swapped_slot, program_pc(0, 0), 32'hffff_ffff);
      end
    join
    expect_reg(REG_MIN_GAIN, 2, "MIN_GAIN after the core reset");
    read_reg(REG_STATUS, data);
    if (data[8] !== 1'b0)
      fail($sformatf("STATUS %h after the core reset", data));
    wait_cycles(1200);
    auto_launch = 0;
    delay_min = 2;
    delay_max = 10;
    foreach (pool[i])
      if (pool[i].due > cycle + 10)
        pool[i].due = cycle + 10;
    wait_quiet(6000);
    check_counters("core_reset");
  endtask

  // AXI reset alone in mid-traffic
  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0] resp;
    int issued_before;
    auto_sequencer = 1;
    auto_launch = 1;
    delay_min = 6;
    delay_max = 60;
    set_config(1, 2, 12, 300);
    wait_cycles(800);

    // AXI reset in the middle of a write; the core keeps running on reset values.
    issued_before = 0;
    for (int w = 0; w < slots; w++)
      issued_before += issue_count[w];
    axi_expect_response++;
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_TIMEOUT;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    axi_rst_n = 1'b0;
    axi_reset_active = 1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_expect_response = 0;
    model.set_config(1, RESET_MIN_GAIN, RESET_THRESHOLD, RESET_TIMEOUT);
    wait_cycles(8);
    for (int k = 0; k < 60; k++) begin
      @(negedge clk);
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
          s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("an AXI ready or valid is not low during the AXI reset");
    end
    begin
      int issued_now = 0;
      for (int w = 0; w < slots; w++)
        issued_now += issue_count[w];
      if (issued_now == issued_before)
        fail("the core stopped issuing during the AXI reset");
    end
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    axi_reset_active = 0;
    // First AXI cycle after the reset
    axi_read(REG_MIN_GAIN, data, resp, 100);
    if (resp !== RESP_OKAY || data !== RESET_MIN_GAIN)
      fail($sformatf("MIN_GAIN after the AXI reset reads %h (%b)", data, resp));
    expect_reg(REG_CTRL, 32'h1, "CTRL after the AXI reset");
    expect_reg(REG_THRESHOLD, RESET_THRESHOLD, "PROCEED_THRESHOLD after the AXI reset");
    expect_reg(REG_TIMEOUT, RESET_TIMEOUT, "TIMEOUT after the AXI reset");
    wait_cycles(800);
    auto_launch = 0;
    delay_min = 2;
    delay_max = 10;
    foreach (pool[i])
      if (pool[i].due > cycle + 10)
        pool[i].due = cycle + 10;
    wait_quiet(6000);
    check_counters("axi_reset");
  endtask

  task automatic run_axi();
    logic [31:0] data, read_data;
    logic [1:0] resp, read_resp;
    logic [11:0] unmapped[5] = '{12'h008, 12'h02C, 12'h048, 12'h100, 12'hffc};

    // Reset values
    expect_reg(REG_CTRL, 32'h1, "CTRL reset");
    expect_reg(REG_MIN_GAIN, RESET_MIN_GAIN, "MIN_GAIN reset");
    expect_reg(REG_THRESHOLD, RESET_THRESHOLD, "PROCEED_THRESHOLD reset");
    expect_reg(REG_TIMEOUT, RESET_TIMEOUT, "TIMEOUT reset");
    expect_reg(REG_STATUS, 32'h0, "STATUS reset");
    for (logic [11:0] address = REG_PARITY_ERRORS; address <= REG_SPLITS; address += 4)
      if (address != 12'h02C)
        expect_reg(address, 32'h0, "counter reset");

    // Field widths and strobes
    write_reg(REG_MIN_GAIN, 32'hffff_ffff);
    expect_reg(REG_MIN_GAIN, 32'h3f, "MIN_GAIN width");
    write_reg(REG_THRESHOLD, 32'hffff_ffc5);
    expect_reg(REG_THRESHOLD, 32'h05, "PROCEED_THRESHOLD width");
    write_reg(REG_TIMEOUT, 32'hffff_ffff);
    expect_reg(REG_TIMEOUT, 32'hffff, "TIMEOUT width");
    axi_write(REG_TIMEOUT, 32'h0000_1234, 4'b0001, resp);
    expect_reg(REG_TIMEOUT, 32'hff34, "TIMEOUT low byte strobe");
    axi_write(REG_TIMEOUT, 32'h0000_5600, 4'b0010, resp);
    expect_reg(REG_TIMEOUT, 32'h5634, "TIMEOUT second byte strobe");
    axi_write(REG_TIMEOUT, 32'h0000_0000, 4'b0000, resp);
    expect_reg(REG_TIMEOUT, 32'h5634, "TIMEOUT without strobes");
    write_reg(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h0, "CTRL cleared");

    // Read-only and unmapped addresses
    axi_write(REG_ID, 32'h0, 4'hf, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("write to ID answered %b", resp));
    expect_reg(REG_ID, 32'h4157_4D31, "ID after a write");
    axi_write(REG_RESULTS, 32'h1234, 4'hf, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("write to RESULTS answered %b", resp));
    expect_reg(REG_RESULTS, 32'h0, "RESULTS after a write");
    foreach (unmapped[i]) begin
      logic [11:0] address = unmapped[i];
      axi_read(address, data, resp);
      if (resp !== RESP_SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %h gave %h (%b)", address, data, resp));
      axi_write(address, 32'hffff_ffff, 4'hf, resp);
      if (resp !== RESP_SLVERR)
        fail($sformatf("write to unmapped %h answered %b", address, resp));
    end
    axi_write(REG_STATUS, 32'h0000_0100, 4'hf, resp);
    expect_reg(REG_STATUS, 32'h0, "STATUS after writing bit 8");

    // A read and a write of one register in the same cycle: the write goes first.
    fork
      axi_write(REG_TIMEOUT, 32'h0000_0777, 4'hf, resp);
      axi_read(REG_TIMEOUT, read_data, read_resp);
    join
    if (resp !== RESP_OKAY || read_resp !== RESP_OKAY || read_data !== 32'h777)
      fail($sformatf("same-cycle read of TIMEOUT gave %h (%b, %b)", read_data, resp, read_resp));
    fork
      axi_write(REG_MIN_GAIN, 32'h0000_0009, 4'hf, resp);
      axi_read(REG_MIN_GAIN, read_data, read_resp);
    join
    if (read_data !== 32'h9)
      fail($sformatf("same-cycle read of MIN_GAIN gave %h", read_data));

    // Address and data on different cycles, in both orders
    axi_expect_response++;
    @(negedge clk);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0000_000c;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b1;
    wait_cycles(6);
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_THRESHOLD;
    for (int k = 0; k < 100 && !(s_axi_bvalid === 1'b1); k++) begin
      bit address_taken;
      bit data_taken;
      @(posedge axi_clk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      @(negedge clk);
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_expect_response--;
    expect_reg(REG_THRESHOLD, 32'h0c, "PROCEED_THRESHOLD written data first");

    // Back-to-back transactions
    axi_write_pair(REG_MIN_GAIN, 32'h11, REG_THRESHOLD, 32'h22);
    expect_reg(REG_MIN_GAIN, 32'h11, "MIN_GAIN, first of two writes");
    expect_reg(REG_THRESHOLD, 32'h22, "PROCEED_THRESHOLD, second of two writes");
    axi_read_pair(REG_THRESHOLD, REG_ID, data, read_data);
    if (data !== 32'h22 || read_data !== 32'h4157_4D31)
      fail($sformatf("back-to-back reads gave %h and %h", data, read_data));

    // Configuration takes effect: swaps off, small traffic, counters
    set_config(0, 4, 16, 512);
    auto_sequencer = 1;
    auto_launch = 1;
    delay_min = 6;
    delay_max = 40;
    wait_cycles(1500);
    auto_launch = 0;
    wait_quiet(4000);
    if (model.n_swaps_issued != 0 || model.n_exchanges != 0)
      fail("swaps with SWAP_ENABLE cleared");
    check_counters("axi", 1);
    set_config(1, RESET_MIN_GAIN, RESET_THRESHOLD, RESET_TIMEOUT);
  endtask

  // R5: many full waves finish together, and the last one's next query follows its issue at once.
  // A bystander slot that no job reads takes a first query during the proceeds, timed to be checked
  // in the cycle after a job is queued, and must take effect without a hold.
  task automatic many_waves_then_next_query(input int count, input int base, input int bystander = -1);
    int last = -1;
    int issued[MAX_SLOTS];
    int ids[$];
    int four[4];
    bit bystander_sent = 0;
    hold_rays = 1;
    set_config(1, 4, 63, 65535);
    for (int k = 0; k < count; k++) begin
      int w = (base + k) % slots;
      issued[w] = issue_count[w];
      send_arrival(KIND_NEW, w, program_pc(13, w), 32'hffff_ffff);
      wait_applied(w);
      release_rays(w, 32'h7fff_ffff, cycle + 1 + k);
    end
    wait_cycles(100);

    // The last lanes of all waves in back-to-back beats
    for (int k = 0; k < count; k++)
      ids.push_back(take_ray((base + k) % slots, 31));
    while (ids.size() > 0) begin
      int n = 0;
      for (int i = 0; i < 4; i++) begin
        four[i] = ids.size() > 0 ? ids.pop_front() : 0;
        n += four[i] != 0;
      end
      queue_beat(four, n);
    end
    for (int waited = 0; waited < 200 && last < 0; waited++) begin
      bit all = 1;
      int done = 0;
      @(negedge clk);
      for (int k = 0; k < count; k++)
        if (issue_count[(base + k) % slots] == issued[(base + k) % slots])
          all = 0;
        else
          done++;
      if (all)
        last = issue_log[$].wave;

      // Proceeds come every other cycle here, so an arrival taken two edges after an issue is
      // checked right after the next job is queued.
      if (bystander >= 0 && !bystander_sent && done == 2) begin
        send_arrival(KIND_NEW, bystander, program_pc(13, 50), 32'hffff_ffff);
        bystander_sent = 1;
      end
    end
    if (bystander >= 0) begin
      wait_applied(bystander, 100);
      if (applied_at[bystander] - arrival_taken_at[bystander] != 3)
        fail($sformatf("R5: first query of idle slot %0d took effect %0d cycles after its handshake, expected 3",
                       bystander, applied_at[bystander] - arrival_taken_at[bystander]));
      release_rays(bystander, 32'hffff_ffff, cycle + 1);
    end
    if (last < 0) begin
      fail("R5: the waves did not all proceed");
    end else begin
      short_rays[last] = 1;
      hold_rays = 0;
      send_arrival(KIND_FURTHER, last, program_pc(13, 40), 32'hffff_ffff);
      wait_applied(last, 400);
      hold_rays = 1;
      short_rays[last] = 0;
      $display("INFO R5: wave %0d's next query applied after %0d of its write-back bursts", last, burst_count[last]);
      wait_issues(last, issued[last] + 2, 400);
    end
    wait_quiet(1000);
    hold_rays = 0;
  endtask

  // The next query of a wave whose job is queued behind several others is held until that job has
  // read its records, wherever the job stands in the queue. The wave is the oldest and its last
  // lane comes well after the others' last lanes, so that about six jobs are ahead of its own.
  task automatic queued_job_hold(input int wave, input int base, input int count);
    int issued;
    int ids[$];
    int four[4];
    wave = wave % slots;
    hold_rays = 1;
    set_config(1, 4, 63, 65535);
    issued = issue_count[wave];
    send_arrival(KIND_NEW, wave, program_pc(20, 0), 32'hffff_ffff);
    wait_applied(wave);
    release_rays(wave, 32'h7fff_ffff, cycle + 1);
    for (int k = 0; k < count; k++) begin
      int w = (base + k) % slots;
      send_arrival(KIND_NEW, w, program_pc(20, 1 + k), 32'hffff_ffff);
      wait_applied(w);
      release_rays(w, 32'h7fff_ffff, cycle + 1);
    end
    wait_cycles(100);

    for (int k = 0; k < count; k++)
      ids.push_back(take_ray((base + k) % slots, 31));
    while (ids.size() > 0) begin
      int n = 0;
      for (int i = 0; i < 4; i++) begin
        four[i] = ids.size() > 0 ? ids.pop_front() : 0;
        n += four[i] != 0;
      end
      queue_beat(four, n);
    end
    repeat (16)
      queue_gap();
    four = '{take_ray(wave, 31), 0, 0, 0};
    queue_beat(four, 1);
    wait_issues(wave, issued + 1, 300);

    short_rays[wave] = 1;
    hold_rays = 0;
    send_arrival(KIND_FURTHER, wave, program_pc(20, 40), 32'hffff_ffff);
    wait_applied(wave, 400);
    hold_rays = 1;
    short_rays[wave] = 0;
    $display("INFO queued job: wave %0d's next query applied %0d cycles after its issue", wave,
             applied_at[wave] - issue_cycle[wave]);
    wait_issues(wave, issued + 2, 400);
    wait_quiet(1000);
    hold_rays = 0;
  endtask

  // S4: back-pressure on the issue port and full queues
  task automatic run_backpressure();
    hold_rays = 1;
    set_config(1, 4, 63, 65535);

    // Issue register held: write-back completes before the issue is taken.
    iss_ready_forced_low = 1;
    send_arrival(KIND_NEW, 40 % slots, program_pc(14, 0), 32'hffff_ffff);
    wait_applied(40 % slots);
    release_rays(40 % slots, 32'hffff_ffff, cycle + 1);
    send_arrival(KIND_NEW, 41 % slots, program_pc(14, 1), 32'hffff_ffff);
    wait_applied(41 % slots);
    release_rays(41 % slots, 32'hffff_ffff, cycle + 1);
    wait_cycles(150);
    if (issue_count[40 % slots] + issue_count[41 % slots] != 1)
      fail("S4: a second issue appeared while iss_ready was low");
    if (burst_count[40 % slots] + burst_count[41 % slots] != 1)
      fail("S4: the held issue's write-back did not complete");
    iss_ready_forced_low = 0;
    wait_quiet(600);

    // Eight pairs swap in consecutive cycles, which fills the map update and job queues.
    set_config(1, 1, 63, 65535);
    for (int k = 0; k < 16; k++) begin
      send_arrival(KIND_NEW, k, program_pc(14, 8 + k / 2), 32'hffff_ffff);
      wait_applied(k);
    end
    for (int k = 0; k < 16; k += 2)
      release_rays(k, lane_range(0, 15), cycle + 1);
    wait_cycles(40);
    begin
      int ids[$];
      int four[4];
      for (int lane = 16; lane < 32; lane++)
        for (int k = 1; k < 16; k += 2)
          ids.push_back(take_ray(k, lane));
      while (ids.size() > 0) begin
        for (int i = 0; i < 4; i++)
          four[i] = ids.pop_front();
        queue_beat(four, 4);
      end
    end
    wait_cycles(60);
    for (int k = 0; k < 16; k++)
      release_rays(k, 32'hffff_ffff, cycle + 1);
    finish_split_waves(1000);
    hold_rays = 0;

    // Random back-pressure on iss_ready under sustained traffic with many swaps
    set_config(1, 1, 12, 200);
    iss_ready_percent = 40;
    auto_sequencer = 1;
    auto_launch = 1;
    kernels = 1;
    delay_min = 4;
    delay_max = 40;
    jitter_max = 30;
    wait_cycles(2500);
    auto_launch = 0;
    iss_ready_percent = 100;
    delay_min = 2;
    delay_max = 10;
    foreach (pool[i])
      if (pool[i].due > cycle + 10)
        pool[i].due = cycle + 10;
    wait_quiet(6000);
    check_counters("backpressure");
  endtask

  function automatic beat_t empty_beat();
    beat_t beat;
    beat.lane_valid = '0;
    for (int i = 0; i < 4; i++) begin
      beat.word[i] = '0;
      beat.id[i] = 0;
      beat.kind[i] = BEAT_NORMAL;
    end
    return beat;
  endfunction

  function automatic issue_t last_issue(int wave);
    issue_t none;
    none.cycle = -1;
    for (int i = issue_log.size() - 1; i >= 0; i--)
      if (issue_log[i].wave == wave)
        return issue_log[i];
    return none;
  endfunction

  // A lender whose borrower has not proceeded yet neither lends again nor takes a new query, so
  // the borrower's job still finds the lent records at the lender's tag.
  task automatic lent_records();
    int b = 4 % slots;
    int a = 5 % slots;
    int c = 6 % slots;
    logic [31:0] pc = program_pc(27, 0);
    logic [63:0] lent[LANES];
    logic [31:0] swaps;
    bit swapped;
    int issued;
    hold_rays = 1;
    set_config(1, 1, 32, 65535);

    // B waits with lanes 0 to 3 and 8 to 11 ready, and A takes 8 to 11 in a stall.
    send_arrival(KIND_NEW, b, pc, lane_range(0, 3) | lane_range(8, 11) | lane_range(16, 19));
    wait_applied(b);
    for (int p = 8; p < 12; p++)
      lent[p] = model.rays[model.latest_ray[b][p]].record;
    release_rays(b, lane_range(0, 3) | lane_range(8, 11), cycle + 1);
    wait_cycles(12);
    send_arrival(KIND_NEW, a, pc, lane_range(8, 11) | lane_range(24, 27));
    wait_applied(a);
    wait_swaps(1, 100, swapped);
    if (!swapped)
      fail("lent records: slot A did not take slot B's ready lanes 8 to 11");

    // A's results on 8 to 11 go to B, which proceeds partly with 0 to 3 and 8 to 11.
    set_config(1, 1, 8, 65535);
    issued = issue_count[b];
    release_rays(a, lane_range(8, 11), cycle + 1);
    wait_issues(b, issued + 1, 200);
    wait_bursts(b, issued + 1);
    if (last_issue(b).mask != (lane_range(0, 3) | lane_range(8, 11)))
      fail($sformatf("lent records: slot B issued %h, expected lanes 0 to 3 and 8 to 11", last_issue(b).mask));

    // B returns to lanes 16 to 19 with 16 and 17 ready.
    release_rays(b, lane_range(16, 17), cycle + 1);
    wait_cycles(8);
    send_arrival(KIND_RETURN, b, '0, '0);
    wait_applied(b);
    wait_cycles(12);

    // C at the same pc could gain B's lanes 16 and 17, but B is still lent to A.
    send_arrival(KIND_NEW, c, pc, lane_range(16, 17) | lane_range(28, 29));
    wait_applied(c);
    wait_cycles(40);
    read_reg(REG_SWAPS, swaps);
    if (swaps != 1)
      fail($sformatf("lent records: SWAPS %0d after slot C's arrival, expected 1 while slot B is lent to slot A",
                     swaps));

    // B and C complete their groups.
    issued = issue_count[b];
    release_rays(c, lane_range(16, 17), cycle + 1);
    release_rays(b, lane_range(18, 19), cycle + 1);
    wait_issues(b, issued + 1, 200);
    wait_bursts(b, issued + 1);
    issued = issue_count[c];
    release_rays(c, lane_range(28, 29), cycle + 1);
    wait_issues(c, issued + 1, 200);
    wait_bursts(c, issued + 1);

    // B's next query waits for A's job. Where it goes in at once, its results follow at once.
    send_arrival(KIND_FURTHER, b, program_pc(27, 1), lane_range(8, 11));
    wait_cycles(30);
    if (!arrival_pending(b)) begin
      fail("lent records: slot B's next query took effect while slot A still borrowed its records");
      release_rays(b, lane_range(8, 11), cycle + 1);
    end
    wait_cycles(30);
    issued = issue_count[a];
    release_rays(a, lane_range(24, 27), cycle + 1);
    wait_issues(a, issued + 1, 200);
    wait_bursts(a, issued + 1);
    for (int p = 8; p < 12; p++)
      if (delivered[a][p] !== lent[p])
        fail($sformatf("lent records: slot A delivered %h on lane %0d, the record it borrowed from slot B is %h",
                       delivered[a][p], p, lent[p]));
    wait_applied(b, 200);
    release_rays(b, 32'hffff_ffff, cycle + 1);
    finish_split_waves(600);
  endtask

  // Which swaps are made. Each lender holds ready lanes at the picked slot's pc and keeps lane 31
  // out, so it neither proceeds nor gains lanes from the picked slot.
  task automatic swap_rule_lender(input int lender, input logic [31:0] pc, input logic [31:0] lanes);
    send_arrival(KIND_NEW, lender, pc, lanes | 32'h8000_0000);
    wait_applied(lender);
    release_rays(lender, lanes, cycle + 1);
    wait_cycles(20);
  endtask

  task automatic swap_rule();
    int lender = 2 % slots;
    int picked = 3 % slots;
    logic [31:0] pc;
    logic [31:0] swaps_before;
    logic [31:0] swaps;
    bit swapped;
    int issued;
    longint applied;
    issue_t entry;
    hold_rays = 1;
    set_config(1, 1, 63, 65535);

    // Lanes 0 to 7 of the lender would complete the picked slot's group, which otherwise waits. They
    // become ready just after the picked slot's first pick, so that only the pick for its own
    // results can take them, and that pick is preferred. The lender then proceeds before the picked
    // slot's back-off allows a fallback pick.
    pc = program_pc(28, 0);
    read_reg(REG_SWAPS, swaps_before);
    send_arrival(KIND_NEW, lender, pc, lane_range(0, 7) | 32'h8000_0000);
    wait_applied(lender);
    wait_cycles(10);
    issued = issue_count[picked];
    send_arrival(KIND_NEW, picked, pc, lane_range(0, 11));
    wait_applied(picked);
    release_rays(lender, lane_range(0, 7), cycle + 1);
    wait_cycles(6);
    release_rays(picked, lane_range(8, 11), cycle + 1);
    wait_cycles(12);
    release_rays(lender, 32'h8000_0000, cycle + 1);
    wait_issues(lender, issue_count[lender] + 1, 40);
    release_rays(picked, lane_range(0, 7), cycle + 1);
    wait_issues(picked, issued + 1, 200);
    entry = last_issue(picked);
    read_reg(REG_SWAPS, swaps);
    if (entry.swap || entry.mask != lane_range(0, 11) || swaps != swaps_before)
      fail($sformatf("swap rule: wave %0d issued %h swap %0d partner %0d with SWAPS %0d to %0d, expected lanes 0 to 11 and no swap at a preferred pick that completes the group",
                     picked, entry.mask, entry.swap, entry.partner, swaps_before, swaps));
    finish_split_waves(600);

    // A swap that would leave the picked slot stalled is not made at its first pick, which is
    // preferred, and is made at its first fallback pick without an issue. The read of SWAPS ends
    // about 10 cycles before that fallback pick can be decided.
    lender = 4 % slots;
    picked = 5 % slots;
    pc = program_pc(28, 1);
    swap_rule_lender(lender, pc, lane_range(0, 7));
    read_reg(REG_SWAPS, swaps_before);
    issued = issue_count[picked];
    send_arrival(KIND_NEW, picked, pc, 32'hffff_ffff);
    wait_applied(picked);
    applied = cycle;
    wait_cycles(8);
    read_reg(REG_SWAPS, swaps);
    if (swaps != swaps_before)
      fail($sformatf("swap rule: SWAPS went from %0d to %0d at wave %0d's first pick, which is preferred and stalls",
                     swaps_before, swaps, picked));
    wait_swaps(swaps_before + 1, 100, swapped);
    if (!swapped || issue_count[picked] != issued)
      fail($sformatf("swap rule: wave %0d made no swap in a stall at its fallback pick (%0d issues)", picked,
                     issue_count[picked] - issued));
    release_rays(picked, 32'hffff_ffff, cycle + 1);
    release_rays(lender, 32'hffff_ffff, cycle + 1);
    finish_split_waves(600);

    // With PROCEED_THRESHOLD 12 the lender's 8 lanes fill a partial proceed of the picked slot's 4
    // ready lanes, and the swap is made at the preferred pick that follows their commit.
    set_config(1, 1, 12, 65535);
    lender = 6 % slots;
    picked = 7 % slots;
    pc = program_pc(28, 2);
    swap_rule_lender(lender, pc, lane_range(0, 7));
    issued = issue_count[picked];
    send_arrival(KIND_NEW, picked, pc, 32'hffff_ffff);
    wait_applied(picked);
    release_rays(picked, lane_range(8, 11), cycle + 1);
    wait_issues(picked, issued + 1, 40);
    entry = last_issue(picked);
    if (!entry.swap || entry.partner != lender || entry.mask != lane_range(0, 11) ||
        entry.cycle - last_accept[picked] > 12)
      fail($sformatf("swap rule: wave %0d issued %h swap %0d partner %0d %0d cycles after its last result, expected lanes 0 to 11 with %0d",
                     picked, entry.mask, entry.swap, entry.partner, entry.cycle - last_accept[picked], lender));
    release_rays(picked, 32'hffff_ffff, cycle + 1);
    release_rays(lender, 32'hffff_ffff, cycle + 1);
    finish_split_waves(600);

    // With PROCEED_THRESHOLD 4 the picked slot proceeds partly by its own 4 lanes, and the lender's
    // 3 lanes join them.
    set_config(1, 1, 4, 65535);
    lender = 8 % slots;
    picked = 9 % slots;
    pc = program_pc(28, 3);
    swap_rule_lender(lender, pc, lane_range(0, 2));
    issued = issue_count[picked];
    send_arrival(KIND_NEW, picked, pc, 32'hffff_ffff);
    wait_applied(picked);
    release_rays(picked, lane_range(8, 11), cycle + 1);
    wait_issues(picked, issued + 1, 40);
    entry = last_issue(picked);
    if (!entry.swap || entry.partner != lender || entry.mask != (lane_range(0, 2) | lane_range(8, 11)) ||
        entry.cycle - last_accept[picked] > 12)
      fail($sformatf("swap rule: wave %0d issued %h swap %0d partner %0d %0d cycles after its last result, expected lanes 0 to 2 and 8 to 11 with %0d",
                     picked, entry.mask, entry.swap, entry.partner, entry.cycle - last_accept[picked], lender));
    release_rays(picked, 32'hffff_ffff, cycle + 1);
    release_rays(lender, 32'hffff_ffff, cycle + 1);
    finish_split_waves(600);
  endtask

  task automatic run_lent_records();
    lent_records();
    wait_quiet(1000);
    check_counters("lent records");
    core_reset_pulse(4);
    swap_rule();
    wait_quiet(1000);
    check_counters("swap rule");
    core_reset_pulse(4);

    // Random traffic with swaps and timeouts on a few slots and pcs
    // Every split slot returns after a short run, so that lenders come back to their pc while
    // borrowers still wait for their slow lanes.
    set_config(1, 1, 24, 200);
    launch_slots = 8;
    kernels = 1;
    new_percent = 80;
    return_percent = 100;
    exec_max = 4;
    auto_sequencer = 1;
    auto_launch = 1;
    any_due = 1;
    hold_rays = 0;
    delay_min = 0;
    delay_max = 20;
    jitter_max = 150;
    wait_cycles(6000);
    auto_launch = 0;
    delay_min = 2;
    delay_max = 10;
    foreach (pool[i])
      if (pool[i].due > cycle + 10)
        pool[i].due = cycle + 10;
    wait_quiet(6000);
    check_counters("lent records, random");
  endtask

  // Two waiting waves at one pc, where A gains B's four ready lanes, must swap within the bound.
  // A arrives a swept number of cycles after B's results, so that B's fallback picks meet A's pick
  // in every phase.
  localparam int SWAP_BOUND_CYCLES = 200;

  task automatic run_swap_bound();
    int gaps = 32;
    int swapped = 0;
    int longest = 0;
    hold_rays = 1;
    set_config(1, 1, 32, 65535);
    for (int step = 0; step < gaps; step++) begin
      int b = (2 * step) % slots;
      int a = (2 * step + 1) % slots;
      int gap = 10 + step;
      int issued = issue_count[a];
      int waited = -1;
      logic [31:0] pc = program_pc(25, step);
      logic [31:0] swaps_before, swaps_after;
      longint results_at;
      issue_t entry;
      read_reg(REG_SWAPS, swaps_before);
      send_arrival(KIND_NEW, b, pc, lane_range(8, 11) | 32'h8000_0000);
      wait_applied(b);
      queue_slot_beats(b, lane_range(8, 11));
      while (beat_q.size() != 0 || beat_shown)
        @(negedge clk);
      results_at = last_accept[b];
      while (cycle < results_at + gap - 2)
        @(negedge clk);
      send_arrival(KIND_NEW, a, pc, lane_range(8, 11));
      wait_applied(a);
      while (issue_count[a] == issued && cycle - arrival_taken_at[a] <= SWAP_BOUND_CYCLES)
        @(negedge clk);
      entry = last_issue(a);
      read_reg(REG_SWAPS, swaps_after);
      if (issue_count[a] == issued) begin
        fail($sformatf("swap bound: slot %0d, arriving %0d cycles after slot %0d's results at its pc, took no lanes in %0d cycles",
                       a, arrival_taken_at[a] - results_at, b, SWAP_BOUND_CYCLES));
      end else begin
        waited = int'(entry.cycle - arrival_taken_at[a]);
        if (!entry.swap || entry.partner != b || entry.mask != lane_range(8, 11))
          fail($sformatf("swap bound: slot %0d issued %h swap %0d partner %0d, expected lanes 8 to 11 from slot %0d",
                         a, entry.mask, entry.swap, entry.partner, b));
        else if (swaps_after != swaps_before + 1)
          fail($sformatf("swap bound: SWAPS went from %0d to %0d with one swap issued", swaps_before, swaps_after));
        else
          swapped++;
        if (waited > longest)
          longest = waited;
      end
      if (waited >= 0)
        $display("INFO swap bound: slot %0d arrived %0d cycles after slot %0d's results and issued %0d cycles later",
                 a, arrival_taken_at[a] - results_at, b, waited);
      release_rays(a, 32'hffff_ffff, cycle + 1);
      release_rays(b, 32'hffff_ffff, cycle + 1);
      finish_split_waves(600);
    end
    $display("INFO swap bound: %0d of %0d pairs swapped, the longest wait was %0d cycles, the bound %0d",
             swapped, gaps, longest, SWAP_BOUND_CYCLES);
    check_counters("swap bound");
  endtask

  // Of two results for one tag and lane, the first is written and the second is dropped.
  task automatic run_duplicate_result();
    int wave = 9 % slots;
    string timing[3] = '{"in the next beat", "in the same beat", "four cycles later"};
    hold_rays = 1;
    set_config(0, 4, 32, 65535);
    for (int variant = 0; variant < 3; variant++) begin
      int issued = issue_count[wave];
      int first = variant == 1 ? 1 : 0;
      int second = variant == 1 ? 3 : 0;
      int id;
      logic [74:0] body;
      beat_t beat = empty_beat();
      send_arrival(KIND_NEW, wave, program_pc(24, variant), 32'h1);
      wait_applied(wave);
      id = take_ray(wave, 0);
      beat.lane_valid[first] = 1'b1;
      beat.id[first] = id;
      beat.word[first] = model.result_word(id);
      if (variant != 1) begin
        beat_q.push_back(beat);
        beat = empty_beat();
      end
      if (variant == 2)
        repeat (3)
          queue_gap();
      body = model.result_word(id);
      body[31:0] = ~body[31:0];
      beat.lane_valid[second] = 1'b1;
      beat.word[second] = {^body, body};
      beat.kind[second] = BEAT_PROTOCOL;
      beat_q.push_back(beat);
      wait_issues(wave, issued + 1, 200);
      wait_bursts(wave, issued + 1);
      if (delivered[wave][0] !== model.rays[id].record)
        fail($sformatf("duplicate result %s: lane 0 delivered %h, the first result carried %h", timing[variant],
                       delivered[wave][0], model.rays[id].record));
      wait_quiet(400);
    end
    check_counters("duplicate result");
  endtask

  // An AXI reset in the second core cycle of the ready cycle, with the valids dropped, leaves no
  // transfer. The readies of a write rise together, so both are waited for.
  task automatic withdrawn_access(input bit write, output bit responded);
    int waited = 0;
    responded = 0;
    axi_expect_response++;
    @(negedge clk);
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = REG_THRESHOLD;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = 32'd3;
      s_axi_wstrb = 4'hf;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = REG_THRESHOLD;
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (!(write ? s_axi_awready && s_axi_wready : s_axi_arready) && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 40)
      fail("withdrawn access: the slave never raised its ready");
    @(negedge clk);
    axi_rst_n = 1'b0;
    axi_reset_active = 1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_expect_response = 0;
    model.set_config(1, RESET_MIN_GAIN, RESET_THRESHOLD, RESET_TIMEOUT);
    repeat (24) begin
      @(posedge axi_clk);
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
        responded = 1;
      @(negedge clk);
    end
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    axi_reset_active = 0;
    wait_cycles(8);
  endtask

  task automatic run_axi_withdrawn();
    int waves[$];
    int issued[MAX_SLOTS];
    bit responded;
    hold_rays = 1;
    set_config(1, 4, 32, 65535);

    // Twelve waves at their own pcs wait with three ready lanes each.
    for (int k = 0; k < 12; k++) begin
      int w = (2 + k) % slots;
      waves.push_back(w);
      issued[w] = issue_count[w];
      send_arrival(KIND_NEW, w, program_pc(23, k), 32'hffff_ffff);
      wait_applied(w);
      release_rays(w, lane_range(3 * (k % 10), 3 * (k % 10) + 2), cycle + 1);
    end
    wait_cycles(40);

    withdrawn_access(1, responded);
    if (responded)
      fail("s_axi_bvalid rose for a write whose valids were withdrawn at an AXI reset before any handshake");
    wait_cycles(60);
    foreach (waves[i])
      if (issue_count[waves[i]] != issued[waves[i]])
        fail($sformatf("wave %0d proceeded with %0d lanes, its only ready ones, under PROCEED_THRESHOLD 32",
                       waves[i], model.popcount(last_issue(waves[i]).mask)));
    withdrawn_access(0, responded);
    if (responded)
      fail("s_axi_rvalid rose for a read whose valid was withdrawn at an AXI reset before any handshake");

    foreach (waves[i])
      release_rays(waves[i], 32'hffff_ffff, cycle + 1);
    finish_split_waves(1000);
    check_counters("axi_withdrawn");
  endtask

  // Shift mode after a functional phase. The run ends in shift mode, and any assertion of the
  // design that fires there fails it.
  task automatic run_shift_assertions();
    int shift_cycles = 64;
    longint functional_cycles;
    auto_sequencer = 1;
    auto_launch = 1;
    delay_min = 2;
    delay_max = 24;
    jitter_max = 12;
    set_config(1, 1, 12, 64);
    wait_cycles(1000);
    functional_cycles = cycle;

    @(negedge clk);
    checks_on = 0;
    auto_sequencer = 0;
    clear_sequencer();
    shifting = 1;
    scan_en = 1'b1;
    shift_clocks = 1;
    repeat (shift_cycles) begin
      @(negedge clk);
      scan_in = 16'(rnd());
    end
    $display("INFO shift: %0d shift cycles at %0.1f ns after %0d functional cycles", shift_cycles,
             shift_period_ns, functional_cycles);
  endtask

  // Sustained ingest of full waves at four pcs, measured after a warm-up
  task automatic stream_phase(input bit swap_enable, output real lane_rate, output real decision_rate);
    logic [31:0] decisions_start, decisions_end;
    longint start_cycle;
    set_config(swap_enable, RESET_MIN_GAIN, RESET_THRESHOLD, RESET_TIMEOUT);
    stream_sequencer = 1;
    stream_launch = 1;
    for (int w = 0; w < slots; w++)
      next_arrival_at[w] = cycle + w;
    wait_cycles(2000);
    read_reg(REG_DECISIONS, decisions_start);
    start_cycle = cycle;
    window_start = cycle;
    window_lanes = 0;
    window_cycles = 0;
    window = 1;
    wait_cycles(4000);
    read_reg(REG_DECISIONS, decisions_end);
    window = 0;
    lane_rate = 1000.0 * window_lanes / window_cycles;
    decision_rate = 1000.0 * (decisions_end - decisions_start) / (cycle - start_cycle);
    stream_launch = 0;
    wait_quiet(4000);
    stream_sequencer = 0;
    $display("INFO stream with SWAP_ENABLE %0d: %0d lanes in %0d cycles, %0.1f decisions per 1,000 cycles",
             swap_enable, window_lanes, window_cycles, decision_rate);
  endtask

  task automatic run_swap_ingest();
    real swap_rate, noswap_rate, swap_decisions, noswap_decisions;
    // Results come in any order once due, four a beat.
    hold_rays = 0;
    any_due = 1;
    delay_min = 0;
    delay_max = 0;
    jitter_max = 100;
    stream_phase(1, swap_rate, swap_decisions);
    stream_phase(0, noswap_rate, noswap_decisions);
    $display("FIGURE swap_ingest_lanes_per_kcycle %0.1f", swap_rate);
    $display("FIGURE noswap_ingest_lanes_per_kcycle %0.1f", noswap_rate);
    // The rate itself is judged by sign-off's goal on this figure, so that a
    // short rate leaves the run passing for gate simulation and mutants.
    if (swap_rate < noswap_rate)
      $display("INFO ingest with swaps on is %0.1f lanes per 1,000 cycles, below %0.1f with swaps off",
               swap_rate, noswap_rate);
    check_counters("swap ingest");
  endtask

  // A second test in the same run, after both resets, since sign-off takes at most 12 runs
  task automatic next_test(input string name);
    wait_quiet(4000);
    @(negedge clk);
    axi_rst_n = 1'b0;
    core_reset_pulse(4);
    @(negedge clk);
    axi_rst_n = 1'b1;
    wait_cycles(6);
    model.set_config(1, 4, 32, 512);
    test_name = {test_name, "+", name};
    $display("INFO next test %s", name);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "swap": run_swap();
      "hazards": run_hazards();
      "reconv": run_reconv();
      "ingest_bank": run_ingest_bank();
      "parity": run_parity();
      "starvation": run_starvation();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "axi": run_axi();
      "backpressure": run_backpressure();
      "lent_records": run_lent_records();
      "swap_bound": run_swap_bound();
      "duplicate_result": run_duplicate_result();
      "axi_withdrawn": run_axi_withdrawn();
      "shift_assertions": run_shift_assertions();
      "swap_ingest": run_swap_ingest();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_run();
    if (arrivals_applied != arrivals_accepted)
      fail($sformatf("%0d arrivals taken, %0d seq_applied pulses", arrivals_accepted, arrivals_applied));
    $display("INFO test %s: %0d cycles, %0d results, %0d issues, %0d swapped lanes, %0d errors", test_name, cycle,
             accepted_lanes, model.n_proceeds, model.n_exchanges, model.errors);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    model.verbose = verbose;
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (32'(seed) * 32'h9e37_79b9);
    for (int w = 0; w < MAX_SLOTS; w++) begin
      sq_state[w] = SQ_FREE;
      issue_count[w] = 0;
      burst_count[w] = 0;
      last_accept[w] = 0;
      short_rays[w] = 0;
      next_arrival_at[w] = NEVER;
    end
    bring_up();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      next_test(then_name);
      run_test(then_name);
    end
    wait_cycles(10);
    finish_run();
  end

endmodule
