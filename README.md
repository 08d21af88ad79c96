# mollendo-frag

mollendo-frag is the IP fragmentation subsystem at the tunnel egress of a
2x400GbE DPU, in ASAP7 at 1.0625 GHz. Eight hardened slices (`frag_slice`,
four 256x128 SRAMs each) store each packet, fill in its inner TCP or UDP
checksum and cut it into fragments with rewritten outer IPv4 or IPv6
headers. The top (`frag_top`) gives every slice a 16 KB frame buffer
(two `fakeram7_256x256`), merges four frame buffers onto each of two
512-bit MAC streams, allocates fragment identifiers, holds the AXI4-Lite
registers on a divided clock and carries a droop and temperature sensor as
a black box. The delivered release is 2.2.

![frag_top of release 2.2 (run rel22_03): slices (olive) in two rows, the sixteen 256x256 frame-buffer SRAMs (pink) in two tiers with their buffers' logic (purple) in the spine, the registers (green) at the west end, the allocator (blue) beside the sensor (red) and its hatched keep-out, and the two merges (teal)](doc/images/frag_top_2_2_routed.png)

## Status

**Release 2.2** is release 2.1's function with three fixes in the RTL and
one in the sensor's views, and both levels laid out afresh from their
synthesis (`doc/release_2_2_notes.rst`, integration notes section 11):

- the slice drops a packet whose inner checksum field lies in its outer IP
  header as malformed (interface specification, section 3.2, check 10),
  where it used to send fragments whose header checksum did not verify;
- with `CONFIG` bit 9 set a merge gives no output slot to a credit in a
  cycle in which no buffer is granted, so no frame loses a cycle of
  `mac_valid` after its first beat under MAC backpressure;
- only `axi_rst_n` ends AXI transactions, so a response pending at a core
  reset stays offered through it (section 5.4);
- the sensor's digital pins name the core supply `VDD` as their related
  power pin, and the top's grid joins the sensor's new `VDD` pin.

Its RTL and bench changes are the patches in `release_2_2/`, applied to
copies of release 2.1's patched RTL and bench.

**Release 2.2 is signed off at commit b4d5125** (run make_07): `make
signoff` from a clean checkout gave SIGNOFF PASS at both levels with the
release bars (the slice 29 checks, the top 30 with its levels check on
the slice's whole run, each record compared), and every own check of
both levels (flat timing, the second timer with the full adder's arcs,
equivalence, scan shift of every chain, the four-state check, alert
latency, the drop report, keep-out wires, SLVT share, floorplan), the
failing case of each fix and of each own check, and the hand-off's checks
passed. The records were written by the whole runs of runs rel22_02
(slice) and rel22_04 (top), on the same layouts by digest.

Release 2.1 (ECO 2, `doc/eco_continuous.rst`) stays as it was delivered,
not signed off: its merges' count took 25 added cells against its
metal-only target (one row in `signoff/pending`). Release 2.0 is signed
off at commit a04278a (run make_04), release 1.1 on the layout of commit
602bd92 (run eco_01) and release 1.0 at commit ac4bab3. `make
signoff-release-2` and `make signoff-release-1` build the earlier releases
(last run at commits 86bee8d, run make_05, and 89cf7d7, run make_03); the
ECO stages of releases 1.1 and 2.1 (`flow/eco/eco_mac_stats.tcl`,
`flow/eco/eco_continuous.tcl`) run there and are not part of release
2.2's build or of CI.

The figures below come from the runs named with them; `runs/runs.csv`
gives each run's commit, and `runs/` holds its record. Figures that depend
on the SRAMs' typical-only timing views (derated by 10%) are estimates.

| Target | Limit | Release 2.2 | Release 2.1 | Release 2.0 |
|---|---|---|---|---|
| Slice input and output rate | >= 136 Gb/s | 136.0 and 136.0 (rel22_02) | 136.0 and 136.0 (release 1.0's slice, slice_10) | the same |
| First-word latency, cutter idle | <= 11 cycles | 9 (rel22_02) | 9 | 9 |
| 9,000-byte IPv4 packet at MTU 1,500 | <= 590 cycles | 587 (rel22_02) | 587 | 587 |
| MAC port rate, four slices cutting at MTU 1,500 | >= 400 Gb/s per port | 448.9 and 447.1 with the bit clear; 451.7 and 451.3 with it set (rel22_03) | 448.9 and 447.1 with the bit clear; 451.7 and 451.3 with it set (eco_03) | 448.9 and 447.1 (jumbo_06) |
| MAC port rate, uncut 9,014-byte frames | >= 400 Gb/s per port | 452.5 and 452.5 with the bit clear; 437.8 and 437.8 with it set (rel22_03) | 452.5 and 452.5 with the bit clear; 437.8 and 437.8 with it set (eco_03) | 452.5 and 452.5 (jumbo_06) |
| Gap cycles inside frames, bit set | 0 | 0 in every phase, the 252 fixed `mac_ready` patterns among them (rel22_03) | 0 in the six phases (eco_03); a gap after the first beat under 10 to 13 of 252 fixed `mac_ready` patterns | (no bit) |
| Alert to stall at every slice's output | <= 4 cycles | 3 at all eight (rel22_03) | 3 at all eight (make_05) | 3 at all eight |
| Slice setup at SS / hold at FF, sign-off | >= 0 | +32.3 / +10.3 ps (rel22_02) | +18.3 / +9.9 ps (slice_10) | the same |
| Slice, second timer with the full adder's arcs | >= 0 | +30.4 / +10.3 ps (rel22_02) | +12.3 / +9.9 ps (slice_11) | the same |
| Top setup at SS / hold at FF, sign-off | >= 0 | +8.8 / +7.3 ps (rel22_04, make_07) | +19.3 / +7.1 ps (eco_03) | +19.1 / +7.1 ps (jumbo_06) |
| Flat setup / hold, func | >= 0 | +10.3 / +2.9 ps (make_07) | +7.4 / +5.7 ps (make_05) | +8.3 / +7.1 ps |
| Flat setup / hold, shift | >= 0 | +826.8 / +2.4 ps (make_07) | +822.5 / +5.4 ps (make_05) | +822.5 / +7.1 ps |
| Static IR drop, slice share | <= 0.5% | 0.21% VDD, 0.22% VSS (rel22_02) | 0.31% VDD, 0.26% VSS (slice_10) | the same |
| Static IR drop, top share | <= 1.5% | 1.38% VDD, 1.26% VSS (rel22_04) | 1.375% VDD, 1.25% VSS (eco_03) | the same (jumbo_06) |
| Static IR drop, both levels | <= 2% | 1.59% VDD, 1.48% VSS (make_07) | 1.68% VDD, 1.51% VSS (make_05) | the same |
| Static IR drop, VDDA | <= 1.5% (top), 2% in all | 0.16% (rel22_04) | 0.13% (eco_03) | 0.13% |
| SLVT share | <= 35% per level | 3.1% slice, 5.8% top (rel22_02, rel22_03) | 3.7% slice, 6.0% top | 3.7% slice, 6.0% top |
| Scan chains | <= 350 flops | top's chains at most 265; 248 chains of 75,745 flops shift (make_07) | top's chains at most 266; 248 chains of 75,745 flops shift (make_05) | at most 265; 248 chains of 75,742 flops |
| Slice outline | <= 18,682 um2 | 18,681 um2 (rel22_02) | 18,681 um2 | 18,681 um2 |
| Top outline | <= 344,564 um2 | 344,564 um2, 820.0 x 420.2 um (rel22_03) | the same (frozen) | 344,564 um2 (jumbo_06) |
| Top cells at synthesis | <= 72,000 | 62,390 (rel22_03) | 62,388 (eco_03) | 62,316 (jumbo_06) |
| Hand-off Liberty against the timer | within 2 ps | 1.65 ps (make_07) | 1.69 ps (make_05) | 1.69 ps (jumbo_06) |

## Closed and open

Closed in release 2.2: the four defects above, each with a run of the
project's own bench that fails on the RTL before its fix and passes on
release 2.2's (`tests/cases/slice_2_2`, `tests/cases/bench_2_2`, `make
release_2_2-bench-cases`), the sign-off of both levels and the hand-off
(run make_07), and CI's early sign-off of the delivered top,
which now runs on release 2.2's synthesized top with its own constraints
(`make frag_top_2_2-early`) beside release 1.0's.

Open: release 2.1's metal-only target, missed by the 25 cells that the
merges' count of design review C9 adds (one row in `signoff/pending`).
Release 2.2 has no open item.

CI's `make test` runs the function checks of release 1.0's slice and top
and of release 2.2's slice and top side by side at three threads each,
beside the other steps in order: the model's tests, the own checks' failing
cases, the four-state checks, release 2.2's slice through placement with
its floorplan check, equivalence proof and scan shift, and the early
sign-off of release 2.2's placed slice, release 2.2's synthesized top and
release 1.0's synthesized top. It passed on a fresh clone of commit 0a4fab2 with an empty `HOME` in 19 min 53 s, with the machine to itself.

Weaknesses found and listed, none of which fails a check:

- `VERSION` reads 0x46520201 in releases 2.1 and 2.2, so software cannot
  tell them apart by the register.
- Flat hold at FF is +2.9 ps (func) and +2.4 ps (shift) in release 2.2, against +7.1 ps in release 2.0 (run rel22_03): flat timing counts the input
  budgets from the mean clock arrival of both levels' registers, earlier
  than the top's own, and the stream stages' input registers hold least.
- The slew at slice 1's `scan_out[16]` is 300.3 ps against a limit of
  320 ps at SS (run rel22_03).
- Four mutants of the slice's draw survive (run rel22_02), of the kinds
  that run tb_01 traced to no port behaviour; three of the top's draw survive, the three of releases 2.0 and 2.1 (the fourth byte of a status counter, the stall flag's reset value, and `expect_first` of slice 7's ingress held at 1; run rel22_03).
- With bit 9 set a slice waits while its own buffer is read, so a port's
  rate of uncut frames is below its rate with the bit clear.
- `mac_valid` may fall inside frames with bit 9 clear, as the interface
  specification (section 5.1) allows.
- The layout tool's Liberty writer leaves the full adder's output-to-output
  arcs out of a block's view, so the top uses no full adder (run top_11).
- The frame-buffer SRAMs have typical-only timing views, so every timing
  figure through them is an estimate.
- The views of releases 1.0 to 2.1 (`views/droop_temp_sensor/`) still give
  `VDDA` as the related power pin of the sensor's digital pins; those
  releases keep them as they were delivered.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of release 1.0's slice and top and of the SRAM, clock gate and synchronizer wrappers (frozen) |
| `eco/`, `jumbo/`, `release_2_2/` | Patches of releases 1.1 (ECO 1), 2.1 (`eco/continuous/`), 2.0 and 2.2 to the RTL and benches before them, which the build applies to copies |
| `tb/`, `model/`, `tests/` | Testbenches, Python reference model, generated cases, failing cases and inputs of the own checks |
| `constraints/` | SDC of each level by mode |
| `flow/` | Layout settings and scripts (floorplan, pins, grid, scan, clock, routing, checks, views); `flow/release_2_2/` holds release 2.2's |
| `views/` | The sensor's LEF, Liberty and model, written from its data sheet (`droop_temp_sensor_2_2/` for release 2.2), and the SRAM models |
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
| `make test` | The test command that CI runs (above) |
| `make signoff` | Release 2.2 from a clean checkout: the slice to GDS and its views; the slice's whole sign-off run with the release bars beside the top's layout to GDS; once the slice's run has ended, the top's whole run with the release bars (its levels check and power read the slice's report) beside the slice's own checks; then the top's flat timing, own checks, failing bench cases and hand-off. A first run of a release takes `R22_BARS=--record`. The layouts repeat exactly at the thread counts of run make_07, `THREADS=6 TOP_THREADS=8` (`R22_SIGNOFF_THREADS=12` sets the top's sign-off run apart) |
| `make frag_top_2_2-handoff` | Release 2.2's GDS, LEF, Liberty per mode and corner, netlist, parasitics, SDC and budgets of both levels, with the sensor's views and flat timing, in `build/handoff_2_2/`, and their checks |
| `make frag_slice_2_2-final`, `make frag_top_2_2-final` | Release 2.2's slice or top to its final database and GDS; `-signoff` for a whole sign-off run, `-checks` for the own checks |
| `make release_2_2-bench-cases` | The failing cases of release 2.2's fixes |
| `make signoff-release-2`, `make signoff-release-1` | Releases 2.0 and 2.1, and releases 1.0 and 1.1, from a clean checkout, as runs make_05 and make_03 ran them |
