Release 1.3 from a clean checkout
=================================

Release 1.3 rebuilds the top's clock trees for power (:doc:`028-clock-tree-power`). Synthesis, placement, the scan
chains and ``sort_network`` are those of release 1.2 (:doc:`026-release-1.2`), which the release run checks by
hash (:doc:`027-release-1.2-reference-hashes`), and the RTL is still that of commit 934b65a.

Record build
------------

The record build is a clean build of commit 4b0c24b, which holds every change of the release to the flow and its
checks (:doc:`028-clock-tree-power`). The top and the late change were recorded there with ``signoff run
--record``; the partition's record stands, since its netlist and DEF have release 1.2's SHA-256. Commit 6351fe7
adds the recorded figures (runs/signoff.csv) and the documents, and commit 8ba6468 makes the top's and the late
change's signoff runs wait for the partition's (below). Neither changes a file that a flow stage reads.

Release run
-----------

A clean clone of 4b0c24b with an empty build folder first built the flow stages that ``make signoff`` needs, while
the record build's signoff runs went on::

    make -j3 NUM_CORES=8 views signoff-eco-layout route-trial-database build/placid_rip/place.def

That took 3,672 s. The clone was then fast-forwarded to the release commit, which changes no file that a stage
reads, and on it ran::

    make -j3 signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_JOBS=6
    make handoff HANDOFF_RUN="runs/029, commit 8ba6468"

