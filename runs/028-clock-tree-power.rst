Clock-tree power recovery
=========================

Release 1.2 draws 42.71 mW on the workload at the typical corner, and 16.70 mW of it is clock-tree buffers
(table below, from signoff's instance table of the release run, runs/026). Every level of the leaf trees was built
from ``sg13g2_buf_16`` and ``sg13g2_buf_8``: 356 of the clocked ``clk_core`` leaf buffers were ``buf_16`` at
about 21 uW each, with 4.7 sinks a leaf against a fanout limit of 8. This run rebuilds the top's trees from the
smallest buffers that keep the slew, with the RTL, synthesis and placement of release 1.2, and judges each step at
the tree stage and at global route before any full route.

Record build
------------

Commit 4b0c24b was cloned with an empty build folder, and on it ran::

    make -j3 NUM_CORES=8 CLOCK_POWER_ACTIVITY=.../c12_build/signoff/placid_rip/activity/activity.tcl \
      views signoff-eco-layout build/placid_rip/place.def
    make release-compare
    signoff run signoff/sort_network.toml -j 6
    make -j2 signoff-placid_rip signoff-placid_rip_eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7

The activity file is that of release 1.2's release run (runs/026), for the flow's clock reports only. The flow took
3,297 s. The comparison passed: ``sort_network``'s netlist and DEF have release 1.2's SHA-256 (runs/026), and
the top's synthesized netlist (path-free) and placed DEF the reference hashes of runs/027. ``sort_network``
passed signoff with its figures of release 1.2, so its record stands. The top and the late change were recorded::

    SIGNOFF PASS placid_rip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS placid_rip_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``placid_rip``
     - ``placid_rip_eco``
   * - power on the workload (goal 36.0 mW)
     - 33.09 mW (42.71)
     - 32.97 mW (42.59)
   * - setup, slow, OCV
     - +0.286 ns (+0.381)
     - +0.287 ns (+0.382)
   * - hold, every corner
     - +0.076 ns (+0.070)
     - +0.079 ns (+0.070)
   * - clock slew, typical, register pins
     - 113 ps (116)
     - 113 ps (116)
   * - static IR drop
     - 0.30% (0.43%)
     - 0.30% (0.43%)
   * - cell area
     - 475,563 um2 (502,821)
     - 475,563 um2 (502,821)

Release 1.2's figures are in parentheses. A first record build, of 3253840, failed one item and was stopped (see
hold and delay cells below).

Power by class
--------------

``scripts/power_classes.py`` traces each clock's tree in the final netlist from its pad through buffers, clock
gates and the functional input of the test clock multiplexers, and sums signoff's ``power/instances.tsv`` by
class. The partition's row is its own signoff run. Release 1.2 (release run of a6a6fb4) against release 1.3
(record build of 4b0c24b):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - class
     - release 1.2: instances, mW
     - release 1.3: instances, mW
   * - ``clk_core`` tree buffers that the workload clocks
     - 775, 14.751
     - 799, 6.155
   * - ``clk_core`` tree buffers below the register file's clock gates
     - 192, 0.000
     - 192, 0.000
   * - ``pix_clk`` tree buffers
     - 104, 1.456
     - 104, 0.908
   * - ``vec_strobe`` tree buffers
     - 42, 0.391
     - 42, 0.129
   * - ``spi_sclk`` tree buffers
     - 11, 0.003
     - 11, 0.001
   * - dummy loads on the trees
     - 220, 0.095
     - 0
   * - all clock trees
     - 1,344, 16.696
     - 1,148, 7.194
   * - flip-flops and latches
     - 3,458, 10.050
     - 3,458, 9.929
   * - pads
     - 267, 7.630
     - 267, 7.630
   * - SRAMs
     - 10, 5.281
     - 10, 5.281
   * - other logic, fill, hold and wire buffers, clock gates
     - 133,514, 1.590
     - 136,598, 1.584
   * - ``sort_network`` (its own run)
     - 1.473
     - 1.473
   * - total (``power_mw``)
     - 42.713
     - 33.090

The trees fell by 9.50 mW and the chip by 9.62 mW. The flip-flops' clock-pin power fell by 0.12 mW although their
clock slew rose from about 44 to 92 ps at the typical corner on ``clk_core``. The other logic's instance count
includes the fill cells and the extra buffers of the shift mode's repair.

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

