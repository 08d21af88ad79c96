# mollendo-frag

mollendo-frag is the IP fragmentation subsystem at the tunnel egress of a
2x400GbE DPU, in ASAP7 at 1.0625 GHz. Eight hardened slices (`frag_slice`,
four 256x128 SRAMs each) store each packet, fill in its inner TCP or UDP
checksum and cut it into fragments with rewritten outer IPv4 or IPv6
headers. The top (`frag_top`) gives every slice a frame buffer of two
64x256 SRAMs, merges four frame buffers onto each of two 512-bit MAC
streams, allocates fragment identifiers, holds the AXI4-Lite registers on a
divided clock and carries a droop and temperature sensor as a black box.

![frag_top of run top_11: slices (olive) in two rows, the sixteen frame-buffer SRAMs (pink) in pairs with their buffers' logic (purple) in the spine, the registers (green) at the west end, the allocator (blue) beside the sensor (red) and its hatched keep-out, and the two merges (teal)](doc/images/frag_top_routed.png)

## Status

Both levels give SIGNOFF PASS on whole sign-off runs: `frag_slice` in run
slice_10 and `frag_top` in run top_11 (recorded in `runs/signoff.csv`), and
`signoff run --release` passes on both levels. `make signoff` ran from a
clean checkout of commit ac4bab3 and every step passed on its second
invocation, after its first lost the top's sign-off run to the machine's
memory (run make_02); both layouts came out equal to the final runs. Flat
timing passes in both modes (run flat_04), and every own check passes,
the hand-off Liberty check over every port of every view included.
**Release 1.0 is signed off at commit ac4bab3**; the commits after it hold
documents and run records only. The RTL of revision 2 is frozen at commit
98703e1 and the slice's RTL at e4cf979; an RTL change after them needs a
reason from a report, a review or a failing test.

The figures below come from the runs named in the last column. Each run's
record in `runs/` gives its commit. The final layouts are run top_11 (the
top, layout scripts of commit f4a75a5) and run slice_10 (the slice, built
from its frozen RTL e4cf979); `make signoff` rebuilt both from a clean
checkout and came out identical (run make_02). Figures that depend on the
SRAMs' typical-only timing views (derated by 10%) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice input rate, uncut packets | >= 136 Gb/s | 136.0 | slice bench `workload` (slice_10) |
| Slice output rate, cut packets | >= 136 Gb/s | 136.0 | slice bench `workload` (slice_10) |
| First-word latency, cutter idle | <= 11 cycles | 9 at the slice, 9 at the slice port inside the top | slice bench, top probe build (tb_02) |
| 9,000-byte IPv4 packet at MTU 1,500 | <= 590 cycles | 587, also inside the top | slice bench, top probe build (tb_02) |
| MAC port rate, four slices cutting at MTU 1,500 | >= 400 Gb/s per port | 448.9 (port 0), 447.8 (port 1) | top bench `workload` (tb_02, top_11) |
| Alert to stall at every slice's output | <= 4 cycles | 3 at all eight | `make alert-latency` (revision 2 RTL) |
| Slice setup at SS / hold at FF, sign-off | >= 0 | +18.3 / +9.9 ps | slice_10 |
| Top setup at SS / hold at FF, sign-off | >= 0 | +9.7 / +9.6 ps | top_11 |
| Flat setup at SS / hold at FF, both levels | >= 0 | +4.1 / +7.0 ps (func), +820.0 / +5.0 ps (shift) | flat_04 |
| Static IR drop, slice share | <= 0.5% | 0.31% VDD, 0.26% VSS | slice_10 |
| Static IR drop, top share | <= 1.5% | 1.38% VDD, 1.32% VSS | top_11 |
| Static IR drop, both levels | <= 2% | 1.69% VDD, 1.58% VSS | top_11, slice_10 |
| Static IR drop, VDDA | <= 1.5% (top), 2% in all | 0.13% | top_11 |
| SLVT share | <= 35% per level | 3.7% slice, 4.8% top | slice_10, top_11 |
| Scan chains | <= 350 flops | slice 327 to 328; top's own 88 chains of 241 to 242; 248 chains shift | `make frag_top-scan-shift` (top_11) |
| Slice outline | <= 18,682 um2 | 18,681 um2 (196.56 x 95.04 um) | slice_10 |
| Top cells at synthesis | <= 72,000 | 56,016 (sign-off's count) | top_11 |
| Hand-off Liberty against the timer | within 2 ps | every port of every view: 0.49 ps slice, 1.93 ps top | `make handoff-check` (make_02) |

A frame longer than a frame buffer (an uncut packet above 4 KB) passes at
its slice's rate, so a port of uncut 9,014-byte frames carries 252 Gb/s
(design review R11), and `mac_valid` may fall between the beats of a frame
(interface specification, section 5.1).

## Closed and open

Closed: revision 2 (a frame buffer of two SRAMs for every slice) is
specified (interface specification, section 5.1), reviewed (design review
R9 to R21), built and tested, and each MAC port carries 448.9 and 447.8
Gb/s against 400. Both levels pass whole sign-off runs with the locked
limits and `signoff run --release`; flat timing passes; the sensor's pin
corridor is closed to other nets and the keep-out wire check passes;
static drop is within every share on every rail; the own checks pass
(alert latency of 3 cycles at all eight slices, the scan shift through all
248 chains, the four-state check after reset, the equivalence proof and
scan shift of the slice, the top bench with the slice ports probed, SLVT
share, both floorplan checks, flat timing, the hand-off LEF checks and the
Liberty checks of both levels over every port and of the sensor against
its data sheet). `make handoff` writes every view from a clean checkout
(GDS, LEF, Liberty per corner and, at the top, per mode, netlists, SPEF,
SDC, budgets, sensor views, flat timing); `doc/integration.rst` and
`doc/release_notes.rst` describe them. CI's `make test` passed on a fresh
clone of commit 4b7c0f8 in 19 minutes at four threads, beside two sign-off
runs.

Open against the targets: nothing.

Weaknesses found and listed, none of which fails a check:

- The kit's full adder (`FAx1`) has timing arcs from its `CON` output to
  its `SN` output. The layout tool's Liberty writer leaves them out of a
  block's view, so the top uses no full adder (run top_11). The sign-off
  timer warns of those arcs when it reads the library and times them: its
  slack on the slice agrees with a timer that follows them, not with one
  that drops them (run slice_11). The slice keeps its 506 full adders, and
  a second timer with those arcs checks it in `make signoff`.
- The layout's timer, with the slow and the fast corner in one session,
  gives the divided AXI clock the slow corner's latency up to its divider
  at the fast corner too. The mending step after routing times the
  AXI4-Lite outputs without that clock for this reason (run top_11).
- Flat timing counts the slices' own registers in the mean clock arrival
  from which the port budgets count, and that mean lies a few picoseconds
  after the top's own; the AXI4-Lite outputs and the stream inputs into
  the slices are the closest ends there (+5.0 ps hold in shift at FF, +4.1
  ps setup at SS, run flat_04).
- Two mutant survivors that no bench can reach or show: the fourth byte of
  a status counter needs 2^24 events, and one reset value equals the value
  its reset writes.

Limits of the design, stated in the interface specification: frames longer
than a buffer pass at their slice's rate (252 Gb/s for uncut 9,014-byte
frames), and a MAC must accept gaps between the beats of a frame.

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
