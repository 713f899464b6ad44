Release 1.2.2
=============

Release 1.2.2 implements release 1.2.1's function with the two RTL repairs
of the plan's section Release 1.2.2 again, from synthesis to the filled GDS.
Each repair has its own record: ``restart_window.rst`` (the window after a
receive clock restart) and ``l4_field_past_b.rst`` (L4 header fields past
the stored bytes). ``front_end_order.rst`` records the event-ordered check
of receive clock stops that came with the first. Every build below is
``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` from an empty build
folder in a fresh clone, on a machine of 15 cores.

Run AH: the first build
-----------------------

Run AH began at commit c5ce34e. At global route its setup repair had strung
46 rebuffer cells in a row on the side load of one bit of port 0's head
pointer, the input of port_monitor's frames_stored compare, and that path
read -1.063 ns after the repair (run AG: -0.387 ns worst). The chain lay
within 40 um of the pointer register, so it was the repair and not the
wire that made it. The build was stopped in detailed routing. The global
route stage now takes out chains of four or more rebuffer cells after its
setup repair and repairs again without new buffers (commit 22bada1), and
run AH went on from the tree stage at that commit, since the file of fanout procedures
that both stages read had changed. The tree and its repair came out as
before (-1.771 ns at global route before repair, as in the first pass), and
the global route stage removed the 46 cells and left -0.325 ns at the
s_axil_phase output and -0.229 ns between registers (run AG: -0.387 and
-0.259 ns at the same point).

Run AH passed the sign-off command with ``--record`` (29 checks), and every
own check passed but one:

::

    idle / full-load standard-cell power = 0.2011 (limit 0.20)
    FAIL

``make views`` (193 s) and ``make stop-restart`` (45,079 traffic cycles, no
frame lost) passed. Its other figures: setup +0.4275 ns, hold +0.0230 ns,
clk_core skew 0.489 ns over all of its sinks, cell area 922,671 um2.

Idle power against run AG, uW at the typical corner, from the instance
lists of the idle window of both runs:

.. list-table::
   :header-rows: 1

   * - Part, idle
     - Run AG
     - Run AH
   * - clk_slow tree with its gate
     - 72.5
     - 87.3
   * - port_monitor registers
     - 155.6
     - 163.8
   * - port_rx registers
     - 59.0
     - 54.7
   * - hold cells
     - 0.7
     - 6.5
   * - MII tree buffers
     - 168.7
     - 162.7
   * - standard cells, idle / full load
     - 679 / 3,449
     - 696 / 3,459

The repair adds two registers on clk_slow to each port_monitor (the mask of
counted frames) and takes loss_ack's register out of each port_rx, as
expected. The larger step is the clk_slow tree. Placement drew one port's
frames_stored register and five registers of ports 2 and 3 away from the
rest of their port_monitor, and the tree stage gave them groups of their
own, with a chain from the gate and six delay cells to bring them as late
as the others. Those
groups drew 14.2 uW and doubled the gate's load (8.7 against 4.1 uW). The
hold cells that now run while idle lie on scan links from registers that
run then (s_axil_phase into a reg_file register, 3.6 uW, and four links
from rx_toggle and the monitors' synchronizers); the scan order follows
placement and was not changed.

The tree stage now joins a group of fewer than eight sinks to the nearest
group of eight or more (commit a0545d3).

Run AI: the release build
-------------------------

Run AI is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` from an empty
build folder in a fresh clone at commit a0545d3. The tree stage joined
clk_slow's groups of one and five sinks to the groups of 58 and 52 (553 and
314 um away), which left two groups, no delay cell in them and 0.038 ns of
skew on the tree. The global route stage took out a chain of 41 rebuffer
cells on the same head pointer bit as in run AH and read -0.396 ns between
registers after its repair (run AG -0.387 ns).

Its first sign-off run failed one check, slack:

::

    setup/func/slow_1p08V_125C: -0.29313 ns, u_read_ctrl/port[0]$_DFFE_PN1P_/Q to
    u_read_ctrl/sel_word[15]$_DFFE_PP_/D; 1 of 17226 endpoints miss

