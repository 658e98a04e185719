Integration notes
=================

placid-rip is a 59-pad chip in IHP SG13G2 for a 100-lead QFP. Its top, ``placid_rip``, holds the pad ring, the
logic, ten SRAMs and one hardened partition, ``sort_network``. Two chip databases are delivered with the same pads
and outline: ``placid_rip``, the signed-off chip, and ``placid_rip_eco``, the same layout with the per-beam image
inversion added as an ECO. Both pass signoff in release 1.4 (runs/030). These notes are for the chip integration,
the board and the software that bring placid-rip into an imager. The behaviour at the pins is in the interface
document, and the plan is in the specification.

Die and pad ring
----------------

The die is 2,648 x 2,648 um (7.012 mm2) with a core of 1,947.84 x 1,946.70 um (runs/030). The GDS of each chip
database contains the kit's seal ring round the die and its fill in the design's top cell: the kit's metal fill,
then the project's own metal fill in the windows that the kit's fill leaves under density, then Activ and GatPoly
fill. DRC and LVS are clean on both chip databases (runs/030).

The pad cells are 80 um wide and 180 um deep. A 70 x 70 um bond pad sits outside each pad cell, with its centre
105 um from the die edge. Corners are ``sg13g2_Corner`` cells, and the gaps between pads are closed with the
kit's I/O fillers (``sg13g2_Filler200`` to ``sg13g2_Filler10000``), so the I/O supply rails run round the whole
ring by abutment.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - pads
     - cell
     - use
   * - signal inputs
     - ``sg13g2_IOPadIn``
     - inputs, clocks included
   * - signal outputs
     - ``sg13g2_IOPadOut16mA``
     - outputs, ``pix_clk_out`` included
   * - ``vdd``, ``vss``
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - core supply and ground
   * - ``iovdd``, ``iovss``
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - I/O supply and ground of the pad ring

Supplies
~~~~~~~~

Each side has a ``vdd``, ``vss``, ``iovdd`` and ``iovss`` pad, and all sixteen must be connected. The four
``vdd`` and four ``vss`` pads join a core ring on TopMetal1 and TopMetal2, which feeds the grid.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - rail
     - nominal
     - slow corner
     - fast corner
     - typical corner
   * - ``vdd`` (core)
     - 1.2 V
     - 1.08 V, 125 C
     - 1.32 V, -40 C
     - 1.2 V, 25 C
   * - ``iovdd`` (I/O)
     - 3.3 V
     - 3.0 V
     - 3.6 V
     - 3.3 V

Setup is signed off at the slow corner, hold at the slow and fast corners, and power and clock slew at the typical
corner. The pad Liberty views are ``sg13g2_io_slow_1p08V_3p0V_125C``, ``sg13g2_io_typ_1p2V_3p3V_25C`` and
``sg13g2_io_fast_1p32V_3p6V_m40C``.

Static IR drop on the signed-off top is 0.274% (3.3 mV) on VDD and 0.296% (3.6 mV) on VSS, against 2.0%, and
0.034% inside the partition on each rail, against 1.0% (runs/030).

Power
~~~~~

The chip draws 32.95 mW at the typical corner on the workload of the top-level testbench (all four beams at 256
crossings a line over several facets), with the partition's own 1.47 mW (signoff power, runs/030). The table
divides it by class. It groups signoff's instance power table with ``scripts/power_classes.py``, which traces each
clock's tree from its pad (``make power-classes``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - class
     - instances
     - mW
   * - ``clk_core`` tree buffers that the workload clocks
     - 808
     - 6.09
   * - ``clk_core`` tree buffers below the register file's clock gates
     - 192
     - 0.00
   * - ``pix_clk``, ``vec_strobe`` and ``spi_sclk`` tree buffers
     - 100, 38, 11
     - 0.84, 0.14, 0.00
   * - flip-flops and latches
     - 3,463
     - 9.93
   * - pads, with bond pads, corners and pad fillers
     - 267
     - 7.63
   * - SRAMs
     - 10
     - 5.28
   * - other logic, hold and wire buffers, clock gates, fill cells
     - 136,571
     - 1.57
   * - ``sort_network``, its own run
     - 30,489
     - 1.47
   * - total
     - 
     - 32.95

