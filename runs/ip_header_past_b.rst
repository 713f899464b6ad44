IPv4 header past the stored bytes
=================================

Defect
------

An IPv4 frame whose header of IHL x 4 bytes runs past the stored bytes got
IP_OK. With B of 60 to 72, an IHL for which P + IHL x 4 > B, a total length
that fits in the frame and a header checksum that makes the stored header
bytes fold to 0xFFFF, csum_check reported a good header sum. The header
checksum covers all IHL x 4 bytes, so such a header has no good checksum.
The L4 sum had the same gap: its start, P + IHL x 4, lies past B in these
frames, and with TCP the addresses, protocol and wrapped L4 length could fold
to 0xFFFF, and with UDP the checksum field never arrives and counted as zero.

Cause and repair
----------------

csum_check summed the header bytes that reach the chain and compared only
P + total length with B. It now also requires P + IHL x 4 <= B, with P at
byte 14 or 18, and both sums read as bad otherwise. The interface (section
Checksum unit) lists the condition, and the reference model applies it. The
generated mixed case gains two such frames on port 1 (B 60 with IHL 12, and
a tagged B 72 with IHL 14), which now get verdict 8. No other case changed
when regenerated.

Check
-----

The checksum step of the late_flags run adds three frame kinds on every
port: a header past B (kinds 7 untagged and 8 tagged, TCP or UDP), with both
sums made to fold to 0xFFFF over the stored bytes, and a header that ends at
the last stored byte (kind 9, both sums good). Kinds 7 and 8 must give
IP_CHECKED and L4_CHECKED with IP_OK and L4_OK clear.

The bench of this change on the release 1.2 RTL (rtl/ as of commit 2cae317,
written with ``git show 2cae317:rtl/<file>`` into a copy of the tree)::

    signoff run signoff/naos_ppe.toml --only design,bench --out build/so_rtl_1_2 -j 4

fails late_flags with 8 errors, two a port, of which the first is::

    [  210778.0 ns] ERROR: port 3 frame 24: descriptor 6100000078002107, expected 0000000028004107

and mixed and backpressure each with 2 errors, the first being::

    [  220604.5 ns] ERROR: port 1 frame 13: descriptor 25000006198660f1, expected 00000006098700f1

After the repair all twelve runs end with BENCH PASS.