On that path a nand2_1 drove 191 fF of routed wire with a 1.77 ns edge, and
two buf_1 and an and2_1 drove 110 to 176 fF with 0.7 to 1.1 ns edges. The
flow repairs setup last at global route, and nothing after routing looked at
setup again. The idle ratio read 0.2002 (idle 0.6924 mW, full load
3.4587 mW). The clk_slow tree now drew about what run AG's did, and the
larger part of the remaining step against run AG was the hold cells on scan
links from registers that run while idle (6.6 uW), of which the one on
s_axil_phase's link drew 3.7 uW, since that register toggles at every
clk_core edge. Every other own check passed, as did ``make views`` (203 s)
and ``make stop-restart`` (45,079 traffic cycles).

A stage after the hold repair now repairs setup on the routed database
(``flow/scripts/setup_eco.tcl``, commits 0b5645c to dda1067). It times each
mode at the slow corner on the extraction of the stage before, in a session
of its own, and gives each cell on a path under 0.05 ns whose output edge
is over 0.3 ns the next drive strength of its function. It also puts an
and2 with scan_en ahead of s_axil_phase's scan link, which holds the link
at 0 outside shift. Only the resized and new cells are legalized, and only
their nets are routed again. Its first version timed the nominal
extraction and found no path under the margin, where sign-off had read
-0.293 ns: sign-off's slow view scales the extracted capacitance by 1.12,
and the stage now does the same. With the gate alone (that first version)
the idle ratio read 0.1989. The stage then resized five cells on the path
(nand2_1 to nand2_2, inv_1 to inv_2, two buf_1 to buf_2, and2_1 to and2_2),
and ``make signoff`` went on from the hold repair's database.

Results of run AI after the setup stage:

* SIGNOFF PASS with ``--record`` (29 checks, 811 s), then with
  ``--release`` (30 checks, the record check included, 849 s).
* Own checks: floorplan (utilization at the start of placement 52.13%),
  scan shift (16 chains, 8,168 flops, longest 597), four-state, event
  order (496 scenarios), clock tree, hold cells (843, 23 into clk_cfg, none
  with over 0.6 ns of slack; no delay cell on s_axil_phase's data path),
  idle power, power breakdown and spare list all passed, and ``make
  signoff`` exited with status 0.
* ``make views`` passed (229 s) and ``make stop-restart`` passed on the RTL
  and on the netlist in 45,079 traffic cycles with no frame lost.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AG (release 1.2.1)
     - Run AH
     - Run AI
   * - idle / full load, standard cells, typical (own check)
     - 0.679 / 3.449 mW, 0.1968
     - 0.696 / 3.459 mW, 0.2011
     - 0.687 / 3.453 mW, 0.1989
   * - clk_core skew over all of its sinks, insertion (own check)
     - 0.502 ns, 2.534 ns
     - 0.489 ns
     - 0.490 ns, 2.604 ns
   * - s_axil_phase setup, slow corner (sign-off)
     - +0.361 ns
     - +0.4275 ns, the worst setup
     - +0.333 ns
   * - setup between registers, slow corner (sign-off)
     - +0.606 ns
     - not read
     - +0.437 ns
   * - hold, fast corner, ``func`` and ``shift`` (sign-off)
     - +0.0279 ns
     - +0.0230 ns
     - +0.0229 ns
   * - hold cells
     - 786
     - 856
     - 843
   * - logic cells, cell area with the spares
     - 32,554, 924,615 um2
     - 31,943, 922,671 um2
     - 31,943, 922,746 um2

The idle ratio meets the limit of 0.20 and misses the project's aim of
0.195 by 0.0039. The clk_slow tree is back to two groups, as in run AG.
Most of the step against run AG is the two registers of the counted mask in
each port_monitor (about 8.6 uW) and the hold cells on the five other scan
links from registers that run while idle (about 2.8 uW in run AI's first
sign-off). Those links carry signals that toggle at the receive clock rate
or below, and were left as they are.
