// ----------------------------------------------------------------------------
// fse_lookup_in.sv : lookup port register and stage valids
// ----------------------------------------------------------------------------
module fse_lookup_in
  import fse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          lkp_valid,
  input  logic [KEY_W-1:0]              lkp_key,
  input  logic [TAG_W-1:0]              lkp_tag,
  input  logic                          clearing,
  input  logic [SUBTABLES*BUCKET_W-1:0] hash_bucket,
  output logic                          port_valid,
  output logic [KEY_W-1:0]              port_key,
  output logic                          hash_stage_valid,
  output logic                          filter_stage_valid,
  output logic                          launch_stage_valid,
  output logic                          launch_forced_screen,
  output logic [KEY_W-1:0]              launch_key,
  output logic [TAG_W-1:0]              launch_tag,
  output logic [SUBTABLES*BUCKET_W-1:0] launch_bucket
);

  logic             accepted;
  logic [TAG_W-1:0] port_tag;
  logic             port_forced_screen;

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------
  assign accepted = lkp_valid & ~port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid         <= 1'b0;
      hash_stage_valid   <= 1'b0;
      filter_stage_valid <= 1'b0;
      launch_stage_valid <= 1'b0;
    end else begin
      port_valid         <= accepted;
      hash_stage_valid   <= port_valid;
      filter_stage_valid <= hash_stage_valid;
      launch_stage_valid <= filter_stage_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (accepted) begin
      port_key           <= lkp_key;
      port_tag           <= lkp_tag;
      port_forced_screen <= clearing;
    end
  end

  // --------------------------------------------------------------------------
  // Launch register
  // --------------------------------------------------------------------------
  // Loaded once, in the lookup's cycle 2. Accepted lookups are at least two
  // cycles apart, so the next load comes no earlier than the end of cycle 4
  // and the fields still hold the lookup when the bus controller takes them.
  always_ff @(posedge clk) begin
    if (hash_stage_valid) begin
      launch_key           <= port_key;
      launch_tag           <= port_tag;
      launch_forced_screen <= port_forced_screen;
      launch_bucket        <= hash_bucket;
    end
  end

endmodule
