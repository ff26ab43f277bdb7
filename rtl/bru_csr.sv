module bru_csr #(
  parameter int NUM_TAGS = 80
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                handshake_rst,
  input  logic                test_mode,
  input  logic                request,
  input  logic                write,
  input  logic [3:0]          address,
  input  logic [6:0]          write_data,
  input  logic [NUM_TAGS-1:0] live,
  input  logic                recovery_started,
  input  logic                recovery_replaced,
  input  logic                mispredict_dropped,
  input  logic [3:0]          reports_not_live,
  input  logic                write_dropped,
  input  logic                request_refused,
  output logic                acknowledge,
  output logic [31:0]         hold_data,
  output logic [6:0]          tag_limit
);

  localparam logic [3:0] ADDR_TAG_LIMIT = 4'd0;
  localparam logic [3:0] ADDR_LIVE_COUNT = 4'd1;
  localparam logic [3:0] ADDR_FIRST_COUNTER = 4'd2;
  localparam logic [3:0] ADDR_LAST_COUNTER = 4'd7;
  localparam logic [3:0] ADDR_COUNTER_CLEAR = 4'd8;

  logic          request_sync;
  logic          request_seen_low;
  logic          access;
  logic          limit_write;
  logic          counter_clear;
  logic [6:0]    live_count;
  logic [23:0]   steps;
  logic [191:0]  counts;
  logic [2:0]    counter_index;
  logic [31:0]   read_value;

  bru_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // a register port reset seen for a single reg_clk cycle clears the request
  // register at the edge that ends it, and the two synchronizers can then
  // differ by a cycle, so a request is taken after that reset only once the
  // synchronized request has been low
  always_ff @(posedge clk) begin
    if (handshake_rst)
      request_seen_low <= 1'b0;
    else if (~request_sync)
      request_seen_low <= 1'b1;
  end

  // the handshake follows the register port reset, so a request waits out a
  // core reset and an acknowledged one keeps its data
  assign access = request_sync & request_seen_low & ~acknowledge & ~rst & ~handshake_rst;

  always_ff @(posedge clk) begin
    if (handshake_rst)
      acknowledge <= 1'b0;
    else
      acknowledge <= access | (acknowledge & request_sync);
  end

  assign limit_write = access & write & (address == ADDR_TAG_LIMIT);
  assign counter_clear = access & write & (address == ADDR_COUNTER_CLEAR) & write_data[0];

  // tag limit
  always_ff @(posedge clk) begin
    if (rst)
      tag_limit <= 7'(NUM_TAGS);
    else if (limit_write)
      tag_limit <= write_data;
  end

  always_comb begin
    live_count = '0;
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      live_count = live_count + 7'(live[tag]);
    end
  end

  // event counters, at addresses 2 to 7
  assign steps = {3'd0, request_refused, 3'd0, write_dropped, reports_not_live, 3'd0, mispredict_dropped, 3'd0, recovery_replaced, 3'd0, recovery_started};

  for (genvar counter = 0; counter < 6; counter++) begin : g_counter
    logic        counter_clk;
    logic [3:0]  step;
    logic [31:0] count;

    assign step = steps[counter*4 +: 4];

    bru_clock_gate u_gate (
      .clk       (clk),
      .enable    (|step | counter_clear | rst),
      .test_mode (test_mode),
      .gated_clk (counter_clk)
    );

    // a clear wins over an event in its cycle
    always_ff @(posedge counter_clk) begin
      if (rst | counter_clear)
        count <= '0;
      else
        count <= count + 32'(step);
    end

    assign counts[counter*32 +: 32] = count;
  end

  // read value and hold register
  assign counter_index = 3'(address - ADDR_FIRST_COUNTER);

  always_comb begin
    if (address == ADDR_TAG_LIMIT)
      read_value = 32'(tag_limit);
    else if (address == ADDR_LIVE_COUNT)
      read_value = 32'(live_count);
    else if (address >= ADDR_FIRST_COUNTER && address <= ADDR_LAST_COUNTER)
      read_value = counts[counter_index*32 +: 32];
    else
      read_value = '0;
  end

  // a write returns the new value of the register
  always_ff @(posedge clk) begin
    if (limit_write)
      hold_data <= 32'(write_data);
    else if (access)
      hold_data <= read_value;
  end

endmodule
