Release 1.2 reference hashes
============================

Release 1.3 rebuilds only the top's clock trees, so synthesis, floorplan, pads, SRAMs, scan stitching, spares and
placement of ``placid_rip`` must give the databases of release 1.2. The manifest of :doc:`026-release-1.2` holds
only files written after the clock tree, so the top's synthesized netlist and a DEF written from its placed
database were hashed once from release 1.2's release run. ``make release-compare`` compares a new build against them.

How the hashes were made
------------------------

The build is that of the release run of commit a6a6fb4 (:doc:`026-release-1.2`). Its ``placid_rip/place.odb`` was
copied into a folder of its own (BUILD below), so that nothing was written into the release run's build, and the
DEF was written from it by the flow's own rule, one OpenROAD session with ``flow/scripts/placed_def.tcl``::

    make -o BUILD/placid_rip/place.odb BUILD_DIR=BUILD BUILD/placid_rip/place.def
    sha256sum placid_rip/synth.v BUILD/placid_rip/place.def

The ``-o`` keeps make from rebuilding the copied database from stages that the folder lacks. The DEF holds no date,
no path and no history: its header has only the version, dividers, design name, units and die area. Written twice
from the same database it gave the same SHA-256, so it is hashed whole.

The synthesized netlist is not the same file in two clones. Yosys gives every cell a ``src`` attribute with its
source path as seen from the flow folder, and that path holds the clone's folder::

    (* src = "../../../work/c12/rtl/async_fifo.sv:3.8" *)

The comparison therefore uses a path-free form, in which the folder in front of ``rtl/`` is dropped from every
``src`` attribute (``"rtl/async_fifo.sv:3.8"``). The same form comes from::

    sed -E 's#(["|])[^"|]*/(rtl/[^/"|]+:)#\1\2#g' placid_rip/synth.v | sha256sum

The path-free form is 2,911,569 bytes, against 2,981,067 for the file of the release run.

Cross-check
-----------

The same hashes were taken from two more builds in other folders: the record build of release 1.2 (commit 7034444,
:doc:`026-release-1.2`) and a scratch build of a6a6fb4 through placement (``make NUM_CORES=8 place-placid_rip`` in
a fresh clone, 187 s).

.. list-table::
   :header-rows: 1

   * - build
     - ``synth.v``, whole file
     - ``synth.v``, path-free
     - ``place.odb``
     - ``place.def``
   * - release run, a6a6fb4
     - 8c05ccbf1902...
     - 7312e8151d2d...
     - \-
     - 6409ed6a49d6...
   * - record build, 7034444
     - c39093fc7a68...
     - 7312e8151d2d...
     - same bytes
     - 6409ed6a49d6...
   * - scratch build, a6a6fb4
     - 6b48f815964b...
     - 7312e8151d2d...
     - same bytes
     - 6409ed6a49d6...

The whole netlists of the release run and the record build differ in 3,861 lines, every one a ``src`` attribute
with the clone's folder, and have the same length only because both folder names have three letters. The path-free
forms and the DEFs are the same in all three builds, and each ``place.odb`` has the same bytes as the release run's.
The partition's final netlist and DEF of the release run and the record build both have the SHA-256 of the
manifest in :doc:`026-release-1.2`.

The reference hashes of release 1.2 (sha256, bytes, file, and the path-free sha256 of the synthesized netlist):

::

    # Release run of release 1.2, commit a6a6fb4 (runs/026)
    # sha256, bytes, file, path-free sha256 (synthesized netlist only)
    # synth.v: the path-free sha256 is taken with the folder in front of rtl/ dropped from every src attribute.
    # place.def: written from placid_rip/place.odb by the flow's place.def rule; it holds no date or path.
    8c05ccbf1902a184196a365fa7bfed1896b950ef3145e19a6060cf8a7815a58b 2981067 placid_rip/synth.v 7312e8151d2d2e55f8c74ac95c04929c5c54ffa9bb1f937a1bcee5e5c21dc1a8
    6409ed6a49d63f3842d22ee4721bebd458f20c01a6d0a2084590379e0348acb1 14015996 placid_rip/place.def -

Comparison
----------

``make release-compare`` hashes the partition's final netlist and DEF against the manifest of
:doc:`026-release-1.2`, and the top's synthesized netlist (path-free) and placed DEF against the block above. It
leaves the top's final netlist out and says so. Run on a build folder that holds the release run's files (links to
its netlists and DEFs, the copied ``place.odb`` and the DEF written from it), it passed::

    release_compare: not compared: placid_rip/final.v, the top's clock tree is rebuilt in release 1.3
    release_compare: PASS, sort_network/final.v, sort_network/final.def, placid_rip/synth.v, placid_rip/place.def have the SHA-256 recorded in runs/026-release-1.2.rst (release 1.2) and runs/027-release-1.2-reference-hashes.rst (release 1.2)

It passed in the same way on the record build's files. tests/cases/release_compare/run.sh shows it failing on a
changed DEF or netlist hash, a missing line, a line without the path-free hash, an unread line, a missing file and a
record without its block, and runs in CI without a build.

Not checked
-----------

Both hashes depend on the installed tools as well as on the design: the netlist's first line names the Yosys
version, and the DEF is the text that the installed OpenROAD writes. After a tool update they must be taken again
from a release 1.2 build made with the new tools. The DEF holds the placement, pins, rows, tracks and the power
grid of the placed database, but not the clock tree or routing, which release 1.3 changes.
