Naos-PPE plan
=============

Naos-PPE is the receive protocol engine of a four-port industrial Ethernet
controller, built as one flat level, ``naos_ppe``, on IHP SG13G2. Four MII
front ends, each on its own PHY receive clock, write complete frames into a
ring per port. One core pipeline at 115 MHz (8.695 ns at the slow corner,
1.08 V and 125 C) reads each frame one 32-bit word per cycle and passes it
through a chain of register-configured header units, while a branch unit picks
one microcode control word for every word. Each frame leaves as payload words
on one AXI4-Stream and as a 64-bit descriptor on another. An AXI4-Lite slave
at half the core clock carries configuration, status and the per-port
counters.

This plan describes how the block is built. You find what is visible at the
ports in Naos-PPE interface: the signals under Ports, the word and descriptor
formats under Words in the ring and on the payload stream and under
Descriptor, the register map under Registers, the microcode and table formats
under Branch unit and microcode and under Connection table, and the outcome of
colliding requests under Where requests meet. This plan does not repeat
them.

Units
-----

Synthesis keeps the hierarchy, so placement groups and reports follow the
units below. SRAMs, clock gates and synchronizers are used only through their
wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Reset
     - Function
   * - port_rx (4)
     - rx_clkN
     - rst_rx_n[N]
     - MII nibbles to bytes and words, preamble and start delimiter match,
       CRC-32 check, FCS strip, length check, ring write, status FIFO, ring
       and FIFO space check, overflow count, clock toggle for the monitor
   * - ring_ram (4)
     - rx_clkN write, clk_gated read
     - none
     - two RM_IHPSG13_2P_512x32 as one 1024-word ring, address bit 9 selects
       the macro
   * - port_read (4)
     - clk_gated
     - rst_core_n[0] or [1]
     - DOUT capture register of each macro, head and release pointers,
       synchronizer of the status write pointer, overflow count to counter
       increments
   * - port_monitor (4)
     - clk_slow
     - rst_free_n
     - receive clock watch, link loss and its handshake, pending link drop,
       frame echo, wake request from the status write pointer
   * - read_ctrl
     - clk_gated
     - rst_core_n[2]
     - port arbitration, frame skip, word reads under credits, gap cycles,
       microcode bubbles, port select register, counter events
   * - field_extract
     - clk_gated
     - rst_core_n[2]
     - chain input register (s0), eight field registers, VLAN tag, header
       flags
   * - mac_match
     - clk_gated
     - rst_core_n[2]
     - MATCH_ENTRIES masked entries (16 in this build), priority encoder,
       broadcast and multicast flags
   * - csum_check
     - clk_gated
     - rst_core_n[2]
     - IPv4 header sum, TCP and UDP sums, IP flags, TCP segment length
   * - branch_unit
     - clk_gated
     - rst_core_n[2]
     - program counter, 16-entry branch table, flag snapshot FIFO, control
       word register, host access to the microcode
   * - ucode_ram
     - clk_gated
     - none
     - RM_IHPSG13_1P_256x64 inside branch_unit
   * - conn_lookup
     - clk_gated
     - rst_core_n[3]
     - hash and tag, one read per frame, hit and in-order compare, write-back,
       host access to the table
   * - conn_ram
     - clk_gated
     - none
     - RM_IHPSG13_1P_512x64 inside conn_lookup
   * - desc_build
     - clk_gated
     - rst_core_n[3]
     - payload FIFO, per-frame program state, verdict rule, descriptor FIFO,
       output registers, credit returns, SEQUENCE counter
   * - axil_slave
     - clk_cfg
     - rst_cfg_n, rst_core_n[3]
     - AXI4-Lite protocol, one read and one write outstanding, handoff to
       reg_file
   * - reg_file
     - clk_gated
     - rst_core_n[3]
     - configuration, status, twenty counters, staging registers and
       commands of the two SRAM windows
   * - clock_reset
     - clk_free
     - rst_free_n
     - both trunk gates and their enables, s_axil_phase, cfg_request_seen,
       reset synchronizers, regional reset flops
   * - sync_2ff
     - destination clock
     - destination reset
     - two-flop synchronizer for one bit
   * - reset_sync
     - its domain clock
     - rst_n
     - asynchronous assertion, release at the second edge, bypassed by rst_n
       in ``shift``
   * - clock_gate
     - trunk
     - none
     - sg13g2_slgcp_1 with its test enable on test_mode

Front end
~~~~~~~~~

Each port_rx assembles nibbles into bytes and bytes into little-endian words.
The FCS is checked over every byte and stripped through a four-byte delay, so
the ring holds only the stored bytes. Every completed frame, good or bad, is
committed as one entry in an eight-entry status FIFO held in flops. An entry
holds the start word address (bits 9:0), the stored byte count B (bits 20:10),
fcs_ok (bit 21) and length_error (bit 22). The write pointer is a 4-bit Gray
count (three index bits and a wrap bit).

The word, CRC and counter registers have enables that are off outside a
frame, so synthesis gates them and only the input registers, the start
delimiter search and rx_toggle run while the link is idle.

Ring space
~~~~~~~~~~

The read side keeps two pointers into each status FIFO. The head pointer moves
when read_ctrl takes an entry. The release pointer moves only after the last
word of that frame has been read from the ring, or when the frame has been
skipped, and only the release pointer goes back to the front end (Gray coded,
through sync_2ff). The front end takes its free space from the start address
of the entry at the synchronized release pointer, and the whole ring except
the open frame is free when no entry is unreleased. A word is written only
where it cannot reach the oldest unreleased frame. A frame that finds no free
word, or that ends while eight entries are unreleased, writes no more words,
is not committed, and advances the 4-bit Gray overflow count, which only rst_n
clears.

Note that the 2P macro has no collision handling. A read and a write of one
word can never meet, because the release pointer lags every read.

Read side
~~~~~~~~~

read_ctrl serves the ports with a waiting frame in round-robin order, starting
after the port served last. It starts a frame only while RUN is set and a
descriptor entry is free. A head entry with a bad FCS or a length error is
skipped in one cycle (head and release pointers advance together, and the
error is counted). A good frame is read one word per cycle while a payload
credit is free, then four gap cycles follow in which the next frame is chosen.

The payload FIFO holds eight words (the output register included) and the
descriptor FIFO holds four descriptors. desc_build returns one credit pulse per
handshake on each stream. Eight payload credits cover the eight cycles from the
issue of a word to the return of its credit, so the ring streams one word every
cycle while tready stays high. Missing credits make bubbles at the ring, and no
stage ever stalls.

Chain, flags and branches
~~~~~~~~~~~~~~~~~~~~~~~~~

field_extract owns the chain input register s0, which carries the word, its
markers and its control word. The header units read s0 and register their
flags and partial results one edge later. Every unit advances only on a cycle
that carries a word or on a gap cycle.

The branch unit selects the program counter of each word. Word 0 of a frame
starts at START_PC. For word k > 0 the next program counter is computed in one
cycle from the program counter of word k - 1, the branch table and the flag
snapshot of word k - 5. It is loaded into the PC register and into the
microcode address at the same edge, and the microcode output is registered at
its pins as the control word, which meets the word at the port select stage.
The branch loop therefore ends at the address pins of the SRAM, and its access
time lies outside the loop.

The unit flags of word j are registered at edge j + 4. A snapshot of them is
pushed into a small FIFO at edge j + 5 and is popped by the decision for word
j + 5, so the flag delay is five words, not five clock cycles (FLAG_DELAY in
naos_pkg). A bubble at the ring therefore cannot change which flags a decision
sees. The FIFO is empty at the end of every frame. Assertions in branch_unit
check the alignment and the empty FIFO.

Connection lookup and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

conn_lookup hashes fields 0 to 2 when the first CONN_REQ word reaches s0 and
reads the table at the next edge, whatever the host does. The SRAM output is
registered at its pins, and hit and in-order are registered by edge N + 4 at
the latest. A hit on a tracked entry is written
back after the checksum unit has given the segment length.

desc_build collects the rule, class, queue and PROGRAM flag from the control
words, applies the armed verdict rule to the end-of-frame flags at edge N + 5
and loads the descriptor at N + 6. The program arms the rule before the last
word, so no branch decision lies on the end-of-frame path.

Host access to the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~

The microcode and connection SRAMs are single-port and are shared with live
traffic. A host command (UCODE_CMD or CONN_CMD) moves one whole 64-bit word
between the staging registers and the SRAM, so no entry is ever seen half old.
For the microcode, read_ctrl leaves one bubble at the ring for each access,
and branch_unit uses the decision cycle of that bubble. For the connection
table, the lookup's read and write-back have priority and the host takes any
other cycle, so a command never waits for a frame. conn_lookup compares the
address of each host write with the index of a lookup in flight and cancels
that lookup's write-back when they are equal. The write-back is built from the
lookup's tag, its queue, the entry's reserved bits and the new sequence
number, because host reads reload the entry register in the meantime. reg_file
acknowledges the AXI4-Lite write of a command only after the access has
completed, so its B response follows the access. The outcomes that you can
observe are listed in Naos-PPE interface, Where requests meet.

