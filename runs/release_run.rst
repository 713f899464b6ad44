Release run (run G)
===================

Run G is the release run of ``naos_ppe``. In a fresh clone of the
repository at commit dd422eb, with ``build`` an empty folder:

1. ``bash .ci/run`` passed (in a second fresh clone of the same commit, with
   an empty HOME, side by side with step 2);
2. ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` built every stage from
   synthesis to the filled GDS, the repair stage after routing included, ran
   the sign-off command in full and then the project's own checks;
3. ``make views NUM_CORES=3``, ``make stop-restart`` and ``signoff run
   signoff/naos_ppe.toml --release -j 4`` (with its own output folder) ran on
   that final database, side by side.

No step was run by hand between them, and no file of the clone was edited
except ``runs/signoff.csv``, which the ``--record`` run wrote. Commit dd422eb
holds the flow scripts of run F after its repair stage (commit 48476c3); the
commits between them change the repair stage for later edits (``make eco``,
not in the chain), the views' read-back and the power check's ranking.

Run G against run F
-------------------

Run F was built up to detailed routing at commit 1e4523a and finished by the
repair stage at commit 48476c3 on that routed database (section Run F
below). Run G repeats it from nothing. Written out as DEF, the databases of
the two runs are the same through the repair after the trees (cells, places
and nets), except for the order in which the supply nets list their cell
pins. From global route on they differ slightly: the slack after the repair
at global route had 10 failing setup endpoints in the two-corner view
against 11, and the sign-off figures moved by a few picoseconds. The repair
stage after routing made the same two changes in both runs (one net that extraction
read as open routed again, and the two rx_clk1 leaf buffers upsized).

.. list-table:: Sign-off figures, run F and run G
   :header-rows: 1

   * - Figure
     - Run F
     - Run G
   * - verdict
     - PASS, 29 checks
     - PASS, 29 checks
   * - setup, ``func``, slow corner, worst (s_axil_phase)
     - +0.334 ns
     - +0.343 ns
   * - setup between registers, slow corner
     - +0.768 ns
     - +0.766 ns
   * - hold, ``func``, fast corner
     - +0.034 ns
     - +0.034 ns
   * - hold, ``shift``, fast corner (mii2_rxd[1])
     - +0.006 ns
     - +0.004 ns
   * - recovery and removal, worst of three corners
     - +2.704 ns and +0.144 ns
     - +2.716 ns and +0.141 ns
   * - clock edges, typical corner
     - 117 ps
     - 115 ps
   * - static IR drop, VDD and VSS
     - 0.038% and 0.035%
     - 0.038% and 0.035%
   * - power on the workload
     - 5.292 mW
     - 5.291 mW
   * - cell area
     - 963,693 um2
     - 963,666 um2
   * - wire length
     - 3.822 m
     - 3.822 m
   * - SRAM input slew, slow corner, worst
     - 0.449 ns
     - 0.447 ns
   * - DRC, main decks; LVS
     - clean; clean
     - clean; clean (503,124 instances, 44,867 nets)

Flow
----

.. list-table:: Stage times, run G, 7 threads
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis to detailed placement
     - 560
   * - clock trees
     - 1,631
   * - repair after the trees
     - 231
   * - global route and repair
     - 1,693
   * - detailed route with antenna repair
     - 5,878
   * - repair after routing
     - 944
   * - final database and GDS
     - 88
   * - sign-off command
     - 1,952

The flow took 11,025 s, against 8,948 s for run F. Run G shared the machine
with the continuous-integration run for its first 20 minutes and with run H
(below) throughout, 15 cores for both, so its times are longer; the layout
does not depend on the load at a fixed thread count.

The repair stage after routing, from its log::

    Drivers without parasitics: 545, with part of them: 1
    Loaded nets without full parasitics: 1
    Clock pins: 8449, slowest edge 0.213 ns, drivers of edges over 0.14 ns: 2
    Round 1: 1 nets read as open, 2 clock buffers too weak
    clkbuf_1_0__f_rx_clk1_regs: sg13g2_buf_2 replaced by sg13g2_buf_4
    clkbuf_1_1__f_rx_clk1: sg13g2_buf_2 replaced by sg13g2_buf_4
    Round 1: routing 5 nets again
    Clock pins: 8449, slowest edge 0.140 ns, drivers of edges over 0.14 ns: 0
    Round 2: 0 nets read as open, 0 clock buffers too weak

Sign-off run
------------

The tool's last lines, from ``make signoff``:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1661 s
   PASS  lvs          12 of 12 items passed, 1825 s
   PASS  drc          3 of 3 items passed, 1941 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS naos_ppe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check ahead of ``rtl`` passed as well: lock, design, size, bench,
structure, coverage, equiv, crossings, placement, grid, antenna, gatesim,
macros, parasitics, electrical, slack, corners, power, mutants, routing,
exceptions, clocks, constrained, sdc and ir. ``runs/signoff.csv`` is this
run's record. The command notes, as on every run, that the kit's extra DRC
rule sets were not run and that density was not checked.

Own checks
----------

Every one of the project's own checks passed on run G's final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (``check-floorplan``)
     - 170 of 170 checks: die aspect 1.499, utilization at the start of
       placement 52.0%, pins on their edges, 16 chains
   * - scan shift (``scan-shift``)
     - every chain shifts its 656-bit pattern in exactly its length, 8,084
       flops, longest 592, in 123 s
   * - four-state check (``xcheck``)
     - no output unknown in 400 cycles after reset. The data outputs are
       checked only while their valid is high, which did not happen in those
       cycles, so they were not checked
   * - clock tree (``clock-tree-report``)
     - every domain within its targets: clk_core through the root gate
       2.605 ns latest, 0.577 ns skew; the other trees 2.329 ns latest, MII
       skew 0.355 ns at most
   * - idle power (``power-ratio-final``)
     - 0.1841 (idle 0.7828 mW, full load 4.2527 mW)

The cells with the highest idle power are those of run F, in the same order
but for a few places, led by wire16906 (33.5 uW), clock_trunk_2,
clock_free_root, place16835 and clock_trunk_1.

Hand-off views and stop/restart
-------------------------------

``make views NUM_CORES=3`` wrote and read back every view in 467 s, every
net of the netlist annotated at both corners. The worst port slacks are in
the README's table and in the integration notes. ``make stop-restart``
passed on the RTL and on the netlist in 45,079 traffic cycles (limit 50,000),
with no frame lost and each stopped port's next frame complete, in 176 s.

Release bars
------------

``signoff run signoff/naos_ppe.toml --release -j 4`` ran on run G's final
database in the same clone, with its own output folder, and compared its
figures with those that the recorded run had written to ``signoff.csv``. The
tool's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2268 s
   PASS  mutants      2 of 2 items passed, 2534 s
   PASS  rtl          7 of 7 items passed, 2564 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS naos_ppe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing is open under the release bars. The command notes that the kit's
extra DRC rules were not run, as in a release of over 10,000 cells, and that
density was not checked.

Run H: one-corner repair sessions
---------------------------------

Run H tested the one-corner repair sessions of the trial in
``clock_trees.rst`` as a whole flow: commit dd422eb with
``one_corner_repair.patch`` applied (the patch in this folder, made against
dd422eb), built by the same ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record``
from an empty build folder, side by side with run G. Every check of the
sign-off command passed but ``slack``:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 458 s
         fail output_setup/func/slow_1p08V_125C: -0.27746 ns (at least 0), u_clock_reset/s_axil_phase$_DFF_PN0_/Q to s_axil_phase; 1 of 156 endpoints miss, by 0.2775 ns in all
   SIGNOFF FAIL naos_ppe (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The path report shows the cause: hold18643, an sg13g2_dlygate4sd3_1 between
the s_axil_phase register and its port buffers, takes 0.713 ns at the slow
corner. It was inserted by the fast-corner hold session at global route
(it is absent from the database before that session and present after it).
That session loads the fast corner alone, so its hold repair sees setup only
at the fast corner, where the output has ample room, and cannot tell that
the cell breaks setup at the slow corner. The slow-corner setup session that
follows still read +0.372 ns on that output, with the cell in place
(``reports/timing_grt_setup.rpt``): at global route the net from the clk_cfg
clock gate u_cfg_gate was estimated at 200 fF and its gate's delay at
0.891 ns, where sign-off extracts 117 fF and 0.593 ns, so the capture clock
arrived about 0.5 ns later in the flow's view than in sign-off's. The same
estimate makes hold into clk_cfg look worse at global route, which is
likely why the fast session wanted the cell at all; that was not traced.
Run G, repaired with both corners in one session, has no delay cell on that
path and +0.343 ns.

Run H otherwise met what it was for: it ended with 213 fewer placed cells
than run G (44,012 against 44,225) and 3,558 um2 less cell area, with hold in
``func`` at +0.018 ns and in ``shift`` at +0.005 ns, clock edges of 123 ps,
and every other check passed. The project's own checks, which ``make signoff``
ran after the failed sign-off run, all passed: the gated clk_core tree had
0.519 ns of skew (run G 0.577 ns) and the idle ratio was 0.1849 (run G
0.1841).

This is the second attempt at the item, after the trial. A third needs the
fast hold session to respect slow-corner setup, for example by reading the
slow corner's setup slack into that session as a limit on each path, or by a
slow-corner setup session after the last hold session that may take delay
cells out, and an estimate of the clk_cfg gate's net that is close to its
extraction; none of these was written.

Run F
-----

Run F was the release candidate before run G. ``make signoff NUM_CORES=7
SIGNOFF_ARGS=--record`` started from an empty build folder at commit 1e4523a
and built every stage from synthesis to the filled GDS. Its sign-off run found
two misses, each in the routed wires, and each was repaired by a scripted
stage after detailed routing, on the routed database of that same run. The
same command then rebuilt that stage, the final database, the GDS, the
sign-off run and the project's own checks, first at commit bb52e25 and then
at commit 48476c3, whose figures this record gives unless it names another.
An earlier start of the same flow scripts (commit 01d71c3, which differs
only in documents) reached the GDS and was stopped by a shutdown of the
machine during sign-off. Its stage figures are equal to run F's wherever
both were read: the free-running, MII and clk_slow buffer counts of the tree
stage, the idle ratio at the tree stage and the slack at global route.

Changes from run D
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Miss in run D
     - Change
   * - clock edges of 219 ps (at most 150) at cfg_request_seen, cfg_enable
       and s_axil_phase, a millimetre from the rest of their leaf net
     - global placement moves the free-running registers that drive no port
       (seven of eight) and the three trunk gates to the hub beside the clock
       root, which the tree stage computes the same way. s_axil_phase stays
       at its port for its output budget
   * - idle to full-load power ratio 0.2023 (at most 0.20); 0.117 mW of
       internal power in the 32 sg13g2_buf_16 of the MII trees that run while
       the block is idle, 0.064 mW in the free-running tree's long-wire
       repeater
     - the tree stage downsizes every buffer ahead of the first clock gate
       on the MII, free-running and clk_slow trees to the smallest of
       sg13g2_buf_2, 4, 8 and 16 that keeps the edges at its loads within
       0.15 ns at the slow corner, before the tree is balanced
   * - a far group of registers fed from a repeater's input by one buffer
       gave 0.557 ns edges on that input's wire (tree-stage trial of commit
       96da972)
     - the far group gets a chain of sg13g2_buf_8, one every 300 um
   * - no Metal5 in the core grid (the plan puts the grid on Metal5,
       TopMetal1 and TopMetal2)
     - Metal5 stripes 1.6 um wide over one VDD rail and the VSS rail above it
       every 20 rows, each joined to its rail and to TopMetal1 by the via
       stacks at every strap of its net (476 strap crossings); pdngen's own
       Metal5 core stripes stopped with PDN-0179

Tree-stage trials
~~~~~~~~~~~~~~~~~

Each trial ran the stages from global placement to the clock trees on run
C's power grid database, and the idle ratio was measured on the tree stage's
database with placement parasitics (``scripts/power_ratio.py --odb
4_1_cts.odb --propagated-clocks``).

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Idle (mW)
     - Full load (mW)
     - Ratio
   * - commit 96da972 on run D's placement
     - 0.838
     - 4.280
     - 0.1959
   * - every free-running register at the root, buffers downsized after
       the trees were balanced
     - 0.697
     - 4.138
     - 0.1683
   * - run F: s_axil_phase at its port, buffers downsized before balancing
     - 0.744
     - 4.186
     - 0.1777

Downsizing after the balancing raised the MII trees' skew at the tree stage
from 0.10 to 0.22 ns to 0.26 to 0.41 ns, so run F downsizes first. The second
trial differed from run F in two ways, s_axil_phase at the root and the
downsizing after balancing, and its idle power was 47 uW lower. The share of
each was not measured. With s_axil_phase at the root, its output kept only
0.12 ns of setup slack after the repair that follows the trees (slow corner
alone), against 0.40 ns at its port in run D, so run F leaves it at its
port.

Flow
~~~~

The stages ran on 7 threads. Placement held utilization at 52.0%, and
the tree stage moved seven free-running registers beside the clock root and
sized the running buffers (sg13g2_buf_2, 4, 8 and 16): 15, 6, 2 and 9 on the
MII trees and 12, 9, 4 and 1 on the free-running and clk_slow trees. Global
route had no overflow (Metal2 42.8%, Metal3 43.5%, Metal4 17.3%, Metal5
16.0%). Detailed routing reached no violation in its first route and needed
two rounds of antenna repair: 27 nets took 28 diodes, one net was left after
the route that followed, and it took one more.

.. list-table:: Stage times, run F
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis to detailed placement
     - 394
   * - clock trees
     - 1,282
   * - repair after the trees
     - 201
   * - global route and repair
     - 1,407
   * - detailed route with antenna repair
     - 5,592
   * - repair after routing (commit 48476c3)
     - 825
   * - final database and GDS
     - 78
   * - sign-off command
     - 1,857

Slack as the flow measured it after the repair at global route, with both
corners in one session (the figures into clk_cfg are the two-corner view
described in ``clock_trees.rst``)::

    slow  setup WNS   -0.383 ns  TNS     -1.104 ns  failing endpoints     11
    slow  hold  WNS   -0.190 ns  TNS     -1.645 ns  failing endpoints     25
    fast  setup WNS    0.861 ns  TNS      0.000 ns  failing endpoints      0
    fast  hold  WNS   -0.812 ns  TNS     -0.836 ns  failing endpoints      2

Repairs after routing
~~~~~~~~~~~~~~~~~~~~~

The first sign-off run, on the layout as detailed routing left it, failed two
checks. These lines are the tool's own:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 459 s
         fail slow_1p08V_125C: 1 of 44321 loaded nets have no or partial parasitics (unrouted or open?): tie_split_186_net
   FAIL  clocks       38 of 40 items passed, 868 s
         fail slew/func/typ_1p20V_25C: 201.62 ps (at most 150), g_port[1].u_port_rx/u_loss_sync/q$_DFF_PN0_/CLK; 6 of 8084 pins over

**Open tie net.** The routed wire of tie_split_186_net joins all eight pins
on Metal2, but the branch to B_DIN[24] of the ring SRAM of port 1, bank 0,
starts in the middle of a vertical segment, and the extractor left it out of
the net's resistor network. The flow's own extraction gave the same split,
and the views' read-back failed on it too. The repair stage after routing
(``flow/scripts/reroute.tcl``) extracts the routed database in a session of
its own, lists the loaded nets whose parasitics are partial, clears their
wires and routes them again, until extraction reads every net whole. With
the trees' non-default rules left on, the router counted 1,312 violations in
its first pass, all in wires it had not laid, so the stage takes the rules
off first. The second sign-off run (commit bb52e25) then passed every check
but ``clocks``, DRC and LVS included.

**Clock edges at rx_clk1.** The tree stage sized clkbuf_1_0__f_rx_clk1_regs
as an sg13g2_buf_2 on placement parasitics. On the routed wires its six
registers (the receive state of port 1 and two of its synchronizers) saw
edges of 0.202 ns at the typical corner, and the port's release gate 0.166
ns behind another sg13g2_buf_2. The repair stage now also times the clock
pins at the typical corner on the extracted wires and gives each buffer that
drives an edge over 0.14 ns the next drive strength, legalizing it alone and
routing its nets again. Both buffers became sg13g2_buf_4, and the slowest
clock edge fell to 0.139 ns.

The stage's run at commit 48476c3, from the log::

    Round 1: 1 nets read as open, 2 clock buffers too weak
    clkbuf_1_0__f_rx_clk1_regs: sg13g2_buf_2 replaced by sg13g2_buf_4
    clkbuf_1_1__f_rx_clk1: sg13g2_buf_2 replaced by sg13g2_buf_4
    Round 1: routing 5 nets again
    Clock pins: 8449, slowest edge 0.139 ns, drivers of edges over 0.14 ns: 0
    Round 2: 0 nets read as open, 0 clock buffers too weak

Sign-off run
~~~~~~~~~~~~

``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` at commit 48476c3, on the
layout after the repair stage. The tool's last lines:

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, equiv, crossings,
         placement, antenna, grid, gatesim, parasitics, electrical, slack,
         macros, corners, power, mutants, clocks, constrained, exceptions,
         sdc, routing, ir, rtl
   PASS  lvs          12 of 12 items passed, 1791 s
   PASS  drc          3 of 3 items passed, 1844 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS naos_ppe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first line condenses the checks that passed ahead of ``lvs``. The
