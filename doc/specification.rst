Specification
=============

placid-rip is the raster engine of a polygon-mirror laser direct imager. It receives edge-crossing records from the
data server, one mirror facet at a time, sorts the crossings of every scan line by x, fills the spans between them by
the nonzero winding rule, and streams the bitmap of four beams to the modulator driver, aligned to the start-of-scan
pulse of each facet. The chip is built in IHP SG13G2 with 59 pads in a 100-lead QFP, runs its core at 115 MHz
(8.695 ns) and holds about 30,000 standard cells and ten SRAMs. What is seen at the pins and in the registers is in
the interface document. This document is the plan: how the function is divided, how fast each part must run, and how
the chip is laid out and clocked.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - level
     - contents
     - configuration
   * - ``placid_rip``
     - pad ring, seal ring and fill, all logic but the sorting network, the ten SRAMs, the instance
       ``u_sort_network``
     - ``signoff/placid_rip.toml``
   * - ``sort_network``
     - the pipelined sorting network with its input and output registers
     - ``signoff/sort_network.toml``
   * - ``placid_rip_eco``
     - the signed-off ``placid_rip`` after the late change (image inversion), same limits and a frozen table
     - ``signoff/placid_rip_eco.toml``

The sorting network is hardened because it holds the largest block of logic and the widest buses, SORT_WIDTH lanes
of 15 bits in every pipeline stage. Inside its own outline those buses never compete with the top's clock trunk and
SRAM channels for Metal5. Its interface is one record a cycle in and one out, on ``clk_core`` alone and registered
on both sides. SORT_WIDTH is set in the RTL package and never overridden at the instance.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 5 18 12 65

   * - #
     - unit
     - clock
     - function
   * - 1
     - ``vector_rx``
     - ``vec_strobe``
     - captures 16 bits on each strobe edge, writes one record a strobe period into an 8-entry Gray-pointer FIFO to
       the core, drives ``vec_ready``
   * - 2
     - ``binner``
     - core
     - writes each crossing into its beam's edge-bin SRAM at {facet half, index}, counts per line, drops and flags
       the 257th crossing, closes the facet on an end-of-facet record
   * - 3
     - ``sort_control``, ``sort_network``
     - core
     - for each line, reads the edge bin at one record a cycle, sorts blocks of SORT_WIDTH in the network and writes
       the sorted runs into a run buffer
   * - 4
     - ``merge``
     - core
     - joins pairs of runs at one record a cycle between the two run buffers; log2(256/SORT_WIDTH) passes, the last
       one streaming into the span fill
   * - 5
     - ``span_fill``
     - core
     - keeps the winding sum, builds 64-bit pixel words and writes all 256 words of the line into the line buffer
   * - 6
     - ``line_reader``
     - core
     - reads the facet being exposed from the line buffers and keeps four 4-word FIFOs to the pixel clock topped up
   * - 7
     - ``readout``
     - ``pix_clk``
     - SOS and index synchronizers, facet count, start delays, two pixels per beam and clock, ``pix_line_valid``
   * - 8
     - ``spi_regs``
     - ``spi_sclk``, core
     - SPI register port, register file, status and interrupt, start delay table, laser enable with interlock
   * - 9
     - ``clock_reset``
     - all
     - test clock multiplexers, reset synchronizers, soft reset timing

Crossings in the sorter and the merge are 15 bits, {x, polarity}, ordered as unsigned numbers. The network's key
adds a pad flag above them, so that a partial last block is filled with keys that sort last and are dropped at its
output.

Throughput
~~~~~~~~~~

