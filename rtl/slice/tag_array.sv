// Four-way tags in two single-port memories, with valid bits and pseudo-LRU state in flops.
module tag_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // S0
  input  logic        read_enable,
  input  logic [6:0]  read_set,

  // S1
  input  logic        s1_lookup,
  input  logic        s1_install,
  input  logic [6:0]  s1_set,
  input  logic [24:0] s1_tag,
  output logic        tag_hit,
  output logic [1:0]  hit_way,
  output logic [1:0]  victim_way
);

  localparam int SETS = 128;
  localparam int GROUPS = 16;
  localparam int GROUP_SETS = 8;

  logic [63:0]            low_read;
  logic [63:0]            high_read;
  logic [63:0]            merged_word;
  logic [6:0]             address;
  logic                   low_enable;
  logic                   high_enable;
  logic [31:0]            way_word [4];
  logic [3:0]             way_match;
  logic [3:0]             valid_q [SETS];
  logic [2:0]             plru_q [SETS];
  logic [3:0]             set_valid;
  logic [2:0]             set_plru;
  logic [1:0]             plru_victim;
  logic                   state_update;
  logic [1:0]             touched_way;
  logic [2:0]             plru_next;
  logic [3:0]             valid_next;
  logic [GROUPS-1:0]      group_clk;

  // MEMORY PORTS
  // In the slot after an install the set's merged word is written into the memory that
  // holds the victim way. The other memory is idle in that slot.
  assign address = s1_install ? s1_set : read_set;
  assign low_enable = s1_install ? ~victim_way[1] : read_enable;
  assign high_enable = s1_install ? victim_way[1] : read_enable;

  always_comb begin
    merged_word = victim_way[1] ? high_read : low_read;
    if (victim_way[0]) begin
      merged_word[63:32] = {7'd0, s1_tag};
    end else begin
      merged_word[31:0] = {7'd0, s1_tag};
    end
  end

  tag_memory u_low_memory (
    .clk        (clk),
    .enable     (low_enable),
    .write      (s1_install),
    .address    (address),
    .write_data (merged_word),
    .read_data  (low_read)
  );

  tag_memory u_high_memory (
    .clk        (clk),
    .enable     (high_enable),
    .write      (s1_install),
    .address    (address),
    .write_data (merged_word),
    .read_data  (high_read)
  );

  // WAY COMPARE
  assign way_word[0] = low_read[31:0];
  assign way_word[1] = low_read[63:32];
  assign way_word[2] = high_read[31:0];
  assign way_word[3] = high_read[63:32];

  assign set_valid = valid_q[s1_set];
  assign set_plru = plru_q[s1_set];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_match[way] = set_valid[way] & (way_word[way][24:0] == s1_tag);
    end
  end

  assign tag_hit = |way_match;
  assign hit_way = {way_match[3] | way_match[2], way_match[3] | way_match[1]};

  // VICTIM
  // Invalid ways are filled first, lowest number first. Otherwise the tree bits point at
  // the victim: bit 0 picks the half, bits 1 and 2 the way within ways 0-1 and 2-3.
  assign plru_victim = set_plru[0] ? {1'b1, set_plru[2]} : {1'b0, set_plru[1]};

  always_comb begin
    if (!set_valid[0]) begin
      victim_way = 2'd0;
    end else if (!set_valid[1]) begin
      victim_way = 2'd1;
    end else if (!set_valid[2]) begin
      victim_way = 2'd2;
    end else if (!set_valid[3]) begin
      victim_way = 2'd3;
    end else begin
      victim_way = plru_victim;
    end
  end

  // STATE UPDATE
  // A tag hit and an install both make their way the most recent one. Only an install
  // sets a valid bit. Both are written at the end of S1, in issue order.
  assign state_update = (s1_lookup & tag_hit) | s1_install;
  assign touched_way = s1_install ? victim_way : hit_way;

  always_comb begin
    plru_next = set_plru;
    plru_next[0] = ~touched_way[1];
    if (touched_way[1]) begin
      plru_next[2] = ~touched_way[0];
    end else begin
      plru_next[1] = ~touched_way[0];
    end
    valid_next = set_valid;
    if (s1_install) begin
      valid_next[victim_way] = 1'b1;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_state
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((state_update & (s1_set[6:3] == 4'(group))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );

    for (genvar member = 0; member < GROUP_SETS; member++) begin : g_set
      localparam int SET = group * GROUP_SETS + member;

      logic [3:0] set_valid_q;
      logic [2:0] set_plru_q;

      always_ff @(posedge group_clk[group]) begin
        if (!rst_n) begin
          set_valid_q <= 4'd0;
          set_plru_q <= 3'd0;
        end else if (state_update && (s1_set == 7'(SET))) begin
          set_valid_q <= valid_next;
          set_plru_q <= plru_next;
        end
      end

      assign valid_q[SET] = set_valid_q;
      assign plru_q[SET] = set_plru_q;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && s1_lookup) begin
      assert ((way_match & (way_match - 4'd1)) == 4'd0);
    end
  end

endmodule
