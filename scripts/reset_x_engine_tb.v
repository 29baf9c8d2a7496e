// ----------------------------------------------------------------------------
// reset_x_engine_tb.v : four-state reset run of the engine netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_engine_tb;

  localparam integer RESET_CYCLES = 4;
  localparam integer WATCH_CYCLES = 300;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          pclk = 1'b0;
  reg          presetn = 1'b0;

  reg          lkp_valid = 1'b0;
  reg  [103:0] lkp_key = 104'd0;
  reg  [15:0]  lkp_tag = 16'd0;
  reg          upd_valid = 1'b0;
  reg  [1:0]   upd_op = 2'd0;
  reg  [103:0] upd_key = 104'd0;
  reg  [2:0]   upd_state = 3'd0;
  reg  [19:0]  upd_flow = 20'd0;
  reg  [11:0]  paddr = 12'd0;
  reg          psel = 1'b0;
  reg          penable = 1'b0;
  reg          pwrite = 1'b0;
  reg  [31:0]  pwdata = 32'd0;

  wire         res_valid;
  wire [15:0]  res_tag;
  wire         res_hit;
  wire         res_screened;
  wire [2:0]   res_state;
  wire [19:0]  res_flow;
  wire         upd_ready;
  wire         sts_valid;
  wire [2:0]   sts_code;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire [7:0]   scan_out;

  fse_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lkp_valid    (lkp_valid),
    .lkp_key      (lkp_key),
    .lkp_tag      (lkp_tag),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_hit      (res_hit),
    .res_screened (res_screened),
    .res_state    (res_state),
    .res_flow     (res_flow),
    .upd_valid    (upd_valid),
    .upd_op       (upd_op),
    .upd_key      (upd_key),
    .upd_state    (upd_state),
    .upd_flow     (upd_flow),
    .upd_ready    (upd_ready),
    .sts_valid    (sts_valid),
    .sts_code     (sts_code),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  always #0.42 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------
  integer unknown [0:4];
  integer first   [0:4];
  integer samples [0:4];
  integer index;
  integer seed;

  task watch(input integer slot, input value, input integer cycle);
    begin
      samples[slot] = samples[slot] + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown[slot] = unknown[slot] + 1;
        if (first[slot] < 0)
          first[slot] = cycle;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------
  // Lookups every second cycle, updates over four keys so that inserts,
  // teardowns and modifies meet one another
  integer core_cycle;
  integer results;
  integer accepted;
  integer statuses;
  reg     core_done;

  initial begin
    seed       = 11;
    results    = 0;
    accepted   = 0;
    statuses   = 0;
    core_done  = 1'b0;
    for (index = 0; index < 5; index = index + 1) begin
      unknown[index] = 0;
      first[index]   = -1;
      samples[index] = 0;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (core_cycle = 0; core_cycle < WATCH_CYCLES; core_cycle = core_cycle + 1) begin
      watch(0, res_valid, core_cycle);
      watch(1, upd_ready, core_cycle);
      watch(2, sts_valid, core_cycle);
      if (res_valid === 1'b1) results = results + 1;
      if (sts_valid === 1'b1) statuses = statuses + 1;

      if (upd_valid && upd_ready === 1'b1) accepted = accepted + 1;
      if (!upd_valid || upd_ready === 1'b1) begin
        upd_valid = 1'b1;
        upd_op    = $random(seed) & 3;
        upd_key   = {64'hfeedc0de00000000, 40'h0} | ($random(seed) & 3);
        upd_state = $random(seed);
        upd_flow  = $random(seed);
      end

      lkp_valid = (core_cycle % 2 == 0);
      lkp_key   = {64'hfeedc0de00000000, 40'h0} | ($random(seed) & 3);
      lkp_tag   = core_cycle;
      @(negedge clk);
    end
    lkp_valid = 1'b0;
    upd_valid = 1'b0;
    core_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // APB domain
  // --------------------------------------------------------------------------
  // ID, STATUS, LOOKUPS, a write of COMMAND and an unmapped address, in turn
  reg  [11:0] addresses [0:4];
  integer     apb_cycle;
  integer     transfers;
  integer     errors;
  integer     step;
  reg         apb_done;

  initial begin
    addresses[0] = 12'h000;
    addresses[1] = 12'h004;
    addresses[2] = 12'h010;
    addresses[3] = 12'h008;
    addresses[4] = 12'h0fc;
    transfers    = 0;
    errors       = 0;
    step         = 0;
    apb_done     = 1'b0;

    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;

    for (apb_cycle = 0; apb_cycle < WATCH_CYCLES; apb_cycle = apb_cycle + 1) begin
      watch(3, pready, apb_cycle);
      watch(4, pslverr, apb_cycle);

      if (psel && penable && pready === 1'b1) begin
        transfers = transfers + 1;
        if (pslverr === 1'b1) errors = errors + 1;
        psel    = 1'b0;
        penable = 1'b0;
        step    = (step + 1) % 5;
      end else if (psel) begin
        penable = 1'b1;
      end else begin
        psel   = 1'b1;
        paddr  = addresses[step];
        pwrite = (addresses[step] == 12'h008);
        pwdata = 32'd1;
      end
      @(negedge pclk);
    end
    psel     = 1'b0;
    apb_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  initial begin
    wait (core_done && apb_done);
    $display("WATCH res_valid samples %0d unknown %0d first %0d", samples[0], unknown[0], first[0]);
    $display("WATCH upd_ready samples %0d unknown %0d first %0d", samples[1], unknown[1], first[1]);
    $display("WATCH sts_valid samples %0d unknown %0d first %0d", samples[2], unknown[2], first[2]);
    $display("WATCH pready samples %0d unknown %0d first %0d", samples[3], unknown[3], first[3]);
    $display("WATCH pslverr samples %0d unknown %0d first %0d", samples[4], unknown[4], first[4]);
    $display("ACTIVITY results %0d, updates accepted %0d, statuses %0d, APB transfers %0d with %0d errors",
             results, accepted, statuses, transfers, errors);
    $display("DONE");
    $finish;
  end

endmodule
