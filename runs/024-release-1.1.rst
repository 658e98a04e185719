Release 1.1 from a clean checkout
=================================

Release 1.1 closes what release 1.0 (:doc:`017-release`) left open: both levels now start at 53% at placement
(:doc:`020-both-levels-at-53`), the SRAM inputs have hold margin at the fast corner (:doc:`021-sram-hold`), and the
late change is metal-only (:doc:`022-metal-only-late-change`). The RTL is still that of commit 934b65a.

Record build
------------

Commit 5c6343b, which holds every change of the release, was cloned with an empty build folder, and on it ran::

    make -j3 NUM_CORES=8 views layout signoff-eco-layout route-trial-database
    make signoff-sort_network SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
    make signoff-placid_rip SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6
    make signoff-placid_rip_eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6
    make route-trial

The partition was recorded first, since the top's power counts it, and the top and the ECO level then ran side by
side. The flow took 4,210 s and the three records another 3,461 s, while development runs shared the machine.

::

    SIGNOFF PASS sort_network: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS placid_rip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS placid_rip_eco: 31 passed; not applicable: rebuilt, faults, record

``make own-checks`` and ``make eco-own-checks`` passed on the same build. Commit 2f2b689 adds the recorded
figures (runs/signoff.csv) and run records to 5c6343b, and no file that a stage reads.

Release run
-----------

Commit 2f2b689 was cloned with an empty build folder, and on it ran::

    make -j3 signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_JOBS=6
    make handoff HANDOFF_RUN="runs/024, commit 2f2b689"

``make signoff`` built the three levels from synthesis to GDS, ran the trial router session on the top,
``signoff run --release`` on the three levels and the own checks on both chip databases. It took 5,163 s, and
``make handoff`` another 167 s, so the release took 5,330 s (1 h 29 min) of wall time. signoff/pending holds no
row.

::

    SIGNOFF PASS sort_network: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS placid_rip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS placid_rip_eco: 32 passed; not applicable: rebuilt, faults
    utilization: PASS, placid_rip 52.99% and sort_network 52.94% starting at placement, within 53.0 +/- 0.2%
    eco touch count: PASS, 188 of 138594 placed instances touched (0.14%), limit 2.0%
    make signoff: PASS, sort_network placid_rip placid_rip_eco signed off and every own check passed

Every report has ``release`` set and no check unrun, and the record check passed at every level against the
figures of the record build. The own checks passed on both chip databases: scan flush of 8 chains (620 or 621 shift
clocks) and of the partition's 4, the four-state run (14 outputs known), the clock report, flat timing in 2 modes
at 3 corners, utilization and the touch count. The trial router session on the top passed signoff's routing check.
The final DEF and netlist of each of the three databases have the same SHA-256 as in the record build.

.. list-table::
   :header-rows: 1

   * - figure
     - sort_network
     - placid_rip
     - placid_rip_eco
   * - setup WNS, slow (signoff)
     - +1.397 ns
     - +0.381 ns
     - +0.382 ns
   * - hold WNS (signoff)
     - +0.087 ns
     - +0.070 ns
     - +0.070 ns
   * - hold at the SRAM inputs, fast (data, address, enables)
     - \-
     - +0.096, +0.211, +0.161 ns
     - the top's SRAM nets
   * - flat timing of both levels, setup and hold
     - \-
     - +0.381, +0.0705 ns
     - +0.382, +0.0699 ns
   * - ``clk_core`` insertion and skew, slow (own clock report)
     - \-
     - 2.964, 0.322 ns
     - 2.964, 0.319 ns
   * - clock slew at typical
     - 50 ps
     - 116 ps
     - 116 ps
   * - static IR drop, worst rail
     - 0.034%
     - 0.43%
     - 0.43%
   * - power on the workload
     - 1.47 mW
     - 42.71 mW
     - 42.59 mW
   * - die, starting utilization at placement
     - 612.96 x 619.92 um, 52.94%
     - 2,648 um (7.012 mm2), 52.99%
     - unchanged
   * - DRC, LVS, antenna, router markers
     - clean, 0
     - clean, 0, and 0 after the trial session
     - clean, 0
   * - coverage, mutants
     - 100% lines and branches; 28 of 30, 17 of 20
     - 100%, 99.5%; 28 of 30, 19 of 20
     - 100%, 99.5%; 28 of 30, 18 of 20
   * - worst facet, SOS extra clocks
     - 5,715, 4
     - 5,715, 4
     - 5,718, 4