Pipeline and cycle budgets
--------------------------

Edge k is the clk_core edge that loads a register for word k, and edge 0 is
the edge at which the SRAM samples the address of word 0 (the first buffer
read). No stage stalls, so each offset in the table holds for every word under
backpressure too, counted from the edge at which that word was read. Only the
two output registers can wait for their FIFOs.

.. list-table::
   :header-rows: 1

   * - Edge for word k
     - Last word
     - Stage
   * - k - 1
     -
     - ring address and read enable (read_ctrl)
   * - k
     - N - 1
     - address sampled by the 2P SRAM
   * - k + 1
     - N
     - DOUT capture at the SRAM pins (port_read), PC and microcode address
       (branch_unit)
   * - k + 2
     - N + 1
     - port select register (read_ctrl), control word at the microcode pins
   * - k + 3
     - N + 2
     - chain input s0 and field registers (field_extract)
   * - k + 4
     - N + 3
     - unit flags, match hit vector, checksum accumulate, payload FIFO write
   * - k + 5
     - N + 4
     - flag snapshot (words up to N - 6), match priority encoder, checksum
       fold and compare, payload output register
   * -
     - N + 5
     - verdict rule applied (desc_build)
   * -
     - N + 6
     - descriptor output register

The budgets that follow from the table are these:

* A frame of N words takes N + 4 cycles at the ring, N reads and four gap
  cycles. The next frame's word 0 is read at edge N + 4 at the earliest. A
  skipped frame takes one cycle.
* The first payload word is loaded into m_axis_pl at a fixed offset of 5 from
  the first buffer read. An RTL assertion holds this offset, so the testbench
  can measure latency from the ports.
* The descriptor is loaded at N + 6, two cycles inside the required N + 8.
  The last branch of a frame uses flags registered by N + 3.
* A 64-byte frame (B = 60) is 15 words and takes 19 cycles (165.2 ns). For
  1518-byte frames the engine runs about nine times the combined line rate of
  the four ports.

The workload run reports ``frame_overhead_cycles`` (expected 4, limit 4) and
``verdict_latency_cycles`` (expected 6, limit 8).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Loads
   * - clk_free
     - trunk of the port clk_core
     - 8.695 ns
     - the three trunk gates and eight flops of clock_reset
   * - clk_slow
     - third gate on the trunk, passing every fourth pulse
     - 8.695 ns in the SDC, pulses every 34.78 ns
     - port_monitor, including the wake-up synchronizers
   * - clk_gated
     - root gate on the trunk
     - 8.695 ns
     - every core unit, ring read ports, ucode_ram, conn_ram
   * - clk_cfg
     - second gate on the trunk, ahead of the root gate
     - 17.39 ns
     - axil_slave
   * - rx_clkN
     - port rx_clkN
     - 39.996 ns (25 MHz + 100 ppm)
     - port_rx, write port of ring_ram

clk_free, clk_slow and clk_gated are the same SDC clock, clk_core, propagated
through their gates, so paths between them are timed in one clk_core cycle.
clk_cfg is a generated clock on the output of its gate, with edges 1, 2 and 5
of clk_core. clk_slow carries no clock of its own in the SDC. Its registers
change only at every fourth clk_core edge, so timing them at the clk_core
period is safe.

Root gate
~~~~~~~~~

The root gate is a clock_gate (sg13g2_slgcp_1) on the free-running trunk. Its
GATE input is driven by root_enable, one flop on clk_free placed beside the
gate, and its test enable is test_mode. root_enable is set while any reset is
active (the regional flops included), while any port has a frame waiting or a
pending link drop, while cfg_request_seen is set, and while any of the busy
flags (read, descriptor, connection, register file, AXI4-Lite slave) is set.
A new frame wakes a stopped tree through frames_stored, a clk_slow register in
each port_monitor. The monitor synchronizes the Gray status write pointer on
clk_slow and compares it with the head pointer of port_read, which does not
change while the tree is stopped. The wake request therefore needs no rx_clkN
edge, and a port whose clock stops just after a commit still wakes the tree
for that frame, and lets it stop once the frame has been read.

The busy flags are launched deep in the gated tree and captured beside the
root, so this path loses most of the 3.0 ns insertion delay and has about
5.4 ns left. Every busy flag is therefore a register output, and root_enable
is an OR of registers.

clk_cfg gate and s_axil_phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_cfg is made by a second clock_gate on the trunk and not by a divider flop,
so that no balanced clk_core sink lies in its path and both trees start from
the same trunk. A toggle flop on clk_free drives s_axil_phase, which is high
in the clk_core cycle that ends with a clk_cfg edge. The enable register of
the gate is set only for such a cycle, and only while the clk_cfg domain is in
reset, cfg_request_seen is set or the slave is busy. With no AXI4-Lite traffic
the gate stays closed.

cfg_request_seen is a clk_free register that loads the OR of s_axil_awvalid,
s_axil_wvalid and s_axil_arvalid only in a cycle in which s_axil_phase is
high, and holds otherwise. A master changes its inputs only just after a
clk_cfg edge, so the path from these ports to the register has two clk_core
cycles, and the SDC gives it a multicycle of 2 for setup and 1 for hold. An
RTL assertion in clock_reset checks that the register changes at no other
edge, and the testbench checks that its master moves the valids only just
after a clk_cfg edge.

A request on a closed gate is handled in this order:

#. cfg_request_seen loads the valid at a clk_cfg edge.
#. The enable register opens the gate for the next clk_cfg edge, at which
   axil_slave samples the valid.
#. The ready output, a register, rises after that edge, and the handshake
   takes place at the following edge.
#. The slave stays busy, and the gate open, until the response has been
   accepted.

No ready output is ever high while the slave is idle, so no transfer can
complete at the port while the gate is closed.

Resets
------

rst_n is the only reset input and the only source of asynchronous reset. It
asserts in every domain at once and is released through a reset_sync in each
of six domains (clk_core, clk_cfg and the four rx_clkN), each at its own
clock. The
core reset leaves the root synchronizer (rst_free_n) through four retiming
flops on clk_gated, one in each region, so that no reset net spans the die.
Each flop is cleared asynchronously by rst_free_n and loads rst_free_n, so the
gated logic leaves reset one clk_core edge after the free-running logic.

.. list-table::
   :header-rows: 1

   * - Reset
     - Released
     - Clears
     - At the ports while asserted
   * - rst_free_n
     - second clk_core edge after rst_n rises
     - clock_reset, port_monitor, wake-up synchronizers
     - as for rst_core_n, which it holds in reset
   * - rst_core_n[0] to [3]
     - one clk_core edge after rst_free_n
     - the gated core, by region
     - m_axis tvalid low, s_axil ready and valid low
   * - rst_cfg_n
     - second clk_cfg edge after rst_n rises
     - axil_slave
     - s_axil ready and valid low
   * - rst_rx_n[N]
     - second rx_clkN edge after rst_n rises
     - all of port_rx N, its pointers, entries, overflow count and toggle
     - MII inputs of port N ignored

Region 0 is the read side of ports 0 and 1, region 1 that of ports 2 and 3,
region 2 the chain (read_ctrl, field_extract, mac_match, csum_check and
branch_unit), and region 3 the lookup and output (conn_lookup, desc_build,
reg_file and the core reset input of axil_slave). The clk_cfg gate runs on
alternate cycles while rst_cfg_n is asserted, so its synchronizer sees edges.

The SRAM contents (rings, microcode, connection table) are not cleared. A
domain is in reset alone only while the releases are staggered, and when a
receive clock is stopped as rst_n rises. Such a port stays in reset until its
clock runs. Meanwhile its monitor reports the link as lost, and the other ports
and the core run normally. After release a port waits for rx_dv low before it
looks for a preamble.

Port clear on link loss
~~~~~~~~~~~~~~~~~~~~~~~

A lost receive clock clears the receive state of that port synchronously, and
keeps everything that has been committed. It is never an asynchronous reset,
because a reset that asserts just as the clock restarts could upset the
pointers and ring words that must survive. The sequence is:

#. port_monitor sees no change of the synchronized rx_toggle for 16 clk_core
   cycles, counted at its quarter rate, so a stop of 16 to 20 cycles can go
   either way. It asserts link_loss, clears LINK_UP, and raises a pending link
   drop for each of the two frame_open flags that was set, synchronized or in
   its echo. A flag that an earlier loss counted raises no drop until the
   monitor has seen it low. reg_file counts a drop in LINK_DROPS when it takes
   it, and a second drop is raised once the first has been taken.
#. While the clock is stopped the port does nothing, and its committed frames
   are still streamed.