figures below are the command's, from its report.

.. list-table:: Run D against run F, sign-off figures
   :header-rows: 1

   * - Figure
     - Run D
     - Run F
   * - verdict
     - OPEN, ``clocks`` under its pending row
     - PASS, 29 checks
   * - setup, ``func``, slow corner, worst (s_axil_phase)
     - +0.404 ns
     - +0.334 ns
   * - setup between registers, slow corner
     - +0.709 ns
     - +0.768 ns
   * - hold, ``func``, fast corner
     - +0.026 ns
     - +0.034 ns
   * - hold, ``shift``, fast corner (an MII input)
     - +0.020 ns
     - +0.006 ns
   * - recovery and removal, worst of three corners
     - met
     - +2.704 ns and +0.144 ns
   * - clock edges, typical corner
     - 219 ps, 3 pins over 150 ps
     - 117 ps, none over
   * - clk_core mean register arrival, slow corner
     - not in the record
     - 2.329 ns
   * - static IR drop, VDD and VSS
     - 0.073% and 0.068%
     - 0.038% and 0.035%
   * - power on the workload
     - 5.383 mW
     - 5.292 mW
   * - cell area
     - 963,954 um2
     - 963,693 um2
   * - wire length
     - 3.811 m
     - 3.822 m
   * - DRC, main decks; LVS
     - clean; clean
     - clean; clean

