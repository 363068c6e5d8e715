// Two-flop synchronizer that turns an asynchronous active-low reset into a synchronous one.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  // ASAP7 scan flops have no reset pin, so assertion is synchronized as well as release.
  always_ff @(posedge clk) begin
    stage1_q <= async_rst_n;
    stage2_q <= stage1_q;
  end

  assign sync_rst_n = stage2_q;

endmodule
