Coverage and mutants of the testbench
=====================================

The self-checking testbench (``tb/naos_ppe_tb.sv`` with its runs in
``tb/naos_ppe_tb_runs.svh``) drives the four MII ports, the AXI4-Lite port
and both streams of ``naos_ppe``, and compares every descriptor, payload word
and counter with the reference model's cases in ``tests/cases`` or with
expectations that the directed runs build themselves. It has eleven runs.
The sign-off command measures line and branch coverage over all runs and
draws 30 mutants over all modules and 20 in control logic. The bars are 90%
of lines and branches, 26 of the 30 mutants and 14 of the 20.

You repeat the measurement from the project's root with::

    signoff run signoff/naos_ppe.toml --only lock,design,bench,coverage,mutants -j 4

It takes about 7 minutes with four cores, most of it in the mutant runs. The
eleven runs take 11 to 14 s together, against a limit of 40 s.

Results
-------

Both columns use the default draw. The bench of commit fce4367 was measured
on the RTL of that commit. The current bench was measured on the same RTL and
again after the frames-stored wake-up moved into the port monitor, with the
same figures both times.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of commit fce4367
     - Current bench
   * - lines covered
     - 98.99 % (1272 of 1285)
     - 99.61 % (1280 of 1285)
   * - branches covered
     - 98.48 % (582 of 591)
     - 99.15 % (586 of 591)
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - sign-off run, wall time
     - 6 min 56 s
     - 6 min 38 s to 7 min 32 s
   * - eleven runs together
     - 10.3 s
     - 11.1 s to 13.5 s

New checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - What it catches
   * - Every field with the after-VLAN bit, in untagged and tagged frames
       with 0x81 0x00 at the start of words 6, 9 and 12
     - registers run, field values
     - a field cleared by a tag pattern outside word 3 (mutant 104, field 4)
   * - Tracked TCP frames with data offsets 6, 7, 8 and 15, each in order
       only when the previous write-back counted its options
     - mixed case, port 0
     - a wrong bit of the TCP data offset in the segment length
   * - rx_dv pulses that rise with 0x3, 0xD or 0x0, that carry 0x7 or 0xE
       before the start delimiter, or that end without one, then a preamble
       of two 0x5 nibbles
     - mixed case, ports 2 and 3
     - a port that receives or counts a pulse with a bad preamble
   * - A runt of 0 to 3 bytes one cycle after a frame on each port
     - resets run
     - a frame end that comes while the previous frame still waits to be
       committed
   * - Three 1504-byte frames a port with the payload stream released
       1200 bytes into the third, so the ring frees while it arrives
     - ring_hold run
     - a frame that found the ring full and is kept or partly written once
       space returns

The mixed case is also the stimulus of the backpressure run, so the
preamble and data offset checks run there too. Hand-made variants of the RTL
confirmed that each check fails on the fault it targets. Bit 2 of the data
offset stuck at 0 or at 1, the hunt or the preamble state accepting a bad
nibble, a frame end that is never deferred, and an overflow flag that clears
when space returns each failed their run.

Survivors
---------

Four mutants of the draw survive. None of them changes an output under any
input that the specification allows, and no test can catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - 0, ``match_hit`` in ``mac_match`` loses its reset
     - MATCH_HIT is loaded in the cycle after word 4 of every frame, and a
       streamed frame has at least 15 words. No descriptor or verdict uses
       the value from before a reset.
   * - 4, ``overflow`` stuck at 0 in ``word_request`` of port 1
     - After the ring was full, the port writes again once space is
       released, but only into free words. The frame is dropped and the
       write address rewound all the same. The ring_hold run exercises
       exactly this and passes on the mutant.
   * - 19, ``ipv4`` set instead of cleared at word 0 in ``csum_check``
     - ``ipv4`` is reloaded from the EtherType at word 3 (untagged) or
       word 4 (tagged) of every frame, before the protocol flags and the
       checksum results read it.
   * - 109, ``frame_open`` removed from the frame clock enable of port 0
     - ``frame_open`` is never high without the preamble or frame state, a
       pending frame or a deferred frame end, each of which enables the
       clock by itself. A one-off property check of ``port_rx`` (PDR, with
       the ring write term of the enable left free) proved this.

The analysis of the sign-off command gives up on these four within its time
limit, so they stay counted as survivors. The bars allow for them.

What is left
------------

Five lines or branches stay uncovered. The ``test_mode`` arms of
``clock_reset`` and ``reset_sync`` belong to the ``shift`` mode, which this
testbench does not run. The default items of two ``case`` statements in
``reg_file`` cannot be reached. The branch of ``port_rx`` that abandons a
start delimiter while a frame end is deferred needs three frames within
about eight receive clock cycles.

That last input shows a question for the specification. When a good frame
starts one cycle after a zero-byte frame, which itself followed a frame by
one cycle, the port ignores the good frame, and nothing is received or
counted. The specification promises that every frame is either streamed or
counted, and names a bad preamble as the only reason to ignore a pulse. Such
gaps are far below the inter-frame gap of standard MII, so the testbench
does not drive them until the specification states a minimum gap or the RTL
receives the frame.

Four-state check
----------------

