Naos-PPE integration
====================

``naos_ppe`` is the receive protocol engine of a four-port industrial Ethernet
controller, hardened as one flat block on IHP SG13G2 with ten SRAM macros
inside. You place it as a hard macro. The four MII ports enter on the west
edge, the payload and descriptor streams and the AXI4-Lite port leave on the
east edge, clk_core, rst_n and the test controls enter on the north edge, and
the scan chain ends are on the south edge. The supply is taken from TopMetal2
straps across the whole core.

The block is not signed off. The sign-off run on its latest layout ended OPEN,
and two items remain on the pending list (see Open items). The figures in this
guide are those of run D, the third routed layout (flow scripts of commit
f8bc350), as the record Third routed layout (run D) gives them, unless another
run is named. The tree stage has changed since run D, so a layout built at the
head of the repository will have other clock figures.

Pins and outline
----------------

In run D the die is 2538.24 x 1693.44 um and the core 2518.08 x 1670.76 um,
from (10.08, 11.34) to (2528.16, 1682.10). Positions below are pin centres in
die coordinates, with the origin at the lower-left corner, read from run D's
routed database. Signal pins are 0.4 um in from the die edge, on Metal3
(0.8 x 0.2 um) on the west and east edges and on Metal2 (0.2 x 0.8 um) on the
north and south edges.

The pin placement derives the positions from the placed ring SRAMs, so they
move when the SRAM rows move. The seven pins of each MII port span 24 um
centred on the middle of that port's half of its channel, the channel between
the SRAM rows of ports 0 and 1 (y 1141.56 to 1462.33) or of ports 2 and 3
(y 231.11 to 548.10). The north pins sit in the 40 um gap between the ring
SRAMs (east edge at x 1409.86) and the engine, above the clock root. The scan
pins start 4 um east of the ring SRAMs and are 1.92 um apart. The east pins
are spread evenly from 150 um below the top of the die to 150 um above its
bottom, about 6.36 um apart, buses most significant bit first from the north.

.. list-table:: West edge, y (um)
   :header-rows: 1

   * - Port N
     - rx_clkN
     - miiN_rxd[0]
     - miiN_rxd[1]
     - miiN_rxd[2]
     - miiN_rxd[3]
     - miiN_rx_dv
     - miiN_rx_er
   * - 0
     - 1393.98
     - 1390.20
     - 1386.00
     - 1382.22
     - 1378.02
     - 1374.24
     - 1370.04
   * - 1
     - 1233.96
     - 1229.76
     - 1225.56
     - 1221.78
     - 1217.58
     - 1213.80
     - 1209.60
   * - 2
     - 480.90
     - 476.70
     - 472.92
     - 468.72
     - 464.94
     - 460.74
     - 456.96
   * - 3
     - 322.56
     - 318.36
     - 314.16
     - 310.38
     - 306.18
     - 302.40
     - 298.20

.. list-table:: North edge, x (um)
   :header-rows: 1

   * - Pin
     - x
   * - clk_core
     - 1417.92
   * - rst_n
     - 1426.08
   * - test_mode
     - 1433.76
   * - scan_en
     - 1441.92

.. list-table:: South edge, x (um)
   :header-rows: 1

   * - Pins
     - Chain 0
     - Chain k
     - Chain 15
   * - scan_in[k]
     - 1414.08
     - 1414.08 + 3.84 k
     - 1471.68
   * - scan_out[k]
     - 1416.00
     - 1416.00 + 3.84 k
     - 1473.60