A facet must be rasterized in 8,192 core cycles. With SORT_WIDTH 16 a full line of 256 crossings takes a network
pass of 256 cycles, three merge passes of 256 cycles and a last pass in which the span fill spends one cycle per
record and one per word, 512 cycles. The next line's network pass, line 0 of the next facet included once that facet
is closed, runs under the current line's last pass into the run buffer that the last pass does not read. Every line
then costs its merge passes and its last pass:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item, per line
     - width 16
     - width 8
   * - merge passes, 256 cycles each
     - 768
     - 1,024
   * - last pass
     - 512
     - 512
   * - network pass not hidden (line 0 of a facet only, spread)
     - 64
     - 64
   * - pipeline drain, run turnover, line-buffer steals
     - 76
     - 76
   * - total
     - about 1,420
     - about 1,680

Four lines take about 5,700 cycles at width 16 and 6,700 at width 8, inside 8,192. A burst of records for the beam
being read stretches its network pass from 256 to about 450 cycles because binner writes win the edge-bin port, and
the last pass hides that stretch. The line reader steals one line-buffer cycle a beam every 37 core cycles at a
100 MHz pixel clock (a 64-bit word lasts 32 pixel clocks). The testbench's workload measures the worst facet and
prints it as ``FIGURE facet_cycles``.

The exposure of a facet takes 8,192 pixel clocks, 81.9 us at 100 MHz, while rasterizing takes under 71.2 us, so the
raster pipeline stays ahead of the readout and waits for a free line-buffer slot.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 22 26

   * - instances
     - macro
     - use
     - port owners
   * - ``u_edge_bin_0`` to ``_3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - one per beam, two facet halves of 256 crossings
     - binner writes win, sorter reads
   * - ``u_run_buffer_0``, ``_1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - merge source and destination in turn
     - source: port A stream A, port B stream B; destination: port A writes
   * - ``u_line_buffer_0`` to ``_3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - one per beam, two facet slots of 256 words
     - line reader wins, span fill waits

Every SRAM is on ``clk_core`` behind the wrappers ``sram_1p_512x32``, ``sram_2p_512x32`` and ``sram_1p_512x64``. At
the slow corner the clock-to-output time is 6.56 ns of the 8.695 ns period, so every SRAM output goes straight into
a flip-flop, and no path runs from SRAM read data to an SRAM address in one cycle. The merge therefore reads each
stream into a prefetch FIFO and decides on registered heads, with read addresses from counters and credits. BIST
inputs are tied inactive, A_DLY and B_DLY to 1, and BM high since whole words are written.

The line buffers hold two facet slots. The span fill writes lines 0 to 3 of a facet into the write slot; the slot is
full once word 255 of line 3 is written. The line reader sends a full slot to the four pixel FIFOs and frees it when
all 1,024 words are read. A facet is therefore always handled as a whole, and no beam can slip a facet against
another.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - clock
     - source
     - period (ns)
     - logic
   * - ``clk_core``
     - port ``clk_core``
     - 8.695, 40.0 in shift
     - everything not listed below; scan clock in shift
   * - ``pix_clk``
     - port ``pix_clk``
     - 10.0
     - readout and pixel outputs
   * - ``pix_clk_out``
     - generated on port ``pix_clk_out``
     - from ``pix_clk``
     - forwarded with the data
   * - ``vec_strobe``
     - port ``vec_strobe``
     - 20.0
     - vector capture, both edges
   * - ``spi_sclk``
     - port ``spi_sclk``
     - 100.0
     - SPI shift register

The functional clocks are unrelated, as are ``rst_n``, ``sos``, ``index`` and ``interlock``. Crossings use
Gray-pointer FIFOs (vector to core, core to pixel), two-stage synchronizers for single bits, and toggle handshakes
with held data for SPI requests and for the start delays. Every crossing and asynchronous input is bounded by a
maximum delay of 8.0 ns without clock latency, and its hold check is removed.

In ``shift`` mode a test clock multiplexer in the pixel, vector and SPI clock paths selects ``clk_core`` at 25 MHz.

Modes and resets
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz on ``clk_core``

