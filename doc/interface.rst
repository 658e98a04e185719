Interface
=========

placid-rip takes edge-crossing records for one mirror facet at a time from the data server, fills the spans of
each scan line by the nonzero winding rule and sends the bitmap of four beams to the modulator driver, aligned to
the start-of-scan pulse. This document gives what you see at the pins and in the registers. All timing figures are
at the pins.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 14 62

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     - own
     - core clock, 115 MHz (8.695 ns); 25 MHz scan clock in shift mode
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``scan_en``
     - in
     - ``clk_core``
     - scan enable; hold low in functional mode
   * - ``test_mode``
     - in
     - static
     - test mode; hold low in functional mode
   * - ``vec_strobe``
     - in
     - own
     - vector strobe, 50 MHz, which may stop low after the last record (see Transfer)
   * - ``vec_data[15:0]``
     - in
     - ``vec_strobe``
     - record halves, one on each strobe edge; ``scan_in[7:0]`` on bits 7 to 0 in shift mode
   * - ``vec_valid``
     - in
     - ``vec_strobe``
     - a record is offered, sampled at the rising edge
   * - ``vec_ready``
     - out
     - ``vec_strobe``
     - the chip accepts a record at the next rising edge
   * - ``pix_clk``
     - in
     - own
     - pixel clock, up to 100 MHz
   * - ``pix_clk_out``
     - out
     - ``pix_clk``
     - forwarded pixel clock
   * - ``pix_data[7:0]``
     - out
     - ``pix_clk_out``
     - two pixels per beam and clock, beam b on bits 2b+1 and 2b; ``scan_out[7:0]`` in shift mode
   * - ``pix_line_valid``
     - out
     - ``pix_clk_out``
     - at least one beam is inside its line
   * - ``spi_sclk``
     - in
     - own
     - SPI clock, 10 MHz at most
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out
   * - ``irq``
     - out
     - ``clk_core``
     - interrupt, active high
   * - ``sos``
     - in
     - async
     - start of scan, one pulse per facet
   * - ``index``
     - in
     - async
     - one pulse per revolution, ahead of facet 0's SOS
   * - ``interlock``
     - in
     - async
     - safety interlock, high while the loop is closed
   * - ``laser_en``
     - out
     - none
     - laser enable to the modulator driver

Every clock and every asynchronous input is unrelated to the others.

Vector input
------------

Records
~~~~~~~

A record is 32 bits. Crossings of one facet may arrive in any order and for any beam.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - 13:0
     - ``x``
     - pixel index of the crossing, 0 to 16,383
   * - 14
     - ``polarity``
     - 1 adds one to the winding sum, 0 subtracts one
   * - 16:15
     - ``beam``
     - scan line of the facet, 0 to 3
   * - 17
     - ``end_of_facet``
     - 1 closes the facet; ``x``, ``polarity`` and ``beam`` are then ignored
   * - 31:18
     - reserved
     - write 0; ignored

A facet holds at most 256 crossings for each beam. The 257th and later crossings of a beam in one facet are
dropped and STATUS.OVERFLOW is set; the rest of the facet is rasterized normally. After ``rst_n`` and after a
vector input reset, the chip discards records up to and including the first end-of-facet record, so you must send
an end-of-facet record before the first facet.

Transfer
~~~~~~~~

``vec_data`` carries record bits 15 to 0 at a rising edge of ``vec_strobe`` and bits 31 to 16 at the following
falling edge. A record transfers at a rising edge at which both ``vec_valid`` and ``vec_ready`` are high.
``vec_ready`` is launched by the rising edge before, so you can sample it at one rising edge and decide ``vec_valid``
for the next. ``vec_data`` and ``vec_valid`` must be stable from 4.5 ns after each strobe edge until 1.0 ns after
the next edge. Each high and each low phase of ``vec_strobe`` must last at least 10.0 ns. ``vec_ready`` is low
while the vector input is in reset.

