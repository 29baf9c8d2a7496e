// ----------------------------------------------------------------------------
// fse_engine.sv : flow-state engine top level
// ----------------------------------------------------------------------------
module fse_engine
  import fse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Lookup request
  input  logic                 lkp_valid,
  input  logic [KEY_W-1:0]     lkp_key,
  input  logic [TAG_W-1:0]     lkp_tag,

  // Lookup result
  output logic                 res_valid,
  output logic [TAG_W-1:0]     res_tag,
  output logic                 res_hit,
  output logic                 res_screened,
  output logic [STATE_W-1:0]   res_state,
  output logic [FLOW_W-1:0]    res_flow,

  // Update request and status
  input  logic                 upd_valid,
  input  logic [1:0]           upd_op,
  input  logic [KEY_W-1:0]     upd_key,
  input  logic [STATE_W-1:0]   upd_state,
  input  logic [FLOW_W-1:0]    upd_flow,
  output logic                 upd_ready,
  output logic                 sts_valid,
  output logic [STATUS_W-1:0]  sts_code,

  // APB
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic [11:0]          paddr,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,

  // Test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic apb_rst_n;
  logic                 part_rst_n_stage1;
  logic [SUBTABLES-1:0] part_rst_n;
  logic [SUBTABLES-1:0] subtable_rst_n;

  fse_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  fse_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // Two stations to the partitions, equal for all four. The second is one
  // register a partition, kept apart in synthesis, so that each can stand
  // near its partition: one register for all four missed setup by 139 ps
  // at the far partition (run E09).
  // The stations are cleared synchronously because they must be scan flops,
  // and the kit has no scan flop with an asynchronous reset. The AND with
  // core_rst_n still asserts each partition's reset at once. Its core_rst_n
  // input is a false path in constraints/fse_engine.sdc.
  always_ff @(posedge clk) begin
    part_rst_n_stage1 <= core_rst_n;
  end

  for (genvar part = 0; part < SUBTABLES; part++) begin : g_part_reset
    (* keep *)
    always_ff @(posedge clk) begin
      part_rst_n[part] <= core_rst_n & part_rst_n_stage1;
    end

    assign subtable_rst_n[part] = core_rst_n & part_rst_n[part];
  end

  // --------------------------------------------------------------------------
  // Lookup input and hash
  // --------------------------------------------------------------------------
  logic                              port_valid;
  logic [KEY_W-1:0]                  port_key;
  logic                              hash_stage_valid;
  logic                              launch_stage_valid;
  logic                              launch_forced_screen;
  logic [KEY_W-1:0]                  launch_key;
  logic [TAG_W-1:0]                  launch_tag;
  logic [SUBTABLES*BUCKET_W-1:0]     launch_bucket;
  logic                              clearing;

  logic [KEY_W-1:0]                  update_hash_key;
  logic [FILTER_BANKS*FILTER_W-1:0]  hash_filter_index;
  logic [SUBTABLES*BUCKET_W-1:0]     hash_bucket;
  logic [FILTER_BANKS*FILTER_W-1:0]  update_filter_index;
  logic [SUBTABLES*BUCKET_W-1:0]     update_bucket;

  fse_lookup_in u_lookup_in (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .lkp_valid            (lkp_valid),
    .lkp_key              (lkp_key),
    .lkp_tag              (lkp_tag),
    .clearing             (clearing),
    .hash_bucket          (hash_bucket),
    .port_valid           (port_valid),
    .port_key             (port_key),
    .hash_stage_valid     (hash_stage_valid),
    .filter_stage_valid   (),
    .launch_stage_valid   (launch_stage_valid),
    .launch_forced_screen (launch_forced_screen),
    .launch_key           (launch_key),
    .launch_tag           (launch_tag),
    .launch_bucket        (launch_bucket)
  );

  fse_hash u_hash (
    .clk          (clk),
    .key          (port_key),
    .filter_index (hash_filter_index),
    .bucket       (hash_bucket)
  );

  // Updates have a hash of their own, so that they never wait for lookups
  fse_hash u_update_hash (
    .clk          (clk),
    .key          (update_hash_key),
    .filter_index (update_filter_index),
    .bucket       (update_bucket)
  );

  // --------------------------------------------------------------------------
  // Counting Bloom filter
  // --------------------------------------------------------------------------
  logic                              counter_op_valid;
  logic                              counter_op_decrement;
  logic [FILTER_BANKS*FILTER_W-1:0]  counter_op_index;
  logic [FILTER_BANKS-1:0]           counter_op_ready;
  logic [FILTER_BANKS-1:0]           counter_write_done;
  logic                              counter_write_hold;
  logic [FILTER_BANKS-1:0]           filter_nonzero;
  logic                              clear_write;
  logic [ADDR_W-1:0]                 clear_address;

  for (genvar bank = 0; bank < FILTER_BANKS; bank++) begin : g_filter
    fse_filter_bank u_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .test_enable   (scan_en),
      .clear_write   (clear_write),
      .clear_address (clear_address),
      .lookup_next   (port_valid),
      .lookup_read   (hash_stage_valid),
      .lookup_index  (hash_filter_index[bank*FILTER_W +: FILTER_W]),
      .nonzero       (filter_nonzero[bank]),
      .op_valid      (counter_op_valid),
      .op_decrement  (counter_op_decrement),
      .op_index      (counter_op_index[bank*FILTER_W +: FILTER_W]),
      .op_ready      (counter_op_ready[bank]),
      .write_hold    (counter_write_hold),
      .write_done    (counter_write_done[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Update sequencer
  // --------------------------------------------------------------------------
  logic                              seq_op_valid;
  logic [1:0]                        seq_op;
  logic [KEY_W-1:0]                  seq_key;
  logic [SUBTABLES*BUCKET_W-1:0]     seq_bucket;
  logic [SUBTABLES-1:0]              seq_target;
  logic [WAY_W-1:0]                  seq_way;
  logic [STATE_W-1:0]                seq_state;
  logic [FLOW_W-1:0]                 seq_flow;
  logic                              seq_op_taken;
  logic                              probe_result_valid;
  logic [SUBTABLES*LANE_W-1:0]       result_lanes;
  logic                              update_done;
  logic                              update_failed;
  logic                              flow_added;
  logic                              flow_removed;
  logic                              engine_ready;
  logic                              status_valid;
  logic [STATUS_W-1:0]               status_code;

  fse_update_seq u_update_seq (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .upd_valid            (upd_valid),
    .upd_op               (upd_op),
    .upd_key              (upd_key),
    .upd_state            (upd_state),
    .upd_flow             (upd_flow),
    .upd_ready            (upd_ready),
    .sts_valid            (status_valid),
    .sts_code             (status_code),
    .clearing             (clearing),
    .clear_write          (clear_write),
    .clear_address        (clear_address),
    .engine_ready         (engine_ready),
    .hash_key             (update_hash_key),
    .hash_filter_index    (update_filter_index),
    .hash_bucket          (update_bucket),
    .counter_op_valid     (counter_op_valid),
    .counter_op_decrement (counter_op_decrement),
    .counter_op_index     (counter_op_index),
    .counter_op_ready     (counter_op_ready[0]),
    .counter_write_done   (counter_write_done[0]),
    .counter_write_hold   (counter_write_hold),
    .bus_op_valid         (seq_op_valid),
    .bus_op               (seq_op),
    .bus_key              (seq_key),
    .bus_bucket           (seq_bucket),
    .bus_target           (seq_target),
    .bus_way              (seq_way),
    .bus_state            (seq_state),
    .bus_flow             (seq_flow),
    .bus_op_taken         (seq_op_taken),
    .probe_result_valid   (probe_result_valid),
    .result_lanes         (result_lanes),
    .update_done          (update_done),
    .update_failed        (update_failed),
    .flow_added           (flow_added),
    .flow_removed         (flow_removed)
  );

  // --------------------------------------------------------------------------
  // Request bus and result capture
  // --------------------------------------------------------------------------
  logic [1:0]                        bus_op;
  logic [KEY_W-1:0]                  bus_key;
  logic [SUBTABLES*BUCKET_W-1:0]     bus_bucket;
  logic [SUBTABLES-1:0]              bus_target;
  logic [WAY_W-1:0]                  bus_way;
  logic [STATE_W-1:0]                bus_state;
  logic [FLOW_W-1:0]                 bus_flow;
  logic [SUBTABLES*LANE_W-1:0]       bus_lanes;
  logic                              merge_valid;
  logic [TAG_W-1:0]                  merge_tag;
  logic                              merge_screened;

  fse_bus_ctrl u_bus_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .launch_stage_valid   (launch_stage_valid),
    .launch_forced_screen (launch_forced_screen),
    .launch_key           (launch_key),
    .launch_tag           (launch_tag),
    .launch_bucket        (launch_bucket),
    .filter_nonzero       (filter_nonzero),
    .seq_op_valid         (seq_op_valid),
    .seq_op               (seq_op),
    .seq_key              (seq_key),
    .seq_bucket           (seq_bucket),
    .seq_target           (seq_target),
    .seq_way              (seq_way),
    .seq_state            (seq_state),
    .seq_flow             (seq_flow),
    .seq_op_taken         (seq_op_taken),
    .req_op               (bus_op),
    .req_key              (bus_key),
    .req_bucket           (bus_bucket),
    .req_target           (bus_target),
    .req_way              (bus_way),
    .req_state            (bus_state),
    .req_flow             (bus_flow),
    .rsp_lanes            (bus_lanes),
    .probe_result_valid   (probe_result_valid),
    .result_lanes         (result_lanes),
    .merge_valid          (merge_valid),
    .merge_tag            (merge_tag),
    .merge_screened       (merge_screened)
  );

  // --------------------------------------------------------------------------
  // Result merge
  // --------------------------------------------------------------------------
  logic                              merged_valid;
  logic [TAG_W-1:0]                  merged_tag;
  logic                              merged_hit;
  logic                              merged_screened;
  logic [STATE_W-1:0]                merged_state;
  logic [FLOW_W-1:0]                 merged_flow;

  fse_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .merge_valid    (merge_valid),
    .merge_tag      (merge_tag),
    .merge_screened (merge_screened),
    .result_lanes   (result_lanes),
    .res_valid      (merged_valid),
    .res_tag        (merged_tag),
    .res_hit        (merged_hit),
    .res_screened   (merged_screened),
    .res_state      (merged_state),
    .res_flow       (merged_flow)
  );

  // No result or status leaves while the core is in reset, from the moment
  // that the reset is asserted
  assign res_valid    = merged_valid & core_rst_n;
  assign res_tag      = merged_tag & {TAG_W{core_rst_n}};
  assign res_hit      = merged_hit & core_rst_n;
  assign res_screened = merged_screened & core_rst_n;
  assign res_state    = merged_state & {STATE_W{core_rst_n}};
  assign res_flow     = merged_flow & {FLOW_W{core_rst_n}};
  assign sts_valid    = status_valid & core_rst_n;
  assign sts_code     = status_code & {STATUS_W{core_rst_n}};

  // --------------------------------------------------------------------------
  // APB registers
  // --------------------------------------------------------------------------
  fse_apb_regs u_apb_regs (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .engine_ready   (engine_ready),
    .lookup_done    (merged_valid),
    .lookup_hit     (merged_hit),
    .lookup_screened(merged_screened),
    .update_done    (update_done),
    .update_failed  (update_failed),
    .flow_added     (flow_added),
    .flow_removed   (flow_removed)
  );

  // --------------------------------------------------------------------------
  // Subtables, west to east
  // --------------------------------------------------------------------------
  logic [1:0]                        chain_op     [SUBTABLES+1];
  logic [KEY_W-1:0]                  chain_key    [SUBTABLES+1];
  logic [SUBTABLES*BUCKET_W-1:0]     chain_bucket [SUBTABLES+1];
  logic [SUBTABLES-1:0]              chain_target [SUBTABLES+1];
  logic [WAY_W-1:0]                  chain_way    [SUBTABLES+1];
  logic [STATE_W-1:0]                chain_state  [SUBTABLES+1];
  logic [FLOW_W-1:0]                 chain_flow   [SUBTABLES+1];
  logic [SUBTABLES*LANE_W-1:0]       chain_lanes  [SUBTABLES+1];

  assign chain_op[0]     = bus_op;
  assign chain_key[0]    = bus_key;
  assign chain_bucket[0] = bus_bucket;
  assign chain_target[0] = bus_target;
  assign chain_way[0]    = bus_way;
  assign chain_state[0]  = bus_state;
  assign chain_flow[0]   = bus_flow;
  assign bus_lanes       = chain_lanes[0];

  // The east end has no neighbour: its result inputs are tied low
  assign chain_lanes[SUBTABLES] = '0;

  // Scan chains 0 and 1 run through the four subtables before the top's own
  // segments, which the flow stitches in ahead of scan_out.
  logic [1:0] part_scan [SUBTABLES+1];

  assign part_scan[0]  = scan_in[1:0];
  assign scan_out[1:0] = part_scan[SUBTABLES];
  assign scan_out[7:2] = '0;

  // A subtable passes on three bucket lanes and three target bits: the lane
  // that it drops is refilled with zeros for the next one east.
  for (genvar hop = 1; hop <= SUBTABLES; hop++) begin : g_refill
    assign chain_bucket[hop][SUBTABLES*BUCKET_W-1 -: BUCKET_W] = '0;
    assign chain_target[hop][SUBTABLES-1]                      = 1'b0;
  end

  fse_subtable u_subtable0 (
    .clk            (clk),
    .rst_n          (subtable_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (part_scan[0]),
    .scan_out       (part_scan[1]),
    .req_in_op      (chain_op[0]),
    .req_in_key     (chain_key[0]),
    .req_in_bucket  (chain_bucket[0]),
    .req_in_target  (chain_target[0]),
    .req_in_way     (chain_way[0]),
    .req_in_state   (chain_state[0]),
    .req_in_flow    (chain_flow[0]),
    .req_out_op     (chain_op[1]),
    .req_out_key    (chain_key[1]),
    .req_out_bucket (chain_bucket[1][(SUBTABLES-1)*BUCKET_W-1:0]),
    .req_out_target (chain_target[1][SUBTABLES-2:0]),
    .req_out_way    (chain_way[1]),
    .req_out_state  (chain_state[1]),
    .req_out_flow   (chain_flow[1]),
    .rsp_out_lanes  (chain_lanes[0]),
    .rsp_in_lanes   (chain_lanes[1][(SUBTABLES-1)*LANE_W-1:0])
  );

  fse_subtable u_subtable1 (
    .clk            (clk),
    .rst_n          (subtable_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (part_scan[1]),
    .scan_out       (part_scan[2]),
    .req_in_op      (chain_op[1]),
    .req_in_key     (chain_key[1]),
    .req_in_bucket  (chain_bucket[1]),
    .req_in_target  (chain_target[1]),
    .req_in_way     (chain_way[1]),
    .req_in_state   (chain_state[1]),
    .req_in_flow    (chain_flow[1]),
    .req_out_op     (chain_op[2]),
    .req_out_key    (chain_key[2]),
    .req_out_bucket (chain_bucket[2][(SUBTABLES-1)*BUCKET_W-1:0]),
    .req_out_target (chain_target[2][SUBTABLES-2:0]),
    .req_out_way    (chain_way[2]),
    .req_out_state  (chain_state[2]),
    .req_out_flow   (chain_flow[2]),
    .rsp_out_lanes  (chain_lanes[1]),
    .rsp_in_lanes   (chain_lanes[2][(SUBTABLES-1)*LANE_W-1:0])
  );

  fse_subtable u_subtable2 (
    .clk            (clk),
    .rst_n          (subtable_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (part_scan[2]),
    .scan_out       (part_scan[3]),
    .req_in_op      (chain_op[2]),
    .req_in_key     (chain_key[2]),
    .req_in_bucket  (chain_bucket[2]),
    .req_in_target  (chain_target[2]),
    .req_in_way     (chain_way[2]),
    .req_in_state   (chain_state[2]),
    .req_in_flow    (chain_flow[2]),
    .req_out_op     (chain_op[3]),
    .req_out_key    (chain_key[3]),
    .req_out_bucket (chain_bucket[3][(SUBTABLES-1)*BUCKET_W-1:0]),
    .req_out_target (chain_target[3][SUBTABLES-2:0]),
    .req_out_way    (chain_way[3]),
    .req_out_state  (chain_state[3]),
    .req_out_flow   (chain_flow[3]),
    .rsp_out_lanes  (chain_lanes[2]),
    .rsp_in_lanes   (chain_lanes[3][(SUBTABLES-1)*LANE_W-1:0])
  );

  fse_subtable u_subtable3 (
    .clk            (clk),
    .rst_n          (subtable_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (part_scan[3]),
    .scan_out       (part_scan[4]),
    .req_in_op      (chain_op[3]),
    .req_in_key     (chain_key[3]),
    .req_in_bucket  (chain_bucket[3]),
    .req_in_target  (chain_target[3]),
    .req_in_way     (chain_way[3]),
    .req_in_state   (chain_state[3]),
    .req_in_flow    (chain_flow[3]),
    .req_out_op     (chain_op[4]),
    .req_out_key    (chain_key[4]),
    .req_out_bucket (chain_bucket[4][(SUBTABLES-1)*BUCKET_W-1:0]),
    .req_out_target (chain_target[4][SUBTABLES-2:0]),
    .req_out_way    (chain_way[4]),
    .req_out_state  (chain_state[4]),
    .req_out_flow   (chain_flow[4]),
    .rsp_out_lanes  (chain_lanes[3]),
    .rsp_in_lanes   (chain_lanes[4][(SUBTABLES-1)*LANE_W-1:0])
  );

endmodule
