// ----------------------------------------------------------------------------
// fse_reset_check.sv : core reset against the reset stations
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Each partition's reset is its last station ANDed with core_rst_n, and the
// constraints cut the path from core_rst_n through that AND. The cut holds
// only if core_rst_n changes at a clock edge by rising alone, with every
// station 0 before and after that edge. The check reads registers inside the
// engine, so it is bound into the bench by its own build and not by the
// sign-off's.
module fse_reset_check;
  import fse_tb_pkg::*;

  logic                 core_reset_n;
  logic [SUBTABLES:0]   stations;

  assign core_reset_n = fse_tb.dut.core_rst_n;
  assign stations     = {fse_tb.dut.part_rst_n, fse_tb.dut.part_rst_n_stage1};

  bit                   reset_seen;
  logic                 core_before;
  logic [SUBTABLES:0]   stations_before;
  longint               releases;

  function automatic void fail(string why);
    $display("BENCH FAIL cycle %0d: %s", fse_tb.cycle, why);
    $fatal(1, "reset check failed");
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================
  // Sampled 2 ps before each rising edge, as the lane check is, so that two
  // samples in a row give the values before and after the edge between them.
  // rst_n is driven at falling edges, so it cannot clear the synchronizer
  // between a sample and its edge.
  initial begin : sampler
    reset_seen = 0;
    releases   = 0;
    forever begin
      @(negedge fse_tb.clk);
      #(real'(fse_tb.core_low_ps) / 1000.0 - 0.002);

      if (reset_seen) begin
        if (core_before === 1'b1 && core_reset_n !== 1'b1 && fse_tb.rst_n !== 1'b0)
          fail($sformatf("core_rst_n fell while rst_n was high (reset stations %b)", stations));
        if (core_before === 1'b0 && core_reset_n === 1'b1) begin
          releases++;
          if (stations_before !== '0 || stations !== '0)
            fail($sformatf("core_rst_n rose with reset stations %b before the edge and %b after it",
                           stations_before, stations));
        end
      end

      if (fse_tb.rst_n === 1'b0)
        reset_seen = 1;
      core_before     = core_reset_n;
      stations_before = stations;
    end
  end

  final begin
    $display("NOTE reset check: %0d releases of core_rst_n, with every reset station 0 across each", releases);
  end

endmodule

bind fse_tb fse_reset_check u_reset_check ();
