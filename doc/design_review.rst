Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and received only the requirements
and the plan. Each of them worked concrete cases through it, recomputed its budgets against the kit's Liberty and LEF
files, and reported only faults shown by a failing case. A second review of the plan later added the cases S1 to S5,
and a review of the closure and late-change plan after the first full pass added L1 and E1 to E5. E6 was added
when the late change was specified, E7 to E9 for release 1.1, from the open items of release 1.0, and G1 to G5 from
a review of the plan for release 1.2, and H1 to H5 from a review of the plan for release 1.3. The plan was changed as stated below, and each row names the test or run that
covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - At SORT_WIDTH 8 with 256 crossings on every line and the next facet bursting into the beam being read, each
       network pass stretches to about 453 cycles; with line-reader steals and run turnover a facet takes 8,260 of
       8,192 cycles.
     - The next line's network pass runs under the current last pass into the idle run buffer, and steals, drain and
       turnover are counted: about 6,700 cycles at width 8.
     - bench run ``workload``, ``FIGURE facet_cycles``
   * - R2
     - minor
     - An SOS 20 ps before a ``pix_clk`` edge is captured at that edge on one facet and at the next on another, so a
       count from the first edge after the SOS pin varies by one, which RTL simulation never shows.
     - The count starts at the edge at which the first stage captures SOS high; the interface document states the
       one clock of jitter at the pin.
     - bench run ``sos_phase``, ``FIGURE sos_extra_clocks`` and ``sos_extra_spread`` in every run that exposes a
       facet
   * - R3
     - serious
     - A vector soft reset alone with two records queued restarts the write pointer while the reader pops 11 records,
       9 of them stale; a stale end-of-facet record closes the facet early. A readout reset alone replays three old
       words and shifts every later line by 192 pixels.
     - Each asynchronous FIFO resets as a unit, neither side reopens until it has seen the other side's release, and
       the partial facet is dropped and flagged.
     - bench runs ``reset_vector`` and ``reset_readout``
   * - R4
     - serious
     - ``laser_en`` from a core register with the interlock through a two-stage synchronizer takes 17.4 ns plus pads
       against the 8.0 ns bound, does nothing with ``clk_core`` stopped, and follows scan data in ``shift``.
     - ``laser_en`` is one gate of the enable register, the raw ``interlock`` and NOT ``test_mode``, bounded pad to
       pad; the synchronized copy only sets status and ``irq``.
     - bench run ``interlock``; timing of ``interlock`` to ``laser_en``; ``laser_en`` low in the scan flush
   * - R5
     - serious
     - ``rst_n`` released with ``spi_sclk`` idle leaves an SPI reset synchronizer without an edge, so the first bits
       of the first frame land in logic still in reset.
     - No ``spi_sclk`` synchronizer; the shift logic is cleared while ``spi_cs_n`` is high or ``rst_n`` low, with a
       least ``spi_cs_n`` lead of 50 ns; the core drops requests while in reset.
     - bench run ``spi_lead``
   * - R6
     - serious
     - A chain passing through a reset synchronizer or a soft-reset bit fires an asynchronous reset while shifting
       and clears the rest of the chain.
     - Reset synchronizers pass ``rst_n`` straight through in ``test_mode``, soft resets are held off, ``rst_n`` is
       high in ``shift``.
     - own scan flush of the final netlists, every chain (runs/011, runs/012)
   * - R7
     - serious
     - Start delays written before ``pix_clk`` runs never reach the held-in-reset pixel domain, later writes are
       dropped, and every line starts at delay 0 while readback shows the table.
     - The table's only copy is in the core; the readout fetches each facet's delays ahead of its SOS and facet 0's
       again at ``index``.
     - bench run ``delays``
   * - R8
     - serious
     - With two chains in ``sort_network`` each of them is 44% over the mean of eight, so the 10% balance fails.
     - Four chains in the partition, each joined into one top chain.
     - floorplan and scan check, chain lengths
   * - R9
     - serious
     - A core sized from (SRAMs + cells) / 0.53 ignores that the partition counts by its outline, giving 61.6%, and
       the north row leaves 2 um at a 1.80 mm core.
     - The partition is sized first; the die is the largest of the pad ring, the SRAM rows with their channel
       mouths, and 53% of cells, SRAMs and partition outline.
     - floorplan check of utilization, halos and channel widths
   * - R10
     - serious
     - An H-tree at a 1.90 mm core has its root inside ``sort_network`` and its four first-level nodes inside SRAMs.
     - A trunk down the west channel and spines along the north channel, middle band and south channel.
     - own clock report after the tree and on the final netlists, every corner (runs/011, runs/012)
   * - R11
     - minor
     - 15 east pads span 1,200 um against an 895 um band between the line-buffer pairs, and the 9 south signal pads
       need 720 um against a 250 um gap.
     - The pixel pads are contiguous in the middle of the east side with supplies outside; south nets route along
       the core margin.
     - floorplan check of pad order and sides

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A late facet whose first two beams' pixel FIFOs hold data at SOS while the others are empty starts two beams
       now and two at the next SOS, which then stay a facet behind.
     - Line buffers hold whole facets in two slots; the readout samples one facet-ready flag per SOS, and if it is
       low all beams stay blank, UNDERRUN is set and the facet waits for the next SOS.
     - bench run ``underrun``
   * - S2
     - serious
     - With ``clk_core`` stopped, a short interlock opening drops ``laser_en`` and raises it again, because only the
       clocked copy clears the enable bit; status and ``irq`` never see it.
     - An open interlock clears the enable register through its asynchronous reset and is held in a reset
       synchronizer on ``clk_core`` until the clock runs, blocked in ``test_mode``. Status and ``irq`` see it
       through a two-stage synchronizer.
     - bench run ``interlock``
   * - S3
     - serious
     - After a readout reset the facet count restarts at 0 while the polygon is at facet 6, so up to 15 facets use
       another facet's start delays until ``index``.
     - After every readout reset nothing is exposed until ``index`` has been seen and facet 0's fetch has completed;
       ``index`` must lead facet 0's SOS by at least 250 ns and six pixel clocks.
     - bench run ``reset_readout``
   * - S4
     - serious
     - A vector reset after 600 of a facet's crossings leaves the server and the binner without an agreed point to
       resume, so a facet is closed with 424 crossings and filled wrongly.
     - After any reset of the vector path the binner discards records up to and including the first end-of-facet
       record, and the server sends one before each new start.
     - bench run ``reset_vector``
   * - S5
     - serious
     - A raster soft reset with 5 records of a 16-record block inside the network leaves them there, and the next
       line's first block completes with 5 stale crossings.
     - ``sort_network``'s ``rst_n`` is the raster reset, ``rst_core_n`` combined with the registered raster soft
       reset, the soft term held off in ``test_mode``.
     - bench run ``reset_raster``

