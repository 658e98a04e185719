Scan on the late change, and the chain file
===========================================

Release 1.1's late change built the four POLARITY bits and their copy per facet from eight spare
``sg13g2_sdfrbp_1`` whose scan enable and scan data stayed on the spare ties, so they were on no chain
(runs/024). This run puts them on the chains in ``make eco``, still metal-only, and adds a chain file of each
database to the hand-off with a check that simulates it. The figures come from the record build of release 1.2
(commit 7034444, runs/026), whose top and partition are those of release 1.1.

Spares before the change
------------------------

The new stage counts the free spares on the ECO database after the inversion, that is on release 1.1's late
change. A spare is free when no output is connected and every input other than clock and reset is on a spare tie.

.. list-table::
   :header-rows: 1

   * - cell
     - placed
     - taken by the inversion
     - free
   * - ``sg13g2_xor2_1``
     - 96
     - 68
     - 28
   * - ``sg13g2_mux2_1``
     - 12
     - 11
     - 1
   * - ``sg13g2_nand2_1``
     - 12
     - 6
     - 6
   * - ``sg13g2_nor2_1``
     - 12
     - 9
     - 3
   * - ``sg13g2_inv_1``
     - 12
     - 7
     - 5
   * - ``sg13g2_buf_1``
     - 12
     - 9
     - 3
   * - ``sg13g2_sdfrbp_1``
     - 12
     - 8
     - 4
   * - ``sg13g2_antennanp``
     - 28
     - 1
     - 27

The budget set before the run: scan enable for the eight SCE pins from at most two buffers (a ``buf_1``, or an
``xor2_1`` with one input left on its tie), and hold delay, where a link needed it, from inverter pairs and the
28 XOR2. Neither was needed. Each SCE joined a net of the scan enable's buffer tree that had room under the fanout
limit of 8, and every link kept its hold margin without delay:

::

    scan enable: spare_168_sg13g2_sdfrbp_1 joins net11583 (8 loads now), 31.7 um away
    scan enable: spare_169_sg13g2_sdfrbp_1 joins net11586 (5 loads now), 47.2 um away
    ...
    spare cells used: 0, new cells: 0

Choosing the links
------------------

``flow/scripts/eco_scan.tcl`` runs on the routed ECO database after the inversion, in a session that holds the
shift constraints at the fast corner. It reads the top's chain report and walks each chain back from its last
flip-flop to its first, so that it knows which chain every register is on. The candidates are the 64 links A to B
in which B is a line-reader ``lb_wdata`` register (named in the ``[frozen]`` exceptions already) and A a scan
flip-flop on the core clock tree. For each new flip-flop the stage ranks the links by whether either hop would
have a capture clock later than its launch clock, then by the detour, tries the first six in turn on the
placement estimate, and keeps the first whose two hops both have at least 0.1 ns of hold. The clock arrivals used
for ranking are those of the placement estimate, on which every register of the eight links lies between 1.722
and 1.767 ns. Four links have no late capture, and four have one hop whose capture clock is up to 9 ps late. No
candidate was refused.

All eight links are on chain 4, whose ``lb_wdata`` stretch passes the cluster, so chain 4 grows from 620 to 628
shift clocks, and the longest and shortest chains differ by 1.3% of the mean:

::

    chain lengths 620 620 621 620 628 621 620 621, spread 1.3% of the mean, limit 10%

Hold of each hop in the shift mode, in ns, on the placement estimate before routing (launch and capture clock
arrival with it) and on the stage's own extraction after routing:

.. list-table::
   :header-rows: 1

   * - flip-flop
     - A, B
     - hop 1, placement
     - hop 2, placement
     - hop 1, extracted
     - hop 2, extracted
   * - ``spare_168``
     - ``u_merge/u_stream_b/entry_record[46]``, ``lb_wdata[51]``
     - 0.705
     - 0.193
     - 0.631
     - 0.140
   * - ``spare_169``
     - ``u_span_fill/lb_write_data[36]``, ``lb_wdata[34]``
     - 0.179
     - 0.181
     - 0.183
     - 0.133
   * - ``spare_170``
     - ``u_span_fill/lb_write_data[27]``, ``lb_wdata[27]``
     - 0.171
     - 0.176
     - 0.185
     - 0.127
   * - ``spare_171``
     - ``lb_wdata[34]``, ``lb_wdata[33]``
     - 0.196
     - 0.201
     - 0.195
     - 0.161
   * - ``spare_174``
     - ``u_line_reader/read_word[30]``, ``lb_wdata[29]``
     - 0.178
     - 0.201
     - 0.189
     - 0.155
   * - ``spare_175``
     - ``u_line_reader/beam_done[3]``, ``lb_wdata[31]``
     - 0.150
     - 0.159
     - 0.157
     - 0.120
   * - ``spare_176``
     - ``lb_wdata[28]``, ``lb_wdata[30]``
     - 0.144
     - 0.169
     - 0.156
     - 0.119
   * - ``spare_177``
     - ``lb_wdata[38]``, ``lb_wdata[32]``
     - 0.215
     - 0.186
     - 0.218
     - 0.158

Hop 1 of ``spare_168`` starts at the chain's first register in the merge and keeps the eight hold buffers of the
old link, hence its 0.6 ns. The second hop loses 28 to 53 ps from placement to extraction, once the new scan wire is
routed. The stage touched 24 nets and routed them again with 0 router markers and no antenna violation.