``rst_n`` asserts every reset at once without a clock and is released through a two-stage synchronizer in each
domain. The SPI shift register, bit count and MISO stage have no synchronizer. They are cleared while ``spi_cs_n`` is
high, ``rst_n`` is low or the port's arm flip-flop is clear, and otherwise leave reset at the falling edge of
``spi_cs_n``, which must lead the first clock edge by 50 ns. The arm is set while ``spi_cs_n``, delayed by four
delay cells (about 2.4 ns at the slow corner and 1.1 ns at the fast one), is high, and cleared while ``rst_n`` and
the delayed chip select are both low. Its set and clear act without a clock, and ``spi_sclk`` only holds it. A frame
that ``rst_n`` interrupts, or whose chip select fell while ``rst_n`` was low, therefore stays in reset up to its end,
and the next frame starts at the next falling edge of ``spi_cs_n``. The delay makes sure that a chip select falling
as ``rst_n`` rises never meets ``rst_n`` low at the clear. One that falls less than the delay before ``rst_n`` rises
leaves the arm set as well, and its frame then works normally. The kit's only flip-flop with both a set and a clear
is a scan flip-flop (``sg13g2_sdfbbp_1``), so the arm uses it with its scan input tied off and stays off the scan
chains. The three soft resets of CONTROL last 16 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - reset net
     - clock
     - asserted by
   * - ``rst_core_n``
     - ``clk_core``
     - ``rst_n``
   * - ``rst_vector_core_n``
     - ``clk_core``
     - ``rst_core_n`` or the vector soft reset
   * - ``rst_vec_n``
     - ``vec_strobe``
     - ``rst_n`` or the vector soft reset
   * - ``rst_raster_n``
     - ``clk_core``
     - ``rst_core_n`` or the raster soft reset, including ``sort_network``'s ``rst_n``
   * - ``rst_readout_core_n``
     - ``clk_core``
     - ``rst_core_n`` or the readout soft reset
   * - ``rst_pix_n``
     - ``pix_clk``
     - ``rst_n`` or the readout soft reset

The raster soft reset reaches the partition, so a partly filled sorting block never survives into the next line.
An asynchronous FIFO is reset as a unit: a reset of either side resets both, and each side leaves reset only after
it has seen the release through a synchronizer of its own clock. In ``test_mode`` every reset synchronizer passes
``rst_n`` straight through and the soft resets are held off, so that shifting never fires a reset, and ``rst_n`` is
held high in ``shift``.

A reset synchronizer asserts its output as soon as its input asserts, without a clock. In the functional mode it
releases the output at the second rising edge of its own clock after the input is released, since the release
passes its two stages one edge apart. An input released close to an edge can be taken one edge later. Each side of
a pixel FIFO synchronizes the AND of ``rst_readout_core_n`` and ``rst_pix_n``, which is released with
``rst_pix_n``. The read side therefore leaves reset at the second rising ``pix_clk`` edge after ``rst_pix_n`` is
released (the fourth after ``rst_readout_core_n`` is released), and the write side at the second rising
``clk_core`` edge after it. In ``test_mode`` both sides follow ``rst_n`` without a clock.

The interlock acts without a clock. ``laser_en`` is one gate in the wrapper ``laser_gate``, the AND of the enable
register, the raw ``interlock`` input and NOT ``test_mode``, bounded pad to pad by the 8.0 ns maximum delay. A low
``interlock`` also clears the enable register through its asynchronous reset, which a reset synchronizer on
``clk_core`` releases two core clocks after the interlock closes, so software must enable again after any opening,
even one shorter than a clock period. The reset synchronizer's output holds the opening until ``clk_core`` has run
two edges after the interlock closed, so an opening with every clock stopped is kept too. The status bits, ``irq``
and the read data of STATUS and CONTROL see that output and the enable register only through a two-stage
synchronizer on ``clk_core``, so no core register takes the asynchronous clear as data.

