Receive clock stops in event order
==================================

Ordering in the sign-off bench
------------------------------

A register on port_rx's gated clock (rx_clk_frame, through sg13g2_slgcp_1)
must sample the values that the rx_clkN registers held before the edge. The
sign-off command's bench (Verilator 5.046, signoff 1.6d, ``--only
design,bench``) was checked for this in throwaway projects outside the
repository:

* A plain register toggling on clk, and a second register on a
  sg13g2_slgcp_1 output with GATE at 1 sampling it. At each of 8 edges the
  second register took the first register's old value. Icarus Verilog 13.0
  with the kit's cell model gives the same.
* port_rx alone, and the whole naos_ppe top with a small bench, with a frame
  open and rx_clk0 stopped for 1 us, held low or held high, and with a
  second clock stopped in step. In every case the synchronized loss rose at
  the second edge after the restart and frame_open cleared at the third.
* A copy of the project's bench, stop_restart run, with a register on
  rx_clk and one on rx_clk_frame in a copy of port_rx, both loading the
  synchronized loss. At every edge at which the gated clock ran, the two
  took the same value (0 differences over the four ports).

The sign-off bench therefore clocks the gated registers in hardware order.
In that stop_restart run, 38 of the 70 rises of the synchronized loss with an
open flag set did clear the flag at the same edge. In all 38, frame_close was
high and the flag's echo set before the edge: the stop ended the frame's
rx_dv, the frame ended at the second edge, and the echo that the monitor set
at the loss let the close handshake clear the flag. The other 32 cleared it
one edge later through the loss. No flag cleared at the same edge through
the loss.

The check
---------

``make front-end-order`` elaborates the RTL with Yosys, as the four-state
check does, and simulates naos_ppe with Icarus Verilog and the kit's cell and
SRAM models. The testbench drives the four MII ports, enables the engine over
AXI4-Lite with one microcode word and one branch entry, reads each port's
five counters after every scenario, and checks every frame on the payload
stream word by word. Each frame carries its port, scenario and role in its
source address. It runs in about 35 s.

Each port runs its share of 496 scenarios, dealt so that every port meets
every kind and clock level:

* 336 restart window scenarios: every edge k from 2 to 15, idle stops and
  stops 5 to 25 bytes into a 200 to 400 byte frame, clock held low and high,
  six of each. The stop lasts 0.2 to 2 us. A 64 to 100 byte frame has rx_dv
  first high at edge k after the restart, and a second frame follows 30
  cycles after it.
* 160 close stop pairs: N from 1 to 10, clock held low and high, eight of
  each. The clock stops for 0.3 to 0.8 us 5 to 25 bytes into a 200 to 300
  byte frame, runs for exactly N rising edges with the frame's nibbles, stops
  again for 0.3 to 0.8 us and runs on to the frame's end. A 64 to 100 byte
  frame follows.

The check passes when every frame at edge 7 or later is streamed, RX_FRAMES
moves by the frames streamed and FCS_ERRORS, LENGTH_ERRORS and
OVERFLOW_DROPS do not move, LINK_DROPS moves by 1 for each cut frame or close
stop pair and by 0 for each idle stop, no cut frame is streamed, and the last
frame of every scenario is streamed once.

Results
-------

All 496 scenarios pass (seed 1). The window table gives the first frames
ignored out of 12 for each edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Idle stops
     - Cut stops
     - Release 1.2.1, idle
     - Release 1.2.1, cut
   * - 2 to 5
     - 12 (100%)
     - 12 (100%)
     - 12 (100%)
     - 12 (100%)
   * - 6
     - 8 (67%)
     - 9 (75%)
     - 12 (100%)
     - 12 (100%)
   * - 7
     - 0
     - 0
     - 11 (92%)
     - 8 (67%)
   * - 8 to 15
     - 0
     - 0
     - 0
     - 0

LINK_DROPS moves by 1 for each of the 16 close stop pairs at every N from 1
to 10. Without the monitor's counted mask it moves by 2 at every pair with
N = 2 (16 of 16) and by 1 at every other N.

.. list-table::
   :header-rows: 1

   * - N
     - LINK_DROPS step
     - Without the counted mask
   * - 1
     - 1 (16 of 16)
     - 1 (16 of 16)
   * - 2
     - 1 (16 of 16)
     - 2 (16 of 16)
   * - 3 to 10
     - 1 (16 of 16 each)
     - 1 (16 of 16 each)

With N = 2 the second stop comes before the third edge, so the port never
clears its flag. The monitor releases the loss on the synchronized
acknowledge, and its next timeout finds the flag still high.

Self-test
---------

``make front-end-order-selftest`` runs the same check on two copies of the
RTL, patched with the files in ``tests/front_end_order``, and requires each
to fail its part. Release 1.2.1's port_rx and port_monitor fail the window
with 19 ignored frames at edge 7, and nothing else::

    FAIL window: port 1 scenario 5 (idle stop held low, 962 ns, frame at edge 7): the first frame was ignored

The current RTL with the monitor counting ``lost`` in place of ``fresh``
fails with 16 double counts, and nothing else::

    FAIL double: port 3 scenario 84 (close stop held high, 738 ns, 2 edges, 702 ns): LINK_DROPS moved by 2, expected 1

The self-test takes about 80 s. Both targets are continuous integration
steps, and the check runs after sign-off with the other own checks.
