// Register ring node in the ring clock domain. Words not addressed to this
// node pass through two input registers to the output register, three cycles
// from pin to pin. A read
// or write for this node is taken off the ring and its response is inserted
// at the next packet boundary, while words arriving during the insertion wait
// in a one-packet buffer. Core registers are reached through a four-phase
// handshake, and an access during a core reset is answered with status 1.
// Across the node's own reset the stream keeps its framing: a packet whose
// header is on the output pins when the reset starts still sends its data
// word, and every other packet met by the reset is dropped whole.
module sf_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [5:0]  ring_node_id,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        access_request,
  output logic        access_write,
  output logic [2:0]  access_address,
  output logic [31:0] access_data,
  input  logic        access_ack,
  input  logic [31:0] access_read_data
);

  localparam logic [1:0] TYPE_READ = 2'd1;
  localparam logic [1:0] TYPE_WRITE = 2'd2;
  localparam logic [1:0] TYPE_RESPONSE = 2'd3;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;
  localparam logic [7:0] RING_STATUS_ADDRESS = 8'h10;

  // input registers
  // Two stages, as deep as the ring reset synchronizer, so that a word that
  // arrives in the first cycle after rst_ring_n rises reaches the node once
  // its reset has ended, and a word that arrived during the reset still meets
  // it. They need no reset for the same reason.
  logic [1:0]  in_valid_stage;
  logic [31:0] in_data_stage [2];
  logic        in_valid;
  logic [31:0] in_data;

  always_ff @(posedge clk) begin
    in_valid_stage <= {in_valid_stage[0], ring_in_valid};
    in_data_stage[0] <= ring_in_data;
    in_data_stage[1] <= in_data_stage[0];
  end

  assign in_valid = in_valid_stage[1];
  assign in_data = in_data_stage[1];

  logic handshake_rst_n;
  logic ack_seen;

  assign handshake_rst_n = rst_n & core_rst_n;

  sf_sync u_ack_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (access_ack),
    .q     (ack_seen)
  );

  // packet framing at the input
  // The framing follows the stream through the node's reset, since the node
  // upstream keeps sending. The ring is idle while the whole ring powers up,
  // which settles it.
  logic expect_data;
  logic in_header;
  logic in_data_word;
  logic keep_data;

  assign in_header = in_valid & ~expect_data;
  assign in_data_word = in_valid & expect_data;

  always_ff @(posedge clk)
    expect_data <= in_header;

  // node state
  typedef enum logic [2:0] {
    IDLE,
    DATA,
    START,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        take_header;
  logic [7:0]  request_address;
  logic [5:0]  request_source;
  logic        request_write;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        response_phase;
  logic        send_header;
  logic        send_data;
  logic        core_register;

  assign take_header = rst_n & in_header & (state == IDLE) & (in_data[29:24] == ring_node_id)
                     & ((in_data[31:30] == TYPE_READ) | (in_data[31:30] == TYPE_WRITE));
  assign core_register = request_address[7:3] == 5'd0;

  logic header_clk;

  sf_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (take_header),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    request_address <= in_data[7:0];
    request_source <= in_data[23:18];
    request_write <= in_data[31:30] == TYPE_WRITE;
  end

  assign access_write = request_write;
  assign access_address = request_address[2:0];

  logic data_clk;

  sf_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (state == DATA),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk)
    access_data <= in_data;

  // response contents
  logic        response_load;
  logic [1:0]  next_status;
  logic [31:0] next_data;

  always_comb begin
    response_load = 1'b0;
    next_status = STATUS_DONE;
    next_data = 32'd0;
    case (state)
      DATA:
        if (request_address == RING_STATUS_ADDRESS) begin
          response_load = 1'b1;
          next_data = request_write ? 32'd0 : {31'd0, ~core_rst_n};
        end else if (!core_register) begin
          response_load = 1'b1;
          next_status = STATUS_NO_REGISTER;
        end else if (!core_rst_n) begin
          response_load = 1'b1;
          next_status = STATUS_CORE_RESET;
        end
      START:
        if (!core_rst_n) begin
          response_load = 1'b1;
          next_status = STATUS_CORE_RESET;
        end
      WAIT:
        if (!core_rst_n) begin
          response_load = 1'b1;
          next_status = STATUS_CORE_RESET;
        end else if (ack_seen) begin
          response_load = 1'b1;
          next_data = access_read_data;
        end
      default: ;
    endcase
  end

  logic response_clk;

  sf_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_status <= next_status;
    response_data <= next_data;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      state <= IDLE;
    else
      case (state)
        IDLE:
          if (take_header)
            state <= DATA;
        DATA:
          state <= response_load ? RESPOND : START;
        START:
          if (response_load)
            state <= RESPOND;
          else if (!ack_seen)
            state <= WAIT;
        WAIT:
          if (response_load)
            state <= RESPOND;
        RESPOND:
          if (send_data)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase

  // The request rises only after the previous acknowledge has fallen.
  always_ff @(posedge clk)
    if (!handshake_rst_n)
      access_request <= 1'b0;
    else if (state == START)
      access_request <= ~ack_seen;
    else if (state == WAIT)
      access_request <= ~ack_seen;

  // output stream
  logic        forward;
  logic [32:0] buffer_first;
  logic [32:0] buffer_second;
  logic [1:0]  buffer_count;
  logic        buffer_empty;
  logic        use_buffer;
  logic        pass;
  logic        push;
  logic        out_header;
  logic [31:0] response_header;

  assign response_header = {TYPE_RESPONSE, request_source, ring_node_id, response_status, 8'h00, request_address};
  // a data word follows its header, forwarded or dropped
  assign forward = (rst_n & in_header & ~take_header) | (in_data_word & keep_data);

  always_ff @(posedge clk)
    if (!rst_n)
      keep_data <= 1'b0;
    else
      keep_data <= in_header & ~take_header;

  assign buffer_empty = buffer_count == 2'd0;
  assign send_data = response_phase;
  assign send_header = rst_n & (state == RESPOND) & ~response_phase & buffer_empty & ~out_header;
  assign use_buffer = ~send_header & ~send_data & ~buffer_empty;
  assign pass = ~send_header & ~send_data & buffer_empty;
  assign push = forward & ~pass;

  // A header on the output pins when the reset starts still gets its data
  // word, which is the next word out whatever its source.
  always_ff @(posedge clk)
    if (!rst_n) begin
      ring_out_valid <= out_header & (send_data | use_buffer | (pass & forward));
      out_header <= 1'b0;
      response_phase <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      ring_out_valid <= send_header | send_data | use_buffer | (pass & forward);
      out_header <= send_header | (use_buffer ? buffer_first[32] : pass & in_header & forward);
      response_phase <= send_header;
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, use_buffer};
    end

  always_ff @(posedge clk) begin
    if (send_header)
      ring_out_data <= response_header;
    else if (send_data)
      ring_out_data <= response_data;
    else if (use_buffer)
      ring_out_data <= buffer_first[31:0];
    else
      ring_out_data <= in_data;

  end

  // one-packet buffer, entry 0 at the head
  logic fill_first;
  logic fill_second;
  logic first_clk;
  logic second_clk;

  assign fill_first = push & ((buffer_count == 2'd0) | (buffer_count == 2'd1 & use_buffer));
  assign fill_second = push & ((buffer_count == 2'd1 & ~use_buffer) | (buffer_count == 2'd2 & use_buffer));

  sf_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (use_buffer | fill_first),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  sf_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (fill_second),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk)
    buffer_first <= fill_first ? {in_header, in_data} : buffer_second;

  always_ff @(posedge second_clk)
    buffer_second <= {in_header, in_data};

  // assertions
  logic checks_on;

  sf_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  always_ff @(posedge clk)
    if (rst_n && checks_on)
      assert (!(push & (buffer_count == 2'd2) & !use_buffer));

endmodule
