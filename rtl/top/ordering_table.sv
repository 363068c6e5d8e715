// Per-ray slot lists, the one-cycle commit loop, response registers and the east lanes.
module ordering_table (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // APPENDS
  input  logic [3:0]            append_valid,
  input  logic [3:0][6:0]       append_ray,
  input  logic [3:0][7:0]       append_slot,
  input  logic [3:0][8:0]       append_tag,

  // SLICE RESPONSES
  input  logic [3:0]            rsp_valid,
  output logic [3:0]            rsp_ready,
  input  logic [3:0][1:0]       rsp_kind,
  input  logic [3:0][7:0]       rsp_slot,
  input  logic [3:0][4:0]       rsp_entry,
  input  logic [3:0][79:0]      rsp_data,

  // PARKING AND WAKES
  output logic [1:0]            park_valid,
  output logic [1:0][6:0]       park_index,
  output logic [1:0][95:0]      park_data,   // {tag, ray, result} or {entry, b2, b1}
  output logic [1:0]            park_miss,
  output logic [1:0][1:0]       park_slice,
  output logic [1:0][4:0]       park_entry,
  output logic [3:0]            wake_valid,
  output logic [3:0][4:0]       wake_entry,

  // REGFILE COMMITS
  output logic [1:0]            commit_read,
  output logic [1:0][6:0]       commit_index,
  input  logic [1:0][95:0]      read_data,

  // EAST
  output logic [3:0]            res_valid,
  input  logic [3:0]            res_ready,
  output logic [383:0]          res_data,

  // FREED SLOTS AND EVENTS
  output logic [3:0]            freed_valid,
  output logic [3:0][7:0]       freed_slot,
  output logic [1:0]            park_count,
  output logic [1:0]            rfcommit_count
);

  localparam logic [1:0] KIND_HIT  = 2'b00;
  localparam logic [1:0] KIND_MISS = 2'b01;
  localparam logic [1:0] KIND_WAKE = 2'b10;
  localparam int RESPONSE_WIDTH = 95;   // {kind, slot, entry, data}
  localparam int LANE_DEPTH = 3;
  localparam int LANE_RESERVE = 3;      // results counted from pick to handshake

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

  function automatic logic [7:0] lowest_index(input logic [127:0] bits);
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
    return {|group_any, group, group_low[group]};
  endfunction

  function automatic logic [255:0] slot_decode(input logic [7:0] slot);
    logic [15:0]  upper;
    logic [15:0]  lower;
    logic [255:0] selected;
    upper = 16'd1 << slot[7:4];
    lower = 16'd1 << slot[3:0];
    for (int i = 0; i < 256; i++) begin
      selected[i] = upper[i / 16] && lower[i % 16];
    end
    return selected;
  endfunction

  function automatic logic [127:0] ray_decode(input logic [6:0] ray);
    logic [7:0]   upper;
    logic [15:0]  lower;
    logic [127:0] selected;
    upper = 8'd1 << ray[6:4];
    lower = 16'd1 << ray[3:0];
    for (int i = 0; i < 128; i++) begin
      selected[i] = upper[i / 16] && lower[i % 16];
    end
    return selected;
  endfunction

  // SLOT AND RAY TABLES
  logic [255:0]       is_head_q;
  logic [255:0]       done_q;
  logic [255:0]       next_valid_q;
  logic [255:0][7:0]  next_q;
  logic [255:0][6:0]  ray_of_q;
  logic [255:0][8:0]  tag_of_q;
  logic [127:0][7:0]  tail_q;
  logic [127:0]       nonempty_q;

  // RESPONSE REGISTERS
  logic [3:0]                       response_valid;
  logic [3:0][RESPONSE_WIDTH-1:0]   response_head;
  logic [3:0][1:0]                  response_entries;
  logic [3:0]                       response_push;
  logic [3:0]                       response_pop;
  logic [3:0][1:0]                  response_kind;
  logic [3:0][7:0]                  response_slot;
  logic [3:0][4:0]                  response_entry;
  logic [3:0][79:0]                 response_data;

  for (genvar slice = 0; slice < 4; slice++) begin : g_response
    logic [1:0][RESPONSE_WIDTH-1:0] unused_entries;
    logic [1:0]                     count_d;

    assign response_push[slice] = rsp_valid[slice] && rsp_ready[slice];

    port_queue #(
      .WIDTH (RESPONSE_WIDTH),
      .DEPTH (2)
    ) u_response_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (response_push[slice]),
      .push_data   ({rsp_kind[slice], rsp_slot[slice], rsp_entry[slice], rsp_data[slice]}),
      .pop         (response_pop[slice]),
      .head_valid  (response_valid[slice]),
      .head_data   (response_head[slice]),
      .entry_valid (response_entries[slice]),
      .entry_data  (unused_entries)
    );

    assign response_kind[slice] = response_head[slice][94:93];
    assign response_slot[slice] = response_head[slice][92:85];
    assign response_entry[slice] = response_head[slice][84:80];
    assign response_data[slice] = response_head[slice][79:0];

    assign count_d = 2'(response_entries[slice][0]) + 2'(response_entries[slice][1])
                     + 2'(response_push[slice]) - 2'(response_pop[slice]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_ready[slice] <= 1'b0;
      end else begin
        rsp_ready[slice] <= count_d <= 2'd1;
      end
    end
  end

  // RESPONSE DECODE
  logic [3:0]       is_hit;
  logic [3:0]       is_miss;
  logic [3:0]       is_wake;
  logic [3:0]       response_at_head;
  logic [3:0]       park_request;
  logic [3:0]       follows_offer;
  logic [3:0][8:0]  response_tag;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      is_hit[slice] = response_valid[slice] && response_kind[slice] == KIND_HIT;
      is_miss[slice] = response_valid[slice] && response_kind[slice] == KIND_MISS;
      is_wake[slice] = response_valid[slice] && response_kind[slice] == KIND_WAKE;
      response_at_head[slice] = |(slot_decode(response_slot[slice]) & is_head_q);
      response_tag[slice] = tag_of_q[response_slot[slice]];
      wake_valid[slice] = is_wake[slice];
      wake_entry[slice] = response_entry[slice];
    end
  end

  // OFFERS
  // Offers 0 and 1 are the regfile commits of the two slot halves, offers 2 to 5 the response
  // registers of slices 0 to 3. Only a list head is offered, so two offers never share a ray.
  logic [1:0]        rf_offer_valid_q;
  logic [1:0][6:0]   rf_offer_index_q;
  logic [1:0][6:0]   rf_offer_ray_q;
  logic [1:0]        rf_offer_lane_open;
  logic [1:0]        rotation_q;
  logic [3:0][1:0]   preferred_lane_q;
  logic [3:0]        lane_space_d;

  logic [5:0]        offer_request;
  logic [5:0][7:0]   offer_slot;
  logic [5:0][6:0]   offer_ray;
  logic [5:0][7:0]   offer_next;
  logic [5:0]        offer_next_valid;
  logic [5:0][1:0]   offer_default_lane;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      offer_request[half] = rf_offer_valid_q[half];
      offer_slot[half] = {1'(half), rf_offer_index_q[half]};
      offer_ray[half] = rf_offer_ray_q[half];
      offer_default_lane[half] = rotation_q + 2'(2 * half);
    end
    for (int slice = 0; slice < 4; slice++) begin
      offer_request[slice + 2] = is_hit[slice] && response_at_head[slice];
      offer_slot[slice + 2] = response_slot[slice];
      offer_ray[slice + 2] = ray_of_q[response_slot[slice]];
      offer_default_lane[slice + 2] = preferred_lane_q[slice];
    end
    for (int offer = 0; offer < 6; offer++) begin
      offer_next[offer] = next_q[offer_slot[offer]];
      offer_next_valid[offer] = next_valid_q[offer_slot[offer]];
    end
  end

  // A HIT whose predecessor is offered in the same cycle waits in its response register instead of
  // being parked. It is the head in the next cycle, so a ray that is one result behind goes back to
  // direct commits instead of draining through the regfile at the rate it arrives.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      follows_offer[slice] = 1'b0;
      for (int offer = 0; offer < 6; offer++) begin
        if (offer_request[offer] && offer_next_valid[offer] && offer_next[offer] == response_slot[slice]) begin
          follows_offer[slice] = 1'b1;
        end
      end
      park_request[slice] = is_miss[slice] || (is_hit[slice] && !response_at_head[slice] && !follows_offer[slice]);
    end
  end

  // LANES IN FLIGHT
  // A ray with a result between pick and east handshake is held to that result's lane. The check
  // compares registered slot numbers instead of looked-up rays. Each result in flight keeps the
  // slot that became its ray's head, and a head made by an append keeps the lane found then.
  logic [3:0]                    pick_valid_q;
  logic [3:0][2:0]               pick_source_q;
  logic [3:0]                    pick_successor_valid_q;
  logic [3:0][7:0]               pick_successor_q;
  logic [3:0]                    lane_space_q;
  logic [3:0][LANE_DEPTH-1:0]    lane_entries;
  logic [3:0][LANE_DEPTH-1:0][95:0] lane_entry_data;
  logic [3:0][LANE_DEPTH-1:0]    entry_successor_valid_q;
  logic [3:0][LANE_DEPTH-1:0][7:0] entry_successor_q;
  logic [3:0][6:0]               pick_ray;
  logic [3:0][LANE_DEPTH:0]      successor_valid;
  logic [3:0][LANE_DEPTH:0][7:0] successor;
  logic [255:0]                  slot_held_q;
  logic [255:0][1:0]             slot_held_lane_q;
  logic [5:0][3:0]               held_lane;
  logic [5:0][3:0]               wanted_lane;
  logic [3:0][255:0]             slot_held_on;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      successor_valid[lane][0] = pick_valid_q[lane] && pick_successor_valid_q[lane];
      successor[lane][0] = pick_successor_q[lane];
      for (int entry = 0; entry < LANE_DEPTH; entry++) begin
        successor_valid[lane][entry + 1] = lane_entries[lane][entry] && entry_successor_valid_q[lane][entry];
        successor[lane][entry + 1] = entry_successor_q[lane][entry];
      end
    end
    for (int slot = 0; slot < 256; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        slot_held_on[lane][slot] = slot_held_q[slot] && slot_held_lane_q[slot] == 2'(lane);
      end
    end
    for (int offer = 0; offer < 6; offer++) begin
      logic [255:0] offer_decode;
      offer_decode = slot_decode(offer_slot[offer]);
      for (int lane = 0; lane < 4; lane++) begin
        held_lane[offer][lane] = |(offer_decode & slot_held_on[lane]);
        for (int entry = 0; entry <= LANE_DEPTH; entry++) begin
          if (successor_valid[lane][entry] && successor[lane][entry] == offer_slot[offer]) begin
            held_lane[offer][lane] = 1'b1;
          end
        end
      end
      if (|held_lane[offer]) begin
        wanted_lane[offer] = held_lane[offer];
      end else begin
        wanted_lane[offer] = 4'b0001 << offer_default_lane[offer];
      end
    end
    for (int half = 0; half < 2; half++) begin
      rf_offer_lane_open[half] = |(wanted_lane[half] & lane_space_q);
    end
  end

  // COMMIT PICK
  // At most one pick per lane and cycle, the regfile offers first. A head result that finds no
  // lane stays in its response register and is offered again.
  logic [3:0][5:0]   lane_grant;
  logic [5:0]        pick;

  always_comb begin
    pick = 6'b000000;
    for (int lane = 0; lane < 4; lane++) begin
      lane_grant[lane] = 6'b000000;
      for (int offer = 5; offer >= 0; offer--) begin
        if (offer_request[offer] && wanted_lane[offer][lane] && lane_space_q[lane]) begin
          lane_grant[lane] = 6'b000001 << offer;
        end
      end
      pick = pick | lane_grant[lane];
    end
  end

  // REGFILE WRITE PORTS
  // One parked response per slot half and cycle, round-robin over the slices. A response that
  // loses stays in its response register.
  logic [1:0][1:0]  write_last_q;
  logic [1:0][3:0]  write_grant_half;
  logic [3:0]       write_grant;

  always_comb begin
    write_grant = 4'b0000;
    for (int half = 0; half < 2; half++) begin
      logic [3:0] writers;
      for (int slice = 0; slice < 4; slice++) begin
        writers[slice] = park_request[slice] && response_slot[slice][7] == 1'(half);
      end
      write_grant_half[half] = round_robin(writers, write_last_q[half]);
      write_grant = write_grant | write_grant_half[half];
      park_valid[half] = |write_grant_half[half];
      park_index[half] = 7'd0;
      park_data[half] = 96'd0;
      park_miss[half] = 1'b0;
      park_slice[half] = 2'd0;
      park_entry[half] = 5'd0;
      for (int slice = 0; slice < 4; slice++) begin
        if (write_grant_half[half][slice]) begin
          park_index[half] = park_index[half] | response_slot[slice][6:0];
          if (is_miss[slice]) begin
            park_data[half] = park_data[half] | {27'd0, response_entry[slice], response_data[slice][63:0]};
          end else begin
            park_data[half] = park_data[half] | {response_tag[slice], offer_ray[slice + 2], response_data[slice]};
          end
          park_miss[half] = park_miss[half] | is_miss[slice];
          park_slice[half] = park_slice[half] | 2'(slice);
          park_entry[half] = park_entry[half] | response_entry[slice];
        end
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      response_pop[slice] = is_wake[slice] || pick[slice + 2] || write_grant[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_last_q <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (write_grant_half[half][slice]) begin
            write_last_q[half] <= 2'(slice);
          end
        end
      end
    end
  end

  // APPENDS
  // Candidates of one ray accepted in one cycle are chained in lane order. When the ray's tail is
  // committed in the same cycle as an append, the appended slot becomes the head.
  logic [3:0]        append_previous;
  logic [3:0][7:0]   append_link_slot;
  logic [3:0]        append_last;
  logic [3:0]        append_link;
  logic [3:0]        append_race;
  logic [3:0]        append_head;
  logic [3:0][7:0]   append_tail;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      append_tail[lane] = tail_q[append_ray[lane]];
      append_previous[lane] = 1'b0;
      append_link_slot[lane] = append_tail[lane];
      for (int earlier = 0; earlier < 4; earlier++) begin
        if (earlier < lane && append_valid[earlier] && append_ray[earlier] == append_ray[lane]) begin
          append_previous[lane] = 1'b1;
          append_link_slot[lane] = append_slot[earlier];
        end
      end
      append_last[lane] = append_valid[lane];
      for (int later = 0; later < 4; later++) begin
        if (later > lane && append_valid[later] && append_ray[later] == append_ray[lane]) begin
          append_last[lane] = 1'b0;
        end
      end
      append_race[lane] = 1'b0;
      for (int offer = 0; offer < 6; offer++) begin
        if (pick[offer] && offer_slot[offer] == append_tail[lane]) begin
          append_race[lane] = 1'b1;
        end
      end
      append_link[lane] = append_valid[lane] && (append_previous[lane] || nonempty_q[append_ray[lane]]);
      append_head[lane] = append_valid[lane] && !append_previous[lane]
                          && (!nonempty_q[append_ray[lane]] || append_race[lane]);
    end
  end

  // DECODED SLOTS AND RAYS
  logic [5:0][255:0]  offer_select;
  logic [5:0][255:0]  next_select;
  logic [3:0][255:0]  link_select;
  logic [3:0][127:0]  append_select;
  logic [3:0][255:0]  response_select;
  logic [5:0][127:0]  offer_ray_select;
  logic [3:0][127:0]  append_ray_select;

  // HELD LANE OF A NEW HEAD
  // A slot that becomes a head by its append is held to the lane of its ray's results in flight:
  // the lane of this cycle's pick of the old tail, or the lane where the ray is found in flight.
  logic [3:0]       append_held;
  logic [3:0][1:0]  append_held_lane;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      append_held[lane] = 1'b0;
      append_held_lane[lane] = 2'd0;
      for (int target = 0; target < 4; target++) begin
        logic found;
        found = pick_valid_q[target] && pick_ray[target] == append_ray[lane];
        for (int entry = 0; entry < LANE_DEPTH; entry++) begin
          if (lane_entries[target][entry] && lane_entry_data[target][entry][86:80] == append_ray[lane]) begin
            found = 1'b1;
          end
        end
        for (int offer = 0; offer < 6; offer++) begin
          if (lane_grant[target][offer] && offer_slot[offer] == append_tail[lane] && nonempty_q[append_ray[lane]]) begin
            found = 1'b1;
          end
        end
        if (found) begin
          append_held[lane] = 1'b1;
          append_held_lane[lane] = 2'(target);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int index = 0; index < 128; index++) begin
        if (append_valid[half + 2] && append_select[half + 2][index]) begin
          slot_held_lane_q[128*half + index] <= append_held_lane[half + 2];
        end else if (append_valid[half] && append_select[half][index]) begin
          slot_held_lane_q[128*half + index] <= append_held_lane[half];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_held_q <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        for (int index = 0; index < 128; index++) begin
          if (append_valid[half + 2] && append_select[half + 2][index]) begin
            slot_held_q[128*half + index] <= append_head[half + 2] && append_held[half + 2];
          end else if (append_valid[half] && append_select[half][index]) begin
            slot_held_q[128*half + index] <= append_head[half] && append_held[half];
          end
        end
      end
    end
  end

  // SLOT STATE UPDATE
  // Every slot number is decoded once and the per-slot terms are single gates on the decodes.
  // A slot of half h is appended only by lanes h and h+2.
  logic [255:0]       cleared;
  logic [255:0]       advanced;
  logic [255:0]       linked;
  logic [255:0]       parked_result;
  logic [255:0]       appended_head;
  logic [255:0]       allocated;
  logic [255:0]       is_head_d;
  logic [255:0]       done_d;
  logic [255:0]       next_valid_d;
  logic [255:0][7:0]  next_d;
  logic [127:0]       emptied;
  logic [127:0]       appended;
  logic [127:0]       nonempty_d;
  logic [127:0][7:0]  tail_d;

  always_comb begin
    for (int offer = 0; offer < 6; offer++) begin
      offer_select[offer] = slot_decode(offer_slot[offer]);
      next_select[offer] = slot_decode(offer_next[offer]);
      offer_ray_select[offer] = ray_decode(offer_ray[offer]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      link_select[lane] = slot_decode(append_link_slot[lane]);
      append_select[lane] = ray_decode(append_slot[lane][6:0]);
      append_ray_select[lane] = ray_decode(append_ray[lane]);
    end
    for (int slice = 0; slice < 4; slice++) begin
      response_select[slice] = slot_decode(response_slot[slice]);
    end

    cleared = '0;
    advanced = '0;
    for (int offer = 0; offer < 6; offer++) begin
      cleared = cleared | ({256{pick[offer]}} & offer_select[offer]);
      advanced = advanced | ({256{pick[offer] && offer_next_valid[offer]}} & next_select[offer]);
    end
    linked = '0;
    for (int lane = 0; lane < 4; lane++) begin
      linked = linked | ({256{append_link[lane]}} & link_select[lane]);
    end
    parked_result = '0;
    for (int slice = 0; slice < 4; slice++) begin
      parked_result = parked_result | ({256{write_grant[slice] && is_hit[slice]}} & response_select[slice]);
    end
    for (int half = 0; half < 2; half++) begin
      appended_head[128*half +: 128] = ({128{append_head[half]}} & append_select[half])
                                       | ({128{append_head[half + 2]}} & append_select[half + 2]);
      allocated[128*half +: 128] = ({128{append_valid[half]}} & append_select[half])
                                   | ({128{append_valid[half + 2]}} & append_select[half + 2]);
    end

    is_head_d = (is_head_q & ~cleared) | advanced | appended_head;
    done_d = (done_q & ~cleared) | parked_result;
    next_valid_d = (next_valid_q & ~allocated) | linked;

    for (int slot = 0; slot < 256; slot++) begin
      next_d[slot] = linked[slot] ? 8'd0 : next_q[slot];
      for (int lane = 0; lane < 4; lane++) begin
        if (append_link[lane] && link_select[lane][slot]) begin
          next_d[slot] = next_d[slot] | append_slot[lane];
        end
      end
    end

    emptied = '0;
    for (int offer = 0; offer < 6; offer++) begin
      emptied = emptied | ({128{pick[offer] && !offer_next_valid[offer]}} & offer_ray_select[offer]);
    end
    appended = '0;
    for (int lane = 0; lane < 4; lane++) begin
      appended = appended | ({128{append_valid[lane]}} & append_ray_select[lane]);
    end
    nonempty_d = (nonempty_q & ~emptied) | appended;

    for (int ray = 0; ray < 128; ray++) begin
      tail_d[ray] = tail_q[ray];
      for (int lane = 0; lane < 4; lane++) begin
        if (append_last[lane] && append_ray_select[lane][ray]) begin
          tail_d[ray] = append_slot[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_head_q <= '0;
      done_q <= '0;
      next_valid_q <= '0;
      nonempty_q <= '0;
    end else begin
      is_head_q <= is_head_d;
      done_q <= done_d;
      next_valid_q <= next_valid_d;
      nonempty_q <= nonempty_d;
    end
  end

  always_ff @(posedge clk) begin
    next_q <= next_d;
    tail_q <= tail_d;
  end

  // Ray and tag of a slot are written once, by its append, through a clock gate per slot.
  for (genvar slot = 0; slot < 256; slot++) begin : g_slot_label
    localparam int HALF = slot / 128;
    localparam int INDEX = slot % 128;
    logic         label_clk;
    logic [15:0]  label_q;
    logic [15:0]  label_d;

    assign label_d = append_select[HALF + 2][INDEX] ? {append_tag[HALF + 2], append_ray[HALF + 2]}
                                                   : {append_tag[HALF], append_ray[HALF]};

    clock_gate u_label_gate (
      .clk         (clk),
      .enable      (allocated[slot]),
      .test_enable (scan_en),
      .gated_clk   (label_clk)
    );

    always_ff @(posedge label_clk) begin
      label_q <= label_d;
    end

    assign ray_of_q[slot] = label_q[6:0];
    assign tag_of_q[slot] = label_q[15:7];
  end

  // REGFILE OFFERS
  // Each half offers one done head per cycle. After a pick the successor is offered at once when
  // it is done and in the same half, otherwise the search goes on round-robin from the last offer.
  logic [1:0]        rf_offer_valid_d;
  logic [1:0][6:0]   rf_offer_index_d;
  logic [1:0][6:0]   rf_offer_ray_d;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [127:0] ready_heads;
      logic [127:0] above;
      logic [7:0]   upper;
      logic [7:0]   lower;
      logic [6:0]   found;
      logic         successor_ready;
      ready_heads = is_head_q[128*half +: 128] & done_q[128*half +: 128];
      for (int index = 0; index < 128; index++) begin
        above[index] = 7'(index) > rf_offer_index_q[half];
        if (rf_offer_valid_q[half] && 7'(index) == rf_offer_index_q[half]) begin
          ready_heads[index] = 1'b0;
        end
      end
      upper = lowest_index(ready_heads & above);
      lower = lowest_index(ready_heads);
      found = upper[7] ? upper[6:0] : lower[6:0];
      successor_ready = offer_next_valid[half] && offer_next[half][7] == 1'(half)
                        && done_q[offer_next[half]];
      if (pick[half] && successor_ready) begin
        rf_offer_valid_d[half] = 1'b1;
        rf_offer_index_d[half] = offer_next[half][6:0];
        rf_offer_ray_d[half] = rf_offer_ray_q[half];
      end else if (lower[7]) begin
        rf_offer_valid_d[half] = 1'b1;
        rf_offer_index_d[half] = found;
        rf_offer_ray_d[half] = ray_of_q[{1'(half), found}];
      end else begin
        rf_offer_valid_d[half] = rf_offer_valid_q[half] && !pick[half];
        rf_offer_index_d[half] = rf_offer_index_q[half];
        rf_offer_ray_d[half] = rf_offer_ray_q[half];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_offer_valid_q <= '0;
      rotation_q <= 2'd0;
    end else begin
      rf_offer_valid_q <= rf_offer_valid_d;
      rotation_q <= rotation_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    rf_offer_index_q <= rf_offer_index_d;
    rf_offer_ray_q <= rf_offer_ray_d;
  end

  // The read port goes to the commit only when its lane has room, otherwise a replay may use it.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      commit_read[half] = rf_offer_valid_q[half] && rf_offer_lane_open[half];
      commit_index[half] = rf_offer_index_q[half];
    end
  end

  // PICK STAGE
  // Direct results wait here for one cycle, as long as a regfile commit takes to read.
  logic [3:0][103:0] direct_stage_q;   // {slot, tag, ray, data}
  logic [1:0][14:0]  rf_stage_q;       // {slot, ray}
  logic [3:0][2:0]   pick_source_d;

  for (genvar slice = 0; slice < 4; slice++) begin : g_direct_stage
    logic          stage_clk;
    logic [103:0]  stage_q;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (response_valid[slice]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= {response_slot[slice], response_tag[slice], offer_ray[slice + 2],
                  response_data[slice]};
    end

    assign direct_stage_q[slice] = stage_q;
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      rf_stage_q[half] <= {1'(half), rf_offer_index_q[half], rf_offer_ray_q[half]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pick_source_d[lane] = 3'd0;
      for (int offer = 0; offer < 6; offer++) begin
        if (lane_grant[lane][offer]) begin
          pick_source_d[lane] = pick_source_d[lane] | 3'(offer);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        pick_valid_q[lane] <= |lane_grant[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_source_q <= pick_source_d;
  end

  // SUCCESSORS IN FLIGHT
  // A successor stops holding its lane once it has been picked itself, because its slot may be
  // given to another ray while the result ahead of it still waits.
  logic [3:0]                   pick_successor_valid_d;
  logic [3:0][7:0]              pick_successor_d;
  logic [3:0]                   pick_successor_live;
  logic [3:0][LANE_DEPTH-1:0]   entry_successor_live;
  logic [3:0][LANE_DEPTH-1:0]      entry_successor_valid_d;
  logic [3:0][LANE_DEPTH-1:0][7:0] entry_successor_d;
  logic [3:0]                   lane_departs;

  function automatic logic superseded(input logic [7:0] slot, input logic [5:0] picked,
                                      input logic [5:0][7:0] picked_slot);
    logic hit;
    hit = 1'b0;
    for (int offer = 0; offer < 6; offer++) begin
      if (picked[offer] && picked_slot[offer] == slot) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pick_successor_valid_d[lane] = 1'b0;
      pick_successor_d[lane] = 8'd0;
      for (int offer = 0; offer < 6; offer++) begin
        if (lane_grant[lane][offer]) begin
          pick_successor_valid_d[lane] = offer_next_valid[offer];
          pick_successor_d[lane] = offer_next[offer];
        end
      end
      pick_successor_live[lane] = pick_successor_valid_q[lane]
                                  && !superseded(pick_successor_q[lane], pick, offer_slot);
      for (int entry = 0; entry < LANE_DEPTH; entry++) begin
        entry_successor_live[lane][entry] = entry_successor_valid_q[lane][entry]
                                            && !superseded(entry_successor_q[lane][entry], pick, offer_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_successor_valid_q <= '0;
    end else begin
      pick_successor_valid_q <= pick_successor_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    pick_successor_q <= pick_successor_d;
  end

  // The successor fields shift with their lane queue entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_successor_valid_q <= '0;
    end else begin
      entry_successor_valid_q <= entry_successor_valid_d;
    end
  end


  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < LANE_DEPTH; entry++) begin
        logic above;
        logic first_empty;
        above = (entry + 1 < LANE_DEPTH) && lane_entries[lane][(entry + 1) % LANE_DEPTH];
        first_empty = !lane_entries[lane][entry]
                      && (entry == 0 || lane_entries[lane][(entry + LANE_DEPTH - 1) % LANE_DEPTH]);
        if (lane_departs[lane]) begin
          if (above) begin
            entry_successor_valid_d[lane][entry] = entry_successor_live[lane][(entry + 1) % LANE_DEPTH];
            entry_successor_d[lane][entry] = entry_successor_q[lane][(entry + 1) % LANE_DEPTH];
          end else begin
            entry_successor_valid_d[lane][entry] = pick_successor_live[lane];
            entry_successor_d[lane][entry] = pick_successor_q[lane];
          end
        end else if (pick_valid_q[lane] && first_empty) begin
          entry_successor_valid_d[lane][entry] = pick_successor_live[lane];
          entry_successor_d[lane][entry] = pick_successor_q[lane];
        end else begin
          entry_successor_valid_d[lane][entry] = entry_successor_live[lane][entry];
          entry_successor_d[lane][entry] = entry_successor_q[lane][entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_successor_q <= entry_successor_d;
  end

  // EAST LANES
  logic [1:0][95:0]  rf_result;
  logic [3:0][95:0]  lane_push_data;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      rf_result[half] = read_data[half];
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (pick_source_q[lane] < 3'd2) begin
        lane_push_data[lane] = rf_result[pick_source_q[lane][0]];
        freed_slot[lane] = rf_stage_q[pick_source_q[lane][0]][14:7];
        pick_ray[lane] = rf_stage_q[pick_source_q[lane][0]][6:0];
      end else begin
        lane_push_data[lane] = direct_stage_q[2'(pick_source_q[lane] - 3'd2)][95:0];
        freed_slot[lane] = direct_stage_q[2'(pick_source_q[lane] - 3'd2)][103:96];
        pick_ray[lane] = direct_stage_q[2'(pick_source_q[lane] - 3'd2)][86:80];
      end
      freed_valid[lane] = pick_valid_q[lane];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [95:0] head;
    logic [2:0]  reserved;

    assign lane_departs[lane] = res_valid[lane] && res_ready[lane];

    port_queue #(
      .WIDTH (96),
      .DEPTH (LANE_DEPTH)
    ) u_lane_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (pick_valid_q[lane]),
      .push_data   (lane_push_data[lane]),
      .pop         (lane_departs[lane]),
      .head_valid  (res_valid[lane]),
      .head_data   (head),
      .entry_valid (lane_entries[lane]),
      .entry_data  (lane_entry_data[lane])
    );

    assign res_data[96*lane +: 96] = head;

    // Space for a pick at the edge after next, counting a pick at the coming edge whenever one
    // is allowed, so the commit loop never feeds this flag.
    assign reserved = 3'(pick_valid_q[lane]) + 3'(lane_entries[lane][0]) + 3'(lane_entries[lane][1])
                      + 3'(lane_entries[lane][2]) + 3'(lane_space_q[lane]) - 3'(lane_departs[lane]);

    assign lane_space_d[lane] = reserved < 3'(LANE_RESERVE);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_space_q[lane] <= 1'b0;
      end else begin
        lane_space_q[lane] <= lane_space_d[lane];
      end
    end
  end

  // A response that is not held goes to its own slice's lane, or to the next lane with space when
  // that one is full, so a stalled lane does not stop a slice.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      preferred_lane_q[slice] <= 2'(slice);
      for (int step = 3; step >= 0; step--) begin
        if (lane_space_d[2'(slice + step)]) begin
          preferred_lane_q[slice] <= 2'(slice + step);
        end
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_count <= 2'd0;
      rfcommit_count <= 2'd0;
    end else begin
      park_count <= 2'(park_valid[0]) + 2'(park_valid[1]);
      rfcommit_count <= 2'(pick[0]) + 2'(pick[1]);
    end
  end

  // INVARIANTS
  // The held lane found from slots must contain every lane on which the offer's ray is in flight.
  logic [5:0][3:0] ray_in_flight;

  always_comb begin
    for (int offer = 0; offer < 6; offer++) begin
      for (int lane = 0; lane < 4; lane++) begin
        ray_in_flight[offer][lane] = pick_valid_q[lane] && pick_ray[lane] == offer_ray[offer];
        for (int entry = 0; entry < LANE_DEPTH; entry++) begin
          if (lane_entries[lane][entry] && lane_entry_data[lane][entry][86:80] == offer_ray[offer]) begin
            ray_in_flight[offer][lane] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int offer = 0; offer < 6; offer++) begin
        assert (!offer_request[offer] || (ray_in_flight[offer] & ~held_lane[offer]) == 4'd0);
      end
      for (int half = 0; half < 2; half++) begin
        assert (!rf_offer_valid_q[half] || (is_head_q[offer_slot[half]] && done_q[offer_slot[half]]));
      end
      for (int offer = 0; offer < 6; offer++) begin
        assert ((held_lane[offer] & (held_lane[offer] - 4'd1)) == 4'd0);
        for (int other = 0; other < 6; other++) begin
          assert (!(other != offer && pick[offer] && pick[other] && offer_ray[offer] == offer_ray[other]));
        end
      end
      for (int slice = 0; slice < 4; slice++) begin
        assert (!(response_valid[slice] && response_kind[slice] == 2'b11));
        assert (!(is_hit[slice] && done_q[response_slot[slice]]));
      end
      for (int lane = 0; lane < 4; lane++) begin
        assert (!(append_valid[lane] && (is_head_q[append_slot[lane]] || done_q[append_slot[lane]])));
      end
    end
  end

endmodule
