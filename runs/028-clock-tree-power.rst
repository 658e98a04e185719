Clock-tree power recovery
=========================

Release 1.2 draws 42.71 mW on the workload at the typical corner, and 16.70 mW of it is clock-tree buffers
(table below, from signoff's instance table of the release run, runs/026). Every level of the leaf trees was built
from ``sg13g2_buf_16`` and ``sg13g2_buf_8``: 356 of the clocked ``clk_core`` leaf buffers were ``buf_16`` at
about 21 uW each, with 4.7 sinks a leaf against a fanout limit of 8. This run rebuilds the top's trees from the
smallest buffers that keep the slew, with the RTL, synthesis and placement of release 1.2, and judges each step at
the tree stage and at global route before any full route.

Power by class
--------------

``scripts/power_classes.py`` traces each clock's tree in the final netlist from its pad through buffers, clock
gates and the functional input of the test clock multiplexers, and sums signoff's ``power/instances.tsv`` by
class. The partition's row is its own signoff run. Release 1.2 (release run of a6a6fb4) against release 1.3
(record build of RECORD_COMMIT):

RECORD_CLASS_TABLE

How each step was judged
------------------------

The flow's clock report now runs after the tree (placement estimate) and after global route (the global routes,
read back from the route stage's segments file), one corner a session. It gives insertion, skew and clock-pin
slew, with register clock pins apart from SRAM and partition pins, and at the typical corner the power of every
clock's tree. The power reads the activity file that signoff wrote for the release 1.2 build
(``CLOCK_POWER_ACTIVITY``), and buffers whose names are new take the activity of their subtree's source, the
clock pad or, below a clock gate, the gate's output. On release 1.2's final database with its final SPEF the report
gives 16.693 mW for all trees, against 16.696 mW from signoff's table, and 0.000 mW below the register file's 52
closed and 12 nearly closed gates. At the clock's own activity those subtrees would count in full.

The hold cells are those that the tree stage's functional hold repair, the shift-mode repair after the tree and the
shift-mode repair after global route insert (margin 0.1 ns each), as in release 1.2.

Steps
-----

All runs start from release 1.2's placed database (the same ``place.odb``) at 4 threads. Figures at the tree stage
are on the placement estimate, those at global route on the global routes; insertion and skew are ``clk_core``'s
over both levels at the slow corner, the partition through its timing view; slew is at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 9 9 9 9 12 12

   * - step
     - trees, mW
     - insertion, ns
     - skew, ns
     - slew, register pins ``clk_core``/``pix_clk``, ps
     - slew, SRAM pins, ps
     - buffers in the trees
     - hold cells (tree, shift, route)
     - verdict
   * - release 1.2, tree stage
     - 16.52
     - 2.967
     - 0.262
     - 44 / 91
     - 314
     - 1,124 and 220 dummy loads
     - 269, 435, 7
     - reference
   * - release 1.2, global route
     - 17.60
     - 3.568
     - 0.708
     - 46 / 115
     - 305
     -
     -
     - reference
   * - A: ``buf_2`` leaves, ``buf_4`` levels, no dummy loads, 24 taps; tree stage
     - 6.56
     - 3.325
     - 0.317
     - 121 / 110
     - 287
     - 1,149
     - 348, 316, 6
     - slew too high at global route
   * - A, global route
     - 7.58
     - 3.944
     - 0.706
     - 132 / 171
     - 276
     -
     -
     - ``pix_clk`` over 150 ps
   * - B: as A with 12 taps; tree stage
     - 6.28
     - 3.482
     - 0.393
     - 129 / 110
     - 269
     - 1,018
     - 316, 331
     - insertion 0.16 ns above A
   * - C: as B, levels above the leaves at 0.11 ns; tree stage
     - 6.38
     - 3.459
     - 0.373
     - 129 / 110
     - 269
     - 1,016
     - 327, 323
     - insertion within 0.04 ns of the limit
   * - D: as C with 24 taps; tree stage
     - 6.70
     - 3.242
     - 0.332
     - 121 / 110
     - 287
     - 1,146
     - 384, 322
     - sizing judged ideal slews
   * - E: as D, clusters of up to 100 um; tree stage
     - 6.64
     - 3.418
     - 0.659
     - 149 / 98
     - 681
     - 1,160
     -
     - SRAM clock slew, skew
   * - G: as D, sizing on propagated clocks and again on the global routes; tree stage
     - 6.71
     - 3.224
     - 0.344
     - 100 / 98
     - 287
     - 1,148
     - 367, 316, 23
     - taken
   * - G, global route, after the second sizing
     - 8.03
     - 3.958
     - 0.821
     - 99 / 109
     - 276
     -
     -
     - taken
   * - H: as G with 18 taps; tree stage
     - 6.49
     - 3.109
     - 0.388
     - 100 / 98
     - 930
     - 1,027
     - 655, 290
     - SRAM clock slew, hold cells

Release 1.2's own figures at global route are far above its final ones (3.568 against 2.856 ns insertion on the
flow's extraction, 2.964 ns on signoff's parasitics), so each step was judged against release 1.2 at the same stage
rather than against the limits directly: step G's insertion at global route is 0.39 ns above release 1.2's, and
its skew 0.11 ns.

Steps A to D sized the buffers before the clocks were propagated. An ideal clock has no slew at the clock pins,
so the sizing judged only the few nets that the ideal clock does not reach, and the trees kept the tool's choice.
At global route step A's ``pix_clk`` reached 171 ps at typical on the pixel FIFOs' far synchronizers, whose
wires detour round the SRAMs. From step G on the sizing runs once the clocks propagate, and a session after global
route steps up the buffers whose loads exceed the limits on the routes (97 buffers there, 5 more in a second pass).
That session must be its own, because ``repair_design`` after a resize on global-route parasitics stops with
EST-0104.

Fewer, larger subtrees were tried twice. Twelve taps (steps B and C) cut about 130 buffers and 0.3 mW but put the
tree stage's insertion at 3.46 to 3.48 ns, about 0.23 ns above 24 taps, which at release 1.2's offset between
global route and final extraction would leave no margin under 3.5 ns. Eighteen taps (step H) put an SRAM's clock
pin on a leaf over 900 um away (930 ps at typical) and needed 655 hold cells at the tree stage against 367. The
release keeps 24 register taps and the gate tap, and the buffers fall with the dummy loads (220) instead.

Release 1.3's tree
------------------

RECORD_TREE

Hold and delay cells
--------------------

RECORD_HOLD

Worst paths
-----------

RECORD_PATHS

Not checked
-----------

RECORD_OPEN