Closure and late-change review
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - serious
     - The die was the largest of pads, SRAM row and utilization: the north row with a 120 um west channel, 20 um
       halos and two 60 um mouths needed a 1,977.76 um core, so the die was 2,680 um at 50.98% instead of
       2,643 um at 53%, while utilization sets the outline unless the west pads do.
     - The die comes from 53% of the cells expected at placement; the row fits with 45 um mouths and the edge
       bins of a row 20 um apart; the die-area goal (6.95 to 7.00 mm2) is locked.
     - floorplan check at placement (53.02%), signoff goal ``die_area_um2`` (runs/012)
   * - E1
     - serious
     - The inversion bits were placed in CONTROL, where every write sets every field. The recovery write 0x0003, or
       the write of 0x0001 that enables the laser again after an interlock opening, clears them, and later facets
       are exposed positive on negative resist.
     - The bits have a register of their own, POLARITY at 0x06, which CONTROL writes, soft resets and interlock
       openings leave as it is; only the chip reset clears it.
     - ECO bench runs ``polarity_recovery`` and ``polarity_interlock`` (signoff bench of ``placid_rip_eco``,
       runs/017)
   * - E2
     - serious
     - A polarity write during line 1 of a facet, under a rule that applies it per line, leaves beam 0 positive and
       turns beams 1 to 3 negative within one facet, and nothing shows which facet changed.
     - The four bits are copied once per facet when the span fill takes line 0, and all four lines use the copy.
       The spares are sized for the copy (12 flip-flops).
     - ECO bench run ``polarity_facet`` (runs/017)
   * - E3
     - serious
     - The release ran ``make signoff`` before the ECO, and ``--release`` runs none of the project's own scripts, so
       the clock report, flat timing, scan flush, four-state run and touch count would never run on the ECO
       database. CI ran no ECO level, so a bench change that breaks the eco/ patch would go unseen.
     - ``make signoff`` includes the ECO level and runs the own checks on it. CI applies both patches first and
       runs the ECO level's lock, design and bench checks and ``--early``.
     - ``make signoff`` record at release (runs/017), CI target ``ci``
   * - E4
     - serious
     - The four Metal3 shorts at the partition's clock pin came back whenever the router ran again on the routed
       top, because the top's double-width clock wire was wider than the 0.2 um pin under the obstruction. A fix
       that kept only the timing ECO's router off the net would let them return in the late change's session.
     - The partition's clock pin is 0.84 um high and 1.44 um deep, so that the double-width wire lands inside it.
     - signoff routing after the timing ECO and after a trial router session with every net at the partition
       routed again (runs/012)
   * - E5
     - serious
     - A closure target missed three times, by the outline or by a tool fault, would leave no signed-off database,
       so the late change, hand-off and release could never start.
     - They go on from the best routed database, with the open rows carried into the ECO level's pending list, and
       the README then says that the design is not signed off.
     - release record (runs/017)
   * - E6
     - serious
     - An inversion placed at the pixel outputs, after the readout, would turn every blanked pixel of an inverted
       beam on: before the start delay, after the line and through an underrun, and the resist would be exposed
       outside the image.
     - The inversion acts on the span fill's words before the line-buffer write port, so the readout's blanking
       and ``laser_en`` are the same in either polarity.
     - ECO bench runs ``polarity_workload`` (beams 0 and 2 inverted, start delays up to 120 pixel clocks),
       ``polarity_interlock`` (interlock opened in mid-line with beams 1 and 2 inverted) and
       ``overflow+underrun+interlock``, whose underrun test runs with every beam inverted (runs/017)

   * - E7
     - serious
     - The top's die-area goal (6.95 to 7.00 mm2) was set from the partition's outline at RTL freeze, when
       ``sort_network`` was sized at 53% of its synthesized cells and placed at 54.96%. A partition at 53% placed
       takes the die to 2,648 um (7.012 mm2), so both levels could not meet 53% together (runs/019), and the
       partition's floorplan check, at 51% to 61%, let 54.96% pass CI.
     - The goal spans both levels at 53.0 +/- 0.2% (6.99 to 7.035 mm2). The partition is sized from its expected
       placed area, its floorplan check allows 0.2 points either way, and the utilization script judges both
       levels on their placed databases.
     - floorplan check and ``make utilization`` at placement (52.94% and 52.98%), signoff goal ``die_area_um2``
       (runs/020, runs/024)
   * - E8
     - serious
     - Hold at the SRAM inputs was +1.6 ps at the fast corner in release 1.0, on ``u_binner/write_data[1]`` to
       ``u_edge_bin_2`` ``A_DIN[1]``, although the tree stage repairs hold to 0.1 ns. The global hold repair stops
       on the pixel outputs before these pins reach the margin, and extraction took another 0.1 ns at the fast
       corner, where the kit's SRAM views are characterized at -55 C against the cells' -40 C.
     - After the tree, every SRAM input pin gets 0.15 ns of hold at placement by delay cells in front of the pin
       alone. On the routed, extracted database a second pass adds cells where a pin is under 0.05 ns at the fast
       corner. The SRAM inputs have over 5 ns of setup slack.
     - SRAM hold report of each pin group, both modes, every corner (runs/021, runs/024)
   * - E9
     - moderate
     - The late change of release 1.0 added six antenna diodes in place of fill cells, so it was not metal-only.
       They went on ``fill_line_beam[1]``, a merge register's output that the change takes to the spare cluster,
       and on ``lb_write_image[2]`` and ``[6]`` at the line reader's muxes.
     - 28 spare antenna diodes: 12 spread through the spare cluster and 16 beside the register file's read-data,
       data and strobe registers and the merge's fill-line registers. The ECO takes the free spare nearest a
       net's violating pins within 20 um, and adds a new diode only where none is that close, which its report
       names.
     - late change's report (runs/022, runs/024)

