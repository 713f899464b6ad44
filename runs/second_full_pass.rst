Second full pass to GDS
=======================

This record covers run C, the second run of ``naos_ppe`` from a clean build
through every stage to a routed, filled GDS, with the sign-off command and the
project's own checks after it (``make signoff``). It is the first layout of
the RTL that stores only the used FIFO bits, of the power grid without Metal5
core stripes, and of the shortened gated tree. Its flow scripts are those of
commit fe6e9e1 (the tree stage of commit 372ed45).

Changes from run A
------------------

Each change answers a miss of run A's sign-off run (``first_full_pass.rst``)
or its idle-power figure.

.. list-table::
   :header-rows: 1

   * - Miss in run A
     - Change
   * - setup -2.456 ns and 80 nets over 300 fF, from long nets that the
       estimate put at 0.6 times their extracted capacitance
     - the flow's wire estimate takes the project's per-corner values
       (below) instead of the platform's
   * - hold -0.121 ns (fast corner), all but one miss at an SRAM input
     - the hold repair asks for 0.15 ns more at the SRAMs' clock pins, in the
       flow's session only
   * - tied SRAM BIST pins with 2.2 ns edges
     - a tie cell for each eight adjacent pins of one SRAM, at their centre;
       a tie cell was placed at the SRAM's origin before
   * - 280 ps clock edges behind a leaf buffer 500 um off its registers
     - a leaf clock buffer over 120 um from its registers' centroid moves to
       the register nearest it, and is legalized there
   * - idle power 0.344 against 0.20
     - the MII trees' delay is built from delay cells rather than chains of
       sg13g2_buf_16 (below)
   * - VDD to VSS short on Metal5; ``rtl`` pairing after FIFO renumbering
     - fixed at the source in the previous pass, laid out here for the
       first time

The tree stage's first cut removed the synthesized tie cell where all its loads
moved to new ones. The resizer then stopped with ORD-2008 in repair_design;
the same steps without the removal passed on the same database, so that tie
cell now stays with the first group (commit fe6e9e1) and the run resumed from
the tree stage's database.

Wire estimates against extraction
---------------------------------

``scripts/compare_parasitics.py`` compares a SPEF written by the flow's
estimate (``estimate_parasitics -spef_file``) with an extraction, net by net,
binned by extracted capacitance. On run A, against sign-off's slow-corner
extraction, which scales the kit's nominal capacitance by 1.12:

.. list-table:: Extracted over estimated capacitance, run A, slow corner
   :header-rows: 1

   * - Extracted (fF)
     - Nets
     - Placement, platform values
     - Global route, platform values
     - Global route, project values
   * - 0-20
     - 33,758
     - 1.05
     - 0.76
     - 0.52
   * - 40-60
     - 1,543
     - 1.06
     - 1.10
     - 0.75
   * - 100-120
     - 375
     - 1.10
     - 1.27
     - 0.87
   * - 180-200
     - 89
     - 1.27
     - 1.50
     - 1.02
   * - over 200
     - 361
     - 2.00
     - 1.59
     - 1.06

The platform's values miss the long nets by a factor of about 1.6 at the slow
corner, and those nets carry the read paths between the SRAM channels. The
project's values (``flow/scripts/set_rc.tcl``) scale the platform's
capacitances by 1.3 x 1.12 at the slow corner and by 0.88 at the fast one.
Long nets are then estimated within 6%, and short nets pessimistically at the
slow corner, where their delay is mostly the driving cell's. The kit's cut
resistance of 20 ohms made the estimate read 1.6 to 1.8 times the extracted
resistance on nets of every length, so the platform's cut values stay.

Idle power by cell group
------------------------

Run A's idle and full-load windows, with its extraction, by instance at the
typical corner, as ``scripts/power_ratio.py`` measures them:

