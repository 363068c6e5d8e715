// Lookup and replay skids, issue arbitration and admission into the slice pipeline.
module slice_input #(
  parameter int MISS_BUFFER_ENTRIES = 16,
  parameter int RESPONSE_CREDITS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LOOKUPS
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [7:0]  req_slot,
  input  logic [6:0]  req_ray,
  input  logic [7:0]  req_seq,
  input  logic [8:0]  req_tag,
  input  logic [31:0] req_prim,
  input  logic [31:0] req_b1,
  input  logic [31:0] req_b2,

  // REPLAYS
  input  logic        rpl_valid,
  output logic        rpl_ready,
  input  logic [7:0]  rpl_slot,
  input  logic [6:0]  rpl_ray,
  input  logic [7:0]  rpl_seq,
  input  logic [8:0]  rpl_tag,
  input  logic [4:0]  rpl_entry,
  input  logic [31:0] rpl_b1,
  input  logic [31:0] rpl_b2,

  // INSTALL CANDIDATE
  input  logic        install_valid,
  input  logic [4:0]  install_entry,
  input  logic [31:0] install_prim,
  output logic        install_take,

  // PIPELINE STATE
  input  logic        s1_lookup,
  input  logic        s1_install,
  input  logic        s2_install,
  input  logic [6:0]  s2_set,
  input  logic        s3_install,
  input  logic [6:0]  s3_set,
  input  logic [5:0]  free_entries,
  input  logic        response_taken,

  // S0 ISSUE
  output logic        issue_lookup,
  output logic        issue_replay,
  output logic        issue_install,
  output logic [31:0] issue_prim,
  output logic [31:0] issue_ticket,   // {tag, seq, ray, slot}
  output logic [4:0]  issue_entry,
  output logic [31:0] issue_b1,
  output logic [31:0] issue_b2
);

  localparam int LOOKUP_WIDTH = 128;
  localparam int REPLAY_WIDTH = 101;

  logic                    lookup_valid;
  logic [LOOKUP_WIDTH-1:0] lookup_data;
  logic [31:0]             lookup_ticket;
  logic [31:0]             lookup_prim;
  logic [31:0]             lookup_b1;
  logic [31:0]             lookup_b2;
  logic                    replay_valid;
  logic [REPLAY_WIDTH-1:0] replay_data;
  logic [31:0]             replay_ticket;
  logic [4:0]              replay_entry;
  logic [31:0]             replay_b1;
  logic [31:0]             replay_b2;
  logic [3:0]              credits_q;
  logic [3:0]              credits_after_issue;
  logic [3:0]              credits_after_both;
  logic                    credit_ok;
  logic                    entry_ok;
  logic                    blank_slot;
  logic                    install_conflict;
  logic                    lookup_conflict;
  logic                    install_go;
  logic                    replay_go;
  logic                    lookup_go;
  logic                    issue_valid;

  // SKIDS
  input_skid #(
    .WIDTH (LOOKUP_WIDTH)
  ) u_lookup_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_data   ({req_tag, req_seq, req_ray, req_slot, req_prim, req_b1, req_b2}),
    .out_valid (lookup_valid),
    .out_data  (lookup_data),
    .out_take  (lookup_go)
  );

  input_skid #(
    .WIDTH (REPLAY_WIDTH)
  ) u_replay_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rpl_valid),
    .in_ready  (rpl_ready),
    .in_data   ({rpl_tag, rpl_seq, rpl_ray, rpl_slot, rpl_entry, rpl_b1, rpl_b2}),
    .out_valid (replay_valid),
    .out_data  (replay_data),
    .out_take  (replay_go)
  );

  assign {lookup_ticket, lookup_prim, lookup_b1, lookup_b2} = lookup_data;
  assign {replay_ticket, replay_entry, replay_b1, replay_b2} = replay_data;

  // RESPONSE CREDITS
  // Every issued op returns exactly one response, so a credit is taken at issue and given
  // back by the rsp_ handshake. The port only selects between two precomputed counts.
  assign credit_ok = credits_q != 4'd0;
  assign credits_after_issue = credits_q - {3'b000, issue_valid};
  assign credits_after_both = issue_valid ? credits_q : credits_q + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 4'(RESPONSE_CREDITS);
    end else if (response_taken) begin
      credits_q <= credits_after_both;
    end else begin
      credits_q <= credits_after_issue;
    end
  end

  // ADMISSION
  // A lookup in S1 may still allocate an entry, so one more free entry is needed beside it.
  assign entry_ok = s1_lookup ? (free_entries > 6'd1) : (free_entries != 6'd0);

  // SET HAZARD
  // The slot after an install is left empty for its tag write, which covers S1. Installs in
  // S2 and S3 hold back any op that would read the same set.
  assign blank_slot = s1_install;
  assign install_conflict = (s2_install & (s2_set == install_prim[6:0])) | (s3_install & (s3_set == install_prim[6:0]));
  assign lookup_conflict = (s2_install & (s2_set == lookup_prim[6:0])) | (s3_install & (s3_set == lookup_prim[6:0]));

  // ARBITRATION
  assign install_go = ~blank_slot & install_valid & credit_ok & ~install_conflict;
  assign replay_go = ~blank_slot & ~install_go & replay_valid & credit_ok;
  assign lookup_go = ~blank_slot & ~install_go & ~replay_valid & lookup_valid & credit_ok & entry_ok & ~lookup_conflict;
  assign install_take = install_go;

  // S0 OUTPUTS
  // The operand mux is steered by the replay head's valid flop alone, so the b1 adder does
  // not wait for the arbitration result.
  assign issue_valid = install_go | replay_go | lookup_go;
  assign issue_lookup = lookup_go;
  assign issue_replay = replay_go;
  assign issue_install = install_go;
  assign issue_prim = install_go ? install_prim : lookup_prim;
  assign issue_ticket = install_go ? 32'd0 : (replay_valid ? replay_ticket : lookup_ticket);
  assign issue_entry = install_go ? install_entry : replay_entry;
  assign issue_b1 = replay_valid ? replay_b1 : lookup_b1;
  assign issue_b2 = replay_valid ? replay_b2 : lookup_b2;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credits_q <= 4'(RESPONSE_CREDITS));
      assert (!replay_go || (int'(replay_entry) < MISS_BUFFER_ENTRIES));
    end
  end

endmodule
