// Register ring node on clk_ring, with the request side of the handshake to the core domain.
module ring_node (
  input  logic                  clk,
  input  logic                  rst_n,

  // RING
  input  logic                  ring_in_valid,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [15:0]           ring_out_data,

  // CORE DOMAIN
  input  logic                  core_active,      // from clk_core, high when out of reset
  output logic                  access_request,
  output logic [6:0]            access_address,
  output logic                  access_write,
  output logic [15:0]           access_write_data,
  input  logic                  access_ack,       // from clk_core
  input  logic [15:0]           access_read_data  // stable while the ack is high
);

  localparam logic [1:0] OP_READ     = 2'b01;
  localparam logic [1:0] OP_WRITE    = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;
  localparam logic [4:0] ACCESS_LIMIT = 5'd24;   // ring cycles with the request high
  localparam logic [4:0] RESET_SETTLE = 5'd2;    // synchronizer depth

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    ARM,
    REQUEST,
    RESPOND_HEADER,
    RESPOND_DATA
  } state_t;

  // SYNCHRONIZERS
  logic  ack_sync;
  logic  core_active_sync;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_ack),
    .q     (ack_sync)
  );

  sync_2ff u_core_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_active),
    .q     (core_active_sync)
  );

  // INPUT FLIT
  logic         in_valid_q;
  logic [15:0]  in_data_q;
  logic         data_expected_q;   // the flit in in_data_q follows a header that carries data
  logic [1:0]   in_op;
  logic [6:0]   in_hop;
  logic         in_header;
  logic         for_me;
  logic         data_next;        // the flit now on ring_in follows a header that carries data
  logic         data_next_mine;
  logic         now_header;
  logic [1:0]   now_op;
  logic         now_request;
  logic         now_for_me;

  assign in_op = in_data_q[15:14];
  assign in_hop = in_data_q[13:7];
  assign in_header = in_valid_q && !data_expected_q;
  assign for_me = in_header && (in_op == OP_READ || in_op == OP_WRITE) && in_hop == 7'd0;

  // The output side looks at the flit on ring_in itself, so a forwarded flit leaves one cycle later.
  assign data_next = in_header && (in_op == OP_WRITE || in_op == OP_RESPONSE);
  assign data_next_mine = for_me && in_op == OP_WRITE;
  assign now_header = ring_in_valid && !data_next;
  assign now_op = ring_in_data[15:14];
  assign now_request = now_header && (now_op == OP_READ || now_op == OP_WRITE);
  assign now_for_me = now_request && ring_in_data[13:7] == 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      data_expected_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
      data_expected_q <= data_next;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= ring_in_data;
  end

  // ACCESS
  // A request that finds the core domain in reset, or sees it go into reset, is answered with the
  // error bit. The reset level is trusted only after the synchronizer has settled, and an access
  // that runs past its limit is ended the same way, which covers a core reset too short to see.
  state_t       state_q;
  logic [4:0]   timer_q;
  logic         error_q;
  logic [15:0]  response_data_q;
  logic         send_header;
  logic         send_data;
  logic         forward;

  assign forward = ring_in_valid && !now_for_me && !(data_next && data_next_mine);
  assign send_header = state_q == RESPOND_HEADER && !forward;
  assign send_data = state_q == RESPOND_DATA;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      access_request <= 1'b0;
      timer_q <= 5'd0;
      error_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (for_me) begin
            timer_q <= 5'd0;
            if (in_op == OP_WRITE) begin
              state_q <= WRITE_DATA;
            end else begin
              state_q <= ARM;
            end
          end
        end
        WRITE_DATA: begin
          if (in_valid_q) begin
            state_q <= ARM;
          end else begin
            state_q <= IDLE;
          end
        end
        ARM: begin
          timer_q <= timer_q + 5'd1;
          if (!ack_sync) begin
            access_request <= 1'b1;
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          timer_q <= timer_q + 5'd1;
          if (ack_sync) begin
            access_request <= 1'b0;
            error_q <= 1'b0;
            state_q <= RESPOND_HEADER;
          end else if ((!core_active_sync && timer_q >= RESET_SETTLE) || timer_q == ACCESS_LIMIT) begin
            access_request <= 1'b0;
            error_q <= 1'b1;
            state_q <= RESPOND_HEADER;
          end
        end
        RESPOND_HEADER: begin
          if (send_header) begin
            state_q <= RESPOND_DATA;
          end
        end
        RESPOND_DATA: begin
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Address and write data are set before the request rises and held until it falls.
  always_ff @(posedge clk) begin
    if (state_q == IDLE && for_me) begin
      access_address <= in_data_q[6:0];
      access_write <= in_op == OP_WRITE;
    end
    if (state_q == WRITE_DATA && in_valid_q) begin
      access_write_data <= in_data_q;
    end
    if (state_q == REQUEST && ack_sync) begin
      if (access_write) begin
        response_data_q <= access_write_data;
      end else begin
        response_data_q <= access_read_data;
      end
    end
  end

  // OUTPUT FLIT
  // A request that arrives while the node is busy is dropped. Only a ring reset that starts while
  // the master has a request outstanding can cause it. Forwarded flits go first. The response header waits for a free cycle and its data flit follows
  // in the next one, which the ring protocol keeps free because only one request is outstanding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || send_header || send_data;
    end
  end

  always_ff @(posedge clk) begin
    if (send_data) begin
      if (error_q) begin
        ring_out_data <= 16'd0;
      end else begin
        ring_out_data <= response_data_q;
      end
    end else if (send_header) begin
      ring_out_data <= {OP_RESPONSE, error_q, 6'd0, access_address};
    end else if (now_request) begin
      ring_out_data <= {now_op, ring_in_data[13:7] - 7'd1, ring_in_data[6:0]};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(send_data && forward));
    end
  end

endmodule
