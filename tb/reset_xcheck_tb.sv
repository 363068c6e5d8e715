`timescale 1ns/1ps

module reset_xcheck_tb;

  // DUT PORTS
  // Every input is held at a known value. Valids are low and readies high, and only
  // l1_credit moves.
  logic           clk_core = 1'b0;
  logic           clk_ring = 1'b0;
  logic           rst_core_n;
  logic           rst_ring_n;
  logic [3:0]     cand_valid = 4'd0;
  wire  [3:0]     cand_ready;
  logic [447:0]   cand_data = 448'd0;
  wire  [3:0]     res_valid;
  logic [3:0]     res_ready = 4'hF;
  wire  [383:0]   res_data;
  wire            l1_req_valid;
  wire  [39:0]    l1_req_data;
  logic           l1_credit = 1'b0;
  wire            l1_credit_ready;
  logic           l1_fill_valid = 1'b0;
  logic [7:0]     l1_fill_tag = 8'd0;
  logic [127:0]   l1_fill_data = 128'd0;
  logic           ring_in_valid = 1'b0;
  logic [15:0]    ring_in_data = 16'd0;
  wire            ring_out_valid;
  wire  [15:0]    ring_out_data;
  logic           scan_en = 1'b0;
  logic [47:0]    scan_in = 48'd0;
  wire  [47:0]    scan_out;

  attribute_cache dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .l1_req_valid    (l1_req_valid),
    .l1_req_data     (l1_req_data),
    .l1_credit       (l1_credit),
    .l1_credit_ready (l1_credit_ready),
    .l1_fill_valid   (l1_fill_valid),
    .l1_fill_tag     (l1_fill_tag),
    .l1_fill_data    (l1_fill_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // The ring clock starts at an odd offset so that its edges drift against the core clock.
  always #0.588 clk_core = ~clk_core;

  initial begin
    #1.337;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // OUTPUT TABLE
  // Control outputs fail when unknown. Data outputs (res_data, l1_req_data) are only
  // reported, because their registers carry no reset and are read only under a valid.
  localparam int OUTPUTS = 9;

  string       output_name [OUTPUTS];
  bit          output_judged [OUTPUTS];
  bit          output_ring [OUTPUTS];
  int unsigned samples [OUTPUTS];
  int unsigned unknown_samples [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  bit          known_at_end [OUTPUTS];

  localparam int PHASES = 4;

  string       phase_name [PHASES];
  int          phase = 0;
  int unsigned unknown_in_phase [OUTPUTS][PHASES];
  bit          judge_core = 1'b0;
  bit          judge_ring = 1'b0;

  initial begin
    output_name = '{"cand_ready", "res_valid", "l1_req_valid", "l1_credit_ready", "scan_out",
                    "ring_out_valid", "ring_out_data", "res_data", "l1_req_data"};
    output_judged = '{1, 1, 1, 1, 1, 1, 1, 0, 0};
    output_ring = '{0, 0, 0, 0, 0, 1, 1, 0, 0};
    phase_name = '{"both resets at power-up", "core reset alone", "ring reset alone", "both resets"};
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown_samples[index] = 0;
      for (int step = 0; step < PHASES; step++) begin
        unknown_in_phase[index][step] = 0;
      end
    end
  end

  function automatic bit is_unknown(input int index);
    case (index)
      0: return $isunknown(cand_ready);
      1: return $isunknown(res_valid);
      2: return $isunknown(l1_req_valid);
      3: return $isunknown(l1_credit_ready);
      4: return $isunknown(scan_out);
      5: return $isunknown(ring_out_valid);
      6: return $isunknown(ring_out_data);
      7: return $isunknown(res_data);
      default: return $isunknown(l1_req_data);
    endcase
  endfunction

  function automatic void sample(input bit ring_domain);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_ring[index] == ring_domain) begin
        known_at_end[index] = !is_unknown(index);
        if ((ring_domain ? judge_ring : judge_core) && output_judged[index]) begin
          samples[index]++;
          if (is_unknown(index)) begin
            if (unknown_samples[index] == 0) begin
              first_unknown[index] = $realtime;
            end
            unknown_samples[index]++;
            unknown_in_phase[index][phase]++;
          end
        end
      end
    end
  endfunction

  // Outputs are sampled half a cycle after the edge that launched them.
  always @(negedge clk_core) sample(1'b0);
  always @(negedge clk_ring) sample(1'b1);

  // L1 CREDITS
  // The L1 end is reset with the core and returns its 32 credits once l1_credit_ready is
  // high, so a request valid that depends on an unknown holder shows at the port.
  int credits_owed = 0;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      credits_owed = 32;
    end
    l1_credit = (credits_owed != 0) && (l1_credit_ready === 1'b1) && rst_core_n;
    if (l1_credit) begin
      credits_owed--;
    end
  end

  // SLICE RESET PINS
  // Every slice's rst_core_n must be a known 0 at each core edge while rst_core_n is low, from
  // the first edge on. It is sampled at the rising edge, as the slice's flops take it, and not
  // four edges in, because a slice out of reset at the first edge runs on its power-up state.
  wire [3:0]   slice_reset_n = {dut.u_slice3.rst_core_n, dut.u_slice2.rst_core_n,
                                dut.u_slice1.rst_core_n, dut.u_slice0.rst_core_n};
  int unsigned reset_edges = 0;
  int unsigned released_edges = 0;
  int unsigned released_in_phase [PHASES];
  realtime     first_released;
  logic [3:0]  first_released_pins;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      reset_edges++;
      if (slice_reset_n !== 4'b0000) begin
        if (released_edges == 0) begin
          first_released = $realtime;
          first_released_pins = slice_reset_n;
        end
        released_edges++;
        released_in_phase[phase]++;
      end
    end
  end

  // RESETS
  // Judging of a domain starts four edges after its reset input first falls, once the
  // synchronizer and the output registers have taken the reset, and never stops.
  task automatic core_reset(input int hold);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    judge_core = 1'b1;
    repeat (hold - 4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset(input int hold);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    judge_ring = 1'b1;
    repeat (hold - 4) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // SEQUENCE
  // Both resets are low from time zero, as at power-up, so that no register has had a known
  // input before its reset acts. Each reset is then applied alone while the other domain runs.
  // The first fall waits for #0, so that every asynchronous clear is already waiting for it
  // whatever order the simulator starts its processes in.
  initial begin
    phase = 0;
    #0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk_core);
        judge_core = 1'b1;
        repeat (4) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_ring);
        judge_ring = 1'b1;
        repeat (2) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
    join
    repeat (64) @(posedge clk_core);

    phase = 1;
    core_reset(8);
    repeat (64) @(posedge clk_core);

    phase = 2;
    ring_reset(6);
    repeat (24) @(posedge clk_ring);

    phase = 3;
    fork
      core_reset(8);
      ring_reset(6);
    join
    repeat (64) @(posedge clk_core);

    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int    failures;
    string phases;
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!output_judged[index]) begin
        $display("reset_xcheck: %-16s data, not judged (%0s at the end)", output_name[index],
                 known_at_end[index] ? "known" : "unknown");
      end else if (samples[index] == 0) begin
        $display("reset_xcheck: %-16s FAIL, never sampled", output_name[index]);
        failures++;
      end else if (unknown_samples[index] != 0) begin
        phases = "";
        for (int step = 0; step < PHASES; step++) begin
          if (unknown_in_phase[index][step] != 0) begin
            phases = {phases, $sformatf("; %0s %0d", phase_name[step], unknown_in_phase[index][step])};
          end
        end
        $display("reset_xcheck: %-16s FAIL, unknown in %0d of %0d samples, first at %0.3f ns%0s",
                 output_name[index], unknown_samples[index], samples[index], first_unknown[index], phases);
        failures++;
      end else begin
        $display("reset_xcheck: %-16s known in all %0d samples", output_name[index], samples[index]);
      end
    end
    if (reset_edges == 0) begin
      $display("reset_xcheck: %-16s FAIL, no core edge in reset", "slice_rst_core_n");
      failures++;
    end else if (released_edges != 0) begin
      phases = "";
      for (int step = 0; step < PHASES; step++) begin
        if (released_in_phase[step] != 0) begin
          phases = {phases, $sformatf("; %0s %0d", phase_name[step], released_in_phase[step])};
        end
      end
      $display("reset_xcheck: %-16s FAIL, not 0 at %0d of %0d core edges in reset, first at %0.3f ns (slices 3 to 0 %b)%0s",
               "slice_rst_core_n", released_edges, reset_edges, first_released, first_released_pins, phases);
      failures++;
    end else begin
      $display("reset_xcheck: %-16s 0 at all %0d core edges in reset", "slice_rst_core_n", reset_edges);
    end

    if (failures == 0) $display("RESET XCHECK PASS");
    else $display("RESET XCHECK FAIL (%0d checks)", failures);
  endtask

  // WATCHDOG
  initial begin
    #5000;
    $display("reset_xcheck: watchdog, the sequence did not finish");
    $display("RESET XCHECK FAIL (watchdog)");
    $finish;
  end

endmodule