.. list-table:: Run A, standard-cell power by group
   :header-rows: 1

   * - Cells
     - Count
     - Idle (mW)
     - Full load (mW)
   * - builder's delay buffers (sg13g2_buf_16) on the MII trees
     - 131
     - 0.557
     - 0.568
   * - builder's delay buffers on the gated clk_core tree
     - 124
     - 0.000
     - 0.393
   * - register-branch roots and their sg13g2_buf_16 delay chains
     - 99
     - 0.276
     - 0.392
   * - free-running tree, chains of sg13g2_buf_16 to eight flops
     - 16
     - 0.237
     - 0.237
   * - builder's clock buffers
     - 2,363
     - 0.152
     - 1.728
   * - clk_cfg trunk, five sg13g2_buf_16 at 115 MHz
     - 5
     - 0.128
     - 0.128
   * - clk_slow tree
     - 26
     - 0.107
     - 0.107
   * - clk_core trunk
     - 3
     - 0.088
     - 0.088
   * - every other cell, fill and taps included
     - 502,989
     - 0.320
     - 1.841

The MII clocks run while the block is idle, so every buffer on their trees
draws power in both windows. Their delay chains, which match the SRAM and
gated branches to the register branches, were the largest single group. The
tree stage now rebuilds each of them with one driving buffer and delay cells
(sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1 and sg13g2_buf_2 for the last
steps), each chain to within 50 ps of its former latency.

The routed database
-------------------

``make signoff`` with 8 threads, from an empty build folder. The tree stage
ran once with the tie-cell removal described above; the stages from the
repair after the trees onwards ran again from its database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to detailed placement
     - 515
     - as in the landing check
   * - clock trees
     - 2817
     - 17 delay chains on the MII trees rebuilt (140 sg13g2_buf_16 out, 70
       cells in), 17 leaf buffers moved back to their registers
   * - repair after the trees
     - 249
     - 1,066 hold buffers, 632 tie cells added, 1,545 buffers under scan_en
   * - global route and repair
     - 882
     - no overflow (Metal2 43%, Metal3 43%, Metal4 17%, Metal5 15%)
   * - detailed route
     - 5298
     - no violation, two rounds of antenna repair
   * - final and GDS
     - 110
     - utilization 57% of the core

The tree stage took 47 minutes against 13 in run A, most of it in the delay
rebuild, which estimates the parasitics and times the design again after each
added cell. Slack as the flow measured it at global route, with the project's
wire values and both corners in one session::

    Slack after repair at global route
    slow  setup WNS   -0.586 ns  TNS     -1.308 ns  failing endpoints      6
    slow  hold  WNS   -0.141 ns  TNS     -0.141 ns  failing endpoints      1
    fast  setup WNS    0.864 ns  TNS      0.000 ns  failing endpoints      0
    fast  hold  WNS   -0.963 ns  TNS     -1.336 ns  failing endpoints     20

The worst setup path is s_axil_phase (the two-corner artefact of
``clock_trees.rst``), then -0.307 ns in reg_file's counter read-back, which
the slow-corner estimate overstates.

Sign-off run
------------

