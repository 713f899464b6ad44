Naos-PPE interface
==================

This document gives everything that you can see at the ports of ``naos_ppe``:
the signals, the frame format in the rings and on the streams, the register
map, the formats of the tables and of the microcode, the counters, and the
outcome wherever two requests meet on one address or resource. The testbench
and the reference model are written from it. Cycle numbers count clk_core
edges unless a clock is named.

The document describes release 1.2.2. Release 1.3, which adds a default
verdict, is not made, and the text and rows marked "from release 1.3" hold
for that release only. Its changes are listed under Release 1.3 changes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - 115 MHz core clock
   * - rst_n
     - in
     - 1
     -
     - reset of every domain, active low, asserted asynchronously
   * - test_mode
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``
   * - scan_en
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``
   * - rx_clkN (N = 0 to 3)
     - in
     - 1
     -
     - MII receive clock of port N, 25 MHz, may stop
   * - miiN_rxd
     - in
     - 4
     - rx_clkN
     - receive nibble, bit 0 first on the wire
   * - miiN_rx_dv
     - in
     - 1
     - rx_clkN
     - receive data valid
   * - miiN_rx_er
     - in
     - 1
     - rx_clkN
     - receive error
   * - m_axis_pl_tdata
     - out
     - 32
     - clk_core
     - payload word, byte 0 of the word in bits 7:0
   * - m_axis_pl_tkeep
     - out
     - 4
     - clk_core
     - valid bytes of the word
   * - m_axis_pl_tlast
     - out
     - 1
     - clk_core
     - last word of a frame
   * - m_axis_pl_tvalid
     - out
     - 1
     - clk_core
     -
   * - m_axis_pl_tready
     - in
     - 1
     - clk_core
     -
   * - m_axis_desc_tdata
     - out
     - 64
     - clk_core
     - frame descriptor
   * - m_axis_desc_tvalid
     - out
     - 1
     - clk_core
     -
   * - m_axis_desc_tready
     - in
     - 1
     - clk_core
     -
   * - s_axil_awaddr, s_axil_araddr
     - in
     - 16
     - clk_cfg
     - byte address
   * - s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid, s_axil_rready
     - in
     - 1
     - clk_cfg
     -
   * - s_axil_wdata
     - in
     - 32
     - clk_cfg
     -
   * - s_axil_wstrb
     - in
     - 4
     - clk_cfg
     -
   * - s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid
     - out
     - 1
     - clk_cfg
     -
   * - s_axil_bresp, s_axil_rresp
     - out
     - 2
     - clk_cfg
     - OKAY (0), SLVERR (2) or DECERR (3)
   * - s_axil_rdata
     - out
     - 32
     - clk_cfg
     -
   * - s_axil_phase
     - out
     - 1
     - clk_core
     - high in the clk_core cycle that ends with a clk_cfg edge
   * - scan_in
     - in
     - 16
     - chain clock
     - scan chain inputs, unused in ``func``
   * - scan_out
     - out
     - 16
     - chain clock
     - scan chain outputs

The AXI4-Lite port has no PROT signals. clk_cfg is not a port. It is
clk_core divided by two inside the block, and its edges are the clk_core
edges at which s_axil_phase is sampled high. A master on clk_core changes
s_axil inputs only right after such an edge and samples s_axil outputs only
at such an edge.

In ``func`` hold test_mode and scan_en at 0. The scan ports are connected
by scan insertion in the layout, and scan_out is 0 in the RTL.

Frames on the MII ports
-----------------------

Each port receives standard MII: a preamble of 0x5 nibbles, the start
delimiter nibble 0xD after at least one 0x5 nibble, then the frame bytes low
nibble first, while rx_dv is high. A frame ends when rx_dv falls. A nibble
left over after the last whole byte is discarded. A frame in which rx_er is
high for any nibble of its preamble, its start delimiter or its data is
received with a bad FCS.
After a reset of the port, the port waits for rx_dv low before it looks for
a preamble. When rx_dv rises with a nibble other than 0x5, or a nibble other
than 0x5 or 0xD comes before the start delimiter, the port ignores the rest of
that rx_dv pulse, and nothing is received or counted. The port receives every
frame when rx_dv stays low for at least 16 rx_clk cycles between frames, the
least that a standard link delivers. With shorter gaps and preambles the
port can refuse a start delimiter, and it counts that frame as an overflow
drop.