The tree buffers below the register file's 64 clock gates draw nothing on the workload, because the register file
is written only before the facets start. A write during exposure clocks one gate's subtree for one cycle.
The pads' share is the output pads driving the board's 5 pF at the pixel and status rates, and it follows the
board load.

Pad order
~~~~~~~~~

The pads run from west to east on the north and south sides and from south to north on the east and west sides.
The hand-off pin list gives the pads in that order, each with its cell, the centres of the pad and of its bond
pad, its direction and its function in each mode (see `Hand-off files`_).

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - side
     - signal
     - supply
     - order
   * - north
     - 4
     - 4
     - ``clk_core`` (westmost), ``rst_n``, ``scan_en``, ``test_mode``, then ``iovdd``, ``vdd``, ``vss``, ``iovss``
   * - east
     - 11
     - 4
     - ``iovdd``, ``vdd``, the 11 pixel pads from ``pix_data[0]`` to ``pix_data[7]``, ``vss``, ``iovss``
   * - south
     - 9
     - 4
     - ``iovdd``, ``vdd``, the SPI and control pads from ``spi_sclk`` to ``laser_en``, ``vss``, ``iovss``
   * - west
     - 19
     - 4
     - ``iovdd``, ``vec_ready``, ``vec_valid``, ``vec_data[7:0]``, ``vdd``, ``vss``, ``vec_strobe``,
       ``vec_data[15:8]``, ``iovss``
   * - total
     - 43
     - 16
     -

Board
~~~~~

The outputs are timed into 5 pF. That load is above the output pad's Liberty limit of 2.1 pF but inside its delay
tables, which reach 15 pF, so the timing holds for a board load of up to 5 pF. The inputs are timed as driven by an
``sg13g2_buf_4``.

``test_mode`` and ``scan_en`` must be tied low in the imager. ``pix_clk_out`` leaves the chip with the pixel data
and is the clock that the modulator driver must use to sample ``pix_data`` and ``pix_line_valid``. ``laser_en`` is
the only enable of the laser that the chip drives, and it falls through one gate when ``interlock`` falls, with or
without clocks.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 14 34

   * - clock
     - pad
     - frequency
     - period
     - note
   * - ``clk_core``
     - north 1
     - 115 MHz
     - 8.695 ns
     - must run for registers, rasterizing and the interlock status, and runs at 25 MHz (40 ns) in scan shift
   * - ``pix_clk``
     - east 7
     - up to 100 MHz
     - 10.0 ns
     - may start after reset, and the readout waits for it. It is forwarded as ``pix_clk_out`` on east 8
   * - ``vec_strobe``
     - west 14
     - 50 MHz, data on both edges
     - 20.0 ns
     - runs while the data server sends, and may stop low as the interface document's Transfer section allows
   * - ``spi_sclk``
     - south 3
     - up to 10 MHz
     - 100.0 ns
     - runs only inside frames

The four clocks are asynchronous to each other, and so are ``sos``, ``index``, ``interlock`` and ``rst_n``. The
constraints bound the crossings between clocks and the asynchronous inputs by a maximum delay of 8.0 ns and
check no hold on them.