``make signoff`` ran ``signoff run signoff/naos_ppe.toml`` on run C, with the
pending list of run A still in place, so that every row under which nothing
failed any more shows as a failure of its own (``pending/...: remove the
row``). These lines are the tool's own, cut to the first item of each miss:

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, equiv, placement,
         crossings, gatesim, grid, antenna, macros, power, mutants,
         parasitics, corners, exceptions, constrained, sdc, ir
   OPEN  electrical   9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst
           g_port[1].u_ring_ram/g_bank[0].u_sram/B_ADDR[0] 0.7191 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
           u_read_ctrl/place13059/X 345.3 fF (at most 300)
   FAIL  slack        36 of 40 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...
         fail hold/shift/slow_1p08V_125C: -0.25193 ns (at least 0),
           mii2_rxd[3] to g_port[2].u_port_rx/rxd_in[3]$_DFFE_PP_/D; 13 of 17000 endpoints miss
   FAIL  routing      6 of 7 items passed
         fail pending/shorts: nothing fails under the pending row ...
   FAIL  clocks       38 of 41 items passed
         fail pending/port_skew/func/slow_1p08V_125C/clk_core: nothing fails under the pending row ...
         fail slew/func/typ_1p20V_25C: 157.34 ps (at most 150),
           u_clock_reset/cfg_request_seen$_DFFE_PN0P_/CLK; 3 of 8084 pins over
   FAIL  rtl          7 of 8 items passed
         fail pending/*: nothing fails under the pending row naos_ppe:rtl: remove the row
   FAIL  lvs          12 of 13 items passed
         fail pending/shorts: nothing fails under the pending row naos_ppe:lvs:shorts: remove the row

The DRC check had not ended when the run was stopped. Of its KLayout runs, the
front-end, back-end and well decks and the extra rule sets 1, 2, 3 and 5
found nothing. Extra rule sets 0 and 4 (4 holds the latch-up rules) each ran
on one core in flat mode for over 2 h 15 min without ending, so ``drc`` has no
verdict, and the run wrote no final report. The lines above were read from the
tool's output as it ran. A ``make -n signoff`` issued during the run executed
the recipe, since the recipe's one line also called ``$(MAKE)``. Its own
sign-off call refused to share the running one's folder, but its redirection
emptied the running one's log. The recipe now calls the command and the
checks on separate lines.

A second run of every check on run C, with the pending list of its misses
(``signoff run signoff/naos_ppe.toml --record -j 8``), gave the same result
in every check that ended, with the same figures. Its DRC ran the front-end,
back-end and well decks and the extra rule sets 1, 2, 3 and 5 clean again
within 92 minutes, and extra rule set 0 clean after 4 h 22 min (``Number of
DRC errors for maximum rule set: 0``). Extra rule set 4, with the latch-up
rules, ran flat on one core for 5 h 13 min without a verdict, and the run was
stopped there, so this run too wrote no final report. The sign-off
configuration now leaves the kit's extra rule sets out, as a release of over
10,000 cells leaves them out (``third_layout.rst``).

With that configuration, and run D's pending list, a third run of every check
on run C ended in 50 minutes on 6 cores (``SIGNOFF FAIL``: 26 passed; failed:
slack, electrical, record; open: clocks). ``drc`` passed in the main decks.
``slack`` and ``electrical`` failed on run C's shift-mode hold and SRAM
address slew and read_ctrl capacitance, with the figures above, which run D
meets. ``record`` failed on run D's recorded figures (hold -0.25193 against
0.020341 ns, power 5.5222 against 5.3829 mW, excepted endpoints 13956
against 13960), and ``clocks`` on the 157 ps edges above.

Against run A, slack, routing, rtl and lvs now fail only on their stale
pending rows. The worst setup slack in ``func`` is +0.351 ns at the slow
corner (s_axil_phase, an output), and +0.745 ns between registers
(reg_file's match read-back). The worst ``func`` hold slack is +0.017 ns at
the fast corner, on a scan input in reg_file. The supply short is gone with
the Metal5 core stripes, and the ``rtl`` check pairs every register.

**Hold in shift mode at the MII inputs.** In ``func`` the MII inputs count
from the rx_clk pin with the PHY's 10 ns of hold. In ``shift`` they count from
the mean register arrival of their rx domain with no hold, and their capture
registers (rxd_in, behind a port_rx clock gate and a rebuilt delay chain)
sit 0.31 ns after that mean. The flow repairs hold only with the ``func``
constraints, so nothing buffers these inputs.

**Electrical.** The four slew misses are ring SRAM address pins (B_ADDR) of
port 1, and the four capacitance misses two read_ctrl drivers counted at both
corners of two modes. These nets run between the channels, and the repair at
global route left them at its own limits.

**Clock edges at cfg_request_seen.** The tree stage's leaf-buffer move took
``wire16901``, a repeater that the builder's wire repair had put halfway along
a free-running branch, for a far leaf and moved it 498 um to its registers.
Its input wire then crossed that distance. The tree stage now leaves the
builder's repeaters in place (commit e5effca, not laid out).

A second run of every check but drc, on the same layout and with
``--record``, wrote the main figures to ``runs/signoff.csv``. Each check gave
the same count of passed items as in the first run, with the same worst
setup and hold slack (+0.351 ns and -0.252 ns), and ``goals`` passed except
for its stale pending row.

The project's own checks
------------------------

On run C's final database and its extraction (``make clock-tree-report`` and
``scripts/power_ratio.py`` with that database, run while the sign-off command
was running; ``make signoff`` runs them again after it):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - clock insertion and skew (late arrival)
     - FAIL
     - every insertion delay met (clk_core gated 2.604 ns, others 2.399 ns
       at most); skew 0.728 ns at rx_clk2 and 0.623 ns at rx_clk3 (0.6)
   * - idle to full-load standard-cell power
     - FAIL
     - 0.230 (0.20): idle 1.031 mW, of which 0.731 mW in clock cells; full
       load 4.488 mW

.. list-table:: Clock insertion and skew, run C, extracted, slow corner
   :header-rows: 1

   * - Domain
     - Sinks
     - Latest (ns)
     - Earliest (ns)
     - Skew (ns)
   * - clk_core through the root gate
     - 6,418
     - 2.604
     - 2.026
     - 0.578
   * - clk_core free-running and clk_slow
     - 100
     - 2.269
     - 2.019
     - 0.250
   * - clk_cfg
     - 116
     - 2.323
     - 2.264
     - 0.059
   * - rx_clk0
     - 367
     - 2.202
     - 1.646
     - 0.556
   * - rx_clk1
     - 367
     - 2.133
     - 1.782
     - 0.351
   * - rx_clk2
     - 367
     - 2.399
     - 1.671
     - 0.728
   * - rx_clk3
     - 367
     - 2.244
     - 1.620
     - 0.623

On rx_clk2 and rx_clk3 the latest sinks are ring SRAM clock pins and the
earliest are port_rx registers. The tree stage balances on its own estimate,
which now reads short nets about twice too slow at the slow corner, so the
register leaves, on short nets, come out earlier after extraction than the
SRAM branches, on long ones. The delay rebuild matched each chain to the mean
of its registers and not to their latest, which leaves less room as well.

The rebuilt delay chains cut the MII trees' idle power as intended:

.. list-table:: Idle power of the changed groups, typical corner
   :header-rows: 1

   * - Cells
     - Run A (mW)
     - Run C (mW)
   * - delay chains on the MII trees
     - 0.557 (131 sg13g2_buf_16)
     - 0.090 (70 cells)
   * - register-branch roots and their chains
     - 0.276
     - 0.050
   * - the whole block
     - 1.863
     - 1.031

What is left at idle is the always-running clock: the clk_cfg trunk (0.122
mW, five sg13g2_buf_16 from the hub to the clk_cfg gate at 115 MHz), the
clk_slow tree (0.102 mW), the clk_core trunk (0.088 mW), the free-running
tree (0.119 mW, of which 0.055 mW in one long-wire buffer, ``wire16901``),
and the builder's buffers on the MII trees. That long-wire buffer was placed
by the builder's wire repair halfway along its net, and the leaf-buffer move
took it for a far leaf and moved it 498 um to its registers, so its input wire
now crosses that distance. It also gives cfg_request_seen its 157 ps clock
edge at the typical corner (below). The move must skip the builder's wire
repeaters.

The repair stage on the routed layout
-------------------------------------

``make eco`` stays out of the chain. Two more trials on run B's routed
database looked for the cause of its diverging route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed again
     - Violations in the first pass
   * - no edit at all: fill out, incremental global route, fill in, route
     - none
     - 1,386, unchanged by the second pass
   * - the repair stage, unchanged cells locked while legalizing
     - 2,990
     - 139,942 at 30%, 274,484 at 60% (stopped)

With nothing changed, the router still found 1,386 Metal1 and Metal2 spacing
errors on wires read back from the database (clock nets against the rails and
tie nets) and did not clear them in its second pass. Locking the unchanged
cells cut the legalizer's largest move from 291 um to 97 um and the nets to
route from 3,896 to 2,990, but the route diverged as before, and the cause is
still unknown. The stage now clears every signal net's wires after the
incremental global route and routes the whole design from its guides, as the
main flow does, then routes again any net that the router still reports. That
version has not been run to its end.
