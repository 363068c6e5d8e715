// Attribute records in two single-port memories and the record select of S3.
module attribute_array (
  input  logic         clk,
  input  logic         scan_en,

  // S2
  input  logic         s2_read,
  input  logic         s2_write,
  input  logic         s2_from_entry,
  input  logic [6:0]   s2_set,
  input  logic [1:0]   s2_way,
  input  logic [111:0] entry_record,

  // S3
  input  logic         s3_from_memory,
  input  logic         s3_from_entry,
  input  logic         s3_way_high,
  output logic [111:0] record
);

  logic [127:0] low_read;
  logic [127:0] high_read;
  logic [111:0] entry_record_q;
  logic         entry_record_clk;
  logic [7:0]   address;

  // MEMORY PORTS
  // Way w of set s is word {s, w[0]} of memory w[1]. The reserved record bits are
  // written as zero.
  assign address = {s2_set, s2_way[0]};

  record_memory u_low_memory (
    .clk        (clk),
    .enable     ((s2_read | s2_write) & ~s2_way[1]),
    .write      (s2_write),
    .address    (address),
    .write_data ({16'd0, entry_record}),
    .read_data  (low_read)
  );

  record_memory u_high_memory (
    .clk        (clk),
    .enable     ((s2_read | s2_write) & s2_way[1]),
    .write      (s2_write),
    .address    (address),
    .write_data ({16'd0, entry_record}),
    .read_data  (high_read)
  );

  // ENTRY RECORD
  clock_gate u_entry_record_gate (
    .clk         (clk),
    .enable      (s2_from_entry),
    .test_enable (scan_en),
    .gated_clk   (entry_record_clk)
  );

  always_ff @(posedge entry_record_clk) begin
    entry_record_q <= entry_record;
  end

  // RECORD SELECT
  // Ops that return no HIT get a zero record.
  always_comb begin
    if (s3_from_memory) begin
      record = s3_way_high ? high_read[111:0] : low_read[111:0];
    end else if (s3_from_entry) begin
      record = entry_record_q;
    end else begin
      record = 112'd0;
    end
  end

endmodule
