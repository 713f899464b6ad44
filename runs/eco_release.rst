Release 1.1 ECO
===============

Release 1.1 changes the function of a signed-off layout: port_rx now counts a
refused start delimiter in OVERFLOW_DROPS (``runs/eco_function.rst``). The
change is made as an ECO on the routed 1.0 database by ``make eco``, and the
result is judged by its own sign-off configuration,
``signoff/naos_ppe_eco.toml``, which proves the ECO database equivalent to
the resynthesized patched RTL and compares it with the database it started
from. The plan's section Release 1.1 layout change gives the method and the
bounds.

Two ECO runs were made. Run J applied the stage to run G, the released 1.0
layout. Run K applied it to run I, a rebuild of 1.0 from a fresh clone, as
the last step of the release chain (section Run K).

What the stage found
--------------------

The patched RTL was synthesized as the flow does. Its 8,088 registers
matched the database's 8,084 by name, with refuse_held new in each port, and
its 347 clock gates paired with the database's by the registers they clock.
Random simulation of every register's data and reset and every gate's enable
(4,096 patterns, registers, ports and macro outputs as inputs) found 20
changed points: the data of the four overflow_gray registers of each port,
and the enable of each port's frame-register gate (u_frame_gate), which now
includes refuse_held. No register's reset changed, and no other unit changed
although synthesis of the patched copy built some of them from different
gates.

Synthesis left the overflow_gray registers without a clock gate of their
own, with their enable in their data cones, so the change to the count lands
in those cones. The change to the frame gate's enable is found only
because the gate is paired by its registers and its enable is compared too.

Run J: the ECO on run G
-----------------------

Run J started from run G's routed database. The stage (plan and edits) ran at
commit 1e9ff07, and the final step, streaming and the sign-off run at commit
3d65ddb, which only fixed how the final step reads an empty list; the commit
in between changed how new cells are given their target places, so a rerun
of run J at a later commit places some of its cells differently.

.. list-table:: Run J, the cells and nets the ECO touched
   :header-rows: 1

   * - Figure
     - Run J
     - Bound
   * - new cells (4 scan flops, 81 gates)
     - 85, plus 5 antenna diodes from the repair round
     - 100
   * - cells removed (dead gates of the old cones)
     - 52
     - 60
   * - cells resized or moved
     - 0
     - 0
   * - nets with changed pins
     - 99 existing, 85 new, 52 removed
     -
   * - existing nets routed again
     - 146, of which 47 were neighbours that the router moved, 8 of them
       clock nets: the rx_clk_frame net of port 2 and three other
       rx_clk_frame tree nets, one rx_clk2 leaf and three clock_slow leaves
     -
   * - nets routed again, as the sign-off command counts them
     - 281
     - 350

The new registers hang on leaves of their port's rx_clk_frame tree that had
four loads, and each joins its port's chain behind a register on the same
leaf, so each rx chain grows from 365 to 366 flops. Detailed routing of the
184 touched nets ended with no violation after three passes, and the antenna
check then found three nets over the ratio (long nets such as a port's
frame_open, routed again in full because they gained a load); one round of
repair put diodes on them, and the second check was clean. The extraction
session read no net as open, and the slowest clock edge at the typical
corner was 0.140 ns (limit 0.14, and 0.15 at sign-off).

.. list-table:: Run J against run G, the flow's own timing on each database's extraction
   :header-rows: 1

   * - Figure
     - Run G
     - Run J
     - Change
   * - setup, ``func``, slow corner (s_axil_phase)
     - +0.3251
     - +0.3180
     - -7.1 ps
   * - hold, ``func``, fast corner
     - +0.0340
     - +0.0340
     - 0
   * - hold, ``shift``, fast corner (mii2_rxd[1] to rxd_in[1] of port 2)
     - +0.0162
     - +0.0154
     - -0.8 ps
   * - clk_core skew through the root gate
     - 0.577
     - 0.576
     - -1 ps
   * - rx_clk skew, worst port
     - 0.355
     - 0.356
     - +1 ps

These are the stage's own sessions (one corner each, the mode's SDC read
after the parasitics); the sign-off command's figures follow in the next
table. The s_axil_phase path does not pass the ECO's cells; it moved with the
clk_cfg tree, whose branch wires the router moved (the latest clk_cfg sink
arrived 8 ps earlier).

