// Ingest profile of the workload window, bound into the bench, whose state it only reads

module ingest_profile;

  localparam int BANKS = 16;
  localparam int SLOTS = 33;
  localparam int JOBS = 16;

  // Slot states, one per slot and cycle
  localparam int S_FREE = 0;
  localparam int S_ARRIVING = 1;
  localparam int S_PARKED = 2;
  localparam int S_TRAVERSING = 3;
  localparam int S_DECIDING = 4;
  localparam int S_JOB_QUEUED = 5;
  localparam int S_BURST = 6;
  localparam int S_PROCEEDED = 7;
  localparam int S_EXECUTING = 8;
  localparam int S_STATES = 9;

  // Sequencer states of the bench
  localparam int SQ_FREE = 0;
  localparam int SQ_ARRIVING = 1;
  localparam int SQ_WAITING = 2;
  localparam int SQ_RUNNING = 3;
  localparam int SQ_EXECUTING = 4;

  string state_name[S_STATES] = '{"no wave", "arrival on its way", "query held in the parking store",
                                  "group with lanes still out", "group complete, not yet proceeded",
                                  "proceeded, job queued", "proceeded, job in its burst",
                                  "proceeded, burst done", "executing"};

  wire clk = ararat_wm_tb.clk;

  // Hit-store banks
  logic [BANKS-1:0][2:0] bank_count;
  logic [BANKS-1:0] bank_write;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_count[b] = ararat_wm_tb.dut.u_hit_store.g_bank[b].count;
    assign bank_write[b] = ararat_wm_tb.dut.u_hit_store.g_bank[b].op_we;
  end

  // Traversal side, taken at the falling edge after the bench has built the
  // beat that it offers at the next rising edge
  int snap_due;
  int snap_out;
  int snap_offered;
  int snap_state[SLOTS];
  longint snap_job_lanes;

  always @(negedge clk) begin
    snap_due = 0;
    snap_out = 0;
    foreach (ararat_wm_tb.pool[i]) begin
      if (ararat_wm_tb.pool[i].due <= ararat_wm_tb.cycle)
        snap_due++;
      else
        snap_out++;
    end
    snap_offered = ararat_wm_tb.drv_trv_valid ? $countones(ararat_wm_tb.drv_lane_valid) : 0;
    for (int w = 0; w < SLOTS; w++)
      snap_state[w] = slot_state(w);
    snap_job_lanes = 0;
    for (int position = 0; position < JOBS; position++)
      if (position < int'(ararat_wm_tb.dut.u_writeback.count))
        snap_job_lanes += $countones(ararat_wm_tb.dut.u_writeback.entry[position][95:64]);
  end

  function automatic bit job_of(int w, bit started);
    for (int position = 0; position < JOBS; position++)
      if (position < int'(ararat_wm_tb.dut.u_writeback.count) &&
          int'(ararat_wm_tb.dut.u_writeback.entry[position][113:108]) == w &&
          ((position == 0 && ararat_wm_tb.dut.u_writeback.active) == started))
        return 1;
    return 0;
  endfunction

  function automatic bit parked_slot(int w);
    for (int entry = 0; entry < $bits(ararat_wm_tb.dut.u_arrival.parked_valid); entry++)
      if (ararat_wm_tb.dut.u_arrival.parked_valid[entry] && int'(ararat_wm_tb.dut.u_arrival.parked[entry].wave) == w)
        return 1;
    return 0;
  endfunction

  function automatic int slot_state(int w);
    case (ararat_wm_tb.sq_state[w])
      SQ_FREE: return S_FREE;
      SQ_ARRIVING:
        return parked_slot(w) ? S_PARKED : S_ARRIVING;
      SQ_WAITING:
        return (ararat_wm_tb.dut.slot_traversing[w] & ararat_wm_tb.dut.slot_group[w]) != 0 ?
               S_TRAVERSING : S_DECIDING;
      SQ_RUNNING: begin
        if (job_of(w, 1))
          return S_BURST;
        if (job_of(w, 0) || (ararat_wm_tb.dut.job_valid && int'(ararat_wm_tb.dut.job_slot) == w))
          return S_JOB_QUEUED;
        return S_PROCEEDED;
      end
      default: return S_EXECUTING;
    endcase
  endfunction

  // Window counts
  bit seen_window = 0;
  bit reported = 0;
  bit was_window = 0;
  longint cycles = 0;
  longint lanes = 0;
  longint offered_lanes = 0;
  longint offer_hist[5];
  longint ready_low = 0;
  longint ready_low_read = 0;
  longint ready_low_full = 0;
  longint ready_low_other = 0;
  longint waits_full_beat = 0;
  longint waits_ready_low = 0;
  longint waited_results = 0;
  longint short_offers = 0;
  longint short_missing = 0;
  longint short_due_hist[4];
  longint short_out = 0;
  longint out_sum = 0;
  longint due_sum = 0;
  longint head_held = 0;
  longint head_held_read = 0;
  longint head_held_full = 0;
  longint skid_cycles = 0;
  longint bank_read_delays = 0;
  longint bank_depth_hist[5];
  longint state_sum[S_STATES];
  longint state_short[S_STATES];
  longint wb_active = 0;
  longint wb_valid_cycles = 0;
  longint wb_empty_beats = 0;
  longint jobs_pushed = 0;
  longint job_lanes_pushed = 0;
  longint jobs_started = 0;
  longint job_wait_sum = 0;
  longint job_queue_sum = 0;
  longint job_lanes_queued = 0;
  longint job_queue_hist[JOBS + 1];
  longint job_size_hist[5];
  longint splits = 0;
  longint job_full = 0;
  longint short_job_full = 0;
  longint short_job_queue = 0;
  longint short_wb_active = 0;
  longint decisions = 0;
  longint proceeds = 0;
  longint deferred = 0;
  longint deferred_job = 0;
  longint deferred_issue = 0;
  longint deferred_other = 0;
  longint arrivals_held = 0;
  longint seq_ready_low = 0;
  longint mismatches = 0;
  longint push_cycle[$];
  logic [BANKS-1:0] blocked_banks = '0;
  logic [BANKS-1:0] blocked_read = '0;

  // Banks that held back a head lane in this cycle, and which of them lost
  // their port to a write-back read
  function automatic logic [BANKS-1:0] blocking_banks();
    logic [BANKS-1:0] banks = '0;
    for (int lane = 0; lane < 4; lane++)
      if (ararat_wm_tb.dut.u_ingest.head_pending[lane] && !ararat_wm_tb.dut.u_ingest.finished[lane])
        banks[ararat_wm_tb.dut.u_ingest.bank[lane]] = 1'b1;
    return banks;
  endfunction

  function automatic logic [BANKS-1:0] read_banks();
    logic [BANKS-1:0] banks = '0;
    for (int b = 0; b < BANKS; b++)
      banks[b] = bank_count[b] != 0 && !bank_write[b];
    return banks;
  endfunction

  always @(posedge clk) begin
    logic [BANKS-1:0] blocked;
    logic [BANKS-1:0] reads;
    int offered;
    blocked = blocking_banks();
    reads = read_banks();

    if (ararat_wm_tb.window) begin
      seen_window = 1;
      cycles++;
      offered = ararat_wm_tb.trv_valid ? $countones(ararat_wm_tb.trv_lane_valid) : 0;
      if (offered != snap_offered)
        mismatches++;
      offered_lanes += offered;
      offer_hist[offered]++;
      if (ararat_wm_tb.trv_valid && ararat_wm_tb.trv_ready)
        lanes += offered;
      out_sum += snap_out;
      due_sum += snap_due;

      // Block side: trv_ready low, by what filled the head and skid registers
      // in the cycle before
      if (!ararat_wm_tb.trv_ready) begin
        ready_low++;
        if ((blocked_banks & blocked_read) != 0)
          ready_low_read++;
        else if (blocked_banks != 0)
          ready_low_full++;
        else
          ready_low_other++;
      end

      // Results that the traversal side had but did not pass
      if (snap_due > 0) begin
        waited_results += snap_due;
        if (!ararat_wm_tb.trv_ready)
          waits_ready_low++;
        else
          waits_full_beat++;
      end

      // Traversal side: a beat with fewer than four lanes
      if (!(ararat_wm_tb.trv_valid && ararat_wm_tb.trv_lane_valid == 4'hf)) begin
        short_offers++;
        short_missing += 4 - offered;
        short_due_hist[offered]++;
        short_out += snap_out;
        short_job_queue += ararat_wm_tb.dut.u_writeback.count;
        if (ararat_wm_tb.dut.u_writeback.active)
          short_wb_active++;
        if (!ararat_wm_tb.dut.u_decide.job_space)
          short_job_full++;
        for (int w = 0; w < SLOTS; w++)
          state_short[snap_state[w]]++;
      end
      for (int w = 0; w < SLOTS; w++)
        state_sum[snap_state[w]]++;

      // Inside the ingest and the hit store
      if (blocked != 0) begin
        head_held++;
        if ((blocked & reads) != 0)
          head_held_read++;
        else
          head_held_full++;
      end
      if (ararat_wm_tb.dut.u_ingest.skid_valid)
        skid_cycles++;
      for (int b = 0; b < BANKS; b++) begin
        bank_depth_hist[bank_count[b]]++;
        if (reads[b])
          bank_read_delays++;
      end

      // Write-back
      if (ararat_wm_tb.dut.u_writeback.active)
        wb_active++;
      if (ararat_wm_tb.wb_valid) begin
        wb_valid_cycles++;
        if (ararat_wm_tb.wb_lane_mask == 8'h00)
          wb_empty_beats++;
      end
      job_queue_sum += ararat_wm_tb.dut.u_writeback.count;
      job_queue_hist[ararat_wm_tb.dut.u_writeback.count]++;
      job_lanes_queued += snap_job_lanes;
      if (ararat_wm_tb.dut.u_decide.second_valid)
        decisions++;
      if (ararat_wm_tb.dut.u_decide.take)
        proceeds++;
      if (ararat_wm_tb.dut.u_decide.push_valid)
        splits++;
      if (!ararat_wm_tb.dut.u_decide.job_space)
        job_full++;
      if (ararat_wm_tb.dut.u_decide.deferred) begin
        deferred++;
        if (!ararat_wm_tb.dut.u_decide.job_space)
          deferred_job++;
        else if (!ararat_wm_tb.dut.u_decide.issue_space)
          deferred_issue++;
        else
          deferred_other++;
      end
      if (ararat_wm_tb.dut.u_arrival.parked_valid != '0)
        arrivals_held++;
      if (!ararat_wm_tb.seq_ready)
        seq_ready_low++;
    end

    // Job waits, from the job register to the first beat's reads. Jobs are
    // followed outside the window too, so that the queue stays in order.
    if (ararat_wm_tb.dut.job_valid) begin
      push_cycle.push_back(ararat_wm_tb.cycle);
      if (ararat_wm_tb.window) begin
        int size;
        size = $countones(ararat_wm_tb.dut.job_mask);
        jobs_pushed++;
        job_lanes_pushed += size;
        job_size_hist[size == 32 ? 4 : (size - 1) / 8]++;
      end
    end
    if (ararat_wm_tb.dut.u_writeback.active && ararat_wm_tb.dut.u_writeback.beat == 2'd0) begin
      longint pushed;
      pushed = push_cycle.size() > 0 ? push_cycle.pop_front() : ararat_wm_tb.cycle;
      if (ararat_wm_tb.window) begin
        jobs_started++;
        job_wait_sum += ararat_wm_tb.cycle - pushed;
      end
    end

    blocked_banks = blocked;
    blocked_read = blocked & reads;

    if (was_window && !ararat_wm_tb.window && !reported)
      report();
    was_window = ararat_wm_tb.window;
  end

  function automatic real per_kcycle(longint count);
    return cycles == 0 ? 0.0 : 1000.0 * count / cycles;
  endfunction

  function automatic real share(longint count, longint total);
    return total == 0 ? 0.0 : 100.0 * count / total;
  endfunction

  function automatic string histogram(longint counts[JOBS + 1]);
    string text = "";
    foreach (counts[i])
      text = {text, i == 0 ? "" : "/", $sformatf("%0d", counts[i])};
    return text;
  endfunction

  function automatic void report();
    int problems = 0;
    longint state_total = 0;
    longint short_total = 0;
    reported = 1;

    $display("PROFILE window: %0d cycles, %0d lanes accepted (%0.1f per kcycle), %0d offered", cycles, lanes,
             per_kcycle(lanes), offered_lanes);
    $display("PROFILE offer: beats of 0/1/2/3/4 lanes in %0d/%0d/%0d/%0d/%0d cycles", offer_hist[0], offer_hist[1],
             offer_hist[2], offer_hist[3], offer_hist[4]);
    $display("PROFILE stall: trv_ready low %0d (bank port taken by a write-back read %0d, bank queue full %0d, other %0d)",
             ready_low, ready_low_read, ready_low_full, ready_low_other);
    $display("PROFILE wait: results left in the traversal pool in %0d cycles (%0d with a full beat taken, %0d behind trv_ready low), %0d result-cycles",
             waits_full_beat + waits_ready_low, waits_full_beat, waits_ready_low, waited_results);
    $display("PROFILE short: %0d cycles with fewer than 4 lanes offered, %0d lanes missing, due results 0/1/2/3 in %0d/%0d/%0d/%0d",
             short_offers, short_missing, short_due_hist[0], short_due_hist[1], short_due_hist[2],
             short_due_hist[3]);
    $display("PROFILE pool: %0.1f rays out and %0.2f results due on average, %0.1f rays out in the short cycles",
             1.0 * out_sum / cycles, 1.0 * due_sum / cycles, short_offers == 0 ? 0.0 : 1.0 * short_out / short_offers);
    $display("PROFILE ingest: head held lanes in %0d cycles (bank read by write-back %0d, bank queue full %0d), skid used in %0d",
             head_held, head_held_read, head_held_full, skid_cycles);
    $display("PROFILE banks: %0d bank-cycles with a queued write behind a write-back read; queue depth 0/1/2/3/4 in %0d/%0d/%0d/%0d/%0d bank-cycles",
             bank_read_delays, bank_depth_hist[0], bank_depth_hist[1], bank_depth_hist[2], bank_depth_hist[3],
             bank_depth_hist[4]);
    $display("PROFILE writeback: burst active %0d cycles (%0.1f%%), wb_valid %0d (%0d beats without lanes), %0d jobs pushed with %0d lanes (%0.2f a job), %0d started",
             wb_active, share(wb_active, cycles), wb_valid_cycles, wb_empty_beats, jobs_pushed, job_lanes_pushed,
             jobs_pushed == 0 ? 0.0 : 1.0 * job_lanes_pushed / jobs_pushed, jobs_started);
    $display("PROFILE jobs: %0.2f cycles from job register to first read on average, %0.2f jobs and %0.1f lanes queued on average",
             jobs_started == 0 ? 0.0 : 1.0 * job_wait_sum / jobs_started, 1.0 * job_queue_sum / cycles,
             1.0 * job_lanes_queued / cycles);
    $display("PROFILE jobs: queue of 0/1/2/.../%0d in %s cycles", JOBS, histogram(job_queue_hist));
    $display("PROFILE jobs: of 1-8/9-16/17-24/25-31/32 lanes %0d/%0d/%0d/%0d/%0d", job_size_hist[0], job_size_hist[1],
             job_size_hist[2], job_size_hist[3], job_size_hist[4]);
    $display("PROFILE jobs: queue without room in %0d cycles; in the short cycles burst active in %0d, no room in %0d, %0.2f jobs queued",
             job_full, short_wb_active, short_job_full, short_offers == 0 ? 0.0 : 1.0 * short_job_queue / short_offers);
    $display("PROFILE decide: %0d decisions, %0d proceeds (%0d partial), %0d deferred (job queue %0d, issue register %0d, other %0d)",
             decisions, proceeds, splits, deferred, deferred_job, deferred_issue, deferred_other);
    $display("PROFILE arrival: parking store in use in %0d cycles, seq_ready low in %0d (%0.1f%%)", arrivals_held,
             seq_ready_low, share(seq_ready_low, cycles));
    for (int s = 0; s < S_STATES; s++) begin
      state_total += state_sum[s];
      short_total += state_short[s];
      $display("PROFILE slots: %-36s %6.2f on average, %6.2f in the short cycles", state_name[s],
               1.0 * state_sum[s] / cycles, short_offers == 0 ? 0.0 : 1.0 * state_short[s] / short_offers);
    end

    // Agreement with the bench's own window
    if (cycles == 0) begin
      $display("PROFILE FAIL: the window was empty");
      problems++;
    end
    if (ararat_wm_tb.slots != SLOTS) begin
      $display("PROFILE FAIL: the block has %0d slots, the profile follows %0d", ararat_wm_tb.slots, SLOTS);
      problems++;
    end
    if (cycles != ararat_wm_tb.window_cycles || lanes != ararat_wm_tb.window_lanes ||
        short_offers != ararat_wm_tb.window_short_offers) begin
      $display("PROFILE FAIL: the bench counted %0d cycles, %0d lanes and %0d short offers", ararat_wm_tb.window_cycles,
               ararat_wm_tb.window_lanes, ararat_wm_tb.window_short_offers);
      problems++;
    end
    if (mismatches != 0) begin
      $display("PROFILE FAIL: in %0d cycles the port showed another beat than the bench had built", mismatches);
      problems++;
    end
    if (offered_lanes + short_missing != 4 * cycles ||
        ready_low != ready_low_read + ready_low_full + ready_low_other ||
        state_total != longint'(SLOTS) * cycles || short_total != longint'(SLOTS) * short_offers) begin
      $display("PROFILE FAIL: the classes do not add up");
      problems++;
    end
    if (problems == 0)
      $display("PROFILE PASS");
  endfunction

  final
    if (!reported)
      $display("PROFILE FAIL: no workload window %s", seen_window ? "ended" : "was seen");

endmodule

`ifndef INGEST_SWAP_WORKLOAD
bind ararat_wm_tb ingest_profile u_ingest_profile();
`endif

// Swap workload of full waves at four pcs, driving the block on its own

`ifdef INGEST_SWAP_WORKLOAD

`timescale 1ns/1ps

module ingest_swap_workload;

  import wm_ref_pkg::*;

`ifndef INGEST_SWAP_SLOTS
`define INGEST_SWAP_SLOTS 33
`endif

  localparam int SLOTS = `INGEST_SWAP_SLOTS;

  localparam real PERIOD_NS = 0.8695;
  localparam int RESULT_DELAY_MAX = 100;
  localparam int NEW_DELAY_MAX = 2;
  localparam int PCS = 4;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint cycle = 0;

  initial
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end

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
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_arready;
  logic [15:0] scan_out;

  ararat_wm #(.WAVE_SLOTS(SLOTS)) dut (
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
    .iss_ready(1'b1),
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
    .s_axi_wstrb(4'hf),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'h0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // Random numbers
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

  wm_ref_model model;

  bit window = 0;

  // Slot turnover: from the last job to the next query's seq_applied, from
  // seq_applied to the issue, and a partner's wait from the swap to its own issue
  longint applied_at[SLOTS];
  longint swapped_at[SLOTS];
  bit swap_partner[SLOTS];
  longint arrival_waits = 0;
  longint arrival_wait_sum = 0;
  longint issues = 0;
  longint issue_wait_sum = 0;
  longint picked_issues = 0;
  longint picked_wait_sum = 0;
  longint partner_issues = 0;
  longint partner_wait_sum = 0;
  longint partner_since_swap_sum = 0;

  // Traversal unit: any four due results a beat, in random order
  typedef struct {
    int id;
    longint due;
  } pending_ray_t;

  pending_ray_t pool[$];
  int beat_id[4];
  logic [3:0] beat_lanes = '0;

  function automatic void add_ray(int id, longint due);
    pending_ray_t entry;
    int position = pool.size();
    entry.id = id;
    entry.due = due;
    while (position > 0 && pool[position - 1].due > due)
      position--;
    pool.insert(position, entry);
  endfunction

  function automatic void build_beat();
    int due = 0;
    int picked[$];
    beat_lanes = '0;
    while (due < pool.size() && pool[due].due <= cycle)
      due++;
    for (int i = 0; i < 4 && i < due; i++) begin
      int position;
      do
        position = rnd_range(0, due - 1);
      while (position inside {picked});
      picked.push_back(position);
      beat_id[i] = pool[position].id;
      beat_lanes[i] = 1'b1;
    end
    picked.rsort();
    foreach (picked[k])
      pool.delete(picked[k]);
  endfunction

  // Sequencer: one wave per slot, a new one soon after the last beat of its job
  typedef struct {
    int kind;
    int wave;
    logic [31:0] pc;
    longint created;
  } arrival_t;

  arrival_t arrival_q[$];
  arrival_t shown;
  bit shown_valid = 0;
  arrival_t inflight[SLOTS][$];
  longint next_arrival[SLOTS];
  bit taken[SLOTS];
  bit written[SLOTS];

  function automatic void on_applied(int wave);
    arrival_t a = inflight[wave].pop_front();
    applied_at[wave] = cycle;
    if (window && a.kind == KIND_NEW) begin
      arrival_waits++;
      arrival_wait_sum += cycle - a.created;
    end
    if (model.applied(a.kind, wave, a.pc, '1) && a.kind == KIND_NEW) begin
      longint base = cycle;
      for (int lane = 0; lane < 32; lane++)
        add_ray(model.launch(wave, lane, a.pc, rnd(), 4'(rnd())), base + rnd_range(0, RESULT_DELAY_MAX));
    end
  endfunction

  function automatic void job_done(int wave);
    if (taken[wave] && written[wave]) begin
      taken[wave] = 0;
      written[wave] = 0;
      next_arrival[wave] = cycle + rnd_range(0, NEW_DELAY_MAX);
    end
  endfunction

  function automatic void sequencer_step();
    for (int w = 0; w < SLOTS; w++)
      if (next_arrival[w] <= cycle) begin
        arrival_t a;
        a.wave = w;
        a.kind = model.stack[w].size() != 0 ? KIND_RETURN : KIND_NEW;
        a.pc = 32'h0040_0000 + 32'(rnd_range(0, PCS - 1)) * 32'h100;
        a.created = cycle;
        arrival_q.push_back(a);
        next_arrival[w] = 64'h7fff_ffff_ffff_ffff;
      end
  endfunction

  // Window counts
  longint cycles = 0;
  longint lanes = 0;
  longint decisions = 0;
  longint wb_beats = 0;
  longint wb_empty_beats = 0;
  longint wb_lanes = 0;
  longint ready_low = 0;
  longint swaps = 0;
  longint held_hist[SLOTS + 1];
  int held_max = 0;
  longint accepted = 0;
  longint applied = 0;
  longint held_sum = 0;
  longint held_five = 0;


  // Arrivals waiting for a hold, in the block or still at the sequencer
  function automatic int held_arrivals();
    int count = 0;
    for (int w = 0; w < SLOTS; w++) begin
      bit waiting = inflight[w].size() != 0 && inflight[w][0].kind != KIND_RETURN;
      foreach (arrival_q[i])
        if (arrival_q[i].wave == w && arrival_q[i].kind != KIND_RETURN)
          waiting = 1;
      if (shown_valid && shown.wave == w && shown.kind != KIND_RETURN)
        waiting = 1;
      if (waiting && dut.u_arrival.busy[w])
        count++;
    end
    return count;
  endfunction

  always @(posedge clk) begin
    decision_t done;
    int held;
    cycle++;
    model.tick(cycle);
    if (rst_n) begin
      if (trv_valid && trv_ready) begin
        for (int i = 0; i < 4; i++)
          if (beat_lanes[i])
            model.accept(beat_id[i]);
        if (window)
          lanes += $countones(beat_lanes);
        beat_lanes = '0;
      end
      if (seq_valid && seq_ready) begin
        inflight[shown.wave].push_back(shown);
        shown_valid = 0;
        accepted++;
      end
      if (seq_applied) begin
        on_applied(seq_applied_wave);
        applied++;
      end
      if (iss_valid) begin
        if (window) begin
          issues++;
          issue_wait_sum += cycle - applied_at[iss_wave];
          if (iss_swap) begin
            swaps++;
            picked_issues++;
            picked_wait_sum += cycle - applied_at[iss_wave];
          end
          if (swap_partner[iss_wave]) begin
            partner_issues++;
            partner_wait_sum += cycle - applied_at[iss_wave];
            partner_since_swap_sum += cycle - swapped_at[iss_wave];
          end
        end
        swap_partner[iss_wave] = 0;
        if (iss_swap) begin
          swap_partner[iss_partner] = 1;
          swapped_at[iss_partner] = cycle;
        end
        model.issue(iss_wave, iss_pc, iss_mask, iss_swap, iss_partner);
        taken[iss_wave] = 1;
        job_done(iss_wave);
      end
      if (wb_valid)
        model.wb_beat(wb_wave, wb_group, wb_lane_mask, wb_home, wb_data);
      while (model.completed.size() > 0) begin
        done = model.completed.pop_front();
        written[done.wave] = 1;
        job_done(done.wave);
      end

      if (window) begin
        held = held_arrivals();
        cycles++;
        if (dut.u_decide.second_valid)
          decisions++;
        if (wb_valid) begin
          wb_beats++;
          wb_lanes += $countones(wb_lane_mask);
          if (wb_lane_mask == '0)
            wb_empty_beats++;
        end
        if (!seq_ready)
          ready_low++;
        held_hist[held]++;
        held_sum += held;
        if (held >= 5)
          held_five++;
        if (held > held_max)
          held_max = held;
      end

      sequencer_step();
      if (beat_lanes == '0)
        build_beat();
      if (!shown_valid && arrival_q.size() > 0) begin
        shown = arrival_q.pop_front();
        shown_valid = 1;
      end
    end
  end

  always @(negedge clk) begin
    trv_valid <= beat_lanes != '0;
    trv_lane_valid <= beat_lanes;
    for (int i = 0; i < 4; i++)
      trv_result[76*i +: 76] <= beat_lanes[i] ? model.result_word(beat_id[i]) : 76'b0;
    seq_valid <= shown_valid;
    seq_kind <= shown_valid ? 2'(shown.kind) : 2'b0;
    seq_wave <= shown_valid ? 6'(shown.wave) : 6'b0;
    seq_pc <= shown_valid ? shown.pc : 32'b0;
    seq_mask <= shown_valid && shown.kind != KIND_RETURN ? '1 : 32'b0;
  end

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_bready = 1'b1;
    do @(posedge axi_clk); while (!(s_axi_awready && s_axi_wready));
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do @(posedge axi_clk); while (!s_axi_bvalid);
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  initial begin
    int seed;
    int swap_enable;
    real min_lanes;
    int warmup;
    int length;
    real decision_rate;
    model = new();
    model.slots = SLOTS;
    seed = 1;
    swap_enable = 1;
    min_lanes = 0.0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("min_lanes=%f", min_lanes));
    void'($value$plusargs("swap_enable=%d", swap_enable));
    rng_state = rng_state ^ (32'(seed) * 32'h9e37_79b9);
    warmup = rnd_range(2000, 3000);
    length = rnd_range(4000, 8000);
    // Both are drawn even when given, so that the traffic keeps its random sequence.
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", length));
    for (int w = 0; w < SLOTS; w++) begin
      next_arrival[w] = 64'h7fff_ffff_ffff_ffff;
      taken[w] = 0;
      written[w] = 0;
      applied_at[w] = 0;
      swap_partner[w] = 0;
    end

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    if (!swap_enable) begin
      write_reg(12'h010, 32'h0);
      model.set_config(0, RESET_MIN_GAIN, RESET_THRESHOLD, RESET_TIMEOUT);
    end
    for (int w = 0; w < SLOTS; w++)
      next_arrival[w] = cycle + rnd_range(0, 40);

    repeat (warmup) @(negedge clk);
    window = 1;
    repeat (length) @(negedge clk);
    window = 0;

    decision_rate = 1000.0 * decisions / cycles;
    $display("SWAPLOAD slots %0d seed %0d swap_enable %0d warm-up %0d window %0d", SLOTS, seed, swap_enable, warmup,
             cycles);
    $display("SWAPLOAD lanes_per_kcycle %0.1f", 1000.0 * lanes / cycles);
    $display("SWAPLOAD decisions_per_kcycle %0.1f", decision_rate);
    $display("SWAPLOAD writeback_busy %0.1f%% (%0d beats, %0d without lanes, %0.2f lanes a job)",
             100.0 * wb_beats / cycles, wb_beats, wb_empty_beats, wb_beats == 0 ? 0.0 : 4.0 * wb_lanes / wb_beats);
    $display("SWAPLOAD seq_ready_low %0.1f%%", 100.0 * ready_low / cycles);
    $display("SWAPLOAD held arrivals %0.2f on average, at most %0d at once, five or more in %0.2f%% of cycles",
             1.0 * held_sum / cycles, held_max, 100.0 * held_five / cycles);
    $display("SWAPLOAD swaps %0d (%0.1f per kcycle), %0.1f held slot-cycles per swap", swaps, 1000.0 * swaps / cycles,
             swaps == 0 ? 0.0 : 1.0 * held_sum / swaps);
    $display("SWAPLOAD turnover: %0.1f cycles from a job's last beat to the next NEW's seq_applied (%0d NEWs)",
             arrival_waits == 0 ? 0.0 : 1.0 * arrival_wait_sum / arrival_waits, arrival_waits);
    $display("SWAPLOAD turnover: %0.1f cycles from seq_applied to the issue (%0d issues), %0.1f for a picked slot that swaps, %0.1f for its partner (%0.1f after the swap)",
             issues == 0 ? 0.0 : 1.0 * issue_wait_sum / issues, issues,
             picked_issues == 0 ? 0.0 : 1.0 * picked_wait_sum / picked_issues,
             partner_issues == 0 ? 0.0 : 1.0 * partner_wait_sum / partner_issues,
             partner_issues == 0 ? 0.0 : 1.0 * partner_since_swap_sum / partner_issues);
    for (int h = 0; h <= held_max; h++)
      $display("SWAPLOAD held %0d in %0d cycles", h, held_hist[h]);
    $display("SWAPLOAD %0d model errors, %0d arrivals taken, %0d applied", model.errors, accepted, applied);
    // The swap run must reach the rate that the same workload reaches without swaps.
    if (1000.0 * lanes / cycles < min_lanes)
      model.fail($sformatf("%0.1f lanes per 1000 cycles, below %0.1f", 1000.0 * lanes / cycles, min_lanes));
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

`endif
