// L1 fill capture, tag decode and the pipelined fill bus to the slices.
module fill_router (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // L1
  input  logic                  l1_fill_valid,
  input  logic [7:0]            l1_fill_tag,
  input  logic [127:0]          l1_fill_data,

  // SLICES
  output logic [3:0]            fill_valid,
  output logic [4:0]            fill_entry,
  output logic [127:0]          fill_data,

  output logic                  fill_dropped
);

  // CAPTURE
  logic          capture_valid_q;
  logic [7:0]    capture_tag_q;
  logic [127:0]  capture_data_q;
  logic          capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (l1_fill_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_tag_q <= l1_fill_tag;
    capture_data_q <= l1_fill_data;
  end

  // DECODE AND FAN-OUT
  // Tag bit 5 is never set by a request, so such a fill is dropped here. The data and entry
  // are shared by the four slices and only the valid is per slice.
  logic  forward;
  logic  bus_clk;

  assign forward = capture_valid_q && !capture_tag_q[5];

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    fill_entry <= capture_tag_q[4:0];
    fill_data <= capture_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      fill_valid <= 4'b0000;
      fill_dropped <= 1'b0;
    end else begin
      capture_valid_q <= l1_fill_valid;
      for (int slice = 0; slice < 4; slice++) begin
        fill_valid[slice] <= forward && capture_tag_q[7:6] == 2'(slice);
      end
      fill_dropped <= capture_valid_q && capture_tag_q[5];
    end
  end

endmodule
