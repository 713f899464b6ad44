Release 1.2
===========

Release 1.2 implements the function of release 1.1 again, from synthesis to
the filled GDS, with the flow changes of the plan's section Release 1.2
implementation. Its layout is run W, the second
attempt at the idle ratio (section Run W), built again in one chain from an
empty build folder at the final commit as run Z (section One chain at the
final commit). Run P, the first 1.2 build, was
``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` from an empty build
folder, in a worktree checked out at commit 4c0383e and moved to 026db92
during detailed route, followed by ``signoff run signoff/naos_ppe.toml
--release``; it passed sign-off and failed the idle ratio. Every figure of release 1.1 below is run
K's (``runs/eco_release.rst``), measured with the same scripts.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it was for
     - How it ended
   * - L
     - e5325c4
     - first 1.2 build, with spares and the scan-stitching fix
     - stopped at the repair after detailed route: its extraction check read
       all 56 spare tie nets as open in four rounds. Each tie net had the
       name of its tie cell, and OpenSTA read the extracted wire's nodes
       (``net:number``) as pins of that instance (STA-1652). The tie nets
       now have names of their own (commit 72b46bb). The tree trials of the
       plan's section Clock trees were made on run L's placement.
   * - M
     - 49b1cd8
     - build with the buffer sizes and the clock wire model
     - lost when its machine was replaced, before any result was read
   * - N and O
     - 627fe8d
     - two builds side by side, one for the release and one for the
       repeatability record, each at 7 threads
     - both stopped at the repair after detailed route, on one antenna
       violation that detailed route had left (section Antenna repair
       below); after the fix both went on from their routed databases at
       commit 4c0383e, whose scripts for the stages before are unchanged.
       Run N was signed off as well (section Run N).
   * - P
     - 4c0383e
     - the release build, from an empty build folder
     - GDS; SIGNOFF PASS with ``--record`` (29 checks) and SIGNOFF PASS
       with ``--release`` (30 checks, the record check included); every own check passed but the idle-power check
       (0.2145 against 0.20); views and stop/restart passed. Its final
       database is byte-identical to run N's.

Antenna repair
~~~~~~~~~~~~~~

Detailed route stops after three rounds of one diode pass each. In runs N
and O the rounds went from 22 violations to 2, 1 and 1: the scan net
ring_capture[253] kept a 249 um Metal2 run from the SCD pin of a scan flop in
port_read 3 to a gate in read_ctrl, at 234 times the pin's gate area against
200. The three diodes that the passes placed beside the pin were routed to
the net through Metal3, so none of them counted for the Metal2 piece at the
gate. Neither a fourth diode with 20% margin nor routing the net again from
its guides changed that route. The repair stage after detailed route now
reads the violating nets from the antenna report, moves each one's guides
longer than three routing cells two layers up (Metal2 to Metal4, Metal3 to
Metal5), with the layers between at both ends, and routes it again; a net
with no such guide gets a diode pass with 20% margin. On run N's routed
database one round cleared the violation, and the stage stops if any is left
after three rounds.

Run N
-----

Run N went on from its routed database at commit 4c0383e (``make signoff
NUM_CORES=7 SIGNOFF_ARGS=--record`` in its own worktree) and was signed off:
SIGNOFF PASS, 29 checks, in 740 s. Its own checks found two faults:

* The spare list (``make spare-list``) stopped on the first spare flop under
  the root gate: it followed the trees through buffers and inverters only,
  and the root gate's register branch starts with a delay chain of
  sg13g2_dlygate cells. It now follows delay cells too (commit 026db92) and
  lists all 397 spares, with 110 leaves under the root gate and 4 under each
  other gate. Run P's chain ran the fixed script.
* The idle-power check failed: 0.2145 against the limit of 0.20 (section
  Power below). This is a failure of the implementation, and it stands.

Every other own check passed on run N, and so did ``make views`` and ``make
stop-restart``.

Repeatability
-------------

Runs N and O, two builds of the same scripts at 7 threads on one machine,
gave the same content after every stage: the databases were byte-identical
from floorplan to the final database except after global route, where the
DEF and the route guides were the same and the bytes were not; the final
netlist, the SPEF (but for its date line), the GDS (but for the dates of its
library and structure records) and every file of ``reports/`` were the same
(``runs/repeatability.rst``, section Release 1.2: two builds with the fix).
Run P, built from an empty build folder at commit 4c0383e (its checks at
026db92), gave a final database byte-identical to run N's, and the same
content at every stage; its global-route database again differed as bytes
only.

Before and after
----------------

Every figure of run P below was measured with the scripts that measured run
K's: the sign-off command with ``signoff/naos_ppe.toml`` (run K's were taken
from its run with the release 1.1 configuration, whose timing, power and
layout checks are the same), ``make power-ratio-final``, ``make
power-breakdown`` and ``make clock-tree-report``. Run K's database was lost
with the machine that held it, so figures that no record of run K holds are
marked so.

.. list-table:: Release 1.1 (run K), the first 1.2 build (run P) and release 1.2 (run W)
   :header-rows: 1

   * - Figure
     - Run K
     - Run P
     - Run W
   * - standard-cell power, full load / idle, mW (own check)
     - 4.263 / 0.789
     - 3.495 / 0.750
     - 3.408 / 0.664
   * - idle to full-load ratio (limit 0.20, aim 0.195)
     - 0.1850
     - 0.2145, FAIL
     - 0.1948
   * - power on the workload, with SRAMs (sign-off)
     - 5.301 mW
     - 4.258 mW
     - 4.170 mW
   * - cell area; without the spares (sign-off)
     - 964,299 um2
     - 915,944; 910,140 um2
     - 915,230; 909,426 um2
   * - hold cells; into clk_cfg; of those over 0.6 ns of fast slack
     - not measured (run G: 1,112; 263; 239)
     - 915; 9; 0
     - 877; 31; 0
   * - setup: s_axil_phase; between registers (sign-off)
     - +0.365; +0.761 ns
     - +0.401; +0.762 ns
     - +0.779; +0.478 ns
   * - hold, fast corner, ``func`` / ``shift`` (sign-off); MII inputs in ``shift`` (views)
     - +0.032 / +0.0008 ns
     - +0.0127 / +0.0127 ns; +0.043 ns
     - +0.0145 / +0.0145 ns; +0.044 ns
   * - clk_core through the root gate: skew, latest (own check)
     - 0.569, 2.620 ns
     - 0.449, 2.696 ns
     - 0.466, 2.612 ns
   * - free-running clk_core: skew, latest
     - not in run K's record
     - 0.144, 2.419 ns
     - 0.485, 2.354 ns (s_axil_phase's register 0.5 ns ahead)
   * - clk_cfg: skew, latest
     - not in run K's record
     - 0.118, 2.319 ns
     - 0.110, 2.566 ns
   * - rx_clk0 to rx_clk3: skew
     - 0.364 ns at most
     - 0.256, 0.308, 0.340, 0.195 ns
     - 0.244, 0.355, 0.316, 0.196 ns
   * - clock edges, typical corner (sign-off)
     - 118 ps
     - 117 ps
     - 133 ps
   * - static IR drop, VDD / VSS (sign-off)
     - 0.038% / 0.035%
     - 0.032% / 0.031%
     - 0.037% / 0.031%
   * - LVS (sign-off)
     - 503,007 instances, 44,905 nets
     - 517,117 instances, 45,494 nets
     - 517,321 instances, 45,449 nets

Power of run W by part, mW at the typical corner, full load / idle, from
``make power-breakdown``, against run P: the free-running clk_core and
clk_cfg trees 0.043 / 0.043 (run P 0.115 / 0.115); the trunk 0.038 / 0.038
(0.053 / 0.053); repair buffers 0.150 / 0.025 (0.173 / 0.047); logic, with
s_axil_phase's repeaters, 0.210 / 0.037 (0.189 / 0.016); hold cells 0.020 /
0.005 (0.017 / 0.001); the clk_slow tree 0.075 / 0.075, the MII trees 0.601
/ 0.187, registers 1.170 / 0.251 and the gated tree 1.077 / 0.004, all as in
run P. By cause, at idle: the register at the hub took its clock branch off
(0.072 mW with the other free-running branch's delay cells); its output
path costs about what the old one did, now as repeaters in the logic row in
place of repair buffers; the trunk's third buffer 0.015 mW. At full load the
setup repair with clk_cfg's own latency spent 0.023 mW less on repair
buffers. Run U, the same build with three trunk buffers, gave 0.1974.

The table below is run P's, against run K, as recorded for the first
attempt.

.. list-table:: Release 1.1 (run K) and release 1.2 (run P)
   :header-rows: 1

   * - Figure
     - Run K
     - Run P
     - Change
   * - standard-cell power, full load, typical corner (own check)
     - 4.263 mW
     - 3.495 mW
     - -18.0%
   * - standard-cell power, idle (own check)
     - 0.789 mW
     - 0.750 mW
     - -5.0%
   * - idle to full-load ratio (own check; limit 0.20, aim 0.195)
     - 0.1850
     - 0.2145, FAIL
     - +0.0295
   * - power on the workload (sign-off, with SRAMs)
     - 5.301 mW
     - 4.258 mW
     - -19.7%
   * - cell area (sign-off)
     - 964,299 um2
     - 915,944 um2, of which spares with their ties 5,804 um2
     - -5.0%; -5.6% without the spares
   * - placed cells (sign-off)
     - 44,279
     - 44,837, of which 397 spares and 56 spare ties
     - +558
   * - hold cells; into clk_cfg; of those with over 0.6 ns of fast slack
     - not measured on run K; run G at global route: 1,112; 263; 239
     - 915; 9; 0 (``make hold-cells``, final database, extraction)
     -
   * - setup, ``func``, slow corner, s_axil_phase (sign-off)
     - +0.365 ns
     - +0.401 ns, no delay cell in its data path
     - +36 ps
   * - setup between registers, slow corner (sign-off)
     - +0.761 ns
     - +0.762 ns
     - +1 ps
   * - hold, ``func``, fast corner (sign-off)
     - +0.032 ns
     - +0.0127 ns (ring_capture[48] of port_read 2 to the SCD pin of
       ring_rd_en[2] in read_ctrl)
     - -19 ps
   * - hold, ``shift``, fast corner (sign-off)
     - +0.0008 ns (mii2_rxd[1])
     - +0.0127 ns (the same path); MII inputs +0.043 ns (views)
     - +12 ps; MII inputs +42 ps
   * - clk_core through the root gate: skew, latest arrival (own check)
     - 0.569 ns, 2.620 ns
     - 0.449 ns, 2.696 ns
     - -120 ps, +76 ps
   * - free-running clk_core: skew, latest
     - not in run K's record
     - 0.144 ns, 2.419 ns
     -
   * - clk_cfg: skew, latest
     - not in run K's record
     - 0.118 ns, 2.319 ns
     -
   * - rx_clk0 to rx_clk3: skew
     - 0.364 ns at most (rx_clk1 0.317 ns)
     - 0.256, 0.308, 0.340, 0.195 ns
     - -24 ps at most
   * - rx_clk0 to rx_clk3: latest arrival
     - 2.336 ns at most, with the free-running tree
     - 1.888, 2.064, 2.170, 1.861 ns
     -
   * - clock edges, typical corner (sign-off)
     - 118 ps
     - 117 ps
     -
   * - static IR drop, VDD and VSS (sign-off)
     - 0.038%, 0.035%
     - 0.032%, 0.031%
     -
   * - wire length (sign-off)
     - 3.833 m
     - 3.810 m
     -
   * - LVS (sign-off)
     - 503,007 instances, 44,905 nets
     - 517,117 instances, 45,494 nets
     -

Power
-----

``make power-breakdown`` on run P against run K's breakdown (plan, section
Power: where it goes in run K), mW at the typical corner, full load / idle:

.. list-table::
   :header-rows: 1

   * - Part
     - Run K
     - Run P
     - Saving
   * - clk_core gated tree: delay chains
     - 0.414 / 0
     - 0.242 / 0.000
     - 0.172 / 0
   * - clk_core gated tree: leaf buffers
     - 0.504 / 0
     - 0.314 / 0.001
     - 0.190 / 0
   * - clk_core gated tree: other buffers
     - 0.489 / 0
     - 0.351 / 0.000
     - 0.138 / 0
   * - clk_core gated tree: clock gates, dummy loads, clock pins
     - 0.216 / 0
     - 0.169 / 0.002
     - 0.047 / 0
   * - clk_core trunk to the root gate
     - 0.053 / 0.053
     - 0.053 / 0.053
     - 0 / 0
   * - free-running clk_core and clk_cfg
     - 0.117 / 0.117
     - 0.115 / 0.115
     - 0.002 / 0.002
   * - clk_slow tree
     - 0.072 / 0.072
     - 0.074 / 0.074
     - -0.002 / -0.002
   * - rx_clk0 to rx_clk3 trees
     - 0.85 / 0.22
     - 0.600 / 0.186
     - 0.25 / 0.034
   * - registers
     - 1.173 / 0.253
     - 1.173 / 0.254
     - 0 / -0.001
   * - spare cells
     - none
     - 0.024 / 0.000
     - -0.024 / 0
   * - logic
     - 0.185 / 0.013
     - 0.189 / 0.016
     - -0.004 / -0.003
   * - hold cells
     - 0.020 / 0.006
     - 0.017 / 0.001
     - 0.003 / 0.005
   * - repair buffers
     - 0.174 / 0.048
     - 0.173 / 0.047
     - 0.001 / 0.001
   * - standard cells
     - 4.263 / 0.789
     - 3.495 / 0.750
     - 0.768 / 0.039

By cause: the tree buffers sized to their loads and the Metal4 clock wire
model gave 0.80 mW of the 0.77 mW saved at full load (0.55 in the gated
tree, 0.25 in the MII trees), and 0.034 mW at idle, all in the MII trees; the
hold repair without the two-corner cells gave 0.003 / 0.005 mW; the spares
cost 0.024 mW at full load, since their clock pins toggle under open gates,
and 0.0001 mW at idle, where their gates are shut.

The full-load aim (at least 10% below run K, 3.837 mW) is met with 3.495 mW.
The idle aim is not, and neither is the specification's limit: idle power
fell by 0.039 mW where the plan expected 0.06 to 0.09 mW, and the ratio rose
from 0.1850 to 0.2145. The plan's estimate took the buffer sizes to cut the
trees that run at idle, but only the MII trees among them are built by the
tree builder with its buffer list. The trunk (three buf_8), the free-running
tree and the clk_slow tree are built by the flow's own group trees, which
already sized their buffers down, so they did not change (0.242 mW of the
idle power together). Registers draw 0.254 mW at idle, set by the RTL's
always-running clocks.

What limits the idle figure, from run P's idle window: the free-running
branch to the s_axil_phase register, which stays at its east port for the
port's output budget, draws 0.063 mW (a buf_16 repeater, wire17037, 0.035
mW, and three group buffers) and the register's output path 0.037 mW more;
the delay chains of the MII trees draw 0.075 mW at idle, since they balance
branches that keep running when the frame gates close; the clk_slow tree
draws 0.074 mW for 92 registers. A ratio of 0.195 needs 0.068 mW less at
idle with the same full load, and 0.20 needs 0.051 mW. The second attempt
took the first of these (section Second attempt at the idle ratio).

Second attempt at the idle ratio
--------------------------------

The plan's section Second attempt: s_axil_phase at the hub gives the flow
changes. Each trial below ran the flow's stages from run P's databases or
from a build's own, at 7 threads unless stated, and was judged at the repair
after the trees (stage 4_2) with ``scripts/power_ratio.py --odb
4_2_cts_repair.odb --propagated-clocks`` (placement parasitics) and with
s_axil_phase timed in a session of one corner with the functional
constraints. On run P that stage read idle 0.7309 mW, full load 3.4654 mW,
ratio 0.2109 (0.2145 on the final database), and s_axil_phase +0.572 ns at
the slow corner (+0.401 ns at sign-off) and +0.101 ns of hold at the fast
corner (+0.178 ns at sign-off).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change tried
     - At the repair after the trees
     - How it ended
   * - Q
     - scripts not committed (a trial on run P's databases from global
       placement)
     - s_axil_phase's register at the hub, clock lead 0.40 ns; the trunk
       downsized to the edge target of the running trees
     - the trunk made every clk_core tree 0.25 ns later (gated tree 2.796 to
       3.219 ns at the tree stage, against 2.544 to 2.967 ns); with the trunk
       left as it was: idle 0.7220 mW, full load 3.4564 mW, ratio 0.2089;
       s_axil_phase +0.486 ns. The register's gates stayed 500 to 1,100 um
       east (logic power at idle 0.058 to 0.119 mW)
     - stopped at global route
   * - R
     - ba7a53f
     - the register's gates move with it; lead 0.50 ns
     - idle 0.7010 mW, full load 3.4353 mW, ratio 0.2041; s_axil_phase
       +0.425 ns. The placer's buffer at the port stayed there and fed the
       hub's gates (a 2 mm round trip, 0.09 mW at idle with its repeaters);
       the repair session, with two corners, read s_axil_phase at -0.504 ns
       and strung buf_16 on it
     - stopped at global route
   * - S
     - eb3888d
     - the placer's buffers move with the registers; a buf_8 every 250 um
       to the port; setup repair with clk_cfg's slow latency
     - idle 0.6705 mW, full load 3.4047 mW, ratio 0.1969; s_axil_phase
       +0.141 ns (1.11 ns from the register's output to the port)
     - stopped at global route
   * - T
     - ec0997c
     - one more delay cell behind the clk_cfg gate
     - s_axil_phase +0.386 ns, hold +0.180 ns; a trial of the repair stage
       alone on run T's tree stage with a buf_16 every 450 um and a buf_4
       port buffer read +0.738 ns and hold +0.089 ns
     - stopped at global route
   * - U
     - efed721
     - the buf_16 repeaters and buf_4 port buffer
     - s_axil_phase +0.738 ns, hold +0.089 ns
     - GDS; SIGNOFF PASS with ``--record``; idle 0.6754 mW, full load 3.4208
       mW, ratio 0.1974 on the final database; s_axil_phase +0.756 ns;
       hold +5.8 ps at ring_rd_en[2] of read_ctrl, under the project's bar
       of +10 ps
   * - V
     - b71eb05
     - as run U without the clk_cfg delay cell
     - not reached
     - stopped during global placement, to free its cores for run W
   * - W
     - c5354d2
     - two trunk buffers in place of three
     - idle 0.6535 mW, full load 3.3877 mW, ratio 0.1929; s_axil_phase
       +0.738 ns, hold +0.089 ns
     - the release build (section Run W)

Runs S, U and W gave byte-identical databases from floorplan to detailed
placement, and runs T and U the same tree stage; each changed only stages
after those.

Run W
-----

Run W is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` from an empty
build folder at commit c5354d2 (one comment of the tree script was reworded
in the worktree after the build began and before the tree stage ran). Its first sign-off run failed one item: hold in both modes at the fast
corner, -4.7 ps at the SCD pin of ring_rd_en[2] in read_ctrl, fed from
ring_capture[48] of port_read 2, the scan path that run P passed with
+12.7 ps and that the global-route estimate reads about 0.1 ns kinder than
the extraction. The hold stage after routing (commit 6631527) was added for
it; its first run stopped on the database's escaped bus names, and at
commit b142591 it put a dlygate4sd1 ahead of that pin and of
port[0]'s SCD pin in read_ctrl (+15.4 ps before), routed the two nets again
with no violation and no antenna fault in 335 s. ``make signoff`` at
b142591 then went on from the repaired database: SIGNOFF PASS with
``--record`` (29 checks), every own check passed, and ``make views`` and
``make stop-restart`` passed; ``signoff run signoff/naos_ppe.toml --release``
then gave SIGNOFF PASS with 30 checks, the record check included (852 s).