Hold in ``shift`` is the thinnest figure: +6 ps at mii2_rxd[1] at the fast
corner, against +20 ps in run D. The flow repairs it with the shift
constraints' budget added, so it is met at every corner but has little room.

Run D's IR figures were read from its sign-off report, which was not kept.
The drop halved with the Metal5 core stripes, though the two runs also differ
in placement.

Own checks
~~~~~~~~~~

``make signoff`` ran the project's own checks after the sign-off command, on
the final database and its extraction. Every one passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (``check-floorplan``)
     - 170 of 170 checks: die aspect 1.499, utilization at the start of
       placement 51.95%, pins on their edges, 16 chains
   * - scan shift (``scan-shift``)
     - every chain shifts its 656-bit pattern in exactly its length, 8,084
       flops, longest 592, in 134 s
   * - four-state check (``xcheck``)
     - no output unknown in 400 cycles after reset. The data outputs are
       checked only while their valid is high, which did not happen in those
       cycles, so they were not checked
   * - clock tree (``clock-tree-report``)
     - every domain within its targets: clk_core through the root gate
       2.611 ns latest, 0.588 ns skew; the other trees 2.331 ns latest, MII
       skew 0.351 ns at most
   * - idle power (``power-ratio-final``)
     - 0.1845 (idle 0.7846 mW, full load 4.2533 mW)