.. list-table:: East edge, y (um), north to south
   :header-rows: 1

   * - Pins
     - First
     - Last
   * - s_axil_awaddr[15:0]
     - 1543.50
     - 1448.16
   * - s_axil_awvalid, s_axil_awready
     - 1441.44
     - 1435.14
   * - s_axil_wdata[31:0]
     - 1428.84
     - 1231.86
   * - s_axil_wstrb[3:0]
     - 1225.14
     - 1206.24
   * - s_axil_wvalid, s_axil_wready
     - 1199.94
     - 1193.64
   * - s_axil_bresp[1:0]
     - 1186.92
     - 1180.62
   * - s_axil_bvalid, s_axil_bready
     - 1174.32
     - 1168.02
   * - s_axil_araddr[15:0]
     - 1161.72
     - 1066.38
   * - s_axil_arvalid, s_axil_arready
     - 1060.08
     - 1053.36
   * - s_axil_rdata[31:0]
     - 1047.06
     - 850.08
   * - s_axil_rresp[1:0]
     - 843.36
     - 837.06
   * - s_axil_rvalid, s_axil_rready, s_axil_phase
     - 830.76
     - 818.16
   * - m_axis_pl_tdata[31:0]
     - 811.86
     - 614.46
   * - m_axis_pl_tkeep[3:0]
     - 608.16
     - 588.84
   * - m_axis_pl_tlast, m_axis_pl_tvalid, m_axis_pl_tready
     - 582.54
     - 569.94
   * - m_axis_desc_tdata[63:0]
     - 563.64
     - 162.54
   * - m_axis_desc_tvalid, m_axis_desc_tready
     - 156.24
     - 149.94

The signals themselves are described in Naos-PPE interface, section Ports.

Clocks
------

Two kinds of clock enter the block. clk_core (115 MHz) enters on the north
edge above the clock root, where three gates on its trunk make the gated core
clock, clk_cfg and clk_slow, while a free-running branch feeds eight flops of
clock_reset. The four MII receive clocks (25 MHz) enter on the west edge, each
beside its port, and may stop at any time. The plan, section Clocks, describes
the gates.

The table gives the insertion delay from the pin to the register and SRAM
clock pins, as the project's clock tree check (``make clock-tree-report``)
measured it on run D's extracted wires. It reads the late arrival with the 5%
derate at the slow corner. The targets are 3.0 ns for clk_core through the
root gate, 2.7 ns for the other trees and 0.6 ns of skew within each domain,
and run D meets all of them.

.. list-table:: Clock insertion delay and skew, run D, slow corner
   :header-rows: 1

   * - Clock
     - Pin
     - Period (ns)
     - Sinks
     - Latest (ns)
     - Earliest (ns)
     - Skew (ns)
   * - clk_core through the root gate
     - clk_core, north
     - 8.695
     - 6,418
     - 2.594
     - 2.026
     - 0.567
   * - clk_core free-running and clk_slow
     - clk_core, north
     - 8.695 (clk_slow passes every fourth pulse)
     - 100
     - 2.250
     - 2.068
     - 0.182
   * - clk_cfg
     - none, generated from clk_core
     - 17.39
     - 116
     - 2.285
     - 2.229
     - 0.056
   * - rx_clk0
     - rx_clk0, west
     - 39.996
     - 367
     - 1.761
     - 1.636
     - 0.125
   * - rx_clk1
     - rx_clk1, west
     - 39.996
     - 367
     - 2.057
     - 1.786
     - 0.271
   * - rx_clk2
     - rx_clk2, west
     - 39.996
     - 367
     - 1.966
     - 1.659
     - 0.307
   * - rx_clk3
     - rx_clk3, west
     - 39.996
     - 367
     - 1.885
     - 1.620
     - 0.265

The gated tree under the root gate holds 6,408 flops, the eight ring SRAM read
ports, the microcode SRAM and the connection SRAM. The DMA engine that receives
the streams shares clk_core, and the stream budgets count from the mean
register arrival of clk_core (see Port timing). Balance the chip's clk_core
tree so that the DMA engine's registers and the block's mean arrival coincide.
The plan sized the gated tree at 3.0 ns to match the DMA engine, and run D's
tree is shorter, so the block's pin can be fed later than the DMA engine's by
the difference. The mean arrival itself is not in run D's record, only the
range from 2.026 to 2.594 ns. The insertion delays at the fast and typical
corners were not measured.

The rx_clkN period of 39.996 ns allows 100 ppm on 25 MHz. The MII inputs count
from the rx_clkN pin edge, so the receive trees' insertion delay is inside the
block's share of that budget and needs no balancing outside.

clk_cfg and s_axil_phase
~~~~~~~~~~~~~~~~~~~~~~~~

clk_cfg is not a port. A second gate on the clk_core trunk passes every other
clk_core pulse, and the SDC declares clk_cfg on that gate's output as a clock
generated from clk_core with edges 1, 2 and 5, a period of 17.39 ns. The gate
is open only while an AXI4-Lite access is pending or the clk_cfg domain is in
reset, so clk_cfg stands still while the port is idle.

