# ----------------------------------------------------------------------------
# fse_engine.toml : sign-off configuration of the engine's top
# ----------------------------------------------------------------------------
include  = "signoff/fse_engine.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/fse_engine/synth.v"
odb   = "build/fse_engine/final.odb"
gds   = "build/fse_engine/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/fse_engine.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/fse_engine.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fse_subtable"
lef  = "build/fse_subtable/fse_subtable.lef"
gds  = "build/fse_subtable/final.gds"
lib  = { slow = "build/fse_subtable/fse_subtable_slow.lib", typical = "build/fse_subtable/fse_subtable_typical.lib", fast = "build/fse_subtable/fse_subtable_fast.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
