# ----------------------------------------------------------------------
# frag_top_2_2.toml
# Sign-off configuration of release 2.2's top
# ----------------------------------------------------------------------

include  = "signoff/frag_top_jumbo.limits.toml"
design   = "designs/frag_top_2_2.json"
patience = 3

[vars]
flow = "build/top_2_2_flow"

[files]
synth = "$flow/synth/frag_top.v"
def   = "$flow/final/frag_top.def"
gds   = "$flow/final/frag_top.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/frag_top_jumbo_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frag_top_jumbo_shift.sdc"]

# ----------------------------------------------------------------------
# Macros and hardened blocks
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["views/fakeram_256x128/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["views/fakeram7_256x256/fakeram7_256x256.v"]

[[macro]]
name  = "frag_slice"
lef   = "build/views/frag_slice_2_2/frag_slice.lef"
gds   = "build/slice_2_2_flow/final/frag_slice.gds"
lib   = { slow = "build/views/frag_slice_2_2/frag_slice_ss.lib", typical = "build/views/frag_slice_2_2/frag_slice_tt.lib", fast = "build/views/frag_slice_2_2/frag_slice_ff.lib" }

[[macro]]
name  = "droop_temp_sensor"
lef   = "views/droop_temp_sensor_2_2/droop_temp_sensor.lef"
lib   = { slow = "views/droop_temp_sensor_2_2/droop_temp_sensor_ss.lib", typical = "views/droop_temp_sensor_2_2/droop_temp_sensor_tt.lib", fast = "views/droop_temp_sensor_2_2/droop_temp_sensor_ff.lib" }
model = ["views/droop_temp_sensor/droop_temp_sensor_pkg.sv", "views/droop_temp_sensor/droop_temp_sensor_model.sv"]

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every AXI4-Lite response is OKAY (interface specification, register access)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers sit at word-aligned byte addresses, so the two low address bits select nothing"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each synchronized on clk by two flops and used synchronously"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "in shift the synchronizers' first stages are scan flops fed by their chains, and the tester holds both resets inactive while it shifts"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan chains are stitched after global placement"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

# The counters' wrap from a testbench preload, bound into the new unit;
# it counts for coverage and mutants only, as an extra bench does
[[extra_bench]]
top      = "frag_top_mac_preload_tb"
files    = ["build/release_2_2/tb/frag_top_mac_preload_tb.sv"]
plusargs = ["+test=mac_preload"]

# ----------------------------------------------------------------------
# Continuous frames (CONFIG bit 9 set)
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_cont_mac_gbps"       # MAC port 0, MTU 1,500 workload
min    = 400.0

[[goal]]
figure = "bench_cont_mac1_gbps"      # MAC port 1, the same
min    = 400.0

[[goal]]
figure = "bench_cont_mac_long_gbps"  # MAC port 0, uncut 9,014-byte frames
min    = 400.0

[[goal]]
figure = "bench_cont_mac1_long_gbps" # MAC port 1, the same
min    = 400.0

[[goal]]
figure = "bench_max_cont_gaps"       # cycles with mac_valid low inside a frame, both ports, in each run's continuous frames phase
max    = 0
