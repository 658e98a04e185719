A metal-only late change
========================

Release 1.0's late change took every logic cell from the spares, but its antenna repair added six diodes in
place of fill cells, so it was not metal-only (runs/017). Read from that ECO database, each diode sits beside the
pin that the antenna check reported:

.. list-table::
   :header-rows: 1

   * - diode
     - net
     - pin beside it
     - distance
   * - ``ECO_ANTENNA_0``
     - ``fill_line_beam[1]``
     - ``u_merge/_1661_/A1``
     - 5.2 um
   * - ``ECO_ANTENNA_1``
     - ``fill_line_beam[1]``
     - ``u_merge/last_address[1]`` SCD
     - 12.9 um
   * - ``ECO_ANTENNA_2``
     - ``fill_line_beam[1]``
     - ``spare_125_sg13g2_nor2_1/B``, in the spare cluster
     - 28.4 um
   * - ``ECO_ANTENNA_3``
     - ``fill_line_beam[1]``
     - ``u_span_fill/wire14563/A``
     - 3.8 um
   * - ``ECO_ANTENNA_4``
     - ``lb_write_image[6]``
     - ``u_line_reader/_668_/A0``
     - 10.4 um
   * - ``ECO_ANTENNA_5``
     - ``lb_write_image[2]``
     - ``u_line_reader/_672_/A0``
     - 12.8 um

``fill_line_beam[1]`` is a merge register's output that the change takes about 800 um east to the spare cluster.
Its long new branch put the merge's own gates over their ratio as well as the spare NOR2 at the far end. The two
``lb_write_image`` bits are spare XOR2 outputs that the change routes into the line reader's write muxes. The
script added one diode for every pin that the report listed, four of them on one net, where one diode on the net
would have served.

Spare diodes
------------

The top now carries 28 spare ``sg13g2_antennanp``, four times and more the six that release 1.0 used:

* 12 in the spare cluster, spread evenly among its gates, so that every spare gate has one within a few sites;
* 16 beside the registers at the far ends of the change's long nets, placed after the cells are legalized and
  then held: the register file's ``read_data[3:0]`` and ``data[3:0]`` (one each), ``write_strobe`` (two) and
  ``read_strobe`` (one), and the merge's ``fill_line_beam[1:0]`` (two each) and ``fill_line_valid`` (one).

Each diode's input is held low by a tie cell that it shares with diodes within 40 um, as the cluster's spares
are. The 16 stand 3.78 um at most from their registers, on six ties. The 28 diodes (152 um2) count in the placed
utilization (52.99%).

The ECO now repairs antennas one net a round. Of the pins that the check lists for a net, it takes the free spare
diode nearest any of them, if one is within 20 um (``ECO_DIODE_REACH``), so that the stub to it stays on the lowest
metals. It disconnects the diode from its tie, joins it to the net, and routes both nets again. Only where no spare
is that close does it add a new diode in place of fill, and its report then names the net and says that the
change is not metal-only.

Development run
---------------

The ECO ran on a development build of commit f37f702, placed, routed and extracted as the release build is
(NUM_CORES 8, ECO at its pinned 4 threads):

::

    ECO: spare cells used: 118, new cells: 0
    ECO: spare diodes free at the start: 28
    ECO: antenna: u_spi_regs/u_registers/address\[3\] (6 pins over) takes spare spare_142_sg13g2_antennanp,
         1.4 um from spare_141_sg13g2_inv_1/A
    ECO: antenna: u_spi_regs/u_registers/data\[0\] (6 pins over) takes spare spare_diode_4_sg13g2_antennanp,
         11.9 um from u_spi_regs/u_registers/_6142_/A
    ECO: antenna diodes connected: 2, 2 of them spares and 0 new
    ECO: cells added by the ECO: 0, so the change is metal-only
    ECO: router markers after the ECO: 0
    ECO: antenna violations after the ECO: 0

Both nets that the new wiring took over their ratio are register-file nets that the change reads in the cluster.
One took a cluster diode beside the spare inverter it feeds, the other the diode beside ``data[0]``'s register.
An earlier version of the repair took a spare for every listed pin, and the cluster's diodes then stood together
at its end. On a development build in that form the check listed three pins on ``data[3]``, and two of them, a
register of the register file and a spare MUX2 in the cluster, had no spare diode within 20 um and took new ones.
That run was stopped there, and the repair and the cluster took their present form.

The change is metal-only on this build: the 120 instances it uses (118 spare gates and flip-flops and two spare
diodes) were all placed and tied on the signed-off top, and it adds no cell. Its figures on the release build are
in :doc:`024-release-1.1`.
