Release 1.2.3
=============

Release 1.2.3 is release 1.2.2's RTL, outline, pins and constraints with
diodes at the SRAM pins and an antenna repair stage from a stricter copy of
the kit's antenna deck (Naos-PPE plan, section Release 1.2.3). Every build
below is from an empty build folder in a fresh clone, 7 threads, on a
machine of 15 cores.

Run AJ: release 1.2.2's flow at 170539e
---------------------------------------

Run AJ is ``make gds NUM_CORES=7`` at commit 170539e, the commit of release
1.2.2's records, whose flow is release 1.2.2's. Its GDS was judged by the
sign-off command's ``drc`` check alone (``--only drc``), with the strict
deck added as its own deck as ``signoff/naos_ppe.toml`` now gives it; the
kit's main decks found nothing, and the strict deck (22 minutes on one
thread) marked four gates, each as two transistors:

.. list-table::
   :header-rows: 1

   * - Gate (x, y in um)
     - Cell and pin
     - Worst cumulative ratio (limit 200)
     - Metal that made it
   * - 329.23, 1298.4
     - ``g_port[0].u_ring_ram/place15154/A``, a buf_2, on net19045
     - 220.9 at Metal4
     - Metal2 210, Metal3 10
   * - 1971.13, 1599.4
     - inside the microcode SRAM, behind ``A_ADDR[6]``
     - 206.2 at Metal3
     - Metal3 204
   * - 1994.08, 1603.4
     - inside the microcode SRAM, behind ``A_BIST_ADDR[5]`` (tied)
     - 203.0 at Metal3
     - Metal2 89, Metal3 113
   * - 2322.02, 196.2
     - inside the connection SRAM, behind ``A_DIN[58]``
     - 207.6 at Metal2
     - Metal2 207

The sign-off command's verdict on run AJ with ``--only drc`` (2,328 s):

::

    FAIL  drc          4 of 10 items passed, 2328 s
            fail own/antenna_strict/Ant.b_Metal2: 4 of '7.1 Ant.b_Metal2: Max. ratio of
              cumulative Metal2 area to connected Gate area (without protection diode) =
              200.0.' at (329.23, 1297.55) in naos_ppe, (329.23, 1299.17) in naos_ppe,
              (2322.02, 197.11) in naos_ppe and 1 more
            fail own/antenna_strict/Ant.b_Metal3: 8 of '7.1 Ant.b_Metal3: ...' at
              (1971.13, 1598.54) in naos_ppe, (1971.13, 1600.35) in naos_ppe,
              (1994.08, 1604.30) in naos_ppe and 5 more
            (Ant.b_Metal4 to Ant.b_TopMetal2 the same 8 each)
    SIGNOFF FAIL naos_ppe (not signed off): 0 passed; failed: drc

net19045 runs from wire19062, a buf_8 at (731, 903), to place15154 at
(327, 1297) and to ``B_ADDR[3]`` of port 1's first ring SRAM. Its stretch of
Metal2 at place15154 reaches the driver only through Metal4, so the driver
counts only from Metal4 up; check_antennas and the kit's deck, which take
the driver's diffusion as protecting the whole net, pass it. No diode at an
SRAM pin reaches it, which is why the flow has the repair stage from the
strict deck's markers as well as the SRAM pin diodes.

On run AJ's routed database, a first version of the repair stage put a
diode beside each of the four pins, taking for each SRAM gate the SRAM
input pin nearest to the marker, and routed their nets again (4 diodes,
no routing violation, check_antennas clean). The strict deck on that
database then marked two gates, both inside the microcode SRAM at their
old ratios (206.2 and 203.0): the buf_2 and the connection SRAM gate were
clear, and the pins nearest to the two microcode gates, A_ADDR[6] and
A_BIST_ADDR[5], are not the ones behind them. The stage now finds the pin
behind a gate by extracting the SRAM's own layout
(``scripts/sram_pin_probe.py``), which names A_ADDR[3] and A_ADDR[4] for
those two, about 20 um away, and A_DIN[58] for the connection SRAM's; that
version was not run on run AJ again. A pin that already has a diode in
reach gets no second one, so a round that cannot help adds nothing and ends
the stage.

Run AK: the release 1.2.3 build
-------------------------------