The late change is metal-only. It takes 118 spare gates and flip-flops and, for its one net over the antenna ratio,
a spare diode of the cluster, and adds no cell:

::

    spare cells used: 118, new cells: 0
    antenna: u_spi_regs/u_registers/address\[0\] (3 pins over) takes spare spare_127_sg13g2_antennanp, 5.5 um from spare_130_sg13g2_nor2_1/A
    antenna diodes connected: 1, 1 of them spares and 0 new
    cells added by the ECO: 0, so the change is metal-only
    router markers after the ECO: 0

Its SRAMs, pads, partition and outline are the top's, which the ``[frozen]`` check confirmed. The SRAM input hold
figures are those of :doc:`021-sram-hold`, made on the record build's sign-off parasitics.

The hand-off manifest (build/handoff/manifest.txt):

::

    # Generated by make handoff (flow/handoff.mk) from runs/024, commit 2f2b689
    # sha256, bytes, file
    945955631fc111c68d552723daba366086925dc29503ff28853ee165b84af09b 112577712 placid_rip/final.gds
    b80610c6cee659a8ab31f72be4ec9b79bd83f008217d4b9135b9685ee16e3d1e 6506727 placid_rip/final.v
    231b9174120c43387910f6eac10d263663c84a2a043b16d315c658daabcfe44a 30501278 placid_rip/fast_1p32V_m40C.spef
    3c79900f9b70b9554bab3ef41e0b9bbf3e9bb52f83ceb5992ae37774d1e64a75 30501278 placid_rip/slow_1p08V_125C.spef
    edcc09ce5874d2d0f5a2aabd4d686b3cb8c55a142d1a02a39b904e9f8dc866fb 30501275 placid_rip/typ_1p20V_25C.spef
    c5d75639abef34a3d525ffe10472a1e77153fd33ca8b7f06f24acac7d6877e5d 112701794 placid_rip_eco/final.gds
    adfa88372cdb57929c038f972dd398f86095df18ba35521db1a10b276677b7d5 6517623 placid_rip_eco/final.v
    cf64073021a72165313c5a71d36eaef823b358c242b226a089661896b474f051 30618885 placid_rip_eco/fast_1p32V_m40C.spef
    9d7672e3e002a8bb65dbec826b7b186c9f8302032b920584e358c2f251d72156 30618885 placid_rip_eco/slow_1p08V_125C.spef
    eb83fe76ab46f5469733f92243d2fe8110a8ae31b7856187e26b10002c041abf 30618882 placid_rip_eco/typ_1p20V_25C.spef
    c79b95538de51a35c9b0842ac8c23200e970459652463a02cf4a7195127fcefa 14389958 sort_network/final.gds
    114d59b094be60ad286906f32a157decc1c772f2337b89944a9e76208c7725f6 1631379 sort_network/final.v
    4ed9436ea32b064cda77ff8db17717eab4affe9c5728dd70771fc41fb197ae21 12703917 sort_network/fast_1p32V_m40C.spef
    a9c754d88234212cd619b0933180f6fad98a6ae249e12e1ea6cee4520bbec031 12703917 sort_network/slow_1p08V_125C.spef
    2a28857150243870e7d2e06e49285273a1f72a79a041ce430c3b14613f57395e 12703914 sort_network/typ_1p20V_25C.spef

Mutant survivors
----------------

The draws of the release run left these survivors, each explained where the table says. None has a test, because
no stimulus that the interface allows shows it at a pin.

.. list-table::
   :header-rows: 1

   * - level
     - survivors (mutants.csv)
     - reason
   * - sort_network
     - 10, 22 (``collect``, ``pending`` never reset), 98, 104, 109 (``reading``, ``out_run_last``,
       ``out_line_last`` never reset)
     - :doc:`013-mutant-survivors`, registers without a reset
   * - placid_rip
     - 14 (``ack_seen`` stuck at 0), 16 (a clock gate's test enable stuck at 0), 90 (``facet_cycles``
       saturation stuck at 1)
     - :doc:`013-mutant-survivors`
   * - placid_rip_eco
     - 15, 17 and 90 (the top's three, drawn under other numbers), 97 (test-mode bypass of beam 0's read-side
       reset synchronizer inverted)
     - :doc:`013-mutant-survivors`, and :doc:`023-survivor-97` for 97

Not run in this record: CI (``bash .ci/run`` with an empty HOME) ran on a clean clone of 6095aed, whose stages and
tests are those of 2f2b689, and passed in 1,281 s. The hand-off and touch-count scripts' bad-input cases need a
final database and are not in CI.