#. When the clock runs again, link_loss reaches port_rx through sync_2ff at
   the second rx_clkN edge. While it is high, the port clears its byte, word,
   CRC and delimiter state, writes nothing, and returns the open frame's
   write address to the end of the last committed frame. It still commits a
   frame whose close the monitor echoed before the loss, because the monitor
   did not count that frame as a link drop. loss_ack is the synchronized
   value itself, and the open flags clear one edge later. The monitor can
   therefore still read a counted flag high for a few samples after the
   release, and a second stop in that time does not count its frame again
   (step 1).
#. port_monitor deasserts link_loss only after it has seen the clock again
   and the synchronized loss_ack. This handshake makes sure that port_rx sees
   every loss, however short the restart.
#. After the synchronized value falls, port_rx waits for rx_dv low and then
   receives normally.

The write pointer, the status entries, the overflow count and rx_toggle are
kept. A frame end is committed no earlier than four rx_clkN edges after the
edge that sampled rx_dv low. port_rx raises an open flag at the edge that
samples the start delimiter on the MII pins, one edge before the frame
starts, and waits for port_monitor to echo it back closed before it commits.
When the monitor declares a loss, it sets the echo of each frame that it
counts and holds the echoes until the loss is released. A frame is therefore
either committed or counted as a link drop, never both, even when the clock
restarts a few nanoseconds before the timeout fires.

port_rx has two open flags (frame_open[1:0]), each with its own echo. A frame
takes the flag that the frame waiting for release does not hold, so a frame
that starts behind a waiting one is open from its own delimiter. While one
finished frame waits for its echo, a second can end and wait behind it
(end_deferred). The second frame closes in the cycle after the first is
released. A start delimiter that arrives
while a frame waits behind another is refused. The port ignores the rest of
that rx_dv pulse and counts the frame in its overflow count, which reaches
OVERFLOW_DROPS like a drop. This takes runts sent with a gap and a preamble of
a few nibbles, far below the standard's minimum.

The overflow count crosses into clk_gated as a Gray code with one sync_2ff
per bit, so it must move at most one step per rx_clkN edge. A drop is counted
at the edge at which its frame is released. A refusal is held in refuse_held
and counted at the next edge, and a refusal still held at the edge of a drop
is counted one edge later. When the first frame is dropped in the cycle in
which the third delimiter is refused, the count therefore moves for the drop
at that edge and for the refusal at the next. Refusals are at least three
edges apart and drops never come at consecutive edges, so one held refusal is
enough. An assertion in port_rx checks that at most one bit of overflow_gray
changes at each rx_clkN edge.

Known limitations of the port clear:

* A frame whose rx_dv rises before link_loss has fallen at the port is
  ignored and not counted, because port_rx then waits for rx_dv low.
  link_loss falls only after loss_ack has crossed to port_monitor and back,
  so a standard frame that starts right at a restart is lost. Naos-PPE
  interface, section Clocks, resets and link loss, gives the edges.
* A frame stopped before its start delimiter was never open and is not
  counted.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
     - Clock gates
     - Resets
   * - ``func``
     - 0
     - 0
     - as in Clocks
     - enabled by their enable registers
     - through the synchronizers
   * - ``shift``
     - 1
     - 1
     - every clock at 40 ns (25 MHz)
     - open through their test enable, so clk_cfg is clk_core
     - synchronizers and regional flops bypassed by rst_n

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
     - Read access, slow corner
     - Left at the DOUT register
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 8
     - rings, two per port
     - 685.5 x 219.8
     - 6.56 ns
     - 1.55 ns
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - microcode
     - 784.5 x 118.8
     - 5.15 ns
     - 3.03 ns
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - connection table
     - 784.5 x 191.3
     - 6.42 ns
     - 1.69 ns

The access times are those of the slow-corner Liberty views with a light load
on DOUT. A ring read leaves 8.695 - 0.261 - 6.56 x 1.05 = 1.55 ns for wire and
setup (period, less the setup uncertainty, less the access time with 5% OCV).
Every DOUT therefore goes straight into a register placed under the macro's
pins, with no logic between. A_DLY and B_DLY are tied to 1, as the macros
require. The BIST inputs are tied inactive (BIST_EN at 0) and the byte masks
are all ones. Only the addressed ring macro gets a read enable.

Size and floorplan
------------------

Size is the logic cell count of the synthesized netlist. The estimate before
synthesis was about 31,500 cells, with mac_match the largest unit at about 480
cells per entry. MATCH_ENTRIES (12 to 20 are accepted) was set after the first
synthesis to come nearest to 32,000. That synthesis gave 32,052 logic cells
with 16 entries, and each entry costs about 460 cells, mostly its
configuration flops in reg_file, so 16 is kept. The counts by unit are in the
runs folder. The table below is the estimate before synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, estimate
   * - four ports (port_rx 900, port_read and port_monitor 500 each)
     - 5,600
   * - read_ctrl, field_extract, csum_check
     - 4,000
   * - mac_match, 16 entries
     - 7,700
   * - branch_unit
     - 2,400
   * - conn_lookup, desc_build and FIFOs
     - 4,000
   * - axil_slave, reg_file, counters, readback
     - 7,500
   * - clock_reset
     - 300

Die size
~~~~~~~~

The core is sized so that the macros and the scan-replaced cells fill 52% of
it at the start of placement, with a width to height ratio of 1.5. With A_M
the macro area and A_C the standard-cell area of the scan-replaced netlist,

* core area = (A_M + A_C) / 0.52
* height = sqrt(core area / 1.5), width = 1.5 x height

A_M is 1.448 mm2 (eight ring macros of 0.1507 mm2 each, the microcode macro
of 0.0932 mm2 and the connection macro of 0.1501 mm2). A_C comes from the
synthesized netlist after scan replacement, and you refresh the core from it
whenever the netlist changes. Before synthesis the estimate was about
0.72 mm2 (about 7,000 flops give about 0.62 mm2, and scan replacement adds
about 0.1 mm2), for a core of about 4.17 mm2. The synthesized netlist has
8,084 flops and 0.737 mm2 of cells after scan replacement, which gives a core
of 4.206 mm2, 2517.60 x 1670.76 um on the site grid, and a die of
2537.76 x 1693.44 um. The outline was then fixed at a core of 2518.08 x
1670.76 um and a die of 2538.24 x 1693.44 um, which every release keeps with
its pins, and the floorplan stage reports the utilization that the netlist
gives in it. Release 1.2.1's netlist (8,127 flops, 0.748 mm2 of cells after
scan replacement) starts placement at 52.2%, within the floorplan check's
52 +/- 0.5%.

Regions
~~~~~~~

The rings fill the west side in two columns, one row of two macros per port.
Macro pins are on the bottom edge in R0. The macros of ports 0 and 2 are
placed R0 and those of ports 1 and 3 MX, so that each pair of ports faces one
channel, which holds its front ends and read sides. The engine fills the east
side. The table is for the estimated core. When the core height changes, the
macro rows keep their size and channels A and B take the difference.

.. list-table::
   :header-rows: 1

   * - Region (core coordinates, um)
     - Contents
   * - x 0 to 1400, y 1450 to 1670
     - port 0 macros, R0, pins facing south
   * - x 0 to 1400, y 1130 to 1450
     - channel A, port_rx and port_read of ports 0 and 1
   * - x 0 to 1400, y 910 to 1130
     - port 1 macros, MX, pins facing north
   * - x 0 to 1400, y 760 to 910
     - routing channel between the macro backs
   * - x 0 to 1400, y 540 to 760
     - port 2 macros, R0, pins facing south
   * - x 0 to 1400, y 220 to 540
     - channel B, ports 2 and 3
   * - x 0 to 1400, y 0 to 220
     - port 3 macros, MX, pins facing north
   * - x 1330 to 1400, y 880 to 900
     - clock root at the middle of the gated tree's sinks, with the hub west
       of it: the three trunk gates and every free-running flop but
       s_axil_phase
   * - x 1440 to 2500
     - engine, with ucode_ram flush north (R0) and branch_unit under its
       pins, conn_ram flush south (MX) and conn_lookup over its pins,
       read_ctrl on the west side at mid height, the chain in the middle,
       desc_build, axil_slave and reg_file at the east edge

Each regional reset flop is placed in its own region (channel A, channel B,
the chain, and the lookup and output). The CI floorplan check holds the placed
design to the 52% utilization, the pin sides and the macro orientations given
here.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - rx_clkN and miiN_*, north to south in port order, each port beside its
       channel
   * - east
     - m_axis_pl_*, m_axis_desc_*, s_axil_*, s_axil_phase
   * - north
     - clk_core, rst_n, test_mode, scan_en, above the clock root
   * - south
     - scan_in, scan_out

Power grid
----------

