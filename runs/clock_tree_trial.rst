Clock tree trial
================

The tree stage (``flow/scripts/clock_tree.tcl``) and the repair after it
(``flow/scripts/cts_repair.tcl``) were developed on a copy of the placed
database of commit 0883a99, whose RTL still had about 100 free-running flops
and only two trunk gates. The RTL has since gained the quarter-rate trunk gate
(R11) and the port_rx frame gates, so the stage must be adapted to three trunk
gates and run again on the current placement before its figures count.

Trees of the trial at the slow corner (latency from the clock port to the
register or SRAM clock pins, with the 5% late derate, estimated RC):

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Min (ns)
     - Max (ns)
     - Skew (ns)
     - Target
   * - clk_core, free-running
     - 102
     - 2.309
     - 2.594
     - 0.285
     - skew 0.6
   * - clk_core through the root gate
     - 6,372 flops, 10 SRAMs
     - 2.483
     - 2.838
     - 0.355
     - 3.0 insertion, 0.6 skew
   * - clk_cfg
     - 116
     - 2.356
     - 2.427
     - 0.072
     - 2.7 insertion, 0.6 skew
   * - rx_clk0 to rx_clk3
     - 365 flops, 2 SRAMs each
     - 1.173
     - 1.416
     - 0.124 to 0.154
     - 2.7 insertion, 0.6 skew

Every tree met its target in this trial. Earlier tries had left the
free-running sinks up to 1.04 ns apart, because the tree builder spread the
few sinks beside the root over both channels; the stage now balances them in
groups with delay cells.

Slack in ``func`` after the repair stage, one corner per session::

    slow  setup WNS    0.040 ns  TNS      0.000 ns  failing endpoints      0
    slow  hold  WNS    0.012 ns  TNS      0.000 ns  failing endpoints      0
    fast  setup WNS    0.958 ns  TNS      0.000 ns  failing endpoints      0
    fast  hold  WNS   -0.046 ns  TNS     -0.046 ns  failing endpoints      1

One hold endpoint at the fast corner was still open.

Global routing of the repaired trial database (``flow/scripts/global_route.tcl``,
Metal2 to Metal5) had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          254066        106480           41.91%             0 /  0 /  0
    Metal3          441639        183549           41.56%             0 /  0 /  0
    Metal4          627647        106694           17.00%             0 /  0 /  0
    Metal5          733327        109453           14.93%             0 /  0 /  0

Antenna repair, detailed routing, fill, the GDS and the sign-off run had not
been reached when this record was written.
