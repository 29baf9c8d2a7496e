# ----------------------------------------------------------------------------
# fse_subtable.toml : sign-off configuration of the partition
# ----------------------------------------------------------------------------
include = "signoff/fse_subtable.limits.toml"
design  = "designs/fse_subtable.json"

[files]
synth = "build/fse_subtable/synth.v"
odb   = "build/fse_subtable/final.odb"
gds   = "build/fse_subtable/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/fse_subtable.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/fse_subtable.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# ============================================================================
# Port budgets
# ============================================================================
# Budgets at the worst of the four positions, with the feed-through bounds
# set by the output delays (specification, section 8). Every port
# faces the abutting block's buffer across a 10 um channel.
[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["req_in_*"]
input_ns  = [0.02, 0.632]

[[timing.port]]
name      = ["rsp_in_lanes*"]
input_ns  = [0.02, 0.58]

[[timing.port]]
name      = ["rst_n"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = ["scan_in*"]
input_ns  = [0.02, 0.4]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [-0.02, 0.4]

[[timing.port]]
name      = ["req_out_*"]
output_ns = [-0.02, 0.023]

[[timing.port]]
name      = ["rsp_out_lanes[0]", "rsp_out_lanes[1]", "rsp_out_lanes[2]", "rsp_out_lanes[3]", "rsp_out_lanes[4]", "rsp_out_lanes[5]", "rsp_out_lanes[6]", "rsp_out_lanes[7]", "rsp_out_lanes[8]", "rsp_out_lanes[9]", "rsp_out_lanes[10]", "rsp_out_lanes[11]", "rsp_out_lanes[12]", "rsp_out_lanes[13]", "rsp_out_lanes[14]", "rsp_out_lanes[15]", "rsp_out_lanes[16]", "rsp_out_lanes[17]", "rsp_out_lanes[18]", "rsp_out_lanes[19]", "rsp_out_lanes[20]", "rsp_out_lanes[21]", "rsp_out_lanes[22]", "rsp_out_lanes[23]", "rsp_out_lanes[24]", "rsp_out_lanes[25]", "rsp_out_lanes[26]", "rsp_out_lanes[27]", "rsp_out_lanes[28]", "rsp_out_lanes[29]", "rsp_out_lanes[30]"]
output_ns = [-0.02, 0.575]

[[timing.port]]
name      = ["rsp_out_lanes*"]
output_ns = [-0.02, 0.065]

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["rsp_out_lanes[26]", "rsp_out_lanes[27]", "rsp_out_lanes[28]", "rsp_out_lanes[29]"]
reason = "lane bits 29 to 27 are reserved as 0, and bit 26 is the top bit of the 4-bit way field, 0 at eight ways"
