# mollendo-frag

mollendo-frag is the IP fragmentation subsystem at the tunnel egress of a
2x400GbE DPU, in ASAP7 at 1.0625 GHz. Eight hardened slices (`frag_slice`,
four 256x128 SRAMs each) store each packet, fill in its inner TCP or UDP
checksum and cut it into fragments with rewritten outer IPv4 or IPv6
headers. The top (`frag_top`) gives every slice a frame buffer of two
64x256 SRAMs, merges four frame buffers onto each of two 512-bit MAC
streams, allocates fragment identifiers, holds the AXI4-Lite registers on a
divided clock and carries a droop and temperature sensor as a black box.

![frag_top of run top_11 (release 1.1 adds 876 cells in the registers region and beside the MAC ports): slices (olive) in two rows, the sixteen frame-buffer SRAMs (pink) in pairs with their buffers' logic (purple) in the spine, the registers (green) at the west end, the allocator (blue) beside the sensor (red) and its hatched keep-out, and the two merges (teal)](doc/images/frag_top_routed.png)

## Status

**Release 1.1** adds a frame counter and a wait counter for each MAC port
and `VERSION` 0x46520101 (interface specification, sections 5.6 and 6) as
ECO 1, a scripted stage on the routed database of release 1.0
(`doc/eco_mac_counters.rst`, run eco_01): 876 cells added, none of the
release's cells moved, resized or removed, ports, pins and outline kept.
The ECO's sign-off configuration (`signoff/frag_top_eco1.toml`, the top's
locked limits, a frozen table and the ECO's goals) gives SIGNOFF PASS on a
whole run with `--record` (run eco_01, 30 checks) and `signoff run
--release` passes on it; release 1.0's configurations pass on their own
databases; every own check passes on the ECO's layout (`make
frag_top-eco-checks`) and `make handoff` writes and checks its views.
**Release 1.1 is signed off on the layout of commit 602bd92**; the commits
after it hold documents, run records and the hand-off's make fix. `make
signoff` from a clean checkout of commit 89cf7d7 rebuilt both releases and
passed every step, with SIGNOFF PASS for the slice, release 1.0's top and
ECO 1, layouts equal to runs slice_10, top_11 and eco_01 by digest, and
every figure of release 1.1 below (run make_03).

**Release 1.0 is signed off at commit ac4bab3**: both levels gave SIGNOFF
PASS on whole sign-off runs (slice_10 and top_11), `signoff run --release`
passed on both, and `make signoff` from a clean checkout passed every step
(run make_02). Its configurations still pass on their own databases: the
top in run top_12, with its outline now a locked goal, and the slice in a
whole run at commit 53ae51a (run slice_12: 29 checks, record compared). The RTL of release
1.0 is frozen and locked; release 1.1's RTL and bench changes are patches
in `eco/` that the build applies to copies.

The figures below come from the runs named in the last columns; each run's
record in `runs/` gives its commit. The final layouts are run slice_10 (the
slice, both releases), run top_11 (the top of release 1.0, signed off again
in run top_12) and run eco_01 (the top of release 1.1). Figures that depend
on the SRAMs' typical-only timing views (derated by 10%) are estimates.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Slice input and output rate | >= 136 Gb/s | 136.0 and 136.0 (slice bench, slice_10) | unchanged |
| First-word latency, cutter idle | <= 11 cycles | 9 at the slice and inside the top (tb_02) | unchanged |
| 9,000-byte IPv4 packet at MTU 1,500 | <= 590 cycles | 587, also inside the top (tb_02) | unchanged |
| MAC port rate, four slices cutting at MTU 1,500 | >= 400 Gb/s per port | 448.9 and 447.8 (top bench, top_12) | 448.9 and 447.8 (top bench, make_03) |
| Alert to stall at every slice's output | <= 4 cycles | 3 at all eight | 3 at all eight (ECO RTL) |
| Slice setup at SS / hold at FF, sign-off | >= 0 | +18.3 / +9.9 ps (slice_10) | unchanged |
| Slice, second timer with the full adder's arcs | >= 0 | +12.3 / +9.9 ps (slice_11) | unchanged |
| Top setup at SS / hold at FF, sign-off | >= 0 | +9.7 / +9.6 ps (top_12) | +9.1 / +5.8 ps (make_03) |
| Flat setup / hold, func | >= 0 | +4.1 / +7.0 ps (flat_04) | +2.4 / +5.7 ps (make_03) |
| Flat setup / hold, shift | >= 0 | +820.0 / +5.0 ps (flat_04) | +820.0 / +5.3 ps (make_03) |
| Static IR drop, slice share | <= 0.5% | 0.31% VDD, 0.26% VSS (slice_10) | unchanged |
| Static IR drop, top share | <= 1.5% | 1.38% VDD, 1.32% VSS (top_12) | 1.38% VDD, 1.32% VSS (make_03) |
| Static IR drop, both levels | <= 2% | 1.69% VDD, 1.58% VSS | 1.69% VDD, 1.58% VSS (make_03) |
| Static IR drop, VDDA | <= 1.5% (top), 2% in all | 0.13% (top_12) | 0.13% (make_03) |
| SLVT share | <= 35% per level | 3.7% slice, 4.8% top | 3.7% slice, 4.8% top |
| Scan chains | <= 350 flops | top's 88 chains of 241 to 242; 248 chains shift | top's 88 chains of 244 to 266; 248 chains shift (make_03) |
| Slice outline | <= 18,682 um2 | 18,681 um2 (slice_10) | unchanged |
| Top outline | <= 283,064 um2 | 283,064 um2, 820.0 x 345.2 um (top_12) | 283,064 um2 (make_03) |
| Top cells at synthesis | <= 72,000 | 56,016 (top_12) | 56,770 (make_03) |
| ECO: cells added / moved / removed | <= 1,000 / 0 / 0 | | 876 / 0 / 0 (make_03) |
| ECO: nets routed again | <= 1,500 | | 1,231 (make_03) |
| Hand-off Liberty against the timer | within 2 ps | every port of every view: 0.49 ps slice, 1.93 ps top (make_02) | every port of every top view: 1.93 ps (make_03) |

A frame longer than a frame buffer (an uncut packet above 4 KB) passes at
its slice's rate, so a port of uncut 9,014-byte frames carries 252 Gb/s
(design review R11), and `mac_valid` may fall between the beats of a frame
(interface specification, section 5.1).

## Release 2.0: 16 KB frame buffers

The derivative that leads to release 2.0 gives every slice a frame buffer
of 16 KB (two `fakeram7_256x256`), so that every frame a slice can send
fits whole and a port carries uncut 9,014-byte frames at line rate
(`doc/jumbo_plan.rst`, reviewed in the design review, section 4). Its RTL
is release 1.1's with `jumbo/rtl.patch`, its bench release 1.1's with
`jumbo/tb.patch`, and its layout the release's scripts with the settings
and scripts of `flow/jumbo` (runs jumbo_01 to jumbo_03). `make
frag_top_jumbo-all` is the target that builds it from a clean checkout
through its whole sign-off run and its own checks; this pass ran its
stages one at a time, and the target has not yet run from a clean
checkout.

**The derivative's RTL is frozen at commit 345f2c3** (`jumbo/rtl.patch`:
256-row buffers, frames offered only when whole, `VERSION` 0x46520200, a
register stage with the slice enable on the south row's streams). Its
outline, as the plan derives it, is **820.0 x 420.2 um (344,564 um2)**:
two slice rows and a 215 um spine of two tiers of 84 um SRAMs.

The derivative has been laid out through routing and GDS (run jumbo_03:
setup +21.1 ps at SS, hold +1.9 ps at FF at sign-off, DRC 0, LVS, grid,
clocks and routing passing, 62,316 cells) and judged by a whole sign-off
run, which failed only where it ran release 1.1's bench and on the missing
record. Closed and open for release 2.0, from runs jumbo_01 to jumbo_04:

| Item | Result | Run |
|---|---|---|
| Plan and its review (J1 to J8) | in, every finding fixed; J1's case of a disable in the cycle after the stage took a first word has no bench run yet: open | design review, section 4 |
| Bench of the derivative (`jumbo/tb.patch`) | 15 of 15 runs, lines 99.8%, branches 99.4%, mutants 90.0% (three survivors, one new to this draw and open) | jumbo_04 |
| MAC rate, uncut 9,014-byte frames | 452.5 and 452.5 Gb/s (goal 400) | jumbo_04 |
| MAC rate, frames cut at MTU 1,500 | 448.9 and 447.1 Gb/s (goal 400) | jumbo_04 |
| Layout checks of the whole run | 22 pass: slack, DRC, LVS, grid, clocks, routing, equivalence and the rest | jumbo_03 |
| Gate-level runs, power, drop | 24 of 24 gate-level runs; 482.1 mW; top drop 1.475% VDD (share 1.5%, its closest margin), 1.25% VSS, 0.13% VDDA; both levels 1.78% and 1.51% against 2% | jumbo_04 |
| Sign-off record | open: no whole run with `--record` yet | |
| Flat timing with slice_10 | setup +8.1 ps and +822.5 ps pass; hold at FF -6.4 ps (func) and -6.7 ps (shift) at the stream stage of slice 7 and two scan inputs of buffer 7: open | jumbo_03 |
| Own checks | scan shift of 248 chains (75,742 flops, 32 spare flops outside), four-state check, alert 3 cycles at every slice, keep-out wires, SLVT 6.0%, floorplan 31 of 31: pass | jumbo_03 |
| Spare cells | 16 groups of 12 cells, outside the chains | integration notes, section 10 |
| Hand-off views | not yet made | |

Every open item stands in `signoff/pending`.

## Closed and open

Closed: revision 2 (a frame buffer of two SRAMs for every slice) and ECO 1
(the MAC port counters) are specified (interface specification, sections
5.1, 5.6 and 6), reviewed (design review, sections 2 and 3), built and
tested, and each MAC port carries 448.9 and 447.8 Gb/s against 400. Release
1.0 passes whole sign-off runs with the locked limits, the top's outline
among them, and `signoff run --release`; flat timing passes; the sensor's
pin corridor is closed to other nets and the keep-out wire check passes;
static drop is within every share on every rail; the own checks pass
(alert latency of 3 cycles at all eight slices, the scan shift through all
248 chains, the four-state check after reset, the equivalence proof and
scan shift of the slice, the top bench with the slice ports probed, the
status counters' preload bench, the proof of the stall flag's reset value,
the slice's second timer with the full adder's arcs, SLVT share, both
floorplan checks, flat timing, the hand-off LEF checks and the Liberty
checks of both levels over every port and of the sensor against its data
sheet). On release 1.1's layout the same own checks pass (`make
frag_top-eco-checks`). `make handoff` writes the views of both releases
(GDS, LEF, Liberty per corner and, at the top, per mode, netlists, SPEF,
SDC, budgets, sensor views, flat timing); `doc/integration.rst`,
`doc/release_notes.rst` and `doc/release_1_1_notes.rst` describe them. CI's
`make test` passed on a fresh clone of commit 9371594 in 28 minutes at
eight threads, as CI runs it, with the derivative's function checks. On
commit 65f876c a first attempt failed inside the sign-off command's mutant
run of ECO 1 ("Text file busy" when it started a bench script it had just
written) and the second passed in 18 minutes.

Open against the targets: nothing.

The full adder's arcs are not an open item: the sign-off timer warns of the
kit's `FAx1` arcs from `CON` to `SN` when it reads the library and times
them, since its slack on the slice equals that of a timer that follows
them and not that of one that drops them (run slice_11). An earlier record
(run top_11) had read the warning as a dropped arc; the documents are
corrected, and the second timer stays in `make signoff`.

Weaknesses found and listed, none of which fails a check:

- The layout tool's Liberty writer leaves the full adder's output-to-output
  arcs out of a block's view, so the top uses no full adder (run top_11).
  The slice keeps its 506, and its views agree with its timer at every
  port.
- The layout's timer, with the slow and the fast corner in one session,
  gives the divided AXI clock the slow corner's latency up to its divider
  at the fast corner too. The mending step after routing times the
  AXI4-Lite outputs without that clock for this reason (run top_11).
- The port budgets count from the mean clock arrival. The new registers of
  ECO 1 sit behind clock gates, about 70 ps after that mean, and moved it
  1.6 ps later, so the stream inputs into the slices, already the closest
  ends, have +2.4 ps of flat setup in release 1.1 against +4.1 ps in
  release 1.0 (runs flat_04 and flat_05). A trial that clocked the gates
  one level above their leaves, to keep the mean, lost hold (run eco_01).
- Hold at FF fell from +9.6 to +5.8 ps at the top's sign-off: the worst end
  is a scan path into a register of the east merge that shares its clock
  leaf with port 1's new event registers, whose rerouted leaf now reaches
  it later (run eco_01).
- Two mutant survivors of the sign-off command's draw: the fourth byte of a
  status counter needs 2^24 events, which the preload bench reaches but the
  command's mutant build cannot run, and the stall flag's reset value,
  which a proof on the egress unit shows to change no output.
- Flat timing of release 1.x reads no Liberty view of the frame-buffer
  SRAM, so paths into and out of the top's SRAMs are timed by the top's
  sign-off alone and not flat; the derivative's flat timing reads that
  view.
- `make signoff` of run make_03 did not have the machine to itself: the
  derivative's runs shared it, at the lowest priority for the kernel's
  out-of-memory killer, which stopped two of them and none of make_03's.

Limits of the design, stated in the interface specification: frames longer
than a buffer pass at their slice's rate (252 Gb/s for uncut 9,014-byte
frames), and a MAC must accept gaps between the beats of a frame.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the slice, the top and the SRAM, clock gate and synchronizer wrappers |
| `eco/` | Patches of ECO 1 (release 1.1) to the frozen RTL and bench, which the build applies to copies |
| `jumbo/` | Patches of the 16 KB frame-buffer derivative (release 2.0) to release 1.1's RTL and bench, applied to copies |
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
| `make signoff` | Rebuilds both levels to GDS and ECO 1 on release 1.0's top, runs the whole sign-off of each, flat timing, the IR report, the own checks, the hand-off views with their checks and the reports, and the own checks on ECO 1's layout |
| `make handoff` | GDS, LEF, Liberty, netlist, parasitics, SDC and port budgets of both levels, the sensor views and the flat timing report in `build/handoff/` (release 1.0) and `build/eco1/handoff/` (release 1.1) |
| `make frag_top-eco-final`, `make frag_top-eco-checks` | ECO 1 on the routed release top, and the own checks on its layout |
| `make frag_top_jumbo-all` | The 16 KB derivative from RTL to GDS in `build/jumbo_flow`, its whole sign-off run and its own checks (`make function-frag_top_jumbo` for its function checks alone) |
| `make frag_slice-final`, `make frag_top-final` | Flow of one level to its final database and GDS |
