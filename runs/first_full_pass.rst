First full pass to GDS
======================

This record covers the first run of ``naos_ppe`` through every stage to a
routed, filled GDS, the first full run of the sign-off command on it, and the
repair stage that the run called for. The layout is the full-size design of
the RTL at commit 5b1c491 (31,467 logic cells, ten SRAMs, sixteen scan
chains).

The routed database
-------------------

The tree, routing and fill stages ran with 8 threads on the placement that the
landing check also builds. The tree stage of this database is the one of
commit bb40c2c, before the gated tree was shortened (see ``clock_trees.rst``),
and the router call had the fix of commit 56418d9.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - clock trees
     - 781
     - largest clock net fanout 8, every SRAM clock pin on its tree
   * - repair after the trees
     - 177
     - 709 hold buffers, 632 tie cells, 1,545 buffers under scan_en
   * - global route and repair
     - 1117
     - no overflow (Metal2 43%, Metal3 45%, Metal4 and Metal5 19%)
   * - detailed route
     - 4034
     - no violation, 27 antenna nets repaired in one round
   * - final and GDS
     - 107
     - utilization 57% of the core

Slack as the flow measured it at global route, both corners in one session,
with estimated parasitics::

    Slack after repair at global route
    slow  setup WNS   -0.467 ns  TNS     -0.467 ns  failing endpoints      1
    slow  hold  WNS   -0.008 ns  TNS     -0.008 ns  failing endpoints      1
    fast  setup WNS    0.811 ns  TNS      0.000 ns  failing endpoints      0
    fast  hold  WNS   -0.644 ns  TNS     -0.688 ns  failing endpoints      8

The setup and fast hold misses are s_axil_phase and a few paths into clk_cfg,
which a session with both corners misstates (``clock_trees.rst``).

First sign-off run
------------------

``signoff run signoff/naos_ppe.toml -j 6`` on this database, before the repair
stage existed. These lines are the tool's own, cut to the first item of each
check:

.. code-block:: text

   PASS  lock, design, size, bench, equiv, coverage, placement, grid, antenna,
         parasitics, corners, power, gatesim, macros, ir, exceptions,
         constrained, sdc, mutants
   FAIL  structure    5 of 6 items passed
         fail constant_output: 5 constant outputs not listed under [[allow]] ...
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 4832 crossings with no [[crossing]] entry ...
   FAIL  electrical   7 of 19 items passed
         fail slew/func/slow_1p08V_125C: 330 pins over; worst
           g_port[1].u_ring_ram/g_bank[0].u_sram/A_BIST_DIN[2] 2.228 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 80 pins over; worst
           u_read_ctrl/place10705/X 552.4 fF (at most 300)
   FAIL  slack        29 of 39 items passed
         fail setup/func/slow_1p08V_125C: -2.4559 ns (at least 0),
           u_read_ctrl/port[1]$_DFFE_PN1P_/Q to u_read_ctrl/sel_word[2]$_DFFE_PP_/D;
           63 of 17091 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.1213 ns (at least 0),
           u_conn_lookup/conn_host_rdata[22]$_DFF_P_/Q to u_conn_lookup/u_conn_ram/u_sram/A_DIN[22];
           72 of 17000 endpoints miss
         fail output_hold/shift/slow_1p08V_125C: -0.11918 ns (at least 0),
           u_axil_slave/s_axil_bresp[1]$_DFFE_PN0P_/Q to s_axil_bresp[1]
   FAIL  routing      5 of 6 items passed
         fail shorts: 1 shorts: VDD to VSS on Metal5 at 29.880 241.765 um
   FAIL  clocks       34 of 37 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.55383 ns (at most 0.5),
           u_clock_reset/cfg_request_seen$_DFFE_PN0P_/CLK at 2.333, mean 2.887
         fail slew/func/typ_1p20V_25C: 280.49 ps (at most 150),
           g_port[2].u_port_rx/end_deferred$_DFFE_PN0P_/CLK; 4 of 8084 pins over
   FAIL  rtl          3 of 6 items passed
         fail outputs: 5 of 145 outputs differ from the RTL: m_axis_desc_tdata[51] ...
   FAIL  lvs          11 of 12 items passed
         fail shorts: 1 shorts: VDD [load_slew14928/VDD (1287.60, 1154.79)] with VSS ...

The main DRC decks (front end, back end, wells) found nothing. The run was
stopped while the kit's extra rules were still running after 95 minutes, so
``drc``, ``goals`` and ``record`` have no result from it.

Causes and fixes
----------------

**Crossings and reserved bits.** The configuration listed no crossing. It now
lists the Gray pointers and held levels as synchronizers, the receive ring's
status words as qualified by the synchronized write pointer, and rst_n as a
reset, and allows the five reserved descriptor bits as constant outputs. Both
checks then passed on the same layout (commit 9a0971a).

