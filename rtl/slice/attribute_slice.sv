// One slice: tag lookup, attribute records, miss buffer and interpolation.
module attribute_slice #(
  parameter int MISS_BUFFER_ENTRIES = 8
) (
  input  logic           clk_core,
  input  logic           rst_core_n,

  // LOOKUPS
  input  logic           req_valid,
  output logic           req_ready,
  input  logic [7:0]     req_slot,
  input  logic [6:0]     req_ray,
  input  logic [7:0]     req_seq,
  input  logic [8:0]     req_tag,
  input  logic [31:0]    req_prim,
  input  logic [31:0]    req_b1,
  input  logic [31:0]    req_b2,

  // REPLAYS
  input  logic           rpl_valid,
  output logic           rpl_ready,
  input  logic [7:0]     rpl_slot,
  input  logic [6:0]     rpl_ray,
  input  logic [7:0]     rpl_seq,
  input  logic [8:0]     rpl_tag,
  input  logic [4:0]     rpl_entry,
  input  logic [31:0]    rpl_b1,
  input  logic [31:0]    rpl_b2,

  // RESPONSES
  output logic           rsp_valid,
  input  logic           rsp_ready,
  output logic [1:0]     rsp_kind,
  output logic [7:0]     rsp_slot,
  output logic [6:0]     rsp_ray,
  output logic [7:0]     rsp_seq,
  output logic [8:0]     rsp_tag,
  output logic [4:0]     rsp_entry,
  output logic [79:0]    rsp_data,

  // FILLS
  input  logic           fill_valid,
  input  logic [4:0]     fill_entry,
  input  logic [127:0]   fill_data,

  // LINE REQUESTS
  output logic           miss_valid,
  input  logic           miss_ready,
  output logic [4:0]     miss_entry,
  output logic [31:0]    miss_prim,

  // EVENTS
  output logic           ctl_hit,
  output logic           ctl_miss,
  output logic           ctl_fill_taken,
  output logic           ctl_fill_dropped,

  // SCAN
  input  logic           scan_en,
  input  logic [9:0]     scan_in,
  output logic [9:0]     scan_out
);

  localparam logic [1:0] KIND_HIT = 2'b00;
  localparam logic [1:0] KIND_MISS = 2'b01;
  localparam logic [1:0] KIND_WAKE = 2'b10;
  localparam int RESPONSE_CREDITS = 10;

  logic         rst_n;

  // S0
  logic         issue_lookup;
  logic         issue_replay;
  logic         issue_install;
  logic [31:0]  issue_prim;
  logic [31:0]  issue_ticket;   // {tag, seq, ray, slot}
  logic [4:0]   issue_entry;
  logic [31:0]  issue_b1;
  logic [31:0]  issue_b2;
  logic         install_valid;
  logic [4:0]   install_entry;
  logic [31:0]  install_prim;
  logic         install_take;
  logic [5:0]   free_entries;
  logic         response_taken;

  // S1
  logic         s1_lookup_q;
  logic         s1_replay_q;
  logic         s1_install_q;
  logic [31:0]  s1_prim_q;
  logic [31:0]  s1_ticket_q;
  logic [4:0]   s1_entry_q;
  logic [63:0]  s1_barycentric_q;     // {b2, b1}, returned with a MISS
  logic         tag_hit;
  logic [1:0]   hit_way;
  logic [1:0]   victim_way;
  logic         entry_hit;
  logic         entry_miss;
  logic [4:0]   result_entry;
  logic [1:0]   s1_kind;
  logic [4:0]   s1_response_entry;

  // S2
  logic         s2_valid_q;
  logic         s2_lookup_q;
  logic         s2_replay_q;
  logic         s2_install_q;
  logic         s2_from_memory_q;
  logic         s2_from_entry_q;
  logic [1:0]   s2_kind_q;
  logic [6:0]   s2_set_q;
  logic [1:0]   s2_way_q;
  logic [31:0]  s2_ticket_q;
  logic [4:0]   s2_entry_q;
  logic [63:0]  s2_barycentric_q;
  logic [111:0] entry_record;

  // S3
  logic         s3_valid_q;
  logic         s3_install_q;
  logic         s3_from_memory_q;
  logic         s3_from_entry_q;
  logic         s3_way_high_q;
  logic [6:0]   s3_set_q;
  logic [1:0]   s3_kind_q;
  logic [31:0]  s3_ticket_q;
  logic [4:0]   s3_entry_q;
  logic [63:0]  s3_barycentric_q;
  logic [111:0] record;

  // S4 TO S8
  logic [8:4]   tail_valid_q;
  logic [1:0]   tail_kind_q [8:4];
  logic [31:0]  tail_ticket_q [8:4];
  logic [4:0]   tail_entry_q [8:4];
  logic [63:0]  tail_barycentric_q [8:4];
  logic [63:0]  miss_barycentric;
  logic [79:0]  result_data;
  logic [31:0]  result_u;
  logic [31:0]  result_v;
  logic [1:0]   result_alpha;
  logic [13:0]  result_flags;

  // EVENTS
  logic         ctl_hit_q;
  logic         ctl_miss_q;

  assign rst_n = rst_core_n;

  // INPUT AND ARBITRATION
  slice_input #(
    .MISS_BUFFER_ENTRIES (MISS_BUFFER_ENTRIES),
    .RESPONSE_CREDITS    (RESPONSE_CREDITS)
  ) u_slice_input (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_slot       (req_slot),
    .req_ray        (req_ray),
    .req_seq        (req_seq),
    .req_tag        (req_tag),
    .req_prim       (req_prim),
    .req_b1         (req_b1),
    .req_b2         (req_b2),
    .rpl_valid      (rpl_valid),
    .rpl_ready      (rpl_ready),
    .rpl_slot       (rpl_slot),
    .rpl_ray        (rpl_ray),
    .rpl_seq        (rpl_seq),
    .rpl_tag        (rpl_tag),
    .rpl_entry      (rpl_entry),
    .rpl_b1         (rpl_b1),
    .rpl_b2         (rpl_b2),
    .install_valid  (install_valid),
    .install_entry  (install_entry),
    .install_prim   (install_prim),
    .install_take   (install_take),
    .s1_lookup      (s1_lookup_q),
    .s1_install     (s1_install_q),
    .s2_install     (s2_install_q),
    .s2_set         (s2_set_q),
    .s3_install     (s3_install_q),
    .s3_set         (s3_set_q),
    .free_entries   (free_entries),
    .response_taken (response_taken),
    .issue_lookup   (issue_lookup),
    .issue_replay   (issue_replay),
    .issue_install  (issue_install),
    .issue_prim     (issue_prim),
    .issue_ticket   (issue_ticket),
    .issue_entry    (issue_entry),
    .issue_b1       (issue_b1),
    .issue_b2       (issue_b2)
  );

  // S1 REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s1_lookup_q <= 1'b0;
      s1_replay_q <= 1'b0;
      s1_install_q <= 1'b0;
    end else begin
      s1_lookup_q <= issue_lookup;
      s1_replay_q <= issue_replay;
      s1_install_q <= issue_install;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_prim_q <= issue_prim;
    s1_ticket_q <= issue_ticket;
    s1_entry_q <= issue_entry;
    s1_barycentric_q <= {issue_b2, issue_b1};
  end

  // TAGS
  tag_array u_tag_array (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_enable (issue_lookup | issue_install),
    .read_set    (issue_prim[6:0]),
    .s1_lookup   (s1_lookup_q),
    .s1_install  (s1_install_q),
    .s1_set      (s1_prim_q[6:0]),
    .s1_tag      (s1_prim_q[31:7]),
    .tag_hit     (tag_hit),
    .hit_way     (hit_way),
    .victim_way  (victim_way)
  );

  // MISS BUFFER
  miss_buffer #(
    .MISS_BUFFER_ENTRIES (MISS_BUFFER_ENTRIES)
  ) u_miss_buffer (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_entry      (miss_entry),
    .miss_prim       (miss_prim),
    .fill_taken      (ctl_fill_taken),
    .fill_dropped    (ctl_fill_dropped),
    .s1_lookup       (s1_lookup_q),
    .s1_replay       (s1_replay_q),
    .s1_install      (s1_install_q),
    .s1_prim         (s1_prim_q),
    .s1_entry        (s1_entry_q),
    .s1_tag_hit      (tag_hit),
    .s1_entry_hit    (entry_hit),
    .s1_entry_miss   (entry_miss),
    .s1_result_entry (result_entry),
    .s2_replay       (s2_replay_q),
    .entry_record    (entry_record),
    .install_valid   (install_valid),
    .install_entry   (install_entry),
    .install_prim    (install_prim),
    .install_take    (install_take),
    .free_entries    (free_entries)
  );

  // S1 OUTCOME
  // A lookup that hits the tags or landed entry data returns HIT. A replay returns HIT
  // from its entry and an install returns WAKE. A HIT carries entry 0.
  always_comb begin
    if (s1_install_q) begin
      s1_kind = KIND_WAKE;
    end else if (s1_lookup_q && entry_miss) begin
      s1_kind = KIND_MISS;
    end else begin
      s1_kind = KIND_HIT;
    end
  end

  always_comb begin
    if (s1_install_q) begin
      s1_response_entry = s1_entry_q;
    end else if (s1_lookup_q && entry_miss) begin
      s1_response_entry = result_entry;
    end else begin
      s1_response_entry = 5'd0;
    end
  end

  // S2 REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_lookup_q <= 1'b0;
      s2_replay_q <= 1'b0;
      s2_install_q <= 1'b0;
      s2_from_memory_q <= 1'b0;
      s2_from_entry_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_lookup_q | s1_replay_q | s1_install_q;
      s2_lookup_q <= s1_lookup_q;
      s2_replay_q <= s1_replay_q;
      s2_install_q <= s1_install_q;
      s2_from_memory_q <= s1_lookup_q & tag_hit;
      s2_from_entry_q <= entry_hit | s1_replay_q;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_kind_q <= s1_kind;
    s2_set_q <= s1_prim_q[6:0];
    s2_way_q <= s1_install_q ? victim_way : hit_way;
    s2_ticket_q <= s1_ticket_q;
    s2_entry_q <= s1_response_entry;
    s2_barycentric_q <= s1_barycentric_q;
  end

  // RECORDS
  attribute_array u_attribute_array (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .s2_read        (s2_from_memory_q),
    .s2_write       (s2_install_q),
    .s2_from_entry  (s2_from_entry_q),
    .s2_set         (s2_set_q),
    .s2_way         (s2_way_q),
    .entry_record   (entry_record),
    .s3_from_memory (s3_from_memory_q),
    .s3_from_entry  (s3_from_entry_q),
    .s3_way_high    (s3_way_high_q),
    .record         (record)
  );

  // S3 REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
      s3_install_q <= 1'b0;
      s3_from_memory_q <= 1'b0;
      s3_from_entry_q <= 1'b0;
      ctl_hit_q <= 1'b0;
      ctl_miss_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
      s3_install_q <= s2_install_q;
      s3_from_memory_q <= s2_from_memory_q;
      s3_from_entry_q <= s2_from_entry_q;
      ctl_hit_q <= s2_lookup_q & (s2_kind_q == KIND_HIT);
      ctl_miss_q <= s2_lookup_q & (s2_kind_q == KIND_MISS);
    end
  end

  always_ff @(posedge clk_core) begin
    s3_way_high_q <= s2_way_q[1];
    s3_set_q <= s2_set_q;
    s3_kind_q <= s2_kind_q;
    s3_ticket_q <= s2_ticket_q;
    s3_entry_q <= s2_entry_q;
    s3_barycentric_q <= s2_barycentric_q;
  end

  // S4 TO S8
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tail_valid_q <= '0;
    end else begin
      tail_valid_q <= {tail_valid_q[7:4], s3_valid_q};
    end
  end

  always_ff @(posedge clk_core) begin
    tail_kind_q[4] <= s3_kind_q;
    tail_ticket_q[4] <= s3_ticket_q;
    tail_entry_q[4] <= s3_entry_q;
    tail_barycentric_q[4] <= s3_barycentric_q;
    for (int stage = 5; stage <= 8; stage++) begin
      tail_kind_q[stage] <= tail_kind_q[stage-1];
      tail_ticket_q[stage] <= tail_ticket_q[stage-1];
      tail_entry_q[stage] <= tail_entry_q[stage-1];
      tail_barycentric_q[stage] <= tail_barycentric_q[stage-1];
    end
  end

  // INTERPOLATION
  interpolator u_interpolator (
    .clk      (clk_core),
    .b1       (issue_b1),
    .b2       (issue_b2),
    .record   (record),
    .s7_clear (~(tail_valid_q[7] & (tail_kind_q[7] == KIND_HIT))),
    .u        (result_u),
    .v        (result_v),
    .alpha    (result_alpha),
    .flags    (result_flags)
  );

  // RESPONSES
  // A MISS carries the lookup's barycentrics back, so that the top can replay it. The
  // interpolator clears its result for anything but a HIT, so the two are ORed.
  assign miss_barycentric = (tail_kind_q[8] == KIND_MISS) ? tail_barycentric_q[8] : 64'd0;
  assign result_data[79:64] = (tail_kind_q[8] == KIND_HIT) ? {result_flags, result_alpha} : 16'd0;
  assign result_data[63:32] = result_v | miss_barycentric[63:32];
  assign result_data[31:0] = result_u | miss_barycentric[31:0];

  slice_output #(
    .QUEUE_DEPTH (RESPONSE_CREDITS)
  ) u_slice_output (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .result_valid   (tail_valid_q[8]),
    .result_kind    (tail_kind_q[8]),
    .result_ticket  (tail_ticket_q[8]),
    .result_entry   (tail_entry_q[8]),
    .result_data    (result_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_kind       (rsp_kind),
    .rsp_slot       (rsp_slot),
    .rsp_ray        (rsp_ray),
    .rsp_seq        (rsp_seq),
    .rsp_tag        (rsp_tag),
    .rsp_entry      (rsp_entry),
    .rsp_data       (rsp_data),
    .response_taken (response_taken)
  );

  // EVENTS AND SCAN
  assign ctl_hit = ctl_hit_q;
  assign ctl_miss = ctl_miss_q;
  assign scan_out = 10'd0;

endmodule
