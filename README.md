# placid-rip

placid-rip is the raster engine of a polygon-mirror laser direct imager. It takes edge-crossing records for one
mirror facet at a time from the data server, sorts each scan line's crossings by x in a pipelined sorting network
and a merge unit, fills the spans by the nonzero winding rule, and streams four beams of pixels to the modulator
driver, aligned to the start-of-scan pulse of every facet. The chip is built in IHP SG13G2 with 59 pads, a
115 MHz core clock, ten SRAMs and one hardened partition, `sort_network`.

![Routed top level](doc/images/routed_top.png)

The signed-off top (`placid_rip`, release 1.4): ten SRAMs in blue-grey, `sort_network` in green, standard and
fill cells in light blue, the spare cells for late changes in orange beside the line buffers' write-word
registers, with the spare antenna diodes as orange specks beside the register file and the merge, pads around.
It is drawn from the final database of the record build of runs/030. doc/images/top_clock_tree.png shows the
clock trees of the same database: the trunk down the west channel, the spines along the channels and the leaf trees
below their taps.

## Release 1.4

Release 1.4 is commit 24ef069. A clean checkout with an empty build folder and 8 threads built the flow stages of
`sort_network`, `placid_rip` and the late change `placid_rip_eco` to GDS, and on the release commit
`make -j3 signoff SIGNOFF_FLAGS=--release` ran `signoff run --release` on all three, the own checks on both chip
databases and the comparison with release 1.2, and `make handoff` wrote the hand-off files (runs/030).
signoff/pending is empty, and the design is signed off in full. Two databases are delivered with the same pads,
outline, SRAMs and partition:

- `placid_rip`, the signed-off chip;
- `placid_rip_eco`, the same layout with the per-beam image inversion for negative resist (register POLARITY),
  added as a metal-only ECO from spare cells.

What changed from release 1.3 (whose figures stay in runs/029):

- The SPI port ignores a frame that `rst_n` interrupts, or whose chip select fell while `rst_n` was low, up to its
  end. An arm flip-flop gates the frame reset, and chip select reaches it through four delay cells, so that a
  frame whose chip select falls as `rst_n` rises still works.
- INTERLOCK_OPENED, `irq` and the interlock and enable bits as read pass a two-stage synchronizer on `clk_core`.
- The delivered SDC files propagate the clocks without a condition and depend on no file of the flow, the
  delivered netlist is signoff's export of each database, and the hand-off reports are made from the delivered
  files alone.
- The top is laid out again from its new synthesis with the flow of release 1.3, which now keeps the SPI port's
  delay cells through every repair. `sort_network` keeps release 1.2's netlist and DEF, which the release run
  checks. The late change's scripts run on the new top; they now pass a hold delay cell on a write-word bit and
  can take a spare XOR2 for a scan-enable branch (commits 31c3e9a and 9fad1ed). No ECO script or patch is left
  that the new layout does not run.

## Targets

Every figure comes from runs/030 (release 1.4, commit 24ef069) unless the row names another run. The databases
of the release run are those of the record build that it follows in the same clean clone.

