// ----------------------------------------------------------------------------
// reset_x_subtable_tb.v : four-state reset run of the partition netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_subtable_tb;

  localparam integer RESET_CYCLES = 4;
  localparam integer WATCH_CYCLES = 300;
  // The clear sweep takes 256 cycles, during which the top sends no probe
  localparam integer QUIET_CYCLES = 264;
  localparam integer LANES        = 4;
  localparam integer LANE_WIDTH   = 31;
  localparam integer HIT_BIT      = 30;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [1:0]   req_in_op = 2'd0;
  reg  [103:0] req_in_key = 104'd0;
  reg  [31:0]  req_in_bucket = 32'd0;
  reg  [3:0]   req_in_target = 4'd0;
  reg  [2:0]   req_in_way = 3'd0;
  reg  [2:0]   req_in_state = 3'd0;
  reg  [19:0]  req_in_flow = 20'd0;
  reg  [92:0]  rsp_in_lanes = 93'd0;

  wire [1:0]   req_out_op;
  wire [103:0] req_out_key;
  wire [23:0]  req_out_bucket;
  wire [2:0]   req_out_target;
  wire [2:0]   req_out_way;
  wire [2:0]   req_out_state;
  wire [19:0]  req_out_flow;
  wire [123:0] rsp_out_lanes;
  wire [1:0]   scan_out;

  fse_subtable dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .req_in_op      (req_in_op),
    .req_in_key     (req_in_key),
    .req_in_bucket  (req_in_bucket),
    .req_in_target  (req_in_target),
    .req_in_way     (req_in_way),
    .req_in_state   (req_in_state),
    .req_in_flow    (req_in_flow),
    .req_out_op     (req_out_op),
    .req_out_key    (req_out_key),
    .req_out_bucket (req_out_bucket),
    .req_out_target (req_out_target),
    .req_out_way    (req_out_way),
    .req_out_state  (req_out_state),
    .req_out_flow   (req_out_flow),
    .rsp_out_lanes  (rsp_out_lanes),
    .rsp_in_lanes   (rsp_in_lanes)
  );

  always #0.42 clk = ~clk;

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------
  integer unknown [0:LANES-1];
  integer first   [0:LANES-1];
  integer samples;
  integer lane;
  integer cycle;
  integer hits;
  integer seed;

  task sample_outputs;
    begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (rsp_out_lanes[lane * LANE_WIDTH + HIT_BIT] !== 1'b0 &&
            rsp_out_lanes[lane * LANE_WIDTH + HIT_BIT] !== 1'b1) begin
          unknown[lane] = unknown[lane] + 1;
          if (first[lane] < 0)
            first[lane] = cycle;
        end
      end
      if (rsp_out_lanes[HIT_BIT] === 1'b1)
        hits = hits + 1;
      samples = samples + 1;
    end
  endtask

  // Probes and writes on every second cycle, over two keys and two buckets
  // so that some probes hit
  task drive_bus;
    begin
      req_in_op = 2'd0;
      if (cycle >= QUIET_CYCLES && cycle % 2 == 0) begin
        req_in_op     = $random(seed);
        req_in_key    = {8'h5a, 96'h0123456789abcdef01234567} ^ ($random(seed) & 1);
        req_in_bucket = {$random(seed)} & 32'hffffff00 | (($random(seed) & 1) ? 8'h17 : 8'h2c);
        req_in_target = $random(seed);
        req_in_way    = $random(seed);
        req_in_state  = $random(seed);
        req_in_flow   = $random(seed);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    seed    = 7;
    samples = 0;
    hits    = 0;
    cycle   = -1;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      unknown[lane] = 0;
      first[lane]   = -1;
    end

    // rst_n low for exactly its minimum, released after the last edge
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1) begin
      sample_outputs;
      drive_bus;
      @(negedge clk);
    end

    for (lane = 0; lane < LANES; lane = lane + 1)
      $display("WATCH rsp_out_lanes[%0d] samples %0d unknown %0d first %0d",
               lane * LANE_WIDTH + HIT_BIT, samples, unknown[lane], first[lane]);
    $display("ACTIVITY hits %0d", hits);
    $display("DONE");
    $finish;
  end

endmodule
