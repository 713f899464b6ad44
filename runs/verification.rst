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
