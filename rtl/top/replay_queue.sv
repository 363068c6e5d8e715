// Slot payload regfiles, waiting lists of parked misses, and replay scheduling.
module replay_queue #(
  parameter int MISS_BUFFER_ENTRIES = 8   // as in the slice
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PARKING
  input  logic [1:0]            park_valid,
  input  logic [1:0][6:0]       park_index,
  input  logic [1:0][95:0]      park_data,
  input  logic [1:0]            park_miss,
  input  logic [1:0][1:0]       park_slice,

  // WAKES
  input  logic [3:0]            wake_valid,
  input  logic [3:0][4:0]       wake_entry,

  // COMMIT READS
  input  logic [1:0]            commit_read,
  input  logic [1:0][6:0]       commit_index,
  output logic [1:0][95:0]      read_data,
  output logic [1:0]            replay_urgent,

  // REPLAYS TO SLICES 0 AND 1
  input  logic [1:0]            west_space,
  output logic [1:0]            west_reserve,
  output logic [1:0]            west_push,
  output logic [100:0]          west_push_data,   // {tag, seq, ray, b2, b1, entry, slot}

  // REPLAYS TO SLICES 2 AND 3
  output logic [1:0]            rpl_valid,
  input  logic [1:0]            rpl_ready,
  output logic [1:0][100:0]     rpl_payload
);

  localparam int ENTRY_BITS = $clog2(MISS_BUFFER_ENTRIES);

  function automatic logic [MISS_BUFFER_ENTRIES-1:0] entry_decode(input logic [4:0] entry);
    return MISS_BUFFER_ENTRIES'(1) << entry[ENTRY_BITS-1:0];
  endfunction

  // WAITING LISTS
  // Each miss buffer entry of each slice has a list of the slots parked on it. A parked miss is
  // pushed at the head, and its regfile word keeps the old head as its link. Two parks in one cycle
  // come from two slices, so they never meet on one list.
  logic [3:0][MISS_BUFFER_ENTRIES-1:0]        head_valid_q;
  logic [3:0][MISS_BUFFER_ENTRIES-1:0][7:0]   head_slot_q;
  logic [3:0][MISS_BUFFER_ENTRIES-1:0]        woken_q;
  logic [1:0][8:0]                            park_link;    // {valid, slot}
  logic [1:0][ENTRY_BITS-1:0]                 park_entry;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      park_entry[half] = park_data[half][64 +: ENTRY_BITS];
      park_link[half] = {head_valid_q[park_slice[half]][park_entry[half]],
                         head_slot_q[park_slice[half]][park_entry[half]]};
    end
  end

  // Each slice walks one list at a time. Its pointer takes the list of a woken entry, chosen
  // round-robin, and follows the links as the replays are read.
  logic [3:0]                   chain_valid_q;
  logic [3:0][7:0]              chain_slot_q;
  logic [3:0][ENTRY_BITS-1:0]   last_taken_q;
  logic [3:0]                   take;
  logic [3:0][ENTRY_BITS-1:0]   take_entry;
  logic [3:0]                   busy;            // a replay read of the slice is in flight
  logic [1:0]                   issue_valid_q;
  logic [1:0][1:0]              issue_slice_q;
  logic [1:0][6:0]              issue_index_q;
  logic [1:0][63:0]             read_low;
  logic [1:0][63:0]             read_high;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      busy[slice] = 1'b0;
      for (int half = 0; half < 2; half++) begin
        if (issue_valid_q[half] && issue_slice_q[half] == 2'(slice)) begin
          busy[slice] = 1'b1;
        end
      end
      take[slice] = !chain_valid_q[slice] && !busy[slice] && |woken_q[slice];
      take_entry[slice] = last_taken_q[slice];
      for (int step = MISS_BUFFER_ENTRIES; step >= 1; step--) begin
        logic [ENTRY_BITS-1:0] candidate;
        candidate = last_taken_q[slice] + ENTRY_BITS'(step);
        if (woken_q[slice][candidate]) begin
          take_entry[slice] = candidate;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= '0;
      woken_q <= '0;
      chain_valid_q <= '0;
      last_taken_q <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int entry = 0; entry < MISS_BUFFER_ENTRIES; entry++) begin
          if (wake_valid[slice] && wake_entry[slice][ENTRY_BITS-1:0] == ENTRY_BITS'(entry)) begin
            woken_q[slice][entry] <= 1'b1;
          end
          if (take[slice] && take_entry[slice] == ENTRY_BITS'(entry)) begin
            woken_q[slice][entry] <= 1'b0;
            head_valid_q[slice][entry] <= 1'b0;
          end
          for (int half = 0; half < 2; half++) begin
            if (park_valid[half] && park_miss[half] && park_slice[half] == 2'(slice)
                && park_entry[half] == ENTRY_BITS'(entry)) begin
              head_valid_q[slice][entry] <= 1'b1;
            end
          end
        end
        if (take[slice]) begin
          chain_valid_q[slice] <= 1'b1;
          last_taken_q[slice] <= take_entry[slice];
        end
        for (int half = 0; half < 2; half++) begin
          if (issue_valid_q[half] && issue_slice_q[half] == 2'(slice)) begin
            chain_valid_q[slice] <= read_high[half][40];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (take[slice]) begin
        chain_slot_q[slice] <= head_slot_q[slice][take_entry[slice]];
      end
      for (int half = 0; half < 2; half++) begin
        if (issue_valid_q[half] && issue_slice_q[half] == 2'(slice)) begin
          chain_slot_q[slice] <= read_high[half][39:32];
        end
      end
    end
  end

  // Head registers, one clock gate each. Two parks in a cycle come from two slices, so an entry
  // takes at most one of them.
  for (genvar slice = 0; slice < 4; slice++) begin : g_head
    for (genvar entry = 0; entry < MISS_BUFFER_ENTRIES; entry++) begin : g_entry
      logic [1:0] hit;
      logic       head_clk;
      logic [7:0] slot_q;

      for (genvar half = 0; half < 2; half++) begin : g_half
        assign hit[half] = park_valid[half] && park_miss[half] && park_slice[half] == 2'(slice)
                           && park_entry[half] == ENTRY_BITS'(entry);
      end

      clock_gate u_head_gate (
        .clk         (clk),
        .enable      (|hit),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      always_ff @(posedge head_clk) begin
        slot_q <= hit[1] ? {1'b1, park_index[1]} : {1'b0, park_index[0]};
      end

      assign head_slot_q[slice][entry] = slot_q;
    end
  end

  // WRITE STAGE
  // Parked responses are written one edge after they leave their response queue. Nothing reads a
  // slot until two edges after it was parked, so the regfile never has to bypass.
  logic [1:0]        write_valid_q;
  logic [1:0][6:0]   write_index_q;
  logic [1:0][95:0]  write_data_q;
  logic [1:0][8:0]   write_link_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= park_valid;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_write_stage
    logic         write_clk;
    logic [6:0]   index_q;
    logic [95:0]  data_q;
    logic [8:0]   link_q;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (park_valid[half]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    // A parked result has no link, and its high word ends at bit 31.
    always_ff @(posedge write_clk) begin
      index_q <= park_index[half];
      data_q <= park_data[half];
      link_q <= park_link[half] & {9{park_miss[half]}};
    end

    assign write_index_q[half] = index_q;
    assign write_data_q[half] = data_q;
    assign write_link_q[half] = link_q;
  end

  // REPLAY READS
  // Slices 0 and 1 may read from half 0 in even cycles and from half 1 in odd cycles, and slices
  // 2 and 3 the other way round, so each half serves one replay per cycle and each pair of slices
  // receives at most one. A commit read goes first. A pair kept from the port by commits in three
  // of its turns in a row gets the port in its next turn.
  logic               toggle_q;
  logic [3:0]         replay_space;
  logic [3:0]         replay_reserve;
  logic [1:0]         east_space;
  logic [1:0]         replay_wanted;
  logic [1:0]         replay_select;
  logic [1:0][1:0]    replay_slice;
  logic [1:0][6:0]    replay_index;
  logic [1:0][1:0][1:0] turn_waits_q;  // per half: waits of the other pair, then of the pair in turn
  logic [1:0][1:0]    turn_waits;       // the pair in turn, after this cycle
  logic [1:0]         second_first_q;   // the pair's second slice goes first when both are ready

  assign replay_space = {east_space, west_space};
  assign west_reserve = replay_reserve[1:0];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [1:0] pair;
      logic [1:0] ready_slice;
      pair = 2'(half) ^ {1'b0, toggle_q};
      for (int member = 0; member < 2; member++) begin
        int slice;
        slice = 2 * pair + member;
        ready_slice[member] = chain_valid_q[slice] && !busy[slice] && replay_space[slice]
                              && chain_slot_q[slice][7] == 1'(half);
      end
      if (ready_slice[0] && (!ready_slice[1] || !second_first_q[half])) begin
        replay_slice[half] = 2'(2 * pair);
      end else begin
        replay_slice[half] = 2'(2 * pair + 1);
      end
      replay_wanted[half] = |ready_slice;
      replay_index[half] = chain_slot_q[replay_slice[half]][6:0];
      replay_select[half] = replay_wanted[half] && !commit_read[half];

      // Waits are counted in the pair's own turns only, so the urgent turn is one in which it
      // may read.
      if (replay_wanted[half] && commit_read[half]) begin
        turn_waits[half] = turn_waits_q[half][0] + 2'd1;
      end else begin
        turn_waits[half] = 2'd0;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      replay_reserve[slice] = 1'b0;
      for (int half = 0; half < 2; half++) begin
        if (replay_select[half] && replay_slice[half] == 2'(slice)) begin
          replay_reserve[slice] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
      second_first_q <= '0;
      turn_waits_q <= '0;
      replay_urgent <= '0;
    end else begin
      toggle_q <= !toggle_q;
      for (int half = 0; half < 2; half++) begin
        if (replay_select[half]) begin
          second_first_q[half] <= !replay_slice[half][0];
        end
        // The two pairs take turns on the half, so the counts swap at every edge.
        turn_waits_q[half] <= {turn_waits[half], turn_waits_q[half][1]};
        replay_urgent[half] <= turn_waits_q[half][1] == 2'd3;
      end
    end
  end

  // REGFILES
  // Regfiles 0 and 1 hold the low and high halves of slots 0-127, regfiles 2 and 3 those of
  // slots 128-255. A parked miss keeps its link in bits 40:32 of the high half.
  for (genvar half = 0; half < 2; half++) begin : g_regfile
    logic       read_enable;
    logic [6:0] read_address;

    assign read_enable = commit_read[half] || replay_select[half];
    assign read_address = commit_read[half] ? commit_index[half] : replay_index[half];

    slot_regfile u_low (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_low[half]),
      .write_enable  (write_valid_q[half]),
      .write_address (write_index_q[half]),
      .write_data    (write_data_q[half][63:0])
    );

    slot_regfile u_high (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_high[half]),
      .write_enable  (write_valid_q[half]),
      .write_address (write_index_q[half]),
      .write_data    ({23'd0, write_link_q[half], write_data_q[half][95:64]})
    );

    assign read_data[half] = {read_high[half][31:0], read_low[half]};
  end

  // REPLAY ISSUE
  // The payload, and the entry that a parked miss stored beside it, come from the regfile read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= '0;
    end else begin
      issue_valid_q <= replay_select;
    end
  end

  always_ff @(posedge clk) begin
    issue_index_q <= replay_index;
    issue_slice_q <= replay_slice;
  end

  logic [3:0]         replay_push;
  logic [1:0][100:0]  half_payload;
  logic               west_half;        // the half whose replay goes west

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_payload[half] = {read_high[half][28:5], read_low[half], read_high[half][4:0], 1'(half),
                            issue_index_q[half]};
    end
    for (int slice = 0; slice < 4; slice++) begin
      replay_push[slice] = 1'b0;
      for (int half = 0; half < 2; half++) begin
        if (issue_valid_q[half] && issue_slice_q[half] == 2'(slice)) begin
          replay_push[slice] = 1'b1;
        end
      end
    end
  end

  // The issue registers are one cycle behind the toggle that chose the half.
  assign west_half = !toggle_q;
  assign west_push = replay_push[1:0];
  assign west_push_data = half_payload[west_half];

  // REPLAY REGISTERS OF SLICES 2 AND 3
  for (genvar slice = 0; slice < 2; slice++) begin : g_replay
    logic [0:0][100:0]  unused_replay_entries;
    logic               replay_entries;
    logic               replay_departs;
    logic [1:0]         replay_count_d;

    assign replay_departs = rpl_valid[slice] && rpl_ready[slice];

    port_queue #(
      .WIDTH (101),
      .DEPTH (1)
    ) u_replay_register (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (replay_push[slice + 2]),
      .push_data   (half_payload[!west_half]),
      .pop         (replay_departs),
      .head_valid  (rpl_valid[slice]),
      .head_data   (rpl_payload[slice]),
      .entry_valid (replay_entries),
      .entry_data  (unused_replay_entries)
    );

    assign replay_count_d = 2'(replay_entries) + 2'(replay_push[slice + 2]) - 2'(replay_departs);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        east_space[slice] <= 1'b0;
      end else begin
        east_space[slice] <= replay_count_d == 2'd0 && !replay_reserve[slice + 2];
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        assert (!(take[slice] && !head_valid_q[slice][take_entry[slice]]));
        assert (!(wake_valid[slice] && wake_entry[slice] >= 5'(MISS_BUFFER_ENTRIES)));
      end
      for (int half = 0; half < 2; half++) begin
        assert (!(park_valid[half] && park_miss[half] && park_data[half][68:64] >= 5'(MISS_BUFFER_ENTRIES)));
        for (int slice = 0; slice < 4; slice++) begin
          assert (!(park_valid[half] && park_miss[half] && take[slice] && park_slice[half] == 2'(slice)
                    && take_entry[slice] == park_entry[half]));
        end
      end
      assert (!(issue_valid_q[0] && issue_valid_q[1] && issue_slice_q[0] == issue_slice_q[1]));
      assert ((replay_urgent & commit_read) == 2'b00);
    end
  end

endmodule
