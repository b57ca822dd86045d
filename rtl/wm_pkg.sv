// Shared sizes, arrival codes and functions
package wm_pkg;

  localparam int BANKS = 16;
  localparam int STACK_DEPTH = 16;

  // Sequencer arrival kinds
  localparam logic [1:0] KIND_NEW = 2'd0;
  localparam logic [1:0] KIND_FURTHER = 2'd1;
  localparam logic [1:0] KIND_RETURN = 2'd2;

  // Reconvergence entry {pending, active, counter, resume pc}
  localparam int ENTRY_PC = 0;
  localparam int ENTRY_COUNTER = 32;
  localparam int ENTRY_ACTIVE = 64;
  localparam int ENTRY_PENDING = 96;

  // Copy of a picked slot's state that travels down the decision pipeline
  typedef struct packed {
    logic        fallback;
    logic [5:0]  slot;
    logic [31:0] pc;
    logic [31:0] group;
    logic [31:0] ready;
    logic [31:0] traversing;
    logic [31:0] foreign;
    logic [5:0]  source;
    logic [4:0]  depth;
    logic [31:0] stamp;
    logic        displaced_any;
    logic [31:0] borrowed;
    logic [5:0]  lender;
  } picture_t;

  function automatic logic [5:0] count_lanes(input logic [31:0] lanes);
    logic [15:0][1:0] pairs;
    logic [7:0][2:0]  quads;
    logic [3:0][3:0]  octets;
    logic [1:0][4:0]  halves;
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, lanes[2 * i]} + {1'b0, lanes[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2 * i]} + {1'b0, octets[2 * i + 1]};
    end
    count_lanes = {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  // Lanes of the 32 that the sixteen bank commits set in a slot. Bank b
  // carries lane b or lane b + 16.
  function automatic logic [31:0] commit_lanes(input logic [15:0] hit, input logic [15:0] lane_hi);
    commit_lanes = {hit & lane_hi, hit & ~lane_hi};
  endfunction

  // Lanes that accepted commits set in one slot this cycle
  function automatic logic [31:0] slot_commits(
    input logic [5:0]       slot,
    input logic [15:0]      accept,
    input logic [15:0][5:0] destination,
    input logic [15:0]      lane_hi
  );
    logic [15:0] hit;
    for (int bank = 0; bank < 16; bank++) begin
      hit[bank] = accept[bank] && destination[bank] == slot;
    end
    slot_commits = commit_lanes(hit, lane_hi);
  endfunction

  // Commits whose record carries a given tag, before translation
  function automatic logic [31:0] tagged_lanes(
    input logic [5:0]       tag,
    input logic [15:0]      valid,
    input logic [15:0][5:0] commit_tag,
    input logic [15:0]      lane_hi
  );
    logic [15:0] hit;
    for (int bank = 0; bank < 16; bank++) begin
      hit[bank] = valid[bank] && commit_tag[bank] == tag;
    end
    tagged_lanes = commit_lanes(hit, lane_hi);
  endfunction

  // A picture brought up to date with this cycle's commits
  function automatic picture_t track(input picture_t picture, input logic [31:0] committed);
    track = picture;
    track.ready = picture.ready | (committed & picture.traversing);
    track.traversing = picture.traversing & ~committed;
  endfunction

endpackage