The standard cells are fed by Metal1 rails, joined by via stacks to the
TopMetal1 straps, which run upright every 75.6 um for each net. Metal5
stripes, 1.6 um wide, run across the core over one VDD rail and the VSS rail
above it every 20 rows (75.6 um). Each stripe lies exactly over a rail of its
own net, so it meets that rail's via stacks at every TopMetal1 strap of the
net, and carries current between the straps alongside the rail. The other
net's stacks lie on rails 3.78 um away and stay clear of it. Metal5 stripes
also run across every SRAM, 2 um wide every 20 um, where they cross the
macros' upright Metal4 supply pins and join TopMetal1. TopMetal1 and
TopMetal2 straps carry the supply over the block, and the block's supply
pins are the TopMetal2 straps. VDDARRAY of each macro joins VDD. Signals are
routed on Metal2 to Metal5. Static IR drop must stay within 3% of the supply
on each rail.

Idle power
----------

Standard-cell power with the links up and no traffic must be at most 20% of
the power at full load (four ports at line rate with 64-byte frames). Let A be
the idle power and T the power that traffic adds. A <= 0.2 (A + T) gives
A <= T / 4, so the always-on logic must stay below a quarter of what traffic
adds.

At full load traffic is sparse. A 64-byte frame with preamble and gap is 84
byte times, 6.72 us on one port, so the four ports deliver one frame every
1.68 us, or 193 core cycles. The engine streams for 19 of them, and with drain
and wake-up the gated tree runs about 13% of the time. Full-load power is
therefore dominated by logic that also runs at idle, and the design keeps
that logic small:

* Eight flops run on clk_free, all in clock_reset. Global placement moves
  seven of them beside the clock root, and the trunk gates with them.
  s_axil_phase stays at its AXI4-Lite port, where its output had 0.40 ns of
  slack in run D. At the root, a trial left it 0.12 ns after the repair that
  follows the trees, and it was not routed. The port
  monitors, with the wake-up synchronizers, run on clk_slow, which passes
  every fourth clk_core pulse, so their 92 flops toggle at a quarter rate.
* port_rx keeps its frame registers behind one clock gate that is open only
  from the preamble until the frame is released, and loads its input
  registers only while rx_dv is high.
* The root gate is closed whenever no frame, link drop, register access or
  busy unit is pending.
* The clk_cfg gate stays closed until an AXI4-Lite valid or a pending response
  opens it.

The idle-power script takes the idle and full-load windows of the workload
run. It estimates the ratio at the first placement and measures it on the
final netlist.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - clocks in ``func``
     - clk_core 8.695 ns, clk_cfg 17.39 ns (edges 1, 2, 5), rx_clkN 39.996 ns
   * - clocks in ``shift``
     - every clock 40 ns
   * - MII inputs
     - 10 ns min, 20 ns max after the rx_clkN pin edge
   * - m_axis outputs and tready inputs
     - 4.3 ns output delay, 3.9 ns input delay, against the mean clk_core
       arrival
   * - s_axil ports
     - 7.0 ns each way, against the mean clk_cfg arrival
   * - every port in ``shift``
     - 40% of the period each way
   * - drivers and loads, both modes
     - inputs driven by sg13g2_buf_4, outputs loaded with 20 fF
   * - uncertainty
     - setup 3% of each period (0.261, 0.522 and 1.2 ns), hold 50 ps
   * - on-chip variation
     - 5%
   * - insertion delay
     - 3.0 ns for clk_core through the root gate, 2.7 ns for every other tree
   * - skew
     - 0.6 ns within each domain
   * - reset pins
     - recovery and removal met at every reset pin, at both corners

The 3.0 ns insertion delay of the gated tree matches the DMA engine that
receives the streams, which is why the stream budgets are taken against the
mean clk_core arrival. The stream registers sit at the east edge and have
4.13 ns (outputs) and 4.53 ns (inputs) left inside the block. The s_axil ports
have 9.87 ns.

The gated core reset must meet recovery at several thousand flops within one
period. Each regional flop drives only its own region, which keeps every reset
net short.

Crossings
~~~~~~~~~

Every crossing between rx_clkN and clk_core goes through sync_2ff, either as
a single bit (link_loss, loss_ack, rx_toggle, frame_open) or as a Gray pointer
(the status write pointer into clk_gated and into clk_slow, the release
pointer into rx_clkN, the overflow count into clk_gated). The two open
flags cross into clk_slow and their echoes back into rx_clkN, each through
sync_2ff. Status entries cross as qualified data. An
entry is read only after the write pointer that covers it has been
synchronized, so it is stable when it is used.

Each crossing is bounded by set_max_delay -ignore_clock_latency of one
clk_core period, with set_false_path -hold. The bound keeps the bits of a Gray
pointer, and an entry and its pointer, within one sampling period of each
other. Clock groups are never used. Paths between clk_core and clk_cfg are
synchronous and are timed as they are, except for the cfg_request_seen
multicycle described under Clocks.

Scan
----

Scan is full scan in sixteen chains, each within one clock domain. Four chains
serve the rx_clkN domains, one serves clk_cfg and eleven serve clk_core. The
chains are stitched by placement, and the two stages of every synchronizer are
kept adjacent in placement and in the chain so that stitching adds no wire
between them. In ``shift`` every clock gate is open through its test enable and
every reset synchronizer is bypassed by rst_n. The clock gates other than the
two on the trunk are inferred in synthesis from register groups with a write
enable (tables, counters, FIFOs and the front-end registers).

Release 1.1 layout change
-------------------------

Release 1.1 is made on the routed 1.0 database by a functional ECO, so the
floorplan, the trees and every wire outside the change stay as signed off.
The patched RTL is synthesized as in 1.0, and its registers are matched with
the database's by instance and output-net names. Each register's data and
reset, and the enable of each clock gate, are compared between the two. A gate
is paired with the database's by the registers it clocks, traced from their
clock pins, because synthesis names the gates it infers. The change reaches
five points in each port: the four overflow_gray registers, whose next state
now steps on a drop or a held refusal, and the enable of the frame-register
gate, which now includes refuse_held. refuse_held is new in each port.

The changed cones are copied into the database, each net reusing a database
net of the same value where one has room for a load, and the gates that the old
cones leave without a load are removed. refuse_held becomes a scan flop. It is
clocked from a leaf of its port's rx_clk_frame tree with fewer than eight
loads, and it joins that port's chain behind a register on the same leaf, so
the new shift path sees no skew. The new cells are legalized with every other
cell locked, and only the nets whose pins changed are routed again.

The bounds of the ECO follow from this patch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - Cells added
     - 100
     - one register and about 20 cells of the next-state and enable cones in
       each port, with a quarter to spare
   * - Cells removed
     - 60
     - the old cones of the four counts and the gate enable, about 13 cells in
       each port, with a sixth to spare
   * - Cells resized or moved
     - 0
     - the patch legalizes new cells only
   * - Nets routed again
     - 350
     - about 240 nets with changed pins or removed, and up to 110 neighbours
       that the router rips up to make room, from a trial on a 1.0 database
       that moved 59
   * - Skew of each clock domain: clk_core through the root gate, clk_core
       free-running with clk_slow, clk_cfg, rx_clk0 to rx_clk3
     - 0.6 ns, and no more than 5 ps above the start
     - the ECO adds no sink to clk_core, and one sink to each rx_clk tree
   * - Hold of each path group in func and shift, fast corner
     - 0, and no more than 5 ps below the start
     - the new scan link sits on one leaf
   * - Setup of each path group in func and shift, slow corner
     - 0
     - the nets that the router moves can reach any path, and shift them by
       tens of picoseconds where the MII domains have about 20 ns to spare

The stage compares each of these figures on the start database and on the
ECO database, measured the same way, and stops if any of them is past its
bound or cannot be measured.

Release 1.2 implementation
--------------------------

Release 1.2 has the function of release 1.1 and is built again from synthesis
to the filled GDS, with the flow changes below: the trees' buffers, the
clock wire model, the hold repair into clk_cfg, the shift-mode hold margin,
the scan-stitching order and spare cells. Its figures are in
``runs/release_1_2.rst``; release 1.1's are in ``runs/eco_release.rst``.

