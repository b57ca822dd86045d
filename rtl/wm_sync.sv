// Two-flop reset synchronizer
module wm_sync #(
  parameter logic RESET_VALUE = 1'b1
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst
);

  logic meta;

  // Both edges of the pin pass the two flops, so assertion is also delayed by
  // two cycles. Scan flops of the kit have no asynchronous reset to do better.
  always_ff @(posedge clk) begin
    meta <= async_rst_n ? ~RESET_VALUE : RESET_VALUE;
    sync_rst <= meta;
  end

endmodule
