First synthesis and the match entry count
=========================================

Synthesis by OpenROAD-flow-scripts (``make synth``) of the full RTL at commit
260c023, MATCH_ENTRIES = 16, hierarchical, with Yosys clock gates on register
groups of four or more. logic_cells is the cell count of the synthesized
netlist without buffers, ties and macros, as the sign-off command counts it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Logic cells
     - Flops
     - Clock gates
   * - port_rx (4)
     - 1,093 to 1,128
     - 1,060 to 1,098
     - 364
     - 21
   * - port_read (4)
     - 435
     - 407
     - 94
     - 3
   * - port_monitor (4)
     - 47
     - 47
     - 17
     - 0
   * - ring_ram (4)
     - 12
     - 8
     - 0
     - 0
   * - read_ctrl
     - 796
     - 743
     - 146
     - 4
   * - field_extract
     - 3,455
     - 3,212
     - 383
     - 33
   * - mac_match
     - 3,547
     - 3,247
     - 101
     - 5
   * - csum_check
     - 1,713
     - 1,652
     - 159
     - 5
   * - branch_unit
     - 3,440
     - 3,319
     - 209
     - 9
   * - conn_lookup
     - 881
     - 850
     - 144
     - 4
   * - desc_build
     - 1,564
     - 1,480
     - 613
     - 19
   * - axil_slave
     - 199
     - 195
     - 114
     - 4
   * - reg_file
     - 11,918
     - 11,095
     - 4,269
     - 165
   * - clock_reset
     - 90
     - 83
     - 22
     - 3
   * - Total
     - 34,046
     - 32,052
     - 8,060
     - 347

A match entry costs about 170 cells in mac_match and about 290 in reg_file
(153 configuration flops and their share of the read-back), so about 460
cells in all. With 16 entries the design is 52 cells above 32,000. With 15 it
would be about 410 cells below, so 16 comes nearest and is kept.

reg_file is the largest unit, at about 1.5 times the plan's estimate for
axil_slave, reg_file and the counters together. Its 4,269 flops are what the
register map holds: the match entries (16 x 153), the branch table
(16 x 49), the field configuration, the windows' staging registers and the 20
counters of 32 bits. mac_match is smaller than planned for the same reason,
since its entries are stored in reg_file.

A later synthesis at commit e8d788b, after the port-side changes, gave 31,467
logic cells. Of the 585 cells of difference, 510 are in branch_unit, whose
source had not changed, so the mapping of one run varies by about that much.
On that run 17 entries would come to about 31,930, and 16 stays within the
run-to-run spread of 32,000, so MATCH_ENTRIES is kept at 16.
