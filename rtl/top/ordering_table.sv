// Per-ray commit counters, the one-cycle commit loop, parked results and the east lanes.
module ordering_table (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // SLICE RESPONSES
  input  logic [3:0]            rsp_valid,
  output logic [3:0]            rsp_ready,
  input  logic [3:0][1:0]       rsp_kind,
  input  logic [3:0][7:0]       rsp_slot,
  input  logic [3:0][6:0]       rsp_ray,
  input  logic [3:0][7:0]       rsp_seq,
  input  logic [3:0][8:0]       rsp_tag,
  input  logic [3:0][4:0]       rsp_entry,
  input  logic [3:0][79:0]      rsp_data,

  // PARKING AND WAKES
  output logic [1:0]            park_valid,
  output logic [1:0][6:0]       park_index,
  output logic [1:0][95:0]      park_data,   // {tag, ray, result} or {tag, seq, ray, entry, b2, b1}
  output logic [1:0]            park_miss,
  output logic [1:0][1:0]       park_slice,
  output logic [3:0]            wake_valid,
  output logic [3:0][4:0]       wake_entry,

  // REGFILE COMMITS
  output logic [1:0]            commit_read,
  output logic [1:0][6:0]       commit_index,
  input  logic [1:0][95:0]      read_data,
  input  logic [1:0]            replay_urgent,   // the half's read port goes to a replay next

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
  localparam int RESPONSE_WIDTH = 119;  // {kind, tag, seq, ray, slot, entry, data}
  localparam int LANE_DEPTH = 3;
  localparam int LANE_RESERVE = 3;      // results counted from pick to handshake
  localparam int OFFER_PATIENCE = 127;  // cycles a response offer waits before the chains are closed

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

  function automatic logic [6:0] one_hot_index(input logic [127:0] bits);
    logic [6:0] index;
    index = 7'd0;
    for (int i = 0; i < 128; i++) begin
      if (bits[i]) begin
        index = index | 7'(i);
      end
    end
    return index;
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

  function automatic logic [7:0] counter_read(input logic [127:0][7:0] counters, input logic [127:0] select);
    logic [7:0] value;
    value = 8'd0;
    for (int ray = 0; ray < 128; ray++) begin
      value = value | (counters[ray] & {8{select[ray]}});
    end
    return value;
  endfunction

  function automatic logic ray_picked(input logic [6:0] ray, input logic [5:0] picked,
                                      input logic [5:0][6:0] picked_ray);
    logic hit;
    hit = 1'b0;
    for (int offer = 0; offer < 6; offer++) begin
      if (picked[offer] && picked_ray[offer] == ray) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // RAY STATE
  // A ray's counter is commit_seq plus one when it was picked in the last cycle, because the
  // counters are updated one edge after the pick. That keeps the pick out of 1,024 flop enables.
  logic [127:0][7:0]  commit_seq_q;
  logic [5:0]         picked_q;
  logic [5:0][6:0]    picked_ray_q;
  logic [127:0]       advanced_last;   // rays picked in the last cycle
  logic [127:0]       has_done_q;      // the ray may have done slots
  logic [127:0]       has_done;        // the flags with the last cycle's parks

  // Parks of results, registered before they reach the keys
  logic [1:0]         parked_last_q;   // a result parked in the half in the last cycle
  logic [1:0][6:0]    park_index_q;
  logic [1:0][14:0]   park_key_q;      // drives the 128 key registers of the half
  logic [1:0][14:0]   parked_key_q;    // the same key, for the search

  // RESPONSE REGISTERS
  logic [3:0]                       response_valid;
  logic [3:0][RESPONSE_WIDTH-1:0]   response_head;
  logic [3:0][1:0]                  response_entries;
  logic [3:0]                       response_push;
  logic [3:0]                       response_pop;
  logic [3:0][1:0]                  response_kind;
  logic [3:0][8:0]                  response_tag;
  logic [3:0][7:0]                  response_seq;
  logic [3:0][6:0]                  response_ray;
  logic [3:0][7:0]                  response_slot;
  logic [3:0][4:0]                  response_entry;
  logic [3:0][79:0]                 response_data;

  logic [3:0][1:0][RESPONSE_WIDTH-1:0] response_entry_data;

  // RESPONSE REGISTERS
  // The pins load a register of their own whenever rsp_ready is high, with no gate in front of
  // it, and the response moves into the queue from there. The register holds while the queue is
  // full, so rsp_ready is set only when the queue can take what the register holds at the edge
  // after next, counting a response at the coming edge whenever rsp_ready is high.
  logic [3:0]                       arrived_valid;   // the register holds a response
  logic [3:0]                       arrived_move;
  logic [3:0][7:0]                  arrived_seq;
  logic [3:0][6:0]                  arrived_ray;

  for (genvar slice = 0; slice < 4; slice++) begin : g_response
    logic                       capture_clk;
    logic [RESPONSE_WIDTH-1:0]  capture_q;
    logic                       landed_q;        // rsp_valid as loaded
    logic                       loaded_q;        // the register loaded at the last edge
    logic                       kept_q;          // an older response still waits in the register
    logic [1:0]                 queued_after;
    logic                       kept_after;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (rsp_ready[slice]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= {rsp_kind[slice], rsp_tag[slice], rsp_seq[slice], rsp_ray[slice], rsp_slot[slice],
                    rsp_entry[slice], rsp_data[slice]};
      landed_q <= rsp_valid[slice];
    end

    assign arrived_valid[slice] = loaded_q ? landed_q : kept_q;
    assign arrived_seq[slice] = capture_q[107:100];
    assign arrived_ray[slice] = capture_q[99:93];

    assign queued_after = 2'(response_entries[slice][0]) + 2'(response_entries[slice][1])
                          - 2'(response_pop[slice]);
    assign arrived_move[slice] = arrived_valid[slice] && queued_after <= 2'd1;
    assign response_push[slice] = arrived_move[slice];
    assign kept_after = rsp_ready[slice] || (arrived_valid[slice] && !arrived_move[slice]);

    port_queue #(
      .WIDTH (RESPONSE_WIDTH),
      .DEPTH (2)
    ) u_response_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (response_push[slice]),
      .push_data   (capture_q),
      .pop         (response_pop[slice]),
      .head_valid  (response_valid[slice]),
      .head_data   (response_head[slice]),
      .entry_valid (response_entries[slice]),
      .entry_data  (response_entry_data[slice])
    );

    assign {response_kind[slice], response_tag[slice], response_seq[slice], response_ray[slice],
            response_slot[slice], response_entry[slice], response_data[slice]} = response_head[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_ready[slice] <= 1'b0;
        loaded_q <= 1'b0;
        kept_q <= 1'b0;
      end else begin
        rsp_ready[slice] <= !kept_after || queued_after + 2'(arrived_move[slice]) <= 2'd1;
        loaded_q <= rsp_ready[slice];
        kept_q <= arrived_valid[slice] && !arrived_move[slice];
      end
    end
  end

  // RESPONSE DECODE
  logic [3:0]       is_hit;
  logic [3:0]       is_miss;
  logic [3:0]       is_wake;
  logic [3:0][1:0][7:0] distance_q;   // number minus the ray's counter, per queue entry
  logic [3:0][1:0]      next_q;       // the distance is zero
  logic [3:0][1:0]      second_q;     // the distance is one
  logic [3:0][1:0]      entry_done_q; // the entry's ray may have done slots
  logic [3:0]       response_at_head;
  logic [3:0]       response_second;
  logic [3:0][7:0]  response_seq_next;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      is_hit[slice] = response_valid[slice] && response_kind[slice] == KIND_HIT;
      is_miss[slice] = response_valid[slice] && response_kind[slice] == KIND_MISS;
      is_wake[slice] = response_valid[slice] && response_kind[slice] == KIND_WAKE;
      response_at_head[slice] = next_q[slice][0];
      response_second[slice] = second_q[slice][0];
      response_seq_next[slice] = response_seq[slice] + 8'd1;
    end
  end

  // Every WAKE is taken at once and passed to the waiting lists.
  assign wake_valid = is_wake;
  assign wake_entry = response_entry;

  // OFFERS
  // Offers 0 and 1 are the two regfile offer registers, offers 2 to 5 the response queue heads of
  // slices 0 to 3. Every offer is its ray's next result, so two offers never share a ray and one
  // commit per ray and cycle holds by construction.
  logic [1:0]        rf_offer_valid_q;
  logic [1:0][7:0]   rf_offer_slot_q;
  logic [1:0][6:0]   rf_offer_ray_q;
  logic [1:0][7:0]   rf_offer_seq_q;
  logic [1:0][7:0]   rf_offer_seq_next_q;
  logic [1:0][7:0]   rf_stage_slot_q;    // the offer of the last cycle
  logic [1:0]        rotation_q;
  logic [3:0][1:0]   preferred_lane_q;
  logic [3:0]        lane_space_d;

  logic [5:0]        offer_base;         // offers before the search gate
  logic [5:0]        offer_request;
  logic [5:0][6:0]   offer_ray;
  logic [5:0][1:0]   offer_default_lane;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      offer_base[index] = rf_offer_valid_q[index];
      offer_ray[index] = rf_offer_ray_q[index];
      offer_default_lane[index] = rotation_q + 2'(2 * index);
    end
    for (int slice = 0; slice < 4; slice++) begin
      offer_base[slice + 2] = is_hit[slice] && response_at_head[slice];
      offer_ray[slice + 2] = response_ray[slice];
      offer_default_lane[slice + 2] = preferred_lane_q[slice];
    end
  end

  // SEARCH CHOICE
  // One search port looks for the successor of one offer per cycle. An offer whose ray may have
  // done slots is picked only in a cycle in which its successor is searched. The two regfile
  // offers and one flagged response offer take turns, and a response offer joins only while an
  // offer register is free to take its successor. The response offer is taken in an order that
  // rotates every cycle, among the overdue ones when there are any, since the turns themselves can
  // keep step with the rotation. A regfile offer whose half's read port is owed to a replay sits
  // out the cycle. All of it reads registers only.
  logic [3:0]   direct_flagged;
  logic [3:0]   direct_chosen;
  logic [3:0]   direct_overdue;
  logic [3:0]   offer_overdue_q;    // per slice: the response offer has waited too long
  logic [2:0]   contender;          // regfile offer 0, regfile offer 1, a response offer
  logic [2:0]   chosen;
  logic [1:0]   turn_q;
  logic [5:0]   searched;
  logic         search_active;
  logic [6:0]   key_ray;
  logic [7:0]   key_seq;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      direct_flagged[slice] = offer_base[slice + 2] && entry_done_q[slice][0];
    end
    direct_overdue = direct_flagged & offer_overdue_q;
    direct_chosen = round_robin(|direct_overdue ? direct_overdue : direct_flagged, rotation_q);

    for (int index = 0; index < 2; index++) begin
      contender[index] = rf_offer_valid_q[index] && !replay_urgent[rf_offer_slot_q[index][7]];
    end
    contender[2] = |direct_flagged && !(rf_offer_valid_q[0] && rf_offer_valid_q[1]);

    chosen = 3'b000;
    for (int step = 2; step >= 0; step--) begin
      int candidate;
      candidate = (int'(turn_q) + step) % 3;
      if (contender[candidate]) begin
        chosen = 3'b001 << candidate;
      end
    end
    search_active = |chosen;

    searched = {direct_chosen & {4{chosen[2]}}, chosen[1:0]};

    key_ray = 7'd0;
    key_seq = 8'd0;
    for (int index = 0; index < 2; index++) begin
      if (chosen[index]) begin
        key_ray = key_ray | rf_offer_ray_q[index];
        key_seq = key_seq | rf_offer_seq_next_q[index];
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (searched[slice + 2]) begin
        key_ray = key_ray | response_ray[slice];
        key_seq = key_seq | response_seq_next[slice];
      end
    end

    for (int index = 0; index < 2; index++) begin
      offer_request[index] = searched[index];
    end
    for (int slice = 0; slice < 4; slice++) begin
      offer_request[slice + 2] = offer_base[slice + 2] && (searched[slice + 2] || !direct_flagged[slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 2'd0;
    end else begin
      for (int candidate = 0; candidate < 3; candidate++) begin
        if (chosen[candidate]) begin
          turn_q <= (candidate == 2) ? 2'd0 : 2'(candidate + 1);
        end
      end
    end
  end

  // A HIT that is next behind an offer of its ray waits in its response queue instead of being
  // parked. It is at the head one cycle later, so a ray that is one result behind goes back to
  // direct commits. This also keeps a park out of the cycle in which its ray's counter reaches
  // it, which no search would see.
  //
  // While a response offer is overdue, a HIT of a ray held in an offer register is not parked
  // either, so the chains in the registers end. Otherwise two rays that keep sending can extend
  // their chains without end and hold both registers, and with them the lanes the chains use.
  logic [3:0] follows_offer;
  logic [3:0] chain_closed;
  logic [3:0] park_request;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      follows_offer[slice] = 1'b0;
      chain_closed[slice] = 1'b0;
      for (int offer = 0; offer < 6; offer++) begin
        if (offer_base[offer] && offer_ray[offer] == response_ray[slice]) begin
          follows_offer[slice] = response_second[slice];
          if (offer < 2) begin
            chain_closed[slice] = |offer_overdue_q;
          end
        end
      end
      park_request[slice] = is_miss[slice]
                            || (is_hit[slice] && !response_at_head[slice] && !follows_offer[slice]
                                && !chain_closed[slice]);
    end
  end

  // LANES IN FLIGHT
  // A ray with a result between pick and east handshake may only be picked onto that lane. An
  // offer that is not held and whose default lane a held response offer takes moves to the lane
  // of that offer's slice, which the held offer leaves free.
  logic [3:0]                       pick_valid_q;
  logic [3:0][2:0]                  pick_source_q;
  logic [3:0][6:0]                  pick_ray_q;
  logic [3:0]                       lane_space_q;
  logic [3:0][LANE_DEPTH-1:0]       lane_entries;
  logic [3:0][LANE_DEPTH-1:0][95:0] lane_entry_data;
  logic [5:0][3:0]                  held_lane;
  logic [5:0]                       held;
  logic [5:0][3:0]                  wanted_lane;
  logic [5:0]                       offer_lane_open;

  always_comb begin
    for (int offer = 0; offer < 6; offer++) begin
      for (int lane = 0; lane < 4; lane++) begin
        held_lane[offer][lane] = pick_valid_q[lane] && pick_ray_q[lane] == offer_ray[offer];
        for (int entry = 0; entry < LANE_DEPTH; entry++) begin
          if (lane_entries[lane][entry] && lane_entry_data[lane][entry][86:80] == offer_ray[offer]) begin
            held_lane[offer][lane] = 1'b1;
          end
        end
      end
      held[offer] = |held_lane[offer];
    end
    for (int offer = 0; offer < 6; offer++) begin
      if (held[offer]) begin
        wanted_lane[offer] = held_lane[offer];
      end else begin
        wanted_lane[offer] = 4'b0001 << offer_default_lane[offer];
        if (offer >= 2) begin
          for (int other = 2; other < 6; other++) begin
            if (other != offer && offer_base[other] && held[other]
                && held_lane[other][offer_default_lane[offer]]) begin
              wanted_lane[offer] = 4'b0001 << offer_default_lane[other];
            end
          end
        end
      end
      offer_lane_open[offer] = |(wanted_lane[offer] & lane_space_q);
    end
  end

  // COMMIT PICK
  // At most one pick per lane and cycle, the regfile offers first. A head result that finds no
  // lane stays in its response queue and is offered again.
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

  // OFFER AGES
  // A response offer stays at the head of its queue until it is picked. Its age counts the cycles
  // in which its lane had space. The age is taken from the registered pick, to keep the pick out
  // of the counters, so an overdue flag may last one cycle after the pick.
  logic [3:0][6:0]  offer_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_age_q <= '0;
      offer_overdue_q <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        logic [6:0] age;
        age = picked_q[slice + 2] ? 7'd0 : offer_age_q[slice];
        if (!offer_base[slice + 2]) begin
          offer_age_q[slice] <= 7'd0;
        end else begin
          offer_age_q[slice] <= age + 7'(offer_lane_open[slice + 2] && age != 7'(OFFER_PATIENCE));
        end
        offer_overdue_q[slice] <= offer_base[slice + 2] && age == 7'(OFFER_PATIENCE);
      end
    end
  end

  // REGFILE WRITE PORTS
  // One parked response per slot half and cycle, round-robin over the slices. A response that
  // loses stays in its response queue.
  logic [1:0][1:0]  write_last_q;
  logic [1:0][3:0]  write_grant_half;
  logic [3:0]       write_grant;
  logic [1:0]       park_done;
  logic [1:0][14:0] park_key;        // {ray, seq} of a parked result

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
      park_done[half] = 1'b0;
      park_key[half] = 15'd0;
      for (int slice = 0; slice < 4; slice++) begin
        if (write_grant_half[half][slice]) begin
          park_index[half] = park_index[half] | response_slot[slice][6:0];
          if (is_miss[slice]) begin
            park_data[half] = park_data[half] | {3'd0, response_tag[slice], response_seq[slice], response_ray[slice],
                                                 response_entry[slice], response_data[slice][63:0]};
          end else begin
            park_data[half] = park_data[half] | {response_tag[slice], response_ray[slice], response_data[slice]};
          end
          park_miss[half] = park_miss[half] | is_miss[slice];
          park_slice[half] = park_slice[half] | 2'(slice);
          park_done[half] = park_done[half] | is_hit[slice];
          park_key[half] = park_key[half] | {response_ray[slice], response_seq[slice]};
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

  // DONE SLOTS AND KEYS
  // A parked result keeps its ray and sequence number beside its done bit, so that the result that
  // becomes its ray's next can be found by the search. Only parked HITs have keys. The park is
  // registered before it is written, so the write grant drives two registers instead of 128 keys,
  // and the search compares the registered park as well until its key has landed. The search uses
  // its own copy of the registered key, since the one that feeds the key registers has a fanout
  // of 128.
  logic [1:0][127:0]        done_q;
  logic [1:0][127:0][14:0]  done_key_q;
  logic [1:0][127:0]        key_write;
  logic [1:0][127:0]        done_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_last_q <= '0;
    end else begin
      parked_last_q <= park_done;
    end
  end

  always_ff @(posedge clk) begin
    park_index_q <= park_index;
    park_key_q <= park_key;
    parked_key_q <= park_key;
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      key_write[half] = index_decode(park_index_q[half]) & {128{parked_last_q[half]}};
      done_clear[half] = '0;
      for (int index = 0; index < 2; index++) begin
        if (picked_q[index] && rf_stage_slot_q[index][7] == 1'(half)) begin
          done_clear[half] = done_clear[half] | index_decode(rf_stage_slot_q[index][6:0]);
        end
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_done
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_q[half] <= '0;
      end else begin
        done_q[half] <= (done_q[half] & ~done_clear[half]) | key_write[half];
      end
    end

    for (genvar index = 0; index < 128; index++) begin : g_key
      logic        key_clk;
      logic [14:0] key_q;

      clock_gate u_key_gate (
        .clk         (clk),
        .enable      (key_write[half][index]),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
      );

      always_ff @(posedge key_clk) begin
        key_q <= park_key_q[half];
      end

      assign done_key_q[half][index] = key_q;
    end
  end

  // SEARCH
  // The key is compared with all 256 slots and with the two registered parks of results. The
  // search also reports whether any other done slot of the ray is left; the slot of the searched
  // regfile offer itself does not count.
  logic [1:0][127:0]  key_match;
  logic [1:0][127:0]  ray_match;
  logic [1:0]         parked_found;
  logic               found;
  logic [7:0]         found_slot;
  logic               ray_left;
  logic               search_done;     // the searched offer is picked

  always_comb begin
    found_slot = 8'd0;
    ray_left = 1'b0;
    for (int half = 0; half < 2; half++) begin
      logic parked_ray_equal;
      for (int index = 0; index < 128; index++) begin
        logic ray_equal;
        ray_equal = done_key_q[half][index][14:8] == key_ray;
        ray_match[half][index] = done_q[half][index] && ray_equal;
        key_match[half][index] = ray_match[half][index] && done_key_q[half][index][7:0] == key_seq;
      end
      for (int offer = 0; offer < 2; offer++) begin
        if (chosen[offer] && rf_offer_slot_q[offer][7] == 1'(half)) begin
          ray_match[half] = ray_match[half] & ~index_decode(rf_offer_slot_q[offer][6:0]);
        end
      end
      parked_ray_equal = parked_last_q[half] && parked_key_q[half][14:8] == key_ray;
      parked_found[half] = parked_ray_equal && parked_key_q[half][7:0] == key_seq;
      if (|key_match[half] || parked_found[half]) begin
        found_slot = found_slot | {1'(half), 7'd0};
      end
      found_slot[6:0] = found_slot[6:0] | one_hot_index(key_match[half])
                        | (park_index_q[half] & {7{parked_found[half]}});
      ray_left = ray_left || |ray_match[half] || parked_ray_equal;
    end
    found = |key_match[0] || |key_match[1] || |parked_found;
    search_done = |(searched & pick);
  end

  // DONE FLAGS
  // A park sets its ray's flag one edge late, to keep the write grant out of 128 flag inputs.
  // Until then the registered park stands in for it. A search that finds no other done slot of
  // its ray clears the flag one edge later, and a park of the ray on that edge wins.
  logic [127:0]  has_done_d;
  logic          clear_valid_q;
  logic [6:0]    clear_ray_q;

  always_comb begin
    has_done = has_done_q;
    for (int half = 0; half < 2; half++) begin
      has_done = has_done | (index_decode(parked_key_q[half][14:8]) & {128{parked_last_q[half]}});
    end
    has_done_d = has_done_q;
    if (clear_valid_q) begin
      has_done_d = has_done_d & ~index_decode(clear_ray_q);
    end
    for (int half = 0; half < 2; half++) begin
      has_done_d = has_done_d | (index_decode(parked_key_q[half][14:8]) & {128{parked_last_q[half]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_done_q <= '0;
      clear_valid_q <= 1'b0;
    end else begin
      has_done_q <= has_done_d;
      clear_valid_q <= search_active && !ray_left;
    end
  end

  always_ff @(posedge clk) begin
    clear_ray_q <= key_ray;
  end

  // DISTANCES
  // Each response queue entry keeps how far its number is ahead of its ray's counter. It is taken
  // from the counter when the response arrives and counted down whenever its ray is picked, so the
  // loop reads two flags (distance zero and one) instead of 128 counters. The pick selects
  // between values computed without it, as the last step. Beside the distance each entry keeps
  // whether its ray may have done slots, read from the flags on arrival and set by every later
  // park, so that the search key select reads no flag. Clears are not followed, and a bit that
  // stays set only costs a search.
  logic [3:0][1:0][7:0] distance_d;
  logic [3:0][1:0]      next_d;
  logic [3:0][1:0]      second_d;
  logic [3:0][1:0]      entry_done_d;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [1:0][7:0] remaining;
      logic [1:0]      remaining_next;
      logic [1:0]      remaining_second;
      logic [1:0]      remaining_done;
      logic [7:0]      base;
      logic [7:0]      arriving;
      logic            arriving_next;
      logic            arriving_second;
      logic            arriving_picked;
      logic            arriving_done;
      logic [127:0]    arriving_select;
      logic [1:0]      valid;
      logic [6:0]      entry_ray;
      logic            entry_picked;
      valid = response_entries[slice];
      for (int entry = 0; entry < 2; entry++) begin
        entry_ray = response_entry_data[slice][entry][99:93];
        entry_picked = ray_picked(entry_ray, pick, offer_ray);
        remaining[entry] = entry_picked ? distance_q[slice][entry] - 8'd1 : distance_q[slice][entry];
        remaining_next[entry] = entry_picked ? second_q[slice][entry] : next_q[slice][entry];
        remaining_second[entry] = entry_picked ? distance_q[slice][entry] == 8'd2 : second_q[slice][entry];
        remaining_done[entry] = entry_done_q[slice][entry];
        for (int half = 0; half < 2; half++) begin
          remaining_done[entry] = remaining_done[entry] || (park_done[half] && park_key[half][14:8] == entry_ray);
        end
      end

      arriving_select = index_decode(arrived_ray[slice]);
      base = arrived_seq[slice] - counter_read(commit_seq_q, arriving_select)
             - 8'(ray_picked(arrived_ray[slice], picked_q, picked_ray_q));
      arriving_picked = ray_picked(arrived_ray[slice], pick, offer_ray);
      arriving = arriving_picked ? base - 8'd1 : base;
      arriving_next = arriving_picked ? base == 8'd1 : base == 8'd0;
      arriving_second = arriving_picked ? base == 8'd2 : base == 8'd1;
      arriving_done = |(has_done & arriving_select);
      for (int half = 0; half < 2; half++) begin
        arriving_done = arriving_done || (park_done[half] && park_key[half][14:8] == arrived_ray[slice]);
      end

      // Same shifts as the queue entries.
      distance_d[slice] = remaining;
      next_d[slice] = remaining_next;
      second_d[slice] = remaining_second;
      entry_done_d[slice] = remaining_done;
      if (response_pop[slice]) begin
        distance_d[slice][0] = valid[1] ? remaining[1] : arriving;
        next_d[slice][0] = valid[1] ? remaining_next[1] : arriving_next;
        second_d[slice][0] = valid[1] ? remaining_second[1] : arriving_second;
        entry_done_d[slice][0] = valid[1] ? remaining_done[1] : arriving_done;
        distance_d[slice][1] = arriving;
        next_d[slice][1] = arriving_next;
        second_d[slice][1] = arriving_second;
        entry_done_d[slice][1] = arriving_done;
      end else if (!valid[0]) begin
        distance_d[slice][0] = arriving;
        next_d[slice][0] = arriving_next;
        second_d[slice][0] = arriving_second;
        entry_done_d[slice][0] = arriving_done;
      end else if (!valid[1]) begin
        distance_d[slice][1] = arriving;
        next_d[slice][1] = arriving_next;
        second_d[slice][1] = arriving_second;
        entry_done_d[slice][1] = arriving_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    distance_q <= distance_d;
    next_q <= next_d;
    second_q <= second_d;
    entry_done_q <= entry_done_d;
  end

  // COMMIT COUNTERS
  always_comb begin
    advanced_last = '0;
    for (int offer = 0; offer < 6; offer++) begin
      advanced_last = advanced_last | (index_decode(picked_ray_q[offer]) & {128{picked_q[offer]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_q <= '0;
    end else begin
      picked_q <= pick;
    end
  end

  always_ff @(posedge clk) begin
    picked_ray_q <= offer_ray;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_seq_q <= '0;
    end else begin
      for (int ray = 0; ray < 128; ray++) begin
        commit_seq_q[ray] <= commit_seq_q[ray] + 8'(advanced_last[ray]);
      end
    end
  end

  // REGFILE OFFERS
  // A found successor goes into the register of the regfile offer that was searched, or into a
  // free register when a response offer was searched.
  logic [1:0]        rf_offer_valid_d;
  logic [1:0][7:0]   rf_offer_slot_d;
  logic [1:0][6:0]   rf_offer_ray_d;
  logic [1:0][7:0]   rf_offer_seq_d;
  logic [1:0]        load_successor;

  always_comb begin
    load_successor[0] = search_done && found && (chosen[0] || (chosen[2] && !rf_offer_valid_q[0]));
    load_successor[1] = search_done && found
                        && (chosen[1] || (chosen[2] && rf_offer_valid_q[0] && !rf_offer_valid_q[1]));
    for (int index = 0; index < 2; index++) begin
      if (load_successor[index]) begin
        rf_offer_valid_d[index] = 1'b1;
        rf_offer_slot_d[index] = found_slot;
        rf_offer_ray_d[index] = key_ray;
        rf_offer_seq_d[index] = key_seq;
      end else begin
        rf_offer_valid_d[index] = rf_offer_valid_q[index] && !pick[index];
        rf_offer_slot_d[index] = rf_offer_slot_q[index];
        rf_offer_ray_d[index] = rf_offer_ray_q[index];
        rf_offer_seq_d[index] = rf_offer_seq_q[index];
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
    rf_offer_slot_q <= rf_offer_slot_d;
    rf_offer_ray_q <= rf_offer_ray_d;
    rf_offer_seq_q <= rf_offer_seq_d;
    for (int index = 0; index < 2; index++) begin
      rf_offer_seq_next_q[index] <= rf_offer_seq_d[index] + 8'd1;
    end
  end

  // The read port goes to the searched regfile offer only when its lane has room, otherwise a
  // replay may use it.
  always_comb begin
    commit_read = 2'b00;
    commit_index = '0;
    for (int half = 0; half < 2; half++) begin
      for (int index = 0; index < 2; index++) begin
        if (searched[index] && offer_lane_open[index] && rf_offer_slot_q[index][7] == 1'(half)) begin
          commit_read[half] = 1'b1;
          commit_index[half] = rf_offer_slot_q[index][6:0];
        end
      end
    end
  end

  // PICK STAGE
  // Direct results wait here for one cycle, as long as a regfile commit takes to read.
  logic [3:0][103:0] direct_stage_q;   // {slot, tag, ray, data}
  logic [3:0][2:0]   pick_source_d;
  logic [3:0][6:0]   pick_ray_d;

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
      stage_q <= {response_slot[slice], response_tag[slice], response_ray[slice], response_data[slice]};
    end

    assign direct_stage_q[slice] = stage_q;
  end

  always_ff @(posedge clk) begin
    rf_stage_slot_q <= rf_offer_slot_q;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pick_source_d[lane] = 3'd0;
      pick_ray_d[lane] = 7'd0;
      for (int offer = 0; offer < 6; offer++) begin
        if (lane_grant[lane][offer]) begin
          pick_source_d[lane] = pick_source_d[lane] | 3'(offer);
          pick_ray_d[lane] = pick_ray_d[lane] | offer_ray[offer];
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
    pick_ray_q <= pick_ray_d;
  end

  // EAST LANES
  logic [3:0][95:0]  lane_push_data;
  logic [3:0]        lane_departs;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (pick_source_q[lane] < 3'd2) begin
        lane_push_data[lane] = read_data[rf_stage_slot_q[pick_source_q[lane][0]][7]];
        freed_slot[lane] = rf_stage_slot_q[pick_source_q[lane][0]];
      end else begin
        lane_push_data[lane] = direct_stage_q[2'(pick_source_q[lane] - 3'd2)][95:0];
        freed_slot[lane] = direct_stage_q[2'(pick_source_q[lane] - 3'd2)][103:96];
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
  logic [3:0][1:0] preferred_lane_d;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [1:0] candidate;
      preferred_lane_d[slice] = 2'(slice);
      for (int step = 3; step >= 0; step--) begin
        candidate = 2'(slice + step);
        if (lane_space_d[candidate]) begin
          preferred_lane_d[slice] = candidate;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    preferred_lane_q <= preferred_lane_d;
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
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int index = 0; index < 2; index++) begin
        assert (!rf_offer_valid_q[index]
                || (done_q[rf_offer_slot_q[index][7]][rf_offer_slot_q[index][6:0]]
                    && rf_offer_seq_q[index] == commit_seq_q[rf_offer_ray_q[index]]
                                               + 8'(advanced_last[rf_offer_ray_q[index]])));
      end
      for (int half = 0; half < 2; half++) begin
        assert (!(parked_last_q[half] && done_q[half][park_index_q[half]]));
        assert ((key_match[half] & (key_match[half] - 128'd1)) == 128'd0);
      end
      assert (!(pick[0] && pick[1]));
      for (int offer = 0; offer < 6; offer++) begin
        assert ((held_lane[offer] & (held_lane[offer] - 4'd1)) == 4'd0);
        for (int other = 0; other < 6; other++) begin
          assert (!(other != offer && offer_base[offer] && offer_base[other]
                    && offer_ray[offer] == offer_ray[other]));
        end
      end
      for (int slice = 0; slice < 4; slice++) begin
        assert (!(pick[slice + 2] && direct_flagged[slice] && !searched[slice + 2]));
        assert (!(response_valid[slice] && response_kind[slice] == 2'b11));
        assert (!(response_valid[slice] && next_q[slice][0] != (distance_q[slice][0] == 8'd0)));
        assert (!(response_valid[slice] && second_q[slice][0] != (distance_q[slice][0] == 8'd1)));
        assert (!(response_valid[slice] && !is_wake[slice]
                  && distance_q[slice][0] != response_seq[slice] - commit_seq_q[response_ray[slice]]
                                             - 8'(advanced_last[response_ray[slice]])));
      end
    end
  end

endmodule
