Release 1.4: SPI frames across rst_n, synchronized interlock status, delivered constraints
==========================================================================================

Release 1.4 mends three faults of release 1.3 and lays the top out again from its synthesis. ``sort_network`` is
unchanged: its netlist and DEF have release 1.2's SHA-256 (:doc:`026-release-1.2`).

Faults and fixes
----------------

SPI frame after rst_n. The port released its frame logic as soon as ``rst_n`` rose, so a chip reset inside a frame
restarted the bit count there. A read of ID cut by a 20 ns reset after edge k drove ID bits from edge k+17, and a
write whose chip select fell before the reset landed. A new case of the SPI unit bench (cuts after edges 1, 7, 8,
15 and four more, and 1 to 20 ns after chip select) failed on the release 1.3 RTL with 32 errors::

    520423000 FAIL read cut after edge 1: MISO not 0 from edge 18
    575381000 FAIL write cut 1 ns after chip select: 1 requests after rst_n
    578731000 FAIL START_DELAY 9 after a write cut 1 ns after chip select read 0x0124, expected 0x0000

The port now gates its frame reset with an arm flip-flop (``sg13g2_sdfbbp_1``, the kit's only flip-flop with a set
and a clear), set while chip select is high and cleared while ``rst_n`` and chip select are both low. Chip select
reaches it through four delay cells, so that one falling as ``rst_n`` rises never meets ``rst_n`` low. The unit
bench and the top-level bench's 12 runs pass. A first try with a reset latch failed signoff's crossing check
(``registers whose clock pin can switch and takes no clock of the SDC: u_spi_regs.u_port.u_armed``).

Interlock status. STATUS bit 0, ``irq`` and the STATUS and CONTROL read data took the interlock's reset synchronizer
output and the enable register, both cleared without a clock, straight into ``clk_core`` registers. They now pass a
two-stage synchronizer. Signoff's crossing check does not judge reset-domain crossings, and with the interlock entry
narrowed to the reset synchronizer's stages it passed the release 1.3 netlist as well, so the own check
``make reset-crossings`` stands in. On the release 1.3 netlist it failed::

    reset_crossings: crossing u_spi_regs/u_interlock_guard/u_release/stage2$_DFF_PN0_ (asserted from interlock) into u_spi_regs/u_registers/status_sticky[0]$_DFF_PN0_ (asserted from rst_n)
    reset_crossings: FAIL, 6 crossings of an asynchronously asserted register into a register that its sources do not clear (...)

Delivered constraints. ``make handoff`` copied the project's SDC files, which propagate the clocks only under a Tcl
global of the flow's scripts, and the partition's sourced signoff's helper from /opt/signoff. The delivered files
are now written by scripts/handoff_sdc.py with propagated clocks, the input drivers kept and the partition's
reference pin named, and the hand-off reports are made from the delivered netlist, parasitics and SDC alone.

Layout
------

The first layout of the new RTL (development build, not recorded) lost the four delay cells: the floorplan kept
them only through its own buffer removal, and the placement's repair took them out. ``make spi-arm-margin`` then
gave ``FAIL, margin -1.068 ns at slow, -0.659 typ, -0.439 fast`` on the flow's extraction. Their output nets now
stay dont_touch through the flow, and placement and the final stage stop if a kept cell is gone. The same build
showed two changes that the late change needed: a hold delay cell on ``lb_write_data[17]`` that also feeds a scan
link (the inversion now takes the mux input behind it), and a stitched flip-flop with no scan enable net with room
within 60 um (a spare XOR2 now makes a branch). The record build's stitching found room for all eight, so that
branch ran on the development layout only.

Record build
------------

Commit 9fad1ed was cloned with an empty build folder, and on it ran::

    make -j3 NUM_CORES=8 views signoff-eco-layout route-trial-database build/placid_rip/place.def
    signoff run signoff/sort_network.toml -j 6
    make release-compare
    signoff run signoff/placid_rip.toml -j 7 --record
    signoff run signoff/placid_rip_eco.toml -j 7 --record -D eco=... -D build=... -D start=... -D partition=...

