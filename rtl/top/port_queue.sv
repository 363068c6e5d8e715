// Shifting queue whose head entry is a register, so a port can be driven straight from it.
module port_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,

  output logic                        head_valid,
  output logic [WIDTH-1:0]            head_data,
  output logic [DEPTH-1:0]            entry_valid,   // thermometer, entry 0 is the head
  output logic [DEPTH-1:0][WIDTH-1:0] entry_data
);

  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0]            valid_d;
  logic [DEPTH-1:0][WIDTH-1:0] data_q;
  logic [DEPTH-1:0][WIDTH-1:0] load_data;
  logic [DEPTH-1:0]            load;
  logic [DEPTH-1:0]            valid_above;
  logic [DEPTH-1:0]            first_empty;

  // ENTRY CONTROL
  // The data select of each entry depends only on registered state. The late pop reaches only the
  // clock gate enables and the valid bits.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i + 1 < DEPTH) begin
        valid_above[i] = valid_q[(i + 1) % DEPTH];
      end else begin
        valid_above[i] = 1'b0;
      end
      if (i == 0) begin
        first_empty[i] = !valid_q[i];
      end else begin
        first_empty[i] = !valid_q[i] && valid_q[(i + DEPTH - 1) % DEPTH];
      end
      if (valid_above[i]) begin
        load_data[i] = data_q[(i + 1) % DEPTH];
      end else begin
        load_data[i] = push_data;
      end
      if (pop) begin
        load[i] = valid_q[i];
        valid_d[i] = valid_above[i] || (push && valid_q[i]);
      end else begin
        load[i] = push && first_empty[i];
        valid_d[i] = valid_q[i] || (push && first_empty[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_d;
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= load_data[i];
    end

    assign data_q[i] = entry_q;
  end

  assign head_valid = valid_q[0];
  assign head_data = data_q[0];
  assign entry_valid = valid_q;
  assign entry_data = data_q;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !valid_q[0]));
      assert (!(push && !pop && valid_q[DEPTH-1]));
    end
  end

endmodule
