// ----------------------------------------------------------------------------
// fse_lane_check.sv : result lane timing at the partition ports
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// The check reads the engine's ports and the ports of u_subtable0 to
// u_subtable3, which keep their names in every netlist. It is bound into the
// bench by its own build and not by the sign-off's, whose bench may not reach
// inside the design.
module fse_lane_check;
  import fse_tb_pkg::*;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam int BUS_CYCLE     = 5;
  localparam int LANE_CYCLE    = 9;
  localparam int LATENCY_LIMIT = 14;
  localparam int LANE_DELAY    = LANE_CYCLE - BUS_CYCLE;
  localparam int HISTORY       = 16;
  localparam int SETTLE        = 8;

  localparam int LANE_BITS = 31;
  localparam int HIT_BIT   = 30;

  localparam bit [1:0] OP_PROBE = 2'd1;

  // ==========================================================================
  // Ports under check
  // ==========================================================================
  logic [1:0]             op     [SUBTABLES];
  logic                   target [SUBTABLES];
  logic [KEY_BITS-1:0]    key    [SUBTABLES];
  logic                   reset  [SUBTABLES];
  logic [LANE_BITS-1:0]   own    [SUBTABLES];
  logic [LANE_BITS-1:0]   merged [SUBTABLES];

  assign op[0]     = fse_tb.dut.u_subtable0.req_in_op;
  assign op[1]     = fse_tb.dut.u_subtable1.req_in_op;
  assign op[2]     = fse_tb.dut.u_subtable2.req_in_op;
  assign op[3]     = fse_tb.dut.u_subtable3.req_in_op;
  assign target[0] = fse_tb.dut.u_subtable0.req_in_target[0];
  assign target[1] = fse_tb.dut.u_subtable1.req_in_target[0];
  assign target[2] = fse_tb.dut.u_subtable2.req_in_target[0];
  assign target[3] = fse_tb.dut.u_subtable3.req_in_target[0];
  assign key[0]    = fse_tb.dut.u_subtable0.req_in_key;
  assign key[1]    = fse_tb.dut.u_subtable1.req_in_key;
  assign key[2]    = fse_tb.dut.u_subtable2.req_in_key;
  assign key[3]    = fse_tb.dut.u_subtable3.req_in_key;
  assign reset[0]  = fse_tb.dut.u_subtable0.rst_n;
  assign reset[1]  = fse_tb.dut.u_subtable1.rst_n;
  assign reset[2]  = fse_tb.dut.u_subtable2.rst_n;
  assign reset[3]  = fse_tb.dut.u_subtable3.rst_n;
  assign own[0]    = fse_tb.dut.u_subtable0.rsp_out_lanes[LANE_BITS-1:0];
  assign own[1]    = fse_tb.dut.u_subtable1.rsp_out_lanes[LANE_BITS-1:0];
  assign own[2]    = fse_tb.dut.u_subtable2.rsp_out_lanes[LANE_BITS-1:0];
  assign own[3]    = fse_tb.dut.u_subtable3.rsp_out_lanes[LANE_BITS-1:0];

  // The four lanes meet at the west end, where u_subtable0 hands them to the
  // top's capture register
  for (genvar lane = 0; lane < SUBTABLES; lane++) begin : g_merged
    assign merged[lane] = fse_tb.dut.u_subtable0.rsp_out_lanes[lane*LANE_BITS +: LANE_BITS];
  end

  // ==========================================================================
  // History, one entry a cycle
  // ==========================================================================
  typedef struct {
    bit                lookup;
    bit [KEY_BITS-1:0] lookup_key;
    bit                probe [SUBTABLES];
    bit                lookup_probe;
    bit [KEY_BITS-1:0] probe_key;
    bit                lookup_lanes;
    bit [KEY_BITS-1:0] lane_key;
    bit                lane_hit;
  } slot_t;

  slot_t  history [HISTORY];
  int     settled;
  longint probes_checked;
  longint lane_hits [SUBTABLES];

  function automatic void fail(string why);
    $display("BENCH FAIL cycle %0d: %s", fse_tb.cycle, why);
    $fatal(1, "lane check failed");
  endfunction

  function automatic slot_t past(int cycles);
    return history[cycles - 1];
  endfunction

  // ==========================================================================
  // Checks of one cycle
  // ==========================================================================
  function automatic void sample();
    slot_t now;
    slot_t then;
    bit    in_reset;

    in_reset = 0;
    for (int s = 0; s < SUBTABLES; s++)
      if (reset[s] !== 1'b1)
        in_reset = 1;
    settled = in_reset ? 0 : settled < HISTORY ? settled + 1 : settled;

    // Lanes at the merge point, in the cycle that their subtables give them
    for (int s = 0; s < SUBTABLES; s++)
      if (!$isunknown(own[s]) && merged[s] !== own[s])
        fail($sformatf("result lane %0d at the merge is %08h while u_subtable%0d gives %08h",
                       s, merged[s], s, own[s]));

    now = '{default: 0};
    now.lookup     = fse_tb.lkp_valid === 1'b1;
    now.lookup_key = fse_tb.lkp_key;
    now.probe_key  = key[0];
    for (int s = 0; s < SUBTABLES; s++)
      now.probe[s] = op[s] === OP_PROBE;

    if (settled >= SETTLE) begin
      // One operation reaches all four subtables in the same cycle
      for (int s = 1; s < SUBTABLES; s++)
        if (op[s] !== op[0] || key[s] !== key[0])
          fail($sformatf("u_subtable%0d has op %0d key %026h while u_subtable0 has op %0d key %026h",
                         s, op[s], key[s], op[0], key[0]));
      now.lookup_probe = now.probe[0] && target[0] === 1'b0;

      // A lookup probe carries the key presented five cycles before
      then = past(BUS_CYCLE);
      if (now.lookup_probe && !(then.lookup && then.lookup_key === key[0]))
        fail($sformatf("lookup probe of key %026h on the bus with no lookup of that key %0d cycles before",
                       key[0], BUS_CYCLE));

      // Every lane four cycles after its subtable took the operation, a
      // lookup's lanes in the same cycle in all four
      then = past(LANE_DELAY);
      for (int s = 0; s < SUBTABLES; s++) begin
        if (own[s] !== '0 && !then.probe[s])
          fail($sformatf("u_subtable%0d gives lane %08h with no probe %0d cycles before",
                         s, own[s], LANE_DELAY));
        if (then.lookup_probe) begin
          if (own[s][HIT_BIT-1 -: 3] !== 3'b000 || (own[s][HIT_BIT] !== 1'b1 && own[s] !== '0))
            fail($sformatf("u_subtable%0d gives lane %08h for the lookup probe of key %026h, which is no lookup lane",
                           s, own[s], then.probe_key));
          if (own[s][HIT_BIT] === 1'b1) begin
            now.lane_hit = 1;
            lane_hits[s]++;
          end
        end
      end
      now.lookup_lanes = then.lookup_probe;
      now.lane_key     = then.probe_key;
      if (then.lookup_probe)
        probes_checked++;
    end

    // The result two cycles after the lanes, with their hit
    if (settled > LANE_DELAY + 2) begin
      then = past(2);
      if (then.lookup_lanes &&
          (fse_tb.res_valid !== 1'b1 || fse_tb.res_screened !== 1'b0 || fse_tb.res_hit !== then.lane_hit))
        fail($sformatf("result valid %0d screened %0d hit %0d, %0d cycles after the lanes of key %026h with hit %0d",
                       fse_tb.res_valid, fse_tb.res_screened, fse_tb.res_hit, LATENCY - LANE_CYCLE,
                       then.lane_key, then.lane_hit));
    end

    for (int age = HISTORY - 1; age > 0; age--)
      history[age] = history[age - 1];
    history[0] = now;
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================
  // Sampled 2 ps before each rising edge, after the bench's inputs of the
  // cycle and just ahead of the bench's own sample
  initial begin : sampler
    settled = 0;
    probes_checked = 0;
    foreach (lane_hits[s])
      lane_hits[s] = 0;
    foreach (history[age])
      history[age] = '{default: 0};
    if (LANE_CYCLE + 2 != LATENCY || LATENCY > LATENCY_LIMIT)
      fail($sformatf("lane cycle %0d and latency %0d do not agree", LANE_CYCLE, LATENCY));
    forever begin
      @(negedge fse_tb.clk);
      #(real'(fse_tb.core_low_ps) / 1000.0 - 0.002);
      if (fse_tb.monitor_on)
        sample();
    end
  end

  final begin
    $display("NOTE lane check: %0d lookup probes with all four lanes at the merge %0d cycles after the lookup, result after %0d; lane hits by subtable %0d %0d %0d %0d",
             probes_checked, LANE_CYCLE, LATENCY, lane_hits[0], lane_hits[1], lane_hits[2], lane_hits[3]);
  end

endmodule

bind fse_tb fse_lane_check u_lane_check ();