A record enters the chip at the rising edge after the falling edge that carries its bits 31 to 16. After the last
record, give ``vec_strobe`` that rising edge and the falling edge after it. It may then stay low. A strobe that stops
earlier leaves the last record in the capture registers, and an end-of-facet record left there keeps its facet open
until the strobe runs again.

Pixel output
------------

Each facet exposes four lines, one for each beam. A line has 16,384 pixels. Pixel p of a line is exposed (1)
when the winding sum of the line's crossings with ``x`` less than or equal to p is nonzero, unless POLARITY inverts
the beam. The sum starts at zero on every line, so a line whose crossings do not add up to zero stays exposed up to
its end.

Line timing
~~~~~~~~~~~

Let E0 be the rising edge of ``pix_clk`` at which the chip's first synchronizer stage captures ``sos`` high. Beam
b's first pixel pair is launched at edge E0 + 4 + D(f, b), where D(f, b) is the start delay of the facet f and beam
b. The line then takes 8,192 pixel clocks, and in its clock k it sends pixel 2k on ``pix_data[2b]`` and pixel 2k+1
on ``pix_data[2b+1]``. ``pix_line_valid`` is high in every clock in which at least one beam is inside its line. A
beam outside its line sends 0.

The extra count of 4 clocks is the same on every facet and beam. Measured from the SOS pin, it varies by one pixel
clock, because a rising ``sos`` close to a ``pix_clk`` edge can be captured at that edge or at the next one.

``pix_data`` and ``pix_line_valid`` change after the rising edge of ``pix_clk_out``. Sample them with the next
rising edge: each output is stable from 4.0 ns before each rising edge of ``pix_clk_out`` until 1.0 ns after it,
at every corner.

Facets and SOS
~~~~~~~~~~~~~~

``sos`` and ``index`` are counted on their rising edges, after two-stage synchronizers on ``pix_clk``. Each pulse
must be high for at least two pixel clocks. ``index`` marks the revolution: the first SOS after it belongs to
facet 0, and each later SOS to the next facet, modulo 16. ``index`` must come at least 250 ns and at least six
pixel clocks before facet 0's SOS, because it starts the fetch of facet 0's start delays. The SOS period must be at
least 8,192 pixel clocks plus the largest start delay plus 16 pixel clocks.

Rasterized facets are exposed in the order in which their end-of-facet records arrived, each at the first SOS that
finds all four of its lines ready. If a facet is not ready at an SOS, all four beams stay blank for that facet and
``pix_line_valid`` stays low, STATUS.UNDERRUN is set, and the facet waits for the next SOS, so no beam ever runs a
facet ahead of another. An SOS that arrives while a line is still being sent starts nothing and sets
STATUS.UNDERRUN; the facet count still advances.

After ``rst_n`` and after a readout reset the chip exposes nothing until it has seen ``index`` and fetched facet 0's
start delays. An SOS before then is ignored and sets no status. An ``index`` that is high when ``rst_n`` or a
readout reset ends counts as seen at that moment, and one that rises and falls while the readout is still in reset
is not seen.

Rasterizing takes at most 8,192 core cycles a facet with 256 crossings on every line, so a polygon whose facet
period exceeds the line time never waits for the chip once the data server keeps up.

SPI port
--------

The SPI port is a slave in mode 0 (clock idle low, data sampled on the rising edge), MSB first, with 32-bit
frames.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - 31
     - 1 for a write, 0 for a read
   * - 30:24
     - register address
   * - 23:16
     - ignored (turnaround for reads)
   * - 15:0
     - write data from the master, or read data from the chip

The chip samples ``spi_mosi`` at rising edges 1 to 32 of a frame. A write takes effect within 16 core cycles after
edge 32. A frame that
``spi_cs_n`` ends earlier writes nothing. In a read, the chip launches data bit 15 to bit 0 at rising edges 16 to
31, and you sample them at edges 17 to 32. ``spi_miso`` is 0 at every other time.

