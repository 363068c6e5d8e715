// A module whose port list is not closed, so the slice's file list fails in yosys.
// expect: FAIL  attribute_slice: yosys failed
module syntax_error (
  input  logic  clk
