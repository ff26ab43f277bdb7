`timescale 1ns/1ps

// The recovery cycle counter across its wrap. The block's testbench cannot
// count 2^32 recovery cycles, so this one loads the counter three counts
// below the wrap and reads it through the register port's hold register.
module recovery_wrap_tb;

  localparam logic [31:0] START = 32'hFFFF_FFFD;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic handshake_rst = 1'b1;
  logic request = 1'b0;
  logic write = 1'b0;
  logic [3:0] address = 4'd9;
  logic [6:0] write_data = '0;
  logic in_progress = 1'b0;
  logic acknowledge;
  logic [31:0] hold_data;
  logic [6:0] tag_limit;
  int errors = 0;

  bru_csr #(
    .NUM_TAGS (80)
  ) dut (
    .clk                  (clk),
    .rst                  (rst),
    .handshake_rst        (handshake_rst),
    .test_mode            (1'b0),
    .request              (request),
    .write                (write),
    .address              (address),
    .write_data           (write_data),
    .live                 ('0),
    .recovery_started     (1'b0),
    .recovery_replaced    (1'b0),
    .mispredict_dropped   (1'b0),
    .reports_not_live     (4'd0),
    .write_dropped        (1'b0),
    .request_refused      (1'b0),
    .recovery_in_progress (in_progress),
    .acknowledge          (acknowledge),
    .hold_data            (hold_data),
    .tag_limit            (tag_limit)
  );

  always #0.625 clk = ~clk;

  // one read of address 9; returns the value captured in its access cycle
  task automatic read_counter(output logic [31:0] value);
    request = 1'b1;
    wait (acknowledge === 1'b1);
    @(negedge clk);
    value = hold_data;
    request = 1'b0;
    wait (acknowledge === 1'b0);
    @(negedge clk);
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("WRAP FAIL: %s read %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    handshake_rst = 1'b0;
    repeat (4) @(negedge clk);
    read_counter(value);
    expect_value("after reset", value, 32'd0);

    // three counts to the top, two past it
    dut.recovery_cycles = START;
    read_counter(value);
    expect_value("loaded", value, START);
    for (int count = 1; count <= 5; count++) begin
      in_progress = 1'b1;
      @(negedge clk);
      in_progress = 1'b0;
      read_counter(value);
      expect_value($sformatf("%0d counts after loading", count), value, START + 32'(count));
    end

    // a clear at the top
    dut.recovery_cycles = 32'hFFFF_FFFF;
    write = 1'b1;
    address = 4'd8;
    write_data = 7'd1;
    read_counter(value);
    write = 1'b0;
    address = 4'd9;
    read_counter(value);
    expect_value("cleared at the top", value, 32'd0);

    if (errors == 0)
      $display("WRAP PASS");
    $finish;
  end

  initial begin
    #2000;
    $display("WRAP FAIL: time-out");
    $finish;
  end

endmodule