On signoff's parasitics, the own flat timing (``make eco-own-checks``, with the links file that the stage writes)
times each hop in the shift mode at every corner. The worst hop is at the fast corner, and every hop keeps at least
0.15 ns there, 30 to 60 ps more than on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - flip-flop
     - hop 1, fast (launch, capture, hold)
     - hop 2, fast (launch, capture, hold)
     - worst hop, typical
     - worst hop, slow
   * - ``spare_168``
     - 1.067, 1.183, 0.611
     - 1.052, 1.176, 0.209
     - 0.368
     - 0.661
   * - ``spare_169``
     - 1.047, 1.183, 0.178
     - 1.052, 1.177, 0.196
     - 0.306
     - 0.537
   * - ``spare_170``
     - 1.043, 1.172, 0.180
     - 1.042, 1.173, 0.183
     - 0.315
     - 0.556
   * - ``spare_171``
     - 1.047, 1.172, 0.191
     - 1.041, 1.169, 0.198
     - 0.321
     - 0.551
   * - ``spare_174``
     - 1.051, 1.182, 0.185
     - 1.051, 1.183, 0.197
     - 0.317
     - 0.549
   * - ``spare_175``
     - 1.050, 1.174, 0.154
     - 1.044, 1.181, 0.166
     - 0.270
     - 0.472
   * - ``spare_176``
     - 1.048, 1.174, 0.153
     - 1.044, 1.182, 0.183
     - 0.271
     - 0.477
   * - ``spare_177``
     - 1.047, 1.172, 0.211
     - 1.041, 1.178, 0.182
     - 0.313
     - 0.543

The launch arrival of a hold path is the early one and the capture arrival the late one, with 5% derates and the
reconvergence credit taken afterwards, so the two columns differ by more than the clock skew. The ECO level's
signoff run on the record build passed with hold +0.070 ns in the shift mode at the fast corner, the same as
release 1.1, since no stitched hop is the worst path:

::

    SIGNOFF PASS placid_rip_eco: 31 passed; not applicable: rebuilt, faults, record
    eco touch count: PASS, 196 of 138594 placed instances touched (0.14%), limit 2.0%
    scan_flush: placid_rip, shift depths in clocks from .../placid_rip_eco/scan_chains.rpt: 620 620 621 620 628 621 620 620
    scan_flush: PASS, placid_rip, 8 chains intact
    scan_chain_check: PASS, placid_rip_eco: 8 chains, 4976 cells, 11 loads

The change now touches 196 placed instances instead of release 1.1's 188, eight more, as many as the B registers
whose scan data pin moved to a new net. The new flip-flops and the scan enable nets were already counted or keep
their names. The ``[frozen]`` check passed with the exceptions of release 1.1,
whose reason now names the moved scan data.

The chain file and its check
----------------------------

``scripts/scan_chains.tcl`` traces each chain of a final database from its scan-out port back to its scan-in port
under the shift conditions: through the pad, the ``test_mode`` output mux, buffers, the scan flip-flops' SCD
pins, lockup latches and, at the top, the partition's chains. It writes each cell with its shift slot, clock edge
and inversion, and fails on any cell it cannot resolve and on any difference from the flow's chain report. On the
release 1.1 databases it took about 2 s a chip level. It found the AND gate with ``scan_en`` at each chip scan
input, which it passes through from its Liberty function, and that the lockup latches are open while the clock is
low (their ``GATE_N`` is on the clock of the flip-flop before them).

``scripts/scan_chain_check.sh`` builds a Verilator bench of the final netlists, loads every chain with
ceil(log2(L + 1)) coded patterns, in which each slot gets its own code, and one random pattern, reads every
listed cell's Q after each load, and compares every scan-out bit while unloading. On the release 1.1 netlists it
passed at ``sort_network`` (4 chains, 1,522 cells, 10 loads, 15 s), ``placid_rip`` (8 chains, 4,968 cells,
11 loads, 43 s) and on a development ECO database (4,976 cells, 45 s). Its bad-input cases on the placed partition
and the final top (tests/cases/scan_chain_check, ``--top``) each fail as intended:

::

    swapped: scan_chain_check: FAIL, 2 cells and 0 scan-out bits differ from the file, first: chain 1, slot 127, cell g_stage[4].block[128]$_DFF_PN0_, expected 1, seen 0 (load 1, coded, stopped low)
    length: scan_chain_check: FAIL, chain 2 says length 381, its cells take 380 shift clocks
    edge: scan_chain_check: FAIL, chain 3 slot 127: g_stage[0].block[90]$_DFF_PN0_ is 'fall' in the file, the netlist gives 'rise'
    edge_slots: scan_chain_check: FAIL, chain 3: cell g_stage[0].block[90]$_DFF_PN0_ (fall after rise) has slot 128, the edges give 127
    ports: scan_chain_check: FAIL, 0 cells and 1909 scan-out bits differ from the file, first: chain 0, scan-out scan_out[1] before rising edge 381, bit 0 of load 1, expected 1, seen 0
    top_pad: scan_chain_check: FAIL, chain 0: scan-out pad u_pad_pix_data_1 in the file, port pix_data[0] is on pad u_pad_pix_data_0 in the netlist
    scan_chain_check: 13 passed, 0 failed in 23 s

The writer's own cases (tests/cases/scan_chains) cut, bypass and reroute chains, tie a scan enable low, invert a
clock and leave a mux select open, and each fails: 26 passed, 0 failed in 9 s. Both tests run in CI on the placed
partition.

Not checked
-----------

No chain in these databases has an inverted scan path or a lockup latch after a falling-edge flip-flop, so those
parts of the file's rules are exercised only by the broken copies of the tests. The ranking's clock arrivals come
from the placement estimate, not from extracted clock wires, and the differences it ranks by are a few ps.
