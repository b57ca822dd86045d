// Register-file write-back. Every proceed queues a job, and a job sends four
// beats of eight lanes (wb_group 0 to 3) back to back. Each lane's record is
// read at its thread's tag (own slot, swap partner or incoming source) and the
// home waves come from the lane map once every map update queued before the
// job has been written. The beat's data leaves four cycles after its reads.
module wm_writeback #(
  parameter int WAVE_SLOTS = 48
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  job_valid,
  input  logic [5:0]            job_slot,
  input  logic [31:0]           job_mask,
  input  logic [5:0]            job_partner,
  input  logic [31:0]           job_xmask,
  input  logic [5:0]            job_source,
  input  logic [31:0]           job_fmask,
  output logic                  job_space,

  input  logic                  swap_valid,
  input  logic [2:0]            update_pending,
  input  logic                  update_done,

  output logic [15:0]           read_valid,
  output logic [15:0][6:0]      read_addr,
  input  logic [15:0][63:0]     read_data,

  output logic                  map_read_valid,
  output logic [5:0]            map_read_slot,
  output logic [1:0]            map_read_group,
  input  logic [47:0]           map_home,

  output logic                  release_valid,
  output logic [5:0]            release_slot,
  output logic [5:0]            release_source,
  output logic [31:0]           release_mask,

  output logic [WAVE_SLOTS-1:0] tag_busy,
  output logic [WAVE_SLOTS-1:0] map_busy,

  output logic                  wb_valid,
  output logic [5:0]            wb_wave,
  output logic [1:0]            wb_group,
  output logic [7:0]            wb_lane_mask,
  output logic [47:0]           wb_home,
  output logic [511:0]          wb_data
);

  localparam int DEPTH = 8;

  // Job queue {slot, partner, source, mask, at partner, at source}, head at entry 0
  logic [DEPTH-1:0][113:0] entry;
  logic [DEPTH-1:0][113:0] entry_next;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0][2:0]   map_wait;
  logic [DEPTH-1:0][2:0]   uses;
  logic [3:0]              count;
  logic [3:0]              kept;
  logic [3:0]              count_next;
  logic                    pop;
  logic [31:0]             new_at_partner;
  logic [31:0]             new_at_source;
  logic [2:0]              new_uses;
  logic [113:0]            new_entry;

  assign new_at_partner = job_mask & job_xmask;
  assign new_at_source = job_mask & job_fmask & ~job_xmask;
  assign new_uses[0] = |(job_mask & ~new_at_partner & ~new_at_source);
  assign new_uses[1] = |new_at_partner;
  assign new_uses[2] = |new_at_source;
  assign new_entry = {job_slot, job_partner, job_source, job_mask, new_at_partner, new_at_source};

  assign kept = count - {3'b000, pop};
  assign count_next = kept + {3'b000, job_valid};

  always_comb begin
    for (int position = 0; position < DEPTH; position++) begin
      entry_next[position] = new_entry;
      entry_load[position] = job_valid && kept == 4'(position);
      if (4'(position) < kept) begin
        entry_load[position] = pop;
        if (position + 1 < DEPTH) begin
          entry_next[position] = entry[(position + 1) % DEPTH];
        end
      end
    end
  end

  for (genvar position = 0; position < DEPTH; position++) begin : g_entry
    logic         entry_clk;
    logic [113:0] stored;

    wm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[position]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_next[position];
    end

    assign entry[position] = stored;
  end

  // Map updates each job still waits for. A new job counts every update
  // queued so far, its own swap included, so wb_home shows that swap.
  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (rst) begin
        map_wait[position] <= '0;
        uses[position] <= '0;
      end else if (entry_load[position] && !(4'(position) < kept)) begin
        map_wait[position] <= update_pending + {2'b00, swap_valid};
        uses[position] <= new_uses;
      end else begin
        logic [2:0] waiting;
        waiting = map_wait[position];
        if (pop && position + 1 < DEPTH) begin
          waiting = map_wait[(position + 1) % DEPTH];
          uses[position] <= uses[(position + 1) % DEPTH];
        end
        if (update_done && waiting != 0) begin
          waiting = waiting - 3'd1;
        end
        map_wait[position] <= waiting;
      end
    end
  end

  // The decision reads job_space one cycle before its push shows, so a push
  // already on its way must still leave room for one more.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      job_space <= 1'b0;
    end else begin
      count <= count_next;
      job_space <= count_next < 4'(DEPTH - 1);
    end
  end

  // Burst of the head job
  logic [5:0]  head_slot;
  logic [5:0]  head_partner;
  logic [5:0]  head_source;
  logic [31:0] head_mask;
  logic [31:0] head_at_partner;
  logic [31:0] head_at_source;
  logic        active;
  logic [1:0]  beat;
  logic        next_ready;
  logic        new_ready;

  assign head_slot = entry[0][113:108];
  assign head_partner = entry[0][107:102];
  assign head_source = entry[0][101:96];
  assign head_mask = entry[0][95:64];
  assign head_at_partner = entry[0][63:32];
  assign head_at_source = entry[0][31:0];
  assign pop = active && beat == 2'd3;
  assign new_ready = job_valid && update_pending == 3'd0 && !swap_valid;

  // The job that will be at the head in the next cycle, a new one included,
  // starts at once if it waits for no map update.
  always_comb begin
    if (pop) begin
      next_ready = kept != 0 ? map_wait[1] == 3'd0 : new_ready;
    end else begin
      next_ready = count != 0 ? map_wait[0] == 3'd0 : new_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      beat <= '0;
    end else begin
      if (!active || pop) begin
        active <= next_ready;
      end
      beat <= active ? beat + 2'd1 : 2'd0;
    end
  end

  // Bank reads. Bank b serves lane b mod 8 of the beat, banks 0 to 7
  // in beats 0 and 2 and banks 8 to 15 in beats 1 and 3.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      logic [4:0] lane;
      lane = {beat, 3'(bank % 8)};
      if (rst) begin
        read_valid[bank] <= 1'b0;
      end else begin
        read_valid[bank] <= active && beat[0] == 1'(bank / 8) && head_mask[lane];
      end
      if (head_at_partner[lane]) begin
        read_addr[bank] <= {head_partner, beat[1]};
      end else if (head_at_source[lane]) begin
        read_addr[bank] <= {head_source, beat[1]};
      end else begin
        read_addr[bank] <= {head_slot, beat[1]};
      end
    end
  end

  // Beat information, delayed to meet the read data. The first stage is
  // also the map read request.
  logic [3:0]      beat_valid;
  logic [3:0][1:0] beat_group;
  logic [3:0][5:0] beat_slot;
  logic [3:0][7:0] beat_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[2:0], active};
    end
    beat_group <= {beat_group[2:0], beat};
    beat_slot <= {beat_slot[2:0], head_slot};
    beat_mask <= {beat_mask[2:0], head_mask[8 * beat +: 8]};
  end

  assign map_read_valid = beat_valid[0];
  assign map_read_slot = beat_slot[0];
  assign map_read_group = beat_group[0];

  // Output registers, clocked only while a burst runs or ends, and in reset
  logic output_clk;

  wm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat_valid[3] || wb_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      wb_wave <= '0;
      wb_group <= '0;
      wb_lane_mask <= '0;
      wb_home <= '0;
      wb_data <= '0;
    end else begin
      wb_valid <= beat_valid[3];
      wb_wave <= beat_valid[3] ? beat_slot[3] : 6'd0;
      wb_group <= beat_valid[3] ? beat_group[3] : 2'd0;
      wb_lane_mask <= beat_valid[3] ? beat_mask[3] : 8'd0;
      wb_home <= beat_valid[3] ? map_home : 48'd0;
      for (int lane = 0; lane < 8; lane++) begin
        if (beat_valid[3] && beat_mask[3][lane]) begin
          wb_data[64 * lane +: 64] <= beat_group[3][0] ? read_data[lane + 8] : read_data[lane];
        end else begin
          wb_data[64 * lane +: 64] <= '0;
        end
      end
    end
  end

  // Release of foreign lanes once their records are read
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= pop && head_at_source != 32'd0;
    end
    release_slot <= head_slot;
    release_source <= head_source;
    release_mask <= head_at_source;
  end

  // Tags that queued or running jobs still have to read
  logic [WAVE_SLOTS-1:0] busy;

  always_comb begin
    busy = '0;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      if (job_valid) begin
        busy[slot] = busy[slot] || (new_uses[0] && job_slot == 6'(slot));
        busy[slot] = busy[slot] || (new_uses[1] && job_partner == 6'(slot));
        busy[slot] = busy[slot] || (new_uses[2] && job_source == 6'(slot));
      end
      for (int position = 0; position < DEPTH; position++) begin
        if (4'(position) < count) begin
          busy[slot] = busy[slot] || (uses[position][0] && entry[position][113:108] == 6'(slot));
          busy[slot] = busy[slot] || (uses[position][1] && entry[position][107:102] == 6'(slot));
          busy[slot] = busy[slot] || (uses[position][2] && entry[position][101:96] == 6'(slot));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_busy <= '0;
    end else begin
      tag_busy <= busy;
    end
  end

  // Slots whose queued jobs wait for no map update but have not read the map
  // yet. A later update of such a slot is held back, so a job always shows
  // the homes of the decision that queued it.
  logic [WAVE_SLOTS-1:0] map_reader;

  always_comb begin
    map_reader = '0;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      if (job_valid && update_pending == 3'd0 && !swap_valid && job_slot == 6'(slot)) begin
        map_reader[slot] = 1'b1;
      end
      for (int position = 0; position < DEPTH; position++) begin
        if (4'(position) < count && map_wait[position] <= {2'b00, update_done} && entry[position][113:108] == 6'(slot)) begin
          map_reader[slot] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_busy <= '0;
    end else begin
      map_busy <= map_reader;
    end
  end

  queue_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) job_valid |-> count < 4'(DEPTH));

endmodule