The frame length L counts the bytes from the destination address through the
FCS. The FCS is good when the CRC-32 of IEEE 802.3 over all L bytes leaves
the residue 0xC704DD7B. A frame is a length error when L < 64 or L > 1522.
The FCS is stripped, and the stored byte count is B = min(L - 4, 1520), or
0 when L < 4. Stored frames occupy ceil(B / 4) words.

A frame is dropped at the front end and counted as an overflow drop when,
at its end, the status FIFO holds eight entries, or when at any word the ring
has no free word for it. All 1024 ring words can be in use. A dropped frame leaves no trace in the ring.

A frame whose start delimiter is refused is counted as an overflow drop too.
The port refuses a start delimiter that arrives while one frame waits to be
committed and a second has ended behind it, and it then ignores the rest of
that rx_dv pulse. Only runts sent with gaps and preambles of a few nibbles
come that close.

Words in the ring and on the payload stream
-------------------------------------------

Byte i of a frame (byte 0 is the first byte of the destination address) is
held in word i / 4, bits 8 (i mod 4) + 7 to 8 (i mod 4). The last word of a
frame has tkeep set for its B mod 4 bytes (all four when B mod 4 = 0), and its
unused bytes are zero. A frame has N = ceil(B / 4) words.

Frames that have a good FCS and no length error are streamed on the payload
stream and give one descriptor each. The i-th descriptor belongs to the i-th
frame on the payload stream, whose end is marked by tlast. Frames with a bad
FCS or a length error are skipped without streaming and counted. The two
streams are independent, so either may be ahead of the other.

Frames are taken from the ports in round-robin order among the ports that
have a complete frame waiting, starting after the port that was served last.
Frames of one port leave in the order in which they were received.

Pipeline timing
---------------

Cycle 0 is the cycle whose closing edge, edge 0, samples the address of
word 0 at the ring. Word k is sampled at edge k when there is no backpressure.
The table gives the edge at which each stage is loaded for the last word,
k = N - 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge for word k
     - Edge for the last word
   * - ring address sampled
     - k
     - N - 1
   * - ring data captured at the SRAM pins
     - k + 1
     - N
   * - port select register
     - k + 2
     - N + 1
   * - chain input register and field capture
     - k + 3
     - N + 2
   * - checksum accumulate, unit flags
     - k + 4
     - N + 3
   * - flag snapshot (words k <= N - 6 only)
     - k + 5
     -
   * - checksum fold and compare
     -
     - N + 4
   * - verdict rule applied
     -
     - N + 5
   * - descriptor output register
     -
     - N + 6
   * - payload output register
     - k + 5
     - N + 4

With both streams ready and the FIFOs empty, word k of a frame is loaded
into the m_axis_pl output register at edge k + 5, and the frame's descriptor
into the m_axis_desc output register at edge N + 6. The descriptor therefore
follows the frame's first payload word by N + 1 cycles. An RTL assertion
holds the payload offset of 5.

A frame of N words takes N + 4 cycles at the ring: N word reads and four gap
cycles, during which the next frame is chosen. A frame that is skipped takes
at most one cycle. Skipped frames count as served for the round robin, and
port 0 is served first after reset. No frame is started or skipped while RUN
is 0, so RX_FRAMES, FCS_ERRORS and LENGTH_ERRORS hold, and OVERFLOW_DROPS and
LINK_DROPS count at all times. The figures that the testbench reports are
``frame_overhead_cycles``, the largest count of cycles between the first
payload words of two frames of a burst, minus the first frame's N, and
``verdict_latency_cycles``, the largest count of cycles from edge 0 to the
descriptor's output register, minus N. The first is 4 and the second is 6.

Backpressure
------------

