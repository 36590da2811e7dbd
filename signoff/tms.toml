# ============================================================================
# tms.toml : sign-off configuration of both revisions
# ============================================================================
include = ["signoff/tms.limits.toml", "signoff/power_sources.toml"]
name    = "tms-$variant"
design  = "design.json"
# The flat layout has about 90,000 cells, so every tool gets four times its usual time
patience = 4

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/tms.v"
odb   = "build/$variant/final/tms.odb"
gds   = "build/$variant/final/tms.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tms_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tms_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