Run AK is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` in a fresh
clone. It was begun at commit 4501e94 and stopped by hand in global
placement to take the change that has the sign-off command run the strict
deck (1f328a3), then begun again and taken on three times as the flow was
mended; each pass kept the stages that the mended scripts did not change.

* Pass 1 (1f328a3) put a diode beside every SRAM input before global
  placement, clock pins included. The tree stage stopped with a
  segmentation fault in the tree builder's latency balancing
  (``cts::LatencyBalancer::buildGraph``), right after the warning that
  ``sram_diode_in_2482`` has no output pin: it walks a clock net's sinks as
  if each drove a net. The clock pins now get their diodes after the trees
  (12b0bc4).
* Pass 2 (12b0bc4, from global placement) placed 3,044 diodes and built the
  trees, and the global route stage stopped: 3,207 of the 3,497 pins had
  no diode on their own nets. The tree repair's tie split had grouped the
  diodes apart from their SRAM pins onto tie cells of their own, and the
  placer's buffering had moved pins to new nets. The tie split now leaves
  the diodes on the tie net, and the global route stage moves each diode
  that serves no pin back to the nearest pin in reach without one, pairing
  pins and diodes by augmenting paths (efe3c67).
* Pass 3 (efe3c67, from the tree repair, on pass 2's placement and trees)
  moved 2,666 diodes back to their pins' nets at global route, added 453
  (the 18 clock pins and the 435 gates that the SRAM outputs drive) and left
  no pin without one; the farthest diode was 39.98 um from its pin. Setup
  after the repair at global route read -0.477 ns (run AJ: -0.396 ns). The
  repair after routing, the hold stage and the setup stage ran at 3df45f9,
  whose diode procedure places the same cells, and added no diode.
* The antenna repair stage and everything after it ran at 8efc80e. Its
  first check marked three gates, none at an SRAM: a clock gate's GATE pin
  in read_ctrl (200.7 at Metal3), a register's D pin in reg_file (200.3 at
  Metal4) and a placement buffer's input (200.0 at Metal4). It put a diode
  beside each, routed their nets again, and its second check marked
  nothing. The stage took 3,371 s, most of it in two runs of the deck.

Times, 7 threads: global placement to detailed placement 220 s (pass 2),
trees 777 s, tree repair 145 s, global route 816 s, detailed route
2,655 s, repair after routing 519 s, hold stage 666 s, setup stage 569 s,
antenna repair 3,371 s, final database 71 s, GDS 18 s. The stages' time
list in the build folder also holds lines of 0 s for the own checks,
written by ``make -n signoff`` (which runs the recipe line that names
``$(MAKE)``); no check ran then.

The final layout has 3,497 diodes at the SRAM pins (3,044 placed before
global placement and 453 at global route), 3 from the antenna repair stage
and 143 from the flow's repair_antennas passes. Its cell area is
939,540 um2 with the spares, against 922,746 um2 for run AJ, which is run
AI's figure.

Sign-off of run AK
~~~~~~~~~~~~~~~~~~

The sign-off command passed with ``--record`` (29 checks, 2,642 s) and,
beside it, with ``--release`` (30 checks). In both, the ``drc`` check ran
the kit's main decks and the strict deck as its own deck:

::

    PASS  drc          4 of 4 items passed, 2633 s
      own/antenna_strict: 31 rules ran
      gds/wires: 0 shapes of the database are missing from the GDS
      gds/cells: 0 cells differ between the GDS and the database
      deck: ran 590 KLayout rules
    PASS  antenna      0 nets break an antenna rule
    SIGNOFF PASS naos_ppe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its main figures: setup +0.240 ns at the s_axil_phase output and +0.693 ns
between registers (slow corner, ``func``), hold +0.0269 ns (fast corner,
both modes), recovery +3.296 ns, removal +0.081 ns, clock edges 112 ps at
the typical corner, static drop 0.032%, 4.251 mW on sign-off's workload,
31,943 logic cells, 939,540 um2 of cells.

Every own check that ``make signoff`` runs after it passed, and
``make signoff`` exited with status 0: floorplan (utilization 52.13%, 16 chains),
scan shift (16 chains, longest 597), four-state, event order (496
scenarios), clock tree (clk_core skew 0.369 ns, insertion 2.535 ns; clk_cfg
2.641 ns; MII trees 0.351 ns at most), hold cells (22 into clk_cfg, none
over 0.6 ns of fast slack), spare list (377 gates, 34 flops), views and
stop/restart (45,079 traffic cycles on the RTL and the netlist, no frame
lost), and idle power and power breakdown:

::

    window       cells mW     seq mW    comb mW   clock mW  macros mW
    full_load      3.4605     1.2325     0.3684     1.8596     0.0634
    idle           0.6764     0.2857     0.0586     0.3321     0.0031
    idle / full-load standard-cell power = 0.1955 (limit 0.20)
    PASS

The ratio is 0.0034 lower than run AI's 0.1989 although the diodes add
about 1.1 fF each to the SRAM nets; the layout differs throughout, and the
idle power's parts were not compared with run AI's.

Port slack from ``make views`` (250 s), worst of the two corners in
``func``, setup / hold: MII inputs +17.557 / +8.730 ns; AXI4-Stream inputs
+1.520 / +0.065 ns and outputs +3.080 / +0.123 ns; AXI4-Lite inputs
+8.234 / +0.027 ns and outputs +0.240 / +0.169 ns; the branch loop +2.305 ns
to the microcode address and +2.632 ns back to the PC.
