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

endmodule
