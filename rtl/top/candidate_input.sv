// West lanes: input registers, slot and sequence number allocation, and lane queues.
module candidate_input (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // WEST
  input  logic [3:0]            cand_valid,
  output logic [3:0]            cand_ready,
  input  logic [447:0]          cand_data,
  input  logic                  admit_stop,

  // LANE HEADS
  output logic [3:0]            head_valid,
  output logic [3:0][1:0]       head_slice,
  output logic [3:0][127:0]     head_request,   // {tag, seq, ray, b2, b1, prim, slot}
  input  logic [3:0]            head_taken,

  // FREED SLOTS
  input  logic [3:0]            freed_valid,
  input  logic [3:0][7:0]       freed_slot,

  output logic [8:0]            slots_used
);

  localparam int QUEUE_WIDTH = 130;   // {slice, tag, seq, ray, b2, b1, prim, slot}
  localparam int QUEUE_DEPTH = 2;

  function automatic logic [1:0] slice_hash(input logic [31:0] prim);
    logic [1:0] folded;
    folded = 2'b00;
    for (int g = 0; g < 16; g++) begin
      folded = folded ^ prim[2*g +: 2];
    end
    return folded;
  endfunction

  function automatic logic [6:0] lowest_index(input logic [127:0] bits);
    logic [15:0]      group_any;
    logic [15:0][2:0] group_low;
    logic [3:0]       group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {group, group_low[group]};
  endfunction

  function automatic logic [127:0] reversed(input logic [127:0] bits);
    logic [127:0] flipped;
    for (int i = 0; i < 128; i++) begin
      flipped[i] = bits[127 - i];
    end
    return flipped;
  endfunction

  function automatic logic [127:0] index_decode(input logic [6:0] index);
    logic [7:0]   upper;
    logic [15:0]  lower;
    logic [127:0] selected;
    upper = 8'd1 << index[6:4];
    lower = 16'd1 << index[3:0];
    for (int i = 0; i < 128; i++) begin
      selected[i] = upper[i / 16] && lower[i % 16];
    end
    return selected;
  endfunction

  // INPUT REGISTERS
  logic [3:0]         ready_q;
  logic [3:0]         handshake;
  logic [3:0]         input_valid_q;
  logic [3:0][111:0]  input_data_q;

  assign handshake = cand_valid & ready_q;
  assign cand_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= '0;
    end else begin
      input_valid_q <= handshake;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_input
    logic          input_clk;
    logic [111:0]  lane_data_q;

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (handshake[lane]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      lane_data_q <= cand_data[112*lane +: 112];
    end

    assign input_data_q[lane] = lane_data_q;
  end

  // SLOT ALLOCATION
  // Lanes 0 and 2 share slots 0-127 and lanes 1 and 3 share 128-255. Lane 0 or 1 takes the lowest
  // free slot of its half and lane 2 or 3 the highest, so both lanes are served in one cycle.
  logic [1:0][127:0] free_q;
  logic [1:0][127:0] free_d;
  logic [1:0][7:0]   free_count_q;
  logic [1:0][7:0]   free_count_d;
  logic [1:0][6:0]   low_index;
  logic [1:0][6:0]   high_index;
  logic [3:0][7:0]   given_slot;
  logic [1:0][1:0]   given_count;
  logic [1:0][2:0]   freed_count;
  logic [1:0][127:0] freed_mask;
  logic [1:0][1:0]   admitted;
  logic [1:0]        half_open;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      low_index[half] = lowest_index(free_q[half]);
      high_index[half] = 7'd127 - lowest_index(reversed(free_q[half]));
      given_slot[half] = {1'(half), low_index[half]};
      given_slot[half + 2] = {1'(half), high_index[half]};
      given_count[half] = 2'(input_valid_q[half]) + 2'(input_valid_q[half + 2]);
      admitted[half] = 2'(handshake[half]) + 2'(handshake[half + 2]);
      freed_mask[half] = '0;
      freed_count[half] = 3'd0;
      for (int i = 0; i < 4; i++) begin
        if (freed_valid[i] && freed_slot[i][7] == 1'(half)) begin
          freed_mask[half] = freed_mask[half] | index_decode(freed_slot[i][6:0]);
          freed_count[half] = freed_count[half] + 3'd1;
        end
      end
      free_d[half] = free_q[half] | freed_mask[half];
      if (input_valid_q[half]) begin
        free_d[half] = free_d[half] & ~index_decode(low_index[half]);
      end
      if (input_valid_q[half + 2]) begin
        free_d[half] = free_d[half] & ~index_decode(high_index[half]);
      end
      free_count_d[half] = free_count_q[half] - 8'(given_count[half]) + 8'(freed_count[half]);
      // Room for the candidates accepted at the coming edge and for two more after them.
      half_open[half] = free_count_d[half] >= 8'(admitted[half]) + 8'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      free_count_q <= {8'd128, 8'd128};
    end else begin
      free_q <= free_d;
      free_count_q <= free_count_d;
    end
  end

  assign slots_used = 9'd256 - 9'(free_count_q[0]) - 9'(free_count_q[1]);

  // SEQUENCE NUMBERS
  // A candidate takes its ray's next number in the cycle in which it is given its slot.
  // Candidates of one ray in one cycle count up in lane order.
  logic [127:0][7:0]  alloc_seq_q;
  logic [3:0][7:0]    given_seq;
  logic [3:0][127:0]  lane_ray_select;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [2:0] earlier_count;
      earlier_count = 3'd0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (input_valid_q[earlier] && input_data_q[earlier][6:0] == input_data_q[lane][6:0]) begin
          earlier_count = earlier_count + 3'd1;
        end
      end
      given_seq[lane] = alloc_seq_q[input_data_q[lane][6:0]] + 8'(earlier_count);
      lane_ray_select[lane] = index_decode(input_data_q[lane][6:0]) & {128{input_valid_q[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_seq_q <= '0;
    end else begin
      for (int ray = 0; ray < 128; ray++) begin
        alloc_seq_q[ray] <= alloc_seq_q[ray] + 8'(lane_ray_select[0][ray]) + 8'(lane_ray_select[1][ray])
                            + 8'(lane_ray_select[2][ray]) + 8'(lane_ray_select[3][ray]);
      end
    end
  end

  // LANE QUEUES
  // A candidate leaves the input register at the next edge, either into its slice's request
  // register or into its lane queue, and it carries its slot from then on.
  logic [3:0]                               queue_valid;
  logic [3:0][QUEUE_WIDTH-1:0]              queue_head;
  logic [3:0][QUEUE_DEPTH-1:0]              queue_entries;
  logic [3:0]                               queue_push;
  logic [3:0]                               queue_pop;
  logic [3:0][QUEUE_WIDTH-1:0]              queue_push_data;
  logic [3:0][1:0]                          input_slice;
  logic [3:0]                               lane_open;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [QUEUE_DEPTH-1:0][QUEUE_WIDTH-1:0] unused_entries;
    logic [1:0]                              count_q;
    logic [1:0]                              count_d;

    assign input_slice[lane] = slice_hash(input_data_q[lane][38:7]);
    assign queue_push_data[lane] = {input_slice[lane], input_data_q[lane][111:103], given_seq[lane],
                                    input_data_q[lane][6:0], input_data_q[lane][102:7], given_slot[lane]};

    always_comb begin
      if (queue_valid[lane]) begin
        head_valid[lane] = 1'b1;
        head_slice[lane] = queue_head[lane][129:128];
        head_request[lane] = queue_head[lane][127:0];
        queue_pop[lane] = head_taken[lane];
        queue_push[lane] = input_valid_q[lane];
      end else begin
        head_valid[lane] = input_valid_q[lane];
        head_slice[lane] = input_slice[lane];
        head_request[lane] = queue_push_data[lane][127:0];
        queue_pop[lane] = 1'b0;
        queue_push[lane] = input_valid_q[lane] && !head_taken[lane];
      end
    end

    port_queue #(
      .WIDTH (QUEUE_WIDTH),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (queue_push[lane]),
      .push_data   (queue_push_data[lane]),
      .pop         (queue_pop[lane]),
      .head_valid  (queue_valid[lane]),
      .head_data   (queue_head[lane]),
      .entry_valid (queue_entries[lane]),
      .entry_data  (unused_entries)
    );

    // The candidate in the input register and the one accepted at the coming edge must both find
    // room in the lane queue if their slices do not take them.
    assign count_q = 2'(queue_entries[lane][0]) + 2'(queue_entries[lane][1]);
    assign count_d = count_q + 2'(queue_push[lane]) - 2'(queue_pop[lane]);
    assign lane_open[lane] = 3'(count_d) + 3'(handshake[lane]) + 3'd1 <= 3'(QUEUE_DEPTH);
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        ready_q[lane] <= lane_open[lane] && half_open[lane % 2] && !admit_stop;
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int half = 0; half < 2; half++) begin
        assert (!(input_valid_q[half] && !free_q[half][low_index[half]]));
        assert (!(input_valid_q[half + 2] && !free_q[half][high_index[half]]));
        assert (!(input_valid_q[half] && input_valid_q[half + 2] && low_index[half] == high_index[half]));
        assert (free_count_q[half] <= 8'd128);
        assert ((free_q[half] & freed_mask[half]) == 128'd0);
      end
    end
  end

endmodule