The port budgets are set at the pins in the functional constraints. The worst slack of each is taken from the
hand-off timing reports of runs/030, over the slow, typical and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 16 22 32 30

   * - interface
     - ports
     - budget
     - worst slack
   * - vector input
     - ``vec_data[15:0]``, ``vec_valid``
     - 4.5 ns max, 1.0 ns min input delay after each ``vec_strobe`` edge
     - setup 0.557 ns (``vec_data[5]``, slow), hold 0.561 ns (``vec_data[1]``, slow)
   * - vector ready
     - ``vec_ready``
     - 8.0 ns max, 0 ns min output delay to ``vec_strobe``
     - setup 5.143 ns (slow), hold 1.991 ns (fast)
   * - pixel output
     - ``pix_data[7:0]``, ``pix_line_valid``
     - 4.0 ns max, -1.0 ns min output delay to ``pix_clk_out``
     - setup 0.501 ns (``pix_data[0]``, slow), hold 0.188 ns (``pix_data[4]``, fast)
   * - SPI input
     - ``spi_mosi``
     - 40 ns max, 0 ns min input delay to ``spi_sclk``
     - setup 54.712 ns (slow), hold 1.142 ns (fast)
   * - SPI output
     - ``spi_miso``
     - 45 ns max, 0 ns min output delay to ``spi_sclk``
     - setup 47.539 ns (slow), hold 2.225 ns (fast)
   * - asynchronous
     - ``rst_n``, ``sos``, ``index``, ``interlock``, ``spi_cs_n``, ``irq``, ``laser_en``
     - 8.0 ns max delay from or to the pad, and 8.0 ns from ``interlock`` to ``laser_en``
     - 1.409 ns (``interlock`` to ``laser_en``, slow)

The ``spi_miso`` slack is large because the chip launches each bit one ``spi_sclk`` period before the edge at
which you sample it.

The tree of ``clk_core`` must reach the registers and SRAM clock pins of both levels within 3.5 ns of the pad, with
a skew of at most 0.6 ns, at each corner. The project's clock report measures it on the extracted netlists of
both levels (runs/030).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - corner
     - insertion
     - skew
   * - slow
     - 3.169 ns
     - 0.442 ns
   * - typical
     - 2.008 ns
     - 0.282 ns
   * - fast
     - 1.351 ns
     - 0.192 ns

The partition
-------------

``sort_network`` is a block of 612.96 x 619.92 um, placed unrotated with its lower left corner at (1,017.12,
1,023.36) um, near the centre of the core (runs/030). Its inputs (``clk_core``, ``rst_n``, ``in_valid``,
``in_last``, ``in_record``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``) are on Metal3 on its west edge, and its
outputs (``out_valid``, ``out_run_last``, ``out_line_last``, ``out_record``, ``scan_out[3:0]``) on Metal4 on its
south edge. Its supply pins are its TopMetal1 straps, which the top joins from TopMetal2. The abstract blocks
Metal1 to TopMetal1 over the whole outline, so the top routes only its TopMetal2 straps across it.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - view
     - file
     - written from
   * - LEF
     - ``sort_network.lef``
     - the routed database, in the slow session. It must equal the placed abstract with which the top was
       floorplanned, or make stops
   * - Liberty
     - ``sort_network_slow.lib``, ``sort_network_typ.lib``, ``sort_network_fast.lib``
     - the routed database and the flow's extraction of it, one corner a session, because with several corners
       loaded each view gets the slow clock-to-output times
   * - GDS
     - ``final.gds``
     - the routed database
   * - netlist
     - ``final.v``
     - signoff's export of the routed database, which holds the antenna diodes, so it matches the SPEF
   * - SPEF
     - one file per corner
     - signoff's extraction, as signoff timed it

The Liberty views state the partition's clock tree latency from its ``clk_core`` pin to its registers, with
the source latency set to zero (runs/030).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - corner
     - shortest
     - longest
   * - slow
     - 1.071 ns
     - 1.291 ns
   * - typical
     - 0.695 ns
     - 0.834 ns
   * - fast
     - 0.481 ns
     - 0.590 ns

The top's clock tree stage reads the slow figures and puts delay buffers ahead of the partition's clock pin, until
the middle of the partition's register arrivals (the arrival at the pin plus the latency in the view) reaches the
latest middle arrival of the top's spines. The top is therefore balanced to these figures alone. If you rebuild the
partition its views change, and make builds the top's clock tree again. The clock pin is 1.44 um deep and 0.84 um
high on Metal3, so that the top's double-width trunk wire (0.4 um) lands inside it.

The three Liberty views are timed on the flow's single extraction of the routed partition, made with the kit's
rules, so they differ only in cell delays. The top's signoff times the partition through these views. Both levels
are also timed flat with signoff's parasitics of each corner, which gave setup +0.177 ns and hold +0.061 ns
(runs/030).

