Both levels at 53% starting utilization
=======================================

Release 1.0 sized ``sort_network`` at 53% of its synthesized cells, so it placed at 54.96%, and the top's die goal
(6.95 to 7.00 mm2) left no room for a larger partition (:doc:`019-partition-utilization`). The goal had been set
from the partition's outline at RTL freeze. It now spans both levels at 53.0 +/- 0.2%: 6,990,000 to 7,035,000 um2.

The partition is now sized as the top is, from its expected placed area: the synthesized cells, every flip-flop
counted as a scan flip-flop, grown by 4.0% for what placement adds (3.96% in release 1.0's build, 3.99% in the trial
of :doc:`019-partition-utilization`). Its core takes whole rows to about a square, and then the width in sites that
gives the area, since one row more or less moves a 600 um core by 0.3 points. Its floorplan check now allows 0.2
points either way, as the top's does, and ``make utilization`` judges both levels on their placed databases.

The figures below come from the record build of release 1.1 (:doc:`024-release-1.1`, commit 5c6343b, NUM_CORES 8),
which the release run rebuilt unchanged. The first build of the new sizing, on commit db6ad12 before the spare
diodes, placed the partition identically and the top at 52.98%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs/015)
     - this run
   * - partition die
     - 601.92 x 608.58 um
     - 612.96 x 619.92 um
   * - partition core
     - 592.32 x 593.46 um
     - 603.36 x 604.80 um
   * - partition cells, synthesized / placed
     - 185,844 / 193,194 um2
     - 185,844 / 193,183 um2
   * - partition starting utilization, placed
     - 54.96%
     - 52.94%
   * - partition setup / hold at placement
     - \+1.72 / +0.04 ns (runs/017 build)
     - \+1.69 / +0.04 ns
   * - top die
     - 2,641 um (6,974,881 um2)
     - 2,648 um (7,011,904 um2)
   * - top core
     - 1,940.64 x 1,939.14 um
     - 1,947.84 x 1,946.70 um
   * - top cells expected / placed
     - 408,876 / 408,305 um2
     - 408,956 / 408,772 um2
   * - top starting utilization, placed
     - 53.02%
     - 52.99%
   * - top setup at placement
     - \+0.35 ns (runs/017 build)
     - \+0.35 ns

The top's die is still set by 53% utilization (2,648.00 um, against 2,530 um from the west pads and 2,627.76 um from
the north SRAM row). The SRAM rows keep release 1.0's places by the data flow. Each row stays flush with its core
edge and each pair keeps its channel, so the 7.2 um that the core gained in height went to the middle band. There it
is less than the partition's 11.34 um of growth, and the gaps above and below the partition went from 94.17 um to
92.28 um. The 7.2 um gained in width went to the east end of the rows, where the channel between the line buffers
and the core edge grew from 77.9 um to 85.1 um.

.. list-table::
   :header-rows: 1

   * - channel
     - release 1.0
     - this run
   * - west (clock trunk)
     - 120 um
     - 120 um
   * - edge-bin and run-buffer channels
     - 100 um between halos
     - 100 um between halos
   * - line-buffer channels
     - 140 um between halos
     - 140 um between halos
   * - channel mouths
     - 45 um beyond the halos
     - 45 um beyond the halos
   * - SRAM rows to the partition, above and below
     - 94.17 um
     - 92.28 um
   * - line buffers to the east core edge
     - 77.9 um
     - 85.1 um

Checks of the placed databases:

::

    make utilization
    placid_rip: starting utilization 52.99% at placement, within 52.8 to 53.2%
    sort_network: starting utilization 52.94% at placement, within 52.8 to 53.2%
    utilization: PASS, placid_rip 52.99% and sort_network 52.94% starting at placement, within 53.0 +/- 0.2%;
    die 2648.0 um set by 53% utilization

On release 1.0's placed databases the same script fails (``sort_network 54.96% starting at placement, outside
53.0 +/- 0.2%``), and so does the partition's floorplan check (``54.96% of the core, target 53% (52.8 to 53.2%)``).
The tests ``tests/cases/utilization/run.sh`` (11 cases) and ``tests/cases/check_floorplan/run.sh`` (11 cases) build
copies of each level above and below the band and see both checks fail on them.
