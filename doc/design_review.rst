Naos-PPE design review
======================

Before design work, the plan was reviewed against the requirements alone.
Each finding below was shown with a concrete failing case worked through the
plan, and the plan was corrected as listed. No target was relaxed. R1 to R10
come from the first review, which covered ordinary operation, limits and mode
changes, and the budgets. Q1 to Q5 come from a second review of the corrected
plan. R11 was found by the first power estimate. C1 to C6 come from a review
of the clock change that R11 caused, by the same method, against the
requirements and the plan alone. E1 to E5 come from the review of the
release 1.1 change, which counts a refused start delimiter in OVERFLOW_DROPS,
and of the layout change that it needs. P1 to P5 come from a review of the
plan for release 1.2 (power and area recovery, spare cells) against the flow
scripts, the constraints and the release records. S1 to S4 are findings on
the release 1.1 layout that release 1.2 takes up. Runs named in the last
column are testbench runs unless stated otherwise; run P is release 1.2's
layout (``runs/release_1_2.rst``). The ECO targets named there (``make
eco``, ``make eco-selftest``, ``make eco13-start-selftest``) are those of
commit 2cae317, the last with the ECO stages in the build.

.. list-table::
   :header-rows: 1
   :widths: 5 12 35 8 25 15

   * - ID
     - Found by
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - working the case through the plan
     - Line rate was taken ten times too fast. A 64-byte frame with preamble
       and gap is 84 byte times (6.72 us), so four ports give one frame every
       1.68 us, not every 168 ns. The gated tree then runs about 13% of the
       time, and with about 150 free-running flops in the west channels,
       ungated front ends and an ungated clk_cfg tree, idle came to an
       estimated 30 to 45% of full load against 20%.
     - high
     - Figures corrected. About 100 free-running flops, all beside the clock
       root. port_rx gates its word, CRC and counter registers outside a
       frame. The clk_cfg gate opens only for AXI4-Lite traffic.
     - idle-power script at placement and on the final netlist, on the
       idle and full-load windows of ``workload``
   * - R2
     - working the case through the plan
     - Neither clk_cfg nor its phase reached the boundary. A clk_core master
       that divides by two itself can start on the other phase after reset.
       Its inputs then arrive 8.695 + 7.0 = 15.7 ns after the block's edge,
       leaving 1.17 ns instead of 9.87 ns, and RVALID and RDATA can be
       sampled a cycle apart.
     - high
     - Output s_axil_phase, high in the clk_core cycle that ends with a
       clk_cfg edge. The s_axil ports are constrained against clk_cfg.
     - ``registers`` and ``resets`` (the master issues only on s_axil_phase
       and checks the phase after each reset), sign-off timing of s_axil_*
       in ``func``
   * - R3
     - working the case through the plan
     - A port stayed in reset for 64 edges after its clock restarted. After a
       1 us stop with the next frame one gap later, the start delimiter
       arrives at rx edge 40 while the port leaves reset at about edge 66,
       so the frame is lost. Release also waited for the read side to drain,
       which backpressure can delay without limit.
     - high
     - The port clear keeps the write pointer, status FIFO, overflow count
       and clock toggle, ends as soon as the monitor sees the clock again,
       and the port then waits for rx_dv low.
     - ``stop_restart`` (next frame one minimum gap after the restart, and a
       stop while the payload stream is held off)
   * - R4
     - working the case through the plan
     - A verdict decided by the program missed N + 8. Checksum flag at N + 4,
       next PC at N + 5, control word at N + 6, verdict at N + 7, descriptor
       at N + 8 and output register at N + 9.
     - high
     - The program arms a verdict rule before the last word, and desc_build
       applies it in fixed logic. The descriptor register is the output
       register, loaded at N + 6.
     - ``workload`` (verdict_latency_cycles, back-to-back 64-byte frames),
       ``late_flags`` (a last branch on a flag set five words earlier)
   * - R5
     - working the case through the plan
     - Eight fixed field offsets could not serve tagged and untagged frames of
       one connection. The tuple moves by 4 bytes in a tagged frame, which
       hashes the wrong bytes and misses, and the next untagged frame meets a
       stale expected sequence.
     - high
     - Each field has an after-VLAN bit that adds 4 bytes when bytes 12 and
       13 hold 0x8100.
     - ``mixed`` (tagged and untagged frames of one connection, hit and
       in-order flags checked)
   * - R6
     - working the case through the plan
     - The status FIFO could overflow unseen. With the payload stream held
       off, port 0 receives 64-byte frames. The ninth fits the ring (135 of
       1024 words) and overwrites frame 0's unread entry, which then streams
       with frame 8's length.
     - high
     - The read pointer returns to rx_clkN in Gray code, each entry holds its
       start address for the free space, and a frame that ends with eight
       entries in use or without room is dropped and counted.
     - ``overflow`` (24 minimum frames on port 0 with the stream held, then
       released, counters and every delivered frame checked)
   * - R7
     - working the case through the plan
     - Descriptor backpressure lost descriptors. With m_axis_desc_tready low
       and m_axis_pl_tready high, payload credits kept frames streaming until
       a descriptor had no slot, and payloads and descriptors paired wrongly.
     - high
     - read_ctrl starts a frame only when a descriptor entry is free for it.
     - ``backpressure`` (each stream held alone and both, at random and for
       long spans)
   * - R8
     - working the case through the plan
     - Link loss cleared the overflow count while the core sampled it. After
       5 drops (Gray 0111) a forced 0000 is read as 11 further drops.
     - medium
     - The overflow count is cleared by rst_n only.
     - ``stop_restart`` with overflow drops before the stop, counters
       checked
   * - R9
     - working the case through the plan
     - clk_cfg from a divider flop could not meet 2.7 ns. The flop is a
       balanced clk_core sink at 1.7 to 2.3 ns, and its clock-to-output, the
       test multiplexer and the clk_cfg tree bring it to about 3.5 ns.
       Tapping the divider early breaks the 0.6 ns skew of clk_core.
     - high
     - clk_cfg comes from a second clock gate on the trunk, enabled on
       alternate cycles, with a generated clock (edges 1, 2, 5) on its
       output and its test enable open in ``shift``.
     - insertion and skew script on the clock tree and the routed database
   * - R10
     - working the case through the plan
     - The 52% utilization left out scan. (1.448 + 0.62) / 0.52 = 3.98 mm2,
       but scan flops go in before placement, which then starts at 54.5%.
     - low
     - The core is sized from the scan-replaced cells, about 4.17 mm2 with a
       1.5:1 die.
     - CI floorplan check
   * - Q1
     - reading the plan and the requirements
     - Ring space was freed when a status entry was read, so a stalled frame
       could be overwritten. Port 0 holds frame A of 380 words. The reader
       takes A's entry and the payload sink stalls after 10 words. Frame B is
       written, and frame C is accepted over the unread words of A.
     - high
     - The release pointer that the front end sees advances only after the
       frame's last word has been read, or after a skip.
     - ``ring_hold`` (a stalled reader on every port, later frames dropped
       and not overwriting)
   * - Q2
     - reading the plan and the requirements
     - Backpressure changed which flags a branch saw. A flag reached the
       branch unit a fixed number of clocks after its word, so a bubble
       between words 3 and 5 let the decision for word 5 see the EtherType
       flag.
     - high
     - Flags are aligned by word. The program counter of word k is chosen
       from the flags through word k - 5, whatever bubbles occur.
     - ``backpressure`` (outputs equal to the expectation without stalls),
       assertion in branch_unit
   * - Q3
     - reading the plan and the requirements
     - Host windows shared the single-port SRAMs with live traffic. The
       microcode is read for every word, leaving the host no cycle. A lookup
       read, a host write and the lookup's write-back lost the host's write.
       A 64-bit entry written as two 32-bit writes could be seen half old.
     - high
     - read_ctrl inserts one bubble for each microcode access. A host write
       to the entry of a lookup in flight cancels the lookup's write-back,
       and the host is never held off for a frame. 64-bit staging
       registers are written to the SRAM whole by a command.
     - ``registers`` (collisions while frames stream)
   * - Q4
     - reading the plan and the requirements
     - An asynchronous link-loss reset could corrupt the pointers and ring
       words that it must keep, when the clock restarts just as the 16-cycle
       timeout asserts the reset.
     - high
     - Link loss is synchronized into rx_clkN and clears the receive state
       synchronously. A commit waits at least four rx_clkN edges and is
       cancelled by link loss. The monitor holds link loss until it is acknowledged, and
       echoes each frame's open flag so that a frame is either committed or
       counted as a link drop. rst_n is the only asynchronous reset.
     - ``stop_restart`` (stops at several phases), ``resets``
   * - Q5
     - reading the plan and the requirements
     - An AXI4-Lite transfer could complete at the port while the clk_cfg
       gate was closed. awready was high while idle, and a valid that
       arrived after the enable register had sampled found no clk_cfg edge.
     - high
     - Ready outputs are registers that rise only after the slave has sampled
       the valid at a clocked edge, and the gate stays open until the
       response is accepted. cfg_request_seen loads only at clk_cfg edges.
     - ``registers`` (request while the gate is closed), sign-off timing of
       s_axil_* in ``func``
   * - R11
     - the idle-power script at the first placement
     - Idle power was 0.41 of full load (0.85 mW against 2.06 mW). About
       340 clock pins kept running while idle: the port monitors and the
       write-pointer synchronizers at 115 MHz, and port_rx registers that
       Yosys grouped under enables that stay on outside a frame.
     - high
     - A third trunk gate makes clk_slow, every fourth clk_core pulse, for
       the port monitors and the wake-up synchronizers, which compare the
       synchronized status write pointer with the core's head pointer.
       port_rx keeps its
       frame registers behind one gate open from the preamble to the frame's
       release. Eight flops stay on the free-running clock.
     - idle-power script at placement and on the final netlist
   * - C1
     - reviewing the clock change
     - A good frame that ends two edges before a clock stop could be lost
       and counted nowhere: the monitor sees the frame closed, counts no
       drop, and the port, seeing link loss and the closed echo at the
       restart, would commit nothing.
     - high
     - None needed. port_rx commits a frame whose close was echoed even while
       link loss is high, so the frame is committed after the restart. A
       directed test of 72 stops at E0 + 0 to 8 edges and all four clk_slow
       phases gave exactly one outcome for each frame.
     - ``stop_restart`` (stops 0 to 9 edges after a frame's end at four
       clk_core phases)
   * - C2
     - reviewing the clock change
     - A stopped port held the root gate open. frames_stored was an rx_clkN
       register that falls only when the release pointer reaches rx_clkN,
       so a stop after a commit kept the tree running for the whole stop
       (2,286 cycles after the descriptor in the test), and a stop one edge
       after the commit left a frame that never woke the tree.
     - medium
     - The wake request is made on clk_slow from the synchronized status
       write pointer and the core's head pointer, so it needs no rx_clkN
       edge. The root gate now closes three cycles after the descriptor.
     - ``stop_restart`` (a frame committed before a 20 us stop is streamed
       during it), idle-power script. That the root gate then closes was
       measured in a directed simulation that is not part of the repository,
       because the gate is not visible at the ports.
   * - C3
     - reviewing the clock change
     - A one-cycle take pulse from reg_file (clk_gated) meets a clk_slow
       edge in one phase of four, so one loss could be counted up to four
       times.
     - medium
     - None needed. The pending drop is a toggle compared with a taken
       toggle on clk_gated, which counts each loss once in every phase.
     - ``stop_restart`` (mid-frame stops at four clk_core phases, LINK_DROPS
       read after each)
   * - C4
     - reviewing the clock change
     - The port_rx frame-register gate might stay open after a frame that
       ends without a release (overflow drop, link-drop clear, aborted
       preamble, stop in the preamble), so 125 flops a port would run at idle.
     - low
     - None needed. The gate closes at the commit or at any drop or clear.
     - idle-power script. The gate enable after each event was checked in a
       directed simulation that is not part of the repository.
   * - C5
     - reviewing the clock change
     - The plan still put the monitors and the write-pointer synchronizer on
       clk_free and did not list the echo among the crossings.
     - low
     - Plan corrected.
     - sign-off crossings check, CI floorplan check
   * - C6
     - reviewing the clock change
     - The loss window is 16 to 20 core cycles at the quarter rate, and a
       frame whose rx_dv rises up to six rx_clkN edges after a restart is
       lost, not two or three.
     - low
     - Figures corrected in the plan and the interface. Frames from the
       seventh edge on are received after every stop of 200 ns or more.
     - ``resets``, ``stop_restart`` (restart rounds)
   * - E1
     - reviewing the release 1.1 change
     - Frame 1 ends and is dropped, frame 2 ends behind it, and frame 3's
       start delimiter is refused in the cycle in which frame 1 is released.
       Counted together at that edge, overflow_gray moves two steps (1 to 3,
       0001 to 0010), and a clk_core edge that sees the new bit 0 with the
       old bit 1 reads 0000. port_read then adds 15 and 3, so OVERFLOW_DROPS
       gains 18 in place of 2.
     - high
     - The count moves at most one step per rx_clkN edge. A drop is counted
       at its own edge, and a refusal is held in refuse_held and counted at
       the next edge, or one edge later still when a drop takes that edge.
       An assertion in port_rx requires at most one changed bit of
       overflow_gray at each rx_clkN edge.
     - ``refusal`` (with the status FIFO full, the third delimiter moves over
       the drop nibble by nibble), ``make refusal-assert-selftest`` (two
       patches that count both at one edge trip the assertion in that
       sweep)
   * - E2
     - reviewing the release 1.1 change
     - The change lands on a clock gate's enable. refuse_held joins the
       enable of the port_rx frame-register gate, and the enable of the
       overflow count changes.
     - high
     - The ECO stage traces each register group's gate from the registers'
       clock pins and rebuilds the enable cone.
     - sign-off equivalence check on the ECO database
   * - E3
     - reviewing the release 1.1 change
     - The repair stage for routed databases (``make eco``) was run once,
       on run F. It added 417 cells and routed 1,558 nets again with no
       change of function, and the sign-off command never judged its result.
     - medium
     - The routed-database repair stage is taken out. The ECO ends with
       extraction, nets read as open and clock edge checks, and hangs new
       flops on leaves with fewer than eight loads.
     - the ECO's sign-off run and the clock tree report
   * - E4
     - reviewing the release 1.1 change
     - Incremental routing moves wires of nets that the ECO does not touch.
     - medium
     - The ECO routes again only the nets whose pins changed. A bound on
       the nets routed again (350) comes from a trial on run G's database,
       in which the router moved 59 neighbours, clock nets among them. The
       stage stops when clk_core skew or shift hold ends past its limit or
       more than 5 ps worse than on its start. A scratch routing session
       with the other nets held was not built.
     - the ECO's frozen figures and the before-and-after table of skew and
       shift hold
   * - E5
     - reviewing the release 1.1 change
     - Frame 1 waits for its echo, frame 2 has ended behind it, and the clock
       stops. Frame 2 was never open, so the monitor does not count it as a
       link drop, and the loss clears its deferred end or cancels it just
       after it closes. It is neither streamed nor counted, while a refused
       frame 3 in the same window now is.
     - low
     - port_rx has two open flags, each with its own echo, and a frame that
       starts behind a waiting one takes the free flag, so frame 2 is open
       from its delimiter. The monitor counts every flag that is set at a
       loss, and frame 2 is counted once in LINK_DROPS, or committed if its
       echo came before the loss.
     - ``refusal`` (a 1 us stop after a refused delimiter, where frame 2 is
       counted once and the refusal counted on every port, and a stop just
       after frame 2's end, where it is counted or committed but never
       both), ``stop_restart`` (stops behind a waiting frame)
   * - P1
     - reviewing the release 1.2 plan
     - The power aim allowed an idle ratio over 0.20: full load 10% below
       run K is 3.837 mW, and with run K's idle power of 0.789 mW the ratio
       is 0.2056. Savings in the gated trees and data logic do nothing at
       idle, since that logic is stopped then.
     - high
     - Idle power must fall with full load, to at most 0.195 of the full
       load reached; each recovery item in the plan's power section states
       its idle saving beside its full-load saving.
     - the idle-power script (``make power-ratio-final``) and the power
       breakdown (``make power-breakdown``) on run K and on run P
   * - P2
     - reviewing the release 1.2 plan
     - Spares added after scan stitching are on no chain, and a spare flop
       with a tied clock is an unclocked register that the flow's database
       check and sign-off's ``constrained`` check stop on.
     - high
     - Spares are added after global placement and before scan stitching;
       spare flops are scan flops on their domain's gated clock with data
       and reset tied inactive, so that stitching chains them and the tree
       builder counts them against the fanout limit.
     - the floorplan check's spare count (with its bad-input test), the
       scan shift of all 16 chains and sign-off ``constrained`` on run P
   * - P3
     - reviewing the release 1.2 plan
     - The block carries filler cells and no metal fill. TopMetal1 and
       TopMetal2 hold about 6% against a 25% minimum and the lower metals
       are under their 35% minimum, so a density run on the block fails.
     - high
     - The block is delivered without metal fill, which is added at chip
       level, where the density windows span the block's edges. Density is
       not run on the block; the integration notes and the README say so.
     - none at block level; the integration notes, section Density and
       metal fill
   * - P4
     - reviewing the release 1.2 plan
     - Both repair stages asked for 30 ps of hold margin, nothing repairs
       hold after routing, and sign-off read +0.8 ps of shift hold. A margin
       taken from the 12 ps gap between the flow's routed session and
       sign-off alone would land sign-off near -7 ps.
     - medium
     - The flow's sessions constrain shift-mode inputs as sign-off does,
       and the margin comes from the repair session's own slack against
       sign-off's at the same endpoints (82 to 112 ps kinder at global route
       in ``shift``, 8 ps harsher in ``func``), plus the 10 ps bar and the
       5 ps spread between builds: 100 ps beyond the 30 ps at the shift-mode
       MII inputs.
     - the hold gap table on run I (plan, section Shift-mode hold margin)
       and run P's sign-off hold in ``func`` and ``shift``
   * - P5
     - reviewing the release 1.2 plan
     - The s_axil_phase bar of +0.365 ns was one build's sign-off figure;
       builds F, G and I signed off at +0.334 to +0.365 ns, and the flow read
       +0.372 ns on run H where sign-off read -0.277 ns. Downsizing for
       power would also spend it.
     - medium
     - The path is judged by sign-off alone, at least +0.33 ns, with no
       delay cell on it; the flow does not downsize.
     - run P's sign-off setup figure at s_axil_phase, and ``make
       hold-cells`` for the cells in its data path
   * - S1
     - the release 1.1 record
     - Shift hold was repaired in a kinder view than sign-off's: every build
       landed between +0.7 and +3.8 ps at mii2_rxd[1].
     - medium
     - as P4
     - as P4
   * - S2
     - the release 1.1 record
     - clk_core skew through the root gate was 0.569 to 0.583 of 0.6 ns in
       every build, with no cause named.
     - medium
     - The cause is the tree builder's clock wire model (four times the
       routed resistance), which over-delays the branches near the root to
       match far ones; clock wires are now estimated as Metal4 before
       routing (plan, section clk_core skew).
     - the clock tree report on run P
   * - S3
     - the release 1.1 record
     - About a quarter of the hold cells went into clk_cfg, where only the
       two-corner view needs them; one-corner repair (run H) removed them
       but failed s_axil_phase by 0.277 ns.
     - medium
     - Clock nets at global route take fitted layer capacitances, and each
       hold repair gives clk_cfg the fast corner's own source latency (plan,
       section Hold cells into clk_cfg).
     - ``make hold-cells`` on run P (hold cells into clk_cfg with over
       0.6 ns of fast-corner slack, counted as ``runs/clock_trees.rst``
       does, on the extracted wires, and no delay cell in s_axil_phase's
       data path), with its bad-input test ``make hold-cells-selftest``,
       and sign-off at s_axil_phase
   * - S4
     - the release 1.1 record
     - The ECO stage's stop rule watched clk_core skew and shift hold only;
       in run K port 1's rx_clk skew grew by 33 ps unwatched.
     - medium
     - The stop rule watches the skew of all seven trees and the hold of
       each path group in ``func`` and ``shift`` against the limits and the
       start database (5 ps), and setup of each group against 0.
     - ``make eco-selftest`` (doctored, missing and unreadable figures), and
       the rule applied to run I and run K, where it stops on rx_clk1's skew
   * - M1
     - reviewing the release 1.3 plan
     - The [frozen] layer list named Metal1 to Metal4 and Via1 to Via3, the
       layers that the ECO draws on, so that its own wires would fail and
       Metal5 and the top metals, whose masks must stay, went unchecked.
     - high
     - ``layers`` names Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
       TopMetal2, with base_layers kept and no exception.
     - the ECO's sign-off run, and the comparison of the 1.2 and 1.3
       streams layer by layer (``scripts/compare_layers.py``)
   * - M2
     - reviewing the release 1.3 plan
     - The release 1.1 method rips up and reroutes each changed net on
       Metal2 to Metal5; the new bits load reg_wdata and the reset tree,
       long nets with Metal5, and in run J the router moved 47 other nets.
     - high
     - No wire is ripped up but the spares' own tie nets (plan, section Tie
       nets of the used spares): branches are routed from each new pin to
       its net in a scratch session with every other wire held, on Metal2
       and Metal3, and spliced back; the stage stops when a net that it did
       not change differs.
     - frozen in the ECO's sign-off run, nets_rerouted against the plan's
       count, the splice check, and the clock tree check before and after
   * - M3
     - reviewing the release 1.3 plan
     - A rebuild may take the other outcome of the mirroring tie (run Y),
       and an ECO on it would be compared only with that same rebuild.
     - high
     - ``runs/base_1_2`` records run Z's cells and GDS base layers, and the
       stage checks its start against them before any edit.
     - ``make eco13-start-selftest`` (one cell flipped), and run AA, a clean
       rebuild of release 1.2 that took run Y's outcome and is refused
   * - M4
     - reviewing the release 1.3 plan
     - The bench expects ID 0x4E505001 and CTRL's writable bits as
       0x0000FF01, so the reset and register runs fail on the patched RTL.
     - medium
     - The bench patch changes those expectations and the model's ID, and
       the plan names each (section Release 1.3 function change).
     - the 1.2 bench on the patched RTL, which fails at the ID and the
       all-ones write; the patched bench with coverage and mutants

Outcome of the release 1.2 findings on run P (``runs/release_1_2.rst``):
P1 failed, with an idle ratio of 0.2145 against the limit of 0.20 and the
aim of 0.195. On run W, the second attempt and the release 1.2 build, P1
passed with a ratio of 0.1948, and P5 with s_axil_phase at +0.779 ns and no
delay cell in its data path; P4 held with +14.5 ps of hold in both modes
after a hold stage on the routed extraction. P2 passed: the 33 spare flops are on the
chains (all 16 shift), and sign-off's ``constrained`` check passed. P3
stands as written; density is not run on the block. P4 and S1 passed: hold
is +12.7 ps in ``func`` and ``shift``, and the MII inputs have +43 ps in
``shift``. P5 passed: s_axil_phase signs off at +0.401 ns with no delay
cell in its data path. S2 passed: clk_core skew is 0.449 ns. S3 passed: no
hold cell into clk_cfg has over 0.6 ns of fast-corner slack. S4 was tested
by ``make eco-selftest`` and on runs I and K before this build; no ECO was
made on run P.
