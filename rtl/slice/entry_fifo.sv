// Small FIFO of miss buffer entry numbers.
module entry_fifo #(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [4:0] push_entry,

  output logic       head_valid,
  output logic [4:0] head_entry,
  input  logic       pop
);

  logic [4:0] slot_q [DEPTH];
  logic [4:0] write_pointer_q;
  logic [4:0] read_pointer_q;
  logic [5:0] count_q;
  logic [4:0] write_pointer_next;
  logic [4:0] read_pointer_next;

  assign write_pointer_next = (int'(write_pointer_q) == DEPTH - 1) ? 5'd0 : write_pointer_q + 5'd1;
  assign read_pointer_next = (int'(read_pointer_q) == DEPTH - 1) ? 5'd0 : read_pointer_q + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 5'd0;
      read_pointer_q <= 5'd0;
      count_q <= 6'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_next;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_next;
      end
      if (push && !pop) begin
        count_q <= count_q + 6'd1;
      end else if (pop && !push) begin
        count_q <= count_q - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && (write_pointer_q == 5'(index))) begin
        slot_q[index] <= push_entry;
      end
    end
  end

  always_comb begin
    head_entry = 5'd0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer_q == 5'(index)) begin
        head_entry = slot_q[index];
      end
    end
  end

  assign head_valid = count_q != 6'd0;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || head_valid);
      assert (!push || (int'(count_q) < DEPTH) || pop);
    end
  end

endmodule
