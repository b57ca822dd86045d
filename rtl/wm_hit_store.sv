// The hit-record store has sixteen 128x64 banks (bank = lane mod 16,
// address = tag * 2 + lane / 16), each with a four-entry write queue.
// Write-back reads take a bank port in their beats and the queue drains in
// every other cycle.
// The queue head commits its lane to the scoreboard, and only a head that
// passes the scoreboard's lane check is written, at the next cycle in which
// the bank is not read.
module wm_hit_store (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [3:0]        push_valid,
  input  logic [3:0][4:0]   push_lane,
  input  logic [3:0][5:0]   push_tag,
  input  logic [3:0][63:0]  push_record,
  output logic [15:0][2:0]  bank_space,

  input  logic [15:0]       read_valid,
  input  logic [15:0][6:0]  read_addr,
  output logic [15:0][63:0] read_data,

  output logic [15:0]       commit_valid,
  output logic [15:0][5:0]  commit_tag,
  output logic [15:0]       commit_lane_hi,
  input  logic [15:0]       commit_accept
);

  localparam int DEPTH = 4;

  // Queue entry {tag, lane / 16, record}
  logic [3:0][70:0] push_entry;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      push_entry[lane] = {push_tag[lane], push_lane[lane][4], push_record[lane]};
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [DEPTH-1:0][70:0] entry;
    logic [DEPTH-1:0][70:0] entry_next;
    logic [DEPTH-1:0]       entry_load;
    logic [2:0]             count;
    logic [2:0]             kept;
    logic [2:0]             count_next;
    logic [3:0]             match;
    logic [3:0][2:0]        rank;
    logic [2:0]             incoming;
    logic                   head_commit;
    logic                   write_due;
    logic                   write_held;
    logic                   write_clk;
    logic [70:0]            write_entry;
    logic                   op_ce;
    logic                   op_we;
    logic [6:0]             op_addr;
    logic                   read_pending;
    logic                   data_clk;
    logic [63:0]            data;
    logic [63:0]            macro_rdata;

    // Records for this bank, in lane order
    always_comb begin
      incoming = '0;
      for (int lane = 0; lane < 4; lane++) begin
        match[lane] = push_valid[lane] && push_lane[lane][3:0] == 4'(bank);
        rank[lane] = incoming;
        incoming = incoming + {2'b00, match[lane]};
      end
    end

    // The head leaves the queue in the cycle it commits
    assign kept = count - {2'b00, head_commit};
    assign count_next = kept + incoming;

    always_comb begin
      for (int position = 0; position < DEPTH; position++) begin
        entry_next[position] = '0;
        entry_load[position] = 1'b0;
        if (3'(position) < kept) begin
          entry_load[position] = head_commit;
          if (position + 1 < DEPTH) begin
            entry_next[position] = entry[(position + 1) % DEPTH];
          end
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            if (match[lane] && kept + rank[lane] == 3'(position)) begin
              entry_next[position] = push_entry[lane];
              entry_load[position] = 1'b1;
            end
          end
        end
      end
    end

    for (genvar position = 0; position < DEPTH; position++) begin : g_entry
      logic        entry_clk;
      logic [70:0] stored;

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

    // Next bank operation, a write-back read ahead of an accepted head's
    // write. A bank is never read in two consecutive beats, so a write waits
    // at most one cycle and no head commits meanwhile.
    assign write_due = (head_commit && commit_accept[bank]) || write_held;

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
        head_commit <= 1'b0;
        write_held <= 1'b0;
        op_ce <= 1'b0;
        op_we <= 1'b0;
        read_pending <= 1'b0;
      end else begin
        count <= count_next;
        head_commit <= !read_valid[bank] && count_next != 0;
        write_held <= read_valid[bank] && write_due;
        op_ce <= read_valid[bank] || write_due;
        op_we <= !read_valid[bank] && write_due;
        read_pending <= op_ce && !op_we;
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid[bank]) begin
        op_addr <= read_addr[bank];
      end else if (head_commit) begin
        op_addr <= entry[0][70:64];
      end else begin
        op_addr <= write_entry[70:64];
      end
    end

    // Committed head, the macro's write data
    wm_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (head_commit),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_entry <= entry[0];
    end

    wm_sram_128x64 u_bank (
      .clk   (clk),
      .ce    (op_ce),
      .we    (op_we),
      .addr  (op_addr),
      .wdata (write_entry[63:0]),
      .rdata (macro_rdata)
    );

    // Read data register
    wm_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= macro_rdata;
    end

    assign read_data[bank] = data;
    assign bank_space[bank] = 3'(DEPTH) - kept;
    assign commit_valid[bank] = head_commit;
    assign commit_tag[bank] = entry[0][70:65];
    assign commit_lane_hi[bank] = entry[0][64];

    write_not_lost: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) write_held |-> !read_valid[bank] && !head_commit);
    queue_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) count_next <= 3'(DEPTH));
  end

endmodule