The record build (clean build of 4b0c24b) gives the same tree as step G, with one difference after the tree: the
shift mode's repair of the scan enable now takes the global route's margins (below). The flow's clock report at
each stage, ``clk_core`` over both levels and ``pix_clk``:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - stage, parasitics
     - trees, mW
     - insertion slow, ns
     - skew slow, ns
     - slew typical ``clk_core``/``pix_clk``, ps
     - SRAM pins typical, ps
     - partition pin typical, ps
   * - tree stage, placement estimate
     - 6.713
     - 3.224
     - 0.337
     - 100 / 98
     - 287
     - 31
   * - global route, after the second sizing
     - 8.003
     - 3.852
     - 0.715
     - 99 / 109
     - 276
     - 32
   * - final database, the flow's extraction
     - 7.196
     - 3.118
     - 0.438
     - 92 / 113
     - 151
     - 30
   * - release 1.2, final database, the flow's extraction
     - 16.693
     - 2.856
     - 0.284
     - 43 / 116
     - 177
     - 29

The sizing after the tree left 607 leaf buffers at ``buf_2``, 117 at ``buf_4`` and 6 at ``buf_8``; the session
on the global routes stepped up 104 more, leaving 574, 151 and 9 leaves and 277, 51 and 49 buffers above them. The
flow's tree power on the final database, 7.196 mW, is within 0.01 mW of the 7.19 mW that signoff's instance table
gives for the same trees (table above).

Hold and delay cells
--------------------

Hold and delay cells by stage, release 1.2 (release run) against the record build of release 1.3. The margins
are release 1.2's: 0.1 ns for the tree stage's and the shift mode's hold repair, 0.15 ns on the SRAM inputs after
the tree, 0.05 ns on the SRAM inputs on the routed database at the fast corner, and an SRAM clock lead of 0.15 ns.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - release 1.2
     - release 1.3
   * - tree stage, functional hold repair
     - 269
     - 367
   * - tree stage, SRAM input hold
     - 87 cells on 78 nets
     - 141 cells on 119 nets
   * - tree stage, shift-mode hold repair
     - 435
     - 317
   * - global route, shift-mode hold repair
     - 7
     - 24
   * - routed database, SRAM input hold at the fast corner
     - 0
     - 0
   * - delay buffers that balance taps, spines, partition and test clocks
     - 61
     - 85, 2 of them ahead of SRAM clock pins
   * - all
     - 859
     - 934

The SRAM inputs kept +0.104 ns of hold after the tree, and +0.138 ns (data), +0.159 ns (address) and +0.150 ns
(enables) after their repair, on the placement estimate. The first record build (3253840) failed one signoff item:
in the shift mode at the slow corner a ``buf_1`` of the scan enable's tree drove 332.9 fF on signoff's parasitics
against its limit of 300 fF, where the flow's own extraction read 299.6 fF. The shift session's ``repair_design``
had run on the placement estimate without margins. With the global route's margins (20% slew, 40% capacitance) it
inserted 724 buffers on 95 nets instead of 627 on 4, and the record build of 4b0c24b passed that item.

Worst paths
-----------

From signoff's reports of the record build's top (``placid_rip``):

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - check
     - slack
     - path
   * - setup, slow, func
     - +0.286 ns
     - ``u_run_buffer_0/u_macro`` (SRAM read) to ``u_merge/u_stream_b/entry_record[48]``, as in release 1.2 an
       SRAM read path (+0.381 ns there)
   * - hold, fast, shift
     - +0.076 ns
     - ``u_vector_rx/u_fifo/rd_gray[1]`` to ``u_vector_rx/u_fifo/u_rd_gray_sync/stage1[1]``, a crossing that
       the shift mode times on ``clk_core``
   * - hold, fast, func
     - +0.258 ns
     - ``u_line_reader/g_beam[0].u_pixel_fifo/u_rd_reset/stage2`` to the write side's Gray synchronizer

Not checked
-----------

The own checks (scan flush, chain file check, four-state run, clock report, flat timing, utilization, touch
count) were not run on the record build. The release run ran them on databases with the same SHA-256 (runs/029).
The step experiments were not routed beyond global route, except step G, whose final database gave the same flow
figures as the record build up to the shift mode's repair. The SRAM clock pins' slew is judged only against the
SRAMs' Liberty limit (476 ps at typical), not against 150 ps.
