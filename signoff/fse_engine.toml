# ----------------------------------------------------------------------------
# fse_engine.toml : sign-off configuration of the engine's top
# ----------------------------------------------------------------------------
include  = ["signoff/fse_engine.limits.toml", "signoff/fse_engine.power.toml"]
design   = "design.json"
patience = 4

[files]
# The layout is the post-route ECO's (flow/fse_engine/eco_final.tcl), and the
# synthesized netlist is synthesis's with that ECO's register names.
synth = "build/fse_engine/eco_final_synth.v"
odb   = "build/fse_engine/eco_final.odb"
gds   = "build/fse_engine/eco_final.gds"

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

# The partition's views as the top's flow used them, copied into the top's
# build folder when its GDS is streamed
[[macro]]
name = "fse_subtable"
lef  = "build/fse_engine/part/fse_subtable.lef"
gds  = "build/fse_engine/part/fse_subtable.gds"
lib  = { slow = "build/fse_engine/part/fse_subtable_slow.lib", typical = "build/fse_engine/part/fse_subtable_typical.lib", fast = "build/fse_engine/part/fse_subtable_fast.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# ============================================================================
# Port budgets beyond the locked ones
# ============================================================================
# Scan ports in the functional mode carry the update port's budget. The shift
# mode keeps the functional budgets of every port, and gives the scan ports
# half of its 10 ns period. The resets are held released in shift.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.42]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["lkp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.336]

[[timing.port]]
name      = ["res_*"]
modes     = ["shift"]
output_ns = [0.0, 0.378]

[[timing.port]]
name      = ["upd_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["sts_*"]
modes     = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = ["prdata*", "pready", "pslverr"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["pwdata"]
reason = "COMMAND uses bit 0 alone; bits 31 to 1 of pwdata are reserved and no register takes them"

# ============================================================================
# Clock-domain crossings
# ============================================================================
# clk and pclk are asynchronous (specification, section 5). Every crossing
# is a level through a two-stage synchronizer, or data held stable by the
# request and acknowledge handshake of the APB interface.
[[crossing]]
scheme = "synchroniser"
from   = ["clearing_reg", "u_apb_regs.ack_reg", "u_apb_regs.req_reg"]
reason = "levels into fse_sync: READY's clearing state to pclk, the APB request to clk, its acknowledge back to pclk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg"]
reason = "the core reset, asynchronous by the specification, released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage1_reg", "u_apb_reset.stage2_reg"]
reason = "the APB reset, asynchronous by the specification, released through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.command[*]_reg"]
reason = "COMMAND is held from the request until its acknowledge; the clk side takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.snapshot[*]_reg"]
reason = "the core loads the snapshot once a request and holds it until the next, since the request synchronizer and the acknowledge stay out of the core reset; the pclk side loads it only on the synchronized acknowledge"

