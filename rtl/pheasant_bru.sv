module pheasant_bru #(
  parameter int NUM_TAGS = 80,
  localparam int TAG_BITS = $clog2(NUM_TAGS)
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic [7:0]             rpt_valid,
  input  logic [8*TAG_BITS-1:0]  rpt_tag,
  input  logic [79:0]            rpt_rob,
  input  logic [7:0]             rpt_mispredict,
  input  logic [383:0]           rpt_target,

  output logic [9:0]             kc_kill_valid,
  output logic [10*NUM_TAGS-1:0] kc_kill_mask,
  output logic [9:0]             kc_clear_valid,
  output logic [10*NUM_TAGS-1:0] kc_clear_mask,

  output logic                   rn_grant_valid,
  output logic [TAG_BITS-1:0]    rn_grant_tag,
  input  logic                   rn_tag_req,
  input  logic [511:0]           rn_snap_map,
  input  logic [8:0]             rn_snap_flptr,
  output logic                   rn_clear_valid,
  output logic [NUM_TAGS-1:0]    rn_clear_mask,
  output logic                   rn_restore_valid,
  output logic [TAG_BITS-1:0]    rn_restore_tag,
  output logic [511:0]           rn_restore_map,
  output logic [8:0]             rn_restore_flptr,
  output logic [47:0]            rn_restore_target,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [3:0]             csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  logic                  core_rst_sync_n;
  logic                  reg_rst_sync_n;
  logic                  handshake_rst_sync_n;
  logic                  core_rst;
  logic                  reg_rst;
  logic                  handshake_rst;

  logic [7:0]            link_valid;
  logic [8*TAG_BITS-1:0] link_tag;
  logic [79:0]           link_rob;
  logic [7:0]            link_mispredict;
  logic [383:0]          link_target;

  logic [7:0]            accepted_mispredict;
  logic [3:0]            reports_not_live;
  logic [NUM_TAGS-1:0]   clear_vector;

  logic                  candidate_valid;
  logic [TAG_BITS-1:0]   candidate_tag;
  logic [9:0]            candidate_rob;
  logic [47:0]           candidate_target;

  logic                  recovery_read;
  logic [TAG_BITS-1:0]   recovery_tag;
  logic [NUM_TAGS-1:0]   recovery_select;
  logic [47:0]           recovery_target;
  logic                  in_progress;
  logic                  offer_freeze;
  logic                  recovery_started;
  logic                  recovery_replaced;
  logic                  mispredict_dropped;

  logic [NUM_TAGS-1:0]   kill_load;
  logic                  kill_valid;
  logic [NUM_TAGS-1:0]   kill_vector;

  logic [NUM_TAGS-1:0]   live;
  logic [NUM_TAGS-1:0]   clearing;
  logic                  take;
  logic                  request_refused;
  logic [6:0]            tag_limit;

  logic                  write_valid;
  logic [TAG_BITS-1:0]   write_tag;
  logic                  write_dropped;

  logic                  csr_request;
  logic                  csr_write;
  logic [3:0]            csr_address;
  logic [6:0]            csr_write_data;
  logic                  csr_acknowledge;
  logic [31:0]           csr_hold_data;

  // reset synchronizers
  bru_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  bru_sync u_reg_rst_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_sync_n)
  );

  // the core side of the handshake takes the register side's synchronized
  // reset rather than the pin, so that it leaves reset only after the request
  // register has been cleared and an abandoned request cannot be made late
  bru_sync u_handshake_rst_sync (
    .clk (core_clk),
    .d   (reg_rst_sync_n),
    .q   (handshake_rst_sync_n)
  );

  assign core_rst = ~core_rst_sync_n;
  assign reg_rst = ~reg_rst_sync_n;
  assign handshake_rst = ~handshake_rst_sync_n;

  // reports
  bru_report_in #(
    .NUM_TAGS (NUM_TAGS)
  ) u_report_in (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .rpt_valid       (rpt_valid),
    .rpt_tag         (rpt_tag),
    .rpt_rob         (rpt_rob),
    .rpt_mispredict  (rpt_mispredict),
    .rpt_target      (rpt_target),
    .link_valid      (link_valid),
    .link_tag        (link_tag),
    .link_rob        (link_rob),
    .link_mispredict (link_mispredict),
    .link_target     (link_target)
  );

  bru_resolve #(
    .NUM_TAGS (NUM_TAGS)
  ) u_resolve (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .link_valid          (link_valid),
    .link_tag            (link_tag),
    .link_mispredict     (link_mispredict),
    .live                (live),
    .kill_load           (kill_load),
    .accepted_mispredict (accepted_mispredict),
    .not_live_count      (reports_not_live),
    .clear_vector        (clear_vector)
  );

  // recovery
  bru_age_select #(
    .NUM_TAGS (NUM_TAGS)
  ) u_age_select (
    .clk              (core_clk),
    .rst              (core_rst),
    .mispredict       (accepted_mispredict),
    .link_tag         (link_tag),
    .link_rob         (link_rob),
    .link_target      (link_target),
    .candidate_valid  (candidate_valid),
    .candidate_tag    (candidate_tag),
    .candidate_rob    (candidate_rob),
    .candidate_target (candidate_target)
  );

  bru_recovery #(
    .NUM_TAGS (NUM_TAGS)
  ) u_recovery (
    .clk              (core_clk),
    .rst              (core_rst),
    .candidate_valid  (candidate_valid),
    .candidate_tag    (candidate_tag),
    .candidate_rob    (candidate_rob),
    .candidate_target (candidate_target),
    .recovery_read    (recovery_read),
    .recovery_tag     (recovery_tag),
    .recovery_select  (recovery_select),
    .recovery_target  (recovery_target),
    .in_progress      (in_progress),
    .offer_freeze     (offer_freeze),
    .started          (recovery_started),
    .replaced         (recovery_replaced),
    .dropped          (mispredict_dropped)
  );

  bru_dep_matrix #(
    .NUM_TAGS (NUM_TAGS)
  ) u_dep_matrix (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .take            (take),
    .take_valid      (write_valid),
    .take_tag        (write_tag),
    .live            (live),
    .recovery_read   (recovery_read),
    .recovery_select (recovery_select),
    .kill_load       (kill_load),
    .kill_valid      (kill_valid),
    .kill_vector     (kill_vector)
  );

  // tag sets and offers
  bru_allocator #(
    .NUM_TAGS (NUM_TAGS)
  ) u_allocator (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .rn_tag_req     (rn_tag_req),
    .tag_limit      (tag_limit),
    .clear_vector   (clear_vector),
    .kill_load      (kill_load),
    .in_progress    (in_progress),
    .offer_freeze   (offer_freeze),
    .rn_grant_valid (rn_grant_valid),
    .rn_grant_tag   (rn_grant_tag),
    .live           (live),
    .clearing       (clearing),
    .rn_clear_valid (rn_clear_valid),
    .rn_clear_mask  (rn_clear_mask),
    .take           (take),
    .refused        (request_refused)
  );

  bru_queue_ports #(
    .NUM_TAGS (NUM_TAGS)
  ) u_queue_ports (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .kill_valid     (kill_valid),
    .kill_vector    (kill_vector),
    .clear_vector   (clear_vector),
    .clearing       (clearing),
    .kc_kill_valid  (kc_kill_valid),
    .kc_kill_mask   (kc_kill_mask),
    .kc_clear_valid (kc_clear_valid),
    .kc_clear_mask  (kc_clear_mask)
  );

  // checkpoints
  bru_checkpoint #(
    .NUM_TAGS (NUM_TAGS)
  ) u_checkpoint (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_mode         (test_mode),
    .take              (take),
    .take_tag          (rn_grant_tag),
    .rn_snap_map       (rn_snap_map),
    .rn_snap_flptr     (rn_snap_flptr),
    .recovery_read     (recovery_read),
    .recovery_tag      (recovery_tag),
    .recovery_target   (recovery_target),
    .write_valid       (write_valid),
    .write_tag         (write_tag),
    .write_dropped     (write_dropped),
    .rn_restore_valid  (rn_restore_valid),
    .rn_restore_tag    (rn_restore_tag),
    .rn_restore_map    (rn_restore_map),
    .rn_restore_flptr  (rn_restore_flptr),
    .rn_restore_target (rn_restore_target)
  );

  // register port
  bru_csr_port u_csr_port (
    .clk         (reg_clk),
    .rst         (reg_rst),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .acknowledge (csr_acknowledge),
    .hold_data   (csr_hold_data),
    .request     (csr_request),
    .write       (csr_write),
    .address     (csr_address),
    .write_data  (csr_write_data),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata)
  );

  bru_csr #(
    .NUM_TAGS (NUM_TAGS)
  ) u_csr (
    .clk                (core_clk),
    .rst                (core_rst),
    .handshake_rst      (handshake_rst),
    .test_mode          (test_mode),
    .request            (csr_request),
    .write              (csr_write),
    .address            (csr_address),
    .write_data         (csr_write_data),
    .live               (live),
    .recovery_started   (recovery_started),
    .recovery_replaced  (recovery_replaced),
    .mispredict_dropped (mispredict_dropped),
    .reports_not_live   (reports_not_live),
    .write_dropped      (write_dropped),
    .request_refused    (request_refused),
    .acknowledge        (csr_acknowledge),
    .hold_data          (csr_hold_data),
    .tag_limit          (tag_limit)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