Deasserting m_axis_pl_tready or m_axis_desc_tready never stalls a stage, and
no register access waits for either stream. A word is read from the ring only
when the payload FIFO has a credit for it, and a frame is started only when
the descriptor FIFO has an entry for it. Missing credits make bubbles at the
ring, which travel down the chain. Every unit advances its state only on a
cycle that carries a word, or on one of the four gap cycles. The
classification of a frame, its descriptor and its payload are the same with or
without backpressure.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - PORT
     - receiving port
   * - 12:2
     - BYTE_COUNT
     - stored byte count B
   * - 16:13
     - VERDICT
     - result of the verdict rule, 0 when no rule was armed (DEFAULT_VERDICT from release 1.3)
   * - 17
     - MATCH_HIT
     - some enabled match entry hit
   * - 22:18
     - MATCH_INDEX
     - lowest entry that hit, 0 on a miss
   * - 26:23
     - QUEUE
     - queue of the connection on a connection hit, else the program's queue, else 0
   * - 27
     - IP_CHECKED
     - the program asked for the IPv4 header checksum
   * - 28
     - IP_OK
     - IP_CHECKED and the header checksum is good
   * - 29
     - L4_CHECKED
     - the program asked for the TCP or UDP checksum
   * - 30
     - L4_OK
     - L4_CHECKED and the checksum is good
   * - 31
     - CONN_HIT
     - the connection lookup hit
   * - 32
     - CONN_IN_ORDER
     - CONN_HIT and the sequence number equals the expected one
   * - 40:33
     - CLASS
     - class code set by the program, else 0
   * - 41
     - VLAN
     - bytes 12 and 13 hold 0x8100
   * - 50:42
     - CONN_INDEX
     - connection table index of the lookup, 0 when none was made
   * - 55:51
     - reserved
     - 0
   * - 63:56
     - SEQUENCE
     - descriptor count modulo 256, 0 for the first after reset

Header units
------------

All offsets are byte offsets in the frame. A frame is tagged when bytes 12 and
13 hold 0x81 and 0x00. The effective EtherType is bytes 12 and 13 of an
untagged frame and bytes 16 and 17 of a tagged one, and the VLAN ID is bits
11:0 of bytes 14 and 15 of a tagged frame, 0 otherwise. The IP offset P is 14
untagged and 18 tagged. The IPv4 header is present when the effective
EtherType is 0x0800. Multi-byte values are big-endian.

Field extractor
~~~~~~~~~~~~~~~

Each of the eight fields has an offset O (0 to 127), a length LEN (1 to 4
bytes) and an after-VLAN bit. Its start is O, plus 4 when the after-VLAN bit is
set and the frame is tagged. The field register holds the LEN bytes from the
start, the first byte most significant, in bits 8 LEN - 1 to 0, and zeros
above. A byte is captured only when the control word of the word that holds it
has the field's FIELD_EN bit set. The field register is cleared at the start of
each frame, so bytes that were not captured, or that lie beyond the frame,
read as zero. The tag is detected at word 3, so words 0 to 2 capture an
after-VLAN field from O, and in a tagged frame word 3 clears those bytes.
After word 3 a tagged frame's after-VLAN field holds no byte that lies before
byte 12, so use the bit only for offsets of 8 or more.

Match unit
~~~~~~~~~~

MATCH_ENTRIES entries (16 in this build) each hold a destination MAC address,
a VLAN ID and an EtherType, each with a mask, and an enable bit. Entry e hits
when it is enabled and every masked bit equals the frame's: the destination
address (bytes 0 to 5), the VLAN ID and the effective EtherType. A mask bit of
1 compares that bit. The lowest entry that hits gives MATCH_INDEX. Each entry
is compared once for each frame, in the cycle after word 4 reaches the chain
input, with the entry as it is in that cycle. MATCH_HIT and MATCH_INDEX
therefore count as flags of word 4, for tagged and untagged frames alike.

Checksum unit
~~~~~~~~~~~~~

For an IPv4 frame the unit sums 16-bit big-endian halves in ones' complement.
The IP header sum covers the IHL x 4 bytes from P and is good when it folds to
0xFFFF. The L4 sum covers the source and destination addresses (bytes P + 12 to
P + 19), the protocol, the L4 length (total length - IHL x 4) and the bytes
from P + IHL x 4 to P + total length - 1, an odd last byte padded with a zero
byte. It is good when it folds to 0xFFFF. A UDP checksum field of zero counts
as good. The L4 checksum is checked only for protocol 6 (TCP) or 17 (UDP), and
reads as bad for any other protocol. Both sums read as bad when the frame is
not IPv4, when P + total length > B or when P + IHL x 4 > B. The L4 sum also
reads as bad when the checksum field is not all in the stored bytes, that is
when P + IHL x 4 + 8 > B for UDP or P + IHL x 4 + 18 > B for TCP.

Unit flags
~~~~~~~~~~

