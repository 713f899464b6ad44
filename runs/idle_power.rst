Idle power at the first placement
=================================

``scripts/power_ratio.py`` simulates the testbench's workload run on a
gate-level netlist, cuts the full-load window (four ports at line rate with
64-byte frames) and the idle window (links up, no traffic) from the dump, and
reports standard-cell power at the typical corner for each. The SRAM macros
are left out of both figures. The limit is 0.20.

First run
---------

On the first placed database (commit 0883a99, ``3_4_scan_stitch.odb``,
parasitics estimated from placement, ideal clocks) and on its synthesized
netlist the script reported::

    window       cells mW
    full_load      2.059
    idle           0.849
    idle / full-load standard-cell power = 0.4124 (limit 0.20)
    FAIL

In the idle window 336 cells still had a running clock pin: 220 in port_rx at
25 MHz, and 68 in port_monitor, 32 in port_read and 16 in clock_reset at
115 MHz. The monitors alone took 0.49 mW. Each flop on the free-running clock
costs about 7 uW at 115 MHz, while the traffic itself adds only about 1.2 mW
at full load, so the always-on logic was twice what the budget allows.

Fix
---

Commit 260c023 moves the monitors and the wake-up synchronizers to clk_slow,
a third gate on the trunk that passes every fourth clk_core pulse, replaces
the four-bit write-pointer synchronizers by one registered frames_stored bit
a port, and puts the frame registers of port_rx behind one clock gate that is
open only from the preamble until the frame is released. Eight flops remain
on the free-running clock. The design review lists the change as R11.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Full load (mW)
     - Idle (mW)
     - Ratio
   * - synthesized, commit 0883a99
     - 2.297
     - 1.063
     - 0.463
   * - placed, commit 0883a99
     - 2.059
     - 0.849
     - 0.412
   * - synthesized, commit 260c023
     - 1.865
     - 0.282
     - 0.151
   * - placed, commit 7914360
     - 1.838
     - 0.278
     - 0.151

The last two figures have no clock tree. The placed one uses parasitics
estimated from placement and ideal clocks. The clock tree buffers of the receive clocks, which toggle at
idle up to the port_rx gates, are not in it yet. The ratio must be measured
again on the final routed netlist.

Wake-up from the core side
--------------------------

Commit efe429f moves the wake request from an rx_clkN register to a compare of
the status write pointer, synchronized on clk_slow, with the core's head
pointer (review finding C2). Synthesized netlists of the two commits, by the
same script:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Full load (mW)
     - Idle (mW)
     - Ratio
   * - synthesized, commit 4a15187
     - 1.865
     - 0.282
     - 0.151
   * - synthesized, commit efe429f
     - 1.764
     - 0.328
     - 0.186
   * - placed, commit e8d788b (same RTL as efe429f)
     - 1.739
     - 0.313
     - 0.180

Idle rises by 46 uW for the 28 extra clk_slow flops. Full load falls because
the tree now stops right after each frame instead of waiting for the release
to travel back through the receive clock. The margin to 0.20 is small, and
the clock tree buffers of the receive clocks and of clk_slow are not in these
figures yet.

Final netlist
-------------

On the final database of the first routed run (RTL of commit 5b1c491, the
tree stage of commit bb40c2c, extracted wires, propagated clocks) the script
reported::

    window       cells mW     seq mW    comb mW   clock mW  macros mW
    full_load      5.4189     1.1777     0.3435     3.8978     0.0634
    idle           1.8626     0.2551     0.0493     1.5582     0.0031
    idle / full-load standard-cell power = 0.3437 (limit 0.20)
    FAIL

The clock trees turn a ratio of 0.180 into 0.344. Clock cells take 1.558 mW of
the 1.863 mW idle power, so the parts of the trees that no gate stops (the
trunks, the delay chains that balance the free-running, clk_slow and receive
trees, and the receive trees above their frame gates) set the idle figure. A
breakdown by cell has not been made yet, and the full-load figure rose from
1.739 mW to 5.419 mW for the same reason.