Start-up
--------

1. Hold ``rst_n`` low while the supplies come up and for at least 20 ns, then release it with ``clk_core``
   running. The release reaches each clock domain through a two-stage synchronizer on that domain's clock.
2. Write the start delay table (addresses 0x40 to 0x7F). ``pix_clk`` need not run yet. You can start an SPI frame
   as soon as ``rst_n`` is high, as long as ``spi_cs_n`` falls at least 50 ns before the first ``spi_sclk`` edge. If
   ``spi_cs_n`` was low during the reset, raise it before the first frame, because the chip ignores a frame that
   was under way while ``rst_n`` was low (see the interface document, SPI port).
3. In ``placid_rip_eco`` only, write POLARITY (address 0x06) before the first facet is sent (see `Image polarity`_).
4. Write IRQ_ENABLE as needed.
5. Have the data server send an end-of-facet record, then the first facets. The chip discards records up to and
   including the first end-of-facet record after ``rst_n`` and after any reset of the vector input.
6. Start the polygon. ``index`` must come at least 250 ns and at least six pixel clocks before facet 0's SOS. The
   first exposure follows the first ``index`` and the SOS after it, and an SOS before then is ignored.
7. Once STATUS.INTERLOCK_CLOSED reads 1, write CONTROL with LASER_ENABLE set (0x0001). A write of LASER_ENABLE
   while the interlock is open, or within two core clocks of its closing, is ignored.

After an interlock opening, STATUS.INTERLOCK_OPENED is set and LASER_ENABLE is cleared. Clear the status bit and
write LASER_ENABLE again once the loop is closed.

Image polarity
--------------

The late-change database ``placid_rip_eco`` adds the register POLARITY at address 0x06, which the POLARITY section
of the interface document describes. In its field INVERT (bits 3 to 0), bit b set to 1 inverts beam b for
negative resist. The reset value is 0, every beam positive. Only the chip reset clears it. CONTROL writes, the
soft resets and interlock openings leave it as written, so the recovery writes below keep the polarity.

A write reaches the next facet that the span fill starts, and all four lines of a facet use the same bits. The span
fill works ahead of the exposure, so write POLARITY before the server sends the first facet that must change.

The signed-off database ``placid_rip`` does not have the register. There 0x06 is an unused address, which reads 0
and ignores writes, and every beam stays positive. Both databases read the same ID.

Recovering from errors
----------------------

Write 1 to a reset bit of CONTROL to restart one part of the chip, and keep bit 0 at its intended value in the same
write (0x0003 restarts the vector input and keeps the laser enabled).

* A vector input reset drops the facet being received and sets STATUS.FACET_DROPPED if it held a crossing. The
  server must send a new end-of-facet record before the next facet. ``vec_ready`` returns high within six strobe
  periods of the reset's end, provided ``vec_strobe`` runs.
* A raster reset drops the facets that were waiting to be rasterized and the facet being rasterized. Facets
  already complete in the line buffers are exposed as usual.
* A readout reset drops every complete facet not yet sent and restarts the facet count. The readout then waits for
  the next ``index``.

Nothing at the pins or in the registers shows which facets a reset dropped (a facet near completion, or an
end-of-facet record still in the vector FIFO), so the server cannot tell which to send again. To resume without
knowing, reset the vector input, the raster pipeline and the readout in one write (0x000F keeps the laser enabled),
so that the chip holds no facet. Then have the server send an end-of-facet record and the facets again from
facet 0, which the chip exposes from the first SOS after the next ``index``. As at start-up, facet 0 must be
rasterized by that SOS, or it waits for the next one and sets STATUS.UNDERRUN.

An underrun (STATUS.UNDERRUN) or an overflow (STATUS.OVERFLOW) needs no reset. The facet that was not ready waits
for the next SOS, and the crossings after the 256th of a line are dropped while the rest of the facet is
rasterized.

Scan test
---------

