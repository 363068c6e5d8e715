// Reset synchronizer: asserts asynchronously, releases two clock edges after the input rises.
// Its two flops are the only ones with an asynchronous reset pin; they have no scan twin in the
// kit and stay out of the scan chains. Every other flop has a synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  // The reset input clears both stages at once, so the synchronized reset holds from the moment
  // the input falls, whatever state the flops powered up in.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign sync_rst_n = stage2_q;

endmodule