**Shift-mode output hold.** In shift mode the AXI4-Lite ports counted from the
mean arrival of all clk_core registers, 2.9 ns, while their registers sit on
the clk_cfg branch at about 2.2 ns. The shift SDC now gives that branch a
generated clock, and the ports and chain 4 count from it. On the same layout
the three output_hold items passed.

**Estimated against extracted parasitics.** The paths in read_ctrl that miss
by up to 2.46 ns run between the two SRAM channels, 640 um apart, through
minimum-size gates. The flow's estimate put 0.19 pF on the worst such net and
the extraction 0.32 pF (0.18 pF to ground and 0.15 pF of coupling), so repair
before routing saw +0.49 ns where sign-off sees -2.46 ns. The capacitance
misses over 300 fF have the same cause.

**Tied SRAM pins.** A tie cell drove eight SRAM BIST pins, with edges of up to
2.2 ns against the SRAM's limit of 0.595 ns.

**Far clock sinks.** Where the tree builder's branch point fell on an SRAM,
legalization moved the buffer into the next channel, up to 500 um from the
four registers that it drives, which gave 280 ps clock edges.

**Supply short.** The 1.8 um Metal5 stripes of the core grid join only
TopMetal1 and carry no current to the rails. Their edges fall on the centres
of every twentieth rail of the other supply, and the rail's via stack to
TopMetal1 lands a Metal5 pad across the stripe, so VDD and VSS touch at each
such crossing (1,300 places, one short to the checker).

**Port skew.** cfg_request_seen is on the free-running tree, 0.55 ns before
the mean of clk_core, because the gated tree was long. The shortened tree of
commit 5b1c491 brings the two within about 0.3 ns at placement.

**RTL equivalence.** Synthesis drops the constant bits of the descriptor and
payload FIFOs and numbers the remaining bits from 0, so that the sequence bits
of the descriptor FIFO took the names of the reserved bits and the check
paired the wrong registers. The netlist was right. Storing only the used bits,
with the reserved output bits tied by a continuous assignment, lets the check
pair every register. On a synthesized netlist of that RTL the ``rtl`` check
passed, 7 of 7 items, and the testbench passed. That RTL is not in this
layout.

The repair stage
----------------

``flow/scripts/eco.tcl`` (``make eco``) works on the routed database. It
extracts the wires with the kit's rules and via resistances at both corners
(capacitance scaled by 1.12 and 0.88, as sign-off scales it), buffers every
tie net that reaches an SRAM pin, puts a buffer beside far clock sinks,
repairs slew, capacitance, setup and hold on the extracted wires, and routes
again every net whose cells moved or were resized, whose pins changed, or that
reaches an SRAM pin or a port. The router stopped on the old wires of the last
group when it read them back (DRT-1010, 58 nets that the repair had not
touched), so they are routed afresh.

Its own extraction agreed with sign-off's before the repair::

    Slack on the routed wires
    slow  setup WNS   -2.446 ns  TNS    -51.962 ns  failing endpoints     65
    slow  hold  WNS   -0.173 ns  TNS     -0.551 ns  failing endpoints     16
    fast  setup WNS    0.834 ns  TNS      0.000 ns  failing endpoints      0
    fast  hold  WNS   -0.708 ns  TNS     -5.779 ns  failing endpoints    118

The repair itself did what was asked of it: 366 buffers behind tie cells, 21
buffers beside far clock sinks, slew and capacitance repaired on 115 nets, and
setup from -2.446 ns to -0.837 ns, which is s_axil_phase alone (a two-corner
artefact), with 408 hold buffers. The detailed route that followed, on 3,896
nets, diverged: 511,059 violations after its first pass, against 17,162 for
the first pass of the whole design, and it was stopped. That trial also
removed the Metal5 core stripes from the routed database. A second trial
without that step diverged in the same way (134,892 violations at 30% of the
first pass, as in the first trial), so the stripes are not the cause, which
is still unknown. The stripes are now left out of the power grid itself, and
the repair stage is out of the chain until its route converges, so no layout
with the repair exists yet.

The project's own checks
------------------------

On the final database of the first routed run (``make scan-shift``, ``make
clock-tree-report`` and ``scripts/power_ratio.py`` with that database and its
extraction):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - scan shift, 16 chains, 8,084 flops
     - PASS
     - every chain shifts its pattern in exactly its length (111 s simulated)
   * - clock insertion and skew (late arrival)
     - FAIL
     - clk_core gated 3.272 ns (3.0), rx_clk2 2.826 ns (2.7); skew within 0.6 ns
   * - idle to full-load standard-cell power
     - FAIL
     - 0.344 (0.20): idle 1.863 mW, of which 1.558 mW in clock cells; full load 5.419 mW

The idle figure was 0.180 on the placed netlist without clock trees. The trees
add power that the gates do not stop: the trunk and the clk_cfg trunk of
sg13g2_buf_16 at 115 MHz, the delay chains that balance the free-running and
clk_slow trees, and the receive trees, whose register branches the builder
delays with chains of up to 16 sg13g2_buf_16 at 25 MHz. Which of these
dominates has not been measured cell by cell.
