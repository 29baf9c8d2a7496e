// ----------------------------------------------------------------------------
// fse_subtable.sv : one d-left subtable, the engine's partition
// ----------------------------------------------------------------------------
module fse_subtable
  import fse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out,

  // Request bus from the west
  input  logic [1:0]                  req_in_op,
  input  logic [KEY_W-1:0]            req_in_key,
  input  logic [SUBTABLES*BUCKET_W-1:0] req_in_bucket,
  input  logic [SUBTABLES-1:0]        req_in_target,
  input  logic [WAY_W-1:0]            req_in_way,
  input  logic [STATE_W-1:0]          req_in_state,
  input  logic [FLOW_W-1:0]           req_in_flow,

  // Request bus to the east
  output logic [1:0]                  req_out_op,
  output logic [KEY_W-1:0]            req_out_key,
  output logic [(SUBTABLES-1)*BUCKET_W-1:0] req_out_bucket,
  output logic [SUBTABLES-2:0]        req_out_target,
  output logic [WAY_W-1:0]            req_out_way,
  output logic [STATE_W-1:0]          req_out_state,
  output logic [FLOW_W-1:0]           req_out_flow,

  // Result lanes
  output logic [SUBTABLES*LANE_W-1:0] rsp_out_lanes,
  input  logic [(SUBTABLES-1)*LANE_W-1:0] rsp_in_lanes
);

  // --------------------------------------------------------------------------
  // Feed-through
  // --------------------------------------------------------------------------
  logic [LANE_W-1:0] result_lane;

  assign req_out_op     = req_in_op;
  assign req_out_key    = req_in_key;
  assign req_out_bucket = req_in_bucket[SUBTABLES*BUCKET_W-1:BUCKET_W];
  assign req_out_target = req_in_target[SUBTABLES-1:1];
  assign req_out_way    = req_in_way;
  assign req_out_state  = req_in_state;
  assign req_out_flow   = req_in_flow;
  assign rsp_out_lanes  = {rsp_in_lanes, result_lane};

  // The flow stitches the chains
  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic [1:0]          in_op;
  logic                in_target;
  logic [KEY_W-1:0]    in_key;
  logic [BUCKET_W-1:0] in_bucket;
  logic [WAY_W-1:0]    in_way;
  logic [STATE_W-1:0]  in_state;
  logic [FLOW_W-1:0]   in_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_op     <= OP_NONE;
      in_target <= 1'b0;
    end else begin
      in_op     <= req_in_op;
      in_target <= req_in_target[0];
    end
  end

  always_ff @(posedge clk) begin
    in_key    <= req_in_key;
    in_bucket <= req_in_bucket[BUCKET_W-1:0];
    in_way    <= req_in_way;
    in_state  <= req_in_state;
    in_flow   <= req_in_flow;
  end

  // Operation decode
  logic              in_probe;
  logic              in_write;
  logic              stage_load;
  logic [WORD_W-1:0] in_word;

  assign in_probe   = (in_op == OP_PROBE);
  assign in_write   = in_target & ((in_op == OP_WRITE) | (in_op == OP_CLEAR));
  assign stage_load = in_probe | in_write;

  // A clear writes an all-zero word
  assign in_word = (in_op == OP_CLEAR) ? '0 : {in_key, in_op == OP_WRITE, in_state, in_flow};

  // --------------------------------------------------------------------------
  // Stage and compare control
  // --------------------------------------------------------------------------
  logic stage_probe;
  logic stage_update;
  logic stage_write;
  logic compare_probe;
  logic compare_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_probe    <= 1'b0;
      stage_update   <= 1'b0;
      stage_write    <= 1'b0;
      compare_probe  <= 1'b0;
      compare_update <= 1'b0;
    end else begin
      stage_probe    <= in_probe;
      stage_update   <= in_probe & in_target;
      stage_write    <= in_write;
      compare_probe  <= stage_probe;
      compare_update <= stage_update;
    end
  end

  // --------------------------------------------------------------------------
  // Clear sweep and pending write
  // --------------------------------------------------------------------------
  localparam int PAIRS = WAYS / 2;

  logic                clearing;
  logic [ADDR_W-1:0]   clear_address;

  fse_table_clear u_table_clear (
    .clk      (clk),
    .rst_n    (rst_n),
    .clearing (clearing),
    .address  (clear_address)
  );

  // --------------------------------------------------------------------------
  // Way pairs
  // --------------------------------------------------------------------------
  logic [WAYS-1:0]              way_hit;
  logic [WAYS-1:0]              way_valid;
  logic [WAYS-1:0][STATE_W-1:0] way_state;
  logic [WAYS-1:0][FLOW_W-1:0]  way_flow;

  // Every pair of facing SRAMs has its own copy of the stage register and of
  // the pending write in the channel between them, so that no 128-bit word
  // crosses the row. The copies have their own clock gates, so synthesis keeps
  // them apart.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic                gated_clk;
    logic [BUCKET_W-1:0] bucket;
    logic [WAY_W-1:0]    way;
    logic [WORD_W-1:0]   word;
    logic [ADDR_W-1:0]   address;
    logic [WORD_W-1:0]   write_data;
    logic                commit_pending;
    logic                commit_stage;
    logic                pending_valid;
    logic [BUCKET_W-1:0] pending_bucket;
    logic [WAY_W-1:0]    pending_way;
    logic [WORD_W-1:0]   pending_word;

    fse_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bucket <= in_bucket;
      way    <= in_way;
      word   <= in_word;
    end

    fse_write_buffer u_write_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (scan_en),
      .read           (in_probe),
      .stage_write    (stage_write),
      .stage_bucket   (bucket),
      .stage_way      (way),
      .stage_word     (word),
      .commit_pending (commit_pending),
      .commit_stage   (commit_stage),
      .pending_valid  (pending_valid),
      .pending_bucket (pending_bucket),
      .pending_way    (pending_way),
      .pending_word   (pending_word)
    );

    // SRAM address and write data
    assign address = in_probe      ? in_bucket
                   : pending_valid ? pending_bucket
                   : clearing      ? clear_address
                   : bucket;

    assign write_data = clearing      ? '0
                      : pending_valid ? pending_word
                      : word;

    for (genvar side = 0; side < 2; side++) begin : g_way
      fse_way #(
        .INDEX (2 * pair + side)
      ) u_way (
        .clk            (clk),
        .read           (in_probe),
        .clearing       (clearing),
        .commit_pending (commit_pending),
        .commit_stage   (commit_stage),
        .address        (address),
        .write_data     (write_data),
        .pending_valid  (pending_valid),
        .pending_bucket (pending_bucket),
        .pending_way    (pending_way),
        .pending_word   (pending_word),
        .stage_bucket   (bucket),
        .stage_way      (way),
        .stage_key      (word[WORD_KEY_LSB +: KEY_W]),
        .hit            (way_hit[2 * pair + side]),
        .valid          (way_valid[2 * pair + side]),
        .state          (way_state[2 * pair + side]),
        .flow           (way_flow[2 * pair + side])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  fse_way_select u_way_select (
    .clk    (clk),
    .rst_n  (rst_n),
    .probe  (compare_probe),
    .update (compare_update),
    .hit    (way_hit),
    .valid  (way_valid),
    .state  (way_state),
    .flow   (way_flow),
    .lane   (result_lane)
  );

endmodule
