Register access during a payload hold
=====================================

Defect
------

When the payload stream was held while a tracked connection lookup was in
flight, a CONN_CMD waited until the payload stream moved again. Every register
access after it waited too, the ID read included. A host that reads or writes
the block's registers before it lets its DMA take payload again therefore
hung. Naos-PPE interface, section Backpressure, requires that deasserting
m_axis_pl_tready never stalls a stage.

Cause
-----

In release 1.2, conn_lookup locked the connection table from a tracked hit's
read until its write-back. The write-back follows csum_done and therefore the
frame's last word, and read_ctrl reads that word from the ring only when a
payload credit is free. reg_file serves one access at a time and stays in its
HOST stage until conn_host_done, so the access queue waited on the stream.
The microcode window was checked the same way and has no such dependency,
since read_ctrl gives the host a bubble whether or not a word is issued.

Fix
---

conn_lookup now grants the host every cycle that carries no lookup read and
no write-back, so a command is answered within a few cycles whatever the
streams do. A host write to the entry of a lookup in flight cancels that
lookup's write-back, and the host's entry stands. The write-back is rebuilt
from the lookup's tag, its queue, the entry's reserved bits and the new
sequence number, because host reads reload the entry register while the
write-back is pending. Naos-PPE interface, section Where requests meet, gives
the rule. The change adds three flops and a 9-bit compare.

Check
-----

The registers run holds the payload stream after 12 beats of a 400-byte
tracked TCP frame whose lookup is requested on word 10, and releases it 3000
clk_core cycles later. During the hold it requires a CONN_CMD and a UCODE_CMD
within 40 cycles of acceptance and an ID and an RX_FRAMES read within 24
cycles. It then reads the tracked entry before its write-back, lets the frame
finish and checks the write-back. A second held frame meets a host write of
its entry, which must stand, and a third frame must be in order against the
host's entry.

The 1.2 RTL was taken with ``git show 2cae317:rtl/<file>`` for every file into
``build/rtl12``, the bench of this change was built against it with the
Verilator command line that the sign-off command writes to
``bench/build.log.cmd`` (the RTL paths pointed at ``build/rtl12``), and the run
was started with::

    obj/bench +verilator+seed+1 +test=registers +period_ns=8.695

Its first failing line is::

    [  893763.6 ns] ERROR: CONN_CMD read answered 3074 clk_core cycles after its acceptance while the payload stream was held, limit 40

and the run ends with ``BENCH FAIL: 7 errors in run registers``. After the
fix the run prints::

    [  866979.9 ns]   CONN_CMD answered 10 clk_core cycles after its acceptance
    [  867971.2 ns]   ID read answered 14 clk_core cycles after it was presented

and ends with ``BENCH PASS``. All twelve runs pass with
``signoff run signoff/naos_ppe.toml --only design,bench -j 4``. With
``--only coverage,mutants -j 4`` lines reach 99.77% and branches 99.33%, and
27 of 30 mutants and 20 of 20 control mutants are caught.
