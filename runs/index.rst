Runs
====

Each row is a run that decided something. Figures are at the slow corner (1.08 V, 125 C) with 5% derates and
0.3 ns setup uncertainty unless the record says otherwise. Placement timing uses ideal clocks and estimated wires;
a dash means that the stage does not give the figure. Hold is the worst of the fast and slow corners.

The RTL was frozen at commit 934b65a from :doc:`005-routed-partition` to :doc:`029-release-1.3`. Commit 18517e7
changes the SPI port and the register file's interlock status for :doc:`030-release-1.4`; ``sort_network`` keeps
its netlist. Up to :doc:`011-top-fixed-eco` the die was 2,680 um, set by the north SRAM row, and the placed
top started at 50.98% utilization. From :doc:`012-replanned-top` on the die comes from 53% of the cells expected at
placement: 2,641 um (6,974,881 um2), 53.02% at placement. From :doc:`020-both-levels-at-53` on the partition is
sized the same way, and the die is 2,648 um (7,011,904 um2), 52.99% at placement (52.98% in release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 9 9 8 20

   * - run
     - commit
     - level, stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - :doc:`001-first-synthesis`
     - 13b2a2f
     - both, synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 29,279 logic cells
   * - :doc:`002-floorplan`
     - 13b2a2f
     - both, floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - die 2.68 x 2.68 mm
   * - :doc:`003-placement`
     - 13b2a2f
     - sort_network, placement
     - +1.46
     - 0
     - +0.09
     - \-
     - \-
     - 185,844 um2 cells, 54.9%
   * - :doc:`003-placement`
     - 13b2a2f
     - placid_rip, placement
     - +0.40
     - 0
     - -0.24
     - \-
     - \-
     - 373,741 um2 cells, 50.7%
   * - :doc:`003-placement`
     - 13b2a2f
     - placid_rip, global route trial
     - -0.80
     - -11.0
     - \-
     - 0
     - \-
     - 2.08 m of wire
   * - :doc:`004-function`
     - a3e3a2d
     - placid_rip, RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`005-routed-partition`
     - 5a5e3af
     - sort_network, routed, whole signoff run
     - +1.45
     - 0
     - +0.088
     - \-
     - 0 router markers
     - 207,220 um2 cells, 59.0%
   * - :doc:`006-routed-top`
     - 5a5e3af
     - placid_rip, routed and filled
     - -1.56
     - -7.57
     - -0.88
     - \-
     - \-
     - 464,630 um2 cells, 52.4%
   * - :doc:`005-routed-partition`
     - 62a1685
     - sort_network, routed, whole signoff run passed
     - +1.25
     - 0
     - +0.077
     - \-
     - 0
     - 208,083 um2 cells
   * - :doc:`007-top-first-signoff`
     - e26c151
     - placid_rip, routed, GDS, whole signoff run
     - -2.78
     - -9.18
     - +0.003
     - 0
     - 17
     - 486,702 um2 cells, 53.0%
   * - :doc:`008-top-second-signoff`
     - fe0cbe5
     - placid_rip, routed, GDS, whole signoff run
     - +0.123
     - 0
     - -0.055
     - 0
     - 17
     - 486,190 um2 cells, 53.0%
   * - :doc:`009-top-third-signoff`
     - e183309
     - placid_rip, routed, GDS, whole signoff run
     - -0.018
     - -0.047
     - +0.074
     - 0
     - 0
     - 503,369 um2 cells, 53.4%
   * - :doc:`010-top-timing-eco`
     - 1c741b4
     - placid_rip, timing ECO, GDS, whole signoff run
     - +0.080
     - 0
     - +0.074
     - 0
     - 0 (4 router shorts)
     - 503,387 um2 cells, 53.4%
   * - :doc:`011-top-fixed-eco`
     - 4981ef7
     - placid_rip, timing ECO with cells held, GDS, whole signoff run
     - +0.094
     - 0
     - +0.074
     - 0
     - 0 (4 router shorts)
     - 503,387 um2 cells, 53.4%
   * - :doc:`012-replanned-top`
     - 325c973
     - placid_rip, re-planned at 53%, routed, GDS, whole signoff run
     - +0.248
     - 0
     - +0.009
     - 0
     - 0
     - 499,310 um2 cells, 53.02% at placement
   * - :doc:`013-mutant-survivors`
     - d641c80
     - both, bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`014-eco-trial`
     - 8a7268c
     - placid_rip, image-inversion ECO on run 011's top
     - +0.97 (new paths)
     - \-
     - +0.17 (new paths)
     - \-
     - 0 router markers
     - 280 of 148,236 instances touched
   * - :doc:`015-clean-signoff`
     - 1a2e1a9
     - both, make signoff from a clean checkout, whole signoff runs and own checks
     - +0.290
     - 0
     - +0.002
     - 0
     - 0
     - 500,294 um2 cells, 53.02% at placement
   * - :doc:`016-eco-on-signed-off-top`
     - 9fea913
     - placid_rip_eco, image-inversion ECO on the signed-off top
     - \-
     - \-
     - \-
     - \-
     - 0 router markers
     - 198 of 137,453 instances touched (0.14%)
   * - :doc:`017-release`
     - e6e027b
     - all three levels, make signoff with signoff --release, own checks, hand-off (release 1.0)
     - +0.290 top, +0.280 ECO
     - 0
     - +0.002 top, +0.006 ECO
     - 0
     - 0
     - 500,294 um2 cells; ECO 203 of 137,453 instances touched (0.15%)
   * - :doc:`018-eco-signoff-fixes`
     - e6e027b
     - placid_rip_eco, ECO rebuilt after its first signoff, signoff with --record
     - +0.280
     - 0
     - +0.006
     - \-
     - 0
     - 119 spare cells, 0 new cells
   * - :doc:`019-partition-utilization`
     - e6e027b
     - both, placement with the partition at 53% (scratch settings, not kept)
     - \-
     - \-
     - \-
     - \-
     - \-
     - partition 52.92% placed, die 2,648 um (7.012 mm2)
   * - :doc:`020-both-levels-at-53`
     - 5c6343b
     - both, placement with the partition sized from its expected placed area
     - +1.69 partition, +0.35 top
     - 0
     - \-
     - \-
     - \-
     - partition 52.94%, top 52.99% at placement, die 2,648 um (7.012 mm2)
   * - :doc:`021-sram-hold`
     - 5c6343b
     - placid_rip, hold at the SRAM inputs after the tree and on the routed database
     - \-
     - \-
     - +0.096 at the SRAM inputs, fast
     - \-
     - \-
     - 87 delay cells after the tree, none on the routed database
   * - :doc:`022-metal-only-late-change`
     - f37f702
     - placid_rip_eco, ECO with spare antenna diodes on a development build
     - \-
     - \-
     - \-
     - \-
     - 0 router markers
     - 118 spare cells and 2 spare diodes, 0 new cells
   * - :doc:`023-survivor-97`
     - 88bed54
     - placid_rip_eco, bench runs of survivor 97 on the RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - no pin difference in 168 restarts
   * - :doc:`024-release-1.1`
     - 2f2b689
     - all three levels, record build, then make signoff with signoff --release, own checks, hand-off (release 1.1)
     - +0.381 top, +0.382 ECO
     - 0
     - +0.070 top, +0.070 ECO
     - 0
     - 0
     - 502,821 um2 cells, 52.99% at placement; ECO 188 of 138,594 instances touched (0.14%)
   * - :doc:`025-scan-on-late-change`
     - 7034444
     - placid_rip_eco, scan stitching of the late change and chain files, record build
     - +0.382 ECO
     - 0
     - +0.070 ECO, stitched hops +0.153 at fast
     - 0
     - 0
     - 0 spare cells and 0 new cells for scan; ECO 196 of 138,594 instances touched (0.14%)
   * - :doc:`026-release-1.2`
     - a6a6fb4
     - all three levels, make signoff with signoff --release, own checks, hand-off (release 1.2)
     - +0.381 top, +0.382 ECO
     - 0
     - +0.070 top, +0.070 ECO
     - 0
     - 0
     - netlists of top and partition equal release 1.1's; ECO 196 of 138,594 instances touched (0.14%)
   * - :doc:`027-release-1.2-reference-hashes`
     - a6a6fb4
     - placid_rip, reference hashes of the synthesized netlist and the placed DEF of release 1.2's release run
     - \-
     - \-
     - \-
     - \-
     - \-
     - netlist (path-free) and placed DEF the same in three builds
   * - :doc:`028-clock-tree-power`
     - 4b0c24b
     - placid_rip, clock trees rebuilt for power, steps judged at the tree and global route; record build of the top
       and the late change
     - +0.286 top, +0.287 ECO
     - 0
     - +0.076 top, +0.079 ECO
     - 0
     - 0
     - power 33.09 mW top, 32.97 mW ECO (42.71, 42.59 in release 1.2); clock trees 7.19 mW (16.70)
   * - :doc:`029-release-1.3`
     - 8ba6468
     - all three levels, make signoff with signoff --release, own checks, hand-off (release 1.3)
     - +0.286 top, +0.287 ECO
     - 0
     - +0.076 top, +0.079 ECO
     - 0
     - 0
     - power 33.09 mW top, 32.97 mW ECO; partition's netlist and DEF and the top's synthesis and placement equal
       release 1.2's; ECO 195 of 141,482 instances touched (0.14%)
   * - :doc:`030-release-1.4`
     - 24ef069
     - all three levels, record build and make signoff with signoff --release, own checks, hand-off (release 1.4)
     - +0.177 top, +0.182 ECO
     - 0
     - +0.061 top, +0.050 ECO
     - 0
     - 0
     - power 32.95 mW top, 32.83 mW ECO; SPI frames across rst_n and interlock status mended; partition's netlist
       and DEF equal release 1.2's; ECO 197 of 141,461 instances touched (0.14%)
