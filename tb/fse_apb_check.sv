// ----------------------------------------------------------------------------
// fse_apb_check.sv : one core take per APB request
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// A request is one rise of the APB side's req until the next rise. The check
// reads registers of u_apb_regs, so only the bench's own build binds it.
module fse_apb_check;

  localparam real EARLY_NS = 0.002;

  logic        request;
  logic        request_sync;
  logic        take;
  logic [31:0] snapshot;
  logic [31:0] read_data;

  assign request      = fse_tb.dut.u_apb_regs.req;
  assign request_sync = fse_tb.dut.u_apb_regs.req_sync;
  assign take         = fse_tb.dut.u_apb_regs.take;
  assign snapshot     = fse_tb.dut.u_apb_regs.snapshot;
  assign read_data    = fse_tb.dut.u_apb_regs.data_q;

  // Current request, as the core domain samples it
  logic        request_before;
  logic        sync_before;
  longint      requests;
  int          takes;
  int          sync_rises;
  longint      take_cycle;
  bit          holding;
  bit          captured;
  logic [31:0] held;
  longint      reads_checked;

  function automatic void fail(string why);
    $display("BENCH FAIL cycle %0d: %s", fse_tb.cycle, why);
    $fatal(1, "APB check failed");
  endfunction

  function automatic bit core_read(logic [11:0] addr);
    return addr >= 12'h010 && addr <= 12'h024 && addr[1:0] == 2'b00;
  endfunction

  // ==========================================================================
  // Core side
  // ==========================================================================
  // Sampled 2 ps before each rising edge of clk. A take seen in one sample
  // loads the snapshot at that edge, so the next sample holds the value taken.
  initial begin : core_side
    request_before = 1'b0;
    sync_before    = 1'b0;
    requests       = 0;
    takes          = 0;
    sync_rises     = 0;
    holding        = 0;
    captured       = 0;
    forever begin
      @(negedge fse_tb.clk);
      #(real'(fse_tb.core_low_ps) / 1000.0 - EARLY_NS);

      if (request === 1'b1 && request_before !== 1'b1) begin
        requests++;
        takes      = 0;
        sync_rises = 0;
        holding    = 0;
      end
      if (request_sync === 1'b1 && sync_before !== 1'b1)
        sync_rises++;

      if (holding && captured && snapshot !== held)
        fail($sformatf("snapshot changed from %0d to %0d after the take of cycle %0d, before the read data was loaded",
                       held, snapshot, take_cycle));
      if (holding && !captured) begin
        held     = snapshot;
        captured = 1;
      end

      if (take === 1'b1) begin
        takes++;
        if (takes > 1)
          fail($sformatf("core took APB request %0d a second time (first take in cycle %0d, req %0b, req_sync rose %0d times)",
                         requests, take_cycle, request, sync_rises));
        take_cycle = fse_tb.cycle;
        holding    = 1;
        captured   = 0;
      end

      request_before = request;
      sync_before    = request_sync;
    end
  end

  // ==========================================================================
  // APB side
  // ==========================================================================
  // A read of a count completes with the value that the core took
  initial begin : apb_side
    reads_checked = 0;
    forever begin
      @(negedge fse_tb.pclk);
      #(fse_tb.PCLK_HALF_NS - EARLY_NS);
      if (fse_tb.presetn === 1'b1 && fse_tb.psel === 1'b1 && fse_tb.penable === 1'b1 &&
          fse_tb.pready === 1'b1 && fse_tb.pwrite === 1'b0 && core_read(fse_tb.paddr)) begin
        if (!holding || !captured)
          fail($sformatf("read %03h completed without a take by the core", fse_tb.paddr));
        if (read_data !== held)
          fail($sformatf("read %03h returned %0d, the core took %0d in cycle %0d",
                         fse_tb.paddr, read_data, held, take_cycle));
        holding = 0;
        reads_checked++;
      end
    end
  end

  final begin
    $display("NOTE APB check: %0d requests to the core, %0d reads against the value taken", requests, reads_checked);
  end

endmodule

bind fse_tb fse_apb_check u_apb_check ();