The flow took 4,362 s beside CI and the development build's signoff. ``sort_network`` passed with its release 1.3
figures, so its record stands::

    release_compare: PASS, sort_network/final.v, sort_network/final.def have the SHA-256 recorded in runs/026-release-1.2.rst (release 1.2)
    SIGNOFF PASS sort_network: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS placid_rip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS placid_rip_eco: 31 passed; not applicable: rebuilt, faults, record

The clone was then fast-forwarded over commits that change own checks, hand-off scripts and documents only, for a
first run of the own checks and the hand-off. Two of them needed a fix before the release:

- The reset-crossing check failed on the five lockup latches of the final netlist, which take a chain flip-flop's
  Q and have no clear. They pass scan data only, and are now counted with the scan links that ``scan_en`` holds
  off (fcfbaae).
- The hand-off report made from the flow's final.v gave +0.138 ns at func slow for the path from
  ``scan_lockup_3`` into ``shift_data[15]/SCD``, where signoff gives +0.177 ns: signoff extracts its SPEF from its
  own export of the database, which holds the antenna diodes, and 8 drivers lost their parasitics on the flow's
  netlist. The hand-off now delivers signoff's export (8bd9e4a), and the reports give signoff's slacks.

The late change on the new top, against release 1.3:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - spare cells used (gates and flip-flops, diodes)
     - 118, 1
     - 119, 0
   * - instances touched
     - 195 of 141,482 (0.14%)
     - 197 of 141,461 (0.14%)
   * - chains with the 8 stitched flip-flops
     - chain 4 (628 shift clocks)
     - chains 3 and 4 (624 and 626)
   * - worst stitched hop, shift hold at fast on the ECO session's estimate
     - +0.142 ns
     - +0.171 ns
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

Every flow and ECO stage of release 1.3 still runs; on this layout the post-route timing ECO resized no cell
and the SRAM hold ECO added no delay cell.

Release run
-----------

The clone was fast-forwarded to the release commit 24ef069, which adds the records and pictures and changes no
file that a stage reads, and on it ran::

    make -j3 signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_JOBS=6
    make handoff HANDOFF_RUN="runs/030, commit 24ef069"

``make signoff`` found every flow stage up to date and took 3,141 s, the hand-off 218 s. signoff/pending holds no
row, every report has ``release`` set and no check unrun, and the record check passed at every level::

    release_compare: PASS, sort_network/final.v, sort_network/final.def have the SHA-256 recorded in runs/026-release-1.2.rst (release 1.2)
    SIGNOFF PASS sort_network: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS placid_rip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS placid_rip_eco: 32 passed; not applicable: rebuilt, faults
    reset_crossings: PASS, 3458 asserted registers, 41354 pairs: 42 into synchronizer first stages, 41161 with shared sources, 151 excepted
    spi_arm_margin: PASS, margin 1.297 ns at slow, 0.865 typ, 0.619 fast
    eco touch count: PASS, 197 of 141461 placed instances touched (0.14%), limit 2.0%
    make signoff: PASS, sort_network placid_rip placid_rip_eco signed off and every own check passed

