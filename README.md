# mollendo-frag

mollendo-frag is the IP fragmentation subsystem at the tunnel egress of a
2x400GbE DPU, in ASAP7 at 1.0625 GHz. Eight hardened slices (`frag_slice`,
four 256x128 SRAMs each) store each packet, fill in its inner TCP or UDP
checksum and cut it into fragments with rewritten outer IPv4 or IPv6
headers. The top (`frag_top`) allocates fragment identifiers, merges four
slices onto each of two 512-bit MAC streams, holds the AXI4-Lite registers
on a divided clock and carries a droop and temperature sensor as a black box.

![frag_top placed: two rows of four slices around the spine with the sensor](doc/images/frag_top_placed.png)

## Status

The design is **not signed off**. Both levels are synthesized at full size
(`SLICES` = 8) and placed on their floorplans; clock tree, routing, GDS and
the sign-off runs are in progress. The table below gives the targets against
the latest measured figures, each with the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice input rate, uncut packets | >= 136 Gb/s | 136.0 | slice bench `workload`, RTL |
| Slice output rate, cut packets | >= 136 Gb/s | 136.0 | slice bench `workload`, RTL |
| First-word latency, cutter idle | <= 11 cycles | 9 | slice bench `directed`, RTL |
| 9,000-byte IPv4 packet at MTU 1,500 | <= 590 cycles | 587 | slice bench `jumbo`, RTL |
| MAC port rate with four slices loaded | none (limit of the subsystem) | 135.6 Gb/s | top bench `workload`, RTL |
| Slice setup at SS, placed, ideal clocks | >= 0 ps | -12.3 ps | runs/slice_05 |
| Top setup at SS, placed, ideal clocks | >= 0 ps | +74.7 ps | runs/top (placement) |
| SLVT share, slice | <= 35% | 5.4% (placed) | runs/slice_05 |
| Alert to stall at every slice output | <= 4 cycles | 3 by construction, not yet measured | - |
| Static IR drop, every rail incl. VDDA | <= 2% | not yet measured | - |
| Scan chains | <= 350 flops | 332 to 333 (20 per slice) | runs/slice_05 |

Known limit of the subsystem: a MAC port carries one slice's rate, 136 Gb/s,
during a frame, because the merge passes whole frames at the rate of the
slice that sends them (design review R1 and S1).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the slice, the top and the wrappers of SRAM, clock gate and synchronizer |
| `tb/`, `model/`, `tests/` | Testbenches, Python reference model, generated cases and inputs of the own checks |
| `constraints/` | SDC of each level by mode |
| `flow/` | Layout settings and scripts (floorplan, pins, grid, scan, checks) |
| `views/` | The sensor's LEF, Liberty and model, and the SRAM model |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, layout of each level, verification, design review |
| `runs/` | Table and records of the runs |
| `tools/` | Make includes and scripts of the synthesis, layout, simulation and equivalence tools, with their versions |

## Tools and commands

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform, Python 3.11, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`.

- Test command (what CI runs): `make test`
- Function checks of both levels: `make function`
- Flow of a level through placement: `make frag_slice-place`, `make frag_top-place`
- Four-state check after reset: `make xcheck`

Figures in the status table come from commit given in each run's record.
