module bru_allocator #(
  parameter int NUM_TAGS = 80,
  localparam int TAG_BITS = $clog2(NUM_TAGS)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                rn_tag_req,
  input  logic [6:0]          tag_limit,
  input  logic [NUM_TAGS-1:0] clear_vector,
  input  logic [NUM_TAGS-1:0] kill_load,
  input  logic                in_progress,
  input  logic                offer_freeze,
  output logic                rn_grant_valid,
  output logic [TAG_BITS-1:0] rn_grant_tag,
  output logic [NUM_TAGS-1:0] live,
  output logic [NUM_TAGS-1:0] clearing,
  output logic                rn_clear_valid,
  output logic [NUM_TAGS-1:0] rn_clear_mask,
  output logic                take,
  output logic                refused
);

  localparam int GROUPS = (NUM_TAGS + 7) / 8;
  localparam int GROUP_BITS = TAG_BITS - 3;

  logic [NUM_TAGS-1:0]   free;
  logic [3*NUM_TAGS-1:0] clear_history;
  logic [NUM_TAGS-1:0]   quarantine;
  logic [NUM_TAGS-1:0]   offer_select;
  logic [NUM_TAGS-1:0]   taken;
  logic [NUM_TAGS-1:0]   below_limit;
  logic [NUM_TAGS-1:0]   eligible;
  logic [8*GROUPS-1:0]   eligible_groups;
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_first;
  logic                  group_earlier;
  logic [GROUPS-1:0]     bit_earlier;
  logic [8*GROUPS-1:0]   bit_first;
  logic [7:0]            chosen_bit;
  logic [8*GROUPS-1:0]   chosen;
  logic [GROUP_BITS-1:0] group_index;
  logic [2:0]            bit_index;
  logic                  offer_next;
  logic                  rename_clear_next;
  logic                  rename_clear_clk;

  (* keep *) logic                rename_clear_valid;
  (* keep *) logic [NUM_TAGS-1:0] rename_clear_mask;

  assign take = rn_tag_req & rn_grant_valid & ~rst;
  assign refused = rn_tag_req & ~rn_grant_valid & ~rst;
  assign taken = offer_select & {NUM_TAGS{take}};

  // tag sets
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      free <= '1;
      clear_history <= '0;
      quarantine <= '0;
    end else begin
      live <= (live | taken) & ~clear_vector & ~kill_load;
      free <= (free & ~taken) | clear_history[2*NUM_TAGS +: NUM_TAGS] | (quarantine & {NUM_TAGS{~in_progress}});
      clear_history <= {clear_history[2*NUM_TAGS-1:0], clear_vector};
      quarantine <= (quarantine & {NUM_TAGS{in_progress}}) | kill_load;
    end
  end

  // a cleared tag is held back from the free set for three cycles, while the
  // queues keep getting its clear, because instructions renamed with its
  // dependency bit can still be on their way to a queue
  assign clearing = clear_history[0 +: NUM_TAGS] | clear_history[NUM_TAGS +: NUM_TAGS] | clear_history[2*NUM_TAGS +: NUM_TAGS];

  always_comb begin
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      below_limit[tag] = 7'(tag) < tag_limit;
    end
  end

  // the tag on offer now is left out of the next offer, taken or not
  assign eligible = free & below_limit & ~offer_select;
  assign eligible_groups = (8*GROUPS)'(eligible);

  // lowest eligible tag by the 1D-to-2D priority encoding of "A 1.2-V 90-MHz
  // Bitmap Index Creation Accelerator with 0.27-nW Standby Power on 65-nm
  // SOTB CMOS", Section III, first the group of eight and then the bit in it
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |eligible_groups[group*8 +: 8];
    end
  end

  always_comb begin
    group_earlier = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      group_first[group] = group_any[group] & ~group_earlier;
      group_earlier = group_earlier | group_any[group];
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      bit_earlier[group] = 1'b0;
      for (int position = 0; position < 8; position++) begin
        bit_first[group*8 + position] = eligible_groups[group*8 + position] & ~bit_earlier[group];
        bit_earlier[group] = bit_earlier[group] | eligible_groups[group*8 + position];
      end
    end
  end

  always_comb begin
    chosen_bit = '0;
    group_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      chosen_bit = chosen_bit | ({8{group_first[group]}} & bit_first[group*8 +: 8]);
      group_index = group_index | ({GROUP_BITS{group_first[group]}} & GROUP_BITS'(group));
    end
  end

  always_comb begin
    bit_index = '0;
    for (int position = 0; position < 8; position++) begin
      bit_index = bit_index | ({3{chosen_bit[position]}} & 3'(position));
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      chosen[group*8 +: 8] = {8{group_first[group]}} & bit_first[group*8 +: 8];
    end
  end

  // offer register
  assign offer_next = |group_any & ~offer_freeze;

  always_ff @(posedge clk) begin
    if (rst) begin
      rn_grant_valid <= 1'b0;
      rn_grant_tag <= '0;
      offer_select <= '0;
    end else begin
      rn_grant_valid <= offer_next;
      rn_grant_tag <= {group_index, bit_index} & {TAG_BITS{offer_next}};
      offer_select <= chosen[NUM_TAGS-1:0] & {NUM_TAGS{offer_next}};
    end
  end

  // rename clear register, a copy of its own for the notch pins
  assign rename_clear_next = |clear_vector & ~rst;

  bru_clock_gate u_rename_clear_gate (
    .clk       (clk),
    .enable    (rename_clear_next | rename_clear_valid | rst),
    .test_mode (test_mode),
    .gated_clk (rename_clear_clk)
  );

  always_ff @(posedge clk) begin
    rename_clear_valid <= rename_clear_next;
  end

  always_ff @(posedge rename_clear_clk) begin
    rename_clear_mask <= clear_vector & {NUM_TAGS{~rst}};
  end

  assign rn_clear_valid = rename_clear_valid;
  assign rn_clear_mask = rename_clear_mask;

  assert property (@(posedge clk) disable iff (rst) (live & free) == '0 && (live & quarantine) == '0 && (free & quarantine) == '0);
  assert property (@(posedge clk) disable iff (rst) (clearing & (live | free | quarantine)) == '0);

endmodule