s_axil_phase comes from a toggle flop on the free-running clk_core branch. It
is high in each clk_core cycle that ends with a clk_cfg edge, whether the gate
is open or not, so it marks the clk_core edges at which the AXI4-Lite port is
sampled. A master on clk_core uses it as follows:

#. Sample s_axil_phase at every clk_core edge. An edge at which it is sampled
   high is a clk_cfg edge.
#. Change the s_axil inputs only just after such an edge. The SDC gives the
   path from s_axil_awvalid, s_axil_wvalid and s_axil_arvalid to the
   free-running register that opens the gate two clk_core cycles, and that
   multicycle holds only under this rule.
#. Sample the s_axil outputs only at such an edge, and complete a handshake
   only at such an edge.
#. After each reset, find the phase again before you issue an access.
   s_axil_phase is held low while the free-running clk_core logic is in reset
   and starts to toggle after its release.

Do not divide clk_core yourself. A divider of your own can start on the other
phase after reset, and its inputs would then arrive a clk_core cycle late with
only 1.17 ns left inside the block (Naos-PPE design review, finding R2).

With the gate closed, the ready outputs are low. A valid raised just after a
clk_cfg edge is seen at the next edge, the gate opens for the edge after it, at
which the slave samples the valid, and the handshake takes place at the
following edge. The gate then stays open until the response has been accepted.
The plan, section clk_cfg gate and s_axil_phase, gives the sequence in detail.

Resets
------

rst_n is the only reset input, active low. It asserts asynchronously in all
six domains at once and may be asynchronous to all clocks. Each domain
releases it through its own synchronizer, at the second edge of its own clock
after rst_n rises, and the gated core leaves reset one clk_core edge after the
free-running logic through four regional retiming flops. Inside the block,
``func`` bounds rst_n to one clk_core period (8.695 ns) from the pin with no
hold check, and recovery and removal were met at all reset pins at both
corners in run D.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Released
     - At the ports while in reset
   * - clk_core, free-running and clk_slow
     - rst_free_n
     - second clk_core edge after rst_n rises
     - s_axil_phase low, and the gated core held in reset
   * - clk_core, gated core (four regions)
     - rst_core_n[0] to [3]
     - one clk_core edge after rst_free_n
     - m_axis_pl_tvalid and m_axis_desc_tvalid low, s_axil ready and valid
       outputs low
   * - clk_cfg
     - rst_cfg_n
     - second clk_cfg edge after rst_n rises
     - s_axil ready and valid outputs low
   * - rx_clkN
     - rst_rx_n[N]
     - second rx_clkN edge after rst_n rises
     - miiN inputs ignored

The registers of the map reset to 0. The SRAM contents (rings, microcode and
connection table) are not cleared, so your software loads the microcode and the
connection table after each reset. An AXI4-Lite access presented at the first
clk_cfg edge after both the clk_cfg and clk_core domains have left reset is
accepted.

Receive clock stop
~~~~~~~~~~~~~~~~~~

A stopped receive clock never resets the port. The port's monitor, on
clk_slow, declares the link lost when rx_clkN has shown no edge for 16 to 20
clk_core cycles, so a stop of 200 ns or more is always a loss and a stop of
80 ns or less never is. While the clock is stopped you see the following at
the ports:

* LINK_UP of that port clears in STATUS.
* The open frame, if there was one, is dropped and counted once in the port's
  LINK_DROPS counter.
* The port's committed frames are still streamed, and its status FIFO, ring
  pointers and overflow count are kept.
* The other ports, the streams and the AXI4-Lite port run normally.

When the clock runs again, the port clears its receive state within six of its
own clock cycles and, within 1 us, waits for rx_dv low and then receives
normally. A frame whose start delimiter arrives in the first five rx_clkN
cycles after the restart is lost without a count, which a standard link
cannot cause because its gap and preamble are longer. A port whose clock is
stopped when rst_n rises stays in reset until its clock runs, and its monitor
reports the link as lost meanwhile. Naos-PPE interface, section Clocks, resets
and link loss, gives the exact outcome for a frame near a stop.

Port timing
-----------

