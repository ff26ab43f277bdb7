`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int NUM_TAGS = 80;
  localparam int TAG_BITS = $clog2(NUM_TAGS);
  localparam realtime CORE_PERIOD = 1.25ns;
  localparam realtime REG_PERIOD = 10ns;
  localparam realtime REG_PHASE = 0.3ns;

  // The reset pins fall at time zero. A domain enters reset on its second
  // rising edge and its outputs take their reset values on the third.
  // core_rst_n rises at 35 ns, more than three reg_clk cycles after
  // reg_rst_n fell, as the power-up sequence requires.
  localparam int FIRST_KNOWN_EDGE = 3;
  localparam int CORE_RELEASE_EDGE = 28;
  localparam int REG_RELEASE_EDGE = 4;
  localparam int REG_EDGES = 12;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [9:0]            kc_kill_valid;
  logic [10*NUM_TAGS-1:0] kc_kill_mask;
  logic [9:0]            kc_clear_valid;
  logic [10*NUM_TAGS-1:0] kc_clear_mask;
  logic                  rn_grant_valid;
  logic [TAG_BITS-1:0]   rn_grant_tag;
  logic                  rn_clear_valid;
  logic [NUM_TAGS-1:0]   rn_clear_mask;
  logic                  rn_restore_valid;
  logic                  csr_ack;
  logic [31:0]           csr_rdata;

  pheasant_bru dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rpt_valid         ('0),
    .rpt_tag           ('0),
    .rpt_rob           ('0),
    .rpt_mispredict    ('0),
    .rpt_target        ('0),
    .kc_kill_valid     (kc_kill_valid),
    .kc_kill_mask      (kc_kill_mask),
    .kc_clear_valid    (kc_clear_valid),
    .kc_clear_mask     (kc_clear_mask),
    .rn_grant_valid    (rn_grant_valid),
    .rn_grant_tag      (rn_grant_tag),
    .rn_tag_req        (1'b0),
    .rn_clear_valid    (rn_clear_valid),
    .rn_clear_mask     (rn_clear_mask),
    .rn_snap_map       ('0),
    .rn_snap_flptr     ('0),
    .rn_restore_valid  (rn_restore_valid),
    .rn_restore_tag    (),
    .rn_restore_map    (),
    .rn_restore_flptr  (),
    .rn_restore_target (),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .csr_req           (1'b0),
    .csr_we            (1'b0),
    .csr_addr          ('0),
    .csr_wdata         ('0),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          ()
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  int core_edges = 0;
  int reg_edges = 0;
  int core_checks = 0;
  int reg_checks = 0;
  localparam int OUTPUTS = 11;

  string output_name [OUTPUTS];
  int check_count [OUTPUTS];
  int unknown_count [OUTPUTS];
  int unknown_outputs = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge reg_clk) reg_edges++;

  // one signal at a time, since $isunknown misreads very wide concatenations
  task automatic check(int index, string name, logic is_unknown, string clock, int edge_count);
    output_name[index] = name;
    check_count[index]++;
    if (is_unknown) begin
      if (unknown_count[index] == 0) begin
        unknown_outputs++;
        $display("UNKNOWN %s after %s edge %0d", name, clock, edge_count);
      end
      unknown_count[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges == CORE_RELEASE_EDGE)
      core_rst_n <= 1'b1;
    if (core_edges >= FIRST_KNOWN_EDGE) begin
      check(0, "kc_kill_valid", $isunknown(kc_kill_valid), "core_clk", core_edges);
      check(1, "kc_clear_valid", $isunknown(kc_clear_valid), "core_clk", core_edges);
      check(2, "kc_kill_mask", $isunknown(kc_kill_mask), "core_clk", core_edges);
      check(3, "kc_clear_mask", $isunknown(kc_clear_mask), "core_clk", core_edges);
      check(4, "rn_grant_valid", $isunknown(rn_grant_valid), "core_clk", core_edges);
      check(5, "rn_grant_tag", $isunknown(rn_grant_tag), "core_clk", core_edges);
      check(6, "rn_restore_valid", $isunknown(rn_restore_valid), "core_clk", core_edges);
      check(7, "rn_clear_valid", $isunknown(rn_clear_valid), "core_clk", core_edges);
      check(8, "rn_clear_mask", $isunknown(rn_clear_mask), "core_clk", core_edges);
      core_checks++;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges == REG_RELEASE_EDGE)
      reg_rst_n <= 1'b1;
    if (reg_edges >= FIRST_KNOWN_EDGE) begin
      check(9, "csr_ack", $isunknown(csr_ack), "reg_clk", reg_edges);
      check(10, "csr_rdata", $isunknown(csr_rdata), "reg_clk", reg_edges);
      reg_checks++;
    end
    if (reg_edges == REG_EDGES) begin
      for (int index = 0; index < OUTPUTS; index++)
        if (check_count[index] > 0)
          $display("CHECKED %s %0d", output_name[index], check_count[index]);
      $display("SUMMARY first_edge %0d core_cycles %0d reg_cycles %0d core_release %0d reg_release %0d unknown_outputs %0d",
               FIRST_KNOWN_EDGE, core_checks, reg_checks, CORE_RELEASE_EDGE, REG_RELEASE_EDGE, unknown_outputs);
      $finish;
    end
  end

endmodule