``make xcheck`` simulates the RTL in Icarus Verilog with the four-state
testbench in ``tb/xcheck``. Yosys elaborates the RTL first, so every branch
becomes a multiplexer and an unknown select gives an unknown result. The
script samples every output in the middle of each clk_core cycle. A control
output fails when any of its samples is unknown. A data output
(m_axis_pl_tdata, m_axis_desc_tdata, s_axil_rdata) is judged only while its
valid is high, and it fails when one of those samples is unknown or when its
valid never rose. The check also fails when the testbench reports an error,
for example a frame that never came out or an AXI4-Lite transfer without a
response. Give ``RTL_DIR`` to run it on another RTL folder, such as the
release 1.1 copy from ``make eco-sources``.

After reset the testbench waits 400 cycles without traffic. It then releases
30 frames on the four MII ports and programs the engine through AXI4-Lite:
six fields, two match entries, thirteen branch entries, sixteen microcode
words from 0x40, four connection entries, and last CTRL with RUN and
START_PC 0x40. The frames wait in the rings until RUN is set. Because the
microcode and the connection table are not cleared by reset, every microcode
word that the program counter can reach is written, and so is the entry of
every connection that a frame looks up. The frames are TCP, UDP, ICMP and
non-IP, tagged and untagged, with good and bad checksums, connection hits in
and out of order, a miss on an invalid entry and hits on both match entries.
Four of them are skipped for a bad FCS, an rx_er nibble or a length error.
Port 3 carries over 2 KB, so that its ring reads reach the second macro.

m_axis_pl_tready is high on three cycles in four and m_axis_desc_tready on
half of them, both at random, and the descriptor stream is also held off for
48 cycles in every 512 so that its FIFO fills. While the frames stream, the
testbench reads STATUS, field values and counters, and reads a microcode word
and the connection entries back through their windows. Once the engine is
idle it reads every register of the map and two addresses outside it.

Results
~~~~~~~

The release run's check sampled 400 cycles after reset, in which no valid
rose, so it passed without judging any data output.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Now
   * - cycles sampled after reset
     - 400
     - 26,584
   * - frames sent, streamed
     - none
     - 30, 26 (1,155 payload words)
   * - AXI4-Lite writes, reads
     - none
     - 381, 1,218
   * - samples of m_axis_pl_tdata with m_axis_pl_tvalid high
     - 0
     - 1,558
   * - samples of m_axis_desc_tdata with m_axis_desc_tvalid high
     - 0
     - 257
   * - samples of s_axil_rdata with s_axil_rvalid high
     - 0
     - 2,436
   * - unknown samples
     - 0
     - 0
   * - wall time
     - 4 s
     - 22 to 25 s

The last lines of the check on the current RTL::

   xcheck: traffic done at cycle 23480: 26 of 26 descriptors, 1155 of 1155 payload words
   m_axis_pl_tdata      m_axis_pl_tvalid = 1       1558      0  PASS
   m_axis_desc_tdata    m_axis_desc_tvalid = 1      257      0  PASS
   s_axil_rdata         s_axil_rvalid = 1          2436      0  PASS
   xcheck: PASS, no control output unknown in 26584 cycles and no data output unknown while its valid was high (24 s)

The release 1.1 copy (``RTL_DIR=build/eco/src/rtl``) gives the same counts
and passes in 22 s. Most of the time is the wire time of port 3, about
195 us.

Self-test
~~~~~~~~~

``make xcheck-selftest`` plants each fault in its own copy of the RTL and
requires the named output to be seen unknown. It then stops the clean RTL
after 400 cycles and requires the three data outputs to fail unjudged. It
passed in 76 s on the current RTL and in 81 s on the release 1.1 copy, with
the same figures.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``tvalid_reset``, reset of m_axis_pl_tvalid removed in desc_build
     - m_axis_pl_tvalid unknown in 1,115 of 3,550 cycles. The testbench
       stops at its first AXI4-Lite timeout.
   * - ``descriptor_pointer``, descriptor FIFO read at its write pointer
     - m_axis_desc_tdata unknown in 2 of 257 samples with valid high, no
       control output failed
   * - ``payload_pointer``, payload FIFO read at its write pointer
     - m_axis_pl_tdata unknown in 6 of 1,558 samples with valid high,
       together with m_axis_pl_tkeep and m_axis_pl_tlast
   * - ``counter_reset``, reset of the port counters removed in reg_file
     - s_axil_rdata unknown in 552 of 2,436 samples with valid high, no
       control output failed
   * - ``short_window``, clean RTL stopped after 400 cycles
     - the three data outputs fail, each with no sample with its valid high

``tb/xcheck`` is not among the locked testbench files, and ``signoff lock``
passes with the new testbench.

Not covered
~~~~~~~~~~~

The check finds unknown values, not wrong ones. The two pointer faults are
caught only while the FIFO still has slots that were never written, so the
descriptor fault shows in one descriptor. The same fault after the first
few frames would read stale but known data and pass. The check runs one
program and one traffic mix in ``func``. It drives no link loss or stopped
receive clock, no ring or status FIFO overflow, no change of RUN while frames
stream and no ``shift``, and the outputs in those cases are not judged here.
It runs on the RTL with the SRAM models, not on the netlist.
