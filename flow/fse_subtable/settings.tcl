# ----------------------------------------------------------------------------
# settings.tcl : fse_subtable floorplan, grid and stage settings
# ----------------------------------------------------------------------------
# The SRAM row sets the width. Eight fakeram_256x128 (16.72 x 84 um) stand in
# four facing pairs with a 6 um channel inside each pair:
#   4 x (2 x 16.72 + 6) = 157.76 um of the 159.84 um core (2,960 sites),
# which leaves 0.52 um between pairs. Core margins of 1.08 um give a die
# 162.00 um wide.
# The row stands flush with the core's north edge over a logic band of about
# 63.9 um. The core has 544 rows (146.88 um), a multiple of eight rows, so
# that the SRAMs' M4 pins fall on M4 tracks; the die is 149.04 um high.
# The outline is fixed from the utilization measured after routing, with a
# target of 54% (cells and taps plus SRAMs over the core, without fill).

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set site_width   0.054
set row_height   0.27
set core_margin  1.08
set core_sites   2960
set core_rows    544
set sram_width   16.72
set sram_height  84.0
set pair_channel 6.0

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_box    [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set sram_row_y  [expr {$core_margin + $core_height - $sram_height}]

# Rows stop this far from an SRAM
set sram_halo 0.54

# ----------------------------------------------------------------------------
# Descriptor bands
# ----------------------------------------------------------------------------
# A third of the die's height in M6 bands: one of height H/9 centred in the
# lower third, over the logic and the pins, and six of height H/27 over the
# SRAM row, one centred in each sixth of the row's height, so that no SRAM
# pin lies farther than H/54 from a row with M6.
proc m6_bands {} {
  global die_height sram_row_y sram_height
  set centre [expr {$die_height / 6.0}]
  set bands [list [list [expr {$centre - $die_height / 18.0}] [expr {$centre + $die_height / 18.0}]]]
  foreach sixth {0 1 2 3 4 5} {
    set centre [expr {$sram_row_y + (2 * $sixth + 1) * $sram_height / 12.0}]
    lappend bands [list [expr {$centre - $die_height / 54.0}] [expr {$centre + $die_height / 54.0}]]
  }
  return $bands
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Bus pins alternate between M4 and M6, two slots a layer apart, and keep
# this distance from the bands, the M6 straps and the SRAM row.
set pin_pitch     0.128
set pin_length    0.216
set pin_clearance 0.3

set west_pins {rsp_out_lanes req_in_op req_in_key req_in_bucket req_in_target
               req_in_way req_in_state req_in_flow}
set east_twins {rsp_in_lanes rsp_out_lanes req_out_op req_in_op req_out_key req_in_key
                req_out_bucket req_in_bucket req_out_target req_in_target
                req_out_way req_in_way req_out_state req_in_state req_out_flow req_in_flow}

# South edge pins on M5, with their x position
set south_pins {
  scan_in[0]  12.0
  scan_in[1]  14.0
  rst_n       40.0
  clk         81.0
  scan_en     100.0
  scan_out[0] 148.0
  scan_out[1] 150.0
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   2.16
set m5_strap_offset  0.3

# No M2 to M5 stack this close to an SRAM's pin edge
set pin_edge_clearance 1.0

set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_pitch   10.8
set m6_strap_offset  2.0

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
set place_density    0.60
# Channel rows blocked this far beyond each band. With 2 um (run S09) the
# cells left the channels' band edges, the SRAM pins' nets crossed the
# middle band instead, and its markers rose from 10 to 29.
set band_blockage_margin 0.0
set hold_margin      10
# Hold margin of the repair on global routes: detailed routing took up to
# 38 ps of hold from scan paths between the gated and free trees (run S07,
# +10 ps before it, -28.5 ps after)
set route_hold_margin 40
# Driver of a feed-through's wire across the block
set feed_driver      BUFx12f_ASAP7_75t_L
# Own buffer of an input register behind a feed-through
set feed_pad         BUFx2_ASAP7_75t_R
# Strip beside each SRAM pin edge that detailed routing keeps out of, in um
set pin_edge_keepout        0.15
set pin_edge_keepout_layers {M3 M5}
set setup_margin     0
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer  BUFx12_ASAP7_75t_L
# Clusters of at most this diameter in um: a leaf across 51 um of a channel
# gave 110 ps of clock slew at TT (run S05e)
set cts_cluster_diameter 30
# A leaf buffer farther than this from its registers' centre is moved there
set leaf_move_um 10
# Longest clock wire after the leaf moves, in um: a first value for the
# 60 ps of clock slew at TT, not yet run
set clock_wire_um 60
# A pad buffer's delay: about 15 ps on placement estimates, 25 to 45 ps on
# global routes (run S11), where a 15 ps step overshot its target by 30 ps
set gate_delay       {step 15 route_step 30 rounds 8}
# Clock gates after synthesis, by drive
set gate_master      ICGx4
set route_layers     {M2 M6}
set clock_layers     {M4 M6}
set route_adjustment {M2 0.5 M3 0.3 M4 0.3 M5 0.3 M6 0.3}
set global_route_adjustment {M2 0.3 M3 0.15 M4 0.1 M5 0.05 M6 0.05}
set congestion_iterations   30
# Detailed routing passes at most; ROUTE_END_ITER overrides
set route_end_iteration     30
# Rounds of routing the nets at markers again
set marker_rounds           1


# Threshold-voltage ECO on the routed block: passes, and failing paths a pass
set eco_passes 10
set eco_paths  100

# The global router sees no horizontal track in a gcell that an SRAM's edge
# cuts inside the middle M6 band, though the pin is reached from the channel.
# A few such edges are left to the detailed router, which must end clean.
# Their count follows the placement: 4 in run S06, 6 in the first try of
# S07, all at SRAM edges at y = 70 to 73 um.
set overflow_limit 8
