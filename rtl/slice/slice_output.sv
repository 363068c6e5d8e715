// Response queue behind the rsp_ output register.
module slice_output #(
  parameter int QUEUE_DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // S8
  input  logic        result_valid,
  input  logic [1:0]  result_kind,
  input  logic [31:0] result_ticket,   // {tag, seq, ray, slot}
  input  logic [4:0]  result_entry,
  input  logic [79:0] result_data,

  // RESPONSES
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [1:0]  rsp_kind,
  output logic [7:0]  rsp_slot,
  output logic [6:0]  rsp_ray,
  output logic [7:0]  rsp_seq,
  output logic [8:0]  rsp_tag,
  output logic [4:0]  rsp_entry,
  output logic [79:0] rsp_data,

  output logic        response_taken
);

  localparam int STORAGE = QUEUE_DEPTH - 1;
  localparam int WIDTH = 119;

  logic [WIDTH-1:0]   result;
  logic [WIDTH-1:0]   stored_q [STORAGE];
  logic [STORAGE-1:0] stored_clk;
  logic [3:0]         head_q;
  logic [3:0]         tail_q;
  logic [3:0]         count_q;
  logic [3:0]         head_next;
  logic [3:0]         tail_next;
  logic [WIDTH-1:0]   head_response;
  logic               queue_busy;
  logic               take;
  logic               push;
  logic               pop;
  logic               rsp_valid_q;
  logic [WIDTH-1:0]   rsp_q;

  assign result = {result_kind, result_ticket, result_entry, result_data};

  // STORAGE
  // A result is written at the tail whether or not it goes straight to the output
  // register, so the gate enables do not depend on rsp_ready. The tail only moves when
  // the result stays in the queue.
  for (genvar index = 0; index < STORAGE; index++) begin : g_storage
    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid & (tail_q == 4'(index))),
      .test_enable (scan_en),
      .gated_clk   (stored_clk[index])
    );

    logic [WIDTH-1:0] response_q;

    always_ff @(posedge stored_clk[index]) begin
      response_q <= result;
    end

    assign stored_q[index] = response_q;
  end

  always_comb begin
    head_response = '0;
    for (int index = 0; index < STORAGE; index++) begin
      if (head_q == 4'(index)) begin
        head_response = stored_q[index];
      end
    end
  end

  // OUTPUT REGISTER
  assign queue_busy = count_q != 4'd0;
  assign take = ~rsp_valid_q | rsp_ready;
  assign pop = take & queue_busy;
  assign push = result_valid & ~(take & ~queue_busy);
  assign head_next = (int'(head_q) == STORAGE - 1) ? 4'd0 : head_q + 4'd1;
  assign tail_next = (int'(tail_q) == STORAGE - 1) ? 4'd0 : tail_q + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      head_q <= 4'd0;
      tail_q <= 4'd0;
      count_q <= 4'd0;
    end else begin
      if (take) begin
        rsp_valid_q <= queue_busy | result_valid;
      end
      if (pop) begin
        head_q <= head_next;
      end
      if (push) begin
        tail_q <= tail_next;
      end
      if (push && !pop) begin
        count_q <= count_q + 4'd1;
      end else if (pop && !push) begin
        count_q <= count_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && (queue_busy || result_valid)) begin
      rsp_q <= queue_busy ? head_response : result;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign {rsp_kind, rsp_tag, rsp_seq, rsp_ray, rsp_slot, rsp_entry, rsp_data} = rsp_q;
  assign response_taken = rsp_valid_q & rsp_ready;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || (int'(count_q) < STORAGE) || pop);
    end
  end

endmodule
