Clock trees on the current RTL
==============================

The tree stage (``make cts``, ``flow/scripts/clock_tree.tcl``) builds the
clock of the placed ``naos_ppe`` in four parts. The trunk is placed by hand: a
chain of sg13g2_buf_16 from the clk_core pin to the root gate, which sits in
the middle of the gated sinks, with the clk_slow gate and the free-running
root beside it and a second chain east to the clk_cfg gate beside axil_slave.
OpenROAD's tree builder then makes the trees under the root gate, the clk_cfg
gate and the four MII pins, each as a root of its own. The free-running and
clk_slow sinks get trees built by hand, and the short trees are finally
delayed to just below the gated tree.

This record covers two runs on the same placement and the trials that set the
stage's method. Run A used the stage of commit bb40c2c and went on to the
first routed database (``first_full_pass.rst``). Run B used the stage of
commit 5b1c491, which shortens the gated tree, and was routed too, but no
sign-off run was made on it.

Figures
-------

Latency is measured from the pin to each register's clock pin at the slow
corner. The stage reports it midway between early and late arrival, with
placement parasitics. The project's clock tree check (``make
clock-tree-report``) reads the late arrival with the 5% derate, which is about
5% longer, and was run on the extracted wires of each routed database.

.. list-table:: Stage report, midway arrival, placement parasitics
   :header-rows: 1

   * - Tree
     - Sinks
     - Run A min to max (ns)
     - Run A skew (ns)
     - Run B min to max (ns)
     - Run B skew (ns)
   * - clk_core through the root gate
     - 6,408 flops, 10 SRAMs
     - 2.708 to 3.111
     - 0.403
     - 2.295 to 2.772
     - 0.477
   * - clk_free
     - 8
     - 2.356 to 2.391
     - 0.035
     - 2.356 to 2.394
     - 0.038
   * - clk_slow
     - 92
     - 2.364 to 2.467
     - 0.104
     - 2.267 to 2.371
     - 0.104
   * - clk_cfg
     - 116
     - 2.302 to 2.375
     - 0.073
     - 2.297 to 2.370
     - 0.073
   * - rx_clk0 to rx_clk3
     - 365 flops, 2 SRAMs each
     - 2.078 to 2.539
     - 0.111 to 0.167
     - 1.928 to 2.416
     - 0.248 to 0.437

.. list-table:: Project check on the routed run B, late arrival, extracted wires
   :header-rows: 1

   * - Domain
     - Sinks
     - Max (ns)
     - Min (ns)
     - Skew (ns)
     - Targets (ns)
   * - clk_core gated
     - 6,418
     - 2.778
     - 2.194
     - 0.584
     - 3.00, 0.60
   * - clk_core free-running and clk_slow
     - 100
     - 2.521
     - 2.217
     - 0.304
     - 2.70, 0.60
   * - clk_cfg
     - 116
     - 2.337
     - 2.270
     - 0.067
     - 2.70, 0.60
   * - rx_clk0 to rx_clk3
     - 367 each
     - 2.055 to 2.369
     - 1.742 to 1.839
     - 0.255 to 0.529
     - 2.70, 0.60

Run B passes every target on its routed wires, with 16 ps of skew margin in
the gated tree. On the extracted wires of run A the gated tree reached 3.116 ns
midway (2.570 to 3.116), so run A misses the 3.0 ns insertion target, and the
routed layout of this session is run A. Every SRAM clock pin is on its tree
in both runs (A_CLK of the rings on rx_clkN, B_CLK and the CLK pins of the
microcode and connection SRAMs on the gated tree), and no clock net drives
more than eight pins.

Shortening the gated tree
-------------------------

