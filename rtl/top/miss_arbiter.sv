// Round-robin over the slices' line requests, sent to the L1 against credits.
module miss_arbiter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // SLICE LINE REQUESTS
  input  logic [3:0]            miss_valid,
  output logic [3:0]            miss_ready,
  input  logic [3:0][4:0]       miss_entry,
  input  logic [3:0][31:0]      miss_prim,

  // L1
  output logic                  l1_req_valid,
  output logic [39:0]           l1_req_data,
  input  logic                  l1_credit,
  output logic                  l1_credit_ready,

  output logic [5:0]            credits
);

  localparam logic [5:0] CREDIT_LIMIT = 6'd32;

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] index;
    grant = 4'b0000;
    for (int step = 4; step >= 1; step--) begin
      index = last + 2'(step);
      if (request[index]) begin
        grant = 4'b0001 << index;
      end
    end
    return grant;
  endfunction

  // CAPTURE
  // One held request per slice. The pins load the holder whenever miss_ready is high, with no
  // gate in front of it, and the arbiter learns from the loaded valid bit whether a request came.
  // Until then it cannot know that the holder is free, so miss_ready is low for the cycle after
  // each cycle in which it was high.
  logic [3:0]        held_valid_q;
  logic [3:0]        held_valid_d;
  logic [3:0]        loaded_q;         // the holder loaded at the last edge
  logic [3:0]        landed_q;         // miss_valid as loaded
  logic [3:0]        request_valid;
  logic [3:0][36:0]  held_request_q;   // {entry, prim}
  logic [3:0]        grant;
  logic [1:0]        last_q;

  for (genvar slice = 0; slice < 4; slice++) begin : g_capture
    logic         capture_clk;
    logic [36:0]  request_q;
    logic         valid_q;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (miss_ready[slice]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      request_q <= {miss_entry[slice], miss_prim[slice]};
      valid_q <= miss_valid[slice];
    end

    assign held_request_q[slice] = request_q;
    assign landed_q[slice] = valid_q;
  end

  assign request_valid = (loaded_q & landed_q) | (~loaded_q & held_valid_q);

  // CREDITS
  logic        credit_seen_q;
  logic [5:0]  credits_q;

  always_comb begin
    if (credits_q != 6'd0) begin
      grant = round_robin(request_valid, last_q);
    end else begin
      grant = 4'b0000;
    end
    held_valid_d = request_valid & ~grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= '0;
      loaded_q <= '0;
      miss_ready <= '0;
      last_q <= 2'd0;
      credit_seen_q <= 1'b0;
      credits_q <= 6'd0;
      l1_credit_ready <= 1'b0;
      l1_req_valid <= 1'b0;
    end else begin
      held_valid_q <= held_valid_d;
      loaded_q <= miss_ready;
      miss_ready <= ~miss_ready & ~held_valid_d;
      for (int slice = 0; slice < 4; slice++) begin
        if (grant[slice]) begin
          last_q <= 2'(slice);
        end
      end
      credit_seen_q <= l1_credit && l1_credit_ready;
      credits_q <= credits_q + 6'(credit_seen_q) - 6'(|grant);
      l1_credit_ready <= 1'b1;
      l1_req_valid <= |grant;
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (grant[slice]) begin
        l1_req_data <= {2'(slice), 1'b0, held_request_q[slice]};
      end
    end
  end

  assign credits = credits_q;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credits_q <= CREDIT_LIMIT);
      assert (!(credits_q == CREDIT_LIMIT && credit_seen_q));
    end
  end

endmodule
