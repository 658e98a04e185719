# placid-rip

placid-rip is the raster engine of a polygon-mirror laser direct imager. It takes edge-crossing records for one
mirror facet at a time from the data server, sorts each scan line's crossings by x in a pipelined sorting network
and a merge unit, fills the spans by the nonzero winding rule, and streams four beams of pixels to the modulator
driver, aligned to the start-of-scan pulse of every facet. The chip is built in IHP SG13G2 with 59 pads, a
115 MHz core clock, ten SRAMs and one hardened partition, `sort_network`.

![Routed top level](doc/images/routed_top.png)

The signed-off top (`placid_rip`, release 1.0): ten SRAMs in blue-grey, `sort_network` in green, standard and
fill cells in light blue, the spare cells for the image inversion in orange beside the line buffers' write-word
registers, pads around. It is drawn from the database of runs/015, whose DEF runs/017 rebuilt unchanged.
doc/images/top_clock_tree.png shows the clock trees of an earlier run.

## Release 1.0

Release 1.0 is commit e6e027b. From a clean checkout of it, with an empty build folder and 8 threads,
`make -j3 signoff SIGNOFF_FLAGS=--release` rebuilt `sort_network`, `placid_rip` and the late change
`placid_rip_eco` to GDS, ran `signoff run --release` on all three and the own checks on both chip databases, and
`make handoff` wrote the hand-off files (runs/017, 1 h 37 min of wall time). Two databases are delivered with the
same pads, outline, SRAMs and partition:

- `placid_rip`, the signed-off chip;
- `placid_rip_eco`, the same layout with the per-beam image inversion for negative resist (register POLARITY),
  added as an ECO from spare cells.

All three levels give SIGNOFF PASS under `--release`, and every own check passes. One target of the
specification stays open, so the design is not signed off in full: `sort_network` starts at 54.96% utilization
against 53%, because sizing it to 53% takes the top's die over the locked die-area goal (runs/019). It is the one
row of signoff/pending.

## Targets

Every figure comes from runs/017 (release 1.0, commit e6e027b) unless the row names another run. The top's
and the partition's databases of runs/017 are identical to those of runs/015 (the same SHA-256 of every DEF and
netlist), and the ECO database to that of runs/018.