The free-running domain's skew is 0.485 ns, of which the lead of
s_axil_phase's register is most: it arrives at 1.869 ns and the rest of
the domain at 2.15 to 2.354 ns (``make clock-tree-report``). Sign-off lists
the register under ``[[timing.offset]]``; its port-register check measures
clk_core's port registers within 0.232 ns of their mean.

One chain at the final commit: runs X, Y and Z
----------------------------------------------

Run W was built in two parts. Three builds then ran ``make signoff
NUM_CORES=7 SIGNOFF_ARGS=--record`` from an empty build folder in a fresh
clone, two at a time on the machine of 15 cores:

* Run X, at commit ecffb79 (the scripts of run W): its flow gave run W's
  content at every stage and run W's final netlist, SPEF and GDS byte for
  byte (``runs/repeatability.rst``, section Release 1.2: the second
  attempt's scripts). Its ``make`` was stopped once the GDS was written,
  since its sign-off would have read run W's layout again.
* Run Y, at commit 0a4a81c (the same flow scripts; the abstract now carries
  antenna values): its repair after the trees mirrored the other of two
  cells with tied wire lengths (the same section), so its layout parted
  from run W's there. Its hold stage then stopped by its own rule: the D
  pin of reg_wdata[0] in axil_slave, behind an AXI4-Lite input, had +20.0
  ps of fast-corner hold slack in both modes, under the stage's 25 ps, and
  was not a scan data pin; the scan data pin of ring_rd_en[2] in read_ctrl
  had +5.8 ps. Commit 6900be8 lets the stage put the delay cell on such an
  endpoint when its slow-corner setup slack is 1.0 ns or more in both modes
  (9.19 ns here), and stop otherwise; with 100 ns asked for, it stopped on
  run Y's database. ``make signoff`` at 6900be8 then went on from run Y's
  repair after routing: two delay cells, routed with no violation, then
  SIGNOFF PASS with ``--record`` (29 checks), every own check passing, and
  ``make views`` and ``make stop-restart`` passing.
* Run Z, at commit 6900be8, is the release build: its flow gave run W's content at every stage
  and run W's final netlist, SPEF and GDS byte for byte; SIGNOFF PASS with
  ``--record`` (29 checks), which left ``runs/signoff.csv`` exactly as run W
  had written it; every own check passed with run W's figures,
  ``make views`` passed (the abstract's antenna values on all 123 signal
  inputs and 161 signal outputs) and so did ``make stop-restart``, and
  ``make signoff`` exited with status 0; ``signoff run
  signoff/naos_ppe.toml --release`` then gave SIGNOFF PASS with 30 checks,
  the record check included (811 s). ``make spare-list`` left
  ``runs/spare_cells.tsv`` as run W had written it.

Run Y's layout, the flow's other outcome from the same scripts, against run
W's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run W (and X, Z)
     - Run Y
   * - hold, fast corner, ``func`` / ``shift`` (sign-off)
     - +0.0145 / +0.0145 ns
     - +0.0237 / +0.0237 ns
   * - setup between registers (sign-off)
     - +0.478 ns
     - +0.442 ns
   * - idle / full load, standard cells, typical (own check)
     - 0.664 / 3.408 mW, ratio 0.1948
     - 0.658 / 3.403 mW, ratio 0.1935
   * - workload power with the SRAMs (sign-off)
     - 4.170 mW
     - 4.164 mW
   * - cell area with the spares (sign-off)
     - 915,231 um2
     - 915,728 um2
   * - hold cells, into clk_cfg, with over 0.6 ns of slack into clk_cfg
     - 877, 31, 0
     - 886, 31, 0
   * - s_axil_phase, slow corner (own check's session)
     - +0.729 ns, no delay cell in its data path
     - +0.741 ns, no delay cell in its data path
   * - skew: clk_core through the root gate, free-running clk_core,
       clk_cfg, receive clocks at most (own check)
     - 0.466, 0.485, 0.110, 0.355 ns
     - 0.442, 0.481, 0.125, 0.356 ns

So two mirror choices in one delay chain moved the routed layout's hold by
9 ps and its idle ratio by 0.0013, and each outcome meets every limit; the
idle aim of 0.195 is met by 0.0002 in one and by 0.0015 in the other.

Hold cells, s_axil_phase and shift hold
---------------------------------------

``make hold-cells`` times run P's final database with its extraction at the
fast corner alone in ``func``, as ``runs/clock_trees.rst`` counts hold cells:
915 hold cells, 9 of them on paths into clk_cfg (all from inputs), none with
over 0.6 ns of slack. Its slow session finds s_axil_phase's data path of
three cells (the register, a buf_16 and the output buffer) with no delay
cell; sign-off reads +0.401 ns there, above the bar of +0.33 ns.

``scripts/hold_gap.py`` on run N (run P's twin) compares the repair session
with sign-off at sign-off's twelve worst hold endpoints of each mode:

.. list-table::
   :header-rows: 1

   * - Mode, worst endpoint
     - Sign-off
     - Repair session, global route
     - Repair session, extracted
   * - ``func``, ring_rd_en[2] of read_ctrl (SCD, from port_read 2)
     - +0.0127 ns
     - +0.1299 ns (117 ps kinder)
     - +0.0176 ns (5 ps kinder)
   * - ``shift``, the same endpoint
     - +0.0127 ns
     - +0.1299 ns
     - +0.0176 ns
   * - ``shift``, MII inputs (er_in of port 3, the worst listed)
     - +0.0443 ns
     - +0.0435 ns, with the 100 ps margin the session adds
     - -0.0467 ns, with the margin

The shift-mode MII inputs now have +43 ps at sign-off, against +0.8 ps in
run K: the sessions constrain them as sign-off does and the margin holds.
The thinnest hold is now a scan path between units in both modes, which the
global-route estimate reads 117 ps kinder than the extraction: the wire from
port_read 2 to read_ctrl's SCD pin is estimated shorter at global route
than it is routed. It passes the bar of +10 ps by 2.7 ps.

Spares
------

``make spare-list`` writes ``runs/spare_cells.tsv``: 397 spares in 28
clusters (364 gates, 33 scan flops), each with its place, the gate whose tree
serves it and the nearest leaf net with its driver, distance, loads and
whether the leaf has room under the fanout limit. The floorplan check counts
them at 1.26% of the 31,537 logic cells and gives utilization with and
without them. ``runs/layout_1_2.png`` marks them on the routed layout.

Part times
----------

Run Z's part times are in the README. Run P, 7 threads, on a machine of 15 cores that also ran run N's sign-off
and checks and the landing check during its flow:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - synthesis
     - 39 s
   * - floorplan to global placement
     - 149 s
   * - spares and scan stitching, detailed placement
     - 83 s
   * - trees, their repair
     - 657 s, 90 s
   * - global route
     - 467 s
   * - detailed route
     - 2,188 s
   * - repair after detailed route, with the antenna repair
     - 650 s
   * - final database, GDS
     - 36 s, 9 s
   * - flow in all
     - 4,368 s (1 h 13 min)
   * - sign-off command with ``--record``
     - 790 s
   * - own checks (floorplan 4 s, scan shift 75 s, four-state 9 s, clock
       tree 60 s, hold cells 122 s, idle power 242 s, power breakdown 70 s,
       spare list 3 s)
     - 585 s
   * - ``make views``, ``make stop-restart``
     - 202 s, 110 s
   * - sign-off command with ``--release``
     - 832 s
