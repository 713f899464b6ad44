Repair stage on the routed layout
=================================

``make eco`` (``flow/scripts/eco.tcl``, stage ``5_3_eco``) repairs the routed
database and routes again only what the repair changed. It was run once to
its end on the routed database of run F (``5_2_route.odb``, before the
re-route stage), with the stage script of commit c2bf0dc on 6 threads,
called as the ``stage`` macro of the Makefile calls it. The route converged to no violation in its eighth pass,
no antenna rule is broken, and the stage took 1722 s.

Causes and fixes
----------------

The three earlier trials diverged because the repair session extracted the
routed wires itself. Extraction orders every wire of the database it reads,
which drops the router's patches and rewrites the paths. On the small ``gcd``
design of OpenROAD-flow-scripts, the patches went from 407 to none and the path records from
4,875 to 833, and a route started from that database stopped with DRT-1010
(a non-orthogonal wire), as the first trial did. Extraction now runs in a
session of its own on the saved database, and the repair session reads its
SPEF files. Each corner is extracted afresh and scaled once, and the stage
stops unless the fast to slow capacitance ratio is 0.88 / 1.12.

With those wires left in place, the resizer of the installed OpenROAD builds
a net's tree from its routed wire and fails on it: on ``gcd``,
``repair_timing -setup`` stopped with RSZ-0074 or crashed in its
buffer-removal move. The stage now detaches every routed wire
for the repair, estimates the nets that the repair changes from the
placement, and attaches the wires again after legalization. Unchanged nets
keep their wires and patches. After the tie and clock buffers, which are
added through the database, the estimate is repeated and the SPEF files are
read again, since the resizer refuses to start otherwise (EST-0104). The
first attempt on run F stopped there after 203 s.

The clock nets with the trees' non-default rules are routed again as well.
Read back from a saved database, the router counts about 1,300 Metal1 and
Metal2 spacing errors between those nets and the rails, which the earlier
trials could not clear in an incremental route. The incremental global route uses the layer
adjustments of the global route stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair
     - 381 tie buffers at SRAM pins, 5 clock buffers near far sinks, 10
       buffers from ``repair_design`` (8 fanout misses), 19 hold buffers
       reported (21 delay cells named ``hold*`` in the database), no setup
       move: 417 new cells, none resized, moved or removed
   * - legalization
     - 44,228 cells locked, new cells moved by 69.9 um at most
   * - nets routed again
     - 832 changed by the repair and 726 clock nets with non-default rules;
       wires cleared on 1,141 of them, the others new
   * - detailed route
     - pin access 5 min 24 s, route 15 min 17 s
   * - violations after each pass
     - 4,960, 625, 513, 27, 3, 1, 1, 0
   * - antennas
     - no net or pin violation, no repair round
   * - stage
     - 1722 s on 6 threads, utilization 57%

Slack as the stage reports it, both corners in one session::

                          before (run F routed)       after the repair
    slow  setup WNS       -0.352 ns (1 endpoint)      -0.439 ns (1 endpoint)
    slow  hold  WNS       -0.147 ns (10 endpoints)    -0.148 ns (7 endpoints)
    fast  setup WNS       +0.793 ns                   +0.758 ns
    fast  hold  WNS       -0.510 ns (1 endpoint)      -0.478 ns (1 endpoint)

The setup and fast hold misses are s_axil_phase alone, and the slow-corner
hold misses are clk_cfg register inputs in ``u_reg_file``, so all of them are
the two-corner artefact that ``timing_figures.tcl`` describes. The flow's
one-corner report (``timing_report.tcl``, ``func``, with the stage's SPEF
files) shows no miss on either database:

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Run F routed
     - After the repair
   * - slow setup
     - +0.352 ns (s_axil_phase)
     - +0.264 ns (s_axil_phase)
   * - slow hold
     - +0.136 ns
     - +0.200 ns
   * - fast setup
     - +0.814 ns
     - +0.779 ns
   * - fast hold
     - +0.034 ns
     - +0.050 ns

The s_axil_phase output lost 88 ps of setup, and the worst path between
registers went from +0.768 to +0.625 ns. The cause was not traced.

Read back in a new session, the router's first pass counts 1,345 spacing
errors on ``5_3_eco.odb`` (Metal1 840, Metal2 505) and 1,310 on run F's own
routed database (Metal1 854, Metal2 455, Metal3 1), nearly all between clock
nets and the rails. Run B's database showed the same kind (1,386), and run
D's passed the kit's DRC decks.

Not done
--------

No GDS was written from ``5_3_eco.odb`` and the sign-off command was not run
on it. The ``final`` stage reads the database of the re-route stage, not
``5_3_eco.odb``, so ``make signoff`` does not use the repaired layout. The shift mode was not timed.
The variant that clears every signal wire and routes from the guides was not
needed and was not run.

Taken out
---------

The stage is no longer in the Makefile, and ``make eco`` now names the
release 1.1 ECO stage (``runs/eco_release.rst``). It read ``5_2_route.odb`` by
name, so it could not start from the released database, and on run F it
added 417 cells (381 of them tie buffers at SRAM pins), rebuilt clock
buffers, routed 1,558 nets again and cost 88 ps at s_axil_phase, with no
change of function. A functional ECO must change only what its patch
changes. Its script stays in the history at commit facab4b
(``flow/scripts/eco.tcl``).
