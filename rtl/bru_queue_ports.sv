module bru_queue_ports #(
  parameter int NUM_TAGS = 80
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   kill_valid,
  input  logic [NUM_TAGS-1:0]    kill_vector,
  input  logic [NUM_TAGS-1:0]    clear_vector,
  input  logic [NUM_TAGS-1:0]    clearing,
  output logic [9:0]             kc_kill_valid,
  output logic [10*NUM_TAGS-1:0] kc_kill_mask,
  output logic [9:0]             kc_clear_valid,
  output logic [10*NUM_TAGS-1:0] kc_clear_mask
);

  logic                kill_next;
  logic [NUM_TAGS-1:0] kill_mask_next;
  logic                clear_next;
  logic [NUM_TAGS-1:0] clear_mask_next;

  assign kill_next = kill_valid & ~rst;
  assign kill_mask_next = kill_vector & {NUM_TAGS{kill_next}};

  // a clear is repeated in every cycle that its tag is clearing
  assign clear_mask_next = (clear_vector | clearing) & {NUM_TAGS{~rst}};
  assign clear_next = |clear_mask_next;

  // one copy per queue along the west edge, kept so that synthesis does not
  // merge them back into one register
  for (genvar queue = 0; queue < 10; queue++) begin : g_queue
    (* keep *) logic                kill_valid_copy;
    (* keep *) logic [NUM_TAGS-1:0] kill_mask_copy;
    (* keep *) logic                clear_valid_copy;
    (* keep *) logic [NUM_TAGS-1:0] clear_mask_copy;

    logic kill_clk;
    logic clear_clk;

    always_ff @(posedge clk) begin
      kill_valid_copy <= kill_next;
      clear_valid_copy <= clear_next;
    end

    // masks are loaded when a mask is due or has to return to zero
    bru_clock_gate u_kill_gate (
      .clk       (clk),
      .enable    (kill_next | kill_valid_copy | rst),
      .test_mode (test_mode),
      .gated_clk (kill_clk)
    );

    bru_clock_gate u_clear_gate (
      .clk       (clk),
      .enable    (clear_next | clear_valid_copy | rst),
      .test_mode (test_mode),
      .gated_clk (clear_clk)
    );

    always_ff @(posedge kill_clk) begin
      kill_mask_copy <= kill_mask_next;
    end

    always_ff @(posedge clear_clk) begin
      clear_mask_copy <= clear_mask_next;
    end

    assign kc_kill_valid[queue] = kill_valid_copy;
    assign kc_kill_mask[queue*NUM_TAGS +: NUM_TAGS] = kill_mask_copy;
    assign kc_clear_valid[queue] = clear_valid_copy;
    assign kc_clear_mask[queue*NUM_TAGS +: NUM_TAGS] = clear_mask_copy;
  end

endmodule
