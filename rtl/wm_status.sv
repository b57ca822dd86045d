// Sticky error bits and event counters of the core domain
module wm_status (
  input  logic        clk,
  input  logic        rst,

  input  logic [2:0]  parity_error_count,
  input  logic [2:0]  tag_error_count,
  input  logic [4:0]  results_accepted,
  input  logic [4:0]  protocol_error_count,
  input  logic        count_decision,
  input  logic        count_proceed,
  input  logic        count_swap,
  input  logic        count_stall,
  input  logic        count_split,

  input  logic        clear_parity_error,
  input  logic        clear_protocol_error,

  output logic        core_in_reset,
  output logic        status_parity_error,
  output logic        status_protocol_error,
  output logic [31:0] parity_errors,
  output logic [31:0] protocol_errors,
  output logic [31:0] results,
  output logic [31:0] decisions,
  output logic [31:0] proceeds,
  output logic [31:0] swaps,
  output logic [31:0] stalls,
  output logic [31:0] splits
);

  logic [2:0] parity_step;
  logic [5:0] protocol_step;
  logic [4:0] results_step;
  logic [4:0] event_step;

  // Event inputs are registered here first, because they come from every
  // corner of the block and the counters need the rest of the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_step <= '0;
      protocol_step <= '0;
      results_step <= '0;
      event_step <= '0;
    end else begin
      parity_step <= parity_error_count;
      protocol_step <= {3'b000, tag_error_count} + {1'b0, protocol_error_count};
      results_step <= results_accepted;
      event_step <= {count_split, count_stall, count_swap, count_proceed, count_decision};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_errors <= '0;
      protocol_errors <= '0;
      results <= '0;
      decisions <= '0;
      proceeds <= '0;
      swaps <= '0;
      stalls <= '0;
      splits <= '0;
    end else begin
      parity_errors <= parity_errors + {29'd0, parity_step};
      protocol_errors <= protocol_errors + {26'd0, protocol_step};
      results <= results + {27'd0, results_step};
      decisions <= decisions + {31'd0, event_step[0]};
      proceeds <= proceeds + {31'd0, event_step[1]};
      swaps <= swaps + {31'd0, event_step[2]};
      stalls <= stalls + {31'd0, event_step[3]};
      splits <= splits + {31'd0, event_step[4]};
    end
  end

  // A new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      status_parity_error <= 1'b0;
      status_protocol_error <= 1'b0;
    end else begin
      if (parity_step != 0) begin
        status_parity_error <= 1'b1;
      end else if (clear_parity_error) begin
        status_parity_error <= 1'b0;
      end
      if (protocol_step != 0) begin
        status_protocol_error <= 1'b1;
      end else if (clear_protocol_error) begin
        status_protocol_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

endmodule