``spi_miso`` changes after the rising edge at which you sample the previous bit, so each bit is stable for a whole
period. The chip guarantees that ``spi_miso`` does not change before the rising edge that launches it, so your hold
time must be 0 ns or less at the pins. It is valid at most 45 ns after that edge.

Timing rules of the port:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - rule
     - value
   * - ``spi_sclk`` period
     - at least 100 ns
   * - ``spi_sclk`` high and low time
     - free, since the chip uses only the rising edges
   * - ``spi_cs_n`` falling to the first rising edge of ``spi_sclk``
     - at least 50 ns
   * - ``spi_mosi`` setup and hold to the rising edge
     - 40 ns before, 0 ns after
   * - last rising edge of ``spi_sclk`` to ``spi_cs_n`` rising
     - at least 50 ns
   * - ``spi_cs_n`` high between frames
     - at least 100 ns
   * - ``rst_n`` high to ``spi_cs_n`` falling
     - at least 0 ns

The shift register, bit count and MISO stage are cleared while ``spi_cs_n`` is high or ``rst_n`` is low. If
``rst_n`` goes low during a frame, they stay cleared until ``spi_cs_n`` has been high, so the chip ignores the rest of
that frame: no request reaches the core, and ``spi_miso`` stays 0. A frame whose ``spi_cs_n`` falls while ``rst_n``
is low is ignored in the same way up to its end, except that one falling less than the chip select delay before
``rst_n`` rises (the specification gives it under Modes and resets) may instead work normally. The next frame starts
at the next falling edge of ``spi_cs_n``, and a frame whose ``spi_cs_n`` falls as ``rst_n`` rises, or later, works
normally. While the core is in reset the chip ignores writes, and reads return 0.

Registers
---------

Registers are 16 bits. Reserved bits read 0, and writes to them are ignored. Addresses that are not listed read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - address
     - register
     - access
     - function
   * - 0x00
     - ID
     - R
     - 0x5052
   * - 0x01
     - CONTROL
     - R/W
     - enable and soft resets
   * - 0x02
     - STATUS
     - R/W1C
     - events and live state
   * - 0x03
     - IRQ_ENABLE
     - R/W
     - interrupt enables for STATUS[3:0]
   * - 0x04
     - FACET_CYCLES_LAST
     - R
     - core cycles that the last facet took to rasterize (see below)
   * - 0x05
     - FACET_CYCLES_MAX
     - R
     - the largest FACET_CYCLES_LAST since the last raster reset
   * - 0x06
     - POLARITY
     - R/W
     - image inversion per beam, in ``placid_rip_eco`` only (see below)
   * - 0x40 + 4f + b
     - START_DELAY
     - R/W
     - start delay of facet f (0 to 15) and beam b (0 to 3)

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - field
     - function
   * - 0
     - LASER_ENABLE
     - enables ``laser_en``; cleared when the interlock opens
   * - 1
     - RESET_VECTOR
     - write 1 to reset the vector input; reads 1 while the reset lasts
   * - 2
     - RESET_RASTER
     - write 1 to reset the raster pipeline; reads 1 while the reset lasts
   * - 3
     - RESET_READOUT
     - write 1 to reset the pixel readout; reads 1 while the reset lasts
   * - 7:4
     - reserved
     - read 0
   * - 15:8
     - reserved
     - read 0

A write sets LASER_ENABLE to its bit 0, so write bit 0 as 1 with a reset bit to keep the laser enabled. Writing 0
to a reset bit has no effect.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - field
     - function
   * - 0
     - INTERLOCK_OPENED
     - the interlock opened, or was open when ``rst_n`` ended
   * - 1
     - UNDERRUN
     - an SOS found no ready facet, or came during a line
   * - 2
     - OVERFLOW
     - a 257th crossing of a line was dropped
   * - 3
     - FACET_DROPPED
     - a vector input reset dropped a facet that had records
   * - 4
     - INTERLOCK_CLOSED
     - the interlock input after synchronization
   * - 5
     - LASER_ENABLE
     - the enable register after synchronization

