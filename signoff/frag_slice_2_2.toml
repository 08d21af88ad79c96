# ----------------------------------------------------------------------
# frag_slice_2_2.toml
# Sign-off configuration of release 2.2's slice
# ----------------------------------------------------------------------

include = "signoff/frag_slice.limits.toml"
design  = "designs/frag_slice_2_2.json"

[files]
synth = "build/slice_2_2_flow/synth/frag_slice.v"
def   = "build/slice_2_2_flow/final/frag_slice.def"
gds   = "build/slice_2_2_flow/final/frag_slice.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/frag_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frag_slice_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets of the slice, derived in the layout document
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["in_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]            # drives a north-edge top port
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["views/fakeram_256x128/fakeram_256x128.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
