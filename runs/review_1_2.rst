Review of release 1.2
=====================

Release 1.2 of Naos-PPE was signed off on run Z, a build of commit 6900be8
from an empty build folder whose final netlist, SPEF and GDS are run W's.
Three of its figures are reviewed here from the stored sign-off reports and
flow databases of runs P, Y, Z and AA, without running any stage again. Run
AA is a further build of commit 6900be8 from an empty build folder at 7
threads, taken to the GDS and not signed off. Timing is sign-off's, in
``func`` at the slow corner, from its setup report
(``timing/func/slow_1p08V_125C/setup.rpt`` in the command's output, five
paths a group) and its list of the worst path at every endpoint (``sta.tsv``
beside it). Places and orientations were read from the databases with
OpenROAD's Python interface, and wire lengths and guides from the same
databases.

Setup between registers
-----------------------

Run Z's five worst paths in the clk_core group all start at
``u_reg_file/sel_field_cfg`` and end at the register read-back
``local_read`` of reg_file. They are launched and captured by clk_core
through the root gate, behind the reg_file gates ``_15189_`` (launch) and
``_15166_`` (capture).

.. list-table:: Run Z, the five worst paths between registers (sign-off, ``func``, slow corner)
   :header-rows: 1

   * - Endpoint in u_reg_file
     - Slack (ns)
     - Launch clock to D (ns)
     - Launch / capture clock (ns)
     - Cells after place13019
   * - ``local_read[9]``
     - +0.478
     - 7.142
     - 2.490 / 2.052
     - three buf_1 repeaters, a21oi_1 ``_14759_``, buf_1 place11790
   * - ``local_read[31]``
     - +0.514
     - 7.120
     - 2.490 / 2.049
     - nor2_1 ``_14407_``, nand2_1 ``_14409_``, buf_1 place12261, nor3_1
       ``_14909_``, buf_2 place11855
   * - ``local_read[28]``
     - +0.587
     - 7.073
     - 2.490 / 2.049
     - as for [31] to place12261, then nor3_1 ``_14434_``, buf_2 place11866
   * - ``local_read[21]``
     - +0.603
     - 7.058
     - 2.490 / 2.050
     - as for [31] to place12261, then nor3_1 ``_14479_``, buf_2 place11864
   * - ``local_read[29]``
     - +0.622
     - 7.065
     - 2.490 / 2.055
     - as for [31] to place12261, then a221oi_1 ``_14895_``, buf_2
       place11856

The five share the first 4.98 ns of their data path. The lines of the
report that carry most of it are these:

::

   Fanout       Cap      Slew     Delay      Time   Description
        2    8.7474    0.0729    0.3595    2.8490 v u_reg_file/sel_field_cfg$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        2  113.5907    0.3029    0.3420    3.1910 v place14810/X (sg13g2_buf_2)
        2  156.2470    1.9801    1.6696    4.8606 ^ u_reg_file/_10266_/Y (sg13g2_nor2_1)
        4  131.1989    1.0772    1.6131    6.4737 v u_reg_file/_10268_/Y (sg13g2_inv_1)
        1    3.7990    0.2327    0.2884    6.7620 ^ u_reg_file/_10269_/Y (sg13g2_nor3_2)
        3  120.0951    0.7600    0.7035    7.4655 ^ u_reg_file/place13019/X (sg13g2_buf_1)
   ...
                                 0.1045   10.5902   clock reconvergence pessimism
                                -0.4809   10.1094   library setup time
   ...
                                           0.4777   slack (MET)

Two size-1 cells driving long wires, the nor2_1 ``_10266_`` and the inv_1
``_10268_``, take 3.28 ns. The path leaves the register at x = 2269 um and
goes about 380 um west to ``_10266_`` on net14810, 489 um of wire, mostly in
Metal5. From there it runs 340 um south to ``_10268_`` and 410 um back north
to ``_10269_``.
With derates the capture clock arrives 0.438 ns before the launch clock, and
the common part of the two clock paths gives 0.105 ns of that back. The
launch branch passes the gated tree's balancing buffers delaybuf_72 and
delaybuf_53, which the capture branch does not.