Four causes set the latency of run A, largest first. The register branch
under the root gate got its delay chain 250 um away, beside the branch, and
the root gate (sg13g2_slgcp_1, the kit's only gate cell) drove that wire with
a 0.47 ns edge, which added about 0.2 ns to every gated register. The builder
placed a buffer every 300 um, one to two stages more than needed at about
0.14 ns each. Its balancing overshot the latest undelayed register by up to
0.13 ns, and the register branch was matched to the mean of the gates'
branches although it spreads wider. Run B puts the chain beside the gate,
places buffers every 500 um (700 um balanced worse, with 0.544 ns of skew),
matches the register branch to the latest register where that needs less
delay, and removes builder delay buffers that lift a branch above the latest
undelayed register (2 of 44 in run B). The receive trees share the rebalance
rule, and their skew rose to at most 0.529 ns, inside the 0.6 ns target.

How the method was found
------------------------

The first trial, on the placed database of commit 0883a99, ran the tree
builder once from the clock pins. It balanced everything against the gated
tree with chains of up to 27 buffers::

    clk_core slow  n  6474 min 3.706 max 4.274 mean 3.893
    clk_cfg  slow  n   116 min 5.260 max 5.332 mean 5.303

With the trunk placed by hand and each gate made a root of its own, the gated
tree came to 2.46 to 2.82 ns and clk_cfg to 1.70 to 1.77 ns. The builder's
tree for the few free-running sinks, which lie in both channels and at the
east edge, hung sinks a millimetre apart on one leaf (0.49 ns of clock slew
at s_axil_phase), so those sinks are now grouped by distance, each group gets
a chain and leaf buffers, and the groups are delayed to within 100 ps of each
other.

On the current RTL the builder moved 331 clock gates onto the middle of their
sinks, the trunk gates among them. That put the frame gate of port 2 into the
back channel, half a millimetre from its tree, and at global route its output
had 1.98 ns of slew and a hold miss of 1.22 ns behind it. Every RTL clock gate
now stays fixed while the builder runs. Clusters of up to eight clock gates
within 100 um (the builder's default is four within 1,569 um) cut the gated
tree from 2.77 to 3.18 ns to 2.57 to 2.96 ns before legalization.

The builder also leaves up to 32 leaf buffers on the first buffer under a
clock gate whose sinks lie close together. The stage splits every clock net
with more than eight loads, which added 18 buffers in run A.

Corners in one session
----------------------

With both corners in one session, OpenSTA gives the generated clock clk_cfg
one source latency for both, the early one of the fast corner and the late
one of the slow corner. The tree stage therefore measures every tree with
clk_core running through its gates and no generated clock. In the repair
stages the same effect makes paths into clk_cfg look up to 0.5 ns worse at
both corners: s_axil_phase showed -0.45 ns of setup and -0.61 ns of hold with
both corners loaded, and +0.47 ns and +0.24 ns one corner at a time.


Hold buffers that only the two-corner view needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run D's final database with the flow's extraction, a session with the
fast corner alone timed each of the 507 hold buffers (``hold*``) through its
output. 167 of them lie on paths into or out of clk_cfg (137 from clk_core to
clk_cfg, 25 within clk_cfg, 5 from clk_cfg to clk_core), and 137 of those 167
have more than 0.6 ns of hold slack in that view, up to 1.64 ns on
u_axil_slave's read data, where four delay cells stand in a row. The hold
buffers take 0.26 ns on average at the fast corner (rising arrival at the
output less that at the input), so these 137 serve only the two-corner view. The 340 buffers on other paths have 0.6 ns or less. At one
such endpoint the capture clock arrived 1.634 ns after the edge with both
corners loaded and 1.021 ns with the fast corner alone. At the slow corner it
arrived at 2.273 ns in both sessions.

A trial of the repair after the trees (on a placement with every
free-running register at the clock root) repaired hold in a session with the
fast corner alone, after the setup repair with both corners:

.. list-table:: Hold repair after the trees, one trial
   :header-rows: 1

   * - Hold repair
     - Delay cells added
     - Fast hold, fast corner alone
     - Slow setup, slow corner alone
   * - both corners loaded (the flow)
     - 939
     - +0.012 ns
     - -0.055 ns, one endpoint
   * - fast corner alone
     - 772
     - +0.029 ns
     - -0.561 ns, one endpoint
   * - fast corner alone, then setup with the slow corner alone
     - 772
     - +0.023 ns
     - +0.014 ns

The one-corner repair added 167 fewer delay cells. With the slow corner out of
its session it put 0.5 ns on a path that the slow corner needs, and a setup
repair in a session with the slow corner alone then recovered that path
without losing fast-corner hold. The next trial ran that
sequence at both repair stages.

One-corner repair at both stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial started from run F's tree-stage database (byte-identical copy) and
ran the repair after the trees and the repair at global route, each as four
sessions: ``repair_design`` and setup with both corners, hold with the fast
corner alone, ``repair_design``, setup and hold with the slow corner alone,
and a last hold check with the fast corner alone. A one-corner session at
global route routes every net again, since the router's state is not in the
saved database. The trial ran these scripts at commit 884d86e; the same
scripts, with the measurement script ``flow/scripts/measure_corner.tcl``, are
kept as ``one_corner_repair.patch``, made by ``git diff`` against commit
dd422eb for run H (below). Each figure below was measured in a
session with one corner, placement parasitics after the trees and global
routes after global route, without the flow's hold margins. A hold cell
counts as into clk_cfg when the worst fast hold path through its output is
captured by clk_cfg.

.. list-table:: Two-corner repair (run F) against one-corner sessions (trial)
   :header-rows: 1

   * - Figure
     - Run F, after the trees
     - Trial, after the trees
     - Run F, global route
     - Trial, global route
   * - Hold cells
     - 937
     - 766
     - 1,113
     - 876
   * - Of which into clk_cfg (over 0.6 ns of fast hold slack)
     - 193 (173)
     - 23 (0)
     - 264 (240)
     - 24 (0)
   * - Standard-cell area (um2)
     - 950,370
     - 947,864
     - 963,524
     - 960,073
   * - Slow setup WNS (ns)
     - -0.055
     - +0.051
     - -0.150 (10 endpoints)
     - -0.122 (5 endpoints)
   * - Slow hold WNS (ns)
     - +0.026
     - +0.026
     - +0.020
     - +0.124
   * - Fast hold WNS (ns)
     - +0.024
     - +0.024
     - +0.011
     - +0.031
   * - Run time
     - 201 s, 7 threads
     - 449 s, 6 threads
     - 1,407 s, 7 threads
     - 3,609 s, 5 threads

The one-corner sessions removed 240 of the 264 hold cells into clk_cfg and
left the hold cells of other paths about as they were (466 against 463 from
clk_core to clk_core). Every slack figure is as good or better. The worst
setup endpoint, g_port[0].u_port_read/_673_/D, is the same in both and is
repaired after detailed routing in run F. The cost is run time: each
one-corner session at global route spends 5 to 7 minutes routing again, and
each full route moves clock and data wires by about 0.1 ns, so the last
session does not time the wires on which setup was repaired. The trial was
not routed in detail and the release flow still repairs with both corners
loaded. An incremental route from the saved guides would remove both costs,
and was not tried.

Run H: the whole flow with one-corner sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run H applied ``one_corner_repair.patch`` at commit dd422eb and ran ``make
signoff NUM_CORES=7`` from an empty build folder, beside the release run G
(record Release run, section Run H). At global route, measured as above with
the fast corner alone, it holds 871 hold cells, 24 of them on paths into
clk_cfg and none of those with over 0.6 ns of slack, as in the trial; run G,
measured the same way, holds 1,112, of which 263 go into clk_cfg and 239
have over 0.6 ns. After the trees run H holds 766 hold cells, 23 into
clk_cfg, the trial's figures exactly. The
repair after the trees took 552 s and global route with its sessions 2,802 s,
against 231 s and 1,693 s for run G.

Sign-off failed on one endpoint: the s_axil_phase output missed setup by
0.277 ns at the slow corner. The fast-corner hold session at global route had
put an sg13g2_dlygate4sd3_1 (0.713 ns at the slow corner) between the
register and its port buffers. A session with the fast corner alone judges
setup only at that corner, so its hold repair cannot see what a delay cell
costs at the slow corner, and the slow session after it read +0.372 ns on
that output, because the global-route estimate of the net behind the clk_cfg
gate put the capture clock about 0.5 ns later than sign-off's extraction
does. With both corners loaded, the resizer does not
insert a hold cell that breaks setup at a loaded corner (its
``-allow_setup_violations`` option is off), and run G has no delay cell on
that path. Every other check passed, with 213 fewer placed cells and 3,558 um2
less cell area than run G. The item stays open after two attempts; the next
needs a hold session that respects slow-corner setup.
