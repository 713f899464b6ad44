Release 1.3 function checks
===========================

Release 1.3 gives a frame whose program arms no rule the verdict in
DEFAULT_VERDICT, CTRL bits 19:16, and reads ID 0x4E505002 (Naos-PPE
interface, section Release 1.3 changes). The change is carried by the three
patches in ``eco/``, which ``make eco-sources`` applies to a copy in
``build/eco/src``. rtl/, tb/ and model/ are those of release 1.2. The
verification of the change is laid out in Naos-PPE plan, section Release
1.3 function change. This record gives the timing behind the verdict-edge
step, the result of each bench on the other release's RTL, and the function
figures of the sign-off command.

Timing at the verdict edge
--------------------------

The bench cannot see inside the design, so a temporary probe was added to a
scratch copy of the patched bench, outside the repository. It printed the
edge at which ``cfg_default_verdict`` changed, and the edge after each cycle
with ``tail_checksum`` high, which is the edge that loads the verdict
register. It ran the registers run with a first version of the sweep, 24
tries. In every try CTRL changed at the fourth clk_core edge after the
clk_cfg edge that accepted the write, the B handshake came four edges after
that, and the verdict register loaded N edges after word 0 reached the
payload output, at edge N + 5 of the frame. In try 4 the update fell on the
verdict edge, and the frame left with the old value 3::

    PROBE verdict edge 144395
    PROBE dv 3 -> 12 updated at edge 144395
    [ 1255691.1 ns] PROBE try 4: F 144380 N 15 accept 144391 response 144399 predicted update 144395

That sweep put the update from four edges after to one edge before the
verdict edge. The committed step starts each write two edges earlier, which
gives two edges after to three before, each offset twice, and its log in
the sign-off run reads ``2 updates at the verdict edge, 2 one edge before
it``.

Two scratch variants of the patched RTL show that the step tells the two
outcomes apart. In the first, reg_file takes the CTRL write one edge early,
at the edge that moves it into its access stage. In the second, desc_build
reads a copy of ``cfg_default_verdict`` that is one edge late. Each fails
the registers run with two errors, and passes at every other offset::

    [ 1241951.4 ns] ERROR: frame 218: VERDICT 12 with CTRL updated at verdict edge + 0, expected the old value 3
    [ 1248977.8 ns] ERROR: frame 219: VERDICT 12 with CTRL updated at verdict edge - 1, expected the new value 3

Each bench on the other release's RTL
-------------------------------------

The patched bench was run by the sign-off command's bench check on the
release 1.2 RTL. The resets and registers runs fail, and the other ten
pass::

    fail run/test=resets: BENCH FAIL: 6 errors in run resets, after: [  408716.3 ns] ERROR: port 2 frame 20: descriptor 500000000000026a, expected 000000000001626a
    fail run/test=registers: BENCH FAIL: 40 errors in run registers, after: [     510.5 ns] ERROR: ID (0000) reads 4e505001, expected 4e505002

In the resets run the five frames delivered under DEFAULT_VERDICT 11 before
rst_n came with VERDICT 0, and the ID read failed. The registers run failed
at every changed expectation and then in the default-verdict step::

    [  121680.5 ns] ERROR: register written with ones (0004) reads 0000ff01, expected 000fff01
    [  987106.4 ns] ERROR: CTRL with a default verdict (0004) reads 00000001, expected 000f0001
    [  995435.5 ns] ERROR: port 0 frame 37: descriptor 9100000000000150, expected 000000000001e150

It stopped at the bench's limit of 40 errors before the verdict-edge step.
A scratch copy of the patched bench without the default-verdict step ran
that step on the release 1.2 RTL, and all twelve frames failed, for
example::

    [  917903.7 ns] ERROR: frame 122: VERDICT 0 with CTRL updated at verdict edge + 0, expected the old value 3
    [  924964.8 ns] ERROR: frame 123: VERDICT 0 with CTRL updated at verdict edge - 1, expected the new value 3

The release 1.2 bench on the patched RTL fails the same two runs, at the ID
and at CTRL's writable bits, and passes the other ten::

    fail run/test=resets: BENCH FAIL: 1 errors in run resets, after: [  429632.0 ns] ERROR: ID (0000) reads 4e505002, expected 4e505001
    [     510.5 ns] ERROR: ID (0000) reads 4e505002, expected 4e505001
    [  121680.5 ns] ERROR: register written with ones (0004) reads 000fff01, expected 0000ff01

The registers run ends with ``BENCH FAIL: 7 errors``: the ID at reset,
after a write, at an unaligned address and after a quiet spell, and CTRL in
both pattern passes and after the write of ones. With DEFAULT_VERDICT left
at 0, the patched RTL gives every frame of the release 1.2 bench its 1.2
descriptor.

Sign-off figures
----------------

The commands, each from the project's root, on a machine shared with a
seven-thread layout build::

    make eco-sources
    python3 -m pytest -q build/eco/src/model
    signoff run signoff/naos_ppe_eco.toml -j 6 --only lock,design,bench,coverage,mutants
    signoff run signoff/naos_ppe.toml -j 6 --only lock,design,bench,coverage,mutants

Both sign-off runs ended ``SIGNOFF PARTIAL``, with every check that ran
passed. The patched model passed 30 tests in 1.1 s, and the release 1.2
model in model/ still passes its 23.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``naos_ppe.toml``)
     - Release 1.3 (``naos_ppe_eco.toml``)
   * - bench runs
     - 12 pass
     - 12 pass
   * - lines covered
     - 99.77 % (1290 of 1293)
     - 99.77 % (1292 of 1295)
   * - branches covered
     - 99.33 % (591 of 595)
     - 99.33 % (591 of 595)
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
   * - survivors
     - 0, 4 and 19
     - 0, 4 and 19
   * - registers run
     - 103,523 cycles
     - 151,275 cycles
   * - runs together (``rtl_simulation_s``, limit 40 s)
     - 6.0 s
     - 8.9 s and 11.6 s in two runs
   * - wall time
     - 2 min 30 s
     - 2 min 40 s and 2 min 45 s

The three survivors are those of release 1.2, which the record Coverage
and mutants of the testbench, section Survivors, shows to change no output.
The uncovered lines and branches are also those of release 1.2.

What is left
------------

* The draw of thirty and twenty mutants is that of release 1.2 and holds no
  mutant of the new logic. The scratch variants and the runs on the release
  1.2 RTL stand in for them.
* The new checks are steps of the registers and resets runs, not runs of
  their own, because the sign-off command takes twelve runs and release 1.2
  has twelve. A failure in them shows as a failure of one of those two runs.
* The sweep hits the verdict edge at the clk_core phase and frame lengths
  of this bench. Where the update falls was shown by the probe, which is not
  part of the repository.
* Gate-level simulation, synthesis of the patched RTL and the metal-only
  ECO itself were not run here.