Bits 3 to 0 stay set until you write 1 to them. ``irq`` is registered on ``clk_core`` and is high from the core
cycle after any of them is set with its enable bit in IRQ_ENABLE. INTERLOCK_OPENED, INTERLOCK_CLOSED and
LASER_ENABLE as read in STATUS and CONTROL pass a two-stage synchronizer on ``clk_core``. INTERLOCK_OPENED reads 1
within three core clocks of an opening, and ``irq`` follows one clock later. An opening while every clock is
stopped is held until ``clk_core`` has run two edges after the interlock closed, and INTERLOCK_OPENED is set then.
INTERLOCK_CLOSED returns to 1 four core clocks after the interlock closes. If ``interlock`` is low as ``rst_n``
ends, INTERLOCK_OPENED is set, and STATUS reads 0x0001.

FACET_CYCLES
~~~~~~~~~~~~

FACET_CYCLES_LAST counts core cycles from the start of a facet's first network pass, its first edge-bin read of
line 0, to the cycle in which the last word of its line 3 is written into the line buffer. Cycles in which the span
fill waits for a free line-buffer slot are not counted, so the figure measures the raster pipeline and not the
exposure. The count saturates at 0xFFFF.

POLARITY
~~~~~~~~

POLARITY is part of the late change and exists only in the database ``placid_rip_eco``. In the signed-off
database ``placid_rip`` address 0x06 is not decoded, so a read returns 0 and a write is ignored, as at every other
unused address.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - field
     - function
   * - 3:0
     - INVERT
     - bit b set to 1 inverts beam b, for negative resist; 0 leaves it positive
   * - 15:4
     - reserved
     - read 0

The reset value is 0, so every beam starts positive. An inverted beam sends the complement of its line's 16,384
pixels, so pixel p is exposed when the winding sum is zero. Pixels outside the line stay 0, a facet left blank
by an underrun stays blank, and ``laser_en`` is not affected, in either polarity.

Only ``rst_n`` clears POLARITY. CONTROL writes, the three soft resets and interlock openings leave it as you wrote
it, so it survives a recovery write that keeps bit 0 set (0x0003, for example) and the write of LASER_ENABLE after
an opening.

The chip copies the four bits once per facet, in the core cycle in which the span fill takes the facet's line 0
(beam 0), and all four lines of the facet use that copy. A write therefore takes effect from the next facet that the
span fill starts after the write has reached the register. A facet that the span fill has already started keeps the
bits it started with, on every beam, and so do the facets waiting in the line buffers. Since the span fill takes a
facet's line 0 only after the facet is closed, a write that has taken effect before you send a facet's
end-of-facet record applies to that facet. A read returns the register, not the copy in use.

START_DELAY
~~~~~~~~~~~

Bits 11 to 0 hold the delay in pixel clocks from the fixed SOS latency to the first pixel; bits 15 to 12 read 0.
The table's only copy is in the core. The readout fetches a facet's four delays at the SOS before that facet, and
fetches facet 0's again at ``index``. A write takes effect at the next fetch of its facet, so the line being sent
keeps the delay it started with. You can write the table before ``pix_clk`` runs.

Interlock and laser enable
--------------------------

``laser_en`` is high only while CONTROL.LASER_ENABLE is 1, ``interlock`` is high and ``test_mode`` is low. It is
one gate from the ``interlock`` pin to the ``laser_en`` pin, so it falls within 8.0 ns of the interlock opening
whether or not any clock runs. The pixel outputs carry on unchanged, so the image stays in step when the interlock
closes again. An opening of any length also clears LASER_ENABLE at once, without a clock, and sets
INTERLOCK_OPENED (see STATUS for when it reads 1). LASER_ENABLE stays 0 until ``interlock`` has been high for two
core clocks, after which you must write it again. A write of 1 to LASER_ENABLE while the interlock is open, or
before those two clocks, is ignored.