Each budget is the time outside the block. An input budget is the delay after
the reference clock edge at which the input arrives at the pin, and an output
budget is the time your logic needs from the pin to the next capturing edge.
The stream and AXI4-Lite budgets count from the mean register clock arrival of
their clock inside the block (``at_mean_arrival`` in the SDC), and the MII
budgets from the rx_clkN pin edge. The last column is what the plan derives
for the block's own paths in ``func`` (Naos-PPE plan, section Timing
budgets).

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Counted from
     - Input max, min (ns)
     - Output max, min (ns)
     - Left inside the block (ns)
   * - miiN_rxd, miiN_rx_dv, miiN_rx_er
     - rx_clkN
     - rx_clkN pin edge
     - 20.0, 10.0
     -
     -
   * - m_axis_pl_tready, m_axis_desc_tready
     - clk_core
     - mean clk_core register arrival
     - 3.9, 0.0
     -
     - 4.53
   * - m_axis_pl_tdata, _tkeep, _tlast, _tvalid, m_axis_desc_tdata, _tvalid
     - clk_core
     - mean clk_core register arrival
     -
     - 4.3, 0.0
     - 4.13
   * - s_axil inputs
     - clk_cfg
     - mean clk_cfg register arrival
     - 7.0, 0.0
     -
     - 9.87
   * - s_axil outputs
     - clk_cfg
     - mean clk_cfg register arrival
     -
     - 7.0, 0.0
     - 9.87
   * - s_axil_phase
     - clk_cfg
     - mean clk_cfg register arrival
     -
     - 7.0, 0.0
     - 1.17
   * - scan_in[k], scan_out[k]
     - the chain's clock
     - mean register arrival of that clock
     - 40% of its period, 0.0
     - 40% of its period, 0.0
     -
   * - rst_n
     - none
     - asynchronous
     -
     -
     - 8.695, no hold check
   * - test_mode, scan_en
     - none
     - held at 0
     -
     -
     -

s_axil_phase is launched at every clk_core edge, so its check against the next
clk_cfg edge falls one clk_core period after its launch, and the block keeps
8.695 - 0.522 - 7.0 = 1.17 ns for it.

The MII inputs may change no earlier than 10 ns and must settle no later than
20 ns after the rx_clkN edge at the block's pin. Your routing of rx_clkN and
the MII data from the pads must keep them inside that window.

In ``shift`` all clocks run at 40 ns and each port has 16.0 ns each way
(40% of the period), counted from the mean register arrival of its own clock.
The MII inputs then count from the mean arrival of their rx domain and not
from the pin.

Both modes assume an sg13g2_buf_4 driving each input, the clocks included,
and a load of 20 fF on each output. The setup uncertainty is 3% of each
period in ``func`` (0.261 ns for clk_core, 0.522 ns for clk_cfg and 1.2 ns for
rx_clkN) and 1.2 ns in ``shift``, with 50 ps of hold uncertainty and 5%
on-chip variation early and late throughout.

In run D the worst setup slack in ``func`` at the slow corner is +0.404 ns, at
s_axil_phase, and +0.709 ns between registers. The worst hold slack is
+0.026 ns in ``func`` and +0.020 ns in ``shift``.

Power
-----

The block has one supply, VDD and VSS. Its pins are the TopMetal2 straps, 22
for each net, horizontal, 2.2 um wide and 2518.08 um long across the whole
core (x 10.08 to 2528.16). In run D the VSS straps are centred at
y = 24.94 + 75.6 k um and the VDD straps at y = 31.14 + 75.6 k um, for k = 0 to
21. Connect your grid to all of them.

.. list-table:: Power grid, run D
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch (um)
   * - Metal1
     - standard-cell rails along the rows
     - 0.44 wide
   * - Metal4
     - the SRAMs' own upright supply pins
     -
   * - Metal5
     - stripes across each SRAM, joining its Metal4 pins to TopMetal1
     - 2.0 wide, 20.0 pitch
   * - TopMetal1
     - vertical straps over the whole core, joined to the rails by via stacks
     - 2.2 wide, 75.6 pitch, VDD and VSS 4.0 apart
   * - TopMetal2
     - horizontal straps, the block's supply pins
     - 2.2 wide, 75.6 pitch, VDD and VSS 4.0 apart