``make signoff`` found every flow stage up to date and ran the trial router session's routing check,
``signoff run --release`` on the three levels, the own checks on both chip databases and the comparison with
release 1.2. The first such run, on 6351fe7, failed at the top and the late change: with the flow already built,
all three signoff runs started at once, and the top's LVS, levels and record checks ran before the partition's run
had ended (``nothing shows that this macro is clean``, ``no run of its own has judged this GDS``, and
``power_mw`` 31.617 without the partition's 1.473 mW). Commit 8ba6468 orders them, and the run on it is the
release run. signoff/pending holds no row.

::

    release_compare: PASS, sort_network/final.v, sort_network/final.def, placid_rip/synth.v, placid_rip/place.def have the SHA-256 recorded in runs/026-release-1.2.rst (release 1.2) and runs/027-release-1.2-reference-hashes.rst (release 1.2)
    SIGNOFF PASS sort_network: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS placid_rip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS placid_rip_eco: 32 passed; not applicable: rebuilt, faults
    clock_report: PASS, insertion at most 3.5 ns and skew at most 0.6 ns at every corner, register clock-pin slew 113.2 ps at typ (at most 150 ps), every clock pin within its Liberty limit
    scan_chain_check: PASS, placid_rip: 8 chains, 4968 cells, 11 loads
    scan_chain_check: PASS, placid_rip_eco: 8 chains, 4976 cells, 11 loads
    eco touch count: PASS, 195 of 141482 placed instances touched (0.14%), limit 2.0%
    make signoff: PASS, sort_network placid_rip placid_rip_eco signed off and every own check passed

Wall time: the flow stages took 3,672 s and the signoff and hand-off steps 2,688 s and 168 s, 6,528 s (1 h 49 min)
in all. A release run from an empty folder in one ``make`` takes the sum, since the partition's signoff then overlaps
the top's flow (runs/026: 5,098 s).

Every report has ``release`` set and no check unrun, and the record check passed at every level. The final DEF
and netlist of each of the three databases have the same SHA-256 as in the record build. The own checks passed on
both chip databases:

.. list-table::
   :header-rows: 1

   * - figure
     - sort_network
     - placid_rip
     - placid_rip_eco
   * - setup WNS, slow (signoff)
     - +1.397 ns
     - +0.286 ns
     - +0.287 ns
   * - hold WNS (signoff)
     - +0.087 ns
     - +0.076 ns
     - +0.079 ns
   * - hold at the SRAM inputs, fast (signoff's parasitics)
     - \-
     - data +0.134, address +0.219, enables +0.224 ns
     - the top's SRAM nets
   * - clock insertion and skew over both levels, slow (own clock report)
     - \-
     - 3.228 ns, 0.460 ns
     - 3.227 ns, 0.462 ns
   * - clock slew, typical, register pins (signoff)
     - 50 ps
     - 113 ps
     - 113 ps
   * - clock slew, typical, SRAM and partition pins (own clock report)
     - \-
     - 151 ps (Liberty 476 ps), 38 ps
     - 151 ps, 38 ps
   * - static IR drop, worst rail
     - 0.034%
     - 0.30%
     - 0.30%
   * - power on the workload (goal 36.0 mW)
     - 1.47 mW
     - 33.09 mW
     - 32.97 mW
   * - chains, shift clocks
     - 4: 380, 381, 380, 381
     - 8: 620 to 621, order of release 1.2
     - 8: 620 to 628 (chain 4 with the 8 stitched flip-flops)
   * - DRC, LVS, antenna, router markers
     - clean, 0
     - clean, 0, and 0 after the trial session
     - clean, 0
   * - worst facet, SOS extra clocks
     - 5,715, 4
     - 5,715, 4
     - 5,718, 4

The late change is metal-only, as in release 1.2: the inversion takes 118 spare gates and flip-flops and one spare
diode, and the scan stitching takes no further spare and adds no cell. Its eight flip-flops went into chain 4 again.
Seven of the eight links are release 1.2's, with the spares in another order, and one differs
(``lb_wdata[27]`` to ``lb_wdata[28]`` in place of ``lb_wdata[34]`` to ``lb_wdata[33]``), because the ranking reads
the new clock arrivals. Each stitched
hop kept at least +0.142 ns of shift hold at the fast corner on the ECO session's placement estimate, +0.103 ns on
the flow's extraction, and +0.151 ns fast, +0.266 ns typical and +0.463 ns slow on signoff's parasitics (own flat
timing). The late change touches 195 of 141,482 placed instances (0.14%) with 0 router markers and 0 antenna
violations. The top's chain file has release 1.2's SHA-256, so its chain order is unchanged.

The mutant draws left the survivors that runs/024 and runs/026 list: 28 of 30 and 19 of 20 at the top, 28 of 30 and
17 of 20 in the partition (mutants 10 and 22 of ``collect`` and ``pending`` without a reset counted this time), and
28 of 30 and 18 of 20 at the ECO level.

The top's power by class, from ``make power-classes`` on the release run:

::

    ========================================= ========= ======== ======
    class                                     instances       mW  share
    ========================================= ========= ======== ======
    clk_core tree buffers                           799    6.155  18.6%
    clk_core tree buffers below clock gates         192    0.000   0.0%
    pix_clk tree buffers                            104    0.908   2.7%
    vec_strobe tree buffers                          42    0.129   0.4%
    spi_sclk tree buffers                            11    0.001   0.0%
    flip-flops and latches                        3,458    9.929  30.0%
    pads                                            267    7.630  23.1%
    SRAMs                                            10    5.281  16.0%
    other logic, fill and clock gates           136,598    1.584   4.8%
    partition (its own run)                      30,489    1.473   4.5%
    ========================================= ========= ======== ======
    all clock trees                               1,148    7.194  21.7%
    total                                                 33.090       
    ========================================= ========= ======== ======


The hand-off manifest (build/handoff/manifest.txt):

::

    # Generated by make handoff (scripts/handoff_manifest.py) from runs/029, commit 8ba6468
    # sha256, bytes, file, date-free sha256 (GDS and SPEF only)
    # A second build of the same commit repeats the sha256 of every netlist and DEF and the date-free sha256 of
    # every GDS and SPEF. The sha256 of a GDS or SPEF changes with its write date.
    # GDS: the date-free sha256 is taken with the 12 date fields of every BGNLIB and BGNSTR record set to zero.
    # SPEF: the date-free sha256 is taken without the *DATE line.
    5b7483e547ee6a8e1a6527ba9ddf78a0428db080ea31f151807b21ef55684f14 112827006 placid_rip/final.gds b46f714901cef3e5bf7998d76d3f7a929de2d11b772f4b1a6ee7e05b96948b81
    a1adefaa87fce0029cd9fdb4b667350e9252e19ab8a43e280ec2036dc1d97404 6498348 placid_rip/final.v -
    145efd32d7be1d714c404113045d8206f897ac1f7436ce7991a9752edab062c4 42784895 placid_rip/final.def -
    10eacd028ca13bf6f288c2e1c7d47efa2cd511a693832b29849ee9ded20904c0 30422867 placid_rip/fast_1p32V_m40C.spef 888f58d00fc538913faaa13d33bd7483efff93a125dda6c7741b7ed513e58fe8
    0ba4e04d2945f49975abad764f1d5e215069cf660aa5334b6e3b8452bc47d366 30422867 placid_rip/slow_1p08V_125C.spef 7cd4328f4fb6df3dbc6fc30f18f0d66e96c8a48f337f9223048c764f38e02b49
    c32f5cc8b6298dee3f41ee12bfb74fdb386b0ca543ac9d52ce43408cea8571d3 30422864 placid_rip/typ_1p20V_25C.spef cad0979feda6ce5ff5c48aa666a27393c446ad079c497bde5e883fba977e909d
    a56cabbc04783e703a7f0cb161b5597cc7c24d294eade619fbaa532efe8e8870 347881 placid_rip/scan_chains.txt -
    1848631edd8a664aaa49f0ca24f7db1b9c98055dc079502e1a7d65749b7767c3 112964036 placid_rip_eco/final.gds f98b2575c62d38e9e0190eb8343ed0e7cb6bdd0505d8275460b7ebdf5feca4ad
    7ab5b3fa22f1dfb5d124ae0af5409744ec6f8cc4c2ff91c38c3f70202d75f102 6509364 placid_rip_eco/final.v -
    6a4f5ff5cc505163eade347af877231dc099f67c23800085175801eda542e558 42893317 placid_rip_eco/final.def -
    4785297b7a5b6de9186c5dc13f43baaf4b207bb55ddf7153ef93c7d140eef538 30555466 placid_rip_eco/fast_1p32V_m40C.spef d1621e8fe410b8797b4673ef65ea44c80e2d080ae4e80f1726514985511ab79c
    250abe4ff27c8ea9b31a4408e7d7ac6c082d9c24457b51e33e36a7bf270a9f1a 30555466 placid_rip_eco/slow_1p08V_125C.spef 78ba0c12ceb8e361329ab7433a57b121285e195be9af684d9288ec83dad9d7fe
    fb528e1da7b210a2939d76065c61945cb668267c2d4ed06de7e7acbb00f64755 30555463 placid_rip_eco/typ_1p20V_25C.spef 31bb01c35e7888ff33d80ee1ad4d3d58fd1d2718a112c2037d32f2ddbb327b41
    8d454481e9875e6ceebd9aa2389cce9a4c23561ddd961d014076660eb9730fb3 348024 placid_rip_eco/scan_chains.txt -
    76d288d73d95d288e84fe45cfcdf36cd143c372fda127f556e1b2c6c359f5265 14389958 sort_network/final.gds 3c306638493979432ef670131d273858ac01f161b37bf9596e191bb9bfd8376e
    114d59b094be60ad286906f32a157decc1c772f2337b89944a9e76208c7725f6 1631379 sort_network/final.v -
    fb0ff5f8f8c07d3157c3fc4356b40169b34ce6738dca1d51fead0c9e133bfd12 13788894 sort_network/final.def -
    8bd0741f36a18862e2fce68ce6396d1efe04240eb226d5425e129db08ba7eb4f 12703919 sort_network/fast_1p32V_m40C.spef 946d80af9380373ef869b4e040b7fff5123e9cf4dddc774a7aef82138daa81bf
    53633bce8d5a3658427eb2d077d204a088c1e730c916d274a9a490641932f3ff 12703919 sort_network/slow_1p08V_125C.spef 75122ef6ce1eccd631acd06d6e20316909525bdf2bf82c9f297aefb087a9ee65
    32856fa2326aa4bf1a18082857f20373aff0c44a4fc2bd61095fa92bec7a83a6 12703916 sort_network/typ_1p20V_25C.spef fd7853a90b967e5dc3de61ac1a76a3c69d95cf5994cc23d8af1f8d8d660d2569
    66048d19ff5325ba66257c639410dad070f46cf0536bf21067390a7f5ee492af 77703 sort_network/scan_chains.txt -

Not run in this record: CI (``bash .ci/run`` with an empty HOME) ran on clean clones of 3253840 (1,216 s) and
8ba6468 (1,366 s) and passed. The hand-off and touch-count scripts' bad-input cases still need a final database and are not in CI.
The mutant draws are signoff's own in each run; their survivors are those that runs/024 and runs/026 list unless
stated above.
