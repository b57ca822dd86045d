// Reconvergence stacks, one 256x128 macro per 16 slots (address = slot mod
// 16 * 16 + depth). A push from the decision is registered and takes its
// macro in the cycle after. A pop that meets a push to the same macro waits in
// a holding register, and pop_ready stays low while it waits. The popped entry
// is back in a register three cycles after the pop is accepted.
module wm_reconv
  import wm_pkg::*;
#(
  parameter int WAVE_SLOTS = 48
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [5:0]   push_slot,
  input  logic [3:0]   push_depth,
  input  logic [127:0] push_entry,

  input  logic         pop_valid,
  input  logic [5:0]   pop_slot,
  input  logic [3:0]   pop_depth,
  output logic         pop_ready,
  output logic         pop_loading_next,

  output logic         pop_done_valid,
  output logic [5:0]   pop_done_slot,
  output logic [31:0]  pop_done_pc,
  output logic [31:0]  pop_done_counter,
  output logic [31:0]  pop_done_pending
);

  localparam int MACROS = (WAVE_SLOTS + 15) / 16;

  // Push, registered
  logic       push_waiting;
  logic [5:0] push_waiting_slot;
  logic [3:0] push_waiting_depth;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_waiting <= 1'b0;
    end else begin
      push_waiting <= push_valid;
    end
    push_waiting_slot <= push_slot;
    push_waiting_depth <= push_depth;
  end

  // Pop offered this cycle, the held one first
  logic       held_valid;
  logic [5:0] held_slot;
  logic [3:0] held_depth;
  logic       offer_valid;
  logic [5:0] offer_slot;
  logic [3:0] offer_depth;
  logic       offer_blocked;
  logic       offer_issue;

  assign offer_valid = held_valid || pop_valid;
  assign offer_slot = held_valid ? held_slot : pop_slot;
  assign offer_depth = held_valid ? held_depth : pop_depth;
  assign offer_blocked = push_waiting && push_waiting_slot[5:4] == offer_slot[5:4];
  assign offer_issue = offer_valid && !offer_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      pop_ready <= 1'b0;
    end else begin
      held_valid <= offer_valid && offer_blocked;
      pop_ready <= !(offer_valid && offer_blocked);
    end
    held_slot <= offer_slot;
    held_depth <= offer_depth;
  end

  // Write data, shared by the macros. It must hold until the macro write in
  // the second cycle after the push, so pushes never come in consecutive
  // cycles (a proceed needs an empty issue register).
  logic         write_clk;
  logic [127:0] write_data;

  wm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (push_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= push_entry;
  end

  // Slot of a read as it passes the macro
  logic       read_issued;
  logic [5:0] read_slot;
  logic       read_returning;
  logic [5:0] returning_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      pop_done_valid <= 1'b0;
    end else begin
      read_issued <= offer_issue;
      read_returning <= read_issued;
      pop_done_valid <= read_returning;
    end
    read_slot <= offer_slot;
    returning_slot <= read_slot;
    pop_done_slot <= returning_slot;
  end

  logic [MACROS-1:0][95:0] captured;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] rdata;
    logic         reading;
    logic         capture_clk;
    logic         is_push;
    logic         is_pop;
    logic [95:0]  entry;

    assign is_push = push_waiting && push_waiting_slot[5:4] == 2'(macro);
    assign is_pop = offer_issue && offer_slot[5:4] == 2'(macro);

    always_ff @(posedge clk) begin
      if (rst) begin
        ce <= 1'b0;
        we <= 1'b0;
        reading <= 1'b0;
      end else begin
        ce <= is_push || is_pop;
        we <= is_push;
        reading <= ce && !we;
      end
      addr <= is_push ? {push_waiting_slot[3:0], push_waiting_depth} : {offer_slot[3:0], offer_depth};
    end

    wm_sram_256x128 u_stack (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (write_data),
      .rdata (rdata)
    );

    // Read data register. A pop does not need the active mask at the split.
    wm_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (reading),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      entry <= {rdata[ENTRY_PENDING +: 32], rdata[ENTRY_COUNTER +: 32], rdata[ENTRY_PC +: 32]};
    end

    assign captured[macro] = entry;

    pending_within_active: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) reading |-> (rdata[ENTRY_PENDING +: 32] & ~rdata[ENTRY_ACTIVE +: 32]) == '0);
  end

  always_comb begin
    {pop_done_pending, pop_done_counter, pop_done_pc} = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (pop_done_slot[5:4] == 2'(macro)) begin
        {pop_done_pending, pop_done_counter, pop_done_pc} = captured[macro];
      end
    end
  end

  assign pop_loading_next = read_returning;

  pushes_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) push_valid |-> !push_waiting);
  one_stack_operation: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(pop_valid && held_valid));

endmodule
