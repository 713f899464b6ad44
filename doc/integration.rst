Naos-PPE integration
====================

``naos_ppe`` is the receive protocol engine of a four-port industrial Ethernet
controller, hardened as one flat block on IHP SG13G2 with ten SRAM macros
inside. You place it as a hard macro. The four MII ports enter on the west
edge, the payload and descriptor streams and the AXI4-Lite port leave on the
east edge, clk_core, rst_n and the test controls enter on the north edge, and
the scan chain ends are on the south edge. The supply is taken from TopMetal2
straps across the whole core.

This guide describes release 1.2.3: release 1.2.2's function, RTL, pins and
constraints, implemented again from synthesis to the filled GDS (run AK)
with antenna diodes at the SRAM pins and an antenna repair from a stricter
copy of the kit's antenna deck. The sections Release 1.2.3, Release 1.2.2
and Release 1.2.1 below give what changed for you. Pins, pin order,
outline, supply straps and the SDC of both modes are those of releases 1.0
to 1.2.2. Where a later section gives a figure of an earlier layout (run G
for release 1.0, run K for release 1.1, run W for release 1.2, run AG for
release 1.2.1, run AI for release 1.2.2), it says so; the sign-off figures
of release 1.2.3 are in the section below and in the README's targets
table.

Release 1.2.3
-------------

Release 1.2.3 has the ports, registers, formats, function and ID
(0x4E505001) of release 1.2.2; software needs no change and cannot tell the
two apart. Only the layout changes:

* Each of the 3,062 SRAM inputs has an sg13g2_antennanp on its net within
  40 um of the pin, and so does each standard-cell input that an SRAM
  output drives. The antenna repair stage adds a diode beside each gate
  that the strict antenna deck still marks.
* The sign-off command runs that strict deck on the GDS, with the SRAMs'
  own layout, and it marks nothing on run AK (below). The kit's deck judges
  a gate against the with-diode ratio wherever its net holds any diffusion;
  the strict one counts a driver or diode only from the metal that joins
  it. Run AJ, release 1.2.2's flow built again, had four gates over the
  limit of 200 by the strict deck (203.0 to 220.9), three of them inside
  the microcode and connection SRAMs. Release 1.2.2's own GDS (run AI) was
  not kept, and the strict deck was not run on it.

.. list-table:: Release 1.2.2 (run AI) and release 1.2.3 (run AK)
   :header-rows: 1

   * - Item
     - Release 1.2.2
     - Release 1.2.3
   * - standard-cell power at full load, typical corner
     - 3.453 mW
     - 3.461 mW
   * - standard-cell power at idle, links up, no traffic
     - 0.687 mW
     - 0.676 mW
   * - idle to full-load ratio (limit 0.20)
     - 0.1989
     - 0.1955
   * - power on sign-off's workload, SRAMs included
     - 4.227 mW
     - 4.251 mW
   * - cell area, with the spares
     - 922,746 um2
     - 939,540 um2, 3,643 antenna diodes among the cells
   * - setup, slow corner: s_axil_phase; between registers
     - +0.333 ns; +0.437 ns
     - +0.240 ns; +0.693 ns
   * - hold, fast corner, ``func`` and ``shift``
     - +0.0229 ns
     - +0.0269 ns
   * - clk_core skew over all of its sinks, insertion
     - 0.490 ns, 2.604 ns
     - 0.369 ns, 2.535 ns
   * - receive clock skew, worst port
     - 0.339 ns
     - 0.351 ns
   * - clk_cfg latest arrival
     - 2.584 ns
     - 2.641 ns
   * - strict antenna deck on the GDS
     - not run on run AI (run AJ, the same flow: 4 gates over 200)
     - no marker

