# placid-rip

placid-rip is the raster engine of a polygon-mirror laser direct imager. It takes edge-crossing records for one
mirror facet at a time from the data server, sorts each scan line's crossings by x in a pipelined sorting network
and a merge unit, fills the spans by the nonzero winding rule, and streams four beams of pixels to the modulator
driver, aligned to the start-of-scan pulse of every facet. The chip is built in IHP SG13G2 with 59 pads, a
115 MHz core clock, ten SRAMs and one hardened partition, `sort_network`.

![Routed top level](doc/images/routed_top.png)

The signed-off top (`placid_rip`, release 1.3): ten SRAMs in blue-grey, `sort_network` in green, standard and
fill cells in light blue, the spare cells for late changes in orange beside the line buffers' write-word
registers, with the spare antenna diodes as orange specks beside the register file and the merge, pads around.
It is drawn from the final database of the record build of runs/028. doc/images/top_clock_tree.png shows the
clock trees of the same database: the trunk down the west channel, the spines along the channels and the leaf trees
below their taps.

## Release 1.3

Release 1.3 is commit 8ba6468. A clean checkout with an empty build folder and 8 threads built the flow stages of
`sort_network`, `placid_rip` and the late change `placid_rip_eco` to GDS, and on the release commit
`make -j3 signoff SIGNOFF_FLAGS=--release` ran `signoff run --release` on all three, the own checks on both chip
databases and the comparison with release 1.2, and `make handoff` wrote the hand-off files (runs/029, 1 h 49 min
of wall time in all). signoff/pending is empty, and the design is signed off in full. Two databases are delivered with the same pads,
outline, SRAMs and partition:

- `placid_rip`, the signed-off chip;
- `placid_rip_eco`, the same layout with the per-beam image inversion for negative resist (register POLARITY),
  added as a metal-only ECO from spare cells.

What changed from release 1.2 (whose figures stay in runs/026): the top's clock trees are rebuilt for power.
Their leaf and level buffers start at `sg13g2_buf_2` and are sized up only where the slew at their loads needs it,
the dummy loads are gone, and the trunk and spines keep `sg13g2_buf_16` and their routing rule. The trees' power
on the workload fell from 16.70 to 7.19 mW and the chip's from 42.71 to 33.09 mW (runs/028). Synthesis,
placement, the scan chains and the partition are those of release 1.2, which the release run checks by hash
(runs/027).

## Targets

Every figure comes from runs/029 (release 1.3, commit 8ba6468) unless the row names another run. The databases
of the release run are the same as those of the record build it follows (runs/028).