The units give sixteen flags to the branch unit. Each is cleared at the start
of a frame and is set once the bytes that define it have reached the chain.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set when
   * - 0
     - VLAN
     - the frame is tagged
   * - 1
     - ET_IPV4
     - effective EtherType is 0x0800
   * - 2
     - ET_ARP
     - effective EtherType is 0x0806
   * - 3
     - ET_IPV6
     - effective EtherType is 0x86DD
   * - 4
     - IP_TCP
     - ET_IPV4 and protocol 6
   * - 5
     - IP_UDP
     - ET_IPV4 and protocol 17
   * - 6
     - IP_OPTIONS
     - ET_IPV4 and IHL greater than 5
   * - 7
     - IP_FRAGMENT
     - ET_IPV4 and the MF bit or a nonzero fragment offset
   * - 8
     - MATCH_HIT
     - some enabled match entry hit
   * - 9
     - MAC_BROADCAST
     - destination is FF:FF:FF:FF:FF:FF
   * - 10
     - MAC_MULTICAST
     - bit 0 of byte 0 is set and the destination is not broadcast
   * - 11
     - PROGRAM
     - a control word of this frame had PFLAG set
   * - 15:12
     - reserved
     - always 0

The flags that the branch unit sees are aligned to words, not to clock
cycles. The program address of word k is chosen from the address of word k - 1
and the flags as they stand after word k - 5 has been processed (all zero for
k < 5). Bubbles never change which flags a decision sees.

Branch unit and microcode
-------------------------

The program counter of word 0 of every frame is START_PC from CTRL. For each
later word k, the branch table is searched with the program counter of word
k - 1 and the flags through word k - 5. Entry t matches when it is enabled,
its ADDRESS equals the program counter, and (flags AND MASK) equals VALUE.
The lowest entry that matches gives the program counter of word k as its
TARGET. With no match the program counter advances by one, modulo 256. The
control word of word k is the microcode word at its program counter.

.. list-table:: Microcode word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning for the word that it controls
   * - 7:0
     - FIELD_EN
     - field f captures bytes of this word when bit f is set
   * - 8
     - CONN_REQ
     - request the connection lookup (first request of a frame only)
   * - 9
     - CSUM_IP
     - check the IPv4 header checksum of this frame
   * - 10
     - CSUM_L4
     - check the TCP or UDP checksum of this frame
   * - 11
     - RULE_ARM
     - load the verdict rule from bits 39:16
   * - 12
     - PFLAG
     - set the PROGRAM flag and end-of-frame flag
   * - 13
     - CLASS_SET
     - set the frame's class code from bits 47:40
   * - 14
     - QUEUE_SET
     - set the frame's queue from bits 51:48
   * - 15
     - reserved
     - write 0
   * - 23:16
     - RULE_MASK
     - end-of-frame flags that the rule compares
   * - 31:24
     - RULE_VALUE
     - their required values
   * - 35:32
     - VERDICT_MATCH
     - verdict when the rule matches
   * - 39:36
     - VERDICT_MISS
     - verdict when it does not
   * - 47:40
     - CLASS
     -
   * - 51:48
     - QUEUE
     -
   * - 63:52
     - reserved
     - write 0

A later RULE_ARM, CLASS_SET or QUEUE_SET in a frame replaces an earlier one.
CSUM_IP, CSUM_L4 and PFLAG stay set for the rest of the frame.

Verdict rule
~~~~~~~~~~~~

``desc_build`` applies the last rule armed in the frame to the end-of-frame
flags: VERDICT = VERDICT_MATCH when (flags AND RULE_MASK) = RULE_VALUE, else
VERDICT_MISS. With no rule armed VERDICT is 0. From release 1.3 it is
DEFAULT_VERDICT from CTRL, which resets to 0.

.. list-table:: End-of-frame flags
   :header-rows: 1

   * - Bit
     - Flag
   * - 0
     - IP_OK (IP_CHECKED and good)
   * - 1
     - IP_BAD (IP_CHECKED and bad)
   * - 2
     - L4_OK
   * - 3
     - L4_BAD
   * - 4
     - CONN_HIT
   * - 5
     - CONN_IN_ORDER
   * - 6
     - MATCH_HIT
   * - 7
     - PROGRAM

Connection table
----------------