The idle ratio was 0.1777 on the tree stage's database with placement
parasitics, so routing added 0.007 (0.004 in run D). The cells with the
highest power in the idle window, from the check's ranking of 503,119
instances::

      total uW  internal uW  switching uW  cell
        35.132       16.981        18.149  wire16906
        24.329        8.780        15.548  clock_trunk_2
        16.931        8.565         8.366  clock_free_root
        15.193        8.378         6.813  place16835
        14.520        8.459         6.061  clock_trunk_1
        12.330        4.328         8.002  clock_free_group_1_1
        12.096        4.288         7.808  clock_free_group_1_2
        12.047        8.324         3.722  clock_trunk_3
        11.190        9.304         1.886  u_clock_reset/s_axil_phase$_DFF_PN0_

The largest item is s_axil_phase, which toggles in every clk_core cycle,
idle or not, and stays at its AXI4-Lite port for its output budget. Its clock
branch ends in wire16906, an sg13g2_buf_16 that the slew repair put on the
long free-running wire to the port, and its output drives place16835,
place16834 and the port buffer output17126. Together these five cells take
80 uW, a tenth of the idle power. The clock trunk gates at the root and the
free-running and clk_slow branches follow.


Hand-off views and stop/restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` and ``make stop-restart`` ran on run F's final database at
commit ab20f87, side by side with the sign-off run. Every view was
read back (610 s), and the stop/restart test passed on the RTL and on the
netlist in 45,079 traffic cycles (limit 50,000), with no frame lost and each
stopped port's next frame complete.

Release bars
~~~~~~~~~~~~

``signoff run signoff/naos_ppe.toml --release -j 4`` ran on the same final
database at commit 48476c3, beside the recorded run, and compared its figures
with those that run had written to ``signoff.csv``. The tool's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2590 s
   PASS  rtl          7 of 7 items passed, 2632 s
   PASS  mutants      2 of 2 items passed, 2716 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS naos_ppe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing is open under the release bars. The command notes that the kit's
extra DRC rules were not run, as in a release of over 10,000 cells.

Run E
-----

Run E was a second run of ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record``
from an empty build folder, at commit 2bbfaf5, before the idle-power and
Metal5 changes. Its flow took 10,876 s on another machine of the same kind
(detailed routing 6,119 s) and its sign-off 2,529 s. Every check passed but
``clocks``, which failed only because the pending row for the clock edges
was still in place: its clock edges were 108 ps. Setup was +0.502 ns, hold
+0.029 ns in ``func`` and +0.010 ns in ``shift``, DRC and LVS clean, and the
static IR drop 0.059% on VDD and 0.048% on VSS. Its clock tree and
four-state checks passed, and the idle to full-load ratio was exactly 0.2000
(idle 0.8665 mW, full load 4.3332 mW), which passes. The result of its scan
shift check was not read before its build folder was lost with that
machine, so its figures rest on notes from its logs, and it has no row in
``signoff.csv``.

Not run
-------

* The kit's extra DRC rule sets and a density check (as in runs D and F).
* ``make eco`` as a stage of the flow. It converged once on run F's routed
  database before the repair stage, and its result was neither streamed nor
  judged (record Repair stage on the routed layout).
* The views, the stop/restart test and the release bars on run H, which
  failed sign-off.
* A third run from an empty folder at dd422eb, to measure how far the
  layout varies from global route on between runs at 7 threads.
