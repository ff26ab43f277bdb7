`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chain_sizes.svh"

  localparam int CHAINS = 16;
  localparam int BURST = 16;
  localparam int GAP = 8;
  localparam int MARGIN = 8;
  localparam realtime PERIOD = 10ns;

  // flop p of a chain holds the SI of each edge inverted as QN, so p + 1
  // inversions lie between it and scan_in
  localparam logic [MAX_LENGTH-1:0] POLARITY = {(MAX_LENGTH + 1) / 2{2'b01}};

  logic                  core_clk = 1'b0;
  logic                  reg_clk = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  logic [CHAINS-1:0]     scan_out;

  logic [MAX_LENGTH-1:0] state [CHAINS];
  logic [MAX_LENGTH-1:0] expected [CHAINS];
  logic [MAX_LENGTH-1:0] known [CHAINS];
  logic [MAX_LENGTH-1:0] compared [CHAINS];
  int                    flop_errors [CHAINS];
  int                    first_position [CHAINS];
  int                    first_cycle [CHAINS];
  int                    out_errors [CHAINS];
  int                    first_out_cycle [CHAINS];
  int                    flop_checks [CHAINS];
  int                    out_checks [CHAINS];
  int                    total_flop_checks = 0;
  int                    total_out_checks = 0;
  int                    cycles = 0;

  pheasant_bru dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b0),
    .rpt_valid         ('0),
    .rpt_tag           ('0),
    .rpt_rob           ('0),
    .rpt_mispredict    ('0),
    .rpt_target        ('0),
    .kc_kill_valid     (),
    .kc_kill_mask      (),
    .kc_clear_valid    (),
    .kc_clear_mask     (),
    .rn_grant_valid    (),
    .rn_grant_tag      (),
    .rn_tag_req        (1'b0),
    .rn_snap_map       ('0),
    .rn_snap_flptr     ('0),
    .rn_restore_valid  (),
    .rn_restore_tag    (),
    .rn_restore_map    (),
    .rn_restore_flptr  (),
    .rn_restore_target (),
    .reg_clk           (reg_clk),
    .reg_rst_n         (1'b0),
    .csr_req           (1'b0),
    .csr_we            (1'b0),
    .csr_addr          ('0),
    .csr_wdata         ('0),
    .csr_ack           (),
    .csr_rdata         (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  `include "scan_chain_flops.svh"

  // an alternating burst, then a walking one that starts one cycle later on
  // each chain, so that two chains shorted together differ
  function automatic logic stream_bit(int chain, int cycle);
    if (cycle < BURST)
      return (cycle + chain) % 2;
    return cycle == BURST + GAP + chain;
  endfunction

  function automatic logic [MAX_LENGTH-1:0] length_mask(int chain);
    return (MAX_LENGTH'(1) << chain_length(chain)) - 1;
  endfunction

  task automatic compare(int chain, int cycle);
    logic [MAX_LENGTH-1:0] wrong;
    int last;

    wrong = (state[chain] ^ POLARITY ^ expected[chain]) & known[chain];
    compared[chain] = compared[chain] | known[chain];
    flop_checks[chain] += $countones(known[chain]);
    if (wrong !== '0) begin
      for (int position = 0; position < chain_length(chain); position++) begin
        if (wrong[position] !== 1'b0) begin
          if (flop_errors[chain] == 0) begin
            first_position[chain] = position;
            first_cycle[chain] = cycle;
          end
          flop_errors[chain]++;
        end
      end
    end

    last = chain_length(chain) - 1;
    if (known[chain][last]) begin
      out_checks[chain]++;
      if (scan_out[chain] !== (expected[chain][last] ^ chain_inverting(chain))) begin
        if (out_errors[chain] == 0)
          first_out_cycle[chain] = cycle;
        out_errors[chain]++;
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = '0;
      known[chain] = '0;
      compared[chain] = '0;
      flop_checks[chain] = 0;
      out_checks[chain] = 0;
      flop_errors[chain] = 0;
      out_errors[chain] = 0;
      first_position[chain] = -1;
      first_cycle[chain] = -1;
      first_out_cycle[chain] = -1;
      if (BURST + GAP + chain + chain_length(chain) + MARGIN > cycles)
        cycles = BURST + GAP + chain + chain_length(chain) + MARGIN;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, cycle);
      #(PERIOD / 2);
      core_clk = 1'b1;
      reg_clk = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected[chain] = {expected[chain][MAX_LENGTH-2:0], scan_in[chain]};
        known[chain] = {known[chain][MAX_LENGTH-2:0], 1'b1} & length_mask(chain);
      end

      #(PERIOD / 4);
      sample_states();
      for (int chain = 0; chain < CHAINS; chain++)
        compare(chain, cycle);
      #(PERIOD / 4);
      core_clk = 1'b0;
      reg_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d compared %0d flop_checks %0d flop_errors %0d first_position %0d first_cycle %0d out_checks %0d out_errors %0d first_out_cycle %0d",
               chain, chain_length(chain), $countones(compared[chain]), flop_checks[chain], flop_errors[chain],
               first_position[chain], first_cycle[chain], out_checks[chain], out_errors[chain], first_out_cycle[chain]);
      total_flop_checks += flop_checks[chain];
      total_out_checks += out_checks[chain];
    end
    $display("DONE cycles %0d flop_checks %0d out_checks %0d", cycles, total_flop_checks, total_out_checks);
    $finish;
  end

endmodule
