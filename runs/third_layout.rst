Third routed layout (run D)
===========================

This record covers run D, the third routed layout of ``naos_ppe``. It starts
from run C's detailed placement (``second_full_pass.rst``), whose scripts and
inputs it shares, and runs the stages from the clock trees to the GDS with
the flow scripts of commit f8bc350, on 7 threads. Each change answers a miss
of run C's sign-off run or of the project's own checks on it.

Changes from run C
------------------

.. list-table::
   :header-rows: 1

   * - Miss in run C
     - Change
   * - clock skew 0.728 ns on rx_clk2 and 0.623 ns on rx_clk3 (at most 0.6):
       ring SRAMs, the MII capture registers and the release synchronizers
       0.5 to 0.6 ns after the rest of their tree
     - the tree stage rebuilds the builder's delay chains on the MII trees
       until the registers that each chain alone delays reach the mean
       latency of the tree's registers that no chain delays; run C rebuilt
       each chain to its former latency, which kept the builder's overshoot.
       A chain inside another (an SRAM's behind a clock gate's) starts once
       the outer one is done.
   * - tree stage of 47 minutes
     - all chains take a step in the same round, with one parasitic
       estimate a round: 11 rounds in place of one estimate per added cell
   * - idle power ratio 0.230 (at most 0.20); 0.122 mW of the 1.031 mW idle
       power in five sg13g2_buf_16 from the hub to the clk_cfg gate
     - the clk_cfg gate stands at the hub, so that the 1.2 mm to its
       registers runs behind it; the trunk from the pin uses sg13g2_buf_8;
       the free-running root's delay takes one sg13g2_dlygate4sd3_1 per
       0.6 ns in place of three sg13g2_dlygate4sd1_1
   * - shift-mode hold -0.252 ns at the MII data inputs
     - the flow's repair sessions add the shift constraints' hold budget at
       the 24 MII inputs (reference register of the rx domain, -min 0.0) to
       the functional one; the sign-off constraints are unchanged
   * - four ring SRAM address pins at up to 0.719 ns of slew (0.595) and two
       read_ctrl drivers at up to 345 fF (300)
     - repair_design keeps margins of 20% on slew and capacitance and a wire
       length limit of 800 um, and runs again after the hold repair at
       global route. On its own extraction of run C the flow read 0.644 ns
       at the worst pin, a buf_8 driving 0.335 pF over about 1.5 mm
   * - 157 ps clock edges at cfg_request_seen (at most 150)
     - the leaf-buffer move leaves the builder's long-wire repeaters in
       place (commit e5effca, first laid out here)

Stages
------

Run D ran each stage from the database of the one before, with the
project's stage scripts called as ``make`` calls them, on 7 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - clock trees
     - 1514 (run C 2817)
     - 17 delay chains rebuilt in 11 rounds (140 sg13g2_buf_16 out, 76
       cells in); 16 leaf buffers moved back to their registers
   * - repair after the trees
     - 264
     - 293 buffers from repair_design, 926 hold buffers (run C 1,066), 632
       tie cells, 1,545 buffers under scan_en
   * - global route and repair
     - 1356 (run C 882)
     - no overflow (Metal2 43%, Metal3 44%, Metal4 17%, Metal5 15%);
       repair_design added 316 buffers on 234 nets (32 slew, 22
       capacitance and 222 wire-length misses), its second pass 60 on 64
       nets; 31 setup and 32 hold buffers
   * - detailed route
     - 5709
     - no violation after two rounds of antenna repair (27 and 2 diodes)
   * - final and GDS
     - 105
     - utilization 57% of the core, 44,196 placed cells

Slack as the flow measured it after the repair at global route, both
corners in one session, the shift hold budget at the MII inputs included::

    Slack after repair at global route
    slow  setup WNS   -0.386 ns  TNS     -0.715 ns  failing endpoints      5
    slow  hold  WNS   -0.137 ns  TNS     -0.570 ns  failing endpoints     10
    fast  setup WNS    0.827 ns  TNS      0.000 ns  failing endpoints      0
    fast  hold  WNS   -0.775 ns  TNS     -0.801 ns  failing endpoints      2