Power: where it goes in run K
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` (``scripts/power_breakdown.py``) times the final
netlist with its extraction at the typical corner, with the activity of the
idle-power script's two windows, and sorts every cell's power by clock domain
and kind. Its sum matches OpenSTA's total within 0.5%. On run K, release
1.1's layout (mW, standard cells, SRAMs left out as in the idle ratio):

.. list-table::
   :header-rows: 1

   * - Part
     - Full load
     - Idle
   * - clk_core gated tree, delay chains (127 buffers)
     - 0.414
     - 0 (stopped)
   * - clk_core gated tree, leaf buffers (1,543)
     - 0.504
     - 0 (stopped)
   * - clk_core gated tree, other buffers (371)
     - 0.489
     - 0 (stopped)
   * - clk_core gated tree, clock gates
     - 0.081
     - 0 (stopped)
   * - clk_core gated tree, dummy loads (238)
     - 0.086
     - 0 (stopped)
   * - clk_core gated tree, register clock pins
     - 0.049
     - 0 (stopped)
   * - clk_core trunk to the root gate
     - 0.053
     - 0.053
   * - free-running clk_core and clk_cfg (the repeater of s_axil_phase's
       clock, a buf_16, 0.036)
     - 0.117
     - 0.117
   * - clk_slow tree
     - 0.072
     - 0.072
   * - rx_clk0 to rx_clk3 trees
     - 0.85
     - 0.22
   * - registers
     - 1.173
     - 0.253
   * - logic
     - 0.185
     - 0.013
   * - hold cells
     - 0.020
     - 0.006
   * - repair buffers (s_axil_phase's path 0.048 of the idle figure)
     - 0.174
     - 0.048
   * - total
     - 4.263
     - 0.789

Clock trees take 2.71 mW (64%) at full load and about 0.47 mW (59%) at
idle. 2,363 of the gated tree's 2,419 leaf and branch buffers were buf_16,
whose input and internal power dominate, for a median leaf load of 29 fF
(edges of 23 ps against the limit of 150 ps); each leaf drives 4.2 sinks on
average, held below the fanout limit of 8 by the cluster diameter of 60 um.

Recovery plan, each item with the saving expected from the breakdown
(full load / idle, mW), and what was done:

.. list-table::
   :header-rows: 1

   * - Item
     - Expected saving
     - Done
   * - Tree buffers sized to their loads: buf_8 for root, branch, leaf and
       sink-cluster buffers in every tree in place of buf_16
     - 0.9 to 1.0 / 0.06 to 0.09 (the rx, clk_slow and free-running trees
       run at idle)
     - yes; in a trial on the same placement the clock cells' power at full
       clock activity fell from 13.4 to 9.0 mW and their area from 112,500
       to 60,000 um2, with skew 0.423 ns
   * - Delay chains that balance near branches against far ones in the gated
       tree: the builder's wire model over-delays near branches (section
       clk_core skew below); with clock wires estimated as Metal4 fewer
       delay buffers are needed
     - 0.31 / 0 (stopped at idle)
     - yes, by the wire model; the chains stay, built with buf_8
   * - Leaf clustering to more sinks a leaf (4.2 now, limit 8)
     - 0.17 / 0
     - no: a wider cluster diameter lengthens leaf wires, and the trial
       budget went to the two items above
   * - Non-default rules on the trees
     - 0 / 0
     - no change (they cost wire spacing, not power)
   * - Downsizing data cells with setup slack
     - 0.016 / 0.003
     - no: the saving is under 0.5%, and it would reach s_axil_phase's path
   * - Dummy loads that the builder adds for balance
     - 0.066 / 0
     - no separate change; they follow the buffer sizes
   * - Hold cells that only the two-corner view needs (section Hold cells
       into clk_cfg below)
     - under 0.02 / under 0.006
     - yes

The idle saving is the smaller one, since every gated tree and all data logic
stop at idle. Savings at full load alone raise the ratio: full load 10% below
run K (3.837 mW) with run K's idle power gives 0.2056. The buffer sizes are
the only item above that also cuts idle power, in the trees that run at idle
(rx_clkN, clk_slow, the free-running clocks and the trunk), so the ratio is
kept by them.

Result on run P, the release 1.2 build (``runs/release_1_2.rst``): full load
3.495 mW (18.0% below run K), idle 0.750 mW (5.0% below), ratio 0.2145,
over the limit of 0.20. The estimate above was wrong at idle: of the trees
that run at idle only the MII trees are built with the tree builder's buffer
list, while the trunk, the free-running and the clk_slow trees are the
flow's own group trees, already sized down, and did not change. The parts
that a second attempt would take, from run P's idle window: the free-running
branch to the s_axil_phase register at its east port (0.063 mW, and 0.037
mW in the register's output path), the MII trees' delay chains (0.075 mW)
and the clk_slow tree (0.074 mW); 0.051 mW less at idle gives 0.20, and
0.068 mW gives 0.195.

Second attempt: s_axil_phase at the hub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run P's idle window put the largest part that the flow controls on one
signal. s_axil_phase toggles in every clk_core cycle, and its register sat at
the AXI4-Lite port on the east edge while its four loads (quarter,
slow_enable, cfg_request_seen, cfg_enable) and its own toggle gate lay at
the hub, a millimetre west: the clock branch to the register drew 0.063 mW
at idle (a buf_16 long-wire repeater 0.035 mW), and the output's buffers,
to the port and back to the hub, 0.046 mW. The second attempt keeps the
register at the hub and sends only its output across the core, as data at
half the clock's rate, with these flow changes (the trials behind each are
in ``runs/release_1_2.rst``, section Second attempt):

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - Global placement moves s_axil_phase's register to the hub with the
       other free-running registers, and with them every gate of
       clock_reset that feeds their data or enable and the placer's buffers
       on their outputs
     - moved alone, the register left its gates 500 to 1,100 um east, and
       the placer's buffer at the port fed the hub's gates, a 2 mm round
       trip
   * - The register's clock leaf leads the rest of the free-running tree by
       0.5 ns (three delay cells on the other branch), and sign-off lists it
       under ``[[timing.offset]]``
     - the output wire's delay is taken off the clock; the lead is bounded by
       the free-running domain's skew target
   * - One more delay cell behind the clk_cfg gate
     - the output is timed against clk_cfg's mean arrival; the cell gives it
       about 0.2 ns and runs only while clk_cfg does
   * - A buf_16 every 450 um from the hub to the port buffer, which becomes a
       buf_4
     - a buf_8 every 250 um took 1.11 ns from the register's output to the
       port, two buf_16 0.76 ns
   * - Each setup repair times clk_cfg with the slow corner's own source
       latency
     - the two-corner session read s_axil_phase 1.0 ns worse than the slow
       corner alone, and its repair strung buf_16 on the wire
   * - The clk_core trunk takes a buf_8 every 450 um, two in place of three
     - the trunk runs at idle; its three buffers drew 0.053 mW
   * - The free-running root is downsized with its tree
     - a buf_8 beside its two loads

Not done: downsizing the trunk to the free-running tree's edge target, which
made every clk_core tree 0.25 ns later in a trial of the tree stage, more
than the gated tree's insertion target leaves.

Result on run W, the release 1.2 build (``runs/release_1_2.rst``, section
Run W): full load 3.408 mW (20.1% below run K), idle 0.664 mW, ratio
0.1948, within the limit of 0.20 and the aim of 0.195. At idle the
free-running trees fell from 0.115 to 0.043 mW and the trunk from 0.053 to
0.038 mW; s_axil_phase's output path costs about what it did in run P, now
as data. s_axil_phase signs off at +0.779 ns (output hold +0.149 ns), the
free-running domain's skew is 0.485 ns with the register's lead, and setup
between registers is +0.478 ns. A stage after the repair after routing
repairs hold on the extraction: a delay cell goes ahead of every endpoint
under 25 ps of fast-corner hold slack, timed one mode and one corner a
session as sign-off times it. Scan data pins take it unconditionally, since
they move only at the shift rate; any other endpoint takes it only with at
least 1.0 ns of slow-corner setup slack in both modes (a dlygate4sd1 adds
0.2 to 0.35 ns there), and the stage stops on one with less. Run W's first
sign-off run found a scan data pin 4.7 ps short, and run Y's hold stage met
the D pin of reg_wdata[0] in axil_slave at +20 ps, behind an AXI4-Lite
input with 9.19 ns of setup slack.

Clock trees
~~~~~~~~~~~

The tree builder takes sg13g2_buf_8 for every buffer (``-buf_list``,
``-root_buf`` and ``-sink_clustering_buffer``). Trials on one placement
(run L's), measured at the tree stage, slow corner:

.. list-table::
   :header-rows: 1

   * - Trial
     - Gated tree arrivals (ns)
     - Skew (ns)
     - Clock cells at full activity (mW, typical)
   * - buf_16, platform clock wire (as run K)
     - 2.452 to 2.970
     - 0.518
     - 13.38
   * - buf_8 except the root (buf_16), platform wire
     - 2.586 to 3.039
     - 0.453
     - 11.98
   * - buf_4 sink clusters, platform wire
     - up to 3.121
     - rx_clk3 0.662
     - 11.64
   * - buf_16, Metal4 wire model
     - 2.386 to 2.677
     - 0.292
     - 13.15
   * - buf_16 root, buf_8 elsewhere, Metal4 wire model
     - 2.549 to 2.871
     - 0.321
     - 11.77
   * - buf_8 everywhere, Metal4 wire model (chosen)
     - 2.538 to 2.961
     - 0.423 (rx trees 0.342 at most)
     - 9.03

The chosen tree spends 0.13 ns of skew and 0.3 ns of insertion against the
buf_16 tree for 4.4 mW less power in the clock cells at full clock activity,
and stays inside 0.6 ns and 3.0 ns. buf_4 sink clusters broke rx_clk3's skew
limit.

clk_core skew
~~~~~~~~~~~~~

In every 1.0 build clk_core's skew through the root gate was 0.569 to 0.583
ns. In run I the latest sinks (2.60 to 2.62 ns) were the registers behind
gates next to the root, u_reg_file's, reached through chains of four buf_16
delay buffers; the earliest (2.05 ns) were port_read's registers of port 3,
1,565 um away. The tree builder estimates clock wires with the platform's
clock resistance, about four times that of the routed wires (extraction of
run I), so it took the far branches for up to 0.37 ns slower than they came
out and delayed the near ones to match. After routing the near gates came
last and the far ones first. The repair after the trees shifts every sink
alike, so the error stays. The flow now estimates clock wires before routing
with Metal4's resistance and capacitance; timed so, run I's sinks followed
their extracted arrivals within 17 ps (one standard deviation), and the
prediction for run I's routed tree was about 0.49 ns of skew with 13 fewer
delay buffers.

Hold cells into clk_cfg
~~~~~~~~~~~~~~~~~~~~~~~

Run G had 263 hold cells into clk_cfg, 239 of them with over 0.6 ns of
fast-corner slack when timed with the fast corner alone. Two causes:

* At global route the clock net behind u_cfg_gate was estimated at 200 fF
  where extraction gives 117 fF. The platform's layer capacitances do not fit
  the trees' wires under their non-default rule (Metal3 1.60 times too high,
  Metal5 0.76 times too low against extraction), and global route adds about
  1.3 for long nets: 1.79 times in all. Clock nets at global route now take
  layer capacitances fitted to run I's extraction (per um: Metal2 1.433e-4,
  Metal3 1.145e-4, Metal4 1.426e-4, Metal5 1.132e-4 pF, scaled 1.12 at the
  slow corner and 0.88 at the fast one, as the signal layers).
* clk_cfg is generated from clk_core behind a gate. With both corners in one
  session its source latency is one pair, the fast corner's minimum (0.42 ns)
  and the slow corner's maximum (1.45 ns), so fast-corner hold into clk_cfg
  was timed against a capture edge a whole slow-corner latency late. Each
  hold repair now sets clk_cfg's source latency to the fast corner's own
  value for the repair and restores it after; the spread between the two is
  added to the clk_cfg-to-clk_core setup uncertainty for that time, so no
  setup path is spent by the repair.

On run I's trees the repair then put 19 hold cells into clk_cfg (193 before),
none with over 0.6 ns of slack, and s_axil_phase's slack was unchanged. No
delay cell is placed on s_axil_phase, and the flow does not downsize.

Shift-mode hold margin
~~~~~~~~~~~~~~~~~~~~~~

The flow's sessions now constrain shift-mode MII inputs as sign-off does:
each rx_clkN input is timed against the register that sign-off takes as the
reference, the one whose fast-corner arrival is nearest the tree's mean.
``scripts/hold_gap.py`` tables the repair session's own slack against
sign-off's at sign-off's worst endpoints, at global route and on the
extracted wires. On run I:

.. list-table::
   :header-rows: 1

   * - Mode and endpoints
     - Global route against sign-off
     - Extracted against sign-off
   * - ``func``, worst hold endpoints
     - about 8 ps harsher
     - within 1 ps
   * - ``shift``, MII inputs
     - 82 to 112 ps kinder
     - within 1 ps

At global route the input buffers' nets read about twice their extracted
capacitance (77 fF for 40), and the rx trees' arrivals move, so the global
route session reads shift hold at the inputs far kinder than sign-off. The
shift-mode inputs therefore ask for 100 ps beyond the repair's 30 ps: the
largest gap (112 ps) less the 30 ps margin, plus the 10 ps bar and the 5 ps
spread between builds, rounded up. ``func`` keeps 30 ps, since its gap is on
the safe side.

Spare cells
~~~~~~~~~~~

Spares are added after global placement and before scan stitching
(``flow/scripts/spare_cells.tcl``). Each cluster holds the gates that the
release 1.1 change used in a port (3 nand2, 2 o21ai, 2 inv, nand3, nor2,
a21oi, mux2, xnor2), a buf_2 for hold and drive fixes, its own tielo and
tiehi, and scan flops (sg13g2_sdfrbpq_1). Each unit of 400 logic cells or
more gets about one cluster per 1% of its logic cells, spread along where its
cells lie, and axil_slave gets one for clk_cfg: 28 clusters, 364 gates and 33
flops, 1.26% of the 31,509 logic cells, 5,804 um2.

* Gate inputs are tied low, outputs are open, and the gates are dont_touch.
  The flow releases them only while the resizer splits tie nets, as it does
  the RTL clock gates, and holds them again before saving.
* Flops are scan flops on their domain's gated clock: a port's under its
  frame gate (two a port), axil_slave's under the clk_cfg gate (two) and the
  rest under the root gate (23). Data is tied low and reset tied inactive.
  Stitching chains them and the tree builder counts them against the
  fanout limit of 8. They are left free, as the tree builder stops on a
  dont_touch flop.
* Cost: their clock pins sit under gates, so at idle they draw leakage
  only; at full load their clock pins toggle while their gate is open. The
  measured figures are in ``runs/release_1_2.rst`` (row spares of the power
  breakdown).
* The floorplan check counts them (0.8 to 1.5% of the logic cells), checks
  their ties, open outputs, dont_touch and clocks, and gives utilization
  with and without them. ``make spare-list`` writes every spare of the
  final database with its kind, place, the gate whose tree serves it, and
  the nearest leaf net with its driver, distance, loads and whether it has
  room under the fanout limit, into ``runs/spare_cells.tsv``.

A metal-only ECO that needs a new register takes a spare flop on the right
domain's gated clock: its clock pin stays on its leaf, so the leaf's load
and the tree's balance are those that were signed off. Its scan input and
output stay in their chain: the ECO disconnects only D (and RESET_B where
the register has a reset), and the flop keeps shifting in its place, one
more scan bit whose function the test patterns are made for. A register on
another domain than any nearby spare, or one that must sit on a given leaf,
needs a new cell and is no metal-only change.

Release 1.2.1
-------------

Release 1.2.1 is a new implementation of release 1.2's function with seven
repairs in the RTL, from synthesis to the filled GDS. What you see at the
ports is stated in Naos-PPE interface, and Naos-PPE integration,
section Release 1.2.1, lists it. The repairs are:

* port_rx opens a frame at the edge that samples its start delimiter, and a
  frame that starts behind one still to be committed takes the second open
  flag, so a clock stop drops and counts every frame that was receiving
  (section Port clear on link loss).
* rx_er with rx_dv on a preamble nibble or on the delimiter marks the frame
  with a bad FCS.
* conn_lookup no longer locks the table from a tracked lookup's read until
  its write-back, so no register access waits for a stream (section Host
  access to the SRAMs).
* csum_check reads both sums as bad when the IPv4 header runs past the
  stored bytes.
* desc_build's payload-offset assertion is disabled across a reset, since
  the gated clock stops while rst_n is low.

The implementation keeps release 1.2's flow, outline, pins and constraints,
with these changes:

* clk_core's skew is judged over all of its sinks, gated and free-running
  together (``scripts/clock_tree_report.tcl``). s_axil_phase's register
  leads the other free-running registers by 0.2 ns in place of 0.5 ns, and
  the free-running and clk_slow trees are delayed to 0.35 ns under the
  gated tree's latest sink (at most 2.5 ns) in place of 0.45 ns (at most
  2.35 ns). Run W's register came 0.743 ns before the gated tree's latest
  sink, where the limit is 0.6 ns.
* The repair after the trees legalizes and saves its database, and
  ``optimize_mirroring`` runs in a one-thread session of its own that reads
  that database (``flow/scripts/mirror.tcl``). In the repair session the
  command broke a tie between two nets of equal length in an order set by
  memory addresses, and the stage gave either of two layouts from one input
  (run Y against run W).
* The MII trees' delay chains and register branches stop within 0.15 ns of
  their reference in place of 0.05 and 0.06 ns. Most of them run while the
  block is idle, and the repair's new free-running registers cost about
  0.033 mW there (``runs/release_1_2_1.rst``).
* Where a slow clock edge remains at a driver that is already a buf_16, the
  repair after routing moves the driver's registers over 150 um away onto a
  buf_8 at their centroid and routes the two nets again.
* The floorplan keeps the outline fixed at RTL freeze (section Die size).
* The release 1.3 ECO below is not part of the build.

Release 1.2.2
-------------

Release 1.2.2 is a new implementation of release 1.2.1 with two more repairs
in the RTL, from synthesis to the filled GDS. The ports, registers, formats
and ID are those of release 1.2.1, and Naos-PPE integration, section Release
1.2.2, lists what you see at the ports. The repairs are:

* port_rx returns the synchronized loss as loss_ack again, and port_monitor
  does not count a frame again that an earlier loss counted until it has
  seen that frame's open flag low (section Port clear on link loss). Release
  1.2.1's acknowledge waited for both open flags to be clear, which added one
  or two edges to the window after a restart in which a frame is ignored.
* csum_check reads the L4 sum as bad when the UDP or TCP checksum field is
  not all in the stored bytes, and gives a segment length of 0 when the TCP
  data offset lies past them (Naos-PPE interface, section Checksum unit).

The implementation keeps release 1.2.1's outline, pins and constraints,
with these changes to the flow:

* The global route stage takes out chains of four or more rebuffer cells
  that its setup repair leaves, and repairs again without new buffers.
* The hand-built clk_slow and free-running trees join a group of fewer than
  eight sinks to the nearest group of eight or more (up to 64 sinks), in
  place of a chain and delay cells of its own that run while the block is
  idle.
* A stage after the hold repair (``flow/scripts/setup_eco.tcl``) times the
  routed database at the slow corner, on the extraction with its
  capacitance scaled by 1.12 as in sign-off's slow view, and gives each
  cell on a path under 0.05 ns of setup slack whose output edge is over
  0.3 ns the next drive strength of its function. Only those cells move,
  and only their nets are routed again.
* The same stage puts an and2 with scan_en ahead of s_axil_phase's scan
  link. The register toggles at every clk_core edge, and the link's hold
  cell then runs only in shift.

Release 1.2.3
-------------

Release 1.2.3 is release 1.2.2's RTL, outline, pins and constraints,
implemented again from synthesis to the filled GDS with antenna diodes at
the SRAM pins and an antenna repair from a stricter copy of the kit's
antenna deck. Nothing changes at the ports, and the ID stays 0x4E505001.

The kit's SRAM abstracts give each signal pin a gate or diffusion area and
the macro's own metal, all on Metal2, the pin's layer, and check_antennas
judges the routed wires with those. It does not see where inside the macro
a gate or a driver joins the pin, and a driver or diode protects a gate only
from the metal that joins them. In the GDS a net across an SRAM's edge can
then break the technology LEF's cumulative ratio of 200 while check_antennas
passes: behind an input the SRAM's own wire takes up to 41% of the limit,
and a gate that an SRAM output drives can carry the whole route above the
layer that joins the driver. The kit's KLayout antenna deck passes most of
these, since it judges a gate against the with-diode ratio (20,000) wherever
its net holds any diffusion, however high up the diffusion joins.

The flow changes are three. The first two place diodes at the SRAM pins
(``flow/scripts/macro_diodes.tcl``):

* Before global placement, an sg13g2_antennanp goes on the free sites
  nearest to each of the 3,062 SRAM inputs but the 18 clock pins, on the
  pin's net, FIRM so that no later legalization moves it. The enable,
  address, data, mask, delay and BIST inputs all get one, tied or not.
* At global route, once the trees are built and the repairs have placed
  their cells, each SRAM clock pin and each standard-cell input that an
  SRAM output drives gets one the same way, as does any SRAM input whose
  net the repairs changed. The tree builder's latency balancing stops with
  a segmentation fault on a clock net that holds a diode, and the A_CLK
  nets of run AJ's tree stage run 150 to 220 um from their receive-clock
  delay buffers, so the clock pins keep theirs. The repair after routing,
  the hold stage and the setup stage do the same for any such pin that
  their edits leave without one, and hold those diodes in place while they
  legalize their own cells. A diode serves one pin and must lie within
  40 um of it (Manhattan, pin to pin); the global route and final stages
  stop on a pin without one (``reports/sram_diodes.txt``).

The third repairs what the strict deck below still marks
(``flow/scripts/antenna_eco.tcl``, stage ``5_6_antenna_eco``).
check_antennas takes a driver's diffusion as protecting its whole net, so a
gate whose own stretch of wire reaches its driver only through a higher
layer passes it: in run AJ's GDS, a buf_2 input in the port 0 ring had
210 um2 of Metal2 per um2 of gate that reached its driver only through
Metal4 (220.9 against 200). The stage streams the routed database, runs the
strict deck on it, and puts a diode on the free sites beside each marked
gate's pin, then routes those nets again. For a gate inside an SRAM it takes
the SRAM input whose net holds that gate in the SRAM's own layout
(``scripts/sram_pin_probe.py``): run AJ's two microcode SRAM markers lie
behind A_ADDR[3] and A_ADDR[4], about 20 um from the pins nearest to them.
A pin that already has a diode within 5 um (an SRAM pin, within 40 um) gets
no second one. The stage ends once the deck marks nothing, once a round adds
no diode, or after three repairs (``reports/antenna_eco.txt``).

The sign-off command runs a stricter copy of the kit's antenna deck on the
final GDS as one of its own decks (``[decks] own``; items
``own/antenna_strict/RULE``), so that each marker fails its drc check.
``scripts/strict_antenna_deck.py`` writes the copy from the kit's deck when
``make signoff`` starts: every gate is judged against the without-diode
ratios, and a layer's metal or vias count only where the gate's net, as
built up to that layer, holds no diffusion of over 0.16 um2. ``make
antenna-gds-selftest`` (in CI) runs the copy on a small layout of its own
and passes only if it marks a gate with 80 um of Metal1 and a gate whose
diode only Metal2 joins, which the kit's deck passes, and not a gate with
60 um or one whose diode joins on Metal1.

Release 1.3 function change
---------------------------

Release 1.3 gives a frame whose program arms no rule the verdict in
DEFAULT_VERDICT, CTRL bits 19:16, where release 1.2 gives 0, and its ID
reads 0x4E505002 (Naos-PPE interface, section Release 1.3 changes). The
change was planned as a metal-only ECO on release 1.2's layout, and it is
not part of release 1.2.1 or 1.2.2. Its patches in ``eco/``, its sign-off
configuration ``signoff/naos_ppe_eco.toml`` and the stage's scripts in
``flow/eco13`` are kept as they ran at commit 2cae317, on release 1.2's
sources and database, with the make targets of that commit. The build and
continuous integration no longer run them. The change is carried by three patches in
``eco/``, on the RTL, the testbench and the reference model. ``make
eco-sources`` applies them to a copy in ``build/eco/src``, which also holds
the case files, and ``signoff/naos_ppe_eco.toml`` runs the sign-off command
on that copy through ``eco/design.json``.

The RTL patch is kept to what a metal-only ECO on the spare cells can
carry, since every register that it changes costs spare gates:

* reg_file holds the four bits in cfg_default_verdict, written in the branch
  that writes RUN and START_PC, reset with them, read back at bits 19:16 of
  CTRL and brought out as a port. ID_VALUE is 0x4E505002.
* naos_ppe wires cfg_default_verdict to desc_build.
* desc_build loads cfg_default_verdict into its verdict register, where it
  loaded 0, when no rule is armed.

The new registers are clocked under the root gate, as reg_file is, where
23 spare flops sit. The verdict register samples cfg_default_verdict in the
cycle before edge N + 5, and CTRL takes a write four edges after the
clk_cfg edge that accepts it, which gives the outcome of a write at a
frame's verdict edge in Naos-PPE interface, section Where requests meet.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command accepts twelve bench runs, and release 1.2 has twelve.
The new checks are therefore steps of the registers and resets runs, whose
expectations change with the patch anyway. The other ten runs are unchanged.

.. list-table:: Changed expectations
   :header-rows: 1

   * - File
     - Run or test
     - Release 1.2
     - Release 1.3
   * - tb/naos_ppe_tb.sv, ID_VALUE
     - registers (reset values, after a write, unaligned read, after a quiet
       spell) and resets (after rst_n)
     - 0x4E505001
     - 0x4E505002
   * - tb/naos_ppe_tb_runs.svh, CTRL writable bits
     - registers: pattern pass 0, pattern pass 1, write of all ones
     - 0x0000FF01: 0x00008600, 0x00000C01, 0x0000FF01
     - 0x000FFF01: 0x00038600, 0x000A0C01, 0x000FFF01
   * - model/naos_program.py, ID_VALUE
     - test_id_carries_the_revision
     - 0x4E505001
     - 0x4E505002
   * - model/naos_model.py, CTRL write
     - test_ctrl_writable_bits
     - keeps 0x0000FF01
     - keeps 0x000FFF01
   * - model/naos_model.py, VERDICT with no rule armed
     - test_default_verdict_without_rule, every case in tests/cases
     - 0
     - DEFAULT_VERDICT (0 in every case)

.. list-table:: New steps
   :header-rows: 1

   * - Run and step
     - What it checks
   * - registers, default verdict
     - DEFAULT_VERDICT 0, 15, 6 and 9 in turn, with six frames on every port
       in each round: frames without a rule alternate with multicast frames
       that branch to a word arming a rule whose verdict is the complement
       of the default (0 under 15). Every descriptor is compared whole, and
       CTRL is read back in each round.
   * - registers, CTRL written at a frame's verdict edge
     - twelve lone frames of 15 and 16 words on port 0, each with a write of
       a new default whose CTRL update falls from two edges after to three
       edges before the frame's verdict edge, twice at each offset. An update
       at the verdict edge or later must leave the frame the old value, and
       an earlier one must give it the new value. The step fails when no
       update fell on a verdict edge or on the edge before one, and a last
       frame must take the final value.
   * - resets, rst_n in mid-traffic
     - DEFAULT_VERDICT 11 while 24 frames stream. The frames delivered
       before rst_n must carry verdict 11, and CTRL must read 0 after it.
   * - model tests in the patched copy
     - the 23 tests of release 1.2, the cases regenerated by the patched
       model equal to the committed ones, and seven new tests: the default
       verdict without a rule (0, 1, 6 and 15), an armed rule that gives 0
       under a default of 15, CTRL's writable bits, and the ID with its
       revision.

Metal-only ECO of release 1.3
-----------------------------

Release 1.3 keeps every base layer of release 1.2: the function change is
made in Metal1 to Metal4 and Via1 to Via3 alone, on the spare cells that
release 1.2 placed for it (section Spare cells). ``make eco13`` builds it
on the routed, filled 1.2 database, in these steps:

#. The start is checked against release 1.2's record in ``runs/base_1_2``:
   every cell's master, place and orientation, a digest of the fill cells,
   and a digest of the GDS base layers (every layer but the routing metals
   and cuts). A rebuild that took another outcome at the repair after the
   trees (section Repeatability in the run records) differs, and the stage
   stops before any edit. The checked database is ``start.odb``, which the
   frozen check of the sign-off compares the result with. So that a clean
   build reaches that start, the 1.2 build runs the repair after the trees
   again, up to six times (``CTS_REPAIR_TRIES``), until its database
   carries every cell with the master, place and orientation that release
   1.2 had at that stage (``runs/base_1_2/cts_repair_cells.tsv``). The
   stage's scripts are unchanged; only which of the two outcomes of the
   mirroring tie is kept is chosen, and a build that misses it in six
   tries goes on and is refused at the ECO's start.
#. The patched RTL is synthesized as the flow does and compared with the
   start register by register, on random signatures of 4,096 bits, as the
   release 1.1 stage does. Clock gates that synthesis inserted are paired
   by tracing each register's clock, never by name.
#. Each changed register input is rectified: the stage finds the smallest
   set of existing nets (three at most) of which the new function is a
   function together with the old input net, and maps that function onto
   the spare kinds, by search over one- and two-gate networks and by ABC
   with the other cells barred. Of the mappings that fit, it takes the one
   with the fewest gate levels on the register's own path, then the
   nearest spares. A condition of several nets that more than one register
   needs is built once. A net whose loads would pass the fanout limit of 8
   is copied through a spare buf_2 or an inverter pair, and a net that new
   loads reach from more than 150 um is taken from a spare buf_2 beside its
   driver, so that the long branch does not load a driver sized for its own
   net. The changed registers are taken from the least setup slack at the
   start. Once all are mapped, a free buf_2 beside a gate that lies over
   100 um from the register it drives is put between the two, first where
   the estimated slack is least (the start's slack, less 5 ps a micron of
   wire each way and 0.3 ns a gate level, a fit to the first trial, where
   local_read[0] lost 2.27 ns to 340 um of wire on unit drives and one
   level).
#. A new register takes the free spare flop under the root gate nearest
   CTRL's other bits. Synthesis puts CTRL on a clock gate of its own, which
   no spare shares, so the new bits hold their value through their D input
   (a multiplexer from their own output, with the gate's enable as select).
   D and RESET_B leave their ties for the new cone and for CTRL's reset.
   The reset comes from the nearest net of that reset which the registers
   on the same clock take and which has room under the fanout limit of 8:
   run AB put all four new registers on one leaf of the reset tree, which
   then drove nine loads. Clock, scan input and scan output stay as they
   were.
#. Each new gate takes the free spare of its kind nearest the gates and
   registers that it drives, within the distance bound below of each net
   that it joins. The stage stops when no spare fits.
#. Pins are moved in the database. At each pin that leaves a net, the wire
   pieces that led only to it are cut, on Metal1 to Metal4 and within 8 um
   of the pin. A via that stays (beyond that reach, or a Via4, whose mask
   is kept) and would be left with its landing alone on a layer keeps the
   first part of the segment that landed on it, long enough for the
   layer's minimum area (0.144 um2 on Metal2 to Metal4): in run AB such
   landings gave 59 minimum-area markers on Metal2, 14 on Metal3 and 8 on
   Metal4.
#. The new connections are routed in a scratch session read from the DEF,
   on Metal2 and Metal3 with pin access on Metal1. Every other net of the
   block is held as special wiring (run AB held only the nets near the new
   pins, and a branch that ran beyond them crossed nets that the router did
   not see: three shorts and 51 spacing markers on Metal2), and a net that
   gains a pin is held likewise and gets
   a target on the nearest segment of its route on Metal2 or Metal3,
   preferring by up to 150 um the part that reaches its driver below
   Metal4. No Via3 or higher cut is drawn. A branch that meets the held
   route of its own net joins it in the layout, and such reports of the
   scratch router are not violations.
#. The branches are spliced into the database, which must keep every shape
   of every net that the change does not touch, every shape of the
   supplies, and every shape on Via4 and above of the nets it does touch.
   The detailed router's checker then reads boxes around every new wire
   and every cut, on the spliced database and on the start, and a marker
   that the start does not have on the same box counts as a routing
   violation. The antenna rules are then checked. A spare beside a routing violation
   and a target where a branch met another net are left out of the next
   round. A branch of an existing net that breaks an antenna rule joins
   that net on its driver's side in the next round, with the gate placed
   beside the driver, so that the long wire is the new net, which its own
   driver's diffusion guards; a second miss, or a miss on a new net, leaves
   the spare out. Last, every changed endpoint and new register is timed
   in ``func`` at both corners on the spliced database, with the extracted
   capacitance scaled as sign-off scales it (1.12 at the slow corner, 0.88
   at the fast one; run AB's stage read local_read[0] at +0.416 ns on the
   unscaled extraction where sign-off read -0.079 ns). A setup slack under
   0.03 ns or a hold slack under 0.01 ns leaves the spares of its cone out
   of the next round. The slew, capacitance and fanout limits of the whole
   block are read at the slow corner as well, and a pin over a limit that
   was not over it at the start gives its net a buffered copy beside its
   driver in the next round (a net of the database), one copy for each
   gate that reads it (a copy that broke a limit), or leaves out the
   spares on it (another new net). The stage stops after six rounds.
#. Extraction, the open-net and clock-edge checks, timing at both corners
   in both modes, the slack of every changed endpoint and the clock trees
   follow, as in release 1.1, with the stop rule of release 1.2 (section
   Hold cells into clk_cfg), and a comparison with the patched synthesis
   by register, with each new register on its spare flop.

Why Metal2 and Metal3 alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No diode can be added, so the antenna rules must hold through the wiring
alone. A first trial routed up to Metal4 and left 8 gate pins over the
limit of 200 on Metal3 (ratios of 204 to 277): where a branch or a new net
climbs to Metal4 between a new gate and its driver, the gate's Metal3 is
left without the driver's diffusion while Metal3 is etched. The router's
own jumper insertion changed none of those pins. With the branches on
Metal2 and Metal3 every new net reaches its driver below Metal4, and a
branch joins its net where possible on the part of the route that reaches
the driver below Metal4.

Distance bound
~~~~~~~~~~~~~~

A spare gate drives about 4.3 kOhm at the slow corner (sg13g2_nand2_1,
cell_rise from 23 fF to 108 fF), and Metal2 to Metal4 carry about 0.176 fF
a micron, 0.256 fF with the slow corner's scale of 1.456 (wire parasitics
of the flow). Each micron between a spare and what it joins therefore adds
about 1.1 ps at the slow corner. A bound of 1,000 um keeps that under
1.1 ns, and the wire under 0.26 pF, within the cells' 0.3 pF limit with a
few pin loads. The register read-back paths that the ECO touches have
only 1.4 to 2.0 ns of slow setup slack at the start (the verdict inputs
about 4 ns), so the timing check of each round, and not the bound, decides
where slack is short.

Tie nets of the used spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 routed the spares' tie nets before any other pin of the spares
had a net, and their Metal2 runs over the spares' own pins. The first
scratch route left 18 shorts between new pins and the remaining tie wiring
of their clusters. The tie nets that the change cuts are therefore routed
again in full in the scratch session, inside their clusters. This departs
from the rule that no existing wire is ripped up, for those tie nets alone,
and the record lists them. At the next implementation, the spares' tie nets
should be kept on Metal1 or their pins left clear of Metal2.