The lookup takes field 0 as the source address, field 1 as the destination
address, field 2 as the ports and field 3 as the sequence number. Let T be
the 96-bit value {field 0, field 1, field 2}, with field 0 in bits 95:64. The
index is the exclusive OR of the eleven 9-bit slices T[8:0], T[17:9] and so
on, the last slice T[95:90] padded with zeros. The tag is T[23:0] XOR T[47:24]
XOR T[71:48] XOR T[95:72].

.. list-table:: Connection entry
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - TAG
   * - 55:24
     - EXPECTED_SEQ
   * - 59:56
     - QUEUE
   * - 60
     - VALID
   * - 61
     - TRACK
   * - 63:62
     - reserved

The lookup hits when VALID is set and TAG equals the tag. CONN_IN_ORDER is set
on a hit when field 3 equals EXPECTED_SEQ. On a hit with TRACK set, the entry
is written back after the frame's last word with EXPECTED_SEQ = field 3 + S
modulo 2^32, where S is the TCP segment length (total length - IHL x 4 - data
offset x 4, modulo 2^16) for a TCP frame whose data offset byte (P + IHL x 4 +
12) is within the stored bytes, and 0 for any other frame. There is
no write-back when the host has written the entry since the lookup read it
(see Where requests meet). The lookup uses the field registers as they are
after the word that carries CONN_REQ. A lookup on word 0, 1 or 2 uses an
after-VLAN field as for an untagged frame, because the tag is not known before
word 3. A request on word k > N - 3 is ignored, and so is every request after
the first in a frame. The write-back uses field 3 as it was for the lookup.
Lookups and write-backs are done in frame order, so a frame sees the
write-back of the frame before it.

Registers
---------

All registers are 32 bits wide at 32-bit aligned addresses, and address bits
1:0 are ignored. A write must have all four strobes set. A write with any
strobe clear is ignored and answered with SLVERR, whatever its address. An access to an address outside the map is answered with DECERR
and reads as zero. A write to a read-only register is ignored and answered
with OKAY. Reserved bits read as zero. Write every bit that is not in use as
0, because a later release can give it a function (CTRL bits 19:16 from
release 1.3).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x4E505001, from release 1.3 0x4E505002; bits 7:0 are the revision
   * - 0x0004
     - CTRL
     - RW
     - bit 0 RUN, bits 15:8 START_PC, from release 1.3 bits 19:16 DEFAULT_VERDICT; reset 0
   * - 0x0008
     - STATUS
     - RO
     - bit 0 IDLE, bits 7:4 LINK_UP, bits 11:8 FRAME_WAITING
   * - 0x000C
     - PARAMS
     - RO
     - bits 4:0 MATCH_ENTRIES, bits 12:8 BRANCH_ENTRIES (16)
   * - 0x0100 + 4f
     - FIELD_CFG f (f = 0 to 7)
     - RW
     - bits 6:0 OFFSET, bits 9:8 LEN - 1, bit 12 AFTER_VLAN; reset 0
   * - 0x0140 + 4f
     - FIELD_VALUE f
     - RO
     - field register f of the last frame that reached the chain
   * - 0x0200 + 32e
     - MATCH_MAC_LO e (e below MATCH_ENTRIES)
     - RW
     - destination bytes 2 to 5, byte 2 in bits 31:24
   * - 0x0204 + 32e
     - MATCH_MAC_HI e
     - RW
     - destination bytes 0 and 1, byte 0 in bits 15:8
   * - 0x0208 + 32e
     - MATCH_MASK_LO e
     - RW
     - mask of bytes 2 to 5
   * - 0x020C + 32e
     - MATCH_MASK_HI e
     - RW
     - mask of bytes 0 and 1 in bits 15:0
   * - 0x0210 + 32e
     - MATCH_VLAN e
     - RW
     - bits 11:0 VLAN ID, bits 27:16 its mask
   * - 0x0214 + 32e
     - MATCH_ETYPE e
     - RW
     - bits 15:0 EtherType, bits 31:16 its mask
   * - 0x0218 + 32e
     - MATCH_CTRL e
     - RW
     - bit 0 ENABLE
   * - 0x0600 + 16t
     - BRANCH_COND t (t = 0 to 15)
     - RW
     - bits 15:0 VALUE, bits 31:16 MASK
   * - 0x0604 + 16t
     - BRANCH_CTRL t
     - RW
     - bits 7:0 ADDRESS, bits 15:8 TARGET, bit 31 ENABLE
   * - 0x0800 + 32p + 4c
     - COUNTER c of port p
     - RO
     - c = 0 RX_FRAMES, 1 FCS_ERRORS, 2 LENGTH_ERRORS, 3 OVERFLOW_DROPS, 4 LINK_DROPS
   * - 0x0A00
     - UCODE_ADDR
     - RW
     - bits 7:0
   * - 0x0A04
     - UCODE_DATA_LO
     - RW
     - bits 31:0 of a microcode word
   * - 0x0A08
     - UCODE_DATA_HI
     - RW
     - bits 63:32
   * - 0x0A0C
     - UCODE_CMD
     - WO
     - 1 writes the data registers to the word at UCODE_ADDR, 2 reads that word into them
   * - 0x0A10
     - CONN_ADDR
     - RW
     - bits 8:0
   * - 0x0A14
     - CONN_DATA_LO
     - RW
     - bits 31:0 of a connection entry
   * - 0x0A18
     - CONN_DATA_HI
     - RW
     - bits 63:32
   * - 0x0A1C
     - CONN_CMD
     - WO
     - 1 writes the data registers to the entry at CONN_ADDR, 2 reads that entry into them

