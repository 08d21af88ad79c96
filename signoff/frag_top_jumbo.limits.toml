# ----------------------------------------------------------------------
# frag_top_jumbo.limits.toml
# Specification limits of the subsystem top with 16 KB frame buffers
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 72000                       # ceiling, twice the planned 36,000: 16,000 of own logic and about 20,000 of frame buffers

# ----------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------

[limits]
ir_drop_pct = 1.5                   # top share of the 2 % budget, every rail including VDDA

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.droop_temp_sensor = 0.5
macro_mw.fakeram7_256x256  = 4.0    # frame-buffer SRAMs, 4 mW each

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 1.882              # core clock divided by two
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941              # 1.0625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]            # encapsulation streams and MAC ready
output_ns = [0.0, 0.375]            # MAC streams and encapsulation ready
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]              # tester, 30 % of the shift period
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------
# MAC port rate
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_mac_gbps"           # MAC port 0, every slice loaded, 400GbE line rate
min    = 400.0

[[goal]]
figure = "bench_mac1_gbps"          # MAC port 1, the same
min    = 400.0

[[goal]]
figure = "bench_mac_long_gbps"      # MAC port 0, uncut 9,014-byte frames, 400GbE line rate
min    = 400.0

[[goal]]
figure = "bench_mac1_long_gbps"     # MAC port 1, the same
min    = 400.0

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"             # 820.0 x 420.2 um: four slices and three channels wide, two slice rows and a spine of two tiers of 84 um SRAMs high
max    = 344564.0
