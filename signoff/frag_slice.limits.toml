# ----------------------------------------------------------------------
# frag_slice.limits.toml
# Specification limits of one fragmentation slice
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000                       # ceiling, twice the planned 26,000

# ----------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------

[limits]
ir_drop_pct = 0.5                   # slice share of the 2 % budget

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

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
# Throughput and latency at the slice ports
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_min_in_gbps"        # one 128-bit word accepted every cycle
min    = 136.0

[[goal]]
figure = "bench_min_out_gbps"       # one 128-bit word emitted every cycle
min    = 136.0

[[goal]]
figure = "bench_max_first_word_cycles"   # last input word to first fragment word, cutter idle
max    = 11

[[goal]]
figure = "bench_max_jumbo_cycles"   # 9,000-byte IPv4 packet at 1,500-byte MTU, last word in to last word out
max    = 590

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"             # 196.56 x 95.04 um, 52 % starting utilization at the first synthesis
max    = 18682