Every register of the map, match entries included, resets to 0. Reading
UCODE_CMD or CONN_CMD returns 0. Writing any other value to them is ignored.
The microcode and the connection table are not cleared by reset.

STATUS.IDLE is set when no frame is in the chain or in the output FIFOs.
LINK_UP bit p is set while the monitor of port p sees rx_clkp running. It is
0 after reset until the monitor has seen the clock and the port has finished
its restart. FRAME_WAITING bit p is set while port p has a complete frame,
good or bad, whose reading or skipping has not started.

Counters
~~~~~~~~

The twenty counters count from 0 after reset, wrap at 2^32 and are not cleared
by a read. RX_FRAMES counts frames streamed from the port, FCS_ERRORS frames
skipped for a bad FCS without a length error, LENGTH_ERRORS frames skipped for
a length error, OVERFLOW_DROPS frames that the front end could not take,
either dropped for a full ring or status FIFO or refused at the start
delimiter, and LINK_DROPS partial frames lost to a link loss.

Clocks, resets and link loss
----------------------------

rst_n resets all six domains together. Each domain leaves reset at its own
clock's second edge after rst_n rises, except the gated clk_core logic, which
leaves it one clk_core edge later through its regional retiming flops. A port
whose clock is stopped stays in reset until its clock runs. While the clk_core
or clk_cfg domain is in reset, every s_axil ready and valid output is low, and
while clk_core is in reset, m_axis_pl_tvalid and m_axis_desc_tvalid are low.

A port's clock that has shown no edge for 16 to 20 clk_core cycles is lost,
because the monitor counts at a quarter of the clk_core rate. A stop of 200 ns
or more is therefore always a loss, and one of 80 ns or less never is. The
port then drops its open frame, if it had one, and counts it in LINK_DROPS.
Its committed frames, its status FIFO, its ring pointers and its overflow
count are kept, and its committed frames are still streamed. No other port is
disturbed. A short stop leaves the frame in progress to continue.

When the clock runs again, the port clears its receive state within six of
its own clock cycles. A frame whose rx_dv is high at any of the first five
rx_clkN edges after the restart is ignored and not counted, and so can be a
frame whose rx_dv is first high at the sixth edge. After a stop of 200 ns or
more, every frame whose rx_dv is first high at the seventh edge or later is
received, whether the stop cut a frame or not. A shorter stop can be declared
a loss only after the restart, and a frame first high at the seventh or
eighth edge can then be ignored too.

A frame is open from its start delimiter, so a loss during a preamble drops
nothing. A frame is committed only after its clock has run for four to seven
edges after rx_dv falls, or up to nine edges for a runt that ends before its
first whole byte. A frame that ends within that many edges of a stop can
therefore be lost to it, and is then counted in LINK_DROPS. A frame whose end
was seen before a stop can be committed after the restart, but a frame that
was still receiving at the stop never is.