Pads
----

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - side
     - signal pads, in order
     - supply pads
   * - north, west to east
     - ``clk_core``, ``rst_n``, ``scan_en``, ``test_mode``
     - ``vdd``, ``vss``, ``iovdd``, ``iovss``
   * - west, south to north
     - ``vec_ready``, ``vec_valid``, ``vec_data[7:0]``, ``vec_strobe``, ``vec_data[15:8]``
     - the same four
   * - east, south to north
     - ``pix_data[3:0]``, ``pix_clk``, ``pix_clk_out``, ``pix_line_valid``, ``pix_data[7:4]``
     - the same four
   * - south, west to east
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, ``sos``, ``index``, ``interlock``,
       ``laser_en``
     - the same four

Outputs use ``sg13g2_IOPadOut16mA`` into 5 pF, inputs ``sg13g2_IOPadIn``. The core supply pair of each side sits
near its middle, and an I/O filler separates supply pads that would abut. The 11 pixel pads are contiguous in the
middle of the east side with that side's supplies outside them, and the south signal pads are in the middle of the
south side.

Floorplan
---------

``sort_network`` is sized first, from its expected placed area: its synthesized cells, with every flip-flop counted
as a scan flip-flop, grown by 4.0% for the buffers, scan gates and tie cells that placement adds, at 53%. Its core
takes whole rows to about a square and then the width in sites that gives the area, so that it places within 0.2
of 53% (52.94%). Its outline (612.96 x 619.92 um) is fixed before the top is planned, and the top's die goal
counts it.

The top's die side is the largest of three figures:

* the west edge, which holds 23 pads of 80 um with fillers, two 180 um corners and 140 um at each end for the bond
  pad and seal ring, 2,530 um;
* the north SRAM row: the 120 um west channel, two edge bins of 416.64 um 20 um apart, one line buffer of
  784.48 um, 20 um halos and two channel mouths of 45 um, a core of 1,927.76 um;
* 53% starting utilization of the top's core, counting the cells expected at placement, the SRAMs (1.221 mm2) and
  the ``sort_network`` outline.

The cells expected at placement are the synthesized cells, with every flip-flop counted as a scan flip-flop, grown by
5.9% for the buffers, scan gates and tie cells that placement adds, plus the spare cells and their tie cells. The die
side is rounded up to whole micrometres and the core to whole rows and sites inside it, which keeps the placed
utilization within 0.2 of 53%. The pad ring and seal ring add about 0.35 mm on each side of the core. The figures of
each outline are recorded in runs/.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,648 x 2,648 um (7.012 mm2)
   * - core
     - 1,947.84 x 1,946.70 um
   * - cells expected at placement
     - 408,931 um2
   * - placed utilization
     - 52.98%
   * - west channel
     - 120 um
   * - edge-bin, run-buffer channels
     - 100 um between halos
   * - line-buffer channels
     - 140 um between halos
   * - channel mouths
     - 45 um beyond the halos
   * - gap inside each edge-bin pair
     - 20 um
   * - SRAM rows to ``sort_network``, above and below
     - 92.28 um
   * - line buffers to the east core edge
     - 85.1 um

::

               north pads (clk_core westmost)
    +---------------------------------------------------------+
    | ch | [EB0 R0][EB1 R0]         [LB0 R0              ]     |
    | a  |   binner channel           line reader 0, 2        |
    | n  | [EB2 MX][EB3 MX]         [LB2 MX              ]     |
    | n  |                                                    |
    | e  | vector_rx   +--------------+  span_fill   readout   | east pads
    | l  |             | sort_network |                (pix)   | (pixel)
    |    | sort_ctrl   +--------------+                        |
    |    | [RB0 R0     ]   spi_regs    [LB3 R0              ]  |
    |    |   merge channel               line reader 1, 3     |
    |    | [RB1 MX     ]               [LB1 MX              ]  |
    +---------------------------------------------------------+
               south pads (SPI and control near the middle)