The stage ends by comparing the ECO database with the patched synthesis
again, and found every register and gate equal. ``make eco-selftest``
showed that its own checks fail where they should: the comparison on the
unchanged start database (ECO verify: FAIL), a clk_core skew 10 ps over the
start (clk_core skew rose) and a shift hold 6 ps under it (shift hold fell).

Run K: the release chain
------------------------

Run I is release 1.0 built again in a fresh clone: ``make signoff
NUM_CORES=7`` at commit 1a677c2 built every stage from synthesis to the GDS
in an empty build folder and ran the sign-off command on it (SIGNOFF PASS,
30 checks, ``runs/repeatability.rst``) and the own checks. The clone was
brought to commit a4cb178 while that run was signing off, so its own checks
ran the scripts of a4cb178 (the four-state check with traffic among them),
and ``make signoff-eco NUM_CORES=7 SIGNOFF_ARGS=--record`` at a4cb178 then
made run K on run I's database, signed it off and ran the own checks on it.

On run I's database the stage found the same 20 changed points and 4 new
registers as on run G's, removed the same 52 gates, and added 85 cells and 5
antenna diodes. It reused other database nets where run I's repair buffers
differ from run G's, and six gates whose targets fell on an SRAM were moved
to the nearest cell they connect to.

.. list-table:: Run K, the stage's own record
   :header-rows: 1

   * - Figure
     - Run I (start)
     - Run K
     - Change
   * - setup, ``func``, slow corner (s_axil_phase)
     - +0.3478
     - +0.3479
     - +0.1 ps
   * - hold, ``func``, fast corner
     - +0.0308
     - +0.0309
     - +0.1 ps
   * - hold, ``shift``, fast corner (mii2_rxd[1] to rxd_in[1] of port 2)
     - +0.0129
     - +0.0133
     - +0.4 ps
   * - clk_core skew through the root gate
     - 0.570
     - 0.569
     - -1 ps
   * - rx_clk1 skew
     - 0.284
     - 0.317
     - +33 ps
   * - other rx_clk skews, worst
     - 0.361
     - 0.364
     - +3 ps
   * - existing nets routed again
     -
     - 149, 50 of them neighbours, 2 of them clock nets (a leaf under a
       port 2 gate and a clock_slow leaf)
     -

Port 1's rx_clk skew grew by 33 ps, to 0.317 ns of the 0.6 ns allowed: the
new register's leaf of port 1 was routed again in full, with the new sink.
The stage's stop rule watches clk_core and shift hold only, as the plan sets
it; this growth is inside the rx_clk limit and is listed here.

The stage took 2,558 s in all (synthesis of the patched copy 100 s, plan
59 s, edits, legalization and routing with one antenna round 2,006 s, final
database, extraction, checks and the comparison 370 s, GDS 23 s), sharing the
machine with the 1.0 sign-off run and two other jobs. ``make eco-selftest``
on run K's folder detected all three bad inputs.

The sign-off command's run on run K, from ``make signoff-eco``, ended::

    PASS  equiv        6 of 6 items passed, 1192 s
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 52 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS naos_ppe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence check proved 8,089 register next states, 8,088 clocks and
resets, 145 outputs and 3,062 SRAM inputs equal to the resynthesized patched
RTL. The record check was not applicable because that run wrote the ECO's
figures to ``runs/signoff.csv`` for the first time (``--record``); the
release run that followed compared against them.

