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
