// ----------------------------------------------------------------------------
// fse_merge.sv : merge of the four result lanes
// ----------------------------------------------------------------------------
module fse_merge
  import fse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        merge_valid,
  input  logic [TAG_W-1:0]            merge_tag,
  input  logic                        merge_screened,
  input  logic [SUBTABLES*LANE_W-1:0] result_lanes,
  output logic                        res_valid,
  output logic [TAG_W-1:0]            res_tag,
  output logic                        res_hit,
  output logic                        res_screened,
  output logic [STATE_W-1:0]          res_state,
  output logic [FLOW_W-1:0]           res_flow
);

  logic                 hit;
  logic                 found;
  logic [PAYLOAD_W-1:0] payload;

  // Lowest hitting lane
  always_comb begin
    hit     = 1'b0;
    payload = '0;
    for (int lane = SUBTABLES - 1; lane >= 0; lane--) begin
      if (result_lanes[lane*LANE_W + LANE_HIT]) begin
        hit     = 1'b1;
        payload = result_lanes[lane*LANE_W +: PAYLOAD_W];
      end
    end
  end

  assign found = merge_valid & ~merge_screened & hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid    <= 1'b0;
      res_tag      <= '0;
      res_hit      <= 1'b0;
      res_screened <= 1'b0;
      res_state    <= '0;
      res_flow     <= '0;
    end else begin
      res_valid    <= merge_valid;
      res_tag      <= merge_valid ? merge_tag : '0;
      res_hit      <= found;
      res_screened <= merge_valid & merge_screened;
      res_state    <= found ? payload[LANE_STATE_LSB +: STATE_W] : '0;
      res_flow     <= found ? payload[FLOW_W-1:0] : '0;
    end
  end

endmodule