SRAMs sit in facing pairs flush with the north and south core edges, with their pins (bottom edge at R0) facing a
shared channel that holds their controller. The line-buffer channels are 40 um wider than the others, because each
holds the entries of two pixel FIFOs (256 flip-flops a beam) beside the read data pins that write them. With
100 um they overflowed, and the placer put one FIFO's entries under the inner line buffer, 250 um of wire from its
read data. The edge bins of a row stand 20 um apart, since their pins face the channel and the slot between them
carries only wiring. No SRAM stands between a pad group and its interface
logic. The west channel of about 120 um holds the vector capture and its wiring, the readout faces the east pads
between the two line-buffer pairs, and ``sort_network`` sits in the center with its inputs on its west edge and its
outputs on its south edge. Halos are at least 20 um, and soft blockages keep the channel mouths free for routing.
Spare cells for late changes (96 XOR2, 12 each of MUX2, NAND2, NOR2, INV and BUF, 12 reset flip-flops on
``clk_core`` and 12 antenna diodes spread among them) are placed with the cells. After global placement the cluster
moves onto the registers of the line buffers' shared write word, which the image inversion patches. After
placement 16 more spare diodes are placed beside the registers at the far ends of the change's long nets: the
register file's read-data bits 3 to 0, its data bits 3 to 0, its write and read strobes, and the merge's
``fill_line_beam`` and ``fill_line_valid`` registers. Every spare input is held low by a tie cell.

Signals route on Metal1 to Metal5. Power uses Metal1 rails, vertical TopMetal1 and horizontal TopMetal2 straps and a
TopMetal1 and TopMetal2 core ring joined to the four ``vdd`` and four ``vss`` pads; Metal5 straps over each SRAM join
its Metal4 supply pins to TopMetal1. ``sort_network`` routes on Metal1 to Metal5 and has Metal1 rails and TopMetal1
straps as its supply pins, which the top joins from TopMetal2. Of the 3% static IR drop per rail, 2.0% is the top's
(from the pads) and 1.0% is the partition's.

Clock tree
----------

``clk_core`` enters at the northwest corner. The core center lies inside ``sort_network`` and the quadrant centers
inside SRAMs, so an H-tree does not fit. A buffered trunk with a non-default rule runs down the west channel to the
middle band, where the partition's clock pin sits on its west edge, and horizontal spines run along the north
channel, the middle band and the south channel, with taps only where cells can be placed. The insertion delay from
the pad must be at most 3.5 ns and the skew over every ``clk_core`` register and SRAM clock pin of both levels at
most 0.6 ns at every corner. An SRAM clock pin may lead its flip-flops by up to 0.3 ns where that saves hold repair
on its inputs. The top's tree is balanced against the partition's internal latency. IHP's fanout limit of 8 applies
to the tree.

The trunk, the feeders of the spines and the partition, and the spines themselves are ``sg13g2_buf_16`` every
500 um on their non-default rule. Each band has eight taps at the centres of its register clusters, and the
middle band a ninth for the register file's 64 clock gates. Below each tap, below each clock gate and below the
test clock multiplexers of ``pix_clk``, ``vec_strobe`` and ``spi_sclk``, the tool builds a leaf tree with clusters
of at most 8 sinks within 60 um, on the default routing rule and without dummy loads. Every buffer below the
trunk and spines starts at ``sg13g2_buf_2`` and steps up to ``sg13g2_buf_4`` or ``sg13g2_buf_8`` until the slew
at its loads is at most 0.15 ns at the slow corner, or 0.11 ns for a buffer that drives other tree buffers,
since each stage above the leaves adds to the insertion delay of every sink below it. The sizing runs once on the
placement estimate after the tree and again on the global routes, where wires detour round the SRAMs. Delay
buffers that balance the taps, spines, partition and test clock inputs are ``sg13g2_buf_2``. The table gives the
buffers of all clock trees by level and their power on the workload (signoff power of the record build, runs/030).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - buffers
     - cells
     - power (mW)
   * - trunk, feeders of the spines, partition and test clocks, spines
     - 34
     - ``buf_16``
     - 1.05
   * - taps, tree levels, splits and reach buffers
     - 267
     - 184 ``buf_2``, 43 ``buf_4``, 40 ``buf_8``
     - 2.01
   * - leaf buffers
     - 570
     - 530 ``buf_2``, 32 ``buf_4``, 6 ``buf_8``, and the ``spi_sclk`` pad's wire buffer and the strobe inverter
     - 3.75
   * - delay buffers
     - 86
     - ``buf_2``
     - 0.26
   * - below the register file's 64 clock gates
     - 192
     - 81 ``buf_2``, 110 ``buf_4``, 1 ``buf_8``
     - 0.00

