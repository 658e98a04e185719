Partition at 53% placed against the die-area goal
=================================================

``sort_network`` was sized at 53% of its synthesized cells, so its placed core starts at 54.96% (runs/015), which
misses the specification's 53% starting utilization. The top's die counts the partition by its outline, so a
larger partition takes the die up by almost twice its own growth. This run measured how far, on commit e6e027b
with only the utilization settings changed in a scratch copy: synthesis, floorplan and placement of both levels at
4 threads, without routing.

The partition was sized at 51.0% of its synthesized cells, which placed it at 52.92%, inside 53 +/- 0.2:

::

    sort_network: die 613.44 x 619.92 um, core 603.84 x 604.80 um
    utilization_pct              52.92

The top's floorplan then took its die from 53% of the expected placed area, and again at 53.1%:

.. list-table::
   :header-rows: 1

   * - top setting
     - partition outline
     - top expected
     - die side
     - die area
     - goal 6.95 to 7.00 mm2
   * - 53% (signed off, runs/015)
     - 601.92 x 608.58 um, 54.96% placed
     - 53.00% (53.02% placed)
     - 2,641 um
     - 6.975 mm2
     - met
   * - 53%
     - 613.44 x 619.92 um, 52.92% placed
     - 53.00% (52.99% placed)
     - 2,648 um
     - 7.012 mm2
     - missed by 0.17%
   * - 53.1%
     - 613.44 x 619.92 um, 52.92% placed
     - 53.16%
     - 2,646 um
     - 7.001 mm2
     - missed by 0.02%

The die side is rounded up to the 1 um die grid. The goal holds only with the top at about 53.22% or more (a core
of at most 1,944.84 um), so both targets can't be met together. The die-area goal was set at RTL freeze from the
partition's outline of that time. The signed-off outline is kept, and signoff/pending keeps the partition's
utilization as an open item of the project's own, with 54.96% as its best figure. Nothing in this run was routed
or signed off.
