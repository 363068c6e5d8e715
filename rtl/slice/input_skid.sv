// Two-entry skid buffer behind a registered ready.
module input_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic [WIDTH-1:0] entry0_q;
  logic [WIDTH-1:0] entry1_q;
  logic [1:0]       occupied_q;
  logic [1:0]       occupied_d;
  logic             write_pointer_q;
  logic             read_pointer_q;
  logic             ready_q;
  logic             push;
  logic             pop;
  logic             entry0_clk;
  logic             entry1_clk;

  // HANDSHAKES
  assign push = in_valid & ready_q;
  assign pop = out_take;

  always_comb begin
    occupied_d = occupied_q;
    if (pop) begin
      occupied_d[read_pointer_q] = 1'b0;
    end
    if (push) begin
      occupied_d[write_pointer_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q <= 2'b00;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      occupied_q <= occupied_d;
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q <= read_pointer_q ^ pop;
      ready_q <= ~(occupied_d[0] & occupied_d[1]);
    end
  end

  // ENTRY STORAGE
  // An entry loads whenever it is the write target and ready is high. It is free then,
  // so the gate enable never waits for the valid input.
  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (ready_q & ~write_pointer_q),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (ready_q & write_pointer_q),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_q <= in_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_q <= in_data;
  end

  // HEAD
  assign in_ready = ready_q;
  assign out_valid = occupied_q[read_pointer_q];
  assign out_data = read_pointer_q ? entry1_q : entry0_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || out_valid);
    end
  end

endmodule
