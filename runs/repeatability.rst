Repeatability of the 1.0 flow
=============================

Two builds of the same commit at the same thread count do not give the same
layout. Run F and run G (7 threads) matched in DEF through the repair after
the trees, except for the order of the supply nets' pins, and differed from
global route on by a few picoseconds of slack. This record finds the first
stage whose output differs, and its cause.

Method
------

Run I is a third build of the 1.0 flow (a fresh clone at commit 1a677c2, whose
flow scripts equal those of run G, 7 threads). Its databases were compared with
run G's stage by stage, as bytes and, where the bytes differed, as DEF written
by OpenROAD. The global-route stage was also run twice from run G's
4_2_cts_repair.odb (7 threads each), with a DEF and the route guides written
after each of its 14 steps. The scan-stitching stage, which takes 10 s, was run
four times from run G's 3_3_place_gp.odb.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run I against run G
   * - synthesis
     - netlist identical
   * - floorplan to global placement (2_1 to 3_3)
     - databases identical, byte for byte
   * - scan stitching (3_4)
     - databases differ, DEF identical
   * - detailed placement (3_5)
     - databases differ, DEF identical
   * - trees and their repair (4_1, 4_2)
     - DEF differs only in the order of the supply nets' pins, for buffers
       that repair_design adds in the tree stage
   * - global route (5_1)
     - DEF differs: cells, antenna diodes and route guides

Scan stitching is the first stage whose output differs. Four runs of it from
the same database gave four different databases. Its clean-up takes the nets
that the stitching left without a load in the order of ``lsort -unique`` on
their Tcl handles. A handle holds the object's memory address, so the order
follows the allocator and address-space randomization, not the design. The
nets and tie cells are destroyed in that order, which changes the database's
internal free lists and object order while the DEF stays the same. Later
stages iterate over the database in that order: the tree stage connects the
supply pins of its new buffers in it, and the repair at global route, which
walks the same objects, ends with other choices (run I's 5_1 has a different
number of cells and antenna diodes).

The global-route stage itself repeats its content from the same input. Both
runs from run G's 4_2 database gave the same DEF and the same route guides
after each of the 14 steps, and the same DEF as run G's own 5_1. Their
databases still differed as bytes (one equal to run G's), so the stage has a
second, smaller source of order that does not reach the DEF. Whether it
reaches a later stage's content was not tested.

The layouts sign off alike. Run I's sign-off run (``signoff/naos_ppe.toml``,
without ``--record``) ended SIGNOFF PASS with 30 checks, the record check
within 2% of run G's figures included:

.. list-table:: Sign-off figures of two builds of release 1.0
   :header-rows: 1

   * - Figure
     - Run G
     - Run I
   * - setup, ``func``, slow corner (s_axil_phase)
     - +0.343 ns
     - +0.365 ns
   * - hold, ``func``, fast corner
     - +0.034 ns
     - +0.032 ns
   * - hold, ``shift``, fast corner (mii2_rxd[1])
     - +0.0038 ns
     - +0.0007 ns
   * - cell area
     - 963,666 um2
     - 963,798 um2
   * - clock edges, typical corner
     - 115 ps
     - 118 ps
   * - LVS
     - 503,124 instances, 44,867 nets
     - 503,092 instances, 44,872 nets

The spread matters most for the shift hold at mii2_rxd[1], the thinnest
margin of the block: 6, 4 and 0.7 ps in runs F, G and I.

Fix
---

``runs/scan_stitch_order.patch`` takes the stale nets in name order. With it,
two runs of the scan-stitching stage gave identical databases (7 threads), and
so did two runs of detailed placement from them (7 threads) and two runs each
of the tree stage and its repair from those (3 threads, to leave the machine
to the release runs). Two runs of global route from those gave the same DEF,
the same route guides and the same slack after repair (9 failing setup
endpoints in the two-corner view, -0.362 ns), while their databases again
differed as bytes, as in the runs from run G's database above. The patch is not applied in release
1.0 or 1.1: it changes every database from scan stitching on, so 1.0's
layout would have to be built and signed off again, and the ECO of release
1.1 was made on the layout as signed off. Detailed routing and the
stages after it were not run twice with the patch, so it is not shown that
the whole flow then repeats.

Release 1.1 does not depend on repeatability. The ECO stage works from
netlists and register names, compares the patched synthesis with whatever
database it is given, and was run on run G and on run I.