Both chip databases have eight chains on ``clk_core``, with scan data in on ``vec_data[7:0]`` and out on
``pix_data[7:0]`` (chain i from ``vec_data[i]`` to ``pix_data[i]``). The partition's four chains each form part of
chains 0 to 3. Every domain runs on ``clk_core`` through its test clock mux while ``test_mode`` is high, and
``laser_en`` stays low. The chain lengths in shift clocks are these (runs/030):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - database
     - shift clocks of chains 0 to 7
   * - ``placid_rip``
     - 620, 621, 621, 621, 621, 621, 621, 620
   * - ``placid_rip_eco``
     - 620, 621, 621, 624, 626, 621, 621, 620
   * - ``sort_network`` (its own chains 0 to 3)
     - 380, 381, 380, 381

In ``placid_rip_eco`` the late change's eight flip-flops (the four POLARITY bits and their copy per facet) are on
chains 3 and 4, each between two registers that were neighbours on the signed-off top's chain, so chain 3 is three
and chain 4 five shift clocks longer there.

Apply the test as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - pin
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``rst_n``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk_core``
     - up to 25 MHz (40 ns)
     - up to 25 MHz (40 ns)
   * - ``vec_data[7:0]``
     - scan data in, changed at each rising edge and stable 10 ns after it
     - primary inputs
   * - ``pix_data[7:0]``
     - scan data out, valid 10 ns before each rising edge
     - primary outputs
   * - ``pix_clk``, ``vec_strobe``, ``spi_sclk``
     - unused, held low
     - unused, held low
   * - ``spi_cs_n``, ``interlock``, ``sos``, ``index``
     - held at 1, 1, 0 and 0
     - primary inputs

Load a chain with L shift clocks, where L is its length in the chain file, and stop the clock low. Unloading shows
the last cell's bit at ``pix_data[i]`` before the first rising edge, so the next pattern can be shifted in while the
last one is shifted out.

The shift constraints time the scan ports against ``clk_core`` at 40 ns with 10 ns input and output delays, at
every corner. They set no case analysis on ``scan_en``, so both inputs of each scan flip-flop's multiplexer are
timed, and the capture paths (D pins, with ``test_mode`` high and every domain on ``clk_core``) are timed in the
shift mode at 40 ns. For example, the hold of ``u_spi_regs/u_registers/read_ack_toggle`` to the D pin of
``u_spi_regs/u_port/u_ack_sync/stage1`` is +0.061 ns at the fast corner in handoff/placid_rip/timing_shift_fast.rpt
(runs/030). A capture cycle therefore needs no mode of its own. Two kinds of capture path are not timed there, as in
the functional mode. The first stages of the ``sos`` and ``index`` synchronizers take asynchronous inputs, which are
bounded by an 8 ns maximum delay with no hold check, and ``pix_clk_out`` is a forwarded clock. These are the only
unconstrained endpoints that OpenSTA's ``check_setup`` lists in the shift mode on the signed-off top's netlist.

Chain file
~~~~~~~~~~

Each hand-off folder holds ``scan_chains.txt``, the description of that database's scan chains for the test
program. ``scripts/scan_chains.tcl`` writes it from the final database. It traces every chain from its scan-out
port back to its scan-in port, pin by pin, with ``test_mode``, ``rst_n`` and ``scan_en`` high, and fails on any
cell that it cannot resolve. It also checks every chain against the flow's chain report (flip-flops, partition
flip-flops, falling-edge flip-flops, lockup latches, first and last flip-flop, shift clocks, and at
``placid_rip_eco`` the place of each stitched flip-flop), and checks that every scan flip-flop whose scan enable is
not tied low lies on exactly one chain. ``make scan-chains-LEVEL`` (LEVEL is ``sort_network``, ``placid_rip`` or
``placid_rip_eco``) writes the file into the level's build folder, and ``make handoff`` copies it from there.

