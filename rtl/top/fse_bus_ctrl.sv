// ----------------------------------------------------------------------------
// fse_bus_ctrl.sv : request launch and result capture
// ----------------------------------------------------------------------------
module fse_bus_ctrl
  import fse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Lookup in its launch cycle
  input  logic                          launch_stage_valid,
  input  logic                          launch_forced_screen,
  input  logic [KEY_W-1:0]              launch_key,
  input  logic [TAG_W-1:0]              launch_tag,
  input  logic [SUBTABLES*BUCKET_W-1:0] launch_bucket,
  input  logic [FILTER_BANKS-1:0]       filter_nonzero,

  // Sequencer operation
  input  logic                          seq_op_valid,
  input  logic [1:0]                    seq_op,
  input  logic [KEY_W-1:0]              seq_key,
  input  logic [SUBTABLES*BUCKET_W-1:0] seq_bucket,
  input  logic [SUBTABLES-1:0]          seq_target,
  input  logic [WAY_W-1:0]              seq_way,
  input  logic [STATE_W-1:0]            seq_state,
  input  logic [FLOW_W-1:0]             seq_flow,
  output logic                          seq_op_taken,

  // Request bus
  output logic [1:0]                    req_op,
  output logic [KEY_W-1:0]              req_key,
  output logic [SUBTABLES*BUCKET_W-1:0] req_bucket,
  output logic [SUBTABLES-1:0]          req_target,
  output logic [WAY_W-1:0]              req_way,
  output logic [STATE_W-1:0]            req_state,
  output logic [FLOW_W-1:0]             req_flow,

  // Result lanes
  input  logic [SUBTABLES*LANE_W-1:0]   rsp_lanes,
  output logic                          probe_result_valid,
  output logic [SUBTABLES*LANE_W-1:0]   result_lanes,
  output logic                          merge_valid,
  output logic [TAG_W-1:0]              merge_tag,
  output logic                          merge_screened
);

  // History stages behind the launch register, up to the result cycle
  localparam int DEPTH = 5;

  logic             screened;
  logic             lookup_probe;
  logic             launch_lookup;
  logic             launch_probe;
  logic [TAG_W-1:0] launch_lookup_tag;
  logic             launch_screened;

  logic             history_lookup   [DEPTH];
  logic             history_probe    [DEPTH];
  logic [TAG_W-1:0] history_tag      [DEPTH];
  logic             history_screened [DEPTH];

  // --------------------------------------------------------------------------
  // Launch register
  // --------------------------------------------------------------------------
  // A screened lookup leaves its bus slot to the sequencer
  assign screened     = launch_forced_screen | ~&filter_nonzero;
  assign lookup_probe = launch_stage_valid & ~screened;
  assign seq_op_taken = seq_op_valid & ~lookup_probe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_op <= OP_NONE;
    end else if (lookup_probe) begin
      req_op <= OP_PROBE;
    end else if (seq_op_valid) begin
      req_op <= seq_op;
    end else begin
      req_op <= OP_NONE;
    end
  end

  // Without an operation the fields hold, so the long bus does not toggle
  always_ff @(posedge clk) begin
    if (lookup_probe) begin
      req_key    <= launch_key;
      req_bucket <= launch_bucket;
      req_target <= '0;
      req_way    <= '0;
      req_state  <= '0;
      req_flow   <= '0;
    end else if (seq_op_valid) begin
      req_key    <= seq_key;
      req_bucket <= seq_bucket;
      req_target <= seq_target;
      req_way    <= seq_way;
      req_state  <= seq_state;
      req_flow   <= seq_flow;
    end
  end

  // --------------------------------------------------------------------------
  // Operation history
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_lookup <= 1'b0;
      launch_probe  <= 1'b0;
    end else begin
      launch_lookup <= launch_stage_valid;
      launch_probe  <= seq_op_taken & (seq_op == OP_PROBE);
    end
  end

  always_ff @(posedge clk) begin
    if (launch_stage_valid) begin
      launch_lookup_tag <= launch_tag;
      launch_screened   <= screened;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        history_lookup[stage] <= 1'b0;
        history_probe[stage]  <= 1'b0;
      end
    end else begin
      history_lookup[0] <= launch_lookup;
      history_probe[0]  <= launch_probe;
      for (int stage = 1; stage < DEPTH; stage++) begin
        history_lookup[stage] <= history_lookup[stage-1];
        history_probe[stage]  <= history_probe[stage-1];
      end
    end
  end

  // Tags move only with a lookup
  always_ff @(posedge clk) begin
    if (launch_lookup) begin
      history_tag[0]      <= launch_lookup_tag;
      history_screened[0] <= launch_screened;
    end
    for (int stage = 1; stage < DEPTH; stage++) begin
      if (history_lookup[stage-1]) begin
        history_tag[stage]      <= history_tag[stage-1];
        history_screened[stage] <= history_screened[stage-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result capture
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    result_lanes <= rsp_lanes;
  end

  assign merge_valid        = history_lookup[DEPTH-1];
  assign merge_tag          = history_tag[DEPTH-1];
  assign merge_screened     = history_screened[DEPTH-1];
  assign probe_result_valid = history_probe[DEPTH-1];

endmodule
