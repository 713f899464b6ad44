Receive clock restart window
============================

Defect
------

Release 1.2 received every frame whose rx_dv was first high at the seventh
rising rx_clkN edge after a restart or later. Release 1.2.1 ignored a good
part of the frames at edge 7, after idle stops and after stops that cut a
frame, and did not count them. The receive clock is stopped for 0.2 to 2 us,
at idle or 0.4 to 2 us after the start delimiter of a 200 to 400 byte frame,
and the next frame (15 preamble nibbles, 64 to 100 bytes) is the stopped
port's next complete frame, which must arrive.

Cause and repair
----------------

In release 1.2.1 port_rx's loss_ack was a register loaded with the
synchronized loss while both open flags were clear, so it rose one edge
after the synchronized loss, and two edges after it with a flag set.
port_monitor releases link_loss only once it has synchronized loss_ack, and
port_rx leaves its idle wait only once the released loss has crossed back, so
each edge of the acknowledge lengthened the restart window by one edge.

loss_ack is the synchronized loss again. port_monitor keeps a mask of the
frames that a loss has counted, and a later loss counts such a frame again
only after the monitor has seen its open flag low. A second stop that comes
while a counted flag still reads high therefore does not count that frame
twice.

Check
-----

The stop_restart run ends its stop sweep with seven restart rounds. In each
round every port is stopped once for 0.2 to 2 us, ports 0 and 2 at idle and
ports 1 and 3 5 to 25 bytes into a 200 to 400 byte frame, with the clock held
low or high. The next frame has rx_dv first high at edge 7 to 10 after the
restart in rounds 0 to 4 (edge 7 eight times), and at edge 2 to 6 in rounds 5
and 6. A second frame follows 30 cycles after it. The bench counts the rising
edges from each restart and fails a round whose frame came at another edge.
A frame at edge 7 or later must be received. A frame that is ignored must not
be counted in any counter, the cut frame must be counted once in LINK_DROPS,
and the second frame must always arrive. The run's stops at a start delimiter
and its close stops in one frame are kept and still pass.

The bench of this change on the release 1.2.1 RTL (rtl/ as of commit e4d4c0c,
written with ``git show e4d4c0c:rtl/<file>`` into a copy of the tree)::

    signoff run signoff/naos_ppe.toml --only design,bench --out build/so_rtl_1_2_1 -j 4

fails stop_restart with 5 errors, of which the first is::

    [ 1126990.3 ns] ERROR: restart round 0 port 0: frame with rx_dv first high at edge 7 after an idle stop was ignored

Three of the five are in round 4, where every port meets edge 7, and two of
the five follow a frame-cutting stop. late_flags fails there too, for the L4 sum
repair of the same release. After the repair all twelve runs end with BENCH
PASS. The stop_restart run now simulates 1.28 ms in place of 1.10 ms.

Window
------

With ``+window_stops=N`` the stop_restart run only measures the window. It
makes N idle stops and N frame-cutting stops of the kind above. The next
frame's edge runs through 2 to 15, and the clock level changes every 14
stops. For each edge and stop kind the run prints a line such as
``WINDOW idle edge 6: 5 of 8 ignored``. Ignored frames do not fail the run,
but counters and second frames are checked as in the restart rounds. Eight
seeds of 112 stops of each kind give 64 stops for each edge and kind::

    signoff run signoff/naos_ppe.toml --only design,bench --out build/so_bench -j 4
    for seed in 1 2 3 4 5 6 7 8; do
      build/so_bench/bench/obj/bench +verilator+seed+1 +test=stop_restart +window_stops=112 +seed=$seed +period_ns=8.695
    done | grep WINDOW

The same bench was run on copies of the tree with rtl/ as of e4d4c0c (release
1.2.1) and 2cae317 (release 1.2). Every run ended with BENCH PASS. The table
gives the frames ignored out of 64 for each edge after the restart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Repaired, idle
     - Repaired, cut
     - Release 1.2.1, idle
     - Release 1.2.1, cut
     - Release 1.2, idle
     - Release 1.2, cut
   * - 2 to 5
     - 64 (100%)
     - 64 (100%)
     - 64 (100%)
     - 64 (100%)
     - 64 (100%)
     - 64 (100%)
   * - 6
     - 46 (72%)
     - 49 (77%)
     - 64 (100%)
     - 64 (100%)
     - 46 (72%)
     - 49 (77%)
   * - 7
     - 0
     - 0
     - 42 (66%)
     - 40 (63%)
     - 0
     - 0
   * - 8 to 15
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The largest edge at which a frame is ever ignored is 6 on the repaired RTL,
as on release 1.2, whose runs gave the same outcome for every stop. It is 7
on release 1.2.1.

Verilator clocks port_rx's gated registers in hardware order, after the
same edge's rx_clkN registers have been sampled (Receive clock stops in event
order, section Ordering in the sign-off bench). The release 1.2.1 RTL's
frame-cutting stops measure like its idle stops because the stop ends the
frame's rx_dv, and the open flag then clears through the close handshake at
the edge at which the synchronized loss rises.

Short stops
-----------

A stop shorter than 200 ns is not always a loss, and one that is can be
declared only after the clock has restarted. The window after such stops was
measured on the repaired RTL with the measurement mode above in a scratch copy
of the tree whose restart rounds stop only at idle, for 80 to 250 ns
(``stop_units[p] = random_range(8, 25)`` in ``restart_window_round``). Eight
seeds of 224 stops (11 to 18) and four of 112 (1 to 4) gave the largest edge
at which a frame was ignored:

.. list-table::
   :header-rows: 1

   * - Stop
     - Stops
     - Largest edge ignored
     - Frames ignored at edge 7 or 8
   * - 100 ns
     - 89
     - 3
     - 0
   * - 110 to 190 ns
     - 893
     - 8
     - 55
   * - 200 to 250 ns
     - 629
     - 6
     - 0

The counts are from seeds 11 to 18, whose stops were drawn from 80 to 250 ns
and are grouped here by length. Seeds 1 to 4 gave no larger edge in any of
the three groups. After a stop of 200 ns or more no frame from edge 7 on was
ignored.