All clock trees together draw 7.07 mW on the workload at the typical corner, against 16.70 mW in release 1.2,
whose leaf and level buffers were all ``sg13g2_buf_8`` and ``sg13g2_buf_16`` with 220 dummy loads. The budget is
9.0 mW.

The partition's clock pin is 1.44 um deep and 0.84 um high on Metal3, so that the trunk's double-width wire
(0.4 um) lands inside it and not on the obstruction that covers the partition. A sink that stands more than
150 um from its tree buffer gets a buffer beside it, because such nets run round the SRAMs and their slew at the
far sinks exceeds the 150 ps clock slew limit at the typical corner. Router sessions after the first (the timing
ECO, later ECOs) take the trunk's non-default rule off the routed nets first, since the router otherwise reroutes
parts of the tapered trunk wires and leaves Via2 pads under Metal3's minimum area.

Scan
----

Eight chains at the top run on ``clk_core`` in ``shift``, with ``scan_in[7:0]`` on ``vec_data[7:0]`` and
``scan_out[7:0]`` on ``pix_data[7:0]``. ``sort_network`` has four chains of its own, declared in its RTL, each joined
into one top chain, so that all eight stay within 10% of their mean. Scan flops are ``sg13g2_sdfrbp_1`` and clock
gates ``sg13g2_slgcp_1`` with ``scan_en`` on their test input. The SPI port's arm flip-flop is the one flip-flop off
the chains (see Modes and resets). Its faults are seen only through the SPI port in functional mode. A lockup latch sits where a chain passes between
clock branches of different domains, and no chain ends on a synchronizer's first stage. Each scan input reaches
its chain through an AND gate with ``scan_en``. In the functional mode the gate holds the chain's first register and
the partition's scan input at 0, so that ``vec_data`` drives no scan path there, and the hold delay that the shift
mode needs after the pad stays off the functional vector paths. The late change stitches its eight flip-flops into
chains 3 and 4 of ``placid_rip_eco``, which then take 624 and 626 shift clocks (see ECO). The hand-off describes
every chain cell by cell in a chain file, and the integration notes give its layout and the test procedure.

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - target
     - value
   * - setup
     - slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns uncertainty
   * - hold
     - slow and fast corners, 0.05 ns uncertainty
   * - vector input delay, per strobe edge
     - 4.5 ns max, 1.0 ns min
   * - pixel output delay to ``pix_clk_out``
     - 4.0 ns max, -1.0 ns min
   * - SPI input and output delay
     - 40 ns and 45 ns
   * - ``clk_core`` insertion from the pad, skew
     - 3.5 ns, 0.6 ns
   * - starting utilization
     - 53%
   * - static IR drop per rail
     - 3%, of which 2.0% top and 1.0% partition
   * - SOS to first pixel
     - programmed delay plus at most 7 pixel clocks, the same on every facet

Late change: image inversion
----------------------------