VDDARRAY of each SRAM is joined to VDD inside the block. Signals are routed on
Metal2 to Metal5 only, and in run D Metal5 carries no core stripes.

The block's share of the chip's IR drop is 3% of the supply on each rail. The
sign-off ir check passed on run D within that limit, feeding each rail over
its TopMetal2 pins, so the limit holds only if your grid feeds all of them.
The block's own static drop per rail is not in run D's record, and current
density in the grid was not judged.

Scan
----

Scan is full scan in sixteen chains, each within one clock domain. The two
stages of each synchronizer are adjacent in the chain. Chains are stitched
after placement, so their order is in the layout's netlist and not in the RTL.
The clk_core flops are split evenly over eleven chains.

.. list-table:: Scan chains, run D
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 3
     - rx_clkN for chain N
     - 365
   * - 4
     - clk_cfg
     - 116
   * - 5 to 15
     - clk_core (gated, free-running and clk_slow)
     - 591 or 592, 6,508 in all

These counts are run D's clock tree sinks less the SRAM clock pins, 8,084
flops in all.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
     - Clock gates and resets
   * - ``func``
     - 0
     - 0
     - as in Clocks
     - gates driven by their enables, resets through the synchronizers
   * - ``shift``
     - 1
     - 1
     - all clocks at 40 ns (25 MHz), the four receive clocks included
     - gates open through their test enable, so clk_cfg follows clk_core,
       and the reset synchronizers and regional flops bypassed by rst_n

In ``shift`` hold rst_n high, because it reaches the flops directly and
asserts asynchronously. Each chain shifts on its own clock, so the tester
drives clk_core and all four rx_clkN. In ``func`` hold test_mode and scan_en
at 0, and scan_in is unused. The project's scan shift check (``make
scan-shift``) simulates shifting through all sixteen chains of run D's
final database, and each chain shifted its pattern in its own length.

SRAMs
-----

The block contains ten SRAM macros of the kit. Their BIST inputs are tied
inactive and their byte masks to all ones, so you cannot reach their BIST
from outside the block.

.. list-table:: SRAM macros, placement in run D (die coordinates, um)
   :header-rows: 1

   * - Macro
     - Use
     - x
     - y
     - Orientation
   * - RM_IHPSG13_2P_512x32_c2_bm_bist, two for port 0
     - ring of port 0
     - 10.08 to 695.57 and 724.37 to 1409.86
     - 1462.33 to 1682.10
     - R0
   * - RM_IHPSG13_2P_512x32_c2_bm_bist, two for port 1
     - ring of port 1
     - as port 0
     - 921.79 to 1141.56
     - MX
   * - RM_IHPSG13_2P_512x32_c2_bm_bist, two for port 2
     - ring of port 2
     - as port 0
     - 548.10 to 767.87
     - R0
   * - RM_IHPSG13_2P_512x32_c2_bm_bist, two for port 3
     - ring of port 3
     - as port 0
     - 11.34 to 231.11
     - MX
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - microcode
     - 1596.74 to 2381.22
     - 1563.32 to 1682.10
     - R0
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - connection table
     - 1596.74 to 2381.22
     - 11.34 to 202.68
     - MX

The following figures rest on the kit's Liberty views of these macros, at
1.08 V and 125 C for the slow corner and at 1.32 V and -55 C for the fast
corner, where the standard cells use -40 C:

* the read access times of 6.56, 5.15 and 6.42 ns at the slow corner and the
  margins at the DOUT registers (Naos-PPE plan, section Memories)
* the setup and hold slack of the paths to and from the SRAM pins, within run
  D's worst figures above
* the slew limit of 0.5952 ns at the SRAM inputs, against which run D's worst
  slew is 0.429 ns at an A_DIN pin
* the clock insertion delay and skew figures, which count the SRAM clock pins
  as sinks

The idle power ratio leaves the SRAMs out.

Hand-off views
--------------

``make views`` builds the views that you place the block with, from its final
database:

* the GDS of the block
* an abstract LEF
* Liberty models at the slow and the fast corner, in ``func``
* Verilog netlists with and without supply pins
* a SPEF for each extraction corner
* a standalone SDC for each mode, ``func`` and ``shift``

Liberty model
~~~~~~~~~~~~~

