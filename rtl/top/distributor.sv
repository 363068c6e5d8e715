// Lane to slice crossbar with per-slice round-robin, and the lookup and replay request registers.
module distributor (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // LANE HEADS
  input  logic [3:0]            head_valid,
  input  logic [3:0][1:0]       head_slice,
  input  logic [3:0][127:0]     head_request,   // {tag, seq, ray, b2, b1, prim, slot}
  output logic [3:0]            head_taken,

  // LOOKUP REQUESTS
  output logic [3:0]            req_valid,
  input  logic [3:0]            req_ready,
  output logic [3:0][127:0]     req_payload,

  // REPLAY REQUESTS OF SLICES 0 AND 1
  input  logic [1:0]            replay_reserve,
  output logic [1:0]            replay_space,
  input  logic [1:0]            replay_push,
  input  logic [100:0]          replay_push_data,   // {tag, seq, ray, b2, b1, entry, slot}
  output logic [1:0]            rpl_valid,
  input  logic [1:0]            rpl_ready,
  output logic [1:0][100:0]     rpl_payload
);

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

  // ARBITRATION
  logic [3:0]       request_space_q;
  logic [3:0][1:0]  last_lane_q;
  logic [3:0][3:0]  lane_request;   // [slice][lane]
  logic [3:0][3:0]  grant;          // [slice][lane]
  logic [3:0]       request_push;
  logic [3:0][127:0] request_push_data;

  always_comb begin
    head_taken = 4'b0000;
    for (int slice = 0; slice < 4; slice++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_request[slice][lane] = head_valid[lane] && head_slice[lane] == 2'(slice);
      end
      if (request_space_q[slice]) begin
        grant[slice] = round_robin(lane_request[slice], last_lane_q[slice]);
      end else begin
        grant[slice] = 4'b0000;
      end
      request_push[slice] = |grant[slice];
      request_push_data[slice] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (grant[slice][lane]) begin
          request_push_data[slice] = request_push_data[slice] | head_request[lane];
          head_taken[lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane_q <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (grant[slice][lane]) begin
            last_lane_q[slice] <= 2'(lane);
          end
        end
      end
    end
  end

  // REQUEST REGISTERS
  // Two entries per slice. The head entry drives req_ and the grant needs only registered space,
  // so req_ready reaches no further than the queue's own control.
  for (genvar slice = 0; slice < 4; slice++) begin : g_request
    logic [1:0]              entries;
    logic [1:0][127:0]       unused_request_entries;
    logic                    departs;
    logic [1:0]              count_d;

    assign departs = req_valid[slice] && req_ready[slice];

    port_queue #(
      .WIDTH (128),
      .DEPTH (2)
    ) u_request_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (request_push[slice]),
      .push_data   (request_push_data[slice]),
      .pop         (departs),
      .head_valid  (req_valid[slice]),
      .head_data   (req_payload[slice]),
      .entry_valid (entries),
      .entry_data  (unused_request_entries)
    );

    assign count_d = 2'(entries[0]) + 2'(entries[1]) + 2'(request_push[slice]) - 2'(departs);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_space_q[slice] <= 1'b0;
      end else begin
        request_space_q[slice] <= count_d <= 2'd1;
      end
    end
  end

  // REPLAY REGISTERS
  // One entry per slice. A replay is reserved a cycle before its payload arrives from the
  // regfile, so a slice takes at most one replay every three cycles. Slices 0 and 1 share one
  // payload bus, since at most one of them receives a replay in a cycle.
  for (genvar slice = 0; slice < 2; slice++) begin : g_replay
    logic [0:0][100:0]       unused_replay_entries;
    logic                    replay_entries;
    logic                    replay_departs;
    logic [1:0]              replay_count_d;

    assign replay_departs = rpl_valid[slice] && rpl_ready[slice];

    port_queue #(
      .WIDTH (101),
      .DEPTH (1)
    ) u_replay_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (replay_push[slice]),
      .push_data   (replay_push_data),
      .pop         (replay_departs),
      .head_valid  (rpl_valid[slice]),
      .head_data   (rpl_payload[slice]),
      .entry_valid (replay_entries),
      .entry_data  (unused_replay_entries)
    );

    assign replay_count_d = 2'(replay_entries) + 2'(replay_push[slice]) - 2'(replay_departs);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        replay_space[slice] <= 1'b0;
      end else begin
        replay_space[slice] <= replay_count_d == 2'd0 && !replay_reserve[slice];
      end
    end
  end

endmodule
