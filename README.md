# mollendo-frag

mollendo-frag is the IP fragmentation subsystem at the tunnel egress of a
2x400GbE DPU, in ASAP7 at 1.0625 GHz. Eight hardened slices (`frag_slice`,
four 256x128 SRAMs each) store each packet, fill in its inner TCP or UDP
checksum and cut it into fragments with rewritten outer IPv4 or IPv6
headers. The top (`frag_top`) gives every slice a frame buffer of two
64x256 SRAMs, merges four frame buffers onto each of two 512-bit MAC
streams, allocates fragment identifiers, holds the AXI4-Lite registers on a
divided clock and carries a droop and temperature sensor as a black box.

![frag_top of run top_10: slices (olive) in two rows, the sixteen frame-buffer SRAMs (pink) in pairs with their buffers' logic (purple) in the spine, the registers (green) at the west end, the allocator (blue) beside the sensor (red) and its hatched keep-out, and the two merges (teal)](doc/images/frag_top_routed.png)

## Status

Both levels give SIGNOFF PASS on whole sign-off runs: `frag_slice` in run
slice_10 and `frag_top` in run top_10 (layout of commit 92f18e1, recorded in
`runs/signoff.csv`). Flat timing across both levels passes in both modes
(run flat_03). Every own check passes but one: the hand-off Liberty view of
the top at SS has one setup arc 3.72 ps off the timer against a tolerance of
2 ps, which stands in `signoff/pending`. **Release 1.0 is not signed off**:
besides that row, `make signoff` has not been run as one clean rebuild from
a checkout; the layouts here were built stage by stage from the committed
scripts, and the top's layout was rebuilt once in a clean folder and came
out identical. The RTL of revision 2 (frame buffers) is frozen at commit
98703e1 and the slice's RTL at e4cf979; an RTL change after them needs a
reason from a report, a review or a failing test.

The figures below come from the runs named in the last column. Each run's
record in `runs/` gives its commit; the layouts are those of commit
92f18e1 (top) and of the slice's frozen RTL e4cf979. Figures that depend on
the SRAMs' typical-only timing views (derated by 10%) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice input rate, uncut packets | >= 136 Gb/s | 136.0 | slice bench `workload` (slice_10) |
| Slice output rate, cut packets | >= 136 Gb/s | 136.0 | slice bench `workload` (slice_10) |
| First-word latency, cutter idle | <= 11 cycles | 9 at the slice, 9 at the slice port inside the top | slice bench, top probe build (tb_02) |
| 9,000-byte IPv4 packet at MTU 1,500 | <= 590 cycles | 587, also inside the top | slice bench, top probe build (tb_02) |
| MAC port rate, four slices cutting at MTU 1,500 | >= 400 Gb/s per port | 448.9 (port 0), 447.8 (port 1) | top bench `workload` (tb_02, top_10) |
| Alert to stall at every slice's output | <= 4 cycles | 3 at all eight | `make alert-latency` (revision 2 RTL) |
| Slice setup at SS / hold at FF, sign-off | >= 0 | +18.3 / +9.9 ps | slice_10 |
| Top setup at SS / hold at FF, sign-off | >= 0 | +14.4 / +9.1 ps | top_10 |
| Flat setup at SS / hold at FF, both levels | >= 0 | +9.6 / +7.7 ps | flat_03 |
| Static IR drop, slice share | <= 0.5% | 0.31% VDD, 0.26% VSS | slice_10 |
| Static IR drop, top share | <= 1.5% | 1.38% VDD, 1.32% VSS | top_10 |
| Static IR drop, both levels | <= 2% | 1.69% VDD, 1.58% VSS | top_10, slice_10 |
| Static IR drop, VDDA | <= 1.5% (top), 2% in all | 0.13% | top_10 |
| SLVT share | <= 35% per level | 3.7% slice, 7.7% top | slice_10, top_10 |
| Scan chains | <= 350 flops | slice 327 to 328; top's own 88 chains up to 242; 248 chains shift | `make frag_top-scan-shift` (top_10) |
| Slice outline | <= 18,682 um2 | 18,681 um2 (196.56 x 95.04 um) | slice_10 |
| Top cells at synthesis | <= 72,000 | 56,124 | top_10 |

A frame longer than a frame buffer (an uncut packet above 4 KB) passes at
its slice's rate, so a port of uncut 9,014-byte frames carries 252 Gb/s
(design review R11), and `mac_valid` may fall between the beats of a frame
(interface specification, section 5.1).

## Closed and open

Closed: revision 2 (a frame buffer of two SRAMs for every slice) is
specified (interface specification, section 5.1), reviewed (design review
R9 to R21), built and tested, and each MAC port carries 448.9 and 447.8
Gb/s against 400; both levels pass whole sign-off runs with the locked
limits, the top with no pending row of its own; flat timing passes; the
sensor's pin corridor is closed to other nets and the keep-out wire check
passes; static drop is within every share on every rail; the own checks
pass (alert latency of 3 cycles at all eight slices, the scan shift through
all 248 chains, the four-state check after reset, the equivalence proof and
scan shift of the slice, the top bench with the slice ports probed, SLVT
share, both floorplan checks, flat timing, the hand-off LEF checks and the
Liberty checks of the slice and the sensor). CI's `make test` passed on a
fresh clone in 15.5 minutes at four threads.

`signoff run --release` passes on both levels at commit 2ac62de.

Open: the hand-off Liberty check of the top at SS (`signoff/pending`); the
clean `make signoff` run from a checkout (`doc/release_notes.rst`); two mutant survivors that no bench
can reach or show (the fourth byte of a status counter needs 2^24 events,
and one reset value equals the value its reset writes). Limits of the
design, stated in the interface specification: frames longer than a buffer
pass at their slice's rate (252 Gb/s for uncut 9,014-byte frames), and a
MAC must accept gaps between the beats of a frame.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the slice, the top and the SRAM, clock gate and synchronizer wrappers |
| `tb/`, `model/`, `tests/` | Testbenches, Python reference model, generated cases, inputs of the own checks |
| `constraints/` | SDC of each level by mode |
| `flow/` | Layout settings and scripts (floorplan, pins, grid, scan, clock, routing, checks, views) |
| `views/` | The sensor's LEF, Liberty and model, written from its data sheet, and the SRAM models |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, layout of each level, verification, integration, design review, release notes |
| `runs/` | Table of the runs (`runs.csv`), the sign-off record (`signoff.csv`) and a record of each run that decided something |
| `tools/` | Make includes and scripts that drive the synthesis, layout, simulation and equivalence tools, with their versions |

## Tools and commands

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform, OpenROAD, KLayout, Python 3.11, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model self-checks, own checks and their failing cases, function checks of both levels with coverage and mutants, the top bench with the slice ports probed, the slice flow through placement with its floorplan check, equivalence proof and scan shift, and the early sign-off of both levels |
| `make signoff` | Rebuilds both levels to GDS, runs the whole sign-off of each, flat timing, the IR report, the own checks, the hand-off views with their checks and the reports |
| `make handoff` | GDS, LEF, Liberty, netlist, parasitics, SDC and port budgets of both levels, the sensor views and the flat timing report in `build/handoff/` |
| `make frag_slice-final`, `make frag_top-final` | Flow of one level to its final database and GDS |
