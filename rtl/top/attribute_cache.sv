// Any-hit leaf attribute cache: four slices beneath the shared band.
module attribute_cache (
  // CLOCKS AND RESETS
  input  logic           clk_core,
  input  logic           clk_ring,
  input  logic           rst_core_n,
  input  logic           rst_ring_n,

  // WEST: CANDIDATES
  input  logic [3:0]     cand_valid,
  output logic [3:0]     cand_ready,
  input  logic [447:0]   cand_data,

  // EAST: RESULTS
  output logic [3:0]     res_valid,
  input  logic [3:0]     res_ready,
  output logic [383:0]   res_data,

  // NORTH: L1
  output logic           l1_req_valid,
  output logic [39:0]    l1_req_data,
  input  logic           l1_credit,
  output logic           l1_credit_ready,
  input  logic           l1_fill_valid,
  input  logic [7:0]     l1_fill_tag,
  input  logic [127:0]   l1_fill_data,

  // SOUTHWEST: REGISTER RING
  input  logic           ring_in_valid,
  input  logic [15:0]    ring_in_data,
  output logic           ring_out_valid,
  output logic [15:0]    ring_out_data,

  // SCAN
  input  logic           scan_en,
  input  logic [47:0]    scan_in,
  output logic [47:0]    scan_out
);

  // RESETS
  logic  core_rst_n;
  logic  ring_rst_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (clk_ring),
    .async_rst_n (rst_ring_n),
    .sync_rst_n  (ring_rst_n)
  );

  // One more flop per slice, so the reset crosses to each slice in a cycle of its own. The reset
  // input clears it as it clears the synchronizer, because a plain flop that powered up at 1 would
  // let the slices run on their power-up state at the first edge.
  logic [3:0]  slice_rst_n_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slice_rst_n_q <= 4'b0000;
    end else begin
      slice_rst_n_q <= {4{core_rst_n}};
    end
  end

  // SLICE PORTS
  logic [3:0]         slice_req_valid;
  logic [3:0]         slice_req_ready;
  logic [3:0][127:0]  slice_req_payload;
  logic [3:0]         slice_rpl_valid;
  logic [3:0]         slice_rpl_ready;
  logic [3:0][100:0]  slice_rpl_payload;
  logic [3:0]         slice_rsp_valid;
  logic [3:0]         slice_rsp_ready;
  logic [3:0][1:0]    slice_rsp_kind;
  logic [3:0][7:0]    slice_rsp_slot;
  logic [3:0][6:0]    slice_rsp_ray;
  logic [3:0][7:0]    slice_rsp_seq;
  logic [3:0][8:0]    slice_rsp_tag;
  logic [3:0][4:0]    slice_rsp_entry;
  logic [3:0][79:0]   slice_rsp_data;
  logic [3:0]         slice_fill_valid;
  logic [4:0]         slice_fill_entry;
  logic [127:0]       slice_fill_data;
  logic [3:0]         slice_miss_valid;
  logic [3:0]         slice_miss_ready;
  logic [3:0][4:0]    slice_miss_entry;
  logic [3:0][31:0]   slice_miss_prim;
  logic [3:0]         slice_ctl_hit;
  logic [3:0]         slice_ctl_miss;
  logic [3:0]         slice_ctl_fill_taken;
  logic [3:0]         slice_ctl_fill_dropped;
  logic [3:0][9:0]    slice_scan_out;

  // WEST
  logic               admit_stop;
  logic [3:0]         head_valid;
  logic [3:0][1:0]    head_slice;
  logic [3:0][127:0]  head_request;
  logic [3:0]         head_taken;
  logic [3:0]         freed_valid;
  logic [3:0][7:0]    freed_slot;
  logic [8:0]         slots_used;

  candidate_input u_candidate_input (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_data    (cand_data),
    .admit_stop   (admit_stop),
    .head_valid   (head_valid),
    .head_slice   (head_slice),
    .head_request (head_request),
    .head_taken   (head_taken),
    .freed_valid  (freed_valid),
    .freed_slot   (freed_slot),
    .slots_used   (slots_used)
  );

  // DISTRIBUTION
  logic [1:0]         replay_reserve;
  logic [1:0]         replay_space;
  logic [1:0]         replay_push;
  logic [100:0]       replay_push_data;

  distributor u_distributor (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_slice       (head_slice),
    .head_request     (head_request),
    .head_taken       (head_taken),
    .req_valid        (slice_req_valid),
    .req_ready        (slice_req_ready),
    .req_payload      (slice_req_payload),
    .replay_reserve   (replay_reserve),
    .replay_space     (replay_space),
    .replay_push      (replay_push),
    .replay_push_data (replay_push_data),
    .rpl_valid        (slice_rpl_valid[1:0]),
    .rpl_ready        (slice_rpl_ready[1:0]),
    .rpl_payload      (slice_rpl_payload[1:0])
  );

  // ORDERING
  logic [1:0]         park_valid;
  logic [1:0][6:0]    park_index;
  logic [1:0][95:0]   park_data;
  logic [1:0]         park_miss;
  logic [1:0][1:0]    park_slice;
  logic [3:0]         wake_valid;
  logic [3:0][4:0]    wake_entry;
  logic [1:0]         replay_urgent;
  logic [1:0]         commit_read;
  logic [1:0][6:0]    commit_index;
  logic [1:0][95:0]   read_data;
  logic [1:0]         park_count;
  logic [1:0]         rfcommit_count;

  ordering_table u_ordering_table (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rsp_valid      (slice_rsp_valid),
    .rsp_ready      (slice_rsp_ready),
    .rsp_kind       (slice_rsp_kind),
    .rsp_slot       (slice_rsp_slot),
    .rsp_ray        (slice_rsp_ray),
    .rsp_seq        (slice_rsp_seq),
    .rsp_tag        (slice_rsp_tag),
    .rsp_entry      (slice_rsp_entry),
    .rsp_data       (slice_rsp_data),
    .park_valid     (park_valid),
    .park_index     (park_index),
    .park_data      (park_data),
    .park_miss      (park_miss),
    .park_slice     (park_slice),
    .wake_valid     (wake_valid),
    .wake_entry     (wake_entry),
    .commit_read    (commit_read),
    .commit_index   (commit_index),
    .read_data      (read_data),
    .replay_urgent  (replay_urgent),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .freed_valid    (freed_valid),
    .freed_slot     (freed_slot),
    .park_count     (park_count),
    .rfcommit_count (rfcommit_count)
  );

  replay_queue u_replay_queue (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .park_valid       (park_valid),
    .park_index       (park_index),
    .park_data        (park_data),
    .park_miss        (park_miss),
    .park_slice       (park_slice),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .commit_read      (commit_read),
    .commit_index     (commit_index),
    .read_data        (read_data),
    .replay_urgent    (replay_urgent),
    .west_space       (replay_space),
    .west_reserve     (replay_reserve),
    .west_push        (replay_push),
    .west_push_data   (replay_push_data),
    .rpl_valid        (slice_rpl_valid[3:2]),
    .rpl_ready        (slice_rpl_ready[3:2]),
    .rpl_payload      (slice_rpl_payload[3:2])
  );

  // NORTH
  logic [5:0]  credits;
  logic        fill_dropped;

  miss_arbiter u_miss_arbiter (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .miss_valid      (slice_miss_valid),
    .miss_ready      (slice_miss_ready),
    .miss_entry      (slice_miss_entry),
    .miss_prim       (slice_miss_prim),
    .l1_req_valid    (l1_req_valid),
    .l1_req_data     (l1_req_data),
    .l1_credit       (l1_credit),
    .l1_credit_ready (l1_credit_ready),
    .credits         (credits)
  );

  fill_router u_fill_router (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .l1_fill_valid (l1_fill_valid),
    .l1_fill_tag   (l1_fill_tag),
    .l1_fill_data  (l1_fill_data),
    .fill_valid    (slice_fill_valid),
    .fill_entry    (slice_fill_entry),
    .fill_data     (slice_fill_data),
    .fill_dropped  (fill_dropped)
  );

  // SLICE EVENTS
  logic [3:0]  hit_q;
  logic [3:0]  miss_q;
  logic [3:0]  fill_taken_q;
  logic [3:0]  fill_dropped_q;
  logic [2:0]  hit_events;
  logic [2:0]  miss_events;
  logic [2:0]  fill_events;

  // No reset in front of these, so that the slice pins reach a flop directly. The slices enter
  // reset with the band and leave it a cycle later, so the flops are cleared before the counters
  // leave theirs.
  always_ff @(posedge clk_core) begin
    hit_q <= slice_ctl_hit;
    miss_q <= slice_ctl_miss;
    fill_taken_q <= slice_ctl_fill_taken;
    fill_dropped_q <= slice_ctl_fill_dropped;
  end

  assign hit_events = 3'(hit_q[0]) + 3'(hit_q[1]) + 3'(hit_q[2]) + 3'(hit_q[3]);
  assign miss_events = 3'(miss_q[0]) + 3'(miss_q[1]) + 3'(miss_q[2]) + 3'(miss_q[3]);
  assign fill_events = 3'(fill_taken_q[0]) + 3'(fill_taken_q[1]) + 3'(fill_taken_q[2]) + 3'(fill_taken_q[3]);

  // REGISTER RING
  logic         access_request;
  logic [6:0]   access_address;
  logic         access_write;
  logic [15:0]  access_write_data;
  logic         access_ack;
  logic [15:0]  access_read_data;

  ring_node u_ring_node (
    .clk               (clk_ring),
    .rst_n             (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_active       (core_rst_n),
    .access_request    (access_request),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_ack        (access_ack),
    .access_read_data  (access_read_data)
  );

  csr_block u_csr_block (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .ring_reset_n       (rst_ring_n),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_ack         (access_ack),
    .access_read_data   (access_read_data),
    .hit_events         (hit_events),
    .miss_events        (miss_events),
    .fill_events        (fill_events),
    .park_events        (park_count),
    .rfcommit_events    (rfcommit_count),
    .fill_dropped_event (fill_dropped || |fill_dropped_q),
    .credits            (credits),
    .slots_used         (slots_used),
    .admit_stop         (admit_stop)
  );

  // SLICES
  attribute_slice u_slice0 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_rst_n_q[0]),
    .req_valid        (slice_req_valid[0]),
    .req_ready        (slice_req_ready[0]),
    .req_slot         (slice_req_payload[0][7:0]),
    .req_prim         (slice_req_payload[0][39:8]),
    .req_b1           (slice_req_payload[0][71:40]),
    .req_b2           (slice_req_payload[0][103:72]),
    .req_ray          (slice_req_payload[0][110:104]),
    .req_seq          (slice_req_payload[0][118:111]),
    .req_tag          (slice_req_payload[0][127:119]),
    .rpl_valid        (slice_rpl_valid[0]),
    .rpl_ready        (slice_rpl_ready[0]),
    .rpl_slot         (slice_rpl_payload[0][7:0]),
    .rpl_entry        (slice_rpl_payload[0][12:8]),
    .rpl_b1           (slice_rpl_payload[0][44:13]),
    .rpl_b2           (slice_rpl_payload[0][76:45]),
    .rpl_ray          (slice_rpl_payload[0][83:77]),
    .rpl_seq          (slice_rpl_payload[0][91:84]),
    .rpl_tag          (slice_rpl_payload[0][100:92]),
    .rsp_valid        (slice_rsp_valid[0]),
    .rsp_ready        (slice_rsp_ready[0]),
    .rsp_kind         (slice_rsp_kind[0]),
    .rsp_slot         (slice_rsp_slot[0]),
    .rsp_ray          (slice_rsp_ray[0]),
    .rsp_seq          (slice_rsp_seq[0]),
    .rsp_tag          (slice_rsp_tag[0]),
    .rsp_entry        (slice_rsp_entry[0]),
    .rsp_data         (slice_rsp_data[0]),
    .fill_valid       (slice_fill_valid[0]),
    .fill_entry       (slice_fill_entry),
    .fill_data        (slice_fill_data),
    .miss_valid       (slice_miss_valid[0]),
    .miss_ready       (slice_miss_ready[0]),
    .miss_entry       (slice_miss_entry[0]),
    .miss_prim        (slice_miss_prim[0]),
    .ctl_hit          (slice_ctl_hit[0]),
    .ctl_miss         (slice_ctl_miss[0]),
    .ctl_fill_taken   (slice_ctl_fill_taken[0]),
    .ctl_fill_dropped (slice_ctl_fill_dropped[0]),
    .scan_en          (scan_en),
    .scan_in          (10'd0),
    .scan_out         (slice_scan_out[0])
  );

  attribute_slice u_slice1 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_rst_n_q[1]),
    .req_valid        (slice_req_valid[1]),
    .req_ready        (slice_req_ready[1]),
    .req_slot         (slice_req_payload[1][7:0]),
    .req_prim         (slice_req_payload[1][39:8]),
    .req_b1           (slice_req_payload[1][71:40]),
    .req_b2           (slice_req_payload[1][103:72]),
    .req_ray          (slice_req_payload[1][110:104]),
    .req_seq          (slice_req_payload[1][118:111]),
    .req_tag          (slice_req_payload[1][127:119]),
    .rpl_valid        (slice_rpl_valid[1]),
    .rpl_ready        (slice_rpl_ready[1]),
    .rpl_slot         (slice_rpl_payload[1][7:0]),
    .rpl_entry        (slice_rpl_payload[1][12:8]),
    .rpl_b1           (slice_rpl_payload[1][44:13]),
    .rpl_b2           (slice_rpl_payload[1][76:45]),
    .rpl_ray          (slice_rpl_payload[1][83:77]),
    .rpl_seq          (slice_rpl_payload[1][91:84]),
    .rpl_tag          (slice_rpl_payload[1][100:92]),
    .rsp_valid        (slice_rsp_valid[1]),
    .rsp_ready        (slice_rsp_ready[1]),
    .rsp_kind         (slice_rsp_kind[1]),
    .rsp_slot         (slice_rsp_slot[1]),
    .rsp_ray          (slice_rsp_ray[1]),
    .rsp_seq          (slice_rsp_seq[1]),
    .rsp_tag          (slice_rsp_tag[1]),
    .rsp_entry        (slice_rsp_entry[1]),
    .rsp_data         (slice_rsp_data[1]),
    .fill_valid       (slice_fill_valid[1]),
    .fill_entry       (slice_fill_entry),
    .fill_data        (slice_fill_data),
    .miss_valid       (slice_miss_valid[1]),
    .miss_ready       (slice_miss_ready[1]),
    .miss_entry       (slice_miss_entry[1]),
    .miss_prim        (slice_miss_prim[1]),
    .ctl_hit          (slice_ctl_hit[1]),
    .ctl_miss         (slice_ctl_miss[1]),
    .ctl_fill_taken   (slice_ctl_fill_taken[1]),
    .ctl_fill_dropped (slice_ctl_fill_dropped[1]),
    .scan_en          (scan_en),
    .scan_in          (10'd0),
    .scan_out         (slice_scan_out[1])
  );

  attribute_slice u_slice2 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_rst_n_q[2]),
    .req_valid        (slice_req_valid[2]),
    .req_ready        (slice_req_ready[2]),
    .req_slot         (slice_req_payload[2][7:0]),
    .req_prim         (slice_req_payload[2][39:8]),
    .req_b1           (slice_req_payload[2][71:40]),
    .req_b2           (slice_req_payload[2][103:72]),
    .req_ray          (slice_req_payload[2][110:104]),
    .req_seq          (slice_req_payload[2][118:111]),
    .req_tag          (slice_req_payload[2][127:119]),
    .rpl_valid        (slice_rpl_valid[2]),
    .rpl_ready        (slice_rpl_ready[2]),
    .rpl_slot         (slice_rpl_payload[2][7:0]),
    .rpl_entry        (slice_rpl_payload[2][12:8]),
    .rpl_b1           (slice_rpl_payload[2][44:13]),
    .rpl_b2           (slice_rpl_payload[2][76:45]),
    .rpl_ray          (slice_rpl_payload[2][83:77]),
    .rpl_seq          (slice_rpl_payload[2][91:84]),
    .rpl_tag          (slice_rpl_payload[2][100:92]),
    .rsp_valid        (slice_rsp_valid[2]),
    .rsp_ready        (slice_rsp_ready[2]),
    .rsp_kind         (slice_rsp_kind[2]),
    .rsp_slot         (slice_rsp_slot[2]),
    .rsp_ray          (slice_rsp_ray[2]),
    .rsp_seq          (slice_rsp_seq[2]),
    .rsp_tag          (slice_rsp_tag[2]),
    .rsp_entry        (slice_rsp_entry[2]),
    .rsp_data         (slice_rsp_data[2]),
    .fill_valid       (slice_fill_valid[2]),
    .fill_entry       (slice_fill_entry),
    .fill_data        (slice_fill_data),
    .miss_valid       (slice_miss_valid[2]),
    .miss_ready       (slice_miss_ready[2]),
    .miss_entry       (slice_miss_entry[2]),
    .miss_prim        (slice_miss_prim[2]),
    .ctl_hit          (slice_ctl_hit[2]),
    .ctl_miss         (slice_ctl_miss[2]),
    .ctl_fill_taken   (slice_ctl_fill_taken[2]),
    .ctl_fill_dropped (slice_ctl_fill_dropped[2]),
    .scan_en          (scan_en),
    .scan_in          (10'd0),
    .scan_out         (slice_scan_out[2])
  );

  attribute_slice u_slice3 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_rst_n_q[3]),
    .req_valid        (slice_req_valid[3]),
    .req_ready        (slice_req_ready[3]),
    .req_slot         (slice_req_payload[3][7:0]),
    .req_prim         (slice_req_payload[3][39:8]),
    .req_b1           (slice_req_payload[3][71:40]),
    .req_b2           (slice_req_payload[3][103:72]),
    .req_ray          (slice_req_payload[3][110:104]),
    .req_seq          (slice_req_payload[3][118:111]),
    .req_tag          (slice_req_payload[3][127:119]),
    .rpl_valid        (slice_rpl_valid[3]),
    .rpl_ready        (slice_rpl_ready[3]),
    .rpl_slot         (slice_rpl_payload[3][7:0]),
    .rpl_entry        (slice_rpl_payload[3][12:8]),
    .rpl_b1           (slice_rpl_payload[3][44:13]),
    .rpl_b2           (slice_rpl_payload[3][76:45]),
    .rpl_ray          (slice_rpl_payload[3][83:77]),
    .rpl_seq          (slice_rpl_payload[3][91:84]),
    .rpl_tag          (slice_rpl_payload[3][100:92]),
    .rsp_valid        (slice_rsp_valid[3]),
    .rsp_ready        (slice_rsp_ready[3]),
    .rsp_kind         (slice_rsp_kind[3]),
    .rsp_slot         (slice_rsp_slot[3]),
    .rsp_ray          (slice_rsp_ray[3]),
    .rsp_seq          (slice_rsp_seq[3]),
    .rsp_tag          (slice_rsp_tag[3]),
    .rsp_entry        (slice_rsp_entry[3]),
    .rsp_data         (slice_rsp_data[3]),
    .fill_valid       (slice_fill_valid[3]),
    .fill_entry       (slice_fill_entry),
    .fill_data        (slice_fill_data),
    .miss_valid       (slice_miss_valid[3]),
    .miss_ready       (slice_miss_ready[3]),
    .miss_entry       (slice_miss_entry[3]),
    .miss_prim        (slice_miss_prim[3]),
    .ctl_hit          (slice_ctl_hit[3]),
    .ctl_miss         (slice_ctl_miss[3]),
    .ctl_fill_taken   (slice_ctl_fill_taken[3]),
    .ctl_fill_dropped (slice_ctl_fill_dropped[3]),
    .scan_en          (scan_en),
    .scan_in          (10'd0),
    .scan_out         (slice_scan_out[3])
  );

  // SCAN
  // Chains are inserted after synthesis, so the outputs stay low until then.
  assign scan_out = 48'd0;

endmodule
