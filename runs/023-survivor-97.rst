Survivor 97 of the ECO level's mutant draw
==========================================

The specification now gives the reset synchronizer's release latency in its section on modes and resets: the
output follows the input into reset at once and leaves it at the second rising edge of its own clock after the
input is released. The read side of each pixel FIFO leaves reset at the second rising ``pix_clk`` edge after
``rst_pix_n`` is released, the fourth after ``rst_readout_core_n``, and in ``test_mode`` follows ``rst_n``.
``rtl/`` is unchanged and no run was added to the bench, because no stimulus with a static ``test_mode`` shows
survivor 97 at a pin (reason below). Edge counts are rising ``pix_clk`` edges after the edge that releases
``rst_pix_n`` (edge 0), as the RTL simulates them. The runs below used ``rtl/`` and ``tb/`` as they stand at commit
88bed54, unchanged since release 1.0.

Reason
------

::

    survivor 97 (control): rtl/reset_sync.sv:25: u_line_reader.g_beam[0].u_pixel_fifo.u_rd_reset.test_mode
    inverted as the condition of 'test_mode ? rst_async_n : stage2'

**97, test-mode bypass of beam 0's read-side reset inverted.** The synchronizer's input is the AND of
``rst_readout_core_n`` and ``rst_pix_n``, which is released with ``rst_pix_n``. In the functional mode the mutant
passes it straight through, so the read side of beam 0's pixel FIFO (``rd_ptr``, ``rd_gray`` and the two stages
that bring ``wr_gray`` across) leaves reset at edge 0 instead of edge 2. Nothing that reaches a pin changes:

- ``rd_ptr`` and ``rd_gray`` stay at 0 in both until the first pop, and a pop needs ``pixel_pop``, which only a
  started line drives. ``rd_gray`` therefore crosses to the write side unchanged, so ``wr_ready``, the line
  reader's SRAM reads and the span fill's writes are the same in every core cycle.
- The stages that bring ``wr_gray`` across start sampling two edges early. A word pushed before edge 1 raises
  ``pixel_valid[0]`` at edge 2 instead of edge 4. That needs a facet complete before ``rst_pix_n`` is released, as
  when ``pix_clk`` is stopped across the reset, and a slow pixel clock (seen at 1 and 10 MHz, not at 100 MHz).
  From edge 4 on both stages hold the same samples as in the RTL, so the state is the same.
- ``pixel_valid[0]`` is read only by ``start`` in ``readout.sv``, through ``&pixel_valid``, and by the assertion
  ``a_word_ready``, which mutants do not carry. Beams 1 to 3 have FIFOs of their own, released at edge 2 as in the
  RTL, and their flags cannot rise before edge 4, where beam 0's rises at the earliest in the RTL. ``&pixel_valid``
  is therefore the same in both.
- ``start`` is also blocked by the readout itself, which is reset by ``rst_pix_n`` as well. Even with ``index``
  already high at the release, ``index_seen`` is set at edge 3 and facet 0's fetch keeps ``fetch_busy`` high up to
  edge 7 at 10 MHz, so the earliest line starts at edge 8 (later at 100 MHz, where the fetch takes more pixel
  clocks). The interface document asks for ``index`` at least six pixel clocks and 250 ns before facet 0's SOS,
  which puts a legal start later still.

In ``test_mode`` the mutant selects the second stage, so the read side leaves reset two ``clk_core`` edges after
``rst_n`` rises instead of with it (``pix_clk`` is ``clk_core`` there). ``rst_n`` resets the write side and the line
reader too, and no word is pushed until a facet has been rasterized after the reset, so ``wr_gray`` is 0 while the
stages are held and the state is the same after those two edges. In ``shift`` ``rst_n`` stays high, and the stages
hold 1. In a netlist the same fault would let the scan data shifted through the second stage reset the read side's
flip-flops in shift, and the scan flush of the final netlists would see the alternating pattern broken on that
chain. That is argued from the structure, since the mutant exists only in RTL.

With ``test_mode`` held at either level the mutant therefore changes no output after a reset. A difference at a
pin would need ``test_mode`` to change within a few clocks of a reset's release, and the interface document makes
``test_mode`` static.

A copy of the bench with four extra runs traced every pin change and probed beam 0's FIFO, on the RTL and on the
mutant. A readout reset or ``rst_n`` was given with ``pix_clk`` stopped, a facet was rasterized, and ``pix_clk``
restarted with ``index`` high and SOS captured at restart edge 1 to 24, at 1, 10 and 100 MHz. The same sweep ran
after ``rst_n`` pulses with ``test_mode`` high, with ``scan_en`` low and high. The pin traces of the RTL and the
mutant were identical in all 168 restarts, while the probes showed the early release of the first bullet:

.. list-table::
   :header-rows: 1

   * - ``pix_clk``
     - read side leaves reset, RTL / mutant
     - ``pixel_valid[0]``, RTL / mutant
     - all four flags, both
     - earliest start, both
   * - 1 and 10 MHz
     - edge 2 / edge 0
     - edge 4 / edge 2
     - edge 4
     - edge 8
   * - 100 MHz
     - edge 2 / edge 0
     - edge 6 or 7 / the same
     - edge 6 or 7
     - edge 9 or 10

An SOS that the synchronizer's first stage captured up to edge 1 was ignored, one captured at edges 2 to 5 (to 6 or
7 at 100 MHz) set UNDERRUN and ``irq``, and from the next edge on the line started, in the RTL and the mutant
alike. The earliest start is the edge at which ``running`` is set.

Runs
----

The mutation was applied by hand in a copy of the RTL, at beam 0's ``u_rd_reset`` alone, through a parameter that
inverts the select of that instance. Each bench was built and run with ``scripts/run_bench.sh`` in its own copy.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - mutant
   * - top bench, 12 runs
     - 12 passed, ``facet_cycles`` 5715
     - 12 passed, ``facet_cycles`` 5715
   * - ECO bench (both patches applied as ``make eco-bench`` does), 12 runs
     - 12 passed, ``facet_cycles`` 5718
     - 12 passed, ``facet_cycles`` 5718
   * - probe runs: 5 sweeps of 24 restarts in the functional mode, 2 of 24 in ``test_mode``
     - pin traces
     - identical to the RTL's

::

    signoff run signoff/placid_rip.toml --only lock,design,bench -j 4
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 146 s
    figures: bench_facet_cycles=5715 bench_sos_extra_clocks=4 bench_sos_extra_spread=0

Not run: signoff's mutants at either level (the ECO level's draw needs the ECO build), a formal proof of the
mutant's equivalence with ``test_mode`` held, and any netlist with the mutation, so the scan flush argument above
rests on the structure alone. The probe runs used a scratch copy of the bench that reaches inside the design, which
the signoff bench may not do. They are not part of the repository.
