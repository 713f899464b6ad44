Payload offset assertion across a reset
=======================================

Defect
------

The payload offset assertion in desc_build failed after a legal reset. With
RUN 0 and two frames of 64 to 100 bytes waiting, CTRL was written with RUN 1
and rst_n was asserted within one cycle after word 0 or word 1 of the first
frame entered the payload FIFO, held for 20 to 200 ns and released. The
assertion failed at the second clk_gated edge after the root gate opened
again, while the ports behaved correctly.

Cause and repair
----------------

The gated clock stops while rst_n is low, because rst_free_n clears
root_enable. ``$past(payload_push, 2)`` then reached the last edge before the
reset, where a word was pushed that the reset removed, and the assertion had
no reset condition. The assertion now uses the local synchronized reset of
desc_build (rst_core_n[3]): it is disabled while that reset is low, and its
antecedent requires the reset to have been high at both edges that it looks
back on.

The other assertions that look across cycles already hold across a reset.
The one in clock_reset runs on the free-running clock and requires
rst_free_n at the current and the previous edge. The one in port_rx runs on
rx_clk with ``disable iff (!rst_rx_n)``, and rst_rx_n is released only after
two rx_clk edges, so the edge that it looks back on is always inside the
reset. The remaining assertions compare values of the same edge.

Check
-----

The resets run ends with a new step. It holds two frames on a port with
RUN 0, sets RUN and measures the edges from the CTRL write's acceptance to
the first payload word (12). It then repeats this twice and asserts rst_n
just after the edge at which word 0, and then word 1, is written into the
payload FIFO, for 20 to 200 ns. After each reset, traffic on all ports and
the counters are checked.

The bench of this change on the release 1.2 RTL (rtl/ as of commit 2cae317,
written with ``git show 2cae317:rtl/<file>`` into a copy of the tree)::

    signoff run signoff/naos_ppe.toml --only design,bench --out build/so_rtl_1_2 -j 4

stops the resets run at the reset after word 0::

    [555783000] %Error: desc_build.sv:385: Assertion failed in naos_ppe_tb.dut.u_desc_build: 'assert' failed.

A run with the word 1 reset alone stops at the same line. After the repair
all twelve runs end with BENCH PASS, and the resets run reports both resets
and checks the counters after each.
