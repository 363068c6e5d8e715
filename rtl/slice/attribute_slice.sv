// One slice: tag lookup, attribute records, miss buffer and interpolation.
module attribute_slice #(
  parameter int MISS_BUFFER_ENTRIES = 16
) (
  input  logic           clk_core,
  input  logic           rst_core_n,

  // LOOKUPS
  input  logic           req_valid,
  output logic           req_ready,
  input  logic [7:0]     req_slot,
  input  logic [31:0]    req_prim,
  input  logic [31:0]    req_b1,
  input  logic [31:0]    req_b2,

  // REPLAYS
  input  logic           rpl_valid,
  output logic           rpl_ready,
  input  logic [7:0]     rpl_slot,
  input  logic [4:0]     rpl_entry,
  input  logic [31:0]    rpl_b1,
  input  logic [31:0]    rpl_b2,

  // RESPONSES
  output logic           rsp_valid,
  input  logic           rsp_ready,
  output logic [1:0]     rsp_kind,
  output logic [7:0]     rsp_slot,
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

endmodule
