# mollendo-frag

mollendo-frag is the IP fragmentation subsystem at the tunnel egress of a
2x400GbE DPU, in ASAP7 at 1.0625 GHz. Eight hardened slices (`frag_slice`,
four 256x128 SRAMs each) store each packet, fill in its inner TCP or UDP
checksum and cut it into fragments with rewritten outer IPv4 or IPv6
headers. The top (`frag_top`) allocates fragment identifiers, merges four
slices onto each of two 512-bit MAC streams, holds the AXI4-Lite registers
on a divided clock and carries a droop and temperature sensor as a black box.

![frag_top routed (run top_09): M7 streams over the north row and MAC outputs over the south row, M6 along the spine, the sensor in its keep-out between slices 2/3 and 4/5](doc/images/frag_top_routed.png)

## Status

The subsystem is **not signed off**. `frag_slice` passes its whole sign-off
run (SIGNOFF PASS, run slice_09). `frag_top` is routed with GDS (run
top_09); its first whole run (top_07) failed, and the checks run again on
top_09 leave the items listed in `signoff/pending`. Flat timing across both
levels passes (run flat_02). The RTL is frozen at commit e4cf979; after it
an RTL change needs a reason from a report, a review or a failing test.

The figures below come from the runs named in the last column; each run's
record in `runs/` gives its commit. Figures that depend on the SRAM's
typical-only timing view (derated by 10%) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice input rate, uncut packets | >= 136 Gb/s | 136.0 | slice bench `workload`, RTL e4cf979 |
| Slice output rate, cut packets | >= 136 Gb/s | 136.0 | slice bench `workload` |
| First-word latency, cutter idle | <= 11 cycles | 9 | slice bench `directed` |
| 9,000-byte IPv4 packet at MTU 1,500 | <= 590 cycles | 587 | slice bench `jumbo` |
| Alert to stall at every slice's output | <= 4 cycles | 3 at all eight | `make alert-latency` |
| Slice setup at SS / hold at FF, extracted | >= 0 | +18.3 / +9.9 ps | slice_09 |
| Top setup at SS / hold at FF, sign-off | >= 0 | +10.2 / +10.1 ps | top_09 |
| Flat setup at SS / hold at FF, both levels | >= 0 | +11.0 / +9.9 ps | flat_02 |
| Static IR drop, slice share | <= 0.5% | 0.30% | slice_09 |
| Static IR drop, top share (VDD, VSS) | <= 1.5% | 1.47%, 1.35% | top_09 |
| Static IR drop, VDD with the slice's share added | <= 2% | 1.77% | top_09, slice_09 |
| Static IR drop, VDDA | <= 1.5% (top), 2% in all | 0.13% | top_09 |
| SLVT share | <= 35% per level | 3.7% slice, 11.8% top | slice_09, top_09 |
| Scan chains | <= 350 flops | 289 to 328, 180 chains | dft_03 |
| MAC port rate, four slices loaded | none (limit of the subsystem) | 135.6 Gb/s | top bench `workload` |

A MAC port carries one slice's rate during a frame, 136 Gb/s, because the
merge passes whole frames at the rate of the slice that sends them, so the
two ports together carry at most 272 Gb/s (design review R1). A frame
buffer that would lift this needs about two more SRAMs per slice.

## Closed and open

Closed: both levels synthesize at full size (`SLICES` = 8, run top_00);
the benches of both levels pass with coverage and mutants; the slice is
signed off; both levels reach GDS; the equivalence proof of the placed
slice, the scan shift through all 180 chains of the routed top, the
four-state check after reset and the alert latency pass.

Open: one slew miss at the top (a 216 um net to the register read
multiplexer, 0.3219 ns against 0.32 ns, to be mended by a repeater as a
scripted ECO), the top's sign-off record (taken on a whole run that passes
the rest), and 19 other nets that pass over the sensor's keep-out through
its open pin corridor. The top's checks after the fixes of run top_09 were
run with `--only`, not as one whole run. Each stands in
`signoff/pending` with its figure.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the slice, the top and the SRAM, clock gate and synchronizer wrappers |
| `tb/`, `model/`, `tests/` | Testbenches, Python reference model, generated cases, inputs of the own checks |
| `constraints/` | SDC of each level by mode |
| `flow/` | Layout settings and scripts (floorplan, pins, grid, scan, clock, checks) |
| `views/` | The sensor's LEF, Liberty and model, and the SRAM model |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, layout of each level, verification, integration, design review |
| `runs/` | Table of the runs (`runs.csv`) and a record of each run that decided something |
| `tools/` | Make includes and scripts that drive the synthesis, layout, simulation and equivalence tools, with their versions |

## Tools and commands

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform, OpenROAD, Python 3.11, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model self-checks, own checks and their failing cases, function checks of both levels with coverage and mutants, the slice flow through placement with its floorplan check, equivalence proof and scan shift, and the early sign-off of both levels |
| `make signoff` | Rebuilds both levels to GDS, runs the whole sign-off of each, flat timing, the IR report, the own checks and the hand-off views |
| `make handoff` | GDS, LEF, Liberty, netlist, parasitics and SDC of both levels in `build/handoff/` |
| `make frag_slice-final`, `make frag_top-final` | Flow of one level to its final database and GDS |
