// ----------------------------------------------------------------------------
// fse_apb_regs.sv : APB register map and statistics
// ----------------------------------------------------------------------------
module fse_apb_regs
  import fse_pkg::*;
(
  // APB
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core events
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        engine_ready,
  input  logic        lookup_done,
  input  logic        lookup_hit,
  input  logic        lookup_screened,
  input  logic        update_done,
  input  logic        update_failed,
  input  logic        flow_added,
  input  logic        flow_removed
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_COMMAND  = 12'h008;
  localparam logic [11:0] ADDR_LOOKUPS  = 12'h010;
  localparam logic [11:0] ADDR_FLOWS    = 12'h024;

  localparam logic [31:0] ID_VALUE      = {16'h0F5E, 8'd1, 8'(WAYS)};

  // Commands handed to the core
  localparam logic [2:0]  CMD_LOOKUPS   = 3'd0;
  localparam logic [2:0]  CMD_HITS      = 3'd1;
  localparam logic [2:0]  CMD_SCREENED  = 3'd2;
  localparam logic [2:0]  CMD_UPDATES   = 3'd3;
  localparam logic [2:0]  CMD_FAILURES  = 3'd4;
  localparam logic [2:0]  CMD_CLEAR     = 3'd6;
  localparam logic [2:0]  CMD_NONE      = 3'd7;

  // FLOWS counts up to the table's capacity
  localparam int FLOWS_W = $clog2(SUBTABLES * (1 << BUCKET_W) * WAYS + 1);

  logic              start;
  logic              active;
  logic              hit_id;
  logic              hit_status;
  logic              hit_command;
  logic              hit_count;
  logic              error;
  logic              handshake;
  logic [2:0]        request_command;
  logic [31:0]       direct_data;

  logic              waiting;
  logic              waiting_read;
  logic              req;
  logic [2:0]        command;
  logic              ack_sync;
  logic              engine_ready_sync;
  logic              ready_q;
  logic              error_q;
  logic [31:0]       data_q;

  logic              req_sync;
  logic              ack;
  logic              take;
  logic              clear;
  logic [31:0]       count;
  logic [31:0]       snapshot;

  logic [31:0]       lookups;
  logic [31:0]       hits;
  logic [31:0]       screened;
  logic [31:0]       updates;
  logic [31:0]       failures;
  logic [FLOWS_W-1:0] flows;

  // --------------------------------------------------------------------------
  // Decode in the setup phase
  // --------------------------------------------------------------------------
  // Every response comes from registers loaded at the end of the setup phase
  // or later, because the outside budgets of 5 ns each way leave no time for
  // a path from the APB inputs to the APB outputs. A transfer starts in the
  // first cycle of psel while none is active, which is its setup phase, or an
  // access phase that a reset of the APB domain cut off from its setup.
  assign start       = psel & ~active;
  assign hit_id      = paddr == ADDR_ID;
  assign hit_status  = paddr == ADDR_STATUS;
  assign hit_command = paddr == ADDR_COMMAND;
  assign hit_count   = (paddr >= ADDR_LOOKUPS) & (paddr <= ADDR_FLOWS) & (paddr[1:0] == 2'b00);

  assign error     = ~(hit_id | hit_status | hit_command | hit_count) | (pwrite & ~hit_command);
  assign handshake = ~error & (hit_count | pwrite);

  always_comb begin
    if (pwrite) begin
      request_command = pwdata[0] ? CMD_CLEAR : CMD_NONE;
    end else begin
      request_command = 3'(paddr[5:2] - ADDR_LOOKUPS[5:2]);
    end
  end

  always_comb begin
    direct_data = '0;
    if (hit_id & ~pwrite)
      direct_data = ID_VALUE;
    else if (hit_status & ~pwrite)
      direct_data = {31'b0, engine_ready_sync};
  end

  // --------------------------------------------------------------------------
  // Request and response, pclk side
  // --------------------------------------------------------------------------
  // A new request waits until the previous acknowledge has fallen.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      active       <= 1'b0;
      waiting      <= 1'b0;
      waiting_read <= 1'b0;
      req          <= 1'b0;
      ready_q      <= 1'b0;
      error_q      <= 1'b0;
      data_q       <= '0;
    end else begin
      // A response is held until the access phase takes it
      if (penable) begin
        ready_q <= 1'b0;
        error_q <= 1'b0;
        data_q  <= '0;
      end
      if (start)
        active <= 1'b1;
      if (ready_q & penable)
        active <= 1'b0;
      if (start & ~handshake) begin
        ready_q <= 1'b1;
        error_q <= error;
        data_q  <= direct_data;
      end
      if (start & handshake) begin
        waiting      <= 1'b1;
        waiting_read <= ~pwrite;
      end
      if (waiting & ~req & ~ack_sync)
        req <= 1'b1;
      if (waiting & req & ack_sync) begin
        req     <= 1'b0;
        waiting <= 1'b0;
        ready_q <= 1'b1;
        data_q  <= waiting_read ? snapshot : '0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (start & handshake)
      command <= request_command;
  end

  // The acknowledge and READY synchronizers are never reset: after a reset of
  // the APB domain alone they must still show the core's true state, or a new
  // request could start against an old acknowledge.
  fse_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  fse_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (engine_ready),
    .q     (engine_ready_sync)
  );

  // Ready is cut by the synchronized reset itself, so no access completes at
  // the edge where presetn takes effect.
  assign pready  = ready_q & apb_rst_n;
  assign pslverr = error_q & apb_rst_n;
  assign prdata  = data_q & {32{apb_rst_n}};

  // --------------------------------------------------------------------------
  // Request, clk side
  // --------------------------------------------------------------------------
  // The request synchronizer and the acknowledge stay out of the core reset,
  // which the APB side does not see. A request taken before a core reset keeps
  // its acknowledge through it, so the core never takes it twice, and one that
  // arrives during the reset is taken after it. The acknowledge may fall in
  // reset, which also clears it at power-on once the APB reset has cleared req.
  fse_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  assign take  = req_sync & ~ack & core_rst_n;
  assign clear = take & (command == CMD_CLEAR);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ack <= ack & req_sync;
    end else begin
      ack <= req_sync;
    end
  end

  always_comb begin
    case (command)
      CMD_LOOKUPS:  count = lookups;
      CMD_HITS:     count = hits;
      CMD_SCREENED: count = screened;
      CMD_UPDATES:  count = updates;
      CMD_FAILURES: count = failures;
      default:      count = 32'(flows);
    endcase
  end

  // Loaded once a request and held for the pclk side until the next request
  always_ff @(posedge clk) begin
    if (take) begin
      snapshot <= count;
    end
  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_rst_n | clear) begin
      lookups  <= '0;
      hits     <= '0;
      screened <= '0;
      updates  <= '0;
      failures <= '0;
    end else begin
      lookups  <= lookups + 32'(lookup_done);
      hits     <= hits + 32'(lookup_done & lookup_hit);
      screened <= screened + 32'(lookup_done & lookup_screened);
      updates  <= updates + 32'(update_done);
      failures <= failures + 32'(update_done & update_failed);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flows <= '0;
    end else if (flow_added & ~flow_removed) begin
      flows <= flows + 1'b1;
    end else if (flow_removed & ~flow_added) begin
      flows <= flows - 1'b1;
    end
  end

endmodule