The models (``naos_ppe_slow.lib`` and ``naos_ppe_fast.lib``) describe the
block at its ports in ``func``, one corner each, as timed on the routed
layout with its extraction and propagated clocks. Each corner is written in a
session with only that corner's libraries loaded, and from the ``func``
constraints without their driving cells.

* Each input has a setup and a hold check against the rising edge of the
  clock that captures it (clk_core or rx_clk0 to rx_clk3), as one value that
  does not depend on the input slew.
* Each registered output has a clock-to-output table indexed by the output
  load.
* clk_core and rx_clk0 to rx_clk3 carry their least and greatest insertion
  delay.

The models leave out the SDC's input and output delays, loads, the 5%
derates and the clock uncertainty, so you must apply your own at the parent.
They also leave out the timing exceptions: the two-cycle path from
s_axil_awvalid, s_axil_wvalid and s_axil_arvalid to cfg_request_seen appears
as a single-cycle check. Every port timed against clk_cfg, which starts inside
the block, has no arc. That is every AXI4-Lite port but the three valids,
together with scan_in[4] and scan_out[4]; time these at the parent as
clk_core paths of two cycles. test_mode and scan_en are held at 0 and have no
arcs, and neither have the reserved outputs m_axis_desc_tdata[55:51]. The
models hold no power or leakage data and no slew or capacitance limits at the
ports, and VDD and VSS appear in them as ordinary inputs. Their area is the
cell area, not the outline. ``shift`` has no model: use the netlist with the
``shift`` SDC and the SPEF.

Stop/restart test and idle power
--------------------------------

``make stop-restart`` runs the testbench's stop_restart run. It stops each
receive clock at least three times during traffic, with the payload stream held
off through one of the stops, and then sweeps stops of 1 us and 20 us at chosen
edges after a frame's end and in the middle of frames. Each frame and counter
is checked against the reference model. The figure in the README, a pass in
about 45,000 clk_core cycles against a limit of 50,000 with no frame lost,
comes from the testbench run at commit e8d788b.

``make power-ratio-final`` simulates the testbench's workload run on the final
netlist with its extraction and propagated clocks, takes the idle window
(links up, no traffic) and the full-load window (four ports at line rate with
64-byte frames), and reports standard-cell power at the typical corner for
each. The figure of 0.2023 against the limit of 0.20 (idle 0.880 mW, full load
4.347 mW) comes from run D's final netlist.

What was not checked
--------------------

* The kit's extra DRC rule sets are left out of the sign-off configuration,
  as a release of over 10,000 cells leaves them out, and were not run on
  run D. The front-end, back-end and well decks found nothing on run D. On
  run C, extra sets 0, 1, 2, 3 and 5 were clean, while set 4, which holds the
  latch-up rules and runs flat on one core, had no verdict after 2 h 15 min in
  one run and 5 h 13 min in the next (record Second full pass to GDS, section
  Sign-off run). No layout has therefore been checked against the latch-up
  rules.
* Density was not checked, because no density deck is configured. Check it
  with your chip's fill.
* Only ``func`` and ``shift`` are timed. The capture cycle of a scan test has
  no constraints of its own, and no fault coverage was measured.
* The testbench does not run ``shift``. Shifting is covered by the scan shift
  check on the final database alone.
* The repair stage on the routed layout (``make eco``) is out of the flow,
  because its detailed route diverged in three trials. Its present version has
  not been run.
* The tree stage of commit 96da972, which answers the open clock edges, has
  not been routed, so the head of the repository has no routed layout yet.

Open items
----------

The sign-off pending list holds two items, both from run D:

* The clock edges at three free-running registers at the AXI4-Lite ports
  (cfg_request_seen, cfg_enable and s_axil_phase) are 219 ps at the typical
  corner, against a limit of 150 ps. A long-wire repeater of the free-running
  tree drives five registers beside it and these three a millimetre away. The
  tree stage now gives such a far group a buffer of its own, which has not
  been laid out.
* The idle to full-load power ratio misses its limit (see Stop/restart test
  and idle power). The tree stage now builds the hand-made clock chains from
  sg13g2_buf_8, which lowered the ratio at the tree stage from 0.1981 to
  0.1959. That change has not been routed and is not expected to meet the
  target with margin on its own.

The other checks of the sign-off run on run D passed (28 in all), and so did
the project's own clock and scan checks.
