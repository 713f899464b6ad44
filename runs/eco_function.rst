Release 1.1 function change
===========================

Release 1.1 counts a start delimiter that port_rx refuses in OVERFLOW_DROPS
of its port. port_rx refuses a delimiter while one frame waits for its echo
and a second has ended behind it, and in release 1.0 that frame was lost
without a count. The RTL change is ``eco/rtl.patch``, which marks the refused
delimiter (``refuse``), holds it in ``refuse_held`` and counts it one edge
later, and adds an assertion that at most one bit of ``overflow_gray``
changes at each rx_clk edge. It was reviewed and used as written. rtl/ and
tb/ are unchanged, and ``make eco-sources`` applies ``eco/rtl.patch`` and the
new ``eco/tb.patch`` to a copy in ``build/eco/src``.

The bench patch adds the run ``refusal``, the twelfth. The reference model
counts a refused frame in the port's overflow count, and raises ModelError
where the release edge of the waiting frame leaves a refusal or a deferred
end open. Regenerated, every case in ``tests/cases`` came out byte for byte
as committed, and ``python3 -m pytest -q model`` passes 23 tests.

The refusal run
---------------

The run programs six zero microcode words with a loop on PC 5, sets RUN and
plays three phases on all four ports at once. After each phase it reads the
five counters of every port over AXI4-Lite and requires their sum to equal
the frames sent, less the runts that the plan lists as lost without a count.
The scoreboard checks every descriptor and payload word as in the other
runs.

.. list-table::
   :header-rows: 1

   * - Phase
     - Traffic on each port
     - Result on the patched RTL
   * - streamed
     - twice: a frame of 64 to 120 bytes, one idle cycle, a runt without
       bytes behind one 0x5 nibble, one idle cycle, a frame behind one 0x5
       nibble, then a frame after 24 idle cycles
     - every third frame refused and counted, counters 4 0 2 2 0 for 8
       frames a port
   * - sweep
     - 8 frames of 64 bytes fill the status FIFO under a held payload
       stream, then seven steps of two runts and a third frame whose
       delimiter comes 1 to 7 nibbles after the second runt, each step at
       the port's own clk_core phase
     - 21 drops or refusals a port, counters 12 0 2 23 0 for 37 frames
   * - stop
     - a frame, a runt one cycle behind it and a 1 us stop: after a refused
       delimiter (round 0), after the runt's end (round 1), and one edge
       earlier with the next delimiter right after the restart (round 2)
     - see the table below; counters 18 0 3 24 0 for 45 frames on ports 0,
       1 and 3, and 18 0 2 24 0 for 44 on port 2

The run takes 0.6 s of wall time for 249 us of simulated time. The twelve
runs took 13.6 s together in the sign-off run (``rtl_simulation_s``), against
13.2 s for the eleven runs of release 1.0 and a limit of 40 s.

Refusal at the edge of a drop
-----------------------------

The bench cannot see inside the design, so a temporary probe was added to a
scratch copy of the bench, outside the repository. It printed, at each
rx_clk edge of every port, ``refuse``, ``refuse_held``, ``drop`` and
``commit``. In the sweep the first runt of each step is dropped at the same
edge, and the steps move the refusal over it.

.. list-table:: Sweep steps, from the probe
   :header-rows: 1

   * - Port
     - First runt dropped, edges after its end
     - Refusal in the cycle of the drop
     - Held refusal over the drop
     - Steps refused
   * - 0
     - 10
     - step 4
     - step 3
     - 0 to 5
   * - 1
     - 9
     - step 3
     - step 2
     - 0 to 4
   * - 2
     - 9
     - step 3
     - step 2
     - 0 to 4
   * - 3
     - 10
     - step 4
     - step 3
     - 0 to 5

In the steps of the third column the count moved one step for the drop and
one step at the next edge for the refusal. In those of the fourth it moved
for the drop, and the held refusal was counted one edge later. The model
agrees with the probe. It puts the drop of a runt without bytes 8 to 10
edges after its end, so it refuses the delimiter surely up to step 3 and
leaves steps 4 and 5 open (ModelError).

In the streamed phase the first frame was released 5 or 6 edges after its
end, depending on the clk_core phase, so the refusal came in the cycle of the
commit or one cycle after it.

Stops while a runt waits
------------------------

