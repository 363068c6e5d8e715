`timescale 1ns/1ps

module attribute_cache_tb;
  import attribute_cache_tb_pkg::*;

  // DUT PORTS
  logic           clk_core = 1'b0;
  logic           clk_ring = 1'b0;
  logic           rst_core_n = 1'b1;
  logic           rst_ring_n = 1'b1;
  logic [3:0]     cand_valid = '0;
  logic [3:0]     cand_ready;
  logic [447:0]   cand_data = '0;
  logic [3:0]     res_valid;
  logic [3:0]     res_ready = '0;
  logic [383:0]   res_data;
  logic           l1_req_valid;
  logic [39:0]    l1_req_data;
  logic           l1_credit = 1'b0;
  logic           l1_credit_ready;
  logic           l1_fill_valid = 1'b0;
  logic [7:0]     l1_fill_tag = '0;
  logic [127:0]   l1_fill_data = '0;
  logic           ring_in_valid = 1'b0;
  logic [15:0]    ring_in_data = '0;
  logic           ring_out_valid;
  logic [15:0]    ring_out_data;
  logic           scan_en = 1'b0;
  logic [47:0]    scan_in = '0;
  logic [47:0]    scan_out;

  attribute_cache dut (.*);

  // REGISTER MAP
  localparam logic [6:0] REG_ID       = 7'h00;
  localparam logic [6:0] REG_CONTROL  = 7'h01;
  localparam logic [6:0] REG_STATUS   = 7'h02;
  localparam logic [6:0] REG_CREDITS  = 7'h03;
  localparam logic [6:0] REG_SLOTS    = 7'h04;
  localparam logic [6:0] REG_HIT      = 7'h05;
  localparam logic [6:0] REG_MISS     = 7'h06;
  localparam logic [6:0] REG_FILL     = 7'h07;
  localparam logic [6:0] REG_PARK     = 7'h08;
  localparam logic [6:0] REG_RFCOMMIT = 7'h09;
  localparam logic [6:0] REG_SCRATCH  = 7'h0A;

  localparam logic [1:0] OP_READ     = 2'b01;
  localparam logic [1:0] OP_WRITE    = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  localparam logic [15:0] STATUS_IDLE = 16'h0100;

  // CLOCKS
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // POWER-ON RESET
  // Both resets fall 0.1 ns after time zero, before the first edge of either clock, as a
  // power-on reset does: the reset synchronizers clear their flops on that falling edge, whatever
  // state they powered up in. A reset that started low would give the simulators no edge.
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  // The ring clock starts at an odd offset so that its edges drift against the core clock.
  initial begin
    #1.337;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // RUN STATE
  string       test_name = "hits";
  int unsigned seed = 1;
  logic [31:0] salt = 32'h0;
  int          errors = 0;
  int unsigned cycle = 0;
  int unsigned watchdog_us = 60;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // WEST STIMULUS
  stimulus_t   lane_queue [4][$];
  candidate_t  lane_cand [4];
  rate_t       lane_rate [4];
  logic [3:0]  lane_busy = '0;
  bit          lockstep = 1'b0;
  int          special_percent = 15;
  logic [8:0]  next_tag [128];

  // SCOREBOARD
  expected_t   expected [128][$];
  int          in_flight = 0;
  int unsigned accepted_total = 0;
  int unsigned results_total = 0;
  int unsigned lookups = 0;                // since the last core reset or counter clear
  int unsigned last_east_cycle [128];
  bit          ray_taken [128];
  bit          rate_failed [128];        // one report per burst
  int          worst_latency [4] = '{default: 0};
  int          latency_of_prim [logic [31:0]];   // of the last result of each primitive
  bit          admit_stop_check = 1'b0;
  int unsigned window_start = 0;
  int unsigned window_end = 0;
  int unsigned window_count = 0;
  int          east_count = 0;               // handshakes in this cycle so far
  int          east_count_previous = 0;      // handshakes in the cycle before
  int unsigned east_window_start = 0;
  int unsigned east_window_end = 0;
  int unsigned east_window_count = 0;
  int          ray_queued [128];           // pushed and not yet accepted
  int unsigned accepted_after_reset = 0;

  // RATE CHECKS
  // Without contention a hit leaves within HIT_LATENCY cycles of its west handshake. A paced ray's
  // result must leave in the cycle after its ray's previous result once it is HIT_LATENCY cycles
  // old, because a ray commits one result per cycle, parked or not.
  localparam int HIT_LATENCY = 16;
  bit          latency_check = 1'b0;
  int          late_results = 0;
  int          worst_late = 0;               // worst latency while latency_check is set
  string       first_late = "";
  bit          paced [128];
  bit          paced_started [128];
  int          paced_gaps = 0;
  bit          reset_watch_enabled = 1'b0;
  bit          reset_watch = 1'b0;
  int          length_percent = 100;

  // EAST POLICY
  int          ready_percent [4] = '{default: 100};
  int          stall_lane = -1;
  int unsigned stall_end = 0;
  logic [3:0]  east_wait = '0;
  result_t     east_held [4];

  // L1 MODEL
  typedef struct packed {
    logic [7:0]  tag;
    logic [31:0] prim;
    logic [31:0] due;
  } request_t;

  typedef struct packed {
    logic [7:0]   tag;
    logic [127:0] data;
    logic [31:0]  due;
  } fill_t;

  request_t    l1_pending [$];
  fill_t       fill_inject [$];
  bit          tag_waiting [256];
  bit          prim_waiting [logic [31:0]];
  int          requests_of_prim [logic [31:0]];
  bit          prim_seen [logic [31:0]];
  bit          prim_held [logic [31:0]];
  bit          hold_all_fills = 1'b0;
  int          l1_capacity = 32;
  int          credit_pool = 0;
  int          credit_owed = 0;
  bit          credit_hold = 1'b0;
  int          credit_percent = 60;
  int          credits_given = 0;          // since the last core reset
  int          requests_seen = 0;
  int          fill_delay_min = 4;
  int          fill_delay_max = 60;
  int          fills_taken = 0;            // since the last core reset or counter clear
  int          waiting_in_slice [4] = '{default: 0};
  int          peak_waiting [4] = '{default: 0};
  int          duplicate_gap = 0;
  int unsigned credit_ready_cycle = 0;     // first cycle with l1_credit_ready high after a reset
  int unsigned first_credit_cycle = 0;
  bit          fill_dropped_expected = 1'b0;
  logic [7:0]  stale_tags [$];

  // CORE RESET CONTROL
  int          reset_hold = 0;
  bit          core_reset_tb = 1'b1;       // the bench treats the core as in reset
  bit          core_quiet = 1'b1;          // flushed, nothing presented, L1 held
  int unsigned reset_fall = 0;
  int unsigned reset_rise = 10;
  int unsigned core_flushes = 0;

  // PRIMITIVE POOLS
  logic [31:0] warm_pool [4][$];
  logic [127:0] record_override [logic [31:0]];   // records chosen by a test, not hashed
  int          set_count [4][128];
  bit          prim_known [logic [31:0]];

  // RANDOM VALUES
  function automatic logic [31:0] unit_float();
    logic [23:0] r;
    int top;
    r = 24'($urandom);
    if (r == 0) return 32'h0;
    top = 23;
    while (!r[top]) top--;
    return {1'b0, 8'(top + 103), 23'(r << (23 - top))};
  endfunction

  function automatic logic [31:0] special_float();
    case ($urandom_range(15))
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return ONE;
      3: return 32'hBF80_0000;
      4: return {1'($urandom), 8'h00, 23'($urandom)};
      5: return {1'($urandom), 8'h01, 23'($urandom)};
      6: return 32'h7F80_0000;
      7: return 32'hFF80_0000;
      8: return {1'($urandom), 8'hFF, 23'($urandom) | 23'h1};
      9: return {1'($urandom), 8'(8'd1 + 8'($urandom_range(40))), 23'($urandom)};
      10: return {1'($urandom), 8'(8'd200 + 8'($urandom_range(54))), 23'($urandom)};
      11: return 32'h3F7F_FFFF;
      12: return {1'b0, 8'(8'd96 + 8'($urandom_range(30))), 23'($urandom)};
      default: return $urandom;
    endcase
  endfunction

  function automatic void random_barycentrics(output logic [31:0] b1, output logic [31:0] b2);
    if ($urandom_range(99) < special_percent) begin
      b1 = $urandom_range(1) ? special_float() : unit_float();
      b2 = $urandom_range(1) ? special_float() : unit_float();
    end else begin
      b1 = unit_float();
      b2 = unit_float();
      if (b2[30:23] > 8'd1) b2[30:23] = b2[30:23] - 8'd1;
    end
  endfunction

  // a primitive never used before, in a set of the slice holding fewer than limit primitives
  function automatic logic [31:0] fresh_prim(input int slice, input int limit);
    logic [31:0] prim;
    int set;
    do begin
      set = $urandom_range(127);
      prim = make_prim(2'(slice), 7'(set), $urandom);
    end while (set_count[slice][set] >= limit || prim_known.exists(prim));
    set_count[slice][set]++;
    prim_known[prim] = 1'b1;
    return prim;
  endfunction

  function automatic logic [31:0] fresh_prim_in_set(input int slice, input int set);
    logic [31:0] prim;
    do prim = make_prim(2'(slice), 7'(set), $urandom);
    while (prim_known.exists(prim));
    set_count[slice][set]++;
    prim_known[prim] = 1'b1;
    return prim;
  endfunction

  function automatic logic [127:0] record_of(input logic [31:0] prim);
    if (record_override.exists(prim)) return record_override[prim];
    return make_record(prim, salt);
  endfunction

  // a new primitive whose record the test gives
  function automatic logic [31:0] chosen_prim(input int slice, input logic [127:0] record);
    logic [31:0] prim;
    prim = fresh_prim(slice, 4);
    record_override[prim] = record;
    return prim;
  endfunction

  function automatic logic [31:0] warm_prim(input int slice);
    return warm_pool[slice][$urandom_range(warm_pool[slice].size() - 1)];
  endfunction

  // STIMULUS QUEUES
  function automatic void push_candidate(input int lane, input int ray, input logic [31:0] prim,
                                         input rate_t rate = RATE_FREE);
    stimulus_t s;
    s.bubble = 1'b0;
    s.rate = rate;
    s.cand.ray = 7'(ray);
    s.cand.prim = prim;
    random_barycentrics(s.cand.b1, s.cand.b2);
    s.cand.tag = next_tag[ray];
    next_tag[ray] = next_tag[ray] + 9'd1;
    ray_queued[ray]++;
    lane_queue[lane].push_back(s);
  endfunction

  function automatic void push_chosen(input int lane, input int ray, input logic [31:0] prim,
                                      input logic [31:0] b1, input logic [31:0] b2);
    stimulus_t s;
    s.bubble = 1'b0;
    s.rate = RATE_FREE;
    s.cand.ray = 7'(ray);
    s.cand.prim = prim;
    s.cand.b1 = b1;
    s.cand.b2 = b2;
    s.cand.tag = next_tag[ray];
    next_tag[ray] = next_tag[ray] + 9'd1;
    ray_queued[ray]++;
    lane_queue[lane].push_back(s);
  endfunction

  function automatic void push_bubble(input int lane);
    stimulus_t s;
    s = '0;
    s.bubble = 1'b1;
    lane_queue[lane].push_back(s);
  endfunction

  function automatic int queued();
    return lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size();
  endfunction

  // CORE AGENT
  // Everything on the core side happens at the falling edge: outputs are sampled half a cycle after
  // the edge that launched them, and inputs are set up half a cycle before the edge that takes them.
  always @(negedge clk_core) begin
    cycle++;
    core_reset_step();
    reset_watch_step();
    east_step();
    west_step();
    l1_step();
    if (errors > 200) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  end

  function automatic void core_flush();
    foreach (lane_queue[l]) lane_queue[l].delete();
    lane_busy = '0;
    foreach (expected[r]) expected[r].delete();
    in_flight = 0;
    east_wait = '0;
    lookups = 0;
    fills_taken = 0;
    foreach (l1_pending[i]) stale_tags.push_back(l1_pending[i].tag);
    l1_pending.delete();
    foreach (tag_waiting[t]) tag_waiting[t] = 1'b0;
    prim_waiting.delete();
    prim_seen.delete();
    credit_pool = l1_capacity;
    credit_owed = 0;
    credits_given = 0;
    requests_seen = 0;
    waiting_in_slice = '{default: 0};
    credit_ready_cycle = 0;
    first_credit_cycle = 0;
    core_quiet = 1'b1;
    foreach (ray_queued[r]) ray_queued[r] = 0;
    accepted_after_reset = 0;
    reset_watch = 1'b0;
    foreach (paced_started[r]) paced_started[r] = 1'b0;
    foreach (warm_pool[sl]) warm_pool[sl].delete();
    foreach (set_count[sl, i]) set_count[sl][i] = 0;
    core_flushes++;
  endfunction

  function automatic void core_reset_step();
    if (reset_hold > 0 && !core_reset_tb) begin
      rst_core_n = 1'b0;
      reset_fall = cycle;
      reset_rise = cycle + reset_hold;
      reset_hold = 0;
      core_reset_tb = 1'b1;
    end
    if (!core_reset_tb) return;
    if (cycle == reset_fall + 3) core_flush();
    if (cycle == reset_rise) rst_core_n = 1'b1;
    if (cycle >= reset_fall + 4 && cycle <= reset_rise + 2) begin
      if (cand_ready != 4'b0 || res_valid != 4'b0 || l1_req_valid || l1_credit_ready) begin
        fail($sformatf("core reset: cand_ready %b res_valid %b l1_req_valid %b l1_credit_ready %b",
                       cand_ready, res_valid, l1_req_valid, l1_credit_ready));
      end
    end
    if (cycle == reset_rise + 2) begin
      core_reset_tb = 1'b0;
      core_quiet = 1'b0;
      reset_watch = reset_watch_enabled;
    end
  endfunction

  // Until the first candidate after a core reset is accepted, nothing from before the reset may leave.
  function automatic void reset_watch_step();
    if (!reset_watch || core_reset_tb) return;
    if (accepted_after_reset != 0) begin
      reset_watch = 1'b0;
      return;
    end
    if (res_valid != 4'b0 || l1_req_valid) begin
      fail($sformatf("%0d cycles after the core reset, before any candidate: res_valid %b l1_req_valid %b (tag %h prim %h)",
                     cycle - reset_rise, res_valid, l1_req_valid, l1_req_data[39:32], l1_req_data[31:0]));
    end
  endfunction

  function automatic string show_result(input result_t r);
    return $sformatf("ray %0d tag %h u %h v %h alpha %0d flags %h", r.ray, r.tag, r.u, r.v, r.alpha, r.flags);
  endfunction

  function automatic void check_result(input int lane, input result_t got);
    expected_t e;
    int ray;
    int latency;
    int later;
    ray = int'(got.ray);
    if (ray_taken[ray]) fail($sformatf("two results of ray %0d complete in one cycle", ray));
    ray_taken[ray] = 1'b1;
    if (expected[ray].size() == 0) begin
      fail($sformatf("result without a candidate on lane %0d: %s", lane, show_result(got)));
      return;
    end
    e = expected[ray].pop_front();
    if (got !== e.result) begin
      later = -1;
      for (int i = 0; i < expected[ray].size(); i++) begin
        if (later < 0 && expected[ray][i].result.tag == got.tag) later = i + 1;
      end
      if (got.tag != e.result.tag && later > 0) begin
        fail($sformatf("ray %0d out of order on lane %0d: tag %h left while older tag %h (prim %h, west cycle %0d) waits",
                       ray, lane, got.tag, e.result.tag, e.prim, e.west_edge));
      end else begin
        fail($sformatf("lane %0d prim %h west cycle %0d: got %s, expected %s (b1 %h b2 %h record %h)", lane,
                       e.prim, e.west_edge, show_result(got), show_result(e.result), e.b1, e.b2,
                       record_of(e.prim)));
      end
    end
    if (e.rate == RATE_FIRST) rate_failed[ray] = 1'b0;
    if (e.rate == RATE_NEXT && cycle != last_east_cycle[ray] + 1 && !rate_failed[ray]) begin
      fail($sformatf("ray %0d tag %h left %0d cycles after the previous result of its burst, accepted at cycle %0d",
                     ray, got.tag, cycle - last_east_cycle[ray], e.west_edge));
      rate_failed[ray] = 1'b1;
    end
    if (paced[ray] && paced_started[ray] && cycle > last_east_cycle[ray] + 1 &&
        cycle > e.west_edge + HIT_LATENCY) begin
      fail($sformatf("ray %0d tag %h (west cycle %0d) left %0d cycles after the previous result of its ray, %0d results of other rays left in the cycle before",
                     ray, got.tag, e.west_edge, cycle - last_east_cycle[ray], east_count_previous));
      paced_gaps++;
    end
    if (paced[ray]) paced_started[ray] = 1'b1;
    if (latency_check && int'(cycle - e.west_edge) > worst_late) worst_late = int'(cycle - e.west_edge);
    if (latency_check && cycle > e.west_edge + HIT_LATENCY) begin
      if (late_results == 0) begin
        first_late = $sformatf("ray %0d tag %h (prim %h, west cycle %0d) after %0d cycles", ray, got.tag, e.prim,
                               e.west_edge, cycle - e.west_edge);
      end
      late_results++;
    end
    if (cycle >= east_window_start && cycle < east_window_end) east_window_count++;
    last_east_cycle[ray] = cycle;
    latency = int'(cycle - e.west_edge);
    if (latency > worst_latency[slice_of(e.prim)]) worst_latency[slice_of(e.prim)] = latency;
    latency_of_prim[e.prim] = latency;
    in_flight--;
    results_total++;
  endfunction

  function automatic void east_step();
    logic [3:0] valid;
    logic [3:0] ready;
    result_t    got [4];
    valid = res_valid;
    foreach (ray_taken[r]) ray_taken[r] = 1'b0;
    for (int l = 0; l < 4; l++) begin
      got[l] = res_data[96*l +: 96];
      if (east_wait[l] && !core_reset_tb) begin
        if (!valid[l]) fail($sformatf("lane %0d dropped res_valid before its handshake", l));
        else if (got[l] !== east_held[l]) fail($sformatf("lane %0d changed res_data before its handshake", l));
      end
      ready[l] = !(l == stall_lane && cycle < stall_end) && ($urandom_range(99) < ready_percent[l]);
    end
    res_ready = ready;
    // Outputs are not judged while the core is in reset: until the reset has acted, the registers
    // behind them hold whatever they came up with. The reset check covers those cycles.
    east_count_previous = east_count;
    east_count = 0;
    for (int l = 0; l < 4; l++) begin
      if (valid[l] && ready[l] && !core_reset_tb) begin
        check_result(l, got[l]);
        east_count++;
      end
      east_wait[l] = valid[l] && !ready[l] && !core_quiet;
      east_held[l] = got[l];
    end
  endfunction

  function automatic void accept(input int lane);
    candidate_t c;
    expected_t  e;
    c = lane_cand[lane];
    e.result = expected_result(c, record_of(c.prim));
    e.prim = c.prim;
    e.b1 = c.b1;
    e.b2 = c.b2;
    e.west_edge = cycle;
    e.lane = 2'(lane);
    e.rate = (lane_rate[lane] == RATE_NEXT && expected[c.ray].size() == 0) ? RATE_FIRST : lane_rate[lane];
    expected[c.ray].push_back(e);
    in_flight++;
    accepted_total++;
    accepted_after_reset++;
    if (ray_queued[c.ray] > 0) ray_queued[c.ray]--;
    lookups++;
    prim_seen[c.prim] = 1'b1;
    if (cycle >= window_start && cycle < window_end) window_count++;
  endfunction

  function automatic void west_step();
    logic [3:0] fire;
    bit         all_free;
    stimulus_t  s;
    all_free = (lane_busy == 4'b0);
    for (int l = 0; l < 4; l++) begin
      if (!lane_busy[l] && !core_reset_tb && (!lockstep || all_free) && lane_queue[l].size() != 0) begin
        s = lane_queue[l].pop_front();
        if (!s.bubble) begin
          lane_cand[l] = s.cand;
          lane_rate[l] = s.rate;
          lane_busy[l] = 1'b1;
        end
      end
      cand_data[112*l +: 112] = lane_cand[l];
    end
    cand_valid = lane_busy;
    if (admit_stop_check && cand_ready != 4'b0) fail($sformatf("cand_ready %b while admit_stop is set", cand_ready));
    fire = lane_busy & cand_ready;
    for (int l = 0; l < 4; l++) begin
      if (fire[l]) begin
        accept(l);
        lane_busy[l] = 1'b0;
      end
    end
  endfunction

  function automatic void take_request(input logic [7:0] tag, input logic [31:0] prim);
    request_t r;
    requests_seen++;
    if (requests_seen > credits_given) begin
      fail($sformatf("L1 request %0d sent with only %0d credits returned", requests_seen, credits_given));
    end
    if (tag[7:6] != slice_of(prim)) fail($sformatf("L1 request tag %h names slice %0d, prim %h hashes to %0d",
                                                   tag, tag[7:6], prim, slice_of(prim)));
    if (tag[5]) fail($sformatf("L1 request tag %h has bit 5 set", tag));
    if (tag[4:0] >= 5'd24) fail($sformatf("L1 request tag %h names entry %0d", tag, tag[4:0]));
    if (tag_waiting[tag]) fail($sformatf("L1 request on tag %h, which already waits for a fill", tag));
    if (prim_waiting.exists(prim)) fail($sformatf("second L1 request for prim %h while the first waits", prim));
    if (!prim_seen.exists(prim)) fail($sformatf("L1 request for prim %h, which no accepted candidate named", prim));
    tag_waiting[tag] = 1'b1;
    prim_waiting[prim] = 1'b1;
    if (requests_of_prim.exists(prim)) requests_of_prim[prim]++;
    else requests_of_prim[prim] = 1;
    waiting_in_slice[tag[7:6]]++;
    if (waiting_in_slice[tag[7:6]] > peak_waiting[tag[7:6]]) peak_waiting[tag[7:6]] = waiting_in_slice[tag[7:6]];
    r.tag = tag;
    r.prim = prim;
    r.due = cycle + $urandom_range(fill_delay_max, fill_delay_min);
    l1_pending.push_back(r);
  endfunction

  function automatic logic [127:0] garbage();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void send_fill();
    int      ready_list [$];
    int      pick;
    request_t r;
    fill_t    f;
    l1_fill_valid = 1'b0;
    foreach (fill_inject[i]) begin
      if (fill_inject[i].due <= cycle) begin
        f = fill_inject[i];
        fill_inject.delete(i);
        l1_fill_valid = 1'b1;
        l1_fill_tag = f.tag;
        l1_fill_data = f.data;
        return;
      end
    end
    if (core_quiet || hold_all_fills) return;
    foreach (l1_pending[i]) begin
      if (l1_pending[i].due <= cycle && !prim_held.exists(l1_pending[i].prim)) ready_list.push_back(i);
    end
    if (ready_list.size() == 0) return;
    pick = ready_list[$urandom_range(ready_list.size() - 1)];
    r = l1_pending[pick];
    l1_pending.delete(pick);
    l1_fill_valid = 1'b1;
    l1_fill_tag = r.tag;
    l1_fill_data = record_of(r.prim);
    tag_waiting[r.tag] = 1'b0;
    prim_waiting.delete(r.prim);
    waiting_in_slice[r.tag[7:6]]--;
    credit_owed++;
    fills_taken++;
    if (duplicate_gap > 0) begin
      f.tag = r.tag;
      f.data = garbage();
      f.due = cycle + duplicate_gap;
      fill_inject.push_back(f);
      fill_dropped_expected = 1'b1;
    end
  endfunction

  function automatic void l1_step();
    if (core_quiet) begin
      l1_credit = 1'b0;
      send_fill();
      return;
    end
    if (l1_req_valid) take_request(l1_req_data[39:32], l1_req_data[31:0]);
    if (!credit_hold) begin
      credit_pool += credit_owed;
      credit_owed = 0;
    end
    l1_credit = 1'b0;
    if (l1_credit_ready && credit_ready_cycle == 0) credit_ready_cycle = cycle;
    if (l1_credit_ready && credit_pool > 0 && $urandom_range(99) < credit_percent) begin
      if (first_credit_cycle == 0) first_credit_cycle = cycle;
      l1_credit = 1'b1;
      credit_pool--;
      credits_given++;
    end
    send_fill();
  endfunction

  // RING AGENT
  typedef struct packed {
    logic [15:0] flit;
    logic        first;
  } ring_tx_t;

  typedef struct packed {
    logic [15:0] flit;
    logic [31:0] cycle;
  } ring_flit_t;

  ring_tx_t    ring_tx [$];
  ring_tx_t    ring_tx_in_reset [$];
  ring_flit_t  ring_rx [$];
  int unsigned ring_cycle = 0;
  int unsigned ring_first_cycle = 0;
  int          ring_reset_hold = 0;
  bit          ring_reset_tb = 1'b1;
  int unsigned ring_fall = 0;
  int unsigned ring_rise = 10;
  bit          ring_trace = 1'b0;

  always @(negedge clk_ring) begin
    ring_tx_t t;
    ring_flit_t f;
    ring_cycle++;
    if (ring_reset_hold > 0 && !ring_reset_tb) begin
      rst_ring_n = 1'b0;
      ring_fall = ring_cycle;
      ring_rise = ring_cycle + ring_reset_hold;
      ring_reset_hold = 0;
      ring_reset_tb = 1'b1;
    end
    if (ring_reset_tb && ring_cycle == ring_rise) rst_ring_n = 1'b1;
    if (ring_reset_tb && ring_cycle >= ring_fall + 4 && ring_cycle <= ring_rise + 2) begin
      if (ring_out_valid) fail($sformatf("ring_out_valid during ring reset, flit %h", ring_out_data));
    end else if (ring_cycle > 12 && ring_out_valid) begin
      if (ring_trace) $display("TRACE ring cycle %0d out %h", ring_cycle, ring_out_data);
      f.flit = ring_out_data;
      f.cycle = ring_cycle;
      ring_rx.push_back(f);
    end
    if (ring_reset_tb && ring_cycle == ring_rise + 2) ring_reset_tb = 1'b0;

    if (ring_trace && (ring_reset_hold > 0 || ring_cycle == ring_fall || ring_cycle == ring_rise)) begin
      $display("TRACE ring cycle %0d rst_ring_n %0d", ring_cycle, rst_ring_n);
    end
    ring_in_valid = 1'b0;
    if (ring_tx.size() != 0 && (!ring_reset_tb || !ring_tx[0].first)) begin
      t = ring_tx.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = t.flit;
      if (t.first) ring_first_cycle = ring_cycle;
      if (ring_trace) $display("TRACE ring cycle %0d in %h (%0t)", ring_cycle, ring_in_data, $time);
    end else if (ring_reset_tb && ring_tx_in_reset.size() != 0) begin
      t = ring_tx_in_reset.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = t.flit;
      if (ring_trace) $display("TRACE ring cycle %0d in %h during reset (%0t)", ring_cycle, ring_in_data, $time);
    end
  end

  // RING TRANSACTIONS
  task automatic ring_send(input logic [15:0] header, input bit has_data, input logic [15:0] data,
                           output int unsigned header_cycle);
    ring_tx_t t;
    @(posedge clk_ring);
    if (ring_rx.size() != 0) begin
      fail($sformatf("unexpected ring flit %h", ring_rx[0].flit));
      ring_rx.delete();
    end
    t.flit = header;
    t.first = 1'b1;
    ring_tx.push_back(t);
    if (has_data) begin
      t.flit = data;
      t.first = 1'b0;
      ring_tx.push_back(t);
    end
    while (ring_tx.size() != 0) @(posedge clk_ring);
    header_cycle = ring_first_cycle;
  endtask

  task automatic ring_collect(input int count, input int unsigned until_cycle);
    while (ring_rx.size() < count && ring_cycle < until_cycle) @(posedge clk_ring);
  endtask

  task automatic ring_access(input logic [1:0] op, input logic [6:0] address, input logic [15:0] data,
                             output logic [15:0] read_data, output logic error, output bit answered);
    int unsigned sent;
    ring_flit_t  header;
    ring_flit_t  body;
    answered = 1'b0;
    error = 1'b0;
    read_data = '0;
    ring_send({op, 7'd0, address}, op == OP_WRITE, data, sent);
    ring_collect(2, sent + 44);
    if (ring_rx.size() < 2) begin
      if (ring_rx.size() == 1) fail($sformatf("response header %h without a data flit", ring_rx[0].flit));
      ring_rx.delete();
      return;
    end
    header = ring_rx.pop_front();
    body = ring_rx.pop_front();
    answered = 1'b1;
    if (header.flit[15:14] != OP_RESPONSE || header.flit[12:7] != 6'd0 || header.flit[6:0] != address) begin
      fail($sformatf("bad response header %h to access of %h", header.flit, address));
    end
    if (header.cycle - sent < 4 || header.cycle - sent > 40) begin
      fail($sformatf("response to access of %h left %0d ring cycles after its request", address, header.cycle - sent));
    end
    if (body.cycle != header.cycle + 1) fail("response data flit does not follow its header");
    error = header.flit[13];
    read_data = body.flit;
    if (error && read_data != 16'd0) fail($sformatf("error response carries data %h", read_data));
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] value);
    logic error;
    bit   answered;
    ring_access(OP_READ, address, 16'd0, value, error, answered);
    if (!answered) fail($sformatf("no response to read of register %h", address));
    else if (error) fail($sformatf("error response to read of register %h", address));
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] echo;
    logic        error;
    bit          answered;
    ring_access(OP_WRITE, address, value, echo, error, answered);
    if (!answered) fail($sformatf("no response to write of register %h", address));
    else if (error) fail($sformatf("error response to write of register %h", address));
    else if (echo != value) fail($sformatf("write response to register %h carries %h, written %h", address, echo, value));
  endtask

  task automatic ring_expect(input logic [6:0] address, input logic [15:0] value, input string name);
    logic [15:0] got;
    ring_read(address, got);
    if (got != value) fail($sformatf("%s reads %h, expected %h", name, got, value));
  endtask

  // a packet that the node must pass on, changed only in its hop count where it is a request
  task automatic ring_forward(input logic [15:0] header, input bit has_data, input logic [15:0] data,
                              input logic [15:0] expect_header);
    int unsigned sent;
    ring_send(header, has_data, data, sent);
    ring_collect(has_data ? 2 : 1, sent + 6);
    if (ring_rx.size() == 0 || ring_rx[0].flit != expect_header || ring_rx[0].cycle != sent + 1) begin
      fail($sformatf("header %h: expected %h one cycle later, got %0d flits (%h after %0d cycles)", header,
                     expect_header, ring_rx.size(), ring_rx.size() ? ring_rx[0].flit : 16'h0,
                     ring_rx.size() ? ring_rx[0].cycle - sent : 0));
    end else if (has_data && (ring_rx.size() < 2 || ring_rx[1].flit != data || ring_rx[1].cycle != sent + 2)) begin
      fail($sformatf("header %h: data flit %h not passed on unchanged", header, data));
    end
    ring_rx.delete();
    ring_collect(1, sent + 44);
    if (ring_rx.size() != 0) fail($sformatf("node answered packet %h that was not addressed to it", header));
    ring_rx.delete();
  endtask

  // CORE HELPERS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic report_waiting();
    int shown;
    shown = 0;
    $display("INFO L1: %0d requests waiting for fills, %0d credits returned, %0d requests, %0d credits to return",
             l1_pending.size(), credits_given, requests_seen, credit_pool + credit_owed);
    foreach (expected[r]) begin
      if (expected[r].size() != 0 && shown < 6) begin
        fail($sformatf("ray %0d still waits for %0d results, oldest tag %h prim %h (slice %0d) from cycle %0d",
                       r, expected[r].size(), expected[r][0].result.tag, expected[r][0].prim,
                       slice_of(expected[r][0].prim), expected[r][0].west_edge));
        shown++;
      end
    end
  endtask

  // all queued candidates accepted and all results back
  task automatic wait_idle(input int limit);
    int unsigned start;
    start = cycle;
    while (queued() != 0 || lane_busy != 4'b0 || in_flight != 0) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d queued, lanes %b, %0d results missing, cand_ready %b",
                       limit, queued(), lane_busy, in_flight, cand_ready));
        report_waiting();
        return;
      end
    end
    core_cycles(10);
    if (l1_pending.size() != 0 && !hold_all_fills && prim_held.size() == 0) begin
      fail($sformatf("%0d L1 requests outstanding with no candidate waiting (first tag %h prim %h)",
                     l1_pending.size(), l1_pending[0].tag, l1_pending[0].prim));
    end
  endtask

  task automatic wait_results(input int limit);
    int unsigned start;
    start = cycle;
    while (in_flight != 0 || lane_busy != 4'b0) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%0d results missing after %0d cycles", in_flight, limit));
        report_waiting();
        return;
      end
    end
  endtask

  task automatic wait_credits_settled();
    int unsigned start;
    start = cycle;
    while ((credit_pool != 0 || (credit_owed != 0 && !credit_hold)) && cycle - start < 2000) @(posedge clk_core);
    core_cycles(4);
  endtask

  task automatic warm(input logic [31:0] prims [$]);
    int saved_min;
    int saved_max;
    int saved_percent;
    saved_min = fill_delay_min;
    saved_max = fill_delay_max;
    saved_percent = credit_percent;
    fill_delay_min = 1;
    fill_delay_max = 8;
    credit_percent = 100;
    foreach (prims[i]) push_candidate(i % 4, (i * 5) % 128, prims[i]);
    wait_idle(8000);
    fill_delay_min = saved_min;
    fill_delay_max = saved_max;
    credit_percent = saved_percent;
  endtask

  task automatic build_and_warm(input int per_slice);
    logic [31:0] prims [$];
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < per_slice; i++) begin
        warm_pool[s].push_back(fresh_prim(s, 1));
        prims.push_back(warm_pool[s][i]);
      end
    end
    prims.shuffle();
    warm(prims);
  endtask

  // Random candidates: hit_percent of them name warm primitives, the rest new primitives or recent
  // new ones, which join a pending miss or hit its landed fill.
  task automatic random_traffic(input int count, input int ray_base, input int rays, input int hit_percent,
                                input int bubble_percent, input logic [3:0] slice_mask);
    logic [31:0] recent [$];
    logic [31:0] prim;
    int          slice;
    int          lane;
    for (int i = 0; i < count; i++) begin
      lane = $urandom_range(3);
      if ($urandom_range(99) < bubble_percent) push_bubble(lane);
      do slice = $urandom_range(3);
      while (!slice_mask[slice]);
      if ($urandom_range(99) < hit_percent) begin
        prim = warm_prim(slice);
      end else if (recent.size() != 0 && $urandom_range(99) < 60) begin
        prim = recent[$urandom_range(recent.size() - 1)];
      end else begin
        prim = fresh_prim(slice, 4);
        recent.push_back(prim);
        if (recent.size() > 6) void'(recent.pop_front());
      end
      push_candidate(lane, (ray_base + $urandom_range(rays - 1)) % 128, prim);
    end
  endtask

  // COUNTERS
  task automatic clear_counters();
    ring_write(REG_HIT, 16'h0);
    ring_write(REG_MISS, 16'hFFFF);
    ring_write(REG_FILL, 16'h1234);
    ring_write(REG_PARK, 16'h0001);
    ring_write(REG_RFCOMMIT, 16'h8000);
    lookups = 0;
    fills_taken = 0;
  endtask

  task automatic read_counters(output logic [15:0] hit, output logic [15:0] miss, output logic [15:0] fill,
                               output logic [15:0] park, output logic [15:0] rfcommit);
    ring_read(REG_HIT, hit);
    ring_read(REG_MISS, miss);
    ring_read(REG_FILL, fill);
    ring_read(REG_PARK, park);
    ring_read(REG_RFCOMMIT, rfcommit);
  endtask

  // Every lookup is a hit or a miss, every fill of the model answers a pending entry, and every
  // parked result is committed from its slot, so parks less regfile commits are the parked misses.
  task automatic check_counters();
    logic [15:0] hit;
    logic [15:0] miss;
    logic [15:0] fill;
    logic [15:0] park;
    logic [15:0] rfcommit;
    read_counters(hit, miss, fill, park, rfcommit);
    if (16'(hit + miss) != 16'(lookups)) fail($sformatf("HIT_COUNT %0d + MISS_COUNT %0d, expected %0d lookups", hit, miss, lookups));
    if (fill != 16'(fills_taken)) fail($sformatf("FILL_COUNT %0d, expected %0d", fill, fills_taken));
    if (16'(park - rfcommit) != miss) fail($sformatf("PARK_COUNT %0d - RFCOMMIT_COUNT %0d differs from MISS_COUNT %0d", park, rfcommit, miss));
    $display("INFO counters: hit %0d miss %0d fill %0d park %0d rfcommit %0d", hit, miss, fill, park, rfcommit);
  endtask

  task automatic check_quiet_registers();
    wait_credits_settled();
    ring_expect(REG_STATUS, STATUS_IDLE | 16'(fill_dropped_expected), "STATUS");
    ring_expect(REG_SLOTS, 16'd0, "SLOTS_USED");
    ring_expect(REG_CREDITS, 16'(credits_given - requests_seen), "CREDITS");
    check_counters();
  endtask

  task automatic finish_run();
    wait_idle(8000);
    check_quiet_registers();
    core_cycles(60);
    if (ring_rx.size() != 0) fail($sformatf("unexpected ring flit %h", ring_rx[0].flit));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // TESTS
  task automatic test_hits();
    logic [15:0] hit;
    logic [15:0] miss;
    build_and_warm(48);
    clear_counters();
    ready_percent = '{default: 100};
    random_traffic(2400, 0, 128, 100, 10, 4'b1111);
    wait_idle(8000);
    ring_read(REG_HIT, hit);
    ring_read(REG_MISS, miss);
    if (miss != 0 || hit != 16'(lookups)) fail($sformatf("all-hit traffic counted %0d hits and %0d misses of %0d", hit, miss, lookups));
  endtask

  task automatic test_misses();
    logic [31:0] prim;
    build_and_warm(16);
    fill_delay_min = 5;
    fill_delay_max = 150;
    credit_percent = 50;
    ready_percent = '{default: 90};
    random_traffic(1600, 0, 128, 25, 15, 4'b1111);
    wait_idle(8000);

    // short and zero delays so fills race with lookups of the same primitive
    fill_delay_min = 0;
    fill_delay_max = 12;
    random_traffic(800, 0, 32, 20, 5, 4'b1111);
    wait_idle(8000);

    // Numeric corner cases, in every slice:
    // - 0x00AAAAAA times 0.75 is (1 - 2^-24) * 2^-126 and rounds up to 2^-126
    // - 0x3F7F00FF times 1.00390625 is (2^34 - 4) * 2^-34 and rounds to 1.0, a carry into the
    //   exponent, and 0x3B7F0100 makes b0 that value
    // - b1 = 1 and a subnormal b2, which is taken as zero, give b0 = +0 and u = v = +0
    // - exact cancellation to +0 in the first sum of u and the second of v, then the other way
    for (int slice = 0; slice < 4; slice++) begin
      prim = chosen_prim(slice, {16'hFFFF, 14'h1A5A, 2'b01, 16'h3A00, 16'h3A00, 16'hBA00, 16'h3A00, 16'h4000, 16'h3C00});
      for (int i = 0; i < 3; i++) push_chosen(i, 3 + i, prim, 32'h00AA_AAAA, (i == 1) ? 32'h00AA_AAAA : 32'h0);
      prim = chosen_prim(slice, {16'h0, 14'h0, 2'b10, {6{16'h3C04}}});
      push_chosen(0, 6, prim, 32'h3F7F_00FF, 32'h0);
      push_chosen(1, 7, prim, 32'h0, 32'h3F7F_00FF);
      push_chosen(2, 8, prim, 32'h3B7F_0100, 32'h0);
      prim = chosen_prim(slice, {16'h0, 14'h3FFF, 2'b11, 16'h3C00, 16'h3C00, 16'h0000, 16'h0000, 16'h4000, 16'h4000});
      push_chosen(3, 9, prim, ONE, 32'h007F_FFFF);
      push_chosen(0, 10, prim, ONE, 32'h807F_FFFF);
      prim = chosen_prim(slice, {16'h0, 14'h0, 2'b00, 16'hC200, 16'h3C00, 16'h3C00, 16'hC000, 16'h3C00, 16'h3C00});
      push_chosen(1, 11, prim, 32'h3E80_0000, 32'h3E80_0000);
      prim = chosen_prim(slice, {16'h0, 14'h0, 2'b00, 16'h3C00, 16'hC200, 16'hC000, 16'h3C00, 16'h3C00, 16'h3C00});
      push_chosen(2, 12, prim, 32'h3E80_0000, 32'h3E80_0000);
      wait_idle(2000);
    end

    // no set ever holds more than four primitives, so each primitive is requested once
    foreach (requests_of_prim[p]) begin
      if (requests_of_prim[p] != 1) fail($sformatf("prim %h requested %0d times", p, requests_of_prim[p]));
    end
    $display("INFO %0d L1 requests for %0d candidates", requests_of_prim.size(), accepted_total);
  endtask

  task automatic test_same_ray();
    int ray;
    int order [$];
    logic [31:0] cold [$];
    build_and_warm(32);
    ready_percent = '{default: 100};

    // single-ray bursts of 32, four per cycle to four slices
    lockstep = 1'b1;
    for (int burst = 0; burst < 12; burst++) begin
      ray = $urandom_range(127);
      for (int group = 0; group < 8; group++) begin
        order = '{0, 1, 2, 3};
        order.shuffle();
        for (int l = 0; l < 4; l++) begin
          push_candidate(l, ray, warm_prim(order[l]), (group == 0 && l == 0) ? RATE_FIRST : RATE_NEXT);
        end
      end
      wait_idle(2000);
    end

    // two rays in alternate cycles, order only
    for (int burst = 0; burst < 6; burst++) begin
      for (int group = 0; group < 16; group++) begin
        ray = (group % 2) ? 40 + burst : 90 + burst;
        for (int l = 0; l < 4; l++) push_candidate(l, ray, warm_prim($urandom_range(3)));
      end
    end
    wait_idle(4000);

    // one ray on all lanes into one slice while its earlier misses replay there
    fill_delay_min = 3;
    fill_delay_max = 30;
    for (int round = 0; round < 16; round++) begin
      int slice;
      slice = $urandom_range(3);
      ray = $urandom_range(127);
      cold.delete();
      for (int i = 0; i < 3; i++) cold.push_back(fresh_prim(slice, 4));
      for (int group = 0; group < 10; group++) begin
        for (int l = 0; l < 4; l++) begin
          if (group < 2 || $urandom_range(99) < 25) push_candidate(l, ray, cold[$urandom_range(2)]);
          else push_candidate(l, ray, warm_prim(slice));
        end
      end
      if (round % 4 == 3) wait_idle(4000);
    end
    wait_idle(4000);
    lockstep = 1'b0;
  endtask

  task automatic test_east_stall();
    build_and_warm(24);
    fill_delay_min = 5;
    fill_delay_max = 80;
    random_traffic(2400, 0, 12, 80, 5, 4'b1111);
    for (int phase = 0; phase < 8; phase++) begin
      for (int l = 0; l < 4; l++) ready_percent[l] = $urandom_range(90, 20);
      if (phase % 2 == 1) begin
        stall_lane = $urandom_range(3);
        stall_end = cycle + 300;
      end
      core_cycles(300);
    end
    stall_lane = -1;
    ready_percent = '{default: 70};
    wait_idle(8000);
  endtask

  task automatic wait_admission_stopped();
    int quiet_cycles;
    quiet_cycles = 0;
    while (quiet_cycles < 40) begin
      @(posedge clk_core);
      quiet_cycles = (cand_ready == 4'b0) ? quiet_cycles + 1 : 0;
    end
  endtask

  task automatic test_full();
    logic [15:0] slots;
    logic [15:0] status;
    logic [31:0] parked;
    logic [31:0] cold [$];
    int          entries;
    build_and_warm(32);

    // every slot: misses on a few primitives whose fills are held park in their slots
    for (int i = 0; i < 24; i++) begin
      cold.push_back(fresh_prim(i % 4, 4));
      prim_held[cold[i]] = 1'b1;
    end
    for (int i = 0; i < 300; i++) push_candidate(i % 4, $urandom_range(127), cold[$urandom_range(23)]);
    wait_admission_stopped();
    ring_read(REG_SLOTS, slots);
    ring_read(REG_STATUS, status);
    $display("INFO fills held: SLOTS_USED %0d with %0d candidates accepted and waiting", slots, in_flight);
    // A half may keep up to three slots free, because ready looks one cycle ahead for both its lanes.
    if (int'(slots) != in_flight || slots < 16'd250) begin
      fail($sformatf("SLOTS_USED %0d with admission stopped and %0d candidates waiting", slots, in_flight));
    end
    if (status[8]) fail("STATUS idle set with every slot in use");
    prim_held.delete();
    wait_idle(8000);

    // east stalled while all four lanes push hits
    ready_percent = '{default: 0};
    random_traffic(300, 0, 128, 100, 0, 4'b1111);
    wait_admission_stopped();
    ring_read(REG_SLOTS, slots);
    $display("INFO east stalled: SLOTS_USED %0d with %0d results outstanding", slots, in_flight);
    if (slots > 16'd256 || int'(slots) > in_flight) begin
      fail($sformatf("SLOTS_USED %0d with %0d results outstanding", slots, in_flight));
    end
    ready_percent = '{default: 100};
    wait_idle(8000);

    // one ray parks a miss at its head while the rest of its half fills with hits behind it
    parked = fresh_prim(1, 4);
    prim_held[parked] = 1'b1;
    push_candidate(0, 5, parked);
    while (in_flight == 0) @(posedge clk_core);
    for (int i = 0; i < 127; i++) push_candidate((i % 2) * 2, 5, warm_prim($urandom_range(3)));
    for (int i = 0; i < 24; i++) push_candidate(0, 5, warm_prim($urandom_range(3)));
    for (int i = 0; i < 200; i++) push_candidate(1 + 2 * (i % 2), 6 + i % 50, warm_prim($urandom_range(3)));
    core_cycles(600);
    if (lane_queue[0].size() == 0) fail("lane 0 took every candidate while its half was full");
    ring_read(REG_SLOTS, slots);
    $display("INFO ray 5 parked behind its first miss: SLOTS_USED %0d, %0d results outstanding", slots, in_flight);
    prim_held.delete();
    wait_idle(8000);

    // more distinct misses to one slice than it has miss buffer entries, slices 0 and 3
    for (int slice = 0; slice < 4; slice += 3) begin
      cold.delete();
      for (int i = 0; i < 30; i++) cold.push_back(fresh_prim(slice, 4));
      hold_all_fills = 1'b1;
      peak_waiting[slice] = 0;
      foreach (cold[i]) push_candidate(i % 4, (i * 3 + slice) % 128, cold[i]);
      core_cycles(400);
      entries = waiting_in_slice[slice];
      $display("INFO slice %0d holds %0d misses with every fill held", slice, entries);
      if (entries < 8 || entries > 24) fail($sformatf("slice %0d requested %0d lines with fills held", slice, entries));
      hold_all_fills = 1'b0;
      wait_idle(8000);
    end
  endtask

  task automatic test_install();
    logic [31:0] roomy [$];
    logic [31:0] fresh [$];
    logic [31:0] crowded [$];
    logic [15:0] miss;
    int          slice;
    int          sets [$];
    build_and_warm(8);
    replacement_rounds();
    install_timing();

    // In sixteen empty sets of one slice one primitive is warmed and a second installed, which no
    // pseudo-LRU order can evict, since it never picks the way just used. Eight sets are filled.
    // Slice 0 has no empty set left after the replacement rounds.
    slice = 1 + $urandom_range(2);
    for (int set = 0; set < 128; set++) begin
      if (set_count[slice][set] == 0) sets.push_back(set);
    end
    sets.shuffle();
    for (int i = 0; i < 24; i++) begin
      if (i < 16) roomy.push_back(fresh_prim_in_set(slice, sets[i]));
      else for (int way = 0; way < 4; way++) crowded.push_back(fresh_prim_in_set(slice, sets[i]));
    end
    begin
      logic [31:0] all [$];
      all = {roomy, crowded};
      warm(all);
    end

    // the second primitive of each roomy set misses and installs under lookups to the same sets
    fill_delay_min = 2;
    fill_delay_max = 40;
    for (int i = 0; i < 16; i++) fresh.push_back(fresh_prim_in_set(slice, sets[i]));
    for (int i = 0; i < 900; i++) begin
      int lane;
      int pick;
      lane = $urandom_range(3);
      pick = $urandom_range(99);
      if (pick < 20) push_candidate(lane, $urandom_range(127), fresh[(i / 40 + $urandom_range(1)) % 16]);
      else if (pick < 70) push_candidate(lane, $urandom_range(127), roomy[$urandom_range(roomy.size() - 1)]);
      else if (pick < 80) push_candidate(lane, $urandom_range(127), crowded[$urandom_range(crowded.size() - 1)]);
      else push_candidate(lane, $urandom_range(127), warm_prim($urandom_range(3)));
    end
    wait_idle(8000);

    // every roomy set now holds both of its primitives
    clear_counters();
    for (int i = 0; i < 400; i++) begin
      if (i % 2) push_candidate($urandom_range(3), $urandom_range(127), fresh[$urandom_range(15)]);
      else push_candidate($urandom_range(3), $urandom_range(127), roomy[$urandom_range(roomy.size() - 1)]);
    end
    wait_idle(8000);
    ring_read(REG_MISS, miss);
    if (miss != 0) fail($sformatf("%0d misses on primitives that installs should have left in place", miss));

    // a fifth primitive per full set evicts one of four under lookups of all five
    for (int i = 16; i < 24; i++) crowded.push_back(fresh_prim_in_set(slice, sets[i]));
    for (int i = 0; i < 600; i++) push_candidate($urandom_range(3), $urandom_range(127), crowded[$urandom_range(crowded.size() - 1)]);
    wait_idle(8000);
  endtask

  // PSEUDO-LRU
  function automatic int model_victim(input logic [3:0] valid, input logic [2:0] plru);
    for (int way = 0; way < 4; way++) begin
      if (!valid[way]) return way;
    end
    return plru[0] ? 2 + int'(plru[2]) : int'(plru[1]);
  endfunction

  function automatic logic [2:0] model_touch(input logic [2:0] plru, input int way);
    logic [2:0] next;
    next = plru;
    next[0] = !way[1];
    if (way[1]) next[2] = !way[0];
    else next[1] = !way[0];
    return next;
  endfunction

  // Each round makes one access to every set of slice 0, so the order within a set is known
  // and the bench predicts every eviction, and with it the L1 requests of every primitive. A
  // set that holds a warm primitive starts with it in way 0. The first nine rounds fill the set
  // and then evict through each of the three tree bits. Random accesses follow.
  task automatic replacement_rounds();
    int          order [9] = '{0, 1, 2, 3, 0, 4, 5, 2, 1};
    logic [31:0] way_prim [128][4];
    logic [3:0]  way_valid [128];
    logic [2:0]  plru [128];
    logic [31:0] pool [128][$];
    int          predicted [logic [31:0]];
    logic [31:0] prim;
    int          way;
    int          requests;
    int          saved_min;
    int          saved_max;
    saved_min = fill_delay_min;
    saved_max = fill_delay_max;
    fill_delay_min = 1;
    fill_delay_max = 8;
    for (int set = 0; set < 128; set++) begin
      way_valid[set] = 4'b0000;
      plru[set] = 3'b000;
    end
    foreach (warm_pool[0][i]) begin
      prim = warm_pool[0][i];
      way_valid[prim[6:0]] = 4'b0001;
      way_prim[prim[6:0]][0] = prim;
      plru[prim[6:0]] = model_touch(3'b000, 0);
      pool[prim[6:0]].push_back(prim);
    end
    for (int set = 0; set < 128; set++) begin
      while (pool[set].size() < 6) pool[set].push_back(fresh_prim_in_set(0, set));
      foreach (pool[set][i]) begin
        predicted[pool[set][i]] = requests_of_prim.exists(pool[set][i]) ? requests_of_prim[pool[set][i]] : 0;
      end
    end
    for (int round = 0; round < 14; round++) begin
      for (int set = 0; set < 128; set++) begin
        prim = (round < 9) ? pool[set][order[round]] : pool[set][$urandom_range(5)];
        way = -1;
        for (int w = 0; w < 4; w++) begin
          if (way_valid[set][w] && way_prim[set][w] == prim) way = w;
        end
        if (way < 0) begin
          way = model_victim(way_valid[set], plru[set]);
          way_valid[set][way] = 1'b1;
          way_prim[set][way] = prim;
          predicted[prim]++;
        end
        plru[set] = model_touch(plru[set], way);
        push_candidate(set % 4, set, prim);
      end
      wait_idle(8000);
    end
    foreach (predicted[p]) begin
      requests = requests_of_prim.exists(p) ? requests_of_prim[p] : 0;
      if (requests != predicted[p]) begin
        fail($sformatf("slice 0 set %0d: prim %h requested %0d times, the replacement order gives %0d",
                       p[6:0], p, requests, predicted[p]));
      end
    end
    fill_delay_min = saved_min;
    fill_delay_max = saved_max;
  endtask

  // returns at the rising edge before the bench's cycle number target begins
  task automatic wait_cycle(input int unsigned target);
    while (cycle + 1 < target) @(posedge clk_core);
  endtask

  // A hit to another set of slice 0 is sent at offsets around the fill of a parked miss. The
  // install takes two issue slots, so it can delay the hit by two cycles and no more.
  task automatic install_timing();
    logic [31:0] hit;
    logic [31:0] missed;
    int          base;
    int          worst;
    int unsigned fill_cycle;
    int          saved_min;
    int          saved_max;
    string       profile;
    hit = warm_pool[0][0];
    saved_min = fill_delay_min;
    saved_max = fill_delay_max;
    fill_delay_min = 1;
    fill_delay_max = 2;
    for (int i = 0; i < 2; i++) begin
      push_candidate(0, 20, hit);
      wait_idle(500);
    end
    base = latency_of_prim[hit];
    worst = base;
    profile = "";
    for (int offset = -6; offset <= 14; offset++) begin
      missed = fresh_prim_in_set(0, (int'(hit[6:0]) + offset + 7) % 128);
      prim_held[missed] = 1'b1;
      push_candidate(1, 21, missed);
      while (!requests_of_prim.exists(missed)) @(posedge clk_core);
      core_cycles(12);
      fill_cycle = cycle + 8;
      if (offset < 0) begin
        wait_cycle(fill_cycle + offset);
        push_candidate(0, 20, hit);
        wait_cycle(fill_cycle);
        prim_held.delete(missed);
      end else begin
        wait_cycle(fill_cycle);
        prim_held.delete(missed);
        wait_cycle(fill_cycle + offset);
        push_candidate(0, 20, hit);
      end
      wait_idle(1000);
      if (latency_of_prim[hit] > worst) worst = latency_of_prim[hit];
      profile = {profile, $sformatf(" %0d", latency_of_prim[hit])};
    end
    $display("INFO hit latency %0d alone, around an install at offsets -6 to 14:%s", base, profile);
    if (worst > base + 2) fail($sformatf("a hit to another set took %0d cycles next to one install, %0d alone", worst, base));
    fill_delay_min = saved_min;
    fill_delay_max = saved_max;
  endtask

  task automatic bad_fill_tag(input logic [7:0] tag, input int delay);
    fill_t f;
    f.tag = tag;
    f.data = garbage();
    f.due = cycle + delay;
    fill_inject.push_back(f);
  endtask

  task automatic test_bad_fill();
    logic [15:0] status;
    logic [31:0] prim;
    logic [7:0]  tag;
    build_and_warm(16);

    // impossible tags during traffic to slices 0-2, never-requested entries of idle slice 3
    fill_delay_min = 5;
    fill_delay_max = 60;
    random_traffic(1200, 0, 64, 60, 10, 4'b0111);
    for (int i = 0; i < 40; i++) begin
      case (i % 3)
        0: bad_fill_tag({2'($urandom), 1'b1, 5'($urandom)}, 10 + 20 * i);
        1: bad_fill_tag({2'($urandom), 1'b0, 5'(24 + $urandom_range(7))}, 10 + 20 * i);
        default: bad_fill_tag({2'd3, 1'b0, 5'($urandom_range(23))}, 10 + 20 * i);
      endcase
    end
    bad_fill_tag({2'd0, 1'b0, 5'd31}, 15);
    fill_dropped_expected = 1'b1;
    core_cycles(300);
    ring_read(REG_STATUS, status);
    if (status[0] != 1'b1 || status[15:9] != 0 || status[7:1] != 0) fail($sformatf("STATUS %h with dropped fills", status));
    ring_write(REG_STATUS, 16'h0000);
    ring_read(REG_STATUS, status);
    if (status[0] != 1'b1) fail($sformatf("STATUS %h after writing 0 to fill_dropped", status));
    ring_write(REG_STATUS, 16'h0001);
    fill_dropped_expected = 1'b0;
    while (fill_inject.size() != 0) @(posedge clk_core);
    fill_dropped_expected = 1'b1;
    wait_idle(8000);
    ring_expect(REG_STATUS, STATUS_IDLE | 16'h0001, "STATUS after the traffic");
    ring_write(REG_STATUS, 16'hFFFF);
    fill_dropped_expected = 1'b0;
    ring_expect(REG_STATUS, STATUS_IDLE, "STATUS after clearing");

    // duplicates: each real fill again one cycle later, then after twenty cycles
    for (int gap = 1; gap < 30; gap += 19) begin
      duplicate_gap = gap;
      for (int round = 0; round < 4; round++) begin
        prim = fresh_prim($urandom_range(3), 4);
        for (int i = 0; i < 6; i++) push_candidate(i % 4, (round * 7 + i) % 128, prim);
        wait_idle(5000);
        while (fill_inject.size() != 0) @(posedge clk_core);
      end
      duplicate_gap = 0;
    end
    ring_expect(REG_STATUS, STATUS_IDLE | 16'h0001, "STATUS after duplicate fills");
    ring_write(REG_STATUS, 16'h0001);
    fill_dropped_expected = 1'b0;
    ring_expect(REG_STATUS, STATUS_IDLE, "STATUS after clearing");

    // already filled and never requested, with nothing pending anywhere
    foreach (requests_of_prim[p]) begin
      tag = {slice_of(p), 1'b0, 5'($urandom_range(23))};
      if ($urandom_range(3) == 0) bad_fill_tag(tag, 1);
    end
    for (int i = 0; i < 24; i++) bad_fill_tag({2'($urandom), 1'b0, 5'(i)}, 2 + 3 * i);
    while (fill_inject.size() != 0) @(posedge clk_core);
    fill_dropped_expected = 1'b1;

    // the dropped data must not have landed anywhere
    random_traffic(600, 0, 128, 50, 10, 4'b1111);
    wait_idle(8000);
  endtask

  task automatic test_reset_core();
    logic [15:0] value;
    logic        error;
    bit          answered;
    int          flushes;
    logic [31:0] first;
    build_and_warm(16);
    fill_delay_min = 10;
    fill_delay_max = 120;

    // short reset in mid-traffic with fills outstanding, then a candidate in the first cycle after it
    random_traffic(800, 0, 64, 50, 10, 4'b1111);
    core_cycles(250);
    credit_percent = 100;
    flushes = core_flushes;
    stale_tags.delete();
    reset_hold = 6;
    while (core_flushes == flushes) @(posedge clk_core);
    $display("INFO core reset at cycle %0d with %0d L1 requests outstanding", reset_fall, stale_tags.size());
    for (int s = 0; s < 4; s++) begin
      warm_pool[s].delete();
    end
    first = fresh_prim(2, 4);
    push_candidate(1, 77, first);
    while (in_flight == 0 && cycle < reset_rise + 400) @(posedge clk_core);
    $display("INFO first candidate after the reset accepted at cycle %0d, reset released at %0d", cycle, reset_rise);
    wait_idle(5000);
    $display("INFO l1_credit_ready rose at cycle %0d, first credit given at cycle %0d", credit_ready_cycle, first_credit_cycle);
    if (credit_ready_cycle == 0 || first_credit_cycle != credit_ready_cycle) fail("first credit not given as l1_credit_ready rose");
    ring_expect(REG_STATUS, STATUS_IDLE, "STATUS after the core reset");

    // fills for requests made before the reset find no pending entry
    if (stale_tags.size() == 0) fail("no L1 request was outstanding at the core reset");
    foreach (stale_tags[i]) bad_fill_tag(stale_tags[i], 1 + 2 * i);
    while (fill_inject.size() != 0) @(posedge clk_core);
    fill_dropped_expected = 1'b1;
    core_cycles(4);
    ring_expect(REG_STATUS, STATUS_IDLE | 16'h0001, "STATUS after stale fills");
    ring_write(REG_STATUS, 16'h0001);
    fill_dropped_expected = 1'b0;
    ring_write(REG_SCRATCH, 16'h1234);
    credit_percent = 60;

    // long reset that begins during a ring access, and ring accesses while it lasts
    build_and_warm(8);
    random_traffic(600, 0, 64, 60, 10, 4'b1111);
    core_cycles(200);
    fork
      begin
        ring_access(OP_READ, REG_SCRATCH, 16'h0, value, error, answered);
        if (!answered) fail("no response to an access cut by a core reset");
        else if (!error && value != 16'h1234) fail($sformatf("access cut by a core reset read SCRATCH %h", value));
      end
      begin
        repeat (3) @(posedge clk_ring);
        reset_hold = 800;
      end
    join
    while (!core_quiet) @(posedge clk_core);
    core_cycles(30);
    for (int i = 0; i < 4; i++) bad_fill_tag({2'(i), 1'b0, 5'(i)}, 2 + 5 * i);
    ring_access(OP_WRITE, REG_SCRATCH, 16'hA5A5, value, error, answered);
    if (!answered || !error || value != 16'h0) fail($sformatf("write during core reset: answered %0d error %0d data %h", answered, error, value));
    ring_access(OP_READ, REG_ID, 16'h0, value, error, answered);
    if (!answered || !error || value != 16'h0) fail($sformatf("read during core reset: answered %0d error %0d data %h", answered, error, value));
    if (!core_reset_tb) fail("core reset ended before the ring accesses during it were done");
    while (core_reset_tb) @(posedge clk_core);
    for (int s = 0; s < 4; s++) warm_pool[s].delete();

    // registers start again from reset, fills during the reset left no status bit
    wait_credits_settled();
    ring_read(REG_SCRATCH, value);
    if (value == 16'hA5A5) fail("SCRATCH was written during the core reset");
    ring_expect(REG_CONTROL, 16'h0, "CONTROL after reset");
    ring_expect(REG_STATUS, STATUS_IDLE, "STATUS after reset");
    ring_expect(REG_CREDITS, 16'(l1_capacity), "CREDITS after reset");
    check_counters();

    build_and_warm(16);
    random_traffic(600, 0, 128, 50, 10, 4'b1111);
  endtask

  task automatic test_reset_ring();
    logic [15:0] value;
    logic        error;
    bit          answered;
    ring_tx_t    t;
    build_and_warm(16);
    fill_delay_min = 5;
    fill_delay_max = 80;
    random_traffic(2000, 0, 128, 60, 10, 4'b1111);
    ring_write(REG_SCRATCH, 16'h5A5A);

    // a read, then a write, cut by a ring reset in the cycle after the header, and a request sent
    // while the reset lasts
    for (int round = 0; round < 2; round++) begin
      int unsigned previous;
      @(posedge clk_ring);
      previous = ring_first_cycle;
      t.flit = {(round == 0) ? OP_READ : OP_WRITE, 7'd0, REG_SCRATCH};
      t.first = 1'b1;
      ring_tx.push_back(t);
      if (round == 1) begin
        t.flit = 16'h1111;
        t.first = 1'b0;
        ring_tx.push_back(t);
      end
      while (ring_first_cycle == previous) @(posedge clk_ring);
      ring_reset_hold = 6;
      t.flit = {OP_READ, 7'd0, REG_ID};
      t.first = 1'b0;
      ring_tx_in_reset.push_back(t);
      while (!ring_reset_tb) @(posedge clk_ring);
      while (ring_reset_tb) @(posedge clk_ring);
      ring_collect(1, ring_cycle + 50);
      if (ring_rx.size() != 0) fail($sformatf("flit %h came back after a ring reset dropped its access", ring_rx[0].flit));
      ring_rx.delete();
    end
    ring_read(REG_SCRATCH, value);
    if (value != 16'h5A5A && value != 16'h1111) fail($sformatf("SCRATCH reads %h after ring resets", value));

    // an access queued during the reset goes out in the first ring cycle after it ends
    ring_reset_hold = 8;
    while (!ring_reset_tb) @(posedge clk_ring);
    ring_write(REG_SCRATCH, 16'hC3C3);
    if (ring_first_cycle != ring_rise + 2) fail($sformatf("access sent %0d ring cycles after the reset input rose", ring_first_cycle - ring_rise));
    ring_expect(REG_SCRATCH, 16'hC3C3, "SCRATCH after ring reset");
    ring_expect(REG_ID, 16'h4C53, "ID");
    ring_forward({OP_READ, 7'd3, REG_ID}, 1'b0, 16'h0, {OP_READ, 7'd2, REG_ID});
    wait_idle(8000);
  endtask

  task automatic test_registers();
    logic [15:0] value;
    logic [15:0] hit;
    logic [15:0] miss;
    logic [15:0] fill;
    logic [15:0] park;
    logic [15:0] rfcommit;
    logic [31:0] parked;
    logic [6:0]  unlisted [$];
    int          accepted_before;
    build_and_warm(8);

    // identity and scratch
    ring_expect(REG_ID, 16'h4C53, "ID");
    ring_write(REG_ID, 16'h0000);
    ring_expect(REG_ID, 16'h4C53, "ID after a write");
    for (int i = 0; i < 4; i++) begin
      value = (i == 0) ? 16'hFFFF : (i == 1) ? 16'h0000 : (i == 2) ? 16'hA5A5 : 16'($urandom);
      ring_write(REG_SCRATCH, value);
      ring_expect(REG_SCRATCH, value, "SCRATCH");
    end

    // unlisted addresses
    unlisted = '{7'h0B, 7'h0F, 7'h2B, 7'h40, 7'h7F};
    foreach (unlisted[i]) begin
      ring_expect(unlisted[i], 16'h0, "unlisted address");
      ring_write(unlisted[i], 16'hFFFF);
      ring_expect(unlisted[i], 16'h0, "unlisted address after a write");
    end
    ring_expect(REG_SCRATCH, value, "SCRATCH after writes to unlisted addresses");

    // CONTROL.admit_stop holds every cand_ready low
    ring_expect(REG_CONTROL, 16'h0, "CONTROL");
    ring_write(REG_CONTROL, 16'hFFFF);
    ring_expect(REG_CONTROL, 16'h0001, "CONTROL with admit_stop");
    core_cycles(4);
    admit_stop_check = 1'b1;
    accepted_before = accepted_total;
    random_traffic(40, 0, 128, 100, 0, 4'b1111);
    core_cycles(300);
    if (accepted_total != accepted_before) fail("candidates accepted while admit_stop is set");
    admit_stop_check = 1'b0;
    ring_write(REG_CONTROL, 16'h0000);
    ring_expect(REG_CONTROL, 16'h0, "CONTROL cleared");
    wait_idle(5000);

    // CREDITS with the L1 keeping back returned credits
    wait_credits_settled();
    ring_expect(REG_CREDITS, 16'(l1_capacity), "CREDITS when idle");
    ring_write(REG_CREDITS, 16'h0);
    ring_expect(REG_CREDITS, 16'(l1_capacity), "CREDITS after a write");
    credit_hold = 1'b1;
    for (int i = 0; i < 5; i++) push_candidate(i % 4, i, fresh_prim(i % 4, 4));
    wait_idle(5000);
    ring_expect(REG_CREDITS, 16'(l1_capacity - 5), "CREDITS after five misses");
    credit_hold = 1'b0;
    wait_credits_settled();
    ring_expect(REG_CREDITS, 16'(l1_capacity), "CREDITS after the credits came back");

    // SLOTS_USED and counters with a parked miss at the head of a ray and nine hits behind it
    clear_counters();
    read_counters(hit, miss, fill, park, rfcommit);
    if ({hit, miss, fill, park, rfcommit} != 80'h0) fail("counters not zero after clearing");
    parked = fresh_prim(2, 4);
    prim_held[parked] = 1'b1;
    push_candidate(3, 9, parked);
    while (in_flight == 0) @(posedge clk_core);
    for (int i = 0; i < 9; i++) push_candidate(i % 4, 9, warm_prim(i % 4));
    core_cycles(200);
    ring_expect(REG_SLOTS, 16'd10, "SLOTS_USED with ten candidates held");
    ring_expect(REG_STATUS, 16'h0000, "STATUS with slots in use");
    ring_write(REG_STATUS, 16'hFFFF);
    ring_expect(REG_STATUS, 16'h0000, "STATUS after a write");
    prim_held.delete();
    wait_idle(5000);
    read_counters(hit, miss, fill, park, rfcommit);
    if (hit != 9 || miss != 1 || fill != 1) fail($sformatf("counters hit %0d miss %0d fill %0d, expected 9 1 1", hit, miss, fill));
    if (park < 10 || park > 11 || 16'(park - rfcommit) != 1) fail($sformatf("PARK_COUNT %0d RFCOMMIT_COUNT %0d", park, rfcommit));

    // lone hits commit directly
    clear_counters();
    for (int i = 0; i < 16; i++) begin
      push_candidate($urandom_range(3), $urandom_range(127), warm_prim(i % 4));
      wait_idle(200);
    end
    read_counters(hit, miss, fill, park, rfcommit);
    if (hit != 16 || miss != 0 || fill != 0 || park != 0 || rfcommit != 0) begin
      fail($sformatf("lone hits counted hit %0d miss %0d fill %0d park %0d rfcommit %0d", hit, miss, fill, park, rfcommit));
    end

    // random traffic, then counters against the bench's counts
    clear_counters();
    random_traffic(600, 0, 128, 60, 10, 4'b1111);
    wait_idle(10000);
    check_counters();
    ring_write(REG_HIT, 16'hBEEF);
    ring_expect(REG_HIT, 16'h0, "HIT_COUNT after a write");
    clear_counters();

    // STATUS.fill_dropped set by a bad fill and cleared by writing one
    bad_fill_tag(8'hFF, 1);
    while (fill_inject.size() != 0) @(posedge clk_core);
    core_cycles(4);
    ring_expect(REG_STATUS, STATUS_IDLE | 16'h0001, "STATUS after a bad fill");
    ring_write(REG_STATUS, 16'h0100);
    ring_expect(REG_STATUS, STATUS_IDLE | 16'h0001, "STATUS after writing 0 to fill_dropped");
    ring_write(REG_STATUS, 16'h0001);
    ring_expect(REG_STATUS, STATUS_IDLE, "STATUS after writing 1 to fill_dropped");

    // requests with a hop count, responses and empty flits pass through
    ring_forward({OP_READ, 7'd1, REG_ID}, 1'b0, 16'h0, {OP_READ, 7'd0, REG_ID});
    ring_forward({OP_READ, 7'd2, REG_SCRATCH}, 1'b0, 16'h0, {OP_READ, 7'd1, REG_SCRATCH});
    ring_forward({OP_READ, 7'd127, 7'h33}, 1'b0, 16'h0, {OP_READ, 7'd126, 7'h33});
    ring_forward({OP_WRITE, 7'd1, REG_SCRATCH}, 1'b1, 16'h4C0A, {OP_WRITE, 7'd0, REG_SCRATCH});
    ring_forward({OP_WRITE, 7'd64, REG_CONTROL}, 1'b1, 16'hFFFF, {OP_WRITE, 7'd63, REG_CONTROL});
    ring_forward({OP_RESPONSE, 7'd0, REG_ID}, 1'b1, 16'h1357, {OP_RESPONSE, 7'd0, REG_ID});
    ring_forward({OP_RESPONSE, 7'h40, 7'h12}, 1'b1, 16'h8000, {OP_RESPONSE, 7'h40, 7'h12});
    ring_forward(16'h2A55, 1'b0, 16'h0, 16'h2A55);
    ring_forward(16'h0000, 1'b0, 16'h0, 16'h0000);
    ring_expect(REG_SCRATCH, value, "SCRATCH after a forwarded write");
    ring_expect(REG_CONTROL, 16'h0, "CONTROL after a forwarded write");
    random_traffic(200, 0, 128, 60, 10, 4'b1111);
  endtask

  task automatic test_latency();
    int worst;
    build_and_warm(4);
    ready_percent = '{default: 100};
    worst_latency = '{default: 0};
    for (int i = 0; i < 32; i++) begin
      push_candidate($urandom_range(3), $urandom_range(127), warm_pool[i % 4][(i / 4) % 4]);
      wait_idle(200);
      core_cycles(3);
    end
    worst = 0;
    for (int s = 0; s < 4; s++) begin
      $display("INFO slice %0d hit latency %0d cycles", s, worst_latency[s]);
      if (worst_latency[s] > worst) worst = worst_latency[s];
    end
    $display("FIGURE hit_latency %0d", worst);
    if (worst > 16) fail($sformatf("hit latency %0d cycles exceeds 16", worst));
  endtask

  task automatic test_workload();
    int          order [$];
    int unsigned phase_start;
    int unsigned phase_cycles;
    logic [15:0] park_before;
    logic [15:0] park_after;
    logic [15:0] rf_before;
    logic [15:0] rf_after;
    real         rate;
    build_and_warm(48);
    ready_percent = '{default: 100};
    special_percent = 2;

    // hits, four slices and four rays in every cycle
    lockstep = 1'b1;
    for (int group = 0; group < 1400; group++) begin
      order = '{0, 1, 2, 3};
      order.shuffle();
      for (int l = 0; l < 4; l++) push_candidate(l, (4 * group + l) % 128, warm_prim(order[l]));
    end
    while (accepted_total == 0 || lane_queue[0].size() > 1350) @(posedge clk_core);
    window_count = 0;
    window_start = cycle + 20;
    window_end = window_start + 1200;
    while (cycle < window_end + 2) @(posedge clk_core);
    if (lane_queue[0].size() == 0) fail("hit phase ran out of candidates inside the window");
    rate = real'(window_count) / real'(window_end - window_start);
    $display("FIGURE throughput %0.3f", rate);
    if (rate < 3.98) fail($sformatf("throughput %0.3f below 3.98", rate));
    wait_idle(10000);
    lockstep = 1'b0;

    // misses with merges and fills out of order
    ring_read(REG_PARK, park_before);
    ring_read(REG_RFCOMMIT, rf_before);
    fill_delay_min = 10;
    fill_delay_max = 100;
    phase_start = cycle;
    random_traffic(1600, 0, 32, 50, 0, 4'b1111);
    wait_idle(8000);
    phase_cycles = cycle - phase_start;
    ring_read(REG_PARK, park_after);
    ring_read(REG_RFCOMMIT, rf_after);
    $display("FIGURE park_rate %0.3f", real'(16'(park_after - park_before)) / real'(phase_cycles));
    $display("FIGURE regfile_commit_rate %0.3f", real'(16'(rf_after - rf_before)) / real'(phase_cycles));
  endtask

  function automatic int scaled(input int count);
    int n;
    n = count * length_percent / 100;
    return (n < 1) ? 1 : n;
  endfunction

  // Three new primitives per slice, each named by two rays, refill the cache from empty.
  function automatic void push_warm_set(input int round);
    logic [31:0] prim;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 3; i++) begin
        prim = fresh_prim(s, 1);
        warm_pool[s].push_back(prim);
        push_candidate((s + i) % 4, (7 * round + 3 * s + i) % 128, prim);
        push_candidate((s + i + 1) % 4, (7 * round + 3 * s + i + 64) % 128, prim);
      end
    end
  endfunction

  // Four candidates per cycle over the four slices: two new misses in the first cycle, joins of
  // them two cycles later, a new miss every eight cycles, hits otherwise.
  function automatic void push_stream(input int groups);
    logic [31:0] first_miss [2];
    logic [31:0] prim;
    int          order [$];
    for (int g = 0; g < groups; g++) begin
      order = '{0, 1, 2, 3};
      order.shuffle();
      for (int l = 0; l < 4; l++) begin
        if (g == 0 && l < 2) begin
          first_miss[l] = fresh_prim(order[l], 4);
          prim = first_miss[l];
        end else if (g == 2 && l < 2) begin
          prim = first_miss[1 - l];
        end else if (g % 8 == 5 && l == 3) begin
          prim = fresh_prim(order[l], 4);
        end else begin
          prim = warm_prim(order[l]);
        end
        push_candidate(l, $urandom_range(127), prim);
      end
    end
  endfunction

  // The core reset falls 1, 2, 3 ... cycles after the first handshake of a busy stream, so that it
  // meets every stage of the stream's hits and of its misses' requests, fills and replays. In even
  // rounds the next candidates wait to be presented in the first cycle after the reset ends. In odd
  // rounds the core is watched for 40 cycles first, and nothing may leave it.
  task automatic test_reset_sweep();
    int          offsets;
    int          flushes;
    int          stale_fills;
    int unsigned accepted_before;
    int unsigned stream_start;
    offsets = scaled(48);
    fill_delay_min = 8;
    fill_delay_max = 8;
    credit_percent = 100;
    reset_watch_enabled = 1'b1;
    stale_fills = 0;
    push_warm_set(0);
    for (int round = 0; round < offsets; round++) begin
      wait_idle(4000);
      ring_expect(REG_STATUS, STATUS_IDLE, "STATUS before the stream");
      if (round % 8 == 7) check_quiet_registers();

      ready_percent = '{default: (round % 3 == 2) ? 60 : 100};
      lockstep = 1'b1;
      accepted_before = accepted_total;
      push_stream(offsets + 16);
      while (accepted_total == accepted_before) @(posedge clk_core);
      stream_start = cycle;
      wait_cycle(stream_start + 1 + round);
      flushes = core_flushes;
      stale_tags.delete();
      reset_hold = 4 + round % 4;
      while (core_flushes == flushes) @(posedge clk_core);
      lockstep = 1'b0;
      ready_percent = '{default: 100};
      $display("INFO round %0d: core reset %0d cycles into the stream for %0d cycles, %0d L1 requests outstanding",
               round, reset_fall - stream_start, reset_rise - reset_fall, stale_tags.size());

      // a fill during the reset is dropped without setting fill_dropped
      if (stale_tags.size() != 0) begin
        bad_fill_tag(stale_tags[0], 0);
        stale_fills++;
      end

      if (round % 2 == 0) push_warm_set(round + 1);
      while (core_reset_tb) @(posedge clk_core);
      if (round % 2 == 1) begin
        core_cycles(40);
        push_warm_set(round + 1);
      end
    end
    wait_idle(4000);
    if (stale_fills == 0) fail("no L1 request was outstanding at any of the core resets");
    reset_watch_enabled = 1'b0;

    fill_delay_min = 4;
    fill_delay_max = 40;
    credit_percent = 60;
    random_traffic(scaled(400), 0, 128, 50, 10, 4'b1111);
  endtask

  // All hits, four per cycle, one to each slice in a new order every cycle. Each result must leave
  // within the hit latency, and the window's rate must be four per cycle at both ends.
  task automatic run_spread(input string name, input int groups, input int ray_set);
    int          order [$];
    int          rays [4];
    int          ray;
    int          window;
    int unsigned accepted_before;
    real         west_rate;
    real         east_rate;
    for (int r = 0; r < 4; r++) rays[r] = 32 * r + $urandom_range(15);
    if (ray_set == 2) rays[0] = 0;
    for (int g = 0; g < groups; g++) begin
      order = '{0, 1, 2, 3};
      order.shuffle();
      for (int l = 0; l < 4; l++) begin
        case (ray_set)
          1: ray = rays[l];
          2: ray = (l == 0) ? rays[0] : 1 + (3 * g + l - 1) % 127;
          3: ray = rays[(l + 4 * g - g) % 4];
          4: ray = rays[(l + g) % 4];
          7: ray = (g % 2 == 0) ? rays[(l + g) % 4] : ((l + g) % 4 == 0) ? rays[2] : rays[(l + g) % 4] + 16;
          8: ray = rays[(l + g) % 4] + 16 * (g % 2);
          default: ray = (4 * g + (l + g) % 4) % 128;
        endcase
        push_candidate(l, ray, warm_prim(order[l]));
      end
    end
    late_results = 0;
    worst_late = 0;
    accepted_before = accepted_total;
    while (accepted_total == accepted_before) @(posedge clk_core);
    window = groups - 140;
    window_count = 0;
    east_window_count = 0;
    window_start = cycle + 40;
    window_end = window_start + window;
    east_window_start = window_start + HIT_LATENCY;
    east_window_end = window_end + HIT_LATENCY;
    while (cycle < east_window_end + 2) @(posedge clk_core);
    if (queued() == 0) fail($sformatf("%s: the candidates ran out inside the window", name));
    west_rate = real'(window_count) / real'(window);
    east_rate = real'(east_window_count) / real'(window);
    $display("FIGURE %s_throughput %0.3f", name, west_rate);
    $display("FIGURE %s_results_per_cycle %0.3f", name, east_rate);
    if (west_rate < 3.98) fail($sformatf("%s: %0.3f candidates accepted per cycle, below 3.98", name, west_rate));
    if (east_rate < 3.98) fail($sformatf("%s: %0.3f results per cycle, below 3.98", name, east_rate));
    wait_idle(10000);
    $display("FIGURE %s_worst_latency %0d", name, worst_late);
    if (late_results != 0) begin
      fail($sformatf("%s: %0d results over the hit latency of %0d cycles without contention, the first %s, the worst after %0d",
                     name, late_results, HIT_LATENCY, first_late, worst_late));
    end
  endtask

  // Four rays that each arrive in every cycle on a lane one lower than the cycle before, the same
  // with the lane one higher, four rays that each keep one lane, eight rays that each arrive every
  // second cycle, all 128 rays in turn, one ray in every cycle on a rising lane beside six rays that
  // arrive every second cycle, and ray 0 on lane 0 in every cycle beside the other rays in turn.
  task automatic test_spread();
    int groups;
    build_and_warm(48);
    ready_percent = '{default: 100};
    special_percent = 2;
    lockstep = 1'b1;
    latency_check = 1'b1;
    groups = scaled(1400);
    if (groups < 300) groups = 300;
    run_spread("spread_four_rays", groups, 4);
    run_spread("spread_rising_lanes", groups, 3);
    run_spread("spread_lane_rays", groups, 1);
    run_spread("spread_eight_rays", groups, 8);
    run_spread("spread_all_rays", groups, 128);
    run_spread("spread_mixed_rates", groups, 7);
    run_spread("spread_one_ray", groups, 2);
    latency_check = 1'b0;
    lockstep = 1'b0;
  endtask

  // Ray 3 misses and then sends a candidate on lane 0 in every cycle that lane 0 is ready, 300 in
  // all. Its fill is held for 200 cycles, so its half of the slots fills with its parked results,
  // which must then leave one per cycle while its later results join them. Ray 7 has a hit parked
  // behind a miss whose fill lands during that stream, six misses of other rays wait in ray 3's
  // half, and lanes 1 and 3 take turns sending hits of other rays. No more than four results can
  // be due in one cycle.
  task automatic test_long_stream();
    logic [31:0] stream_miss;
    logic [31:0] waiting_miss;
    logic [31:0] half_misses [$];
    int unsigned first;
    int          stream_length;
    int          lane;
    build_and_warm(32);
    ready_percent = '{default: 100};
    fill_delay_min = 1;
    fill_delay_max = 1;
    credit_percent = 100;
    stream_length = scaled(300);

    stream_miss = fresh_prim(0, 4);
    waiting_miss = fresh_prim(2, 4);
    prim_held[stream_miss] = 1'b1;
    prim_held[waiting_miss] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      half_misses.push_back(fresh_prim(1, 4));
      prim_held[half_misses[i]] = 1'b1;
      push_candidate(2, 60 + i, half_misses[i]);
    end
    push_candidate(1, 7, waiting_miss);
    push_candidate(1, 7, warm_prim(1));
    push_candidate(0, 3, stream_miss);
    for (int i = 0; i < stream_length; i++) push_candidate(0, 3, warm_prim(i % 4));
    paced[3] = 1'b1;

    first = cycle;
    for (int t = 0; t < 200 + stream_length; t++) begin
      @(posedge clk_core);
      if (t == 200) prim_held.delete(stream_miss);
      if (t == 220) prim_held.delete(waiting_miss);
      if (t == 230) foreach (half_misses[i]) prim_held.delete(half_misses[i]);
      if (t == 250) push_candidate(1, 7, warm_prim(2));
      lane = 1 + 2 * (t % 2);
      if (lane_queue[lane].size() == 0 && t % 4 < 2) push_candidate(lane, 20 + $urandom_range(39), warm_prim($urandom_range(3)));
    end
    wait_idle(8000);
    paced[3] = 1'b0;
    $display("FIGURE long_stream_cycles %0d", last_east_cycle[3] - first);
    $display("FIGURE long_stream_gaps %0d", paced_gaps);
  endtask

  // A fill lands while lookups of its line are in the slice, and while misses of the same ray, of
  // other rays on the same line and of other lines wait. The round's offset places a join of the
  // line from 8 cycles before to 17 cycles after the fill, and the other lines' fills follow out of
  // order.
  task automatic test_miss_race();
    logic [31:0] line;
    logic [31:0] others [3];
    int          slice;
    int          ray;
    int          offset;
    int unsigned fill_cycle;
    build_and_warm(8);
    ready_percent = '{default: 100};
    fill_delay_min = 0;
    fill_delay_max = 0;
    credit_percent = 100;
    for (int round = 0; round < scaled(52); round++) begin
      offset = round % 26 - 8;
      slice = round % 4;
      ray = (11 * round) % 120;
      line = fresh_prim(slice, 4);
      others[0] = fresh_prim(slice, 4);
      others[1] = fresh_prim((slice + 1) % 4, 4);
      others[2] = fresh_prim(slice, 4);
      prim_held[line] = 1'b1;
      foreach (others[i]) prim_held[others[i]] = 1'b1;

      push_candidate(0, ray, warm_prim(slice));
      push_candidate(0, ray, others[0]);
      push_candidate(0, ray, line);
      push_candidate(0, ray, warm_prim((slice + 2) % 4));
      push_candidate(0, ray, others[1]);
      push_candidate(1, ray + 1, line);
      push_candidate(1, ray + 1, others[2]);
      push_candidate(1, ray + 1, warm_prim(slice));
      push_candidate(2, ray + 2, warm_prim(slice));
      push_candidate(2, ray + 2, others[0]);
      while (queued() != 0 || lane_busy != 4'b0 || !requests_of_prim.exists(line)) @(posedge clk_core);
      core_cycles(24);

      fill_cycle = cycle + 12;
      if (offset < 0) begin
        wait_cycle(fill_cycle + offset);
        push_candidate(0, ray, line);
        push_candidate(3, ray + 3, line);
        push_candidate(0, ray, warm_prim(slice));
        wait_cycle(fill_cycle);
        prim_held.delete(line);
      end else begin
        wait_cycle(fill_cycle);
        prim_held.delete(line);
        wait_cycle(fill_cycle + offset);
        push_candidate(0, ray, line);
        push_candidate(3, ray + 3, line);
        push_candidate(0, ray, warm_prim(slice));
      end
      core_cycles(5);
      prim_held.delete(others[1]);
      core_cycles(4);
      prim_held.delete(others[2]);
      core_cycles(5);
      prim_held.delete(others[0]);
      wait_idle(3000);
    end

    // no line was requested twice
    foreach (requests_of_prim[p]) begin
      if (requests_of_prim[p] != 1) fail($sformatf("prim %h requested %0d times", p, requests_of_prim[p]));
    end
  endtask

  // Nearly every slot waits on one miss buffer entry: the fill of one line is held while all four
  // lanes name it until admission stops. In the later rounds a second line of the slice shares the
  // slots, the east side stalls during the wakes, and candidates go on naming the line while its
  // fill lands.
  task automatic test_wake_bound();
    logic [31:0] line;
    logic [31:0] second;
    logic [15:0] slots;
    int          lines;
    build_and_warm(4);
    fill_delay_min = 1;
    fill_delay_max = 4;
    credit_percent = 100;
    for (int round = 0; round < 4; round++) begin
      line = fresh_prim(round, 4);
      second = fresh_prim(round, 4);
      prim_held[line] = 1'b1;
      prim_held[second] = 1'b1;
      for (int i = 0; i < 300; i++) begin
        push_candidate(i % 4, (37 * i + round) % 128, (round == 1 && i % 4 == 3) ? second : line);
      end
      wait_admission_stopped();
      ring_read(REG_SLOTS, slots);
      lines = (round == 1) ? 2 : 1;
      $display("INFO round %0d: SLOTS_USED %0d, %0d candidates waiting on %0d lines of slice %0d", round, slots,
               in_flight, lines, round);
      if (int'(slots) != in_flight || slots < 16'd250) begin
        fail($sformatf("SLOTS_USED %0d with admission stopped and %0d candidates waiting", slots, in_flight));
      end
      if (waiting_in_slice[round] != lines) fail($sformatf("slice %0d has %0d lines requested, expected %0d",
                                                           round, waiting_in_slice[round], lines));
      if (round == 2) ready_percent = '{default: 40};
      prim_held.delete();
      if (round == 3) begin
        for (int i = 0; i < scaled(200); i++) push_candidate(i % 4, (5 * i) % 128, line);
      end
      wait_idle(10000);
      ready_percent = '{default: 100};
      if (requests_of_prim[line] != 1) fail($sformatf("line %h requested %0d times", line, requests_of_prim[line]));
    end
  endtask

  // RUN SEQUENCE
  function automatic int watchdog_of(input string name);
    case (name)
      "latency": return 15;
      "registers": return 50;
      "reset_sweep", "spread": return 80;
      "core_reset_at_capture": return 200;
      "sustained_same_ray_bursts", "sustained_random_rays": return 60;
      "wake_fairness": return 60;
      default: return 30;
    endcase
  endfunction

  // ORDERING AND THROUGHPUT RUNS
  typedef struct packed {
    logic [31:0] cycle;
    logic [1:0]  lane;
  } handshake_t;

  handshake_t  east_log [128][$];
  int unsigned request_log [$];

  // East handshakes by ray, taken just after the core agent has set res_ready, so an entry is a
  // handshake at the next rising edge and carries the bench's cycle number of check_result.
  always @(negedge clk_core) begin
    handshake_t h;
    #0.01;
    if (!core_reset_tb) begin
      for (int l = 0; l < 4; l++) begin
        if (res_valid[l] && res_ready[l]) begin
          h.cycle = cycle;
          h.lane = 2'(l);
          east_log[res_data[96*l + 80 +: 7]].push_back(h);
        end
      end
      if (l1_req_valid) request_log.push_back(cycle);
    end
  end

  function automatic int run_length(input int normal, input int brief);
    return $test$plusargs("short") ? brief : normal;
  endfunction

  function automatic int commits_between(input int ray, input int unsigned from, input int unsigned to);
    int count;
    count = 0;
    foreach (east_log[ray][i]) begin
      if (east_log[ray][i].cycle >= from && east_log[ray][i].cycle < to) count++;
    end
    return count;
  endfunction

  task automatic wait_requested(input logic [31:0] prim, input int limit);
    int unsigned start;
    start = cycle;
    while (!requests_of_prim.exists(prim) && cycle - start < limit) @(posedge clk_core);
    if (!requests_of_prim.exists(prim)) fail($sformatf("no L1 request for prim %h after %0d cycles", prim, limit));
  endtask

  task automatic wait_accepted(input int limit);
    int unsigned start;
    start = cycle;
    while ((queued() != 0 || lane_busy != 4'b0) && cycle - start < limit) @(posedge clk_core);
    if (queued() != 0 || lane_busy != 4'b0) fail($sformatf("%0d candidates not accepted after %0d cycles", queued(), limit));
  endtask

  // Candidates accepted per cycle over a window that opens once the stream runs.
  task automatic measure_throughput(input int window, output real rate);
    int first_size;
    first_size = lane_queue[0].size();
    while (lane_queue[0].size() > first_size - 50) @(posedge clk_core);
    window_count = 0;
    window_start = cycle + 20;
    window_end = window_start + window;
    while (cycle < window_end + 2) @(posedge clk_core);
    if (lane_queue[0].size() == 0) fail("the stream ran out of candidates inside the window");
    rate = real'(window_count) / real'(window);
  endtask

  // Core reset against a busy stream, at a sweep of offsets. Slice 1 answers a hit in every cycle
  // and slices 0, 2 and 3 allocate entries and send line requests, so some offsets put the reset's
  // first edge on a response transfer and on a line request. Interface, reset of one domain alone: the
  // reset empties the cache and in-flight candidates are lost. Traffic afterwards on the same rays,
  // slices and entries must give one correct result per candidate accepted after the reset, line
  // requests only for primitives named after it, and no dropped fill.
  task automatic test_core_reset_at_capture();
    logic [31:0] hot [4][$];
    logic [31:0] all [$];
    logic [31:0] prim;
    logic [15:0] status;
    logic [15:0] slots;
    int          rounds;
    int          flushes;
    int unsigned accepted_before;
    int unsigned stream_start;
    int          requests;
    int          results;
    rounds = run_length(24, 6);
    ready_percent = '{default: 100};
    fill_delay_min = 1;
    fill_delay_max = 6;
    credit_percent = 100;
    for (int round = 0; round < rounds; round++) begin

      // hot primitives, loaded again after every reset
      all.delete();
      for (int s = 0; s < 4; s++) begin
        hot[s].delete();
        for (int i = 0; i < 4; i++) hot[s].push_back(fresh_prim(s, 64));
        all = {all, hot[s]};
      end
      warm(all);

      // hits to slice 1 from lanes 0 and 2, new primitives to slices 0, 2 and 3 from lanes 1 and 3
      accepted_before = accepted_total;
      request_log.delete();
      for (int i = 0; i < 120; i++) begin
        push_candidate(0, 8 + i % 8, hot[1][i % 4]);
        push_candidate(2, 8 + (i + 4) % 8, hot[1][(i + 1) % 4]);
        push_candidate(1, 16 + i % 8, fresh_prim((i % 2) ? 2 : 0, 64));
        push_candidate(3, 16 + (i + 3) % 8, fresh_prim((i % 2) ? 3 : 2, 64));
      end
      while (accepted_total == accepted_before) @(posedge clk_core);
      stream_start = cycle;
      wait_cycle(stream_start + 40 + round);
      flushes = core_flushes;
      reset_hold = 6 + round % 3;
      while (core_flushes == flushes || core_reset_tb) @(posedge clk_core);
      requests = 0;
      foreach (request_log[i]) if (request_log[i] + 20 >= reset_fall && request_log[i] < reset_fall) requests++;
      results = 0;
      for (int ray = 8; ray < 16; ray++) results += commits_between(ray, reset_fall - 20, reset_fall);

      // the same rays, slices and entries
      for (int i = 0; i < 24; i++) begin
        for (int ray = 8; ray < 24; ray++) begin
          if (ray < 16) prim = hot[1][(i + ray) % 4];
          else if (i % 4 == 0) prim = fresh_prim(2, 64);
          else if (i % 4 == 2) prim = fresh_prim((ray % 2) ? 0 : 3, 64);
          else prim = hot[(i % 4 == 1) ? 0 : 3][(i + ray) % 4];
          push_candidate((i + ray) % 4, ray, prim);
        end
      end
      wait_idle(8000);
      ring_read(REG_SLOTS, slots);
      ring_read(REG_STATUS, status);
      $display("INFO round %0d: reset at cycle %0d, %0d cycles into the stream after %0d line requests and %0d slice 1 results in 20 cycles, SLOTS_USED %0d STATUS %h",
               round, reset_fall, reset_fall - stream_start, requests, results, slots, status);
      if (slots != 16'd0) fail($sformatf("SLOTS_USED %0d at idle after a reset %0d cycles into the stream", slots, reset_fall - stream_start));
      if (status != STATUS_IDLE) fail($sformatf("STATUS %h at idle after a reset %0d cycles into the stream", status, reset_fall - stream_start));
    end
  endtask

  // Four hits of one ray in every cycle, lane l to slice l, and another ray in the next cycle. The
  // requirement's throughput covers this: hits spread over the slices, one per slice per cycle. The
  // interface's one result per ray per cycle allows it, since each ray's four results can leave in
  // four cycles while the next rays' leave beside them.
  task automatic test_sustained_same_ray_bursts();
    logic [15:0] park_before;
    logic [15:0] park_after;
    int          groups;
    real         rate;
    build_and_warm(48);
    ready_percent = '{default: 100};
    special_percent = 2;
    groups = run_length(1400, 450);
    ring_read(REG_PARK, park_before);
    lockstep = 1'b1;
    for (int group = 0; group < groups; group++) begin
      for (int l = 0; l < 4; l++) push_candidate(l, group % 128, warm_prim(l));
    end
    measure_throughput(run_length(1200, 300), rate);
    $display("FIGURE throughput %0.3f", rate);
    if (rate < 3.98) fail($sformatf("same-ray bursts: throughput %0.3f below 3.98", rate));
    wait_idle(20000);
    lockstep = 1'b0;
    ring_read(REG_PARK, park_after);
    $display("INFO %0d of %0d hits parked", 16'(park_after - park_before), 4 * groups);
  endtask

  // Four hits per cycle, one per slice, with each ray drawn from all 128: the requirement's
  // throughput of four per cycle when hits spread over the slices.
  task automatic test_sustained_random_rays();
    int  order [$];
    int  groups;
    real rate;
    build_and_warm(48);
    ready_percent = '{default: 100};
    special_percent = 2;
    groups = run_length(1400, 450);
    lockstep = 1'b1;
    for (int group = 0; group < groups; group++) begin
      order = '{0, 1, 2, 3};
      order.shuffle();
      for (int l = 0; l < 4; l++) push_candidate(l, $urandom_range(127), warm_prim(order[l]));
    end
    measure_throughput(run_length(1200, 300), rate);
    $display("FIGURE throughput %0.3f", rate);
    if (rate < 3.98) fail($sformatf("random rays: throughput %0.3f below 3.98", rate));
    wait_idle(20000);
    lockstep = 1'b0;
  endtask

  // Ray 8 has 40 results parked behind a miss, and rays 21 to 23 have 12 each behind misses on the
  // other slices. When ray 8's first result leaves, its lane is stalled for 100 cycles and the
  // other rays' fills are given. The interface keeps each ray's order however res_ready is held,
  // which the scoreboard checks, and promises no progress of other rays while one lane is stalled,
  // so their commits during the stall are a figure only.
  task automatic test_chain_with_stalled_lane();
    int          rays [4] = '{8, 21, 22, 23};
    int          slices [4] = '{1, 0, 2, 3};
    int          lengths [4] = '{40, 12, 12, 12};
    logic [31:0] head [4];
    int          lane;
    int          others;
    int          least;
    int unsigned stall_start;
    int unsigned limit;
    build_and_warm(16);
    ready_percent = '{default: 100};
    least = 36;
    for (int round = 0; round < run_length(4, 1); round++) begin
      foreach (rays[i]) begin
        head[i] = fresh_prim(slices[i], 4);
        prim_held[head[i]] = 1'b1;
        east_log[rays[i]].delete();
        push_candidate(i, rays[i], head[i]);
      end
      foreach (head[i]) wait_requested(head[i], 400);
      for (int n = 0; n < 40; n++) begin
        foreach (rays[i]) if (n < lengths[i]) push_candidate((n + i) % 4, rays[i], warm_prim($urandom_range(3)));
      end
      wait_accepted(2000);
      core_cycles(60);

      prim_held.delete(head[0]);
      limit = cycle + 2000;
      while (east_log[8].size() == 0 && cycle < limit) @(posedge clk_core);
      if (east_log[8].size() == 0) begin
        fail("ray 8 gave no result after its fill");
        prim_held.delete();
        wait_idle(4000);
        continue;
      end
      lane = east_log[8][0].lane;
      stall_start = cycle + 1;
      stall_lane = lane;
      stall_end = stall_start + 100;
      for (int i = 1; i < 4; i++) prim_held.delete(head[i]);
      while (cycle < stall_end) @(posedge clk_core);
      stall_lane = -1;
      others = 0;
      for (int i = 1; i < 4; i++) others += commits_between(rays[i], stall_start, stall_end);
      $display("INFO round %0d: lane %0d stalled from cycle %0d: rays 21-23 committed %0d of 36, ray 8 %0d",
               round, lane, stall_start, others, commits_between(8, stall_start, stall_end));
      if (others < least) least = others;
      wait_idle(4000);
    end
    $display("FIGURE stalled_lane_other_commits %0d", least);
  endtask

  // Rays 3 and 4 each have 16 results parked behind a miss, and both fills are given together.
  // Requirement, targets: one commit per ray per cycle, which the architecture keeps for parked
  // results. Each ray's 17 results must therefore leave in 17 consecutive cycles, whatever the
  // other ray does. The scoreboard checks the rate as for same-ray bursts.
  task automatic test_two_ray_parked_chains();
    int          pairs [6][2] = '{'{0, 2}, '{1, 3}, '{0, 1}, '{2, 3}, '{3, 0}, '{1, 2}};
    int          rays [2] = '{3, 4};
    logic [31:0] head [2];
    int unsigned first [2];
    int unsigned last [2];
    int unsigned span;
    int          both;
    real         ray_rate;
    real         total_rate;
    real         worst_ray_rate;
    real         worst_total_rate;
    build_and_warm(16);
    ready_percent = '{default: 100};
    worst_ray_rate = 1.0;
    worst_total_rate = 2.0;
    for (int round = 0; round < run_length(6, 2); round++) begin
      foreach (rays[r]) begin
        head[r] = fresh_prim(pairs[round][r], 4);
        prim_held[head[r]] = 1'b1;
        east_log[rays[r]].delete();
        push_candidate(2 * r, rays[r], head[r], RATE_FIRST);
      end
      foreach (head[r]) wait_requested(head[r], 400);
      for (int n = 0; n < 16; n++) begin
        foreach (rays[r]) push_candidate((n + r) % 4, rays[r], warm_prim($urandom_range(3)), RATE_NEXT);
      end
      wait_accepted(2000);
      core_cycles(60);
      prim_held.delete();
      wait_idle(4000);

      foreach (rays[r]) begin
        if (east_log[rays[r]].size() != 17) begin
          fail($sformatf("ray %0d left %0d results, expected 17", rays[r], east_log[rays[r]].size()));
          continue;
        end
        first[r] = east_log[rays[r]][0].cycle;
        last[r] = east_log[rays[r]][16].cycle;
        ray_rate = 17.0 / real'(last[r] - first[r] + 1);
        if (ray_rate < worst_ray_rate) worst_ray_rate = ray_rate;
      end
      span = ((last[0] > last[1]) ? last[0] : last[1]) - ((first[0] < first[1]) ? first[0] : first[1]) + 1;
      total_rate = 34.0 / real'(span);
      if (total_rate < worst_total_rate) worst_total_rate = total_rate;
      both = 0;
      foreach (east_log[3][i]) begin
        foreach (east_log[4][j]) if (east_log[4][j].cycle == east_log[3][i].cycle) both++;
      end
      $display("INFO slices %0d and %0d: ray 3 cycles %0d-%0d, ray 4 cycles %0d-%0d, %0d cycles with both, %0.3f per cycle in total",
               pairs[round][0], pairs[round][1], first[0], last[0], first[1], last[1], both, total_rate);
    end
    $display("FIGURE parked_commits_per_ray %0.3f", worst_ray_rate);
    $display("FIGURE parked_commits_total %0.3f", worst_total_rate);
  endtask

  // Lone hits from every lane to every slice, and a lone hit of a ray whose earlier results were
  // parked and have all left. Requirement, targets: hit latency at most 16 cycles without
  // contention, for every slice.
  task automatic test_hit_latency_each_slice();
    logic [31:0] prim;
    int          worst [4];
    int          best [4];
    int          latency;
    int          ray;
    build_and_warm(4);
    ready_percent = '{default: 100};
    worst = '{default: 0};
    best = '{default: 1000};
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 4; l++) begin
        for (int r = 0; r < run_length(4, 1); r++) begin
          prim = warm_pool[s][(l + r) % 4];
          push_candidate(l, $urandom_range(127), prim);
          wait_idle(300);
          core_cycles(3);
          latency = latency_of_prim[prim];
          if (latency > worst[s]) worst[s] = latency;
          if (latency < best[s]) best[s] = latency;
        end
      end

      // a miss and three hits parked behind it, then a lone hit of the same ray
      ray = 100 + s;
      push_candidate(0, ray, fresh_prim(s, 4));
      for (int i = 0; i < 3; i++) push_candidate(1 + i, ray, warm_prim((s + i) % 4));
      wait_idle(1000);
      core_cycles(3);
      for (int l = 0; l < 4; l++) begin
        prim = warm_pool[s][l];
        push_candidate(l, ray, prim);
        wait_idle(300);
        core_cycles(3);
        latency = latency_of_prim[prim];
        if (latency > worst[s]) worst[s] = latency;
      end
    end
    for (int s = 0; s < 4; s++) begin
      $display("FIGURE hit_latency_slice%0d %0d", s, worst[s]);
      $display("INFO slice %0d hit latency %0d to %0d cycles", s, best[s], worst[s]);
      if (worst[s] > 16) fail($sformatf("slice %0d hit latency %0d cycles exceeds 16", s, worst[s]));
    end
  endtask

  // Every miss buffer entry of slice 2 pending, eight waiters on the entry with the highest number,
  // and that entry's fill given while, in the second kind of round, the other entries keep taking
  // new misses with short fills. The interface asks for exactly one result per candidate and gives
  // no bound on the wait, so the wait from the fill to the last waiter's result is a figure only.
  task automatic test_wake_fairness();
    logic [31:0] cold [8];
    logic [31:0] high;
    int          high_index;
    int          high_entry;
    int          entry;
    int          waiter_rays [$];
    int          wait_alone;
    int          wait_busy;
    int unsigned fill_cycle;
    int unsigned limit;
    int          fills_before;
    bit          busy;
    build_and_warm(8);
    ready_percent = '{default: 100};
    credit_percent = 100;
    wait_alone = 0;
    wait_busy = 0;
    for (int round = 0; round < run_length(6, 2); round++) begin
      busy = round % 2;
      fill_delay_min = 1;
      fill_delay_max = 4;
      foreach (cold[i]) begin
        cold[i] = fresh_prim(2, 64);
        prim_held[cold[i]] = 1'b1;
        push_candidate(i % 4, 40 + i, cold[i]);
      end
      foreach (cold[i]) wait_requested(cold[i], 400);

      high_index = 0;
      high_entry = -1;
      foreach (cold[i]) begin
        entry = -1;
        foreach (l1_pending[p]) begin
          if (l1_pending[p].prim == cold[i]) entry = int'(l1_pending[p].tag[4:0]);
        end
        if (entry > high_entry) begin
          high_entry = entry;
          high_index = i;
        end
      end
      high = cold[high_index];
      waiter_rays = '{40 + high_index};
      for (int i = 0; i < 7; i++) begin
        push_candidate(i % 4, 60 + i, high);
        waiter_rays.push_back(60 + i);
      end
      wait_accepted(1000);
      core_cycles(40);

      // the other entries keep missing and filling
      if (busy) begin
        foreach (cold[i]) if (i != high_index) prim_held.delete(cold[i]);
        for (int i = 0; i < run_length(400, 150); i++) push_candidate(i % 4, 70 + i % 50, fresh_prim(2, 64));
        core_cycles(30);
      end
      prim_held.delete(high);
      while (prim_waiting.exists(high)) @(posedge clk_core);
      fill_cycle = cycle;
      fills_before = fills_taken;
      limit = cycle + 6000;
      foreach (waiter_rays[i]) begin
        while (expected[waiter_rays[i]].size() != 0 && cycle < limit) @(posedge clk_core);
      end
      $display("INFO round %0d: entry %0d, last of 8 waiters %0d cycles after its fill, %0d other fills meanwhile",
               round, high_entry, cycle - fill_cycle, fills_taken - fills_before);
      if (busy && int'(cycle - fill_cycle) > wait_busy) wait_busy = cycle - fill_cycle;
      if (!busy && int'(cycle - fill_cycle) > wait_alone) wait_alone = cycle - fill_cycle;
      prim_held.delete();
      wait_idle(8000);
    end
    $display("FIGURE wake_wait_alone %0d", wait_alone);
    $display("FIGURE wake_wait_busy %0d", wait_busy);
  endtask

  // WAITS BEHIND OTHER RAYS' CHAINS
  // Every accepted candidate gives exactly one result, and Top-level units bounds the wait of a
  // flagged response offer for the search port (about 1,500 cycles over the four slices) and of a
  // replay for the read port of its half (14 cycles). The tests count from the fill that makes the
  // waiting ray's results ready. The flagged bound adds 100 cycles for the install, wake, replay and
  // slice pipeline before the offer and for the exit of both results. The replay bound is the same
  // replay's latency with nothing else in flight, plus the port's 14 cycles and 8 for the slice
  // input and east lanes that the chain's own traffic also uses.
  localparam int FLAGGED_WAIT_BOUND = 1500 + 100;
  localparam int REPLAY_PORT_WAIT = 14;
  localparam int REPLAY_MARGIN = 8;
  int          flagged_wait_bound = FLAGGED_WAIT_BOUND;    // +flagged_wait_bound=N
  int          replay_wait_bound = 0;                      // +replay_wait_bound=N, else measured

  // keeps every lane of the mask presenting a candidate, of the ray that ray_of_lane gives
  function automatic void feed_lanes(input logic [3:0] lanes, input int ray_of_lane [4], input int slices);
    for (int l = 0; l < 4; l++) begin
      if (lanes[l] && lane_queue[l].size() == 0) push_candidate(l, ray_of_lane[l], warm_prim($urandom_range(slices - 1)));
    end
  endfunction

  // Ray 33 has a miss of slice 3 and a hit parked behind it (so its done flag is set). Rays 11 and
  // 22 park chains behind held misses and keep extending them with hits of slices 0 to 2 after
  // their fills, on lanes 0 and 2 or on all four lanes. Ray 33's fill returns at cycle 740 and its
  // replay comes back as a flagged HIT at distance zero. Cycle numbers count from the round's start.
  task automatic flagged_wait_round(input bit four_lanes, output int wait_cycles);
    logic [31:0] head_33;
    logic [31:0] head_11;
    logic [31:0] head_22;
    logic [3:0]  lanes;
    int          ray_of_lane [4];
    int unsigned start;
    int unsigned fill_cycle;
    int unsigned stop_cycle;
    int          chains;
    int          others;
    string       name;
    name = four_lanes ? "four lanes" : "lanes 0 and 2";
    lanes = four_lanes ? 4'b1111 : 4'b0101;
    start = cycle + 1;

    head_33 = fresh_prim(3, 4);
    prim_held[head_33] = 1'b1;
    wait_cycle(start);
    push_candidate(3, 33, head_33);
    wait_cycle(start + 5);
    push_candidate(3, 33, warm_prim(3));

    head_11 = fresh_prim(0, 4);
    head_22 = fresh_prim(1, 4);
    prim_held[head_11] = 1'b1;
    prim_held[head_22] = 1'b1;
    wait_cycle(start + 35);
    push_candidate(0, 11, head_11);
    push_candidate(2, 22, head_22);

    // rays 11 and 22 send in every cycle until ray 33 is answered or its bound has passed
    fill_cycle = 0;
    stop_cycle = 0;
    for (int t = 40; stop_cycle == 0; t++) begin
      wait_cycle(start + t);
      if (t == 440) begin
        chains = expected[11].size() + expected[22].size();
        $display("INFO %s: %0d results of rays 11 and 22 parked at their fills, ray 33 waits for %0d",
                 name, chains, expected[33].size());
        if (expected[11].size() < 16 || expected[22].size() < 16 || expected[33].size() != 2) begin
          fail($sformatf("%s: stimulus did not build the chains (rays 11, 22, 33 wait for %0d, %0d, %0d results)",
                         name, expected[11].size(), expected[22].size(), expected[33].size()));
        end
        prim_held.delete(head_11);
        prim_held.delete(head_22);
      end
      if (t == 740) prim_held.delete(head_33);
      if (fill_cycle == 0 && t > 740 && !prim_waiting.exists(head_33)) fill_cycle = cycle;
      if (fill_cycle != 0 && (expected[33].size() == 0 || cycle > fill_cycle + flagged_wait_bound)) stop_cycle = cycle;
      for (int l = 0; l < 4; l++) ray_of_lane[l] = four_lanes ? ((l + t) % 2 ? 22 : 11) : (l == 0 ? 11 : 22);
      if (stop_cycle == 0) feed_lanes(lanes, ray_of_lane, 3);
    end
    others = commits_between(11, fill_cycle, stop_cycle) + commits_between(22, fill_cycle, stop_cycle);

    while (expected[33].size() != 0 && cycle < stop_cycle + 20000) @(posedge clk_core);
    if (expected[33].size() != 0) begin
      wait_cycles = int'(cycle - fill_cycle);
      fail($sformatf("%s: ray 33 still waits for %0d results %0d cycles after its fill", name, expected[33].size(), wait_cycles));
    end else begin
      wait_cycles = int'(last_east_cycle[33] - fill_cycle);
    end
    $display("INFO %s: ray 33's fill at cycle %0d, its last result %0d cycles later; rays 11 and 22 sent until cycle %0d and committed %0d results meanwhile",
             name, fill_cycle - start, wait_cycles, stop_cycle - start, others);
    if (wait_cycles > flagged_wait_bound) begin
      fail($sformatf("%s: ray 33's results left %0d cycles after its fill, bound %0d", name, wait_cycles, flagged_wait_bound));
    end
    wait_idle(8000);
  endtask

  task automatic test_ordering_flagged_wait();
    int wait_two;
    int wait_four;
    build_and_warm(16);
    ready_percent = '{default: 100};
    fill_delay_min = 1;
    fill_delay_max = 4;
    credit_percent = 100;
    flagged_wait_round(1'b0, wait_two);
    flagged_wait_round(1'b1, wait_four);
    $display("FIGURE flagged_wait_two_lanes %0d", wait_two);
    $display("FIGURE flagged_wait_four_lanes %0d", wait_four);
  endtask

  // Rays 5 and 77 miss on lanes 0 and 2, so both are parked in slots 0-127, and ray 5 then sends a
  // hit on both lanes in every cycle. Ray 5's fill returns at cycle 405 and its chain commits from
  // the half-0 regfile in every cycle. Ray 77's fill returns at cycle 605, and its replay must read
  // the same port. Each round puts ray 77's miss in another slice, so both slice pairs and both
  // turns of the half are met.
  task automatic replay_wait_round(input int slice_5, input int slice_77, output int wait_cycles);
    logic [31:0] head_5;
    logic [31:0] head_77;
    int          ray_of_lane [4];
    int unsigned start;
    int unsigned fill_cycle;
    int unsigned stop_cycle;
    int          chain;
    start = cycle + 1;
    chain = 0;
    ray_of_lane = '{default: 5};

    head_5 = fresh_prim(slice_5, 4);
    head_77 = fresh_prim(slice_77, 4);
    prim_held[head_5] = 1'b1;
    prim_held[head_77] = 1'b1;
    wait_cycle(start);
    push_candidate(0, 5, head_5);
    push_candidate(2, 77, head_77);

    fill_cycle = 0;
    stop_cycle = 0;
    for (int t = 5; stop_cycle == 0; t++) begin
      wait_cycle(start + t);
      if (t == 405) begin
        if (expected[5].size() < 64 || expected[77].size() != 1) begin
          fail($sformatf("slice %0d: stimulus did not build the chain (rays 5 and 77 wait for %0d and %0d results)",
                         slice_77, expected[5].size(), expected[77].size()));
        end
        prim_held.delete(head_5);
      end
      if (t == 605) begin
        chain = expected[5].size();
        prim_held.delete(head_77);
      end
      if (fill_cycle == 0 && t > 605 && !prim_waiting.exists(head_77)) fill_cycle = cycle;
      if (fill_cycle != 0 && (expected[77].size() == 0 || cycle > fill_cycle + replay_wait_bound)) stop_cycle = cycle;
      if (stop_cycle == 0) feed_lanes(4'b0101, ray_of_lane, 4);
    end

    while (expected[77].size() != 0 && cycle < stop_cycle + 20000) @(posedge clk_core);
    if (expected[77].size() != 0) begin
      wait_cycles = int'(cycle - fill_cycle);
      fail($sformatf("slice %0d: ray 77 still waits %0d cycles after its fill", slice_77, wait_cycles));
    end else begin
      wait_cycles = int'(last_east_cycle[77] - fill_cycle);
    end
    $display("INFO ray 77 in slice %0d, ray 5's miss in slice %0d: %0d results of ray 5 due at ray 77's fill (cycle %0d), ray 77's result %0d cycles later, ray 5 sent until cycle %0d",
             slice_77, slice_5, chain, fill_cycle - start, wait_cycles, stop_cycle - start);
    if (wait_cycles > replay_wait_bound) begin
      fail($sformatf("slice %0d: ray 77's result left %0d cycles after its fill, bound %0d", slice_77, wait_cycles, replay_wait_bound));
    end
    wait_idle(8000);
  endtask

  task automatic test_replay_port_wait();
    logic [31:0] head;
    int unsigned fill_cycle;
    int          alone;
    int          wait_cycles;
    int          worst;
    build_and_warm(16);
    ready_percent = '{default: 100};
    fill_delay_min = 1;
    fill_delay_max = 4;
    credit_percent = 100;

    // ray 77's replay with nothing else in flight, in each slice
    alone = 0;
    for (int slice = 0; slice < 4; slice++) begin
      head = fresh_prim(slice, 4);
      prim_held[head] = 1'b1;
      push_candidate(2, 77, head);
      wait_requested(head, 400);
      core_cycles(20);
      prim_held.delete(head);
      while (prim_waiting.exists(head)) @(posedge clk_core);
      fill_cycle = cycle;
      wait_idle(1000);
      if (int'(last_east_cycle[77] - fill_cycle) > alone) alone = int'(last_east_cycle[77] - fill_cycle);
    end
    $display("FIGURE replay_alone_latency %0d", alone);
    if (!$value$plusargs("replay_wait_bound=%d", replay_wait_bound)) replay_wait_bound = alone + REPLAY_PORT_WAIT + REPLAY_MARGIN;
    $display("INFO replay bound %0d cycles from the fill", replay_wait_bound);

    worst = 0;
    for (int round = 0; round < 4; round++) begin
      replay_wait_round((round + 1) % 4, round, wait_cycles);
      if (wait_cycles > worst) worst = wait_cycles;
    end
    $display("FIGURE replay_port_wait %0d", worst);
  endtask

  task automatic run_test(input string name);
    case (name)
      "hits": test_hits();
      "misses": test_misses();
      "same_ray": test_same_ray();
      "east_stall": test_east_stall();
      "full": test_full();
      "install": test_install();
      "bad_fill": test_bad_fill();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "registers": test_registers();
      "latency": test_latency();
      "workload": test_workload();
      "reset_sweep": test_reset_sweep();
      "spread": test_spread();
      "long_stream": test_long_stream();
      "miss_race": test_miss_race();
      "wake_bound": test_wake_bound();
      "core_reset_at_capture": test_core_reset_at_capture();
      "sustained_same_ray_bursts": test_sustained_same_ray_bursts();
      "sustained_random_rays": test_sustained_random_rays();
      "chain_with_stalled_lane": test_chain_with_stalled_lane();
      "two_ray_parked_chains": test_two_ray_parked_chains();
      "hit_latency_each_slice": test_hit_latency_each_slice();
      "wake_fairness": test_wake_fairness();
      "ordering_flagged_wait": test_ordering_flagged_wait();
      "replay_port_wait": test_replay_port_wait();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may name several tests. Each one after the first starts from a core reset, with the
  // bench's settings as at time zero.
  task automatic next_test();
    int flushes;
    wait_idle(8000);
    check_quiet_registers();
    flushes = core_flushes;
    reset_hold = 6;
    while (core_flushes == flushes) @(posedge clk_core);
    ready_percent = '{default: 100};
    stall_lane = -1;
    lockstep = 1'b0;
    special_percent = 15;
    hold_all_fills = 1'b0;
    prim_held.delete();
    credit_percent = 60;
    credit_hold = 1'b0;
    fill_delay_min = 4;
    fill_delay_max = 60;
    duplicate_gap = 0;
    fill_dropped_expected = 1'b0;
    admit_stop_check = 1'b0;
    latency_check = 1'b0;
    reset_watch_enabled = 1'b0;
    foreach (paced[r]) paced[r] = 1'b0;
    while (core_reset_tb) @(posedge clk_core);
    core_cycles(4);
  endtask

  initial begin
    string tests [$];
    int    start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("length=%d", length_percent));
    void'($value$plusargs("flagged_wait_bound=%d", flagged_wait_bound));
    ring_trace = $test$plusargs("ring_trace");
    void'($urandom(seed));
    salt = $urandom;
    foreach (next_tag[r]) next_tag[r] = 9'(r * 37);
    foreach (last_east_cycle[r]) last_east_cycle[r] = 0;
    foreach (ray_queued[r]) ray_queued[r] = 0;
    foreach (paced[r]) paced[r] = 1'b0;
    foreach (paced_started[r]) paced_started[r] = 1'b0;
    foreach (rate_failed[r]) rate_failed[r] = 1'b0;
    foreach (tag_waiting[t]) tag_waiting[t] = 1'b0;
    foreach (set_count[s, i]) set_count[s][i] = 0;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    watchdog_us = 0;
    foreach (tests[i]) watchdog_us += watchdog_of(tests[i]);
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // both resets from time zero, released at cycle 10 of each clock
    while (core_reset_tb || ring_reset_tb) @(posedge clk_core);
    core_cycles(4);

    foreach (tests[i]) begin
      if (i > 0) next_test();
      $display("INFO test %s begins at cycle %0d", tests[i], cycle);
      run_test(tests[i]);
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    report_waiting();
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