The hand-off views of release 1.2.3 are written by ``make views`` from run
AK's database (250 s). Their port figures in ``func``, worst of the two
corners, setup / hold: MII inputs +17.557 / +8.730 ns; AXI4-Stream inputs
+1.520 / +0.065 ns, outputs +3.080 / +0.123 ns; AXI4-Lite inputs
+8.234 / +0.027 ns, outputs +0.240 / +0.169 ns. ``make stop-restart``
passed on run AK's netlist in 45,079 traffic cycles with no frame lost, and
``runs/spare_cells.tsv`` lists run AK's spares.

Release 1.2.2
-------------

Release 1.2.2 has the ports, registers, formats and ID (0x4E505001) of
releases 1.2 and 1.2.1, so software cannot tell them apart by ID. Software
needs no change. What changes at the ports against release 1.2.1:

* The window after a receive clock restart in which a frame is ignored is
  release 1.2's again. After a stop of 200 ns or more, every frame whose
  rx_dv is first high at the seventh rx_clkN edge after the restart or later
  is received (section Receive clock stop). A frame open across two close
  stops is still counted once.
* The L4 sum reads as bad when the UDP checksum field (P + IHL x 4 + 8 > B)
  or the TCP checksum field (P + IHL x 4 + 18 > B) is not all in the stored
  bytes. A tracked TCP frame whose data offset byte lies past B advances
  EXPECTED_SEQ by 0.

.. list-table:: Release 1.2.1 (run AG) and release 1.2.2 (run AI)
   :header-rows: 1

   * - Item
     - Release 1.2.1
     - Release 1.2.2
   * - standard-cell power at full load, typical corner
     - 3.449 mW
     - 3.453 mW
   * - standard-cell power at idle, links up, no traffic
     - 0.679 mW
     - 0.687 mW
   * - idle to full-load ratio (limit 0.20)
     - 0.1968
     - 0.1989
   * - power on sign-off's workload, SRAMs included
     - 4.220 mW
     - 4.227 mW
   * - cell area, with the spares
     - 924,615 um2
     - 922,746 um2
   * - setup, slow corner: s_axil_phase; between registers
     - +0.361 ns; +0.606 ns
     - +0.333 ns; +0.437 ns
   * - hold, fast corner, ``func`` and ``shift``
     - +0.0279 ns in both; MII inputs in ``shift`` +0.082 ns
     - +0.0229 ns in both; MII inputs in ``shift`` +0.034 ns
   * - clk_core skew over all of its sinks, insertion
     - 0.502 ns, 2.534 ns
     - 0.490 ns, 2.604 ns
   * - receive clock skew, worst port
     - 0.312 ns
     - 0.339 ns
   * - clk_cfg latest arrival
     - 2.653 ns
     - 2.584 ns
   * - scan chains 0 to 3 (rx_clkN), chain 4 (clk_cfg), longest
     - 373 each, 118, 596
     - 372 each, 118, 597
   * - spare cells
     - 411 in 29 clusters
     - 411 in 29 clusters

The hand-off views of release 1.2.2 are written by ``make views`` from run
AI's database (229 s), with the files and read-back of the section
Hand-off views below. Their port figures in ``func``, worst of the two
corners, as setup / hold:

.. list-table:: Worst port slack in ``func``, run AI (ns)
   :header-rows: 1

   * - Ports
     - Inputs
     - Outputs
   * - MII
     - +17.478 / +8.526
     -
   * - AXI4-Stream
     - +1.171 / +0.167
     - +3.054 / +0.091
   * - AXI4-Lite
     - +8.152 / +0.023
     - +0.333 / +0.184

``make stop-restart`` passed on the RTL and on run AI's netlist in
45,079 traffic cycles with no frame lost. ``runs/spare_cells.tsv``
listed run AI's spares at release 1.2.2; it now lists run AK's.

Release 1.2.1
-------------

Release 1.2.1 has the ports, registers, formats and ID (0x4E505001) of
release 1.2, so software cannot tell the two apart by ID. Software needs no
change. What changes at the ports:

* A receive clock stop drops and counts every frame that was receiving. A
  frame is open from the edge that samples its start delimiter, and a frame
  that starts behind one still to be committed is open too, so one stop can
  add two to LINK_DROPS. A frame open across two close stops is counted
  once.