.. list-table::
   :header-rows: 1

   * - figure
     - sort_network
     - placid_rip
     - placid_rip_eco
   * - setup WNS, slow (signoff)
     - +1.397 ns
     - +0.177 ns
     - +0.182 ns
   * - hold WNS (signoff)
     - +0.087 ns
     - +0.061 ns
     - +0.050 ns
   * - hold at the SRAM inputs, fast (signoff's parasitics, record build)
     - \-
     - data +0.111, address +0.130, enables +0.223 ns
     - the top's SRAM nets
   * - clock insertion and skew over both levels, slow (own clock report)
     - \-
     - 3.169 ns, 0.442 ns
     - 3.165 ns, 0.448 ns
   * - clock slew, typical, register pins (signoff)
     - 50 ps
     - 110 ps
     - 110 ps
   * - static IR drop, worst rail
     - 0.034%
     - 0.30%
     - 0.30%
   * - power on the workload (goal 36.0 mW)
     - 1.47 mW
     - 32.95 mW
     - 32.83 mW
   * - SPI arm margin after rst_n, slow, typical, fast (own check)
     - \-
     - 1.297, 0.865, 0.619 ns
     - 1.297, 0.865, 0.619 ns
   * - stitched hops, worst shift hold on signoff's parasitics (own flat timing)
     - \-
     - \-
     - +0.176 ns fast, +0.294 typical, +0.496 slow
   * - chain file against the netlist
     - 1,522 cells, 10 loads
     - 4,972 cells, 11 loads
     - 4,980 cells, 11 loads
   * - DRC, LVS, antenna, router markers
     - clean, 0
     - clean, 0, and 0 after the trial session
     - clean, 0

The top's worst functional setup path runs from the lockup latch ``scan_lockup_3`` (``pix_clk``) into the scan
data pin of ``u_spi_regs/u_port/shift_data[15]``, which signoff times in the functional mode as a path between
the two clocks. The late change's worst hold is the shift-mode path from ``read_ack_toggle`` into the SPI port's
acknowledge synchronizer at the fast corner.

The top's power by class (``make power-classes``): clock trees 7.065 mW of 32.951 mW, of which the ``clk_core``
trees 6.092, ``pix_clk`` 0.836, ``vec_strobe`` 0.135 and ``spi_sclk`` 0.001 mW. Signoff's own ``clock_power_mw``
figure, which the power table by class does not reproduce, is 7.190 mW.

Hand-off check: a plain ``sta`` session that reads only the kit's Liberty, the delivered partition views,
final.v, the SPEF of a corner and the delivered SDC of a mode gave setup +0.177 ns and hold +0.226 ns in func at
slow, and setup +6.008 ns and hold +0.061 ns in shift at fast, the slacks of ``timing_func_slow.rpt`` and
``timing_shift_fast.rpt``. The partition's reports give signoff's +1.397 ns and +0.087 ns with its delivered
reference pin ``g_stage[4].block[196]``.

The hand-off manifest (build/handoff/manifest.txt):

::

    # Generated by make handoff (scripts/handoff_manifest.py) from runs/030, commit 24ef069
    # sha256, bytes, file, date-free sha256 (GDS and SPEF only)
    # A second build of the same commit repeats the sha256 of every netlist and DEF and the date-free sha256 of
    # every GDS and SPEF. The sha256 of a GDS or SPEF changes with its write date.
    # GDS: the date-free sha256 is taken with the 12 date fields of every BGNLIB and BGNSTR record set to zero.
    # SPEF: the date-free sha256 is taken without the *DATE line.
    6409fb332badce3289475e236ff8241a1ba4cd1ae71e15088651406c46cfdd71 112770868 placid_rip/final.gds 9888d3f3a8cbd40c2c5c4811c8d5f45726c76d4e3221218072f9d8f4d83152db
    61727237b7165fc23a257e7e27841c2bd8c11b417b974c4298564eb8a5ffd397 6468585 placid_rip/final.v -
    2c49dd0ac5f7439dd8cc33c521a2f8550b01e95803a46302fc5d6eba7b741444 42739547 placid_rip/final.def -
    79432c8cfc961c8b75214295ca7dc3a97c9a8a372106e1fa8c7810aee6dd5372 30432596 placid_rip/fast_1p32V_m40C.spef 360541193abffb539440cb1e51edf9747a7cacba749f5478b3def47587f5b73e
    7b8634ff8ff2d27d8cad44a2b4a947a49b105d8217e0f896abf48bcd6a07e6de 30432596 placid_rip/slow_1p08V_125C.spef 63a43ab8467792080f9bb1dff36b2e7c346ea65759d8b0a169908d4d1f791017
    1d4b55879ba19e6357e5573aa737acd2586a7e39471b1a6504dd74b55bab146d 30432593 placid_rip/typ_1p20V_25C.spef c8cfa72ee3023e3854abf6b634728285b22b6348cf3baf3d22b15b8d070dd468
    a6dfeb8595ddf1ff92b35cce94576169880e72924f714fe8740a1537350d5e27 348195 placid_rip/scan_chains.txt -
    a5e87878bf19ba030b48f18486dd4107678e30a16b0908efbc612754034398a7 112908980 placid_rip_eco/final.gds 1170b532f03a017b4086e1fec3cb2d57e719bca882db5e07f1ca52ef2b0ac8e1
    22ef9f06c2f21e1431ceefe2987a2554efa64ca95d8e1dd0829d926052572b8f 6479762 placid_rip_eco/final.v -
    c14b2105598c6bb4af0ff750c9da80146d8c74742739cc6c29df516a2ffb5dee 42855421 placid_rip_eco/final.def -
    70039de288789660d55dbedfeef1e88d5428c7165eec798ebe8ef33643688d6a 30581765 placid_rip_eco/fast_1p32V_m40C.spef 92f7959316681c95a7992825304589e7a65eb2666f2710db1cb12421e24a7e60
    28b01c1ee406f51a34754f8ff2dbbc731ea4f73cf901d13015d306cf75224c40 30581765 placid_rip_eco/slow_1p08V_125C.spef e10b5989ed58efb1db68707d0d068fff032e4f4f19a8bc1a9eee5cabe4fa287a
    f1eacaa77f141c2bc815eadce027320f5f3b77b4c08cf6d98536f518b3dbe605 30581762 placid_rip_eco/typ_1p20V_25C.spef 2a83f81f7af92d053430be7fd440ddc47d03ce470b33a740f30a5d2d2858a234
    5a673db43b8bce4aa970320458a705f4303f85d6397e51a9380a723abf1182dc 348338 placid_rip_eco/scan_chains.txt -
    3cee3ca7d094a5268f5bc81aee9aa4d213f75b23e81d6168e0b68d461d64b3b3 14389958 sort_network/final.gds 3c306638493979432ef670131d273858ac01f161b37bf9596e191bb9bfd8376e
    e4ed470ef37c9664e89ec669e76d74ddd8ff5426ddb88344bcd22bdc87b44148 1631593 sort_network/final.v -
    fb0ff5f8f8c07d3157c3fc4356b40169b34ce6738dca1d51fead0c9e133bfd12 13788894 sort_network/final.def -
    556fb68fe9dd8ea01d2dbc3af51f1abe8f668d1e86c5509c890397052b3c9aba 12703919 sort_network/fast_1p32V_m40C.spef 946d80af9380373ef869b4e040b7fff5123e9cf4dddc774a7aef82138daa81bf
    b8d6e84f3ef2468940a257a9f04ee27cc4d4111cdde81d1c22ee013e1c02e0f4 12703919 sort_network/slow_1p08V_125C.spef 75122ef6ce1eccd631acd06d6e20316909525bdf2bf82c9f297aefb087a9ee65
    d2aeb6e5be2fdbf845c53a4c900b8f2bc5c86b8afb510c5b7d92eaedee71a9bf 12703916 sort_network/typ_1p20V_25C.spef fd7853a90b967e5dc3de61ac1a76a3c69d95cf5994cc23d8af1f8d8d660d2569
    66048d19ff5325ba66257c639410dad070f46cf0536bf21067390a7f5ee492af 77703 sort_network/scan_chains.txt -

CI (``bash .ci/run`` with an empty HOME) passed on clean clones of cc8f35d in 2,777 s, beside the record build's
flow, and of 8dab046 (this record's commit) in 2,626 s on an otherwise idle machine. The hand-off and touch-count
scripts' bad-input cases still need a final database and are not in CI. The mutant draws left the survivors that
runs/013 lists: 28 of 30 and 19 of 20 at the top and the late change, 27 of 30 and 17 of 20 in the partition.