Resets
------

``rst_n`` resets the whole chip. It is asserted without a clock and released on each clock through a two-stage
synchronizer, so it must be low for at least 20 ns. Each soft reset is started by writing 1 to its CONTROL bit and
lasts 16 core cycles, followed by the release of each clock domain that it reaches. No port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - everything, registers and start delays included
     -
   * - RESET_VECTOR
     - the vector capture, its FIFO and the facet being received (dropped; FACET_DROPPED if it held a crossing)
     - facets already closed, and all later stages
   * - RESET_RASTER
     - closed facets that wait for the sorter, the sorter, the merge, the span fill and the facet being written into
       the line buffers; FACET_CYCLES_LAST and FACET_CYCLES_MAX
     - the facet being received, and facets complete in the line buffers, which are exposed as usual
   * - RESET_READOUT
     - the line reader, the pixel FIFOs, the readout and every complete facet not yet sent; the facet count
     - the raster pipeline and its facet in progress

Each reset affects both sides of the FIFO that crosses into or out of the logic it clears, and neither side
reopens until both have left reset. After a vector input reset ``vec_ready`` returns high within six strobe periods of
the reset's end, provided ``vec_strobe`` runs. After a readout reset the readout waits for ``index``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests in the same cycle
     - outcome
   * - binner write and sorter read on one edge-bin SRAM
     - the write goes first; the read waits a cycle
   * - line reader read and span fill write on one line-buffer SRAM
     - the read goes first; the write waits a cycle
   * - SPI write to a START_DELAY entry that the readout is fetching
     - the fetch returns either the old or the new value; the line being sent is not affected
   * - SPI write of LASER_ENABLE and an interlock opening
     - the opening wins; LASER_ENABLE stays 0
   * - SPI write to a CONTROL reset bit while that reset lasts
     - the reset restarts its 16 cycles
   * - SPI write to POLARITY and the span fill taking line 0 of a facet
     - the register and the facet's copy load at the same edge, so the copy takes the old value; the new value
       applies from the next facet
   * - SPI write to POLARITY while the span fill is filling a facet
     - the facet keeps the copy it started with on all four beams; the new value applies from the next facet
   * - SPI write to POLARITY while a soft reset lasts or the interlock is open
     - the write takes effect; neither the reset nor the opening changes POLARITY
   * - STATUS write of 1 and a new event on the same bit
     - the event wins; the bit stays 1
   * - a record offered while the vector input is in reset
     - not accepted, ``vec_ready`` is low
   * - an SPI access while the core is in reset
     - a write is ignored, a read returns 0
   * - an SOS while the readout is in reset
     - ignored

Scan shift
----------

In shift mode you hold ``test_mode`` and ``scan_en`` high and ``rst_n`` high, and clock ``clk_core`` at up to
25 MHz. Every register shifts on ``clk_core``, and no reset fires. The eight chains run from ``vec_data[7:0]`` to
``pix_data[7:0]``. The scan inputs and ``scan_en`` may change at each rising edge of ``clk_core``, and must be
stable 10 ns after it. Each scan input passes an AND gate with ``scan_en`` before its chain, so that the chains'
first registers and the sorting network's scan inputs see 0 in the functional mode. The scan outputs change after
each rising edge, and are valid 10 ns before the next one.

Each chain shifts in the number of clocks that the flow's chain report gives. That is its flop count, less one for
the two falling-edge flops of the vector capture, which take their bit in the same clock as the flop before them.
With POLARITY (``placid_rip_eco``), chain 4 also holds the register's four bits and their copy per facet and takes
eight more clocks. The hand-off's chain file lists every chain cell by cell, in shift order.