| target | limit | `placid_rip` | `placid_rip_eco` | pass or miss, check |
|---|---|---|---|---|
| power on the workload (typical, with the partition's) | 36.0 mW | 33.09 mW (42.71 in release 1.2) | 32.97 mW (42.59) | pass, signoff power and goals |
| all clock trees on the workload | 9.0 mW (plan's budget) | 7.19 mW (16.70) | 7.19 mW | pass, power by class (runs/028) |
| worst facet, core cycles | 8,192 | 5,715 | 5,718 (beams 0 and 2 inverted) | pass, signoff bench |
| SOS to first pixel beyond the delay | 7 pixel clocks, same on every facet | 4, spread 0 | 4, spread 0 | pass, signoff bench |
| standard cells, both levels | about 30,000 | 29,756 at synthesis (runs/009) | 119 spare instances for the change, no new cell | pass |
| starting utilization, top | 53% | 52.99% at placement, die 2,648 um (7.012 mm2, goal 6.99 to 7.035) | outline unchanged | pass, utilization script, floorplan check, signoff goals |
| starting utilization, partition | 53% | 52.94% at placement (612.96 x 619.92 um) | unchanged | pass, utilization script, floorplan check |
| setup, routed (signoff, slow, OCV, 0.3 ns) | 0 ns | +0.286 ns top, +1.397 ns partition | +0.287 ns | pass, signoff slack |
| hold, routed (signoff, every corner) | 0 ns | +0.076 ns top, +0.087 ns partition | +0.079 ns | pass, signoff slack |
| hold at the SRAM inputs, fast corner (signoff's parasitics) | +0.020 ns | data +0.134, address +0.219, enables +0.224 ns (runs/028) | the top's SRAM nets | pass, SRAM hold report |
| flat timing of both levels, 2 modes, 3 corners | 0 ns | setup +0.286 ns, hold +0.0755 ns | setup +0.287 ns, hold +0.0790 ns | pass, own flat timing |
| clock insertion, skew of `clk_core` over both levels | 3.5 ns, 0.6 ns | 3.228, 0.460 ns slow | 3.227, 0.462 ns slow | pass, own clock report |
| clock slew at typical, register pins | 150 ps | 113 ps | 113 ps | pass, signoff clocks, own clock report |
| clock slew, SRAM and partition clock pins | Liberty's limits | 151 ps (476 ps) and 38 ps at typical, within them at every corner | 151 ps and 38 ps at typical, within them at every corner | pass, own clock report |
| static IR drop | 2.0% top, 1.0% partition | 0.30% top, 0.034% partition | 0.30% | pass, signoff ir |
| DRC, LVS, antenna | clean | clean at both levels | clean | pass, signoff drc, lvs, antenna |
| router markers | 0 | 0 after the timing ECO, 0 after the trial session | 0 after `make eco` | pass, signoff routing |
| coverage | 90% lines and branches | 100% lines, 99.5% branches (runs/024) | 100% lines, 99.5% branches (runs/024) | pass, signoff coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; partition 28 of 30, 17 of 20 | 28 of 30, 18 of 20 | pass, signoff mutants; survivors in runs/013, runs/023, runs/024, runs/026 |
| scan chains | 8, within 10% | 620 or 621 shift clocks, all flush, release 1.2's order | 620 to 628 shift clocks, the 8 new flip-flops on chain 4, all flush | pass, own scan flush |
| chain file against the netlist | every cell and scan-out bit as predicted | 4,968 cells, 11 loads; partition 1,522 cells | 4,976 cells, 11 loads | pass, own chain file check |
| shift hold of the stitched hops (ECO session, fast) | 0.1 ns | - | +0.142 ns on the placement estimate; +0.151 ns fast, +0.266 typical, +0.463 slow on signoff's parasitics | pass, ECO report, own flat timing |
| four-state run | no unknown control output | 14 outputs known | 14 outputs known | pass, own four-state run |
| ECO touch count | under 2% | - | 195 of 141,482 placed instances (0.14%) | pass, own touch count |
| what the ECO may change | `[frozen]` | - | ports, pins, outline, placement, clock tree, logic and top-metal grid unchanged but the listed exceptions | pass, signoff frozen |
| ECO cells | metal-only | - | 118 spare gates and flip-flops, 1 spare antenna diode, no new cell; scan stitching takes no spare | pass, ECO report (runs/022, runs/025) |
| what release 1.3 keeps | release 1.2's SHA-256 | synthesized netlist and placed DEF equal (runs/027); partition's netlist and DEF equal (runs/026) | - | pass, `make release-compare` |

## Documents

- doc/specification.rst: the plan, with data flow, memories, clocks, resets, pads, floorplan and clock tree.
- doc/interface.rst: ports, record format, timing at the pins, registers and resets, fully enough to verify from.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: supplies, pad ring, clocks and budgets, start-up, the partition's views, hand-off files and known limits.
- runs/index.rst: the table of runs and a record of each.

## Building and checking

The project needs these installed tools: `signoff` (the project's sign-off, configured in signoff/), OpenROAD
and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator, KLayout and the IHP SG13G2 kit
(`PDK_ROOT`). Python uses only its standard library.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything CI runs, through `make ci` |
| `make lint unit bench` | RTL lint, unit benches, the top-level bench outside signoff |
| `make function` | `signoff run --only lock,design,bench` on both levels, with mutants at the top |
| `make place` | the flow through placement of `sort_network` and `placid_rip` |
| `make early check-constraints check-floorplan` | `signoff --early`, the constraint check and the floorplan and scan check on the placed databases |
| `make model` | regenerates tests/cases/facets.hex from the reference model |
| `make layout` | both levels to GDS; the top's with seal ring, the kit's metal fill, the own gap fill and Activ fill |
| `make views` | both levels to GDS and the partition's LEF and Liberty views |
| `make -j3 signoff` | every level from a clean checkout to GDS, the ECO included, a trial router session on the top, then `signoff run` on `sort_network`, `placid_rip` and `placid_rip_eco`, signoff's routing check on the trial and the own checks on both chip databases; `SIGNOFF_FLAGS=--release` for a release |
| `make eco-rtl eco-bench eco eco-layout` | the image inversion: the patched RTL copy, its bench, the ECO on the routed top and its GDS |
| `make eco-own-checks` | scan flush, chain file check, four-state run, clock report and flat timing (with each stitched scan link) on the ECO database, utilization on the placed top, and the touch count |
| `make handoff HANDOFF_RUN="runs/NNN, commit X"` | GDS, DEF, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin list, scan chain file, timing and IR reports of both chip databases and the partition, and a manifest with hashes that repeat across builds, after `make signoff`; the reports and chain files go to handoff/ |
| `make own-checks` | scan flush and chain file check of both levels, four-state run, clock report and flat timing on the final databases, and utilization of both levels at placement |
| `make scan-chains-LEVEL` | the scan chain file of a level's final database, traced from it and checked against the chain report |
| `make release-compare` | `sort_network`'s netlist and DEF against release 1.2's manifest (runs/026), the top's synthesized netlist and placed DEF against release 1.2's reference hashes (runs/027); part of `make signoff SIGNOFF_FLAGS=--release` |
| `make power-classes` | the workload power of both chip databases by class, from signoff's instance power tables, after `make signoff` |
| `make sram-hold` | worst hold of each SRAM pin group in both modes at every corner (`SRAM_HOLD_SPEF` may name sign-off's parasitics folder) |
| `make picture` | redraws the layout picture (`PICTURE_DB`, `PICTURE_PNG`) |

Build results go to build/, which is not part of the repository. `make -j3 signoff` and `make handoff` from a clean
checkout took 1 h 49 min at 8 threads (runs/029). The flow's clock report reads signoff's activity file of an earlier
build for the trees' power when `CLOCK_POWER_ACTIVITY` names it, and otherwise leaves the register file's closed
gates out.

## Status

Closed:

- Both chip databases and the partition pass `signoff run --release` from a clean checkout with signoff/pending
  empty (runs/029), and the own checks pass on both chip databases. The RTL is frozen at commit 934b65a.
  `sort_network` has release 1.2's netlist and DEF, and the top release 1.2's synthesized netlist and placement,
  which the release run checks (runs/027).
- Workload power is 33.09 mW against a goal of 36.0 mW, with all clock trees at 7.19 mW (runs/028, runs/029).
- Both levels start at 53.0 +/- 0.2% at placement, which the utilization script and the floorplan check judge
  (runs/020). The die-area goal now spans both levels at 53%.
- Every SRAM input has at least +0.096 ns of hold at the fast corner on sign-off's parasitics (runs/021).
- The image inversion is a metal-only ECO on the signed-off routed top (eco/, `make eco`): 118 spare gates and
  flip-flops and one spare antenna diode, no new cell, 0 router markers, 0.14% of placed instances touched. Its 8
  new flip-flops are on scan chain 4, stitched with no further spare and at least 0.15 ns of shift hold at the
  fast corner on signoff's parasitics (runs/025).
- The hand-off files are written by `make handoff`; the pin lists, chain files and the timing and IR reports are
  in handoff/, and runs/026 lists the size and SHA-256 of each GDS, netlist, DEF, SPEF and chain file, with the
  date-free hashes of GDS and SPEF that repeat across builds.

Open:

- The plan asks for fewer, larger subtrees under the trunk and spines. Twelve and eighteen taps were tried and
  not taken: twelve put the tree stage's insertion 0.23 ns higher, near the 3.5 ns limit, and eighteen hung an
  SRAM clock pin on a leaf 900 um away and doubled the tree stage's hold cells. Release 1.3 keeps 24 taps and cuts
  the buffers by dropping the 220 dummy loads (runs/028).
- The release run's flow stages were built in a clean clone before the records were committed, and its
  `make signoff` ran on the release commit after a fast-forward that changed no file a stage reads (runs/029).
- The mutant draws leave the survivors that runs/013 and runs/023 explain, each without a test that a pin could
  show: `ack_seen` stuck at 0, a clock gate's test enable stuck at 0 and the saturation test of `facet_cycles` at
  the top, five registers of the partition without a reset, and at the ECO level also the test-mode bypass of a
  pixel FIFO's read-side reset synchronizer (runs/024 and runs/026 list them).
- The hand-off and touch-count scripts' own bad-input cases need a final database, so CI does not run them. The
  chain file writer's and check's cases, the manifest's and the release comparison's run in CI.
- No chain has an inverted scan path or a lockup latch after a falling-edge flip-flop, so the chain file's rules
  for those are exercised only by the tests' broken copies (runs/025).

The project's own checks: `make own-checks` and `make eco-own-checks` run the scan flush of every chain, the
chain file check, the four-state run, the clock report, flat timing and utilization (and the ECO's touch count), and
`make test-own-checks` shows each of them failing on a bad input. `make route-trial` reroutes every net at the
partition on the final top and runs signoff's routing check on it. `tests/cases/eco_touch_count/run.sh` shows the
touch count failing on a bad input. The doc/integration.rst section on known limits lists what the hand-off
views leave out.
