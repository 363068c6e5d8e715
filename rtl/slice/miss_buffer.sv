// Fully associative miss buffer: entry allocation, merging, fill capture, installs and line requests.
module miss_buffer #(
  parameter int MISS_BUFFER_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FILLS
  input  logic         fill_valid,
  input  logic [4:0]   fill_entry,
  input  logic [127:0] fill_data,

  // LINE REQUESTS
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [4:0]   miss_entry,
  output logic [31:0]  miss_prim,

  // EVENTS
  output logic         fill_taken,
  output logic         fill_dropped,

  // S1
  input  logic         s1_lookup,
  input  logic         s1_replay,
  input  logic         s1_install,
  input  logic [31:0]  s1_prim,
  input  logic [4:0]   s1_entry,
  input  logic         s1_tag_hit,
  output logic         s1_entry_hit,
  output logic         s1_entry_miss,
  output logic [4:0]   s1_result_entry,

  // S2
  input  logic         s2_replay,
  output logic [111:0] entry_record,

  // INSTALL CANDIDATE
  output logic         install_valid,
  output logic [4:0]   install_entry,
  output logic [31:0]  install_prim,
  input  logic         install_take,

  // ADMISSION
  output logic [5:0]   free_entries
);

  localparam int N = MISS_BUFFER_ENTRIES;

  // ENTRY STATE
  logic [N-1:0]   allocated_q;
  logic [N-1:0]   pending_q;
  logic [N-1:0]   landed_q;
  logic [N-1:0]   installed_q;
  logic [8:0]     waiters_q [N];
  logic [31:0]    prim_q [N];
  logic [111:0]   record_q [N];
  logic [N-1:0]   prim_clk;
  logic [N-1:0]   record_clk;

  // FILL INPUT REGISTER
  logic           fill_valid_q;
  logic [4:0]     fill_entry_q;
  logic [111:0]   fill_record_q;

  // S1 MATCH
  logic [N-1:0]   match;
  logic           match_any;
  logic           match_landed;
  logic [4:0]     match_entry;
  logic [N-1:0]   free_onehot;
  logic [4:0]     free_entry;
  logic           lookup_missed_tags;
  logic           join_pending;
  logic           allocate;
  logic [N-1:0]   s1_entry_onehot;

  // PER-ENTRY EVENTS
  logic [N-1:0]   allocate_onehot;
  logic [N-1:0]   join_onehot;
  logic [N-1:0]   fill_onehot;
  logic [N-1:0]   install_onehot;
  logic [N-1:0]   release_onehot;
  logic [N-1:0]   last_release_onehot;

  // S2 READ SELECT
  logic [N-1:0]   select_d;
  logic [N-1:0]   select_q;

  // QUEUES
  logic           install_fifo_valid;
  logic [4:0]     install_fifo_entry;
  logic           install_load;
  logic [31:0]    install_fifo_prim;
  logic           install_valid_q;
  logic [4:0]     install_entry_q;
  logic [31:0]    install_prim_q;
  logic           request_fifo_valid;
  logic [4:0]     request_fifo_entry;
  logic [31:0]    request_fifo_prim;
  logic           request_load;
  logic           miss_valid_q;
  logic [4:0]     miss_entry_q;
  logic [31:0]    miss_prim_q;
  logic [5:0]     free_q;
  logic           fill_taken_q;
  logic           fill_dropped_q;

  // FILL INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry_q <= fill_entry;
    fill_record_q <= fill_data[111:0];
  end

  // S1 MATCH
  // The entry allocated by the op one cycle ahead is written at the end of its S1, so
  // the CAM seen here already holds it and no bypass is needed.
  always_comb begin
    match_entry = 5'd0;
    free_entry = 5'd0;
    free_onehot = '0;
    s1_entry_onehot = '0;
    for (int entry = 0; entry < N; entry++) begin
      match[entry] = allocated_q[entry] & (prim_q[entry] == s1_prim);
      if (match[entry]) begin
        match_entry = match_entry | 5'(entry);
      end
      s1_entry_onehot[entry] = s1_entry == 5'(entry);
    end
    for (int entry = N - 1; entry >= 0; entry--) begin
      if (!allocated_q[entry]) begin
        free_onehot = '0;
        free_onehot[entry] = 1'b1;
        free_entry = 5'(entry);
      end
    end
  end

  assign match_any = |match;
  assign match_landed = |(match & landed_q);
  assign lookup_missed_tags = s1_lookup & ~s1_tag_hit;
  assign s1_entry_hit = lookup_missed_tags & match_landed;
  assign join_pending = lookup_missed_tags & match_any & ~match_landed;
  assign allocate = lookup_missed_tags & ~match_any;
  assign s1_entry_miss = join_pending | allocate;
  assign s1_result_entry = match_any ? match_entry : free_entry;

  // PER-ENTRY EVENTS
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      allocate_onehot[entry] = allocate & free_onehot[entry];
      join_onehot[entry] = join_pending & match[entry];
      fill_onehot[entry] = fill_valid_q & (fill_entry_q == 5'(entry)) & pending_q[entry];
      install_onehot[entry] = s1_install & s1_entry_onehot[entry];
      release_onehot[entry] = s2_replay & select_q[entry];
      last_release_onehot[entry] = release_onehot[entry] & (waiters_q[entry] == 9'd1);
    end
  end

  // ENTRY STATE
  // An entry is freed by the replay that brings its waiter count to zero. Replays only
  // follow the WAKE, so an entry that still accepts joins is never about to be freed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_q <= '0;
      pending_q <= '0;
      landed_q <= '0;
      installed_q <= '0;
      for (int entry = 0; entry < N; entry++) begin
        waiters_q[entry] <= 9'd0;
      end
    end else begin
      allocated_q <= (allocated_q | allocate_onehot) & ~last_release_onehot;
      pending_q <= (pending_q | allocate_onehot) & ~fill_onehot;
      landed_q <= (landed_q | fill_onehot) & ~allocate_onehot & ~last_release_onehot;
      installed_q <= (installed_q | install_onehot) & ~allocate_onehot & ~last_release_onehot;
      for (int entry = 0; entry < N; entry++) begin
        if (allocate_onehot[entry]) begin
          waiters_q[entry] <= 9'd1;
        end else if (join_onehot[entry]) begin
          waiters_q[entry] <= waiters_q[entry] + 9'd1;
        end else if (release_onehot[entry]) begin
          waiters_q[entry] <= waiters_q[entry] - 9'd1;
        end
      end
    end
  end

  // ENTRY PRIMITIVE AND RECORD
  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    clock_gate u_prim_gate (
      .clk         (clk),
      .enable      (allocate_onehot[entry]),
      .test_enable (scan_en),
      .gated_clk   (prim_clk[entry])
    );

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (fill_onehot[entry]),
      .test_enable (scan_en),
      .gated_clk   (record_clk[entry])
    );

    logic [31:0]  prim_stored_q;
    logic [111:0] record_stored_q;

    always_ff @(posedge prim_clk[entry]) begin
      prim_stored_q <= s1_prim;
    end

    always_ff @(posedge record_clk[entry]) begin
      record_stored_q <= fill_record_q;
    end

    assign prim_q[entry] = prim_stored_q;
    assign record_q[entry] = record_stored_q;
  end

  // S2 READ SELECT
  // Lookups served from entry data, replays and installs read the entry record in S2.
  assign select_d = ({N{s1_entry_hit}} & match) | ({N{s1_replay | s1_install}} & s1_entry_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      select_q <= select_d;
    end
  end

  always_comb begin
    entry_record = 112'd0;
    for (int entry = 0; entry < N; entry++) begin
      entry_record = entry_record | ({112{select_q[entry]}} & record_q[entry]);
    end
  end

  // FREE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= 6'(N);
    end else if (allocate && !(|last_release_onehot)) begin
      free_q <= free_q - 6'd1;
    end else if (!allocate && (|last_release_onehot)) begin
      free_q <= free_q + 6'd1;
    end
  end

  assign free_entries = free_q;

  // FILL EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_taken_q <= 1'b0;
      fill_dropped_q <= 1'b0;
    end else begin
      fill_taken_q <= |fill_onehot;
      fill_dropped_q <= fill_valid_q & ~(|fill_onehot);
    end
  end

  assign fill_taken = fill_taken_q;
  assign fill_dropped = fill_dropped_q;

  // INSTALL QUEUE
  // Installs are issued in the order in which their fills were taken.
  entry_fifo #(
    .DEPTH (N)
  ) u_install_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (|fill_onehot),
    .push_entry (fill_entry_q),
    .head_valid (install_fifo_valid),
    .head_entry (install_fifo_entry),
    .pop        (install_load)
  );

  always_comb begin
    install_fifo_prim = 32'd0;
    for (int entry = 0; entry < N; entry++) begin
      if (install_fifo_entry == 5'(entry)) begin
        install_fifo_prim = prim_q[entry];
      end
    end
  end

  assign install_load = install_fifo_valid & (~install_valid_q | install_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid_q <= 1'b0;
    end else if (install_load) begin
      install_valid_q <= 1'b1;
    end else if (install_take) begin
      install_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (install_load) begin
      install_entry_q <= install_fifo_entry;
      install_prim_q <= install_fifo_prim;
    end
  end

  assign install_valid = install_valid_q;
  assign install_entry = install_entry_q;
  assign install_prim = install_prim_q;

  // LINE REQUESTS
  entry_fifo #(
    .DEPTH (N)
  ) u_request_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (allocate),
    .push_entry (free_entry),
    .head_valid (request_fifo_valid),
    .head_entry (request_fifo_entry),
    .pop        (request_load & request_fifo_valid)
  );

  always_comb begin
    request_fifo_prim = 32'd0;
    for (int entry = 0; entry < N; entry++) begin
      if (request_fifo_entry == 5'(entry)) begin
        request_fifo_prim = prim_q[entry];
      end
    end
  end

  assign request_load = ~miss_valid_q | miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
    end else if (request_load) begin
      miss_valid_q <= request_fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      miss_entry_q <= request_fifo_entry;
      miss_prim_q <= request_fifo_prim;
    end
  end

  assign miss_valid = miss_valid_q;
  assign miss_entry = miss_entry_q;
  assign miss_prim = miss_prim_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!allocate || (|free_onehot));
      assert (!s1_lookup || ((match & (match - 1'b1)) == '0));
      assert ((release_onehot & ~installed_q) == '0);
      assert ((release_onehot & join_onehot) == '0);
      assert (!s1_replay || (int'(s1_entry) < N));
      assert (int'(free_q) <= N);
    end
  end

endmodule