| target | limit | `placid_rip` | `placid_rip_eco` | pass or miss, check |
|---|---|---|---|---|
| power on the workload (typical, with the partition's) | 36.0 mW | 32.95 mW (33.09 in release 1.3) | 32.83 mW (32.97) | pass, signoff power and goals |
| all clock trees on the workload | 9.0 mW (plan's budget) | 7.07 mW (7.19 in release 1.3) | 7.07 mW | pass, power by class |
| worst facet, core cycles | 8,192 | 5,715 | 5,718 (beams 0 and 2 inverted) | pass, signoff bench |
| SOS to first pixel beyond the delay | 7 pixel clocks, same on every facet | 4, spread 0 | 4, spread 0 | pass, signoff bench |
| standard cells, both levels | about 30,000 | 29,736 at synthesis | 119 spare instances for the change, no new cell | pass |
| starting utilization, top | 53% | 52.98% at placement, die 2,648 um (7.012 mm2, goal 6.99 to 7.035) | outline unchanged | pass, utilization script, floorplan check, signoff goals |
| starting utilization, partition | 53% | 52.94% at placement (612.96 x 619.92 um) | unchanged | pass, utilization script, floorplan check |
| setup, routed (signoff, slow, OCV, 0.3 ns) | 0 ns | +0.177 ns top, +1.397 ns partition | +0.182 ns | pass, signoff slack |
| hold, routed (signoff, every corner) | 0 ns | +0.061 ns top, +0.087 ns partition | +0.050 ns | pass, signoff slack |
| hold at the SRAM inputs, fast corner (signoff's parasitics) | +0.020 ns | data +0.111, address +0.130, enables +0.223 ns | the top's SRAM nets | pass, SRAM hold report |
| flat timing of both levels, 2 modes, 3 corners | 0 ns | setup +0.177 ns, hold +0.0607 ns | setup +0.182 ns, hold +0.0504 ns | pass, own flat timing |
| clock insertion, skew of `clk_core` over both levels | 3.5 ns, 0.6 ns | 3.169, 0.442 ns slow | 3.165, 0.448 ns slow | pass, own clock report |
| clock slew at typical, register pins | 150 ps | 110 ps | 110 ps | pass, signoff clocks, own clock report |
| clock slew, SRAM and partition clock pins | Liberty's limits | 90 ps (476 ps) and 38 ps at typical, within them at every corner | 90 ps and 38 ps at typical, within them at every corner | pass, own clock report |
| `rst_n` high to `spi_cs_n` falling at 0 ns: delayed chip select after `rst_n` at the arm's clear | later at every corner | by 1.297 ns slow, 0.865 typ, 0.619 fast | by 1.297 ns slow, 0.865 typ, 0.619 fast | pass, own SPI arm margin |
| asynchronously asserted registers sampled as data | none, but listed exceptions | none (151 SPI frame pairs excepted) | none (151 SPI frame pairs excepted) | pass, own reset crossings |
| static IR drop | 2.0% top, 1.0% partition | 0.30% top, 0.034% partition | 0.30% | pass, signoff ir |
| DRC, LVS, antenna | clean | clean at both levels | clean | pass, signoff drc, lvs, antenna |
| router markers | 0 | 0, and 0 after the trial session | 0 after `make eco` | pass, signoff routing |
| coverage | 90% lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | pass, signoff coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; partition 27 of 30, 17 of 20 | 28 of 30, 19 of 20 | pass, signoff mutants; survivors in runs/013, runs/023, runs/024 |
| scan chains | 8, within 10% | 620 or 621 shift clocks, all flush | 620 to 626 shift clocks, the 8 new flip-flops on chains 3 and 4, all flush | pass, own scan flush |
| chain file against the netlist | every cell and scan-out bit as predicted | 4,972 cells, 11 loads; partition 1,522 cells | 4,980 cells, 11 loads | pass, own chain file check |
| shift hold of the stitched hops (ECO session, fast) | 0.1 ns | - | +0.171 ns on the placement estimate; +0.176 ns fast, +0.294 typical, +0.496 slow on signoff's parasitics | pass, ECO report, own flat timing |
| four-state run | no unknown control output | 14 outputs known | 14 outputs known | pass, own four-state run |
| ECO touch count | under 2% | - | 197 of 141,461 placed instances (0.14%) | pass, own touch count |
| what the ECO may change | `[frozen]` | - | ports, pins, outline, placement, clock tree, logic and top-metal grid unchanged but the listed exceptions | pass, signoff frozen |
| ECO cells | metal-only | - | 119 spare gates and flip-flops, no new cell; the scan stitching takes no spare | pass, ECO report |
| what release 1.4 keeps | release 1.2's SHA-256 | partition's netlist and DEF equal (runs/026) | - | pass, `make release-compare` |
| CI time | 20 minutes (aim) | 2,626 s (44 min) on commit 8dab046, machine otherwise idle | - | miss, see Status |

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
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` on both levels; `make function-placid_rip_eco` runs the same on the late change |
| `make place` | the flow through placement of `sort_network` and `placid_rip` |
| `make early check-constraints check-floorplan` | `signoff --early`, the constraint check and the floorplan and scan check on the placed databases |
| `make model` | regenerates tests/cases/facets.hex from the reference model |
| `make layout` | both levels to GDS; the top's with seal ring, the kit's metal fill, the own gap fill and Activ fill |
| `make views` | both levels to GDS and the partition's LEF and Liberty views |
| `make -j3 signoff` | every level from a clean checkout to GDS, the ECO included, a trial router session on the top, then `signoff run` on `sort_network`, `placid_rip` and `placid_rip_eco`, signoff's routing check on the trial and the own checks on both chip databases; `SIGNOFF_FLAGS=--release` for a release |
| `make eco-rtl eco-bench eco eco-layout` | the image inversion: the patched RTL copy, its bench, the ECO on the routed top and its GDS |
| `make eco-own-checks` | scan flush, chain file check, four-state run, clock report, flat timing (with each stitched scan link), reset crossings and the SPI arm margin on the ECO database, utilization on the placed top, and the touch count |
| `make handoff HANDOFF_RUN="runs/NNN, commit X"` | GDS, DEF, LEF, Liberty per corner, signoff's netlist, SPEF per corner, SDC per mode with propagated clocks, pin list, scan chain file, timing and IR reports of both chip databases and the partition, and a manifest with hashes that repeat across builds, after `make signoff`; the reports and chain files go to handoff/ |
| `make own-checks` | scan flush and chain file check of both levels, four-state run, clock report, flat timing, reset crossings and the SPI arm margin on the final databases, and utilization of both levels at placement |
| `make scan-chains-LEVEL` | the scan chain file of a level's final database, traced from it and checked against the chain report |
| `make release-compare` | `sort_network`'s netlist and DEF against release 1.2's manifest (runs/026), listing the top's files as not compared; part of `make signoff SIGNOFF_FLAGS=--release` |
| `make reset-crossings`, `make spi-arm-margin` | registers cleared without a clock whose output another register samples as data (`RESET_CROSSINGS_LEVEL`, `RESET_CROSSINGS_NETLIST`); the SPI arm's clear margin after `rst_n` on signoff's parasitics |
| `make power-classes` | the workload power of both chip databases by class, from signoff's instance power tables, after `make signoff` |
| `make sram-hold` | worst hold of each SRAM pin group in both modes at every corner (`SRAM_HOLD_SPEF` may name sign-off's parasitics folder) |
| `make picture` | redraws the layout picture (`PICTURE_DB`, `PICTURE_PNG`) |

Build results go to build/, which is not part of the repository. `make -j3 signoff` and `make handoff` on the
release commit took 3,359 s (56 min) at 8 threads with every flow stage already built, and the flow stages 4,362 s
(runs/030). The flow's clock report reads signoff's activity file of an earlier build for the trees' power when
`CLOCK_POWER_ACTIVITY` names it, and otherwise leaves the register file's closed gates out.

## Status

Closed:

- Both chip databases and the partition pass `signoff run --release` from a clean checkout with signoff/pending
  empty (runs/030), and the own checks pass on both chip databases. The RTL changed at commit 18517e7 for the SPI
  port and the interlock status; `sort_network` has release 1.2's netlist and DEF, which the release run checks.
- A frame that `rst_n` cuts is ignored up to its end, which the SPI unit bench shows (it fails on release 1.3's
  RTL). The SPI arm's clear sees the delayed chip select at least 0.619 ns after `rst_n` at every corner on
  signoff's parasitics, so a frame whose chip select falls as `rst_n` rises works.
- No register samples a signal that an asynchronous input clears without a clock, but the SPI frame registers,
  whose sampling clock stands still while chip select changes (own reset-crossing check, which fails on release
  1.3's netlist).
- Workload power is 32.95 mW against a goal of 36.0 mW, with all clock trees at 7.07 mW (`make power-classes`).
- Both levels start at 53.0 +/- 0.2% at placement, which the utilization script and the floorplan check judge.
- The image inversion is a metal-only ECO on the signed-off routed top (eco/, `make eco`): 119 spare gates and
  flip-flops, no new cell, 0 router markers, 0.14% of placed instances touched. Its 8 new flip-flops are on scan
  chains 3 and 4, stitched with no further spare.
- `make handoff` delivers, for each database, signoff's netlist, the SPEF of each corner, the SDC of each mode with
  propagated clocks and no reference to the flow's scripts, and timing reports made from those files alone; a
  plain STA session with them gives the reports' slacks. The pin lists, chain files and the timing and IR reports
  are in handoff/, and runs/030 lists the size and SHA-256 of each delivered file.

Open:

- CI misses its 20-minute aim: `bash .ci/run` took 2,626 s on commit 8dab046 on an otherwise idle machine, and
  2,777 s on cc8f35d beside the record build's flow (runs/030). With coverage at every level and mutants at the partition and the late change, each level's
  function run builds the chip's testbench three times.
- The release run's flow stages were built in the clean clone for the record build, and its `make signoff` ran on
  the release commit after a fast-forward that changed no file a stage reads (runs/030).
- The partition's delivered SDC names one reference register for its port budgets, the one nearest the mean clock
  arrival over all three corners, while signoff's own runs choose one a corner. The partition's hand-off reports
  still give signoff's slacks.
- The SPI port's arm flip-flop is off the scan chains, so its faults are seen only through the SPI port.
- The late change's spare scan-enable branch ran only on a development layout; the release build's stitching
  found room on the enable nets for all eight flip-flops (runs/030).
- The plan asks for fewer, larger subtrees under the trunk and spines. Twelve and eighteen taps were tried in
  release 1.3 and not taken (runs/028); the top keeps 24 taps.
- The mutant draws leave the survivors that runs/013 and runs/023 explain, each without a test that a pin could
  show: `ack_seen` stuck at 0, a clock gate's test enable stuck at 0 and the saturation test of `facet_cycles` at
  the top and the late change, and five registers of the partition without a reset.
- The hand-off and touch-count scripts' own bad-input cases need a final database, so CI does not run them. The
  chain file writer's and check's cases, the manifest's, the hand-off constraints' and the release comparison's
  run in CI.
- No chain has an inverted scan path or a lockup latch after a falling-edge flip-flop, so the chain file's rules
  for those are exercised only by the tests' broken copies (runs/025).

The project's own checks: `make own-checks` and `make eco-own-checks` run the scan flush of every chain, the
chain file check, the four-state run, the clock report, flat timing, the reset-crossing check, the SPI arm margin
and utilization (and the ECO's touch count), and `make test-own-checks` shows each of them failing on a bad input.
`make route-trial` reroutes every net at the partition on the final top and runs signoff's routing check on it.
`tests/cases/eco_touch_count/run.sh` shows the touch count failing on a bad input. The doc/integration.rst section
on known limits lists what the hand-off views leave out.
