L4 header fields past the stored bytes
======================================

Defect
------

A UDP frame whose checksum field was not all in the stored bytes got L4_OK.
The failing frames are IPv4 frames with protocol 17, IHL 11 to 15, a good
header checksum, B from P + IHL x 4 to P + IHL x 4 + 7, a total length that
ends within B, the stored bytes of the checksum field zero and an L4 sum that
does not fold to 0xFFFF. Release 1.2.1 gave IP_OK, L4_CHECKED and L4_OK for
all of them, untagged (P = 14) and tagged (P = 18). A field that is not in the
frame is neither zero nor checked (RFC 768), so the L4 sum of such a frame is
bad. The same cause let a cut UDP or TCP checksum field pass whenever the
stored bytes folded to 0xFFFF, and made a TCP data offset past B count as zero
in the connection write-back.

Cause
-----

csum_check presets udp_zero at the first word of a frame and loads it only
from the word that holds the UDP checksum field, and the lanes past B of a
partial last word are zero. A frame that ends before that word keeps the
preset, and a field that B cuts reads as zero. The TCP data offset is preset
and loaded in the same way, so a missing one gave the whole L4 length as the
segment length.

Repair
------

Commit c5ce34e takes no L4 header field from bytes past B. The offsets are
counted from the first L4 byte, P + IHL x 4.

.. list-table::
   :header-rows: 1

   * - Field
     - L4 bytes
     - Not stored when
     - Result
   * - UDP checksum
     - 6 and 7
     - P + IHL x 4 + 8 > B
     - L4 sum bad (L4_OK clear with L4_CHECKED)
   * - TCP checksum
     - 16 and 17
     - P + IHL x 4 + 18 > B
     - L4 sum bad (L4_OK clear with L4_CHECKED)
   * - TCP data offset
     - 12
     - P + IHL x 4 + 13 > B
     - segment length S = 0, so the write-back gives EXPECTED_SEQ = field 3

The reference model applies the same rules, and no generated case changed
when the cases were regenerated. The expectation of the late_flags run's
checksum kind 9 changed with the repair. That frame's IPv4 header ends at the
last stored byte with protocol 6, so its TCP checksum field is not in the
frame, and it now expects L4_OK clear where it expected L4_OK set before.

Checks
------

The checksum step of the late_flags run has four more frame kinds, 50 frames
spread over the four ports, with IHL 11 to 15, tagged and untagged. A frame
that would store fewer than 60 bytes untagged is sent tagged.

.. list-table::
   :header-rows: 1

   * - Kind
     - Frames
     - L4 bytes stored
     - Frame
     - Expected
   * - 10
     - 16
     - 0 to 7, each twice
     - UDP, stored field bytes zero, L4 sum not 0xFFFF
     - IP_OK set, L4_OK clear
   * - 11
     - 8
     - 0 to 7
     - UDP, stored bytes fold to 0xFFFF
     - IP_OK set, L4_OK clear
   * - 12
     - 18
     - 0 to 17
     - TCP, stored bytes fold to 0xFFFF
     - IP_OK set, L4_OK clear
   * - 13
     - 8
     - 8 (UDP) or 18 (TCP)
     - UDP with a zero field and an L4 sum not 0xFFFF, or TCP whose bytes
       fold to 0xFFFF
     - IP_OK set, L4_OK set

Every frame of these kinds has L4_CHECKED set. The total length is drawn from
IHL x 4 to B - P.

The register collision step of the registers run ends with three tracked
frames of its connection on port 2, untagged, whose IPv4 options carry the
ports and the sequence number where fields 2 and 3 read them. After each
frame the connection entry is read back.

.. list-table::
   :header-rows: 1

   * - IHL
     - B
     - Total length
     - Data offset byte
     - EXPECTED_SEQ after the frame
   * - 12
     - 74
     - 60
     - byte 74, in the last word but past B
     - field 3
   * - 15
     - 80
     - 66
     - byte 86, its word missing
     - field 3
   * - 12
     - 75
     - 61
     - byte 74, the last stored byte, data offset 3
     - field 3 + 1

Result on the release 1.2.1 RTL
-------------------------------

The bench of this branch was run on a copy of the tree in which
rtl/csum_check.sv was replaced by ``git show e4d4c0c:rtl/csum_check.sv``,
from the copy's root::

    signoff run signoff/naos_ppe.toml --only design,bench --out build/so_bench_1_2_1 -j 4

late_flags fails and stops at the bench's limit of 40 errors, and registers
fails with 4 errors. The other ten runs pass. In the descriptors, bit 30
(L4_OK) is set and the verdict (bits 16 to 13) is 1 where 2 is expected.

Kind 10, the frames of the defect, untagged with IHL 12 and B 63 (one L4 byte
stored), tagged with IHL 11 and B 62 (none stored), and untagged with IHL 13
and B 73 (byte 6 of the field stored as zero, byte 7 cut)::

    [  256892.9 ns] ERROR: port 1 frame 30: descriptor 78000000780020fd, expected 00000000380040fd
    [  260266.9 ns] ERROR: port 0 frame 30: descriptor 7a000200780020f8, expected 00000200380040f8
    [  267354.2 ns] ERROR: port 3 frame 31: descriptor 7d00000078002127, expected 0000000038004127

Kind 11, UDP with IHL 15 and B 81 (7 L4 bytes stored, field cut after its
first byte, stored bytes folding to 0xFFFF)::

    [  299372.8 ns] ERROR: port 0 frame 35: descriptor 8e00000078002144, expected 0000000038004144

Kind 12, TCP with IHL 14 and B 78 (8 L4 bytes stored, field missing, stored
bytes folding to 0xFFFF)::

    [  322704.2 ns] ERROR: port 0 frame 38: descriptor 9a00000078002138, expected 0000000038004138

Kind 9, whose expectation the repair changed::

    [  220821.9 ns] ERROR: port 3 frame 26: descriptor 68000200780020fb, expected 00000200380040fb

TCP data offset past B, where EXPECTED_SEQ moves on by the whole L4 length
(12 and 6 bytes) and the next frame then reads as out of order::

    [ 1004133.2 ns] ERROR: tracked entry reads 77900001624b006a after a frame of 74 stored bytes with the data offset byte at 74, expected 77900001564b006a
    [ 1014377.1 ns] ERROR: tracked entry reads 779000015c4b006a after a frame of 80 stored bytes with the data offset byte at 86, expected 77900001564b006a

Result after the repair
-----------------------

With the repair all twelve runs end with BENCH PASS. The checksum step of
late_flags reports 90 frames, and the run takes 359 us of simulated time
(262 us before the new kinds).

The model's rules for these fields are not exercised by a generated case: the
default program sends IPv4 frames with options down a path without a
connection lookup, and no generated frame has a cut L4 header. The bench
checks above compare the RTL with expectations of their own.