.. list-table:: The runt behind the waiting frame
   :header-rows: 1

   * - Round
     - Port 0
     - Port 1
     - Port 2
     - Port 3
   * - 0, stop after a refused delimiter
     - lost
     - lost
     - lost
     - lost
   * - 1, stop after the runt's end
     - lost
     - committed
     - lost
     - committed
   * - 2, stop one edge earlier
     - committed
     - lost
     - lost
     - lost

The probe showed the cause. The runt is committed when the waiting frame is
released at the edge at which the loss reaches port_rx, the second after the
restart. The runt then closes with the loss already high, raises no open
flag, and is released at the next edge. In every other timing the loss
clears the deferred end or cancels the runt just after it closes. The review
of the change had expected the runt to be lost in every case, and the plan's
limitation now names both outcomes. The refused frame of round 0 and the
frames before and after each stop were counted or streamed once. In round 2
the delimiter after the restart was neither refused nor counted, as the
plan's first limitation of the port clear states.

Bad inputs
----------

On the release 1.0 RTL with the patched bench, the run fails at its first
counter check and ends with ``BENCH FAIL: 36 errors in run refusal``::

    [   33294.4 ns] ERROR: counter port 0 OVERFLOW_DROPS reads 0, expected 1

At the end OVERFLOW_DROPS reads 15 or 16 against 24 on each port. The other
eleven runs print the same log, line for line, on the 1.0 and the patched
RTL, with the 1.0 bench and with the patched one.

``make refusal-assert-selftest`` applies each patch of ``eco/selftest`` on top
of the change in a scratch copy. ``same_edge.patch`` counts a refusal at its
own edge, and ``held_edge.patch`` counts a held refusal at the edge of a drop.
Both still count every frame once, two in one edge, and both trip the
assertion in the sweep::

    [130527000] %Error: port_rx.sv:480: Assertion failed in naos_ppe_tb.dut.g_port[1].u_port_rx: 'assert' failed.
    [132858000] %Error: port_rx.sv:480: Assertion failed in naos_ppe_tb.dut.g_port[1].u_port_rx: 'assert' failed.

The first line is ``held_edge.patch`` at step 2 of port 1, the second
``same_edge.patch`` at step 3. The target took 48 s with 6 build jobs.
``make refusal-run-selftest`` builds the 1.0 RTL with the patched bench and
requires the run to fail on its own checks. It printed the failing line
above and took 21 s.

Sign-off figures
----------------

The commands, each from the project's root::

    make eco-sources
    signoff run signoff/naos_ppe_eco.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_fn
    signoff run signoff/naos_ppe.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_base

Both ended ``SIGNOFF PARTIAL``, with every check that ran passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``naos_ppe.toml``)
     - Release 1.1 (``naos_ppe_eco.toml``)
   * - bench runs
     - 11 pass
     - 12 pass
   * - lines covered
     - 99.61 % (1281 of 1286)
     - 99.77 % (1290 of 1293)
   * - branches covered
     - 99.15 % (586 of 591)
     - 99.33 % (591 of 595)
   * - mutants caught, all modules
     - 27 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 20 of 20
   * - survivors
     - 0, 4, 19 and 109 (control)
     - 0, 4, 13 and 19
   * - wall time
     - 5 min 28 s
     - 4 min 45 s

The first run of the 1.1 configuration caught 25 of 30. Mutant 29, the
``!loss`` term of ``refuse`` stuck at 1 on port 0, survived, because no run
put a delimiter in the cycle at which the loss reaches port_rx while a frame
end was deferred. Round 2 of the stop phase does, and the run then counts
one refusal too many on every port with that mutant, so it was caught.

The branch of port_rx that abandons a deferred delimiter, which the
verification record lists as uncovered in release 1.0, is now covered.

Open and unchecked
------------------

* The 1.1 mutant figure meets its bar with no margin. Mutant 13, the reset
  of one write-pointer synchronizer stage in port_read, is set aside by rule
  on the 1.0 RTL, where its proof ended in 14 s, but stays a survivor on the
  patched copy, where the proof gave no verdict. The other three survivors
  are those of release 1.0.
* The sweep hits both coincidences only at the clk_core phases and lengths
  of this bench. Where they fall was shown by the probe, which is not part
  of the repository.
* The runt lost or committed by a stop is checked for at most one count, so
  the bench accepts either outcome in rounds 1 and 2.
* Only the sign-off checks lock, design, bench, coverage and mutants ran. No
  netlist, gate-level run, four-state check or stop/restart test was made of
  the patched RTL, and the layout change of review items E2 to E4 was not
  started.