Release 1.2: two builds with the fix
------------------------------------

Release 1.2 applies the scan-stitching fix (commit 8f85ca6; the patch above
is kept as its record). Runs N and O are two builds of commit 627fe8d from
empty build folders, each at 7 threads, started together on one machine.
Both stopped at the repair after detailed route on the same antenna
violation, and both went on from their routed databases at commit 4c0383e,
which changes only that stage (``runs/release_1_2.rst``, section Antenna
repair). ``scripts/compare_builds.sh`` compared them stage by stage, as bytes
and as DEF written by OpenROAD in a session of one thread; the route guides
of global route were compared too, and the final files and every report as
the table says.

.. list-table:: Run N against run O
   :header-rows: 1

   * - Stage or file
     - Bytes
     - Content
   * - floorplan to global placement (2_1 to 3_3)
     - same
     - same DEF
   * - spares and scan stitching (3_4), detailed placement (3_5)
     - same
     - same DEF
   * - trees and their repair (4_1, 4_2)
     - same
     - same DEF
   * - global route (5_1)
     - differ
     - same DEF, same route guides, same slack after the repair (slow
       setup -0.435 ns over 24 endpoints, fast hold -0.730 ns over 45, in
       the repair's two-corner view)
   * - detailed route (5_2), repair after it (5_3), final database
     - same
     - same DEF
   * - final netlist
     - same
     -
   * - final SPEF
     - differ in the date line only
     - same
   * - GDS
     - differ in the dates of the library and structure records only
     - same (``scripts/gds_digest.py``)
   * - every file of ``reports/``
     - same, the extraction check's SPEF but for its date line
     -

So the content repeats through every stage and the final layout. The one
database whose bytes differ is global route's, as in the runs from run G's
database above: the stage has a source of order that does not reach the
DEF, the guides or any later stage in these builds.

Run P, the release build, started from an empty build folder at commit
4c0383e, whose scripts equal 627fe8d's for every stage before the repair
after detailed route, at the same thread count, on the same machine, while
run N's sign-off ran. Its databases were byte-identical to run N's at every
stage but global route (same DEF there), its final database byte-identical
to run N's, and its netlist, SPEF and GDS the same
(``scripts/compare_builds.sh`` on runs N and P). Three builds of the 1.2
flow therefore ended in one layout.

Two earlier builds of the same flow scripts (commit 72b46bb) were made on a
machine that was replaced before their detailed route ended; their logs
were not kept, and what follows is from the figures read while they ran.
They matched byte for byte from floorplan through the repair after the
trees, as runs N and O do. At global route they parted: from byte-identical
inputs, FastRoute's overflow-removal loop ran 9 extra iterations in one
build and 10 in the other, the routed length came to 4,778,539 um against
4,781,908 um, and the slow-corner setup before the repair to -1.778 and
-2.354 ns. Runs N and O both ran 10 extra iterations and came to 4,781,908
um. The next cause is therefore in that loop: where it stops is not set by
the database's content alone, since the inputs, the thread count and the
messages before it were the same. Which run-time state sets it (thread
timing or memory order) was not isolated.

Release 1.2: the second attempt's scripts
-----------------------------------------

Run W, the layout of the second attempt, was built in two parts (the stages
before the hold stage at commit c5354d2, the rest at b142591;
``runs/release_1_2.rst``, section Run W). Three more builds ran from empty
build folders in fresh clones, each ``make signoff NUM_CORES=7
SIGNOFF_ARGS=--record``, two at a time on one machine of 15 cores: run X at
commit ecffb79, run Y at commit 0a4a81c and run Z at commit 6900be8. The
flow scripts of every stage are the same in b142591, ecffb79 and 0a4a81c
(0a4a81c changes only the hand-off views); 6900be8 changes the hold stage
for endpoints other than scan data pins, which run W's database does not
have under the stage's margin. ``scripts/compare_builds.sh`` compared each
with run W.

.. list-table:: Runs X and Z, each against run W
   :header-rows: 1

   * - Stage or file
     - Bytes
     - Content
   * - floorplan to detailed placement (2_1 to 3_5)
     - same
     - same DEF
   * - trees and their repair (4_1, 4_2)
     - same
     - same DEF
   * - global route (5_1), detailed route (5_2), repair after it (5_3),
       hold stage (5_4), final database
     - differ
     - same DEF
   * - final netlist, SPEF, GDS
     - same
     -
   * - every file of ``reports/``
     - same
     -

Runs X and Z therefore repeat run W's content at every stage and its final
files byte for byte; run Z's sign-off record equals run W's. As in runs N and O, the global-route database differs as
bytes; here the difference is carried in the bytes of every later database
without reaching their DEF.

Run Y parted from both at the repair after the trees (4_2): its database
differs from run W's in the orientation of two cells,
``g_port[0].u_port_read/delaybuf_43_tree_gated`` and ``delaybuf_44``, the
last two cells of a balancing delay chain in port_read 0, which run W has as
FS and S and run Y as S and FS, in the same places. Timing and every report
of the stage were the same. From the same input, the stage's outcome is one
of two:

* Three runs of the stage from run W's tree database (4_1), 7 threads, on
  the loaded machine, gave run Y's database twice and run W's once.
* Three more, with the database written just ahead of
  ``optimize_mirroring``, gave the same database before that command each
  time, and run W's after it each time. Both cells are MX there.
* The two nets of the chain around delaybuf_43 (its input and its output)
  have the same half-perimeter, 32.698 um. ``optimize_mirroring`` sorts the
  nets by half-perimeter and walks their cells in that order, mirroring a
  cell whose mirror does not lengthen its nets; whichever of the two cells
  comes first is mirrored, and the other then stays. The command builds
  that list from a hash table keyed by the nets' addresses and sorts it
  with an unstable sort (``OptimizeMirroring::run`` in the detailed
  placer's public source; the installed build's source was not read), so
  nets of equal length come in an order set by where they lie in memory.
* In the tree repair stage that placement in memory follows the session's
  history: ``repair_timing`` adds nets after threads have allocated and
  freed memory. In a fresh session of one thread that reads a database and
  runs ``optimize_mirroring`` at once, six runs (three with address-space
  randomization, three without) gave one result, on run W's database with
  every cell's mirror reversed (32,210 cells mirrored back).

The next cause of difference is therefore the tie order of
``optimize_mirroring`` in a session whose memory history depends on thread
timing. Detailed placement (3_5), the other stage that runs the command,
starts from a database read at once and has repeated in every build. Not
done in release 1.2, since it changes the layout: run the tree repair
stage's ``optimize_mirroring`` in a session of its own that reads the
written database (``exec openroad`` with one thread, as the repair after
routing does for its extraction check), and show with two builds that the
flow then repeats.

Run AC: a rebuild that keeps release 1.2's outcome
--------------------------------------------------

Release 1.3 is made in metal alone on release 1.2's base layers, so a build
of release 1.2 must reach run Z's outcome of the tie. Run AC rebuilt
release 1.2 at commit 503130e (the 1.2 flow scripts, unchanged since
6900be8) from an empty build folder, 7 threads, on a machine of 15 cores,
with a landing check running beside it up to the trees. Three runs of the
tree repair stage then started from its tree database (4_1): two in copies
of the build folder and one in the build folder, all at once.

.. list-table:: Run AC's tree repair runs
   :header-rows: 1

   * - Run of the stage
     - delaybuf_43_tree_gated, delaybuf_44_tree_gated
     - Outcome
   * - first copy
     - MX, R180
     - run Z's
   * - second copy
     - MX, R180 (byte for byte as the first copy)
     - run Z's
   * - build folder
     - R180, MX
     - run Y's

Run AC continued from the first copy's database to the final database and
GDS. The ECO's start check passed on it: all 44,823 cells, the 472,498 fill
cells and the GDS base layers as in run Z's record. Its stage times on this
machine were longer than run Z's (trees 1,194 s, global route 1,356 s,
detailed route 3,954 s, repair after routing 670 s, hold stage 677 s).

Since then the build runs the tree repair stage again until its database
carries every cell as run AC's first copy did (``runs/base_1_2/
cts_repair_cells.tsv``, which ``flow/eco13/fingerprint.py`` wrote from that
database), at most six times, and goes on with the other outcome if none
matches. The same comparison refuses the build folder's run above (the two
delay cells, two differences) and a copy of the matching database with
u_desc_build/_0909_ mirrored (``make cts-repair-check-selftest``, one
difference). This selects the outcome; it does not remove the cause, which
stays open for the next new implementation as above. A clean build that
uses the retry has not yet been run end to end.
