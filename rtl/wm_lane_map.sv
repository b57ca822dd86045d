// Lane-to-home-wave map in two 128x64 macros (macro = lane / 16, address =
// slot * 2 + (lane / 8) mod 2, 6 bits a lane). Swap updates wait in a small
// queue and are applied in order by read-modify-write, one engine per macro,
// in the cycles that write-back reads leave free. Each word has a valid flop
// cleared by the core reset, and a word that is not valid reads as its own
// slot for all eight lanes.
module wm_lane_map #(
  parameter int WAVE_SLOTS = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        swap_valid,
  input  logic [5:0]  swap_a,
  input  logic [5:0]  swap_b,
  input  logic [31:0] swap_x,
  output logic        swap_space,
  output logic [2:0]  update_pending,
  output logic        update_done,

  input  logic [WAVE_SLOTS-1:0] map_busy,

  input  logic        map_read_valid,
  input  logic [5:0]  map_read_slot,
  input  logic [1:0]  map_read_group,
  output logic [47:0] map_home
);

  localparam int DEPTH = 4;
  localparam int WORDS = 2 * WAVE_SLOTS;

  typedef enum logic [2:0] {
    IDLE,
    READ_A,
    READ_B,
    WAIT_DATA,
    WRITE_A,
    WRITE_B,
    DONE
  } engine_state_t;

  // Update queue {a, b, x}, head at entry 0
  logic [DEPTH-1:0][43:0] entry;
  logic [DEPTH-1:0][43:0] entry_next;
  logic [DEPTH-1:0]       entry_load;
  logic [2:0]             count;
  logic [2:0]             kept;
  logic [2:0]             count_next;
  logic                   pop;
  logic [5:0]             head_a;
  logic [5:0]             head_b;
  logic [31:0]            head_x;
  logic [1:0]             engine_done;

  // An update waits while write-back still has to read either slot's words
  // for a job queued before it. The jobs' wait counts only drop in the cycle
  // after a pop, so a new head is also held for that cycle.
  logic update_blocked;

  always_comb begin
    update_blocked = 1'b0;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      if (map_busy[slot] && (head_a == 6'(slot) || head_b == 6'(slot))) begin
        update_blocked = 1'b1;
      end
    end
  end

  assign head_a = entry[0][43:38];
  assign head_b = entry[0][37:32];
  assign head_x = entry[0][31:0];
  assign pop = engine_done == 2'b11;
  assign kept = count - {2'b00, pop};
  assign count_next = kept + {2'b00, swap_valid};

  always_comb begin
    for (int position = 0; position < DEPTH; position++) begin
      entry_next[position] = {swap_a, swap_b, swap_x};
      entry_load[position] = swap_valid && kept == 3'(position);
      if (3'(position) < kept) begin
        entry_load[position] = pop;
        if (position + 1 < DEPTH) begin
          entry_next[position] = entry[(position + 1) % DEPTH];
        end
      end
    end
  end

  for (genvar position = 0; position < DEPTH; position++) begin : g_entry
    logic        entry_clk;
    logic [43:0] stored;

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

  // The decision reads swap_space one cycle before its push shows, so a push
  // already on its way must still leave room for one more.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      swap_space <= 1'b0;
      update_done <= 1'b0;
    end else begin
      count <= count_next;
      swap_space <= count_next < 3'(DEPTH - 1);
      update_done <= pop;
    end
  end

  assign update_pending = count;

  // Read-modify-write engines, one per macro
  logic [1:0][47:0] home;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    engine_state_t state;
    logic          word;
    logic [1:0]    touched;
    logic [7:0]    swap_lanes;
    logic          port_free;
    logic          engine_read;
    logic          engine_write;
    logic          engine_use;
    logic [6:0]    engine_addr;
    logic [47:0]   engine_wdata;
    logic [47:0]   hold_a;
    logic [47:0]   hold_b;
    logic          hold_b_full;
    logic [WORDS-1:0] word_valid;
    logic          op_ce;
    logic          op_we;
    logic [6:0]    op_addr;
    logic [47:0]   op_wdata;
    logic [63:0]   macro_rdata;
    logic          out_read;
    logic [1:0]    out_capture;
    logic [5:0]    out_slot;
    logic          out_valid;
    logic          op_word_valid;
    logic [1:0]    op_capture;
    logic          data_clk;
    logic [47:0]   data;
    logic [15:0]   unused_rdata;
    logic [1:0]    data_capture;
    logic [5:0]    data_slot;
    logic          data_valid;
    logic [47:0]   data_home;

    assign touched[0] = |head_x[16 * macro +: 8];
    assign touched[1] = |head_x[16 * macro + 8 +: 8];
    assign swap_lanes = head_x[16 * macro + 8 * word +: 8];
    assign port_free = !(map_read_valid && map_read_group[1] == 1'(macro));
    assign engine_done[macro] = state == DONE;

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= IDLE;
        word <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (count != 0 && !update_blocked && !update_done) begin
              word <= !touched[0];
              state <= touched != 2'b00 ? READ_A : DONE;
            end
          end
          READ_A: begin
            if (port_free) begin
              state <= READ_B;
            end
          end
          READ_B: begin
            if (port_free) begin
              state <= WAIT_DATA;
            end
          end
          WAIT_DATA: begin
            if (hold_b_full) begin
              state <= WRITE_A;
            end
          end
          WRITE_A: begin
            if (port_free) begin
              state <= WRITE_B;
            end
          end
          WRITE_B: begin
            if (port_free) begin
              if (!word && touched[1]) begin
                word <= 1'b1;
                state <= READ_A;
              end else begin
                state <= DONE;
              end
            end
          end
          DONE: begin
            if (pop) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end

    // Engine operation for this cycle
    always_comb begin
      engine_read = (state == READ_A || state == READ_B) && port_free;
      engine_write = (state == WRITE_A || state == WRITE_B) && port_free;
      engine_use = engine_read || engine_write;
      if (state == READ_A || state == WRITE_A) begin
        engine_addr = {head_a, word};
      end else begin
        engine_addr = {head_b, word};
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (state == WRITE_A) begin
          engine_wdata[6 * lane +: 6] = swap_lanes[lane] ? hold_b[6 * lane +: 6] : hold_a[6 * lane +: 6];
        end else begin
          engine_wdata[6 * lane +: 6] = swap_lanes[lane] ? hold_a[6 * lane +: 6] : hold_b[6 * lane +: 6];
        end
      end
    end

    // Macro port, write-back reads first
    always_ff @(posedge clk) begin
      if (rst) begin
        op_ce <= 1'b0;
        op_we <= 1'b0;
        out_read <= 1'b0;
        out_capture <= '0;
        data_capture <= '0;
      end else begin
        op_ce <= !port_free || engine_use;
        op_we <= port_free && engine_write;
        out_read <= op_ce && !op_we;
        out_capture <= op_capture;
        data_capture <= out_capture;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        op_capture <= '0;
      end else begin
        op_capture <= '0;
        if (port_free && engine_read) begin
          op_capture <= state == READ_A ? 2'b01 : 2'b10;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!port_free) begin
        op_addr <= {map_read_slot, map_read_group[0]};
      end else begin
        op_addr <= engine_addr;
      end
      out_slot <= op_addr[6:1];
      out_valid <= op_word_valid;
      data_slot <= out_slot;
      data_valid <= out_valid;
    end

    always_ff @(posedge clk) begin
      if (port_free && engine_write) begin
        op_wdata <= engine_wdata;
      end
    end

    // Valid flops, set by the engine's writes
    always_comb begin
      op_word_valid = 1'b0;
      for (int index = 0; index < WORDS; index++) begin
        if (op_addr == 7'(index)) begin
          op_word_valid = word_valid[index];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < WORDS; index++) begin
        if (rst) begin
          word_valid[index] <= 1'b0;
        end else if (engine_write && engine_addr == 7'(index)) begin
          word_valid[index] <= 1'b1;
        end
      end
    end

    wm_sram_128x64 u_map (
      .clk   (clk),
      .ce    (op_ce),
      .we    (op_we),
      .addr  (op_addr),
      .wdata ({16'h0000, op_wdata}),
      .rdata (macro_rdata)
    );

    // Read data register
    wm_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (out_read),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    // Upper 16 bits of a map word are never written
    always_ff @(posedge data_clk) begin
      data <= macro_rdata[47:0];
    end

    assign unused_rdata = macro_rdata[63:48];
    assign data_home = data_valid ? data : {8{data_slot}};
    assign home[macro] = data_home;

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_b_full <= 1'b0;
      end else if (state == READ_A) begin
        hold_b_full <= 1'b0;
      end else if (data_capture[1]) begin
        hold_b_full <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (data_capture[0]) begin
        hold_a <= data_home;
      end
      if (data_capture[1]) begin
        hold_b <= data_home;
      end
    end
  end

  // Write-back read result, three cycles after the request
  logic [2:0] read_macro;

  always_ff @(posedge clk) begin
    read_macro <= {read_macro[1:0], map_read_group[1]};
  end

  assign map_home = read_macro[2] ? home[1] : home[0];

  queue_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) swap_valid |-> count < 3'(DEPTH));

endmodule