* rx_er with rx_dv on a preamble nibble or on the start delimiter marks the
  frame with a bad FCS, as IEEE 802.3 clause 22 asks.
* No register access waits for the payload or descriptor stream. A host
  write to a connection entry whose tracked lookup is in flight cancels that
  lookup's write-back, and the host's entry stands.
* Both checksums read as bad when the IPv4 header runs past the stored
  bytes (P + IHL x 4 > B).
* The window after a receive clock restart in which a frame is ignored was
  one or two edges longer than release 1.2's. Release 1.2.2 restores
  release 1.2's window.

.. list-table:: Release 1.2 (run W) and release 1.2.1 (run AG)
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.2.1
   * - standard-cell power at full load, typical corner
     - 3.408 mW
     - 3.449 mW
   * - standard-cell power at idle, links up, no traffic
     - 0.664 mW
     - 0.679 mW
   * - idle to full-load ratio (limit 0.20)
     - 0.1948
     - 0.1968
   * - power on sign-off's workload, SRAMs included
     - 4.170 mW
     - 4.220 mW
   * - cell area, with the spares
     - 915,230 um2
     - 924,615 um2
   * - setup, slow corner: s_axil_phase; between registers
     - +0.779 ns; +0.478 ns
     - +0.361 ns; +0.606 ns
   * - hold, fast corner, ``func`` and ``shift``
     - +0.0145 ns in both; MII inputs in ``shift`` +0.044 ns
     - +0.0279 ns in both; MII inputs in ``shift`` +0.082 ns
   * - clk_core skew over all of its sinks, insertion
     - 0.743 ns, 2.612 ns
     - 0.502 ns, 2.534 ns
   * - receive clock skew, worst port
     - 0.355 ns
     - 0.312 ns
   * - clk_cfg latest arrival
     - 2.566 ns
     - 2.653 ns
   * - scan chains 0 to 3 (rx_clkN), chain 4 (clk_cfg), longest
     - 368 each, 118
     - 373 each, 118, 596
   * - spare cells
     - 397 in 28 clusters
     - 411 in 29 clusters

s_axil_phase's register now runs 0.2 ns ahead of the other free-running
registers in place of 0.5 ns, so that clk_core meets its skew limit over all
of its sinks, and its output keeps its 7.0 ns budget.

Release 1.2
-----------

Release 1.2 has the function, ports, pin shapes, pin order and outline of
release 1.1. What changes for you:

.. list-table:: Release 1.1 (run K) and release 1.2 (run W)
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - standard-cell power at full load, typical corner
     - 4.263 mW
     - 3.408 mW
   * - standard-cell power at idle, links up, no traffic
     - 0.789 mW
     - 0.664 mW
   * - idle to full-load ratio (limit 0.20)
     - 0.1850
     - 0.1948
   * - power on sign-off's workload, SRAMs included
     - 5.301 mW
     - 4.170 mW
   * - cell area
     - 964,299 um2
     - 915,230 um2, of which 5,804 um2 spares
   * - setup, slow corner: s_axil_phase; between registers
     - +0.365 ns; +0.761 ns
     - +0.779 ns; +0.478 ns
   * - hold, fast corner, ``func`` and ``shift``
     - +0.032 ns and +0.0008 ns (mii2_rxd[1])
     - +0.0145 ns in both (a ring SRAM data input inside the block); MII
       inputs in ``shift`` +0.044 ns
   * - clk_core skew through the root gate, insertion
     - 0.569 ns, 2.620 ns
     - 0.466 ns, 2.612 ns
   * - receive clock skew, worst port; latest arrival
     - 0.364 ns; 2.336 ns at most with the free-running tree
     - 0.355 ns (port 1); 2.121 ns
   * - clk_cfg latest arrival
     - not recorded
     - 2.566 ns
   * - scan chains 0 to 3 (rx_clkN), chain 4 (clk_cfg)
     - 366 flops each, 116
     - 368 each, 118 (two spare flops on each)

