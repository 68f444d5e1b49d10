# ============================================================================
# ccr.toml : sign-off configuration of the ccr block
# ============================================================================

include = "signoff/ccr.limits.toml"
design  = "design.json"
patience = 4

# stage = "5_1_grt" judges the globally routed database while detailed
# routing does not complete
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/ccr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ccr/base/$stage.odb"
gds   = "build/flow/results/asap7/ccr/base/6_final.gds"

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ccr_func.sdc", "constraints/ccr_func_mode.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ccr_shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
