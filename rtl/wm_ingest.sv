// Traversal-return ingest. A beat of up to four lane results is taken into
// the head register, or into the skid register while the head is still being
// steered. Each cycle the head's results that pass the parity and tag checks
// are pushed into their banks' write queues as far as the queues have room,
// and the rest stay pending, so trv_ready only has to cover one more beat.
module wm_ingest #(
  parameter int WAVE_SLOTS = 48
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              trv_valid,
  output logic              trv_ready,
  input  logic [3:0]        trv_lane_valid,
  input  logic [303:0]      trv_result,

  input  logic [15:0][2:0]  bank_space,
  output logic [3:0]        push_valid,
  output logic [3:0][4:0]   push_lane,
  output logic [3:0][5:0]   push_tag,
  output logic [3:0][63:0]  push_record,

  output logic [2:0]        parity_error_count,
  output logic [2:0]        tag_error_count
);

  logic         head_valid;
  logic [3:0]   head_pending;
  logic [303:0] head_result;
  logic         skid_valid;
  logic [3:0]   skid_lane_valid;
  logic [303:0] skid_result;

  logic [3:0]   parity_bad;
  logic [3:0]   tag_bad;
  logic [3:0]   fits;
  logic [3:0]   finished;
  logic [3:0][3:0] bank;
  logic [3:0][2:0] ahead;
  logic         head_done;
  logic         head_free;
  logic         accept;
  logic         head_from_port;
  logic         head_from_skid;
  logic         skid_load;
  logic         head_valid_next;
  logic         skid_valid_next;
  logic         head_clk;
  logic         skid_clk;

  // Checks and room in the bank queues
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      parity_bad[lane] = ^head_result[76 * lane +: 76];
      tag_bad[lane] = !parity_bad[lane] && {1'b0, head_result[76 * lane + 64 +: 6]} >= 7'(WAVE_SLOTS);
      bank[lane] = head_result[76 * lane + 70 +: 4];
      push_record[lane] = head_result[76 * lane +: 64];
      push_tag[lane] = head_result[76 * lane + 64 +: 6];
      push_lane[lane] = head_result[76 * lane + 70 +: 5];
    end
  end

  // A lane that does not fit holds back every later lane of its bank, so the
  // fit test may count lanes that are about to be dropped for an error.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ahead[lane] = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (head_pending[earlier] && bank[earlier] == bank[lane]) begin
          ahead[lane] = ahead[lane] + 3'd1;
        end
      end
      fits[lane] = ahead[lane] < bank_space[bank[lane]];
    end
  end

  assign push_valid = head_pending & fits & ~parity_bad & ~tag_bad;
  assign finished = head_pending & (fits | parity_bad | tag_bad);
  assign head_done = (head_pending & ~finished) == 4'b0000;

  // Head and skid registers
  assign accept = trv_valid && trv_ready;
  assign head_free = !head_valid || head_done;
  assign head_from_skid = head_free && skid_valid;
  assign head_from_port = head_free && !skid_valid && accept;
  assign skid_load = accept && !head_from_port;
  assign head_valid_next = head_free ? (skid_valid || accept) : 1'b1;
  assign skid_valid_next = skid_load || (skid_valid && !head_from_skid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_pending <= '0;
      skid_valid <= 1'b0;
      skid_lane_valid <= '0;
      trv_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      if (head_from_skid) begin
        head_pending <= skid_lane_valid;
      end else if (head_from_port) begin
        head_pending <= trv_lane_valid;
      end else begin
        head_pending <= head_pending & ~finished;
      end
      skid_valid <= skid_valid_next;
      if (skid_load) begin
        skid_lane_valid <= trv_lane_valid;
      end
      trv_ready <= !(head_valid_next && skid_valid_next);
    end
  end

  wm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_skid || head_from_port),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_result <= head_from_skid ? skid_result : trv_result;
  end

  wm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_result <= trv_result;
  end

  // Counts for the status registers
  function automatic logic [2:0] count_lanes(input logic [3:0] lanes);
    count_lanes = {2'b00, lanes[0]} + {2'b00, lanes[1]} + {2'b00, lanes[2]} + {2'b00, lanes[3]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error_count <= '0;
      tag_error_count <= '0;
    end else begin
      parity_error_count <= count_lanes(head_pending & parity_bad);
      tag_error_count <= count_lanes(head_pending & tag_bad);
    end
  end

  // An accepted beat always finds a free register. The bank queues check
  // that every pushed record finds room.
  beat_not_lost: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) accept |-> !skid_valid);

endmodule
