// West lanes: two candidate entries per lane, and slot and sequence number allocation.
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

  // LANE ENTRIES
  // Each lane holds two candidates. An accepted candidate goes into the first free entry and is
  // given its slot and sequence number in the next cycle, while it is fresh, whether or not its
  // slice takes it then. Entry 0 is the lane's head.
  logic [3:0]         ready_q;
  logic [3:0]         handshake;
  logic [3:0]         fresh_q;           // one entry of the lane was filled at the last edge
  logic [3:0]         fresh_second_q;    // the fresh entry is entry 1
  logic [3:0][1:0]    entry_valid_q;
  logic [3:0][1:0][111:0] entry_data_q;
  logic [3:0][1:0][15:0]  entry_given_q;   // {seq, slot}
  logic [3:0][6:0]    input_ray;         // ray of the fresh candidate

  assign handshake = cand_valid & ready_q;
  assign cand_ready = ready_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      input_ray[lane] = fresh_second_q[lane] ? entry_data_q[lane][1][6:0] : entry_data_q[lane][0][6:0];
    end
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
      given_count[half] = 2'(fresh_q[half]) + 2'(fresh_q[half + 2]);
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
      if (fresh_q[half]) begin
        free_d[half] = free_d[half] & ~index_decode(low_index[half]);
      end
      if (fresh_q[half + 2]) begin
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
  // Candidates of one ray in one cycle count up in lane order. Each lane's ray is decoded once and
  // the decode serves the counter read and the update, so no read builds a mux tree per bit.
  logic [127:0][7:0]  alloc_seq_q;
  logic [127:0][7:0]  alloc_seq_d;
  logic [3:0][7:0]    given_seq;
  logic [3:0][7:0]    following_seq;
  logic [3:0][127:0]  lane_ray_decode;
  logic [3:0][127:0]  lane_ray_select;
  logic [3:0][127:0]  last_select;      // the highest lane of its ray in this cycle

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [2:0] earlier_count;
      logic [7:0] base;
      earlier_count = 3'd0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (fresh_q[earlier] && input_ray[earlier] == input_ray[lane]) begin
          earlier_count = earlier_count + 3'd1;
        end
      end
      lane_ray_decode[lane] = index_decode(input_ray[lane]);
      lane_ray_select[lane] = lane_ray_decode[lane] & {128{fresh_q[lane]}};
      base = 8'd0;
      for (int ray = 0; ray < 128; ray++) begin
        base = base | (alloc_seq_q[ray] & {8{lane_ray_decode[lane][ray]}});
      end
      given_seq[lane] = base + 8'(earlier_count);
      following_seq[lane] = given_seq[lane] + 8'd1;
    end

    for (int lane = 0; lane < 4; lane++) begin
      last_select[lane] = lane_ray_select[lane];
      for (int later = lane + 1; later < 4; later++) begin
        last_select[lane] = last_select[lane] & ~lane_ray_select[later];
      end
    end

    for (int ray = 0; ray < 128; ray++) begin
      alloc_seq_d[ray] = 8'd0;
      for (int lane = 0; lane < 4; lane++) begin
        alloc_seq_d[ray] = alloc_seq_d[ray] | (following_seq[lane] & {8{last_select[lane][ray] && rst_n}});
      end
    end
  end

  // A clock gate per ray instead of eight enable muxes. The gate is open during reset, when the
  // next value is zero.
  for (genvar ray = 0; ray < 128; ray++) begin : g_alloc
    logic        alloc_clk;
    logic [7:0]  count_q;

    clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (!rst_n || lane_ray_select[0][ray] || lane_ray_select[1][ray]
                    || lane_ray_select[2][ray] || lane_ray_select[3][ray]),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      count_q <= alloc_seq_d[ray];
    end

    assign alloc_seq_q[ray] = count_q;
  end

  // LANE HEADS
  logic [3:0]  lane_open;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         fresh_first;
    logic         fresh_second;
    logic         pop;
    logic         shift;
    logic [1:0]   remaining;
    logic         new_first;
    logic         new_second;
    logic [15:0]  given;
    logic [15:0]  head_given;
    logic [1:0]   data_load;
    logic [1:0]   given_load;
    logic [111:0] first_data_d;
    logic [15:0]  first_given_d;

    assign fresh_first = fresh_q[lane] && !fresh_second_q[lane];
    assign fresh_second = fresh_q[lane] && fresh_second_q[lane];
    assign given = {given_seq[lane], given_slot[lane]};
    assign head_given = fresh_first ? given : entry_given_q[lane][0];

    assign head_valid[lane] = entry_valid_q[lane][0];
    assign head_slice[lane] = slice_hash(entry_data_q[lane][0][38:7]);
    assign head_request[lane] = {entry_data_q[lane][0][111:103], head_given[15:8], entry_data_q[lane][0][6:0],
                                 entry_data_q[lane][0][102:7], head_given[7:0]};

    // Entries left after the head leaves, and where an accepted candidate goes.
    assign pop = entry_valid_q[lane][0] && head_taken[lane];
    assign shift = pop && entry_valid_q[lane][1];
    assign remaining = 2'(entry_valid_q[lane][0]) + 2'(entry_valid_q[lane][1]) - 2'(pop);
    assign new_first = handshake[lane] && remaining == 2'd0;
    assign new_second = handshake[lane] && remaining == 2'd1;

    assign data_load = {new_second, shift || new_first};
    assign first_data_d = shift ? entry_data_q[lane][1] : cand_data[112*lane +: 112];
    assign given_load = {fresh_second && !shift, shift || (fresh_first && !pop)};
    assign first_given_d = (shift && !fresh_second) ? entry_given_q[lane][1] : given;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid_q[lane] <= 2'b00;
        fresh_q[lane] <= 1'b0;
        fresh_second_q[lane] <= 1'b0;
      end else begin
        entry_valid_q[lane] <= {remaining == 2'd2 || new_second, remaining != 2'd0 || handshake[lane]};
        fresh_q[lane] <= handshake[lane];
        fresh_second_q[lane] <= new_second;
      end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic          data_clk;
      logic          given_clk;
      logic [111:0]  data_q;
      logic [15:0]   given_q;

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_load[entry]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      clock_gate u_given_gate (
        .clk         (clk),
        .enable      (given_load[entry]),
        .test_enable (scan_en),
        .gated_clk   (given_clk)
      );

      always_ff @(posedge data_clk) begin
        data_q <= (entry == 0) ? first_data_d : cand_data[112*lane +: 112];
      end

      always_ff @(posedge given_clk) begin
        given_q <= (entry == 0) ? first_given_d : given;
      end

      assign entry_data_q[lane][entry] = data_q;
      assign entry_given_q[lane][entry] = given_q;
    end

    // The lane must hold the candidate accepted at the coming edge and, with no grant, one more.
    assign lane_open[lane] = 3'(remaining) + 3'(handshake[lane]) <= 3'd1;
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
        assert (!(fresh_q[half] && !free_q[half][low_index[half]]));
        assert (!(fresh_q[half + 2] && !free_q[half][high_index[half]]));
        assert (!(fresh_q[half] && fresh_q[half + 2] && low_index[half] == high_index[half]));
        assert (free_count_q[half] <= 8'd128);
        assert ((free_q[half] & freed_mask[half]) == 128'd0);
      end
    end
  end

endmodule