The testbench compares the pixel outputs in every pixel clock, so these runs check that an inverted beam sends 0
wherever the readout blanks it. The overflow and interlock tests of the last run start from a power-up reset and
leave every beam positive.


Release 1.2 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - A first rule took a link only where the launching flop's clock arrives no later than the new flop's, which
       is the late-capture case that eats hold. The worst shift hold at the fast corner in release 1.1 is
       +0.070 ns on a Q-to-SCD link whose capture clock is 0.195 ns late, against 0.322 ns of skew, one
       ``buf_1`` adds only about 50 ps there, and the ECO session read only the functional constraints with
       ``scan_en`` at 0, so it could not see shift hold on SCD.
     - Links in which neither hop has a capture clock later than its launch clock come first. Each hop keeps
       0.1 ns of shift hold at the fast corner in the ECO's own session, which holds the shift constraints. No link
       needs a lockup latch.
     - ECO report of each link's hold on the placement estimate and on the flow's extraction (runs/025); flat
       timing of each link at every corner on signoff's parasitics, and signoff hold in the shift mode (runs/026)
   * - G2
     - serious
     - Release 1.1 leaves about 3 of 12 ``buf_1`` and 1 of 12 ``mux2_1`` free. Scan enable for eight SCE pins
       takes one or two buffers, and hold delay on up to 16 links more, so new cells would go in and the change
       would not be metal-only.
     - The spares were counted before the run, with free ``xor2_1`` (28) and inverter pairs as reserve. The scan
       enables join existing nets of the scan enable's tree with room under the fanout limit, and no link needed
       hold delay, so the stage takes no spare and adds no cell.
     - ECO report: spares free by type, new cells 0 (runs/025, runs/026)
   * - G3
     - serious
     - The stitch order runs in bands across the core, so the 64 ``lb_wdata`` registers lie on one or two chains.
       One new flop per chain puts most B registers outside the ``[frozen]`` exceptions, and the logic check fails
       on their moved SCD.
     - Only ``lb_wdata`` registers are taken as B, and several new flops may go into one chain. All eight went
       into chain 4 (628 shift clocks against a mean of 621), so the exceptions need no new name.
     - signoff ``frozen`` at the ECO level (runs/026)
   * - G4
     - medium
     - A chain file with no clock edge per cell mispredicts every bit after the first falling-edge vector
       register, which shares a shift slot with the flop before it. A check that only reads internal Q pins misses
       an error at the chain's tail (scan-out buffer, ``test_mode`` output mux, pad).
     - The file gives each cell's clock edge and shift slot. The check also unloads each chain and compares the
       bits at the file's scan-out port, and holds the file's pad to the netlist.
     - own scan chain check on the three final netlists, seen failing on a swapped pair, a wrong length, a wrong
       edge and a wrong scan-out pad (tests/cases/scan_chain_check, runs/025)
   * - G5
     - medium
     - The record check compares figures within 2%, ``[frozen]`` compares the ECO with the same build's top, and
       the release 1.1 manifest has no DEF hash, so nothing showed that the top and the partition are unchanged. A
       clean rebuild of release 1.1 reproduced every netlist's SHA-256 and no GDS's.
     - The release run compares the netlist SHA-256 of ``placid_rip`` and ``sort_network`` with release 1.1's
       manifest and fails on a difference. The manifest gains the DEF hash and date-free hashes of GDS and SPEF.
     - release record (runs/026)