The worst setup and fast hold endpoint is s_axil_phase, the two-corner
artefact described in ``clock_trees.rst``, which sign-off, one corner at a
time, does not see.

Sign-off run
------------

``signoff run signoff/naos_ppe.toml --only`` with every check but ``drc``,
on run D's database and GDS, with run C's pending list. These lines are the
tool's own, cut to the failures and the figures that changed:

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, equiv, crossings,
         placement, grid, antenna, parasitics, corners, routing, power,
         gatesim, exceptions, constrained, sdc, macros, ir, mutants, rtl,
         lvs, goals
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row naos_ppe:electrical:*: remove the row
   FAIL  slack        39 of 40 items passed
         fail pending/hold/shift/*: nothing fails under the pending row naos_ppe:slack:hold/shift/*: remove the row
   OPEN  clocks       38 of 40 items passed
         fail slew/func/typ_1p20V_25C: 218.92 ps (at most 150),
           u_clock_reset/cfg_request_seen$_DFFE_PN0P_/CLK; 3 of 8084 pins over
   FAIL  record       19 of 22 items passed
         fail excepted_endpoints: 13960, recorded as 13956 (within 0.02)
         fail hold_slack_ns: 0.020341, recorded as -0.25193 (within 0.174)
         fail power_mw: 5.3829, recorded as 5.5222 (within 0.11)
   SIGNOFF FAIL naos_ppe (not signed off): 25 passed; failed: slack,
         electrical, record; open: clocks; not applicable: frozen, rebuilt,
         levels, faults; not run: drc

``record`` compares with run C's figures in ``runs/signoff.csv``, and fails
on the figures that this run improved. Electrical limits and shift-mode hold
now pass, and the rows for them are gone from ``signoff/pending``.

With those rows removed, and the kit's extra DRC rule sets left out (below),
``signoff run signoff/naos_ppe.toml --record`` then ran every check on run D
in about 40 minutes on 10 cores and wrote ``runs/signoff.csv``. The tool's last
lines::

   PASS  drc          3 of 3 items passed, 2173 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN naos_ppe (not signed off): 28 passed; open: clocks; not
         applicable: frozen, rebuilt, levels, faults, record

Every check passed but ``clocks``, whose only failure is the clock edge
below, under its pending row.

.. list-table:: Run C against run D, sign-off figures
   :header-rows: 1

   * - Figure
     - Run C
     - Run D
   * - setup, ``func``, slow corner, worst (an output)
     - +0.351 ns
     - +0.404 ns (s_axil_phase)
   * - setup between registers, slow corner
     - +0.745 ns
     - +0.709 ns
   * - hold, ``func``, fast corner
     - +0.017 ns
     - +0.026 ns
   * - hold, ``shift``, every corner
     - -0.252 ns (13 to 19 MII inputs)
     - +0.020 ns
   * - worst slew against its limit, slow corner
     - 0.719 ns (0.5952), 4 pins over
     - 0.429 ns (0.5952), SRAM A_DIN
   * - worst capacitance against its limit, slow corner
     - 345.3 fF (300), 4 pins over
     - none over
   * - clock edges over 150 ps, typical corner
     - 3 pins, 157 ps
     - 3 pins, 219 ps
   * - power on the workload
     - 5.522 mW
     - 5.383 mW

**Clock edges at cfg_request_seen.** With the long-wire repeater
``wire16901`` left in place, its output net runs from beside five clock_reset
registers to three more a millimetre away at the AXI4-Lite ports
(cfg_request_seen, cfg_enable, s_axil_phase), and the edge at the far end is
219 ps. In run C the repeater was moved to the far registers, which gave 157
ps at the same pins. The tree stage now gives each group of registers on a
leaf clock net that lies far from the rest a buffer of its own (commit
96da972; not yet routed, see below).

The project's own checks
------------------------

On run D's final database with the flow's extraction (``make
clock-tree-report``, ``scripts/power_ratio.py`` and ``make scan-shift`` with
run D's folder):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - scan shift
     - PASS
     - 16 chains, each shifts its pattern in exactly its length
   * - clock insertion and skew (late arrival)
     - PASS
     - every insertion delay and skew within target (below)
   * - idle to full-load standard-cell power
     - FAIL
     - 0.2023 (0.20): idle 0.880 mW, full load 4.347 mW (run C 0.230)

.. list-table:: Clock insertion and skew, run D, extracted, slow corner
   :header-rows: 1

   * - Domain
     - Sinks
     - Latest (ns)
     - Earliest (ns)
     - Skew (ns)
     - Run C skew (ns)
   * - clk_core through the root gate
     - 6,418
     - 2.594
     - 2.026
     - 0.567
     - 0.578
   * - clk_core free-running and clk_slow
     - 100
     - 2.250
     - 2.068
     - 0.182
     - 0.250
   * - clk_cfg
     - 116
     - 2.285
     - 2.229
     - 0.056
     - 0.059
   * - rx_clk0
     - 367
     - 1.761
     - 1.636
     - 0.125
     - 0.556
   * - rx_clk1
     - 367
     - 2.057
     - 1.786
     - 0.271
     - 0.351
   * - rx_clk2
     - 367
     - 1.966
     - 1.659
     - 0.307
     - 0.728
   * - rx_clk3
     - 367
     - 1.885
     - 1.620
     - 0.265
     - 0.623

With the clk_cfg gate at the hub, clk_cfg's latest register arrives at 2.285
ns against 2.323 ns in run C: the distance that the trunk chain crossed ahead
of the gate is now crossed by the builder's tree behind it.

DRC
---

``drc`` on run D's GDS, with the kit's extra rule sets left out
(``decks.extra_rules = false``, as a release of over 10,000 cells leaves them
out): the front-end, back-end and well decks found nothing, first in a run of
``drc`` alone (31 minutes) and again in the full run above. The command notes
that density was not checked (``decks.density`` is not set).

On run C the same three decks had also been clean. Of the kit's six extra
rule sets, 1, 2, 3 and 5 were clean after 31 to 92 minutes each, and set 0
after 4 h 22 min. Set 4, which holds the latch-up rules, runs flat on one
core: it was stopped after 2 h 15 min in the first sign-off run on run C,
and again after 5 h 13 min without a verdict in the second. The
configuration now leaves the extra rules out, and every run prints that they
were not run.

After run D: the tree stage of commit 96da972
---------------------------------------------

Two misses remain on run D: the clock edges at the three far registers, and
the idle ratio of 0.2023. The tree stage now gives each far group of
registers on a leaf clock net a buf_8 of its own, fed from the input of the
net's driver, and the hand-built free-running and clk_slow chains use
sg13g2_buf_8 rather than sg13g2_buf_16. It was run on run D's placement
(1839 s on 6 threads, with other jobs on the machine) and has not been
routed. Its own report, on the tree stage's estimate:

- A buffer went to the three registers at the AXI4-Lite ports (1101 um from
  their driver), and two to three registers of one rx_clk2 leaf net that
  spans over 600 um (251 and 425 um from their driver). No other net was
  touched.
- clk_free (free-running, 8 registers): latency 2.237 to 2.605 ns at the
  slow corner, against 2.275 to 2.491 ns in run D's tree stage; the far
  group is the latest. The other trees are as in run D (clk_core through
  the root gate 2.280 to 2.884 ns, rx_clk2 2.079 to 2.295 ns).

``scripts/power_ratio.py`` on the two tree-stage databases, with estimated
wires:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Idle (mW)
     - Full load (mW)
     - Ratio
   * - run D
     - 0.8501
     - 4.2918
     - 0.1981
   * - commit 96da972
     - 0.8383
     - 4.2799
     - 0.1959

Run D's ratio rose by 0.0042 from its tree stage (0.1981) to its routed and
extracted netlist (0.2023). The same rise would leave the new tree stage at
about 0.200, so this change alone is not expected to meet the target with
margin. What remains at idle is the always-running clock: on run D's routed
netlist the largest idle cells are the free-running tree's long-wire
repeater (0.064 mW, most of it switching the millimetre of wire to the
AXI4-Lite registers), the three trunk buffers from the pin (0.050 mW), the
free-running and clk_slow chain heads (0.060 mW) and the MII trees'
builder buffers (about 0.006 mW each).