Run P's worst paths are elsewhere. Its five start at ``head_count[2]`` of
port_read 1 and end in read_ctrl (``remaining[1]``, ``remaining[0]``,
``frame_bytes[0]``, ``remaining[3]``), with a read of the connection
table's SRAM into ``conn_host_rdata[60]`` third. They cross the core through
a chain of buf_8 repeaters. The table gives the worst path at each of these
endpoints in the three runs, with the startpoint where it is not the one
named above.

.. list-table:: Worst setup slack at run P's and run Z's worst endpoints (ns)
   :header-rows: 1

   * - Endpoint
     - Run P
     - Run Y
     - Run Z
   * - ``u_reg_file/local_read[9]``
     - +1.021 from sel_item[0]
     - +1.237 from sel_item[0]
     - **+0.478**
   * - ``u_reg_file/local_read[31]``
     - +1.278 from sel_item[0]
     - +1.367 from sel_item[0]
     - +0.514
   * - ``u_reg_file/local_read[28]``
     - +1.678 from sel_fixed
     - +1.658
     - +0.587
   * - ``u_reg_file/local_read[21]``
     - +1.703 from sel_fixed
     - +1.674
     - +0.603
   * - ``u_reg_file/local_read[29]``
     - +1.699 from sel_fixed
     - +1.614
     - +0.622
   * - ``u_read_ctrl/remaining[1]``, from head_count[2] of port_read 1
     - **+0.762**
     - +0.930
     - +1.373
   * - ``u_read_ctrl/remaining[0]``, the same startpoint
     - +0.781
     - +0.963
     - +1.352
   * - ``u_conn_lookup/conn_host_rdata[60]``, from the SRAM
     - +0.809
     - +0.811
     - +0.819
   * - ``u_read_ctrl/frame_bytes[0]``, from head_count[2]
     - +0.810
     - +0.978
     - +1.374
   * - ``u_read_ctrl/remaining[3]``, from head_count[2]
     - +0.842
     - +0.925
     - +1.473
   * - ``u_read_ctrl/remaining[7]``, from head_count[2] (run Y's worst)
     - +1.093
     - **+0.442**
     - +0.991

Every cell of the data paths of run Z's five has the same master and the
same place in runs P, Y and Z, but place14810, which stands 1.9 um apart in
run P. Release 1.2 does not resize data cells for power (Naos-PPE plan,
section Power: where it goes in run K, where downsizing was not done). The
clock skew did not grow either. Without derates, sign-off's clock arrivals
put ``local_read[9]`` 0.211 ns ahead of ``sel_field_cfg`` in run Z, 0.213 ns
in run Y and 0.244 ns in run P. What differs is the route of one net, the
output of ``_10266_``.

.. list-table:: Nets of the shared path in the final databases
   :header-rows: 1

   * - Net, driver
     - Routed length, runs P / Y / Z (um)
     - Extracted capacitance, runs P / Y / Z (fF)
   * - net14810, buf_2 place14810
     - 493 / 489 / 489
     - 106.0 / 107.3 / 96.9
   * - ``u_reg_file/_05959_``, nor2_1 ``_10266_``
     - 371 / 383 / **785**
     - 72.0 / 79.5 / **135.1**
   * - ``u_reg_file/_05961_``, inv_1 ``_10268_``
     - 537 / 537 / 537
     - 94.7 / 105.7 / 105.3

In runs P and Y the net ``_05959_`` runs straight down from ``_10266_`` to
``_10268_`` in Metal4. In run Z it leaves westward in Metal5, loops about
200 um west of its pins, and comes back in Metal5 ahead of ``_10268_``. Its
global-route guides in run Z already held about 425 um of Metal5, which run
Y's did not, and detailed route followed them. The report after the repair
at global route in run Z already listed ``local_read[31]`` and
``local_read[9]`` among the three worst clk_core paths (-0.080 and -0.069 ns
in the repair's two-corner view), with ``_10266_`` driving 154 fF. In run Y,
whose placement of these cells is the same, the paths from
``sel_field_cfg`` to ``local_read[28]``, ``[21]`` and ``[29]`` have 0.99 to
1.07 ns more slack than in run Z, with clock skews within 7 ps of run Z's.
The fall from +0.762 to +0.478 ns is therefore a different path coming
first, the register read-back of reg_file, lengthened by a global-route
detour of one net behind a nor2_1.
Run P's worst path, from port_read 1 into read_ctrl, gained 0.61 ns in run Z
at the same time.

Some things are not shown by the reports. The flow keeps no congestion map
of global route, so why the router took the detour in run Z (and in run W,
which run Z repeats) is not known. Sign-off lists one path for each
endpoint, so for run P only lower bounds are known for the paths from
``sel_field_cfg``, the slacks of the table above. The
0.61 ns gained by run P's worst path in run Z was not traced. Run W's own
reports were not read, since its build folder is not kept. A larger driver
or a buffer on ``_05959_`` would make this path less sensitive to its
route. That was not tried.

Spare places and the mirroring tie
----------------------------------

The spares are placed after global placement and before scan stitching
(Naos-PPE plan, section Spare cells). ``flow/scripts/spare_cells.tcl``
creates them as placed cells, not fixed ones, and holds the gates with
dont_touch, which keeps their connections but not their places. All 453
``spare_*`` instances (364 gates, 33 scan flops and 56 ties in 28 clusters)
were compared in runs Y, Z and AA, with their masters, places and
orientations.

.. list-table:: Spare instances against run Z
   :header-rows: 1

   * - Database
     - Run Y
     - Run AA
   * - after detailed placement (3_5)
     - all 453 the same
     - all 453 the same
   * - repair after the trees (4_2)
     - all 453 the same
     - all 453 the same
   * - global route (5_1) to the hold stage (5_4)
     - 11 placed elsewhere, from 5_1 on
     - not read (databases byte-identical to run Y's from 5_2 on)
   * - final database
     - 11 placed elsewhere
     - the same 11, as in run Y

No spare differs in master. Up to the repair after the trees the three
builds have the same databases but for the two delay cells whose mirroring
is the tie (section below), and that mirroring moves nothing. Spares are not
fixed in any build. Between detailed placement and the repair after the
trees 137 of them moved and 199 changed orientation, alike in all three,
and at global route about 200 changed orientation again. At global route the
two outcomes part. The repair there adds buffers of other names and places,
and its legalization pushes the spares beside them. In cluster 16 (the
second of field_extract) run Z has ``u_read_ctrl/wire18569`` and
``wire18598`` where run AA has ``wire18566``, ``wire18600`` and
``wire18945``. In cluster 26 (one of reg_file's nine) the repair buffers of
u_reg_file differ alike. Nothing moves a spare after global route.

.. list-table:: Spares placed differently in the final databases (lower left corner, um)
   :header-rows: 1

   * - Instance
     - Cell
     - Run Z
     - Runs Y and AA
   * - spare_16_gate6
     - inv_1
     - 1479.36, 638.82, N
     - 1473.60, 638.82, N
   * - spare_16_gate7
     - inv_1
     - 1478.88, 627.48, FS
     - 1476.96, 631.26, N
   * - spare_16_gate8
     - nand3_1
     - 1482.24, 635.04, FS
     - 1484.64, 635.04, FS
   * - spare_16_gate9
     - nor2_1
     - 1491.36, 631.26, N
     - 1489.44, 631.26, N
   * - spare_16_gate10
     - a21oi_1
     - 1486.56, 631.26, N
     - 1487.04, 631.26, N
   * - spare_26_gate2
     - nand2_1
     - 1498.08, 1224.72, FS
     - 1498.08, 1228.50, N
   * - spare_26_gate3
     - nand2_1
     - 1508.64, 1213.38, N
     - 1507.20, 1217.16, FS
   * - spare_26_gate4
     - o21ai_1
     - 1510.56, 1213.38, N
     - 1513.92, 1213.38, N
   * - spare_26_gate6
     - inv_1
     - 1516.32, 1213.38, N
     - 1515.36, 1209.60, FS
   * - spare_26_tiehi
     - tiehi
     - 1500.96, 1220.94, N
     - 1498.08, 1224.72, FS
   * - spare_26_tielo
     - tielo
     - 1499.04, 1220.94, N
     - 1498.56, 1220.94, N

So the spares' own placement does not depend on the tie, but their final
places do, by up to 5.8 um and one row for 11 of 453 instances.
``runs/spare_cells.tsv`` holds run W's places, which are run Z's, and 9 of
its rows (the ties are not listed) name other places on the layout of runs Y
and AA.

Where run AA parted from run Z
------------------------------

``scripts/compare_builds.sh`` compared runs Z and AA stage by stage.

.. list-table:: Run AA against run Z
   :header-rows: 1

   * - Stage or file
     - Bytes
     - DEF
   * - floorplan to the tree stage (2_1 to 4_1)
     - same
     - same
   * - repair after the trees (4_2)
     - differ
     - differ
   * - global route (5_1) to the final database
     - differ
     - differ
   * - final netlist, SPEF, GDS
     - differ
     -
   * - reports of the stages up to the trees, the antenna, DRC and open-net
       checks, and the scan chains
     - same
     -
   * - reports from global route on (timing and hold, the final tree
       report, one detailed-route DRC round, the extraction check's SPEF)
     - differ
     -

The first stage that differs is the repair after the trees. Its databases
differ in two instances out of 44,171, the same two that parted run Y, in
the same places and with the other outcome of the tie.

.. list-table:: Orientation at the repair after the trees (4_2)
   :header-rows: 1

   * - Instance in ``g_port[0].u_port_read``
     - Place (um)
     - Run Z
     - Run Y
     - Run AA
   * - ``delaybuf_43_tree_gated``
     - 1068.00, 1262.52
     - FS
     - S
     - S
   * - ``delaybuf_44_tree_gated``
     - 1068.48, 1292.76
     - S
     - FS
     - FS

Run AA's databases are byte-identical to run Y's at the repair after the
trees, after detailed route, after the repair after it, after the hold stage
and at the final database. Its netlist is the same, and its SPEF (but for
the date line) and GDS (``scripts/gds_digest.py``) too. Only the
global-route database differs as bytes, as it did between runs N and O and
between runs W and Z. Of five builds of the second attempt's scripts, runs
W, X and Z took one outcome and runs Y and AA the other (Repeatability of
the 1.0 flow, section Release 1.2: the second attempt's scripts).

.. list-table:: Cells of the final databases, run Z against run AA
   :header-rows: 1

   * - Count
     - Run Z
     - Run AA
   * - instances
     - 517,321
     - 517,188
   * - cells other than fillers
     - 44,823
     - 44,833
   * - of those, under a name the other run lacks (repair buffers, hold
       cells, antenna diodes)
     - 188, of which 40 hold cells and 13 diodes
     - 198, of which 49 hold cells
   * - fillers under a name the other run lacks
     - 14,911
     - 14,768

Of the 44,635 cells other than fillers that both runs hold, 1,183 stand at
another place (464 of them also in another orientation, none in another
orientation alone) and 12 more have another master only, 1,195 in all. 280
of the 457,587 fillers that both hold stand elsewhere.

Run AA was not signed off, and its figures are not given here. Its
global-route database was compared with run Y's as bytes only, and its
spares at global route and the hold stage were not read apart from that.
