Image inversion ECO: first signoff and fixes
============================================

The ECO database of :doc:`016-eco-on-signed-off-top` had not been through signoff. ``signoff run
signoff/placid_rip_eco.toml --only logic,timing -j 4`` on it, in the clean build of :doc:`015-clean-signoff` at
commit c318a05, failed five checks:

::

    FAIL  frozen       fail logic: 5 changes: u_span_fill.lb_write_data[1] (its cell or an input differs), ...
    FAIL  parasitics   fail slow_1p08V_125C: 1 of 28736 loaded nets have no or partial parasitics
                       (unrouted or open?): clock_south_east_1_clock
    FAIL  electrical   fail fanout/func/slow_1p08V_125C: 2 pins over; worst
                       u_spi_regs/u_registers/data[3]$_DFFE_PN0P_/Q 9 (at most 8),
                       u_spi_regs/u_registers/write_strobe$_DFF_PN0_/Q 9 (at most 8)
    FAIL  equiv        fail registers: 805 of 3449 registers' next states differ from the synthesised netlist
    FAIL  rtl          fail registers: 4 of 3461 registers' next states differ from the RTL:
                       u_span_fill.lb_write_data[1], u_span_fill.lb_write_data[2], u_span_fill.lb_write_data[4],
                       u_span_fill.lb_write_data[7]

Three faults of the ECO script caused them:

* Word bits 1, 2, 4 and 7 of the span fill reach the line reader through repair buffers that also feed the span
  fill's own next-state logic and scan path. The script took the first pin on the bit's own net in the line
  reader register's input cone, which was the buffer's input, so the span fill read back its inverted word. It
  now takes the pin nearest the register on the bit's net or any buffer of it, and stops with an error unless
  that gate feeds the register alone. The 805 registers of ``equiv`` followed from the same four bits through
  the span fill's state.
* The clock trunk nets kept their non-default rule in the ECO session, since the timing ECO had resized nothing
  and left the database as routed. The router rerouted part of ``clock_south_east_1_clock`` and left two of its
  four loads on a separate piece of wire, which the extraction shows as a split RC network. The script now takes
  the rule off every net before routing, as the timing ECO and the trial router session do.
* ``write_strobe`` and ``data[3]`` of the register file had 8 loads each, and the polarity register added a
  ninth. A spare buffer now drives the module's load and the nearest design load on each.

The ECO bench's underrun test now runs with every beam inverted, so that the readout's blanking after an underrun
is checked in the negative polarity too.

After the fixes (commit e6e027b), ``make eco-layout`` rebuilt the ECO database and its GDS from the same start
database at 4 threads (the ECO stage 648 s, the GDS 20 min), and ``signoff --only logic,timing,layout`` passed
21 checks:

::

    spare cells used: 119, new cells: 0
    ECO: u_spi_regs/u_registers/write_strobe: 1 module loads and 1 design loads moved behind a buffer
    ECO: u_spi_regs/u_registers/data\[3\]: 1 module loads and 1 design loads moved behind a buffer
    antenna diodes added: 6
    router markers after the ECO: 0
    eco touch count: PASS, 203 of 137453 placed instances touched (0.15%), limit 2.0%

The whole run, ``signoff run signoff/placid_rip_eco.toml -j 6 --record``, then wrote the level's figures to
runs/signoff.csv, and the ECO level's own checks passed on the same databases:

::

    SIGNOFF PASS placid_rip_eco: 30 passed; not applicable: lock, rebuilt, faults, record
    scan_flush: PASS, placid_rip, 8 chains intact
    four_state: PASS, 14 outputs known during and after reset
    clock_report: corner slow sinks 4613 insertion 3.0465 skew 0.3022
    flat_timing: PASS, no negative slack and every driver annotated in 2 modes at 3 corners

``lock`` is not applicable in that clone, and ``record`` only wrote the figures. :doc:`017-release` repeats the
run with both checks.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO of runs/016
     - after the fixes
   * - failed signoff checks (logic, timing)
     - frozen, parasitics, electrical, equiv, rtl
     - none
   * - setup, hold (signoff)
     - +0.284, +0.005 ns
     - +0.280, +0.006 ns
   * - spare cells used, new cells
     - 117, 0
     - 119, 0
   * - instances touched
     - 198 (0.14%)
     - 203 (0.15%)