The file is plain text with one record a line and fields separated by single spaces. A line that starts with ``#``
is a comment. The header comments name the source database and list the spare flip-flops that are off the chains
because their scan enable is tied low (twelve at ``placid_rip``, four at ``placid_rip_eco``). Instance names are
those of the level's ``final.v`` without the Verilog escape, as in ``u_line_reader/lb_wdata[57]$_DFFE_PN0P_``. A
cell of the partition in a chip file is named ``u_sort_network/`` followed by its name in the partition's netlist.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - record
     - meaning
   * - ``design NAME``
     - the level's top module (``placid_rip`` for both chip databases)
   * - ``procedure test_mode=1 rst_n=1 scan_en=1 clock=clk_core``
     - the shift conditions under which the chains were traced
   * - ``chains N``
     - the number of ``chain`` blocks that follow, numbered 0 to N-1 in order
   * - ``chain I length L cells C scan_in PORT PAD scan_out PORT PAD inverted V``
     - opens chain I: L shift clocks to load it, C ``cell`` records, the scan-in and scan-out ports with the pad
       instance that each passes through (``-`` in the partition's file), and V, the parity of inversions from the
       scan-in port to the scan-out port
   * - ``cell SLOT EDGE INV KIND NAME``
     - one storage element, in shift order from scan in to scan out: its shift slot, its clock edge in shift
       (``rise``, ``fall`` or ``low``), the parity of inversions from the scan-in port to its Q, its kind
       (``flop`` or ``lockup``) and its instance name
   * - ``segment begin DESIGN INDEX INSTANCE``, ``segment end DESIGN INDEX INSTANCE``
     - bracket the cells of chain INDEX of the partition DESIGN placed as INSTANCE, listed with the chip's slots,
       edges and parities
   * - ``end I``
     - closes chain I

A ``rise`` cell captures at the rising edge of ``clk_core`` and a ``fall`` cell at the falling edge, because its
clock passes an odd number of inverters. A ``low`` cell is a lockup latch (``sg13g2_dllrq_1``) whose ``GATE_N``
pin is on the clock of the flip-flop before it, so it is transparent while ``clk_core`` is low. The first cell of a
chain has slot 1. A ``fall`` or ``low`` cell that follows a ``rise`` cell has the same slot, and every other cell
in these chains has the slot of the cell before it plus one. The writer refuses a ``low`` cell after a ``fall`` or
``low`` cell, which no chain has. The chain's length is its largest slot.

To load a chain, hold the shift conditions and apply bit b[k] at the scan-in port before rising edge k+1, for
k = 0 to L-1, and stop the clock low after the falling edge of period L. A cell with slot S and parity INV then
holds b[L-S] XOR INV. To unload it, keep shifting: the scan-out port shows b[k] XOR V before rising edge L+1+k.

At both chip databases chain 7 holds 621 flip-flops and 4 lockup latches in 620 shift clocks, because the
falling-edge register ``u_vector_rx/high_half[0]`` shares a slot with the flip-flop before it. No chain is
inverted.

``make own-checks`` and ``make eco-own-checks`` check each chain file against a simulation of the final netlists
(``scripts/scan_chain_check.sh``). The check loads every chain with patterns in which each slot gets its own code,
reads every listed cell's Q after each load and compares it with the bit that the file predicts, then unloads the
chain and compares each bit at the file's scan-out port.

Hand-off files
--------------

``make handoff HANDOFF_RUN="runs/NNN, commit X"`` gathers the hand-off after ``make signoff``. It takes the final
databases and signoff's results as they stand and builds nothing, so it fails when an input is missing. For each
database (``placid_rip``, ``placid_rip_eco`` and ``sort_network``) it writes a folder in build/handoff/.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - file
     - ``placid_rip``, ``placid_rip_eco``
     - ``sort_network``
   * - ``final.gds``
     - chip layout with seal ring and fill
     - partition layout
   * - ``*.lef``
     - abstract of the top (``placid_rip.lef``), written from the final database
     - the partition's view
   * - ``*_slow.lib``, ``*_typ.lib``, ``*_fast.lib``
     - timing model written from the final database on signoff's parasitics, one corner a session
     - the partition's views
   * - ``final.v``
     - netlist: signoff's export of the final database, which holds the antenna diodes, so it matches the delivered
       SPEF
     - the same
   * - ``final.def``
     - the DEF that the GDS is streamed from
     - the same
   * - ``scan_chains.txt``
     - the eight chains in shift order, with their ports, pads, clock edges and the partition's segments (see
       Chain file)
     - the partition's four chains
   * - ``slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef``, ``fast_1p32V_m40C.spef``
     - signoff's parasitics of each corner
     - the same
   * - ``*_func.sdc``, ``*_shift.sdc``
     - the top's constraints of each mode for the routed database, with propagated clocks (the ECO database uses
       the top's)
     - the partition's constraints, also with propagated clocks
   * - ``pads.csv``, ``partition_pins.csv``
     - pin list: each pad by side and order with its cell, centre, bond pad centre, direction and function in
       each mode, then the partition's pins with layer and position
     - ``pins.csv``, the partition's pins
   * - ``timing_MODE_CORNER.rpt``
     - worst setup and hold, the worst paths and each port against its budget, for two modes at three corners
     - the same
   * - ``ir.rpt``
     - worst static drop of each rail and where it lies, from signoff's analysis
     - the same