s_axil_phase's register now sits at the clock hub in the middle of the
block, and its output crosses to the east edge through repeaters. Its clock
runs about 0.5 ns ahead of the other free-running registers, and clk_cfg
about 0.2 ns later than in run P, so the output keeps its 7.0 ns budget with
+0.779 ns of setup and +0.149 ns of hold. The timing views carry the
output's arcs as before; nothing changes at the port for you.

The hand-off views of release 1.2 are written by ``make views`` from run Z's
database (219 s; its layout is run W's), with the files and read-back of the
section Hand-off views below; each corner's timing model is written in a
session of its own. Their port figures in ``func``, worst of the two
corners, as setup / hold:

.. list-table:: Worst port slack in ``func``, run W (ns)
   :header-rows: 1

   * - Ports
     - Inputs
     - Outputs
   * - MII
     - +18.879 / +8.636
     -
   * - AXI4-Stream
     - +1.354 / +0.061
     - +3.090 / +0.162
   * - AXI4-Lite
     - +8.223 / +0.022
     - +0.779 / +0.149

``make stop-restart`` passed on the RTL and on run W's netlist in 45,079
traffic cycles with no frame lost.

Spare cells
~~~~~~~~~~~

Release 1.2 carries 397 spare cells in 28 clusters spread over the units'
logic, for a later change in metal alone: in each cluster 3 nand2, 2 o21ai,
2 inv, nand3, nor2, a21oi, mux2, xnor2 and a buf_2, with inputs tied low,
outputs open and dont_touch set, and 33 scan flops (sg13g2_sdfrbpq_1) on
their domain's gated clock, with data and reset tied inactive. The flops are
on the scan chains, so chains 0 to 4 are two flops longer than in release
1.1, and a test program must shift those lengths. ``runs/spare_cells.tsv``
lists every spare with its kind, place, the gate whose tree serves it and
the nearest leaf net. The spares draw 0.024 mW at full load and nothing
measurable at idle, and their 5,804 um2 are in the cell area above.


Density and metal fill
~~~~~~~~~~~~~~~~~~~~~~

The block carries filler cells and no metal fill. Its TopMetal1 and
TopMetal2 hold about 6% of the area against the kit's 25% minimum, and the
lower metals fall under their 35% minimum in places (Naos-PPE design
review, finding P3), so a density run on the block alone fails. Metal fill is added at chip level, where the density
windows span the block's edges and take the fill of the space around it;
the block's own density is therefore not checked, and you check it with the
chip's fill. The sign-off command's DRC run checks the kit's main decks
without density.

Release 1.1
-----------

OVERFLOW_DROPS of a port now also counts a frame whose start delimiter the
port refused: a delimiter that arrives while one finished frame waits for
its echo and a second has ended behind it. Only runts with gaps and
preambles of a few nibbles come that close, so a standard link never
changes the count.

The ports, pin shapes, pin order and outline are those of release 1.0, as
the sign-off command's frozen check confirmed against run I's database. The
ECO added one register to each port (refuse_held), a scan flop on a leaf of
that port's rx_clk_frame tree, and about 20 gates of its count and
gate-enable logic, and removed 13 gates of the old logic in each port.

.. list-table:: What changed for the integrator, release 1.0 (run I) and 1.1 (run K)
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - OVERFLOW_DROPS
     - drops for a full ring or status FIFO
     - also refused start delimiters
   * - registers and scan flops
     - 8,084
     - 8,088, one refuse_held in each port
   * - scan chains 0 to 3 (rx_clkN)
     - 365 flops each
     - 366 flops each, refuse_held behind a register on its own clock leaf
   * - receive clock tree sinks
     - 367 each
     - 368 each
   * - placed cells
     - 44,241
     - 44,279
   * - setup, slow corner (s_axil_phase)
     - +0.365 ns
     - +0.365 ns
   * - hold, fast corner, ``func`` and ``shift`` (mii2_rxd[1])
     - +0.032 ns and +0.0007 ns
     - +0.032 ns and +0.0008 ns
   * - clk_core skew through the root gate, insertion
     - 0.570 ns, 2.620 ns
     - 0.569 ns, 2.620 ns
   * - receive clock skew, worst port
     - 0.361 ns
     - 0.364 ns (port 2); port 1 grew from 0.284 to 0.317 ns

The hand-off views of release 1.1 are written from run K's database by
``make eco-views`` (626 s; the ECO targets named in this section are those
of commit a4cb178), with the same files and read-back as below. Their
port figures in ``func``, worst of the two corners, as setup / hold:

.. list-table:: Worst port slack in ``func``, run K (ns)
   :header-rows: 1

   * - Ports
     - Inputs
     - Outputs
   * - MII
     - +19.099 / +8.316
     -
   * - AXI4-Stream
     - +1.382 / +0.173
     - +3.161 / +0.122
   * - AXI4-Lite
     - +7.552 / +0.035
     - +0.366 / +0.170

``make eco-stop-restart`` ran the stop/restart test on the patched RTL and
on run K's netlist. Both passed in 45,079 traffic cycles with no frame lost
(200 s).

Pins and outline
----------------

In run G the die is 2538.24 x 1693.44 um and the core 2518.08 x 1670.76 um,
from (10.08, 11.34) to (2528.16, 1682.10). Positions below are pin centres in
die coordinates, with the origin at the lower-left corner, read from run G's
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
measured it on run G's extracted wires. It reads the late arrival with the 5%
derate at the slow corner. The targets are 3.0 ns for clk_core through the
root gate, 2.7 ns for the other trees and 0.6 ns of skew within each domain,
and run G meets all of them.

.. list-table:: Clock insertion delay and skew, run G, slow corner, late arrival
   :header-rows: 1

   * - Clock
     - Pin
     - Period (ns)
     - Sinks
     - Latest (ns)
     - Earliest (ns)
     - Mean (ns)
     - Skew (ns)
   * - clk_core through the root gate
     - clk_core, north
     - 8.695
     - 6,418
     - 2.605
     - 2.028
     - 2.391
     - 0.577
   * - clk_core free-running and clk_slow
     - clk_core, north
     - 8.695 (clk_slow passes every fourth pulse)
     - 100
     - 2.329
     - 2.088
     - 2.165
     - 0.241
   * - clk_cfg
     - none, generated from clk_core
     - 17.39
     - 116
     - 2.256
     - 2.204
     - 2.236
     - 0.052
   * - rx_clk0
     - rx_clk0, west
     - 39.996
     - 367
     - 2.030
     - 1.690
     - 1.848
     - 0.341
   * - rx_clk1
     - rx_clk1, west
     - 39.996
     - 367
     - 2.125
     - 1.846
     - 1.899
     - 0.279
   * - rx_clk2
     - rx_clk2, west
     - 39.996
     - 367
     - 2.114
     - 1.759
     - 1.923
     - 0.355
   * - rx_clk3
     - rx_clk3, west
     - 39.996
     - 367
     - 1.976
     - 1.755
     - 1.851
     - 0.221

The gated tree under the root gate holds 6,408 flops, the eight ring SRAM read
ports, the microcode SRAM and the connection SRAM. The DMA engine that receives
the streams shares clk_core, and the stream budgets count from the mean
register arrival of clk_core (see Port timing). Balance the chip's clk_core
tree so that the DMA engine's registers and the block's mean arrival coincide.
The flow's final stage reports that mean, taken midway between the early and
the late arrival as the port budgets take it: 2.277 ns at the slow corner and
1.003 ns at the fast corner for the 6,408 flops of the gated tree, from
1.927 to 2.487 ns and from 0.855 to 1.092 ns. The plan sized the gated tree at
3.0 ns to match the DMA engine, so the block's pin can be fed later than the
DMA engine's by the difference. The typical corner was not measured.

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
hold check. In run G, recovery and removal are met at every reset pin at the
slow, typical and fast corners, with at least 2.716 ns of recovery and
0.141 ns of removal slack.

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
  LINK_DROPS counter. A frame that started behind a frame still waiting to
  be committed is open too, so a stop can add two to the counter.
* The port's committed frames are still streamed, and its status FIFO, ring
  pointers and overflow count are kept.
* The other ports, the streams and the AXI4-Lite port run normally.

When the clock runs again, the port clears its receive state. A frame whose
rx_dv rises in the first five rx_clkN cycles after the restart, and often one
that rises in the sixth, is ignored and not counted, so a standard frame that
starts right at the restart is lost. After a stop of 200 ns or more every
frame whose rx_dv rises at the seventh edge or later is received. A port whose clock is stopped when rst_n rises
stays in reset until its clock runs, and its monitor reports the link as lost
meanwhile. Naos-PPE interface, section Clocks, resets and link loss, gives the
number of cycles and the exact outcome for a frame near a stop.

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

The table gives run G's worst slack at each interface's ports, from the
timing read-back of ``make views`` (the routed netlist with its SPEF and the
standalone SDC in OpenSTA, one corner a session). An input is judged at the
registers it reaches and an output at its port.

.. list-table:: Worst port slack in ``func``, run G, worst of the slow and fast corners (ns)
   :header-rows: 1

   * - Ports
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - MII
     - +19.098
     - +8.332
     -
     -
   * - AXI4-Stream
     - +1.394
     - +0.168
     - +3.161
     - +0.126
   * - AXI4-Lite, with s_axil_phase
     - +7.554
     - +0.035
     - +0.344
     - +0.170
   * - scan
     - +2.933
     - +0.137
     - +3.259
     - +0.240

In ``shift`` the thinnest port slack is the hold of the MII inputs at the
fast corner, +0.004 ns. The sign-off command's figures for the whole block
are +0.343 ns of setup in ``func`` at the slow corner, at s_axil_phase, and
+0.766 ns between registers, with +0.034 ns of hold in ``func`` and
+0.004 ns in ``shift`` (mii2_rxd[1]), both at the fast corner.

Power
-----

The block has one supply, VDD and VSS. Its pins are the TopMetal2 straps, 22
for each net, horizontal, 2.2 um wide and 2518.08 um long across the whole
core (x 10.08 to 2528.16). The VSS straps are centred at y = 24.94 + 75.6 k um
and the VDD straps at y = 31.14 + 75.6 k um, for k = 0 to 21. Connect your
grid to all of them.

.. list-table:: Power grid, run G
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
     - core stripes, each over a Metal1 rail of its own net (one VDD and one
       VSS rail every 20 rows), joined to the rail and to TopMetal1 by the
       via stacks at every strap of that net; 26 for each net
     - 1.6 wide, 75.6 pitch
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
Metal2 to Metal5.

The block's share of the chip's IR drop is 3% of the supply on each rail.
In run G the block's own static drop is 0.038% on VDD and 0.035% on VSS.
The sign-off ir check feeds each rail over its TopMetal2 pins, so the
figure holds only if your grid feeds all of them. Current density in the grid
was not judged.

Scan
----

Scan is full scan in sixteen chains, each within one clock domain. The two
stages of each synchronizer are adjacent in the chain. Chains are stitched
after placement, so their order is in the layout's netlist and not in the RTL.
The clk_core flops are split evenly over eleven chains.

.. list-table:: Scan chains, run W (release 1.2; the lengths are run P's too)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 3
     - rx_clkN for chain N
     - 368
   * - 4
     - clk_cfg
     - 118
   * - 5 to 15
     - clk_core (gated, free-running and clk_slow)
     - 593 or 594, 6,531 in all

These are 8,121 flops in all: the 8,088 registers of release 1.1 and 33
spare flops (section Spare cells). Release 1.0 had 365, 116 and 591 or 592
flops per chain, and release 1.1 366, 116 and 591 or 592.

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
scan-shift``) simulates shifting through all sixteen chains of run G's
final database at 40 ns, and each chain shifted its 656-bit pattern in
exactly its own length.

SRAMs
-----

The block contains ten SRAM macros of the kit. Their BIST inputs are tied
inactive and their byte masks to all ones, so you cannot reach their BIST
from outside the block.

.. list-table:: SRAM macros, placement in run G (die coordinates, um)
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
  G's worst figures above
* the slew limit of 0.5952 ns at the SRAM inputs, against which run G's worst
  slew is 0.447 ns at an A_DIN pin (slow corner)
* the clock insertion delay and skew figures, which count the SRAM clock pins
  as sinks

The idle power ratio leaves the SRAMs out.

Hand-off views
--------------

``make views`` builds the views that you place the block with, from its final
database:

* the GDS of the block
* an abstract LEF, with antenna values on its signal pins (below)
* Liberty models at the slow and the fast corner, in ``func``
* Verilog netlists with and without supply pins
* a SPEF for each extraction corner
* a standalone SDC for each mode, ``func`` and ``shift``

Run ``make views NUM_CORES=3`` after ``make signoff``. It writes into
``build/views`` and reads each view back with the tool that would use it:
the LEF and both Liberty models in OpenROAD, and the netlist with each SPEF and
SDC in OpenSTA, in ``func`` and ``shift`` at both corners. The report
``build/views/views_report.txt`` says what was read, and the target fails when
a view cannot be read, a net has no parasitics or an SDC sources a file or
uses a variable. On run G it took 467 s, and every net of the netlist was
annotated in each corner. The SDCs are written by
``scripts/views/write_sdc.tcl`` with literal numbers, from the constraints
that the flow and sign-off read.

Antenna values in the abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's ``write_abstract_lef`` writes no antenna values, and a top's
antenna check then finds no gate behind the block's inputs and no diffusion
behind its outputs, so that a long top-level wire into the block passes
unchecked. ``scripts/views/lef_antenna.py`` therefore adds to each signal pin
of the abstract, from the final database:

* ``ANTENNAGATEAREA`` (model ``OXIDE1``), the gate area of the cells on the
  pin's net inside the block: on an input, its port buffer;
* ``ANTENNADIFFAREA``, the diffusion area on that net: on an output, its
  driver, and any antenna diode;
* ``ANTENNAPARTIALMETALAREA`` per layer, the block's own metal on that net,
  its pin shape included.

Gate and diffusion areas are given on the layer of the pin's shape, as the
kit's SRAM abstracts give theirs. On run Z, the release 1.2 build, all 123
signal inputs carry a gate area (0.109 to 0.725 um2) and all 161 signal
outputs a diffusion area (0.299 to 1.414 um2); no port net has a diode. The areas are the kit's LEF values of the
cells on the net. ``scripts/views/read_antenna.py`` reads the abstract back
into an empty OpenROAD database with the kit's technology LEF and fails if a
signal input has no gate area or a signal output no diffusion area;
``make views-selftest`` shows that it fails on the abstract with its antenna
lines removed. The block's own nets are repaired for antennas in the flow's
repair after routing and, from release 1.2.3, checked and repaired in the
GDS with the SRAMs' own layout by the strict deck (section Release 1.2.3);
the values above serve the top's check of the wires that it adds. No diode is placed at the
block's inputs: a top wire long enough to break the ratio against a port
buffer's gate needs a diode at the top, beside the pin.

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

``make stop-restart`` runs the testbench's stop_restart run twice, on the RTL
and on the final netlist (``build/flow/final.v``, zero-delay, with cell
models from the Liberty functions and no SDF), each under Verilator. While all
four ports receive at line rate, each receive clock is stopped three times in
the middle of a frame, for 1 to 10 us, at rx_dv high. The test checks every
frame and counter against the reference model, and the script then reports:

* the traffic cycles, from the start of the traffic to the drain of its last
  frame, against the limit of 50,000 clk_core cycles
* the frames that each port delivered against those expected, with any that
  failed a check or never came out
* each stop with its length and position, and the stopped port's next
  complete frame with the time it arrived after the restart

A pause of 40 ns and a stop while rx_dv is low are listed but not counted, and
the run ends with a sweep of stops of 1 us and 20 us at chosen edges, whose
checks are part of the bench verdict. On run G both parts passed in 45,079
traffic cycles. The ports delivered 33, 23, 24 and 27 frames, every one
expected, and after each of the twelve test stops the port's next frame
arrived complete, 7.4 to 17.9 us after the restart. Both parts together took
176 s.

``make power-ratio-final`` simulates the testbench's workload run on the final
netlist, zero-delay, and measures standard-cell power in OpenROAD on the final
database with its extraction (``build/flow/final.spef``), propagated clocks
and the typical corner (1.2 V, 25 C). It takes two windows of that run: full
load, with all four ports at line rate with 64-byte frames, from 18,326 ns to
284,835 ns, and idle, with the links up and no traffic, from 287,765 ns to
311,149 ns. The SRAMs' own power is left out of both figures, and so is glitch
power, since the activity comes from a run without delays. On run G:

.. list-table:: Idle-power figure, run G, typical corner
   :header-rows: 1

   * - Window
     - Standard cells (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
   * - full load
     - 4.2527
     - 1.1683
     - 0.3786
     - 2.7058
   * - idle
     - 0.7828
     - 0.2524
     - 0.0664
     - 0.4640

The ratio is 0.1841 against the limit of 0.20. Most of the idle power is in
the clock that keeps running: the trunk gates and buffers at the root, the
free-running and clk_slow branches, and the MII trees, whose clocks run
while the links are up. The script lists the 25 cells with the highest power
in the idle window.

What was not checked
--------------------

* The kit's extra DRC rule sets are left out of the sign-off configuration,
  as a release of over 10,000 cells leaves them out, and were not run on
  run G. The front-end, back-end and well decks found nothing on run G. On
  run C, extra sets 0, 1, 2, 3 and 5 were clean, while set 4, which holds the
  latch-up rules and runs flat on one core, had no verdict after 2 h 15 min in
  one run and 5 h 13 min in the next (record Second full pass to GDS, section
  Sign-off run). No layout has therefore been checked against the latch-up
  rules.
* Density is not checked on the block, which is delivered without metal
  fill (section Density and metal fill): fill and the density check are made
  at chip level.
* Only ``func`` and ``shift`` are timed. The capture cycle of a scan test has
  no constraints of its own, and no fault coverage was measured.
* The testbench does not run ``shift``. Shifting is covered by the scan shift
  check on the final database alone.
* Current density in the power grid and on signal wires was not judged.
* The stop/restart test on the netlist is zero-delay, without SDF.
* The repair stage on the routed layout (``make eco`` up to commit 2cae317)
  is out of the flow. It
  converged once on run F's routed database (record Repair stage on the
  routed layout), and no GDS or sign-off run was made from its result. Run G
  used the re-route stage of ``make signoff`` instead.

Open items
----------

The sign-off pending list is empty, and run W passed every check of the
sign-off command and every one of the project's own checks. Some figures
have little room:

* The idle to full-load power ratio is 0.1948 against the limit of 0.20
  (section Release 1.2). Release 1.1's ratio is 0.1850.
* Hold in ``func`` and ``shift`` is +0.0145 ns at the fast corner, at a ring
  SRAM data input inside the block. The MII inputs have +0.044 ns in
  ``shift``, counted from the register nearest the mean rx_clkN arrival; a
  tester that drives them earlier than the SDC assumes erodes it.
* The skew of the gated clk_core tree is 0.466 ns against its limit of
  0.6 ns, which the port budgets already include; the free-running domain's
  is 0.485 ns, with s_axil_phase's register clocked ahead on purpose.

The flow now repairs hold into clk_cfg with the fast corner's own clock
latency, and run W has no hold cell into clk_cfg with over 0.6 ns of
fast-corner slack.