Release 1.3 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - 64 of the 92 clock roots are the register file's clock gates. The 192 buffers below them (176 ``buf_16``)
       draw nothing on the workload, because the gates stay closed, but a power report of the clock network at
       the clock's own activity counts about 3.8 mW for them. Shrinking them would show about 2.7 mW of saving at
       the tree stage that ``power_mw`` never sees.
     - The flow's clock report gives each tree's power at the typical corner with the activity that signoff wrote
       for a release 1.2 build, and without such a file it leaves the subtrees below the register file's gates
       out. The gated trees have a row of their own in the flow's report and in the power table by class.
     - tree power at the tree stage and at global route against signoff's ``power_mw`` of the routed build
       (runs/028)
   * - H2
     - medium
     - The tree row of the first estimate held every ``buf_16`` and ``buf_8``, the ``pix_clk``, ``vec_strobe``
       and ``spi_sclk`` trees included (2.09 mW). At 36.0 mW all trees must come to 9.9 mW, and ``buf_2`` leaves
       alone give about 35.8 mW, 0.2 mW of margin before added hold cells.
     - The power table splits the trees by clock, and the sizing rule covers every clock's tree. The budget for
       all trees is 9.0 mW, and the levels above the leaves are sized down as well as the leaves.
     - signoff ``power_mw`` and the power table by class (runs/028, runs/029)
   * - H3
     - medium
     - ``CTS_BUF_LIST``, ``CTS_ROOT_BUF`` and the cluster settings sit in the settings that ``sort_network`` also
       reads, so changing them there would rebuild the partition's tree and change its netlist, its DEF and the
       internal latency that the top balances against. The split and reach buffers took the first entry of the
       buffer list, so a list that starts at ``buf_2`` would make the 14 split buffers, each driving 8 tree
       buffers over about 200 um, ``buf_2``.
     - The top's buffer lists are set in the top's flow configuration alone. The split, reach and delay buffers
       have settings of their own (``CLOCK_SPLIT_BUF``, ``CLOCK_REACH_BUF``, ``CLOCK_DELAY_BUF``), and the sizing
       step then fits every one of them to its load.
     - release comparison of ``sort_network``'s netlist and DEF with release 1.2's (runs/029)
   * - H4
     - medium
     - The release run compared the top's netlist with release 1.1's and would fail on the new tree. The record
       check holds ``power_mw`` within 2% of 42.71 mW. No recorded hash showed that synthesis and placement are
       unchanged.
     - The comparison checks ``sort_network``'s netlist and DEF against release 1.2's manifest, and the top's
       synthesized netlist and placed DEF against hashes taken once from a clean release 1.2 build. The top and
       the late change are recorded again.
     - reference hashes (runs/027), release record (runs/029)
   * - H5
     - medium
     - The flow's clock report gave a worst ``clk_core`` slew of 314 ps at typical at the tree stage and 177 ps on
       the final database, counting SRAM and partition clock pins, while signoff's clocks check reads 116 ps on
       register clock pins. Judged at 150 ps on the flow's figure, release 1.2 itself would fail.
     - The flow's clock report and the own clock report give the slew on register clock pins apart from the SRAM
       and partition clock pins. The own report judges register pins against 150 ps at the typical corner and
       every clock pin against its Liberty limit.
     - signoff ``clocks``, own clock report (runs/028, runs/029)