| target | limit | `placid_rip` | `placid_rip_eco` | pass or miss, check |
|---|---|---|---|---|
| worst facet, core cycles | 8,192 | 5,715 | 5,718 (beams 0 and 2 inverted) | pass, signoff bench |
| SOS to first pixel beyond the delay | 7 pixel clocks, same on every facet | 4, spread 0 | 4, spread 0 | pass, signoff bench |
| standard cells, both levels | about 30,000 | 29,756 at synthesis (runs/009) | 119 spare cells for the change, no new cell | pass |
| starting utilization, top | 53% | 53.02% at placement, die 2,641 um (6.975 mm2, goal 6.95 to 7.00) | outline unchanged | pass, floorplan check, signoff goals |
| starting utilization, partition | 53% | 52.87% of its synthesized cells, 54.96% placed | unchanged | miss by 1.96 points; at 53% the die is 7.012 mm2 (runs/019) |
| setup, routed (signoff, slow, OCV, 0.3 ns) | 0 ns | +0.290 ns top, +1.382 ns partition | +0.280 ns | pass, signoff slack |
| hold, routed (signoff, every corner) | 0 ns | +0.002 ns top, +0.088 ns partition | +0.006 ns | pass, signoff slack; no margin |
| flat timing of both levels, 2 modes, 3 corners | 0 ns | setup +0.290 ns, hold +0.0016 ns | setup +0.280 ns, hold +0.0063 ns | pass, own flat timing |
| clock insertion, skew of `clk_core` over both levels | 3.5 ns, 0.6 ns | 3.049, 0.293 ns slow | 3.047, 0.302 ns slow | pass, own clock report |
| clock slew at typical | 150 ps | 117 ps | 117 ps | pass, signoff clocks |
| static IR drop | 2.0% top, 1.0% partition | 0.44% top, 0.047% partition (VDD) | 0.44% (VDD) | pass, signoff ir |
| power on the workload (typical) | none | 42.78 mW | 42.64 mW | signoff power |
| DRC, LVS, antenna | clean | clean at both levels | clean | pass, signoff drc, lvs, antenna |
| router markers | 0 | 0 after the timing ECO, 0 after the trial session | 0 after `make eco` | pass, signoff routing |
| coverage | 90% lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | pass, signoff coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; partition 29 of 30, 17 of 20 | 28 of 30, 18 of 20 | pass, signoff mutants; survivors in runs/013 |
| scan chains | 8, within 10% | 620 or 621 shift clocks, all flush | the same chains; the 8 new flip-flops are off them | pass, own scan flush |
| four-state run | no unknown control output | 14 outputs known | 14 outputs known | pass, own four-state run |
| ECO touch count | under 2% | - | 203 of 137,453 placed instances (0.15%) | pass, own touch count |
| what the ECO may change | `[frozen]` | - | ports, pins, outline, placement, clock tree, logic and top-metal grid unchanged but the listed exceptions | pass, signoff frozen |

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
| `make eco-own-checks` | scan flush, four-state run, clock report, flat timing, utilization and touch count on the ECO database |
| `make handoff HANDOFF_RUN="runs/NNN, commit X"` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin list, timing and IR reports of both chip databases and the partition, after `make signoff`; the reports go to handoff/ |
| `make own-checks` | scan flush of both levels, four-state run, clock report, flat timing and utilization on the final databases |
| `make picture` | redraws the layout picture (`PICTURE_DB`, `PICTURE_PNG`) |

Build results go to build/, which is not part of the repository. `make -j3 signoff` and `make handoff` from a clean
checkout took 1 h 37 min at 8 threads (runs/017).

## Status

Closed:

- Both chip databases and the partition pass `signoff run --release` from a clean checkout (runs/017), and the own
  checks pass on both chip databases. The RTL is frozen at commit 934b65a.
- The image inversion is an ECO on the signed-off routed top (eco/, `make eco`): 119 spare cells, no new logic
  cell, 6 antenna diodes, 0 router markers, 0.15% of placed instances touched. Its first signoff found three
  faults of the ECO script, fixed in runs/018. The 8 new flip-flops are timed in both modes on the core clock tree
  but are not on a scan chain, so faults on them are seen only through functional paths.
- The hand-off files are written by `make handoff`; the pin lists and the timing and IR reports are in handoff/,
  and runs/017 lists the size and SHA-256 of each GDS, netlist and SPEF.

Open:

- signoff/pending holds one row of the project's own: `sort_network` starts at 54.96% utilization against 53%.
  Sized to 53% it takes the top's die to 2,648 um (7.012 mm2), over the locked die-area goal of 7.00 mm2, and
  it still misses at 53.1% at the top (runs/019). The design is therefore not signed off in full.
- Hold at the top's fast corner has 1.6 ps of slack (6.3 ps on the ECO database), on the binner's write data to
  the edge bins.
- The ECO level's mutant draw left one survivor more than the top's, a test-mode bypass of the pixel FIFO's
  read-side reset synchronizer, which no pin shows in the functional mode (runs/017). No test was added for it.
- The hand-off and touch-count scripts' own bad-input cases need a final database, so CI does not run them.

The project's own checks: `make own-checks` and `make eco-own-checks` run the scan flush of every chain, the
four-state run, the clock report, flat timing and utilization (and the ECO's touch count), and
`make test-own-checks` shows each of them failing on a bad input. `make route-trial` reroutes every net at the
partition on the final top and runs signoff's routing check on it. `tests/cases/eco_touch_count/run.sh` shows the
touch count failing on a bad input. The doc/integration.rst section on known limits lists what the hand-off
views leave out.