.. list-table:: Sign-off and own-check figures before and after the ECO, on the same rebuild
   :header-rows: 1

   * - Figure
     - Run I (1.0)
     - Run K (1.1)
   * - verdict
     - PASS, 30 checks
     - PASS, 30 checks
   * - setup, ``func``, slow corner (s_axil_phase)
     - +0.3647 ns
     - +0.3647 ns
   * - setup between registers, slow corner
     - +0.761 ns
     - +0.761 ns
   * - hold, ``func``, fast corner
     - +0.0320 ns
     - +0.0320 ns
   * - hold, ``shift``, fast corner (mii2_rxd[1])
     - +0.00067 ns
     - +0.00083 ns
   * - clk_core skew through the root gate (own check)
     - 0.570 ns
     - 0.569 ns
   * - clock edges, typical corner
     - 118 ps
     - 118 ps
   * - recovery, removal, worst of three corners
     - +2.712 ns, +0.138 ns
     - +2.712 ns, +0.136 ns
   * - static IR drop, VDD and VSS
     - 0.038%, 0.035%
     - 0.038%, 0.035%
   * - power on the workload
     - 5.293 mW
     - 5.301 mW
   * - idle to full-load ratio (own check)
     - 0.1851
     - 0.1850
   * - cell area
     - 963,798 um2
     - 964,299 um2
   * - wire length
     - 3.822 m
     - 3.833 m
   * - LVS
     - 503,092 instances, 44,872 nets
     - 503,007 instances, 44,905 nets

The ECO spent neither thin margin: shift hold at mii2_rxd[1] is 0.16 ps
better, and clk_core skew 1 ps smaller. That shift hold is thin on run I
itself, at +0.7 ps against run G's +3.8 ps, because the two builds differ from
global route on (``runs/repeatability.rst``).

Own checks on run K, from ``make signoff-eco``: floorplan PASS, scan shift
PASS (sixteen chains, the four receive chains 366 flops each, 136 s), the
four-state check on the patched RTL PASS (26,584 cycles, every data output
sampled while valid), clock tree PASS (table above), idle power PASS
(0.1850). ``make eco-views NUM_CORES=3`` wrote and read back every view in
626 s, and ``make eco-stop-restart`` passed on the patched RTL and on run
K's netlist (45,079 traffic cycles, no frame lost, 200 s).

``signoff run signoff/naos_ppe_eco.toml --release -j 4`` on run K then ended
SIGNOFF PASS with 31 checks, the record check (23 of 23 figures within 2%
of the run just recorded) included, and nothing open.

Run J's sign-off run (``signoff/naos_ppe_eco.toml`` on run J, ``--record``
in its own clone) also ended SIGNOFF PASS with 30 checks: setup +0.3356 ns,
shift hold +0.0036 ns (run G +0.0038), equivalence proved, 85 cells added,
52 removed, 281 nets routed again. Its own checks passed too (floorplan, scan
shift, four-state, clock tree, idle ratio 0.1838), as did its views (491 s)
and its stop/restart test (192 s). Run J is kept as the ECO of the released
1.0 layout; release 1.1 is run K, which one commit builds from a clean clone.

Not done
--------

- The router's neighbours were not held. The stage routes again only the
  nets whose pins changed, and the router still moved 47 other nets in run
  J; the closing notes' method of a scratch session with every other net
  held as a special net, spliced back, was not built. The bound of 350 nets
  and the stop on skew and shift hold cover it instead.
- The antenna repair round takes out every fill cell and places them again,
  so fill cells move near each diode; the sign-off command does not count
  fill cells as moved.
- The stage's report counted clock nets among the moved neighbours by the
  names clknet and clk only, so runs J and K printed 5 and 1 where the lists
  hold 8 and 2 (clock_slow leaves); the count now takes clock in a name too.
- The comparison by random simulation finds a change but does not prove
  equality: the sign-off command's equivalence check does.
- The stage's own timing sessions read the shift hold at mii2_rxd[1] about
  12 ps higher than the sign-off command does (run K: +0.0133 against
  +0.0008 ns), since the two constrain that input differently. The stage's
  stop rule therefore judges the change against the start, and only the
  sign-off run judges the value.
- The stop rule watched clk_core skew and shift hold only. Run K's rx_clk1
  skew grew by 33 ps, inside its limit, and nothing in the stage would have
  stopped a larger growth; the own clock-tree check after it would. The rule
  now watches the skew of all seven clock domains, and the worst hold (fast
  corner) and setup (slow corner) of each path group in func and shift,
  against 0.6 ns or 0 and against the start. Judged this way on run I and
  run K, the stage stops on 7 of 35 figures: rx_clk1 skew (+33 ps), rx_clk3
  skew (+7 ps), func hold of rx_clk1 (-19.4 ps) and rx_clk3 (-5.6 ps), setup
  of rx_clk1 in func and shift (-32.6 and -88.4 ps) and setup of rx_clk2 in
  shift (-6.9 ps).
