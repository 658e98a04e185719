Hold margin at the SRAM inputs
==============================

Release 1.0's worst hold was +1.6 ps at the fast corner, from ``u_binner/write_data[1]`` to ``u_edge_bin_2``
``A_DIN[1]``, although the tree stage repairs hold to 0.1 ns. The kit's fast SRAM views are characterized at
-55 C while the cells are at -40 C, so these checks are also the least certain in the design. The aim is a worst
extracted fast-corner hold of at least +20 ps beyond the 50 ps uncertainty at every SRAM pin group, as sign-off
reports it.

Cause
-----

Two things took the margin away. The tree stage's global hold repair (``repair_timing -hold``, margin 0.1 ns) stops
with RSZ-0064 on the pixel outputs, whose hold the output stage sets later, so it does not finish every SRAM pin.
On the new top it left the groups at 0.102 to 0.104 ns on placement estimates, and in release 1.0 one edge bin's
``A_DIN[1]`` lower. Extraction then took about 0.1 ns off at the fast corner. In release 1.0 the edge bin's
``A_CLK`` arrived 71 ps after the launching register's clock there, because the SRAM clock lead is balanced from
slow-corner arrivals on placement parasitics, and its wire to the pin is long. The flow's own extraction also reads
these paths about 20 ps better than sign-off's, whose fast corner takes 0.88 of the nominal capacitance:
release 1.0's worst SRAM data hold was +0.022 ns on the flow's parasitics and +0.002 ns on sign-off's.

The SRAM clock pins were left on their leaf buffers. At placement they lead the registers at both corners
(the edge bins' ``A_CLK`` are the earliest pins of ``clk_core`` at the fast corner), so adding delay to balance them
at the fast corner would only take hold margin away, and they can't be made earlier without moving them up the
tree, which would lose the slow-corner lead that the SRAM read paths need. The margin is taken on the data side
instead, where the SRAM inputs have over 5 ns of setup slack.

Fix
---

* After the tree, every SRAM input pin of the three groups (data ``*_DIN``; address ``*_ADDR``; enables ``*_MEN``,
  ``*_WEN``, ``*_REN`` and the bit masks ``*_BM``) that is under 0.15 ns of hold at either corner gets delay cells
  (``sg13g2_dlygate4sd1_1``, up to three) in front of the pin alone, so that the net's other loads keep their setup
  slack. Setup at the pin must keep 0.5 ns.
* On the routed database after the timing ECO, a new stage extracts the wires and adds delay cells where a pin is
  under 0.05 ns at the fast corner: 20 ps of aim, and 30 ps for the extraction's difference from sign-off's. Each
  cell takes the place of fill nearest its pin, so no routed cell moves, and only the nets that lost an SRAM pin
  are routed again.
* ``make final`` and ``make sram-hold`` write the worst hold of each group of each SRAM in both modes at every
  corner, on the flow's parasitics or on sign-off's (``SRAM_HOLD_SPEF`` set to its parasitics folder).

In the record build of commit 5c6343b (:doc:`024-release-1.1`) the tree stage added 87 delay cells on 78 nets and
took the groups from 0.104, 0.105 and 0.103 ns to 0.146, 0.152 and 0.161 ns at placement. The routed stage then
read 0.111, 0.213 and 0.154 ns at the fast corner on the flow's parasitics and added nothing. Its insertion was
tried on a development build of commit f37f702 with the margin raised to 0.12 ns: it added one cell, placed it
21.7 um from its pin in fill, routed it with no router marker and no antenna violation, and took the worst data pin
from +0.103 to +0.146 ns (the next pin) on the flow's parasitics. A first version legalized the new cell with
every other cell held and filled the core again, which stopped the placer's checks and then took over ten minutes
in filler placement, so the cell now takes the place of fill.

Before and after
----------------

Worst hold of each group over all ten SRAMs, in ns, on sign-off's parasitics of each corner (``make sram-hold``
with the parasitics that ``signoff run --only timing`` wrote). The functional and shift modes give the same figures
at every pin. Before is release 1.0's database (runs/017, the same as runs/015), after is release 1.1's (the record build of
:doc:`024-release-1.1`, whose top the release run rebuilt unchanged).

.. list-table::
   :header-rows: 1

   * - group
     - before, slow
     - before, typical
     - before, fast
     - after, slow
     - after, typical
     - after, fast
   * - data
     - +0.107
     - +0.032
     - +0.002
     - +0.317
     - +0.186
     - +0.096
   * - address
     - +0.262
     - +0.140
     - +0.076
     - +0.593
     - +0.371
     - +0.211
   * - enables
     - +0.578
     - +0.325
     - +0.196
     - +0.531
     - +0.292
     - +0.161

Before, the data pins of two edge bins were under the aim at the fast corner (``u_edge_bin_2`` +0.002 and
``u_edge_bin_0`` +0.006 ns), and the next were ``u_line_buffer_1`` (+0.050), ``u_line_buffer_3`` (+0.054) and
``u_edge_bin_3`` (+0.056 ns).

After, the lowest group at the fast corner is the data of ``u_line_buffer_0`` at +0.096 ns, 76 ps beyond the aim,
and every edge bin's data is at +0.150 ns or more.
