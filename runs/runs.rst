Runs
====

Each row is one run of the flow from a clean build. Slack is setup at the slow
corner in ``func`` with 5% derates and the specification's uncertainty: with
ideal clocks for the placed runs, and as the sign-off command measures it
(propagated clocks, extracted wires) for the routed one. Hold, overflow and
DRC are not measured before the clock tree and routing. Run A used the tree
stage of commit bb40c2c and is described in ``first_full_pass.rst``; run C is
described in ``second_full_pass.rst``. Run D started from run C's placement,
which its scripts build unchanged, and is described in ``third_layout.rst``.
Run E is described in ``release_run.rst``, section Run E. Run G, the release
run, and runs F and H are described in ``release_run.rst``, and the repair
stage's run on run F's routed database in ``repair_stage.rst``. Run I, a
rebuild of release 1.0 from a fresh clone, is described in
``repeatability.rst``, and runs J and K, the release 1.1 ECO on run G and on
run I, in ``eco_release.rst``; their cell counts are those of the patched
synthesis, and the stage that they reached is the ECO's. Runs L to Z, the
release 1.2 builds, are described in ``release_1_2.rst``, runs AE to AG,
the release 1.2.1 builds, in ``release_1_2_1.rst``, and runs AH and AI, the
release 1.2.2 builds, in ``release_1_2_2.rst``, and runs AJ and AK, release
1.2.2's flow built again and the release 1.2.3 build, in
``release_1_2_3.rst``; their cell area is the final one, with the spares.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - WNS clk_core (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Logic cells
     - Cell area after scan (um2)
     - Core (um)
   * - 0883a99
     - detailed placement
     - +0.218
     - 0
     - not run
     - not run
     - not run
     - 31,799
     - 736,755
     - 2517.60 x 1670.76
   * - 7914360
     - detailed placement (landing check)
     - +0.207
     - 0
     - not run
     - not run
     - not run
     - 32,052
     - 739,822
     - 2519.52 x 1670.76
   * - e8d788b
     - detailed placement (landing check)
     - +0.644
     - 0
     - not run
     - not run
     - not run
     - 31,467
     - 736,864
     - 2517.60 x 1670.76
   * - 5b1c491 (run A)
     - GDS, full sign-off run
     - -2.456
     - -52.41
     - -0.171
     - 0
     - main decks clean, extra rules not finished
     - 31,467
     - 736,864 before the tree
     - 2517.60 x 1670.76
   * - fe6e9e1 (run C)
     - GDS, full sign-off run
     - +0.351 (+0.745 between registers)
     - 0
     - +0.017 in func, -0.252 in shift
     - 0
     - main decks and five of seven extra rule sets clean, two not finished
     - 31,509
     - 743,780 before the tree
     - 2518.08 x 1670.76
   * - f8bc350 (run D)
     - GDS, full sign-off run
     - +0.404 (+0.709 between registers)
     - 0
     - +0.026 in func, +0.020 in shift
     - 0
     - main decks clean, extra rules left out
     - 31,509
     - 743,780 before the tree
     - 2518.08 x 1670.76
   * - 2bbfaf5 (run E)
     - GDS, full sign-off run
     - +0.502
     - 0
     - +0.029 in func, +0.010 in shift
     - not read
     - main decks clean, extra rules left out
     - 31,509
     - not read
     - 2518.08 x 1670.76
   * - 1e4523a and 48476c3 (run F)
     - GDS, full sign-off run, SIGNOFF PASS
     - +0.334 (+0.768 between registers)
     - 0
     - +0.034 in func, +0.006 in shift
     - 0
     - main decks clean, extra rules left out
     - 31,509
     - 780,323 with taps and ties, before the tree
     - 2518.08 x 1670.76
   * - dd422eb (run G, release 1.0)
     - GDS, full sign-off run, SIGNOFF PASS
     - +0.343 (+0.766 between registers)
     - 0
     - +0.034 in func, +0.004 in shift
     - 0
     - main decks clean, extra rules left out
     - 31,509
     - as run F
     - 2518.08 x 1670.76
   * - dd422eb with one_corner_repair.patch (run H)
     - GDS, full sign-off run, SIGNOFF FAIL (slack)
     - -0.277 at s_axil_phase (+0.753 between registers)
     - -0.277
     - +0.018 in func, +0.005 in shift
     - 0
     - main decks clean, extra rules left out
     - 31,509
     - as run F
     - 2518.08 x 1670.76
   * - 1a677c2, flow of dd422eb (run I)
     - GDS, full sign-off run, SIGNOFF PASS
     - +0.365 (+0.761 between registers)
     - 0
     - +0.032 in func, +0.001 in shift
     - 0
     - main decks clean, extra rules left out
     - 31,509
     - as run F
     - 2518.08 x 1670.76
   * - 1e9ff07 and 3d65ddb, ECO on run G (run J)
     - ECO, full sign-off run, SIGNOFF PASS
     - +0.336 (s_axil_phase)
     - 0
     - +0.034 in func, +0.004 in shift
     - 0
     - main decks clean, extra rules left out
     - 31,537
     - 964,167
     - 2518.08 x 1670.76
   * - a4cb178, ECO on run I (run K, release 1.1)
     - ECO, full sign-off run, SIGNOFF PASS
     - +0.365 (+0.761 between registers)
     - 0
     - +0.032 in func, +0.001 in shift
     - 0
     - main decks clean, extra rules left out
     - 31,537
     - 964,299
     - 2518.08 x 1670.76
   * - e5325c4 (run L)
     - repair after detailed route: stopped, the spare tie nets read as open
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - 2518.08 x 1670.76
   * - 49b1cd8 (run M)
     - lost with its machine, no figure read
     -
     -
     -
     -
     -
     -
     -
     -
   * - 627fe8d, then 4c0383e from detailed route (run N)
     - GDS, full sign-off run, SIGNOFF PASS; idle ratio 0.2145 (FAIL)
     - +0.401 (+0.762 between registers)
     - 0
     - +0.013 in func, +0.013 in shift
     - 0
     - main decks clean, extra rules left out
     - 31,537
     - 915,944
     - 2518.08 x 1670.76
   * - 627fe8d, then 4c0383e from detailed route (run O, repeat of run N)
     - GDS, no sign-off run; the same content as run N at every stage
     - as run N
     - as run N
     - as run N
     - as run N
     - not run
     - 31,537
     - as run N
     - 2518.08 x 1670.76
   * - 4c0383e, checks at 026db92 (run P, release 1.2)
     - GDS, full sign-off run, SIGNOFF PASS; idle ratio 0.2145 (FAIL); the
       same final database as run N
     - +0.401 (+0.762 between registers)
     - 0
     - +0.013 in func, +0.013 in shift
     - 0
     - main decks clean, extra rules left out
     - 31,537
     - 915,944
     - 2518.08 x 1670.76

   * - runs Q to V, trials of the second attempt (Q on scripts not committed, R to V at ba7a53f to b71eb05)
     - stopped at global route or before, but run U: GDS, SIGNOFF PASS with
       ``--record``, idle ratio 0.1974 (``runs/release_1_2.rst``)
     - run U +0.594 (s_axil_phase +0.756)
     - 0
     - run U +0.006 in func and shift
     - 0
     - run U main decks clean
     - 31,537
     - not read
     - 2518.08 x 1670.76
   * - c5354d2, hold stage and later at b142591 (run W, release 1.2)
     - GDS, full sign-off run, SIGNOFF PASS; idle ratio 0.1948; every own
       check passed
     - +0.478 (s_axil_phase +0.779)
     - 0
     - +0.0145 in func, +0.0145 in shift
     - 0
     - main decks clean, extra rules left out
     - 31,537
     - 915,230
     - 2518.08 x 1670.76
   * - ecffb79 (run X, repeat of run W)
     - GDS, stopped before sign-off; the same content as run W at every
       stage and the same final netlist, SPEF and GDS
     - as run W
     - as run W
     - as run W
     - as run W
     - not run
     - 31,537
     - as run W
     - 2518.08 x 1670.76
   * - 0a4a81c, hold stage and later at 6900be8 (run Y)
     - GDS, full sign-off run, SIGNOFF PASS; idle ratio 0.1935; every own
       check passed; parted from run W at the repair after the trees
     - +0.442 between registers
     - 0
     - +0.0237 in func, +0.0237 in shift
     - 0
     - main decks clean, extra rules left out
     - 31,537
     - 915,728
     - 2518.08 x 1670.76
   * - 6900be8 (run Z, release 1.2, one chain from an empty build folder)
     - GDS, full sign-off run, SIGNOFF PASS with ``--record`` and
       ``--release``; the same content as run W at every stage and the same
       final netlist, SPEF and GDS
     - as run W
     - as run W
     - as run W
     - as run W
     - main decks clean, extra rules left out
     - 31,537
     - 915,230
     - 2518.08 x 1670.76
   * - 548a5fb (run AA, a clean build of release 1.2's scripts)
     - GDS, not signed off; repeats run Y byte for byte, refused by the
       release 1.3 start check
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - 31,537
     - not measured
     - 2518.08 x 1670.76
   * - e9e6f89 (run AB, the release 1.3 ECO on run Z's database)
     - ECO and sign-off: SIGNOFF FAIL (routing, drc, lvs, slack, electrical,
       goals), ``runs/release_1_3.rst``
     - -0.079 at local_read[0]
     - -0.087
     - +0.0145 in func
     - 0
     - 51 M2.b markers
     - 31,537
     - 915,230
     - 2518.08 x 1670.76
   * - 503130e, tree repair from a matching run (run AC, a rebuild of
       release 1.2)
     - GDS, not signed off; passes the release 1.3 start check (run Z's
       cells, fill and GDS base layers)
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - 31,537
     - not measured
     - 2518.08 x 1670.76
   * - 4715f88 (run AD, the release 1.3 ECO on run AC)
     - ECO stage stopped after six rounds: the router's checker left 137
       markers on the spliced database; no sign-off run
       (``runs/release_1_3.rst``)
     - not measured
     - not measured
     - not measured
     - 0
     - 137 checker markers (Metal2 spacing, minimum area)
     - 31,537
     - 915,230
     - 2518.08 x 1670.76
   * - e89ea3d (run AE, the first release 1.2.1 build)
     - GDS, full sign-off run: SIGNOFF PASS with ``--record``; the idle
       ratio check failed (0.2026), and the die had moved to 2544.00 x
       1697.22 um (``runs/release_1_2_1.rst``)
     - +0.314
     - 0
     - +0.0239 in func
     - 0
     - main decks clean
     - 32,554
     - 923,141
     - 2523.84 x 1674.54
   * - e89ea3d (run AF, ``make gds`` beside run AE)
     - GDS; the same content as run AE at every stage and the same final
       netlist, SPEF and GDS
     - as run AE
     - as run AE
     - as run AE
     - as run AE
     - not run
     - 32,554
     - 923,141
     - 2523.84 x 1674.54
   * - f0ef0bd (run AG, release 1.2.1; begun at c734f2c, taken on from its
       routed database)
     - GDS, full sign-off run: SIGNOFF PASS with ``--record`` and
       ``--release``; every own check, ``make views`` and ``make
       stop-restart`` passed
     - +0.361
     - 0
     - +0.0279 in func
     - 0
     - main decks clean, extra rules left out
     - 32,554
     - 924,615
     - 2518.08 x 1670.76
   * - 22bada1 (run AH; begun at c5ce34e, taken on from its tree stage)
     - GDS, full sign-off run: SIGNOFF PASS with ``--record``; every own
       check passed but the idle ratio (0.2011, limit 0.20); ``make views``
       and ``make stop-restart`` passed
     - +0.4275
     - 0
     - +0.0230 in func
     - 0
     - main decks clean, extra rules left out
     - 31,943
     - 922,671
     - 2518.08 x 1670.76
   * - dda1067 (run AI, release 1.2.2; begun at a0545d3, taken on from its
       hold repair's database)
     - GDS, full sign-off run: SIGNOFF PASS with ``--record`` and
       ``--release``; every own check, ``make views`` and ``make
       stop-restart`` passed. Its first sign-off run at a0545d3 failed
       slack (-0.293 ns) and the idle ratio (0.2002)
     - +0.333
     - 0
     - +0.0229 in func
     - 0
     - main decks clean, extra rules left out
     - 31,943
     - 922,746
     - 2518.08 x 1670.76

   * - 170539e (run AJ, release 1.2.2's flow built again; ``make gds``)
     - GDS; the sign-off command's ``drc`` alone, with the strict antenna
       deck: four gates over the limit of 200 (203.0 to 220.9)
     - not timed
     - not timed
     - not timed
     - 0
     - main decks clean; strict antenna deck 4 gates
     - not counted
     - 922,746
     - 2518.08 x 1670.76
   * - 8efc80e (run AK, release 1.2.3; begun at 4501e94, taken on at
       1f328a3, 12b0bc4, efe3c67 and 8efc80e)
     - GDS, full sign-off run: SIGNOFF PASS with ``--record`` and
       ``--release``, the strict antenna deck included; own checks (see
       ``release_1_2_3.rst``)
     - +0.240 (+0.693 between registers)
     - 0
     - +0.0269 in func
     - 0
     - main decks clean, strict antenna deck clean, extra rules left out
     - 31,943
     - 939,540
     - 2518.08 x 1670.76

Every run held utilization at the start of placement to 52.0%, and clk_cfg
and the receive clocks had positive slack (clk_cfg +0.45 ns, rx_clkN over
18 ns). The worst clk_core paths of the first two runs were in the register
read-back of reg_file.

The logic cell count moved by about 600 between the last two runs, mostly in
branch_unit (3,319 and 2,809 logic cells) although its source did not change,
so the count of one synthesis is known to about +/- 500 cells.