Negative dry-film resist needs the image of each beam inverted. The inversion is a late change to the signed-off
design. The RTL in rtl/ stays as signed off, and the change and the testbench's runs for it are patches in eco/
that make applies to copies. It is built as an ECO on the routed top and signed off as the level
``placid_rip_eco``. Its frozen table holds the ports, pins, outline, placement, clock tree, logic and top-metal grid
to the signed-off database, except for the spare cells, the new module's cells, ``lb_wdata`` and the register
file's read-data registers.

The new module ``image_polarity`` sits between the span fill and the line reader. It takes the span fill's 64-bit
write word (``lb_write_data``) and hands the line reader the word XORed with all ones when the beam being written
is inverted, so the line reader's write-word registers ``lb_wdata`` and the four line buffers receive the inverted
word. The module holds the POLARITY register (four bits on ``rst_core_n``, written from the register file's decoded
request) and a copy of it that is loaded when the span fill accepts a line of beam 0, which makes the copy constant
for the four lines of a facet. Its read term is ORed into the register file's read data, which is 0 at address 0x06
without it. The readout, its blanking and ``laser_en`` are not changed. What software sees is in the interface
document, under POLARITY.

The module is synthesized alone onto the spare cell types (XOR2, NAND2, NOR2, MUX2, INV, BUF and reset flip-flops
without enable), so each register enable becomes a multiplexer. The patch on the routed top then takes every cell
from the spare cluster beside ``lb_wdata``, reconnects the logic in front of ``lb_wdata`` and of the read-data
registers of bits 3 to 0, and routes the changed nets again. The pin that takes the inverted word is the one
nearest ``lb_wdata`` on the word bit or on a buffer of it, since some of the span fill's repair buffers also feed
its own logic. A spare buffer takes the module's load on a register-file net that it would push over the fanout
limit of 8. The patch adds no logic cell. A net that the new wiring takes over its antenna ratio takes the free
spare diode nearest its violating pins, within 20 um so that the diode's stub stays on the lowest metals, and only
where no spare is that close does a new diode take the place of fill cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure, ECO on the signed-off top (runs/030)
     - value
   * - spare instances used
     - 119 (gates and flip-flops, no antenna diode)
   * - new logic cells
     - 0
   * - antenna diodes
     - 0 of 28 spares taken, 0 new
   * - flip-flops for the new registers, from spares
     - 8 of 12
   * - placed instances touched, scan stitching included
     - 197 of 141,461 (0.14%, limit under 2%)
   * - router markers after the ECO
     - 0

A second stage of the patch puts the eight flip-flops (four POLARITY bits and four facet copies) on the scan
chains. Each goes into a link A to B between two scan flip-flops of one chain on ``clk_core``: its scan data
takes A's Q, and B's scan data moves to its Q. B is one of the line reader's ``lb_wdata`` registers, which the
change already touches and which lie about 30 um from the spare cluster, so several of the new flip-flops may go
into one chain within the 10% balance. The stage times each candidate link in the shift mode at the fast corner on
the placement estimate, prefers links in which neither hop has a capture clock later than its launch clock, and
takes a link only where both hops keep 0.1 ns of hold, which covers the difference between the flow's extraction
and signoff's. No link needs a lockup latch, since every register on these links is on ``clk_core``. Each new
flip-flop's scan enable joins the nearest net of the scan enable's buffer tree within 60 um that has room under the
fanout limit of 8. Flip-flops that find no such net share a new branch: the free spare XOR2 nearest them, with its
other input left on its low tie, driven from the nearest enable net with room. The stage adds no cell. In the
delivered database every new flip-flop found a net with room, so the stitching took no spare.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - scan figure of the late change (runs/030)
     - value
   * - flip-flops stitched, into chains 3 and 4
     - 8 (3 and 5)
   * - chains 3 and 4, shift clocks
     - 624 and 626 (621 each on the signed-off top)
   * - balance of the eight chains
     - 620 to 626, 1.0% of the mean
   * - worst shift hold of a stitched hop, fast corner, flow's extraction
     - +0.150 ns
   * - cells added for scan enable or hold
     - 0