Every frame is either streamed or counted once. A stop can drop two frames,
one still to be committed and one that started behind it, and LINK_DROPS
then counts both. Naos-PPE plan gives the timing under Port clear on link
loss.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - register write and a frame on one match entry
     - the frame uses the entry as it is in its compare cycle, so it sees each 32-bit write entirely or not at all. A frame in flight can see some of the writes to an entry and not others. Clear the entry's ENABLE first to change an entry atomically.
   * - register write and a frame on one branch entry
     - each decision uses the entry as it is in that cycle, so one frame can use the old entry for some words and the new one for later words. Clear ENABLE first, or stop the engine, to change a program atomically.
   * - register write and a frame on one field
     - each word uses the configuration as it is in its capture cycle. A byte lane of the field register that is captured again in the same frame replaces its earlier byte. Stop the engine to change fields for whole frames.
   * - RUN cleared while frames stream
     - the frame being read is finished. No frame is started while RUN is 0. IDLE is set once the last frame has left.
   * - counter read while it counts
     - the read returns the count at the cycle of the read. An event counted at the same edge shows in the next read. No event is lost.
   * - host access to the microcode while frames stream
     - ``read_ctrl`` makes one bubble at the ring for each access, and the access uses the microcode SRAM in that bubble's decision cycle. No control word is lost or replaced. A frame that reads an address after a write completes sees the new word, and the order of a write and a frame's read in the same frame is free. Each 64-bit word is written whole.
   * - host access to the connection table while frames stream
     - the lookup's read and its write-back have priority, and a host access waits for them at most two cycles. A host access never delays a lookup. A host write to the entry of a lookup that has read it and not yet written it back cancels that write-back, so the host's entry stands and the next frame sees it. A host read in that time returns the entry from before the write-back. Each 64-bit entry is written whole.
   * - write and read of one register
     - a read accepted at the same clk_cfg edge as the write, or later, returns the value after the write, because the write is done first. A write counts as accepted at the later of its address and data handshakes. A write of 2 to UCODE_CMD or CONN_CMD is done together with the table read that it starts, so a read of that table's data registers accepted at the same edge returns the word read from the table.
   * - access in the first cycle after a reset ends
     - an AXI4-Lite access presented at the first clk_cfg edge after both the clk_cfg and the clk_core domains have left reset is accepted, and so is a frame whose preamble starts in the first rx_clk cycle after a port leaves reset, once rx_dv has been low.
   * - AXI4-Lite request while the clk_cfg gate is closed
     - the ready outputs are low while the gate may be closed. A ready output rises only after the slave has sampled the valid input at a clocked edge, and the gate stays open until the response has been accepted.
   * - frame status entry and ring space
     - an entry's ring words count as occupied until the last word of its frame has been read from the ring, or until the frame has been skipped. Only then does the read pointer that the front end sees move past it.
   * - CTRL write and a frame's verdict edge (from release 1.3)
     - a frame without a rule takes DEFAULT_VERDICT at edge N + 5, where the verdict rule is applied, as CTRL holds it in the cycle before that edge. It therefore takes the old or the new value whole. CTRL takes a write at the fourth clk_core edge after the clk_cfg edge at which the write is accepted, when no other access is in progress. A write that CTRL takes at edge N + 4 or earlier gives the frame the new value. One that CTRL takes at edge N + 5 itself, or later, leaves the frame the old value, and the frames after it take the new one. Clear RUN and wait for IDLE to change the default between two known frames.

Release 1.3 changes
-------------------

Release 1.3 adds a default verdict for frames whose program arms no rule.
In release 1.2 such a frame leaves with VERDICT 0, so a program that
classifies only some frames must arm a catch-all rule on every path through
its microcode to give the other frames a verdict. That costs control words
and entries of the branch table, which has 16 in all. From release 1.3 the
frame takes DEFAULT_VERDICT from CTRL.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - ID
     - 0x4E505001
     - 0x4E505002 (revision 2)
   * - CTRL bits 19:16
     - reserved, read as 0
     - DEFAULT_VERDICT, RW, reset 0
   * - VERDICT of a frame with no rule armed
     - 0
     - DEFAULT_VERDICT
   * - CTRL write at a frame's verdict edge
     -
     - under Where requests meet

Software that leaves CTRL bits 19:16 at 0 sees the release 1.2 behaviour.
The release 1.2 interface said only that reserved bits read as zero, so
software that wrote ones into those bits now sets a default verdict. Read ID
to tell the releases apart, and write bits that are not in use as 0.
