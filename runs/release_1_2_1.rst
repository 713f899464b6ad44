Release 1.2.1
=============

Release 1.2.1 implements release 1.2's function with the RTL repairs of
the plan's section Release 1.2.1 again, from synthesis to the filled GDS.
Each repair has its own record: ``front_end_repair.rst`` (frames at a
receive clock stop, rx_er before the data), ``register_hold.rst`` (register
access during a payload hold), ``ip_header_past_b.rst`` (IPv4 header past
the stored bytes) and ``payload_assertion_reset.rst`` (an assertion across
reset). Every build below is ``make signoff NUM_CORES=7
SIGNOFF_ARGS=--record`` or ``make gds NUM_CORES=7`` from an empty build
folder in a fresh clone, on a machine of 15 cores.

Run AE: the first build
-----------------------

Run AE, at commit e89ea3d, passed the sign-off command with ``--record``
(29 checks, 12 min). Its own checks passed but one:

::

    idle / full-load standard-cell power = 0.2026 (limit 0.20)
    FAIL

The clock tree check, now over all of clk_core's sinks, gave 0.455 ns for
clk_core (limit 0.6 ns, aim 0.55 ns): gated sinks 2.095 to 2.550 ns,
free-running 2.189 to 2.521 ns, s_axil_phase's register the earliest of
those at 2.189 ns. Run W had put that register 0.743 ns before the gated
tree's latest sink. s_axil_phase itself read +0.263 ns in the hold-cell
check's slow-corner session (run W +0.729 ns).

Reading the sign-off figures showed a second fault: the die was 2544.00 x
1697.22 um, where releases 1.0 to 1.2 have 2538.24 x 1693.44 um. The
floorplan stage sized the core from the netlist, and the repaired RTL
(8,127 flops, 0.748 mm2 of cells after scan replacement) gave a larger
core, so the outline and the pins moved. The die stayed within the limit of 4,340,000
um2, but the outline is kept at RTL freeze, and the floorplan now fixes
it (the plan's section Die size). ``make views`` was stopped when the
next build began, and ``make stop-restart`` did not run on run AE.

Idle power against run W, mW at the typical corner (``make
power-breakdown``):

.. list-table::
   :header-rows: 1

   * - Part, idle
     - Run W
     - Run AE
   * - registers
     - 0.251
     - 0.284
   * - MII trees
     - 0.187
     - 0.174, of which delay chains 0.077
   * - clk_slow tree
     - 0.075
     - 0.080
   * - free-running clk_core and clk_cfg trees
     - 0.043
     - 0.041
   * - standard cells, idle / full load
     - 0.664 / 3.408
     - 0.698 / 3.446

The registers are the cause. The repair of the front end adds registers
that run while the block is idle: in each port_monitor the second open
flag's synchronizer, its echo and the second drop (four flops on clk_slow,
1.22 uW each), and in each port_rx loss_ack and the second echo
synchronizer (three flops on rx_clkN). Together they draw about 0.033 mW.
The later clk_slow target cost about 0.005 mW more.

The next build takes back what the clock trees can give without moving a
limit. The MII trees' delay chains and register branches, which run while
the block is idle, stopped within 0.05 and 0.06 ns of their reference; they
now stop within 0.15 ns, since the MII trees had 0.163 to 0.317 ns of skew
against the limit of 0.6 ns. clk_slow and clk_cfg go back to release 1.2's
target under the gated tree, and only the free-running tree stays later,
for s_axil_phase's register.

Run AF: repeatability
---------------------

Run AF is ``make gds NUM_CORES=7`` at e89ea3d beside run AE. The repair
after the trees now mirrors cells in a session of its own
(``flow/scripts/mirror.tcl``), and ``scripts/compare_builds.sh`` found runs
AE and AF the same at every stage, as DEF and in every report, and their
final netlist, SPEF and GDS the same byte for byte. The global-route
database differed as bytes and not as DEF, as in earlier builds.

Run AG: the release build
-------------------------

Run AG is the release build: ``make signoff NUM_CORES=7
SIGNOFF_ARGS=--record`` from an empty build folder in a fresh clone at
commit c734f2c (the tree and floorplan changes above). Its repair after
routing stopped on the first pass:

::

    Clock edge 0.308 ns at spare_3_flop1/CLK, driven by clkbuf_5_8__f_clk_gated_regs
    Error: reroute.tcl, 319 clkbuf_5_8__f_clk_gated_regs is a sg13g2_buf_16, which has no larger buffer to take its place

The tree builder had hung two spare flops on a branch net beside the two
leaf buffers that it drives, 650 um from the net's buf_8. The stage now
gives such registers a buf_8 at their centroid (commit a674595), and a
second stop followed: the new net had the buffer's name, so the
extraction's nodes of that net read as the buffer's pins and the check
found the net open in three rounds. With the net named apart (commit
f0ef0bd), ``make signoff`` went on from the routed database: the repair
after routing passed in three rounds, and every later stage, the sign-off
command and the own checks ran in one chain. The stages before the repair
after routing are the same scripts at all three commits.

Results of run AG:

* SIGNOFF PASS with ``--record`` (29 checks, 1,025 s), then with
  ``--release`` (section below).
* Own checks: floorplan (185 checks, utilization at the start of
  placement 52.21%), scan shift (16 chains, 8,161 flops, longest 596),
  four-state, clock tree, hold cells (786, 31 into clk_cfg, none with over
  0.6 ns of slack; s_axil_phase +0.320 ns with no delay cell on its data
  path), idle power, power breakdown and spare list all passed.
* ``make views`` passed (288 s). ``make stop-restart``: see below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run W (release 1.2)
     - Run AE
     - Run AG
   * - idle / full load, standard cells, typical (own check)
     - 0.664 / 3.408 mW, 0.1948
     - 0.698 / 3.446 mW, 0.2026
     - 0.679 / 3.449 mW, 0.1968
   * - clk_core skew over all of its sinks (own check)
     - 0.743 ns
     - 0.455 ns
     - 0.502 ns
   * - receive clocks, worst skew
     - 0.355 ns
     - 0.317 ns
     - 0.312 ns
   * - s_axil_phase setup, slow corner (sign-off)
     - +0.779 ns
     - +0.314 ns
     - +0.361 ns
   * - setup between registers, slow corner (sign-off)
     - +0.478 ns
     - not read
     - +0.606 ns
   * - hold, fast corner, ``func`` and ``shift`` (sign-off)
     - +0.0145 ns
     - +0.0239 ns
     - +0.0279 ns
   * - hold cells
     - 877
     - 852
     - 786
   * - die
     - 2538.24 x 1693.44 um
     - 2544.00 x 1697.22 um
     - 2538.24 x 1693.44 um
   * - logic cells, cell area with the spares
     - 31,537, 915,230 um2
     - 32,554, 923,141 um2
     - 32,554, 924,615 um2

In run AG clk_core's earliest sinks are port_monitor's synchronizers on
clk_slow (2.032 ns), s_axil_phase's register comes at 2.345 ns and the
gated tree's latest sink at 2.534 ns. The idle ratio meets the limit of
0.20 and misses the project's aim of 0.195 by 0.0018. After the sign-off
run, a make started in another checkout with run AG's flow folder rebuilt
that folder's databases from the floorplan to detailed placement before it
was stopped. The floorplan check had already run on run AG's own; the
final database, netlist, SPEF and GDS, and the tree and routing databases,
are untouched.