The partition's SDC times its port budgets against one reference register, ``g_stage[4].block[196]``, the one
nearest the mean clock arrival over all three corners, while signoff's own runs choose one at each corner. With it
the partition's hand-off reports give signoff's setup of +1.397 ns at the slow corner and hold of +0.087 ns at the
fast corner.

Every pin list and report starts with a line that names its generator and the run, and these small text files are
also copied into the repository's handoff/ folder, with the chain files. The target writes build/handoff/manifest.txt
with the SHA-256 and size of each GDS, netlist, DEF, SPEF and chain file, and a date-free SHA-256 of each GDS and
SPEF, and the run record copies it. When you build the same commit again, the SHA-256 of every netlist and DEF
repeats, and so does the date-free SHA-256 of every GDS and SPEF, while their plain SHA-256 changes with the write
date that both formats carry. The date-free hash of a GDS is taken with the date fields of its BGNLIB and BGNSTR
records set to zero, and that of a SPEF without its ``*DATE`` line. runs/024 holds the manifest of release 1.1 and
runs/026 that of release 1.2, runs/029 that of release 1.3 and runs/030 that of release 1.4. A release run compares the netlist and DEF of
``sort_network`` with the manifest of release 1.2 (``make release-compare``) and fails on any difference. The top is
not compared, since its SPI port and register file changed.

Known limits
------------

* The hand-off timing reports are made by OpenSTA with the delivered SDC of each mode and signoff's parasitics of
  each corner. A plain STA session that reads ``final.v``, the SPEF of a corner and the delivered SDC of a mode,
  with the Liberty views that the report's header lists, gives the report's slacks. The top's reports time the
  partition through its Liberty view, so the partition's internal paths appear only in the partition's reports.
  The project's flat timing covers both levels together.
* ``test_mode`` and ``scan_en`` must be tied low. A high ``test_mode`` switches the pixel, vector and SPI clocks
  to ``clk_core``, passes ``rst_n`` around the reset synchronizers and holds ``laser_en`` low. A high ``scan_en``
  makes the registers shift.
* Power (32.95 mW on the workload) and clock slew (110 ps against 150 ps) are figures of the typical corner
  only (runs/030).
* The IR analysis leaves the pads' own current out and does not analyse IOVDD and IOVSS (runs/030).
* ``placid_rip_eco`` was built on the signed-off top from 119 spare gates and flip-flops, and it adds no cell, so
  the change is metal-only. Its eight flip-flops are on scan chains 3 and 4, the stitching took no further spare,
  and no net needed an antenna diode. It touches 197 of the 141,461 placed instances (0.14%) with 0 router
  markers. It passes signoff with setup +0.182 ns, hold +0.050 ns, IR drop of 0.274% on VDD and 0.296% on VSS,
  and 32.83 mW on the workload with two beams inverted (runs/030). The other figures in these notes are the
  signed-off top's.
