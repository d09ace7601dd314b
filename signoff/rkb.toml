# ============================================================================
# rkb.toml -- sign-off configuration of the rkb level
# ============================================================================

include = "signoff/rkb.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------

[files]
synth = "build/rkb/results/asap7/sepiolite_rkb/base/1_2_yosys.v"
odb   = "build/rkb/results/asap7/sepiolite_rkb/base/6_final.odb"
gds   = "build/rkb/results/asap7/sepiolite_rkb/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan: the ports stand in the RTL tied off; the flow swaps the flops and
# stitches the chains after global placement
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Ports outside the edge groups
# ----------------------------------------------------------------------------

# Clocks, resets and scan ports in the functional mode: the kit's port driver
# and the edge's smallest load, with no budget of their own.
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4
