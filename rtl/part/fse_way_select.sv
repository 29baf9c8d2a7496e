// ----------------------------------------------------------------------------
// fse_way_select.sv : hit select, free mask and result lane
// ----------------------------------------------------------------------------
module fse_way_select
  import fse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         probe,
  input  logic                         update,
  input  logic [WAYS-1:0]              hit,
  input  logic [WAYS-1:0]              valid,
  input  logic [WAYS-1:0][STATE_W-1:0] state,
  input  logic [WAYS-1:0][FLOW_W-1:0]  flow,
  output logic [LANE_W-1:0]            lane
);

  logic [WAY_W-1:0]   hit_way;
  logic [STATE_W-1:0] hit_state;
  logic [FLOW_W-1:0]  hit_flow;
  logic [LANE_W-1:0]  next_lane;

  // At most one way hits
  always_comb begin
    hit_way   = '0;
    hit_state = '0;
    hit_flow  = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_way   = hit_way | (hit[w] ? WAY_W'(w) : '0);
      hit_state = hit_state | (hit[w] ? state[w] : '0);
      hit_flow  = hit_flow | (hit[w] ? flow[w] : '0);
    end
  end

  // Lane fields
  always_comb begin
    next_lane = '0;
    if (probe) begin
      next_lane[LANE_HIT]              = |hit;
      next_lane[LANE_WAY_LSB +: WAY_W] = hit_way;
      if (update) begin
        next_lane[WAYS-1:0] = ~valid;
      end else begin
        next_lane[LANE_STATE_LSB +: STATE_W] = hit_state;
        next_lane[FLOW_W-1:0]                = hit_flow;
      end
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane <= '0;
    else
      lane <= next_lane;
  end

endmodule
