// Control and status registers, reached from the ring node by a four-phase handshake.
module csr_block (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_reset_n,     // rst_ring_n as it enters the chip

  // RING NODE HANDSHAKE
  input  logic                  access_request,   // from clk_ring
  input  logic [6:0]            access_address,   // held while the request is high
  input  logic                  access_write,
  input  logic [15:0]           access_write_data,
  output logic                  access_ack,
  output logic [15:0]           access_read_data, // held while the ack is high

  // EVENTS
  input  logic [2:0]            hit_events,
  input  logic [2:0]            miss_events,
  input  logic [2:0]            fill_events,
  input  logic [1:0]            park_events,
  input  logic [1:0]            rfcommit_events,
  input  logic                  fill_dropped_event,

  // STATE
  input  logic [5:0]            credits,
  input  logic [8:0]            slots_used,

  output logic                  admit_stop
);

  localparam logic [6:0] ADDRESS_ID          = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL     = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS      = 7'h02;
  localparam logic [6:0] ADDRESS_CREDITS     = 7'h03;
  localparam logic [6:0] ADDRESS_SLOTS_USED  = 7'h04;
  localparam logic [6:0] ADDRESS_HIT_COUNT   = 7'h05;
  localparam logic [6:0] ADDRESS_MISS_COUNT  = 7'h06;
  localparam logic [6:0] ADDRESS_FILL_COUNT  = 7'h07;
  localparam logic [6:0] ADDRESS_PARK_COUNT  = 7'h08;
  localparam logic [6:0] ADDRESS_RFCOMMIT    = 7'h09;
  localparam logic [6:0] ADDRESS_SCRATCH     = 7'h0A;
  localparam logic [15:0] ID_VALUE           = 16'h4C53;

  // HANDSHAKE
  // After a core reset the block waits to see the request low before it serves one, so an access
  // cut by the reset is never half-served afterwards. The request synchronizer resets high, so only
  // a low level that came through from the ring domain arms the block. While the ring reset input
  // is low the block stays disarmed, because at power-up the ring domain's flops are not yet reset
  // when the core domain leaves its reset.
  logic  request_sync;
  logic  ring_ready_sync;
  logic  armed_q;
  logic  busy_q;
  logic  start;

  sync_2ff u_ring_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_reset_n),
    .q     (ring_ready_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_sync)
  );

  assign start = request_sync && armed_q && !busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      busy_q <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      if (!ring_ready_sync) begin
        armed_q <= 1'b0;
      end else if (!request_sync) begin
        armed_q <= 1'b1;
      end
      if (start) begin
        busy_q <= 1'b1;
      end else if (!request_sync) begin
        busy_q <= 1'b0;
      end
      access_ack <= busy_q && request_sync;
    end
  end

  // REGISTERS
  logic         write_strobe;
  logic         fill_dropped_q;
  logic [15:0]  scratch_q;
  logic [15:0]  hit_count_q;
  logic [15:0]  miss_count_q;
  logic [15:0]  fill_count_q;
  logic [15:0]  park_count_q;
  logic [15:0]  rfcommit_count_q;
  logic [15:0]  read_value;

  assign write_strobe = start && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_stop <= 1'b0;
      fill_dropped_q <= 1'b0;
      scratch_q <= 16'd0;
      hit_count_q <= 16'd0;
      miss_count_q <= 16'd0;
      fill_count_q <= 16'd0;
      park_count_q <= 16'd0;
      rfcommit_count_q <= 16'd0;
    end else begin
      if (write_strobe && access_address == ADDRESS_CONTROL) begin
        admit_stop <= access_write_data[0];
      end
      if (fill_dropped_event) begin
        fill_dropped_q <= 1'b1;
      end else if (write_strobe && access_address == ADDRESS_STATUS && access_write_data[0]) begin
        fill_dropped_q <= 1'b0;
      end
      if (write_strobe && access_address == ADDRESS_SCRATCH) begin
        scratch_q <= access_write_data;
      end
      if (write_strobe && access_address == ADDRESS_HIT_COUNT) begin
        hit_count_q <= 16'd0;
      end else begin
        hit_count_q <= hit_count_q + 16'(hit_events);
      end
      if (write_strobe && access_address == ADDRESS_MISS_COUNT) begin
        miss_count_q <= 16'd0;
      end else begin
        miss_count_q <= miss_count_q + 16'(miss_events);
      end
      if (write_strobe && access_address == ADDRESS_FILL_COUNT) begin
        fill_count_q <= 16'd0;
      end else begin
        fill_count_q <= fill_count_q + 16'(fill_events);
      end
      if (write_strobe && access_address == ADDRESS_PARK_COUNT) begin
        park_count_q <= 16'd0;
      end else begin
        park_count_q <= park_count_q + 16'(park_events);
      end
      if (write_strobe && access_address == ADDRESS_RFCOMMIT) begin
        rfcommit_count_q <= 16'd0;
      end else begin
        rfcommit_count_q <= rfcommit_count_q + 16'(rfcommit_events);
      end
    end
  end

  // READ
  always_comb begin
    case (access_address)
      ADDRESS_ID:         read_value = ID_VALUE;
      ADDRESS_CONTROL:    read_value = {15'd0, admit_stop};
      ADDRESS_STATUS:     read_value = {7'd0, slots_used == 9'd0, 7'd0, fill_dropped_q};
      ADDRESS_CREDITS:    read_value = {10'd0, credits};
      ADDRESS_SLOTS_USED: read_value = {7'd0, slots_used};
      ADDRESS_HIT_COUNT:  read_value = hit_count_q;
      ADDRESS_MISS_COUNT: read_value = miss_count_q;
      ADDRESS_FILL_COUNT: read_value = fill_count_q;
      ADDRESS_PARK_COUNT: read_value = park_count_q;
      ADDRESS_RFCOMMIT:   read_value = rfcommit_count_q;
      ADDRESS_SCRATCH:    read_value = scratch_q;
      default:            read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_read_data <= read_value;
    end
  end

endmodule
