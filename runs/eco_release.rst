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

The synthesized overflow_gray registers have no clock gate of their own (a
Gray count's bits do not share one enable), so the change to the count lands
in their data cones. The change to the frame gate's enable is found only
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
     - 146, of which 47 were neighbours that the router moved (5 clock
       nets, among them the rx_clk_frame trunk of port 2 and two clock_slow
       leaves)
     -
   * - nets routed again, as the sign-off command counts them
     - see the sign-off table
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
- The comparison by random simulation finds a change but does not prove
  equality: the sign-off command's equivalence check does.
