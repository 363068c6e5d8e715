// Slot payload regfiles, parked misses, wakes and replay scheduling.
module replay_queue (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PARKING
  input  logic [1:0]            park_valid,
  input  logic [1:0][6:0]       park_index,
  input  logic [1:0][95:0]      park_data,
  input  logic [1:0]            park_miss,

  // WAKES
  input  logic [255:0]          wake_match,   // slots whose key equals the registered WAKE
  input  logic [255:0][1:0]     slot_slice,

  // COMMIT READS
  input  logic [1:0]            commit_read,
  input  logic [1:0][6:0]       commit_index,
  output logic [1:0][95:0]      read_data,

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

  // Index of the lowest set bit, with the two tag bits of that bit alongside, so that the slice
  // of the chosen slot is known as early as its index.
  function automatic logic [9:0] lowest_index(input logic [127:0] bits, input logic [127:0][1:0] tags);
    logic [15:0]      group_any;
    logic [15:0][2:0] group_low;
    logic [15:0][1:0] group_tag;
    logic [3:0]       group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = 3'd0;
      group_tag[g] = 2'd0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g + b]) begin
          group_low[g] = 3'(b);
          group_tag[g] = tags[8*g + b];
        end
      end
    end
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {|group_any, group_tag[group], group, group_low[group]};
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

  // WRITE STAGE
  // Parked responses are written one edge after they leave their response register, and the
  // parked state follows from the same registers. The ordering table writes the slot's key on the
  // same edge from its own registered park, and compares it with a WAKE one edge after the WAKE
  // left its response queue. A WAKE leaves at least one cycle after every MISS of its entry, so it
  // meets them parked. Nothing reads
  // a slot until two edges after it was parked, so the regfile never has to bypass.
  logic [1:0]        write_valid_q;
  logic [1:0][6:0]   write_index_q;
  logic [1:0][95:0]  write_data_q;
  logic [1:0]        write_miss_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= park_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_miss_q <= park_miss;
  end

  for (genvar half = 0; half < 2; half++) begin : g_write_stage
    logic         write_clk;
    logic [6:0]   index_q;
    logic [95:0]  data_q;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (park_valid[half]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      index_q <= park_index[half];
      data_q <= park_data[half];
    end

    assign write_index_q[half] = index_q;
    assign write_data_q[half] = data_q;
  end

  // PARKED SLOTS
  logic [255:0]       parked_q;
  logic [255:0]       woken_q;
  logic [255:0]       parked_d;
  logic [255:0]       woken_d;
  logic               toggle_q;
  logic [1:0][3:0]    slice_allowed;
  logic [1:0]         replay_select;
  logic [1:0][6:0]    replay_index;
  logic [1:0][1:0]    replay_slice;
  logic [3:0]         replay_space;
  logic [3:0]         replay_reserve;
  logic [1:0]         east_space;

  assign replay_space = {east_space, west_space};
  assign west_reserve = replay_reserve[1:0];

  // Each slice takes replays from one half per cycle, and the halves swap every cycle.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int slice = 0; slice < 4; slice++) begin
        slice_allowed[half][slice] = replay_space[slice] && ((slice / 2) == (half ^ int'(toggle_q)));
      end
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [127:0] eligible;
      logic [9:0]   chosen;
      for (int index = 0; index < 128; index++) begin
        eligible[index] = woken_q[128*half + index] && slice_allowed[half][slot_slice[128*half + index]];
      end
      chosen = lowest_index(eligible, slot_slice[128*half +: 128]);
      replay_select[half] = chosen[9] && !commit_read[half];
      replay_slice[half] = chosen[8:7];
      replay_index[half] = chosen[6:0];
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

  logic [255:0]  parked_select;
  logic [255:0]  replayed_select;
  logic [255:0]  woken_now;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      parked_select[128*half +: 128] = index_decode(write_index_q[half])
                                       & {128{write_valid_q[half] && write_miss_q[half]}};
      replayed_select[128*half +: 128] = index_decode(replay_index[half]) & {128{replay_select[half]}};
    end
    for (int slot = 0; slot < 256; slot++) begin
      woken_now[slot] = parked_q[slot] && wake_match[slot];
    end
    parked_d = (parked_q & ~woken_now) | parked_select;
    woken_d = (woken_q & ~replayed_select) | woken_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_q <= '0;
      woken_q <= '0;
      toggle_q <= 1'b0;
    end else begin
      parked_q <= parked_d;
      woken_q <= woken_d;
      toggle_q <= !toggle_q;
    end
  end

  // REGFILES
  // Regfiles 0 and 1 hold the low and high halves of slots 0-127, regfiles 2 and 3 those of
  // slots 128-255. A commit read goes before a replay.
  logic [1:0][63:0]  read_low;
  logic [1:0][63:0]  read_high;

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
      .write_data    ({32'd0, write_data_q[half][95:64]})
    );

    assign read_data[half] = {read_high[half][31:0], read_low[half]};
  end

  // REPLAY ISSUE
  // The payload, and the entry that a parked miss stored beside it, come from the regfile read.
  logic [1:0]       issue_valid_q;
  logic [1:0][6:0]  issue_index_q;
  logic [1:0][1:0]  issue_slice_q;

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
      for (int half = 0; half < 2; half++) begin
        assert (!(write_valid_q[half] && write_miss_q[half] && (parked_q[{1'(half), write_index_q[half]}]
                                                                || woken_q[{1'(half), write_index_q[half]}])));
      end
      assert (!(issue_valid_q[0] && issue_valid_q[1] && issue_slice_q[0] == issue_slice_q[1]));
    end
  end

endmodule
