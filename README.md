# Naos-PPE

Naos-PPE is the receive protocol engine of a four-port industrial Ethernet
controller. Four MII front ends write complete frames into SRAM rings, a
115 MHz word-wide header pipeline steered by a microcoded branch unit
classifies each frame, a connection table tracks TCP sequence numbers, and
every frame leaves as payload words on one AXI4-Stream and a 64-bit
descriptor on another. Configuration and counters are on AXI4-Lite. The block
is implemented flat, as one level `naos_ppe`, on IHP SG13G2, with about
32,000 cells and ten SRAM macros.

This is release 1.2. Its function is that of release 1.1, which is
unchanged: a start delimiter that a port refuses, because one finished frame
waits for its echo and a second has ended behind it, is counted in that
port's OVERFLOW_DROPS (release 1.0 lost the frame without a count).

Release 1.2 is a new implementation of that function, from synthesis to the
filled GDS, with these flow changes (Naos-PPE plan, section Release 1.2
implementation):

- every clock tree is built with sg13g2_buf_8 in place of buf_16, and clock
  wires are estimated as Metal4 before routing, which sets the balancing
  delay chains from wire delays that match the routed ones;
- clock nets at global route take layer capacitances fitted to extraction,
  and each hold repair times clk_cfg with the fast corner's own source
  latency, so hold cells that only a two-corner view needs are not placed;
- the flow's sessions time shift-mode MII inputs against the register that
  sign-off takes as reference, and ask for a hold margin at those inputs set
  from the measured gap between the repair session and sign-off;
- scan stitching removes stale nets in name order, so that the database no
  longer depends on memory addresses;
- 28 clusters of spare cells (364 gates and 33 scan flops) are placed after
  global placement and before scan stitching, for the next change in metal
  alone.
- s_axil_phase's register sits at the clock hub beside its loads, with the
  gates that feed the free-running registers, and its clock leaf leads the
  rest of the free-running tree by 0.5 ns; its output crosses the core to
  the port as data through buf_16 repeaters, and clk_cfg takes one more
  delay cell behind its gate;
- every setup repair times clk_cfg with the slow corner's own source
  latency, and the clk_core trunk takes two buffers in place of three;
- a stage after the repair after routing times the routed database's
  extraction one mode and one corner at a time and puts a delay cell ahead
  of each scan data pin under 25 ps of hold slack, and ahead of any other
  such endpoint whose slow-corner setup slack is 1.0 ns or more (it stops
  on one with less).

Run Z, the release 1.2 build, is one `make signoff` from an empty build
folder in a fresh clone at commit 6900be8. Its layout is that of run W, the
second attempt's build: the same content at every stage and the same final
netlist, SPEF and GDS, byte for byte. Run Z passed the sign-off command
(**SIGNOFF PASS**) with `--record` (29 checks) and again with the release
bars (`--release`, 30 checks, the record check included), and every one of
the project's own checks passed on it. Its ratio of idle to full-load
standard-cell power is 0.1948, under the specification's limit of 0.20 and
the project's aim of 0.195, with full-load power 20.1% below release 1.1's.
Run P, the first 1.2 build, missed that limit (0.2145); its record stays in
`runs/release_1_2.rst`.

| Release | Commit | Command, from an empty build folder | Layout | Record |
|---|---|---|---|---|
| 1.0 | 1a677c2 | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record` | run I (run G is the first release layout) | `runs/release_run.rst`, `runs/repeatability.rst` |
| 1.1 | a4cb178 | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`: the 1.0 flow, then the ECO with the patches now kept in `runs/release_1_1/`, and `make signoff-eco` for the second half alone | run K (the ECO on run I) | `runs/eco_release.rst` |
| 1.2 | 6900be8 | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record` | run Z, in one chain from an empty build folder; the same layout as run W | `runs/release_1_2.rst` |

![Routed layout of run W with the spare cells marked](runs/layout_1_2.png)

Routed layout of run W, which run Z repeats byte for byte. Standard cells are coloured by unit, fill is not
drawn, and the SRAMs are light grey. The white squares are the 28 clusters
of spare cells: 397 spares and their 56 tie cells.

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| blue | port_rx | brown | conn_lookup |
| green | port_read | pink | desc_build |
| orange | port_monitor | indigo | reg_file |
| purple | read_ctrl | teal | axil_slave |
| cyan | field_extract | black | clock_reset |
| yellow | mac_match | red | branch_unit |
| light green | csum_check | grey | buffers and repair cells outside a unit |

## Targets

Every row is measured on run W, whose final netlist, SPEF and GDS run Z,
the one-chain release build, repeats byte for byte, and whose sign-off
figures run Z's sign-off record repeats (section Building the release). "Sign-off" is the `signoff` command's run on it with
`signoff/naos_ppe.toml`, "own check" one of the project's scripts that
`make signoff` runs after it, and "views" the timing read-back of `make
views`. Release 1.1's figures, on run K, are in `runs/eco_release.rst`, and
runs K, P and W are set side by side in `runs/release_1_2.rst`.

| Target | Limit | Run W | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 115 MHz, 8.695 ns | setup met: +0.478 ns between registers; s_axil_phase +0.779 ns, no delay cell in its data path | sign-off, own check `hold-cells` |
| Clock uncertainty | setup 3% of each period, hold 50 ps | 0.261, 0.522 and 1.2 ns setup, 0.05 ns hold, in both modes' SDC | sign-off `sdc` |
| Hold | 0 (the project keeps +10 ps) | +0.0145 ns in `func` and in `shift` (port 1's ring SRAM data input A_DIN[5]); MII inputs in `shift` +0.044 ns; fast corner | sign-off, views |
| MII inputs | 20 ns max, 10 ns min after rx_clk | worst slack +18.879 ns setup, +8.636 ns hold in `func` | views |
| Host streams | 3.9 ns input, 4.3 ns output delay | inputs +1.354 / +0.061 ns, outputs +3.090 / +0.162 ns (setup / hold) | views |
| AXI4-Lite | 7.0 ns each way | inputs +8.223 / +0.022 ns, outputs +0.779 / +0.149 ns (setup / hold) | views |
| Recovery and removal | met at every reset pin, both corners | recovery +3.443 ns, removal +0.276 ns, worst of three corners | sign-off |
| Skew per domain | 0.6 ns (the project aims at 0.55 ns for clk_core) | 0.466 ns (clk_core through the root gate), 0.355 ns at most on the MII trees, 0.485 ns free-running clk_core with s_axil_phase's register clocked ahead on purpose, 0.110 ns clk_cfg | own check |
| Insertion delay | 3.0 ns clk_core through the root gate, 2.7 ns elsewhere | 2.612 ns; 2.566 ns at most elsewhere (clk_cfg) | own check |
| Clock edges, typical corner | 150 ps | 133 ps | sign-off |
| Idle to full-load standard-cell power | 0.20 (the project aims at 0.195) | **0.1948**: idle 0.664 mW, full load 3.408 mW, on the final netlist with its extraction, typical corner, SRAMs left out | own check |
| Hold cells into clk_cfg with over 0.6 ns of fast slack | none (the project's aim) | none; 31 of the 877 hold cells go into clk_cfg, all from inputs | own check `hold-cells` |
| Outline | rectangle, 1.5:1, die area at most 4,340,000 um2 | 2538.24 x 1693.44 um, 1.499:1, 4,298,357 um2, as in 1.0 and 1.1 | sign-off `goals`, own check |
| Starting utilization | 52% | 51.97%, before the spares | own check |
| Pin sides | MII west in port order, streams and AXI4-Lite east, clock and reset north | as required, and as in 1.0 and 1.1; scan chain ends south | own check |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing above | sign-off `routing` |
| Grid layers | Metal5, TopMetal1, TopMetal2 | Metal5 stripes over the rails and across the SRAMs, TopMetal1 straps, TopMetal2 straps as the supply pins | flow, sign-off `grid` |
| Static IR drop | 3% per rail | VDD 0.037%, VSS 0.031% | sign-off `ir` |
| Branch selection | one cycle | next program counter registered every cycle; loop slack +2.124 ns to the microcode address, +2.332 ns back to the PC | views |
| Frame overhead | N + 4 cycles | 4 | sign-off `goals` |
| Verdict latency | N + 8 cycles | 6 | sign-off `goals` |
| Stop/restart test | under 50,000 core cycles, no loss | 45,079 traffic cycles on the RTL and on run W's netlist, no frame lost, each stopped port's next frame complete | `make stop-restart` |
| Cells | about 32,000 | 31,537 logic cells (33,531 synthesized, 44,823 placed with trees, repair, ties, taps and 397 spares) | sign-off `size`, views |
| Cell area | below run K's 964,299 um2 without the spares (the project's aim) | 915,230 um2, 909,426 um2 without the spares' 5,804 um2 | sign-off `placement` |
| Full-load power | at least 10% below run K's 4.263 mW (the project's aim) | 3.408 mW, 20.1% below; 4.170 mW on sign-off's workload with the SRAMs (run K 5.301 mW) | own check, sign-off `power` |
| DRC | no marker | the kit's main decks clean; extra rule sets not run; density not checked on the block, which carries no metal fill (section Status) | sign-off `drc` |
| LVS | match | clean, 517,321 instances and 45,449 nets compared | sign-off `lvs` |
| Scan | 16 chains, shift at 25 MHz | all 16 chains (8,121 flops with 33 spares, the four rx chains 368 each, longest 594) shift their pattern in exactly their length on the final database, at 40 ns | own check |
| Coverage | 90% of lines and branches | 99.8% lines, 99.3% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off `mutants` |
| Equivalence to the RTL | every register, output and macro input | 8,089 register next states, 145 outputs and 3,062 SRAM inputs proved against the synthesized netlist; 8,048 of 8,051 register next states proved against the RTL, the other 3 equal in 64 random runs of 20,000 cycles | sign-off `equiv`, `rtl` |
| Spare cells | about 1% of the logic cells | 364 gates and 33 scan flops in 28 clusters, 1.26% of the logic cells, listed in `runs/spare_cells.tsv` | own check, `make spare-list` |
| Repeatability | the same content from two builds at one thread count | runs N and O (the first attempt's scripts) the same at every stage, in DEF and reports, and in the final netlist, SPEF and GDS; runs W, X and Z (the second attempt's scripts) the same content at every stage, and the same final netlist, SPEF and GDS; run Y, of the same scripts, parted from them at the repair after the trees, where OpenROAD's mirroring step breaks a tie in an order set by memory addresses (section Status) | `scripts/compare_builds.sh`, `sha256sum` |

## Status

Release 1.3 (DEFAULT_VERDICT in CTRL bits 19:16, ID 0x4E505002) is in work
as a metal-only ECO on release 1.2's spare cells (`make eco13`, Naos-PPE
plan, section Metal-only ECO of release 1.3). Its function checks pass on
the patched copy in `build/eco/src` (`runs/release_1_3_function.rst`). Its
first build, run AB at e9e6f89 on run Z's database, passed the stage's own
checks (comparison with the patched synthesis, no cell added or moved, only
Metal1 to Metal4 and Via1 to Via3 changed, no antenna miss, clock trees and
hold as at the start, idle ratio 0.1947), and **failed sign-off** on
routing, drc, lvs (3 shorts), slack (-0.079 ns at local_read[0]),
electrical and goals; causes and the next attempt's work are in
`runs/release_1_3.rst`. Release 1.2 stays the release. A clean rebuild of
release 1.2 (run AA) took the other outcome of the mirroring tie, and the
ECO's start check refuses it; `runs/review_1_2.rst` answers the review of
release 1.2 (its worst register paths, where the spares' places depend on
that tie, and where run AA parted). The build now runs the repair after the
trees again until its database matches release 1.2's at that stage; run
AC, a rebuild that way, passes the start check (`runs/repeatability.rst`,
section Run AC). The second ECO build, run AD at 4715f88 on run AC, held
every net in its scratch route and routed clean, but the router's checker
then marked 137 places on the spliced database (Metal2 spacing, minimum
area) that it does not mark on the start, some of them where the layout did
not change; the stage stopped after six rounds and no sign-off run was made
(`runs/release_1_3.rst`, section Second attempt).

Closed: the specification and interface with the release 1.1 function,
the reference model and cases, the RTL of every unit at full size, the
testbench (twelve runs, with coverage and mutants above their bars), the
constraints of both modes, the clock-domain crossings, the flow from
synthesis to a routed, filled GDS with sixteen stitched scan chains and 397
spare cells, the hand-off views, the ECO stage for the next change, the
integration notes, and the release chain, built and signed off from an
empty build folder. `signoff/pending` is empty. In release 1.2:

- the ratio of idle to full-load standard-cell power is 0.1948 (limit
  0.20, aim 0.195; run K 0.1850, run P 0.2145): idle 0.664 mW, full load
  3.408 mW, 20.1% below run K's 4.263 mW, and cell area 5.1% below run K's
  (5.7% without the spares);
- no hold cell goes into clk_cfg with over 0.6 ns of fast-corner slack (31
  go into clk_cfg, all from inputs; 239 of 263 had that slack in run G),
  and s_axil_phase signs off at +0.779 ns with no delay cell on it;
- hold is +14.5 ps in `func` and in `shift` at sign-off, and the MII inputs
  have +44 ps in `shift` (run K: +0.8 ps);
- clk_core skew through the root gate is 0.466 ns (run K 0.569 ns), its
  cause named and removed (plan, section clk_core skew);
- two builds of the first attempt's scripts, and three of the second's
  (runs W, X and Z), gave the same content at every stage and the same
  final netlist, SPEF and GDS (`runs/repeatability.rst`).

Open or thin, each written down in the records:

- The idle ratio meets the aim of 0.195 by 0.0002 and the limit by 0.005.
  The free-running clk_core domain's skew is 0.485 ns, since s_axil_phase's
  register is clocked 0.5 ns ahead of the rest of that tree; the limit is
  0.6 ns. Between registers, setup is +0.478 ns, against +0.762 ns in run P.
- The flow does not always repeat. Run Y, a fourth build of the same
  scripts, took the other of two outcomes of the repair after the trees:
  its `optimize_mirroring` mirrored the other of two delay cells whose nets
  have the same length, since the command orders such nets by their memory
  addresses, which follow the threads' history in that session. Its layout
  then differed; it stopped once at the hold stage (fixed in 6900be8), was
  then signed off as well, and met every limit (hold +23.7 ps, idle ratio
  0.1935). Running that step in a session of its own would remove the cause
  and was not done, since it changes the layout
  (`runs/repeatability.rst`, section Release 1.2: the second attempt's
  scripts).
- Hold-cell counts of run K itself were not measured, since its database
  was lost with the machine that held it; run G's count at global route
  stands in.
- The global router's overflow loop once stopped after a different number
  of iterations from the same input (`runs/repeatability.rst`); runs N and O
  did not show it.
- Density is not checked on the block: it carries filler cells and no metal
  fill (TopMetal1 and TopMetal2 hold about 6% against a 25% minimum), and
  metal fill is added at chip level, where the density windows span the
  block's edges (`doc/integration.rst`, section Density and metal fill).
  The kit's extra DRC rule sets were not run; on run C the latch-up set had
  no verdict after 5 h 13 min.

The runs that decided something are recorded under `runs/`, with
`runs/runs.rst` as the index.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, the
  release 1.1 layout change and the release 1.2 implementation (power
  breakdown, recovery plan, trees, hold repair, spares).
- `doc/interface.rst`: ports, formats, register map and the outcome of
  colliding requests.
- `doc/integration.rst`: notes for the chip integrator, with the hand-off
  views, power figures, the spare list, density and metal fill, the
  stop/restart test and the idle-power figure.
- `doc/design_review.rst`: the reviews of the plan, of the release 1.1
  change and of the release 1.2 plan, and the test or run that covers each
  finding.
- `runs/`: the records of the runs that decided something,
  `runs/spare_cells.tsv` (every spare cell of run W, written by
  `make spare-list`), and `runs/signoff.csv`, which the sign-off command
  writes.

## Tools

The build needs, on the PATH: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Yosys with the
slang front end, Verilator, Icarus Verilog, KLayout, GNU make, GNU patch and
Python 3 with pytest, and `$PYTHON_EXE` pointing at a Python with the klayout
module. The IHP SG13G2 PDK with its SRAM views must be in `$PDK_ROOT`.

## Test command

    bash .ci/run

It installs what it needs, then runs `make ci`: the model's tests, the
four-state check and the stop/restart check's bad-input test, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the same
checks and the model's tests on the release 1.3 sources that `make
eco-sources` patches (about 3 min more), the refusal run's bad-input tests,
the flow through detailed placement, the early sign-off run on the placed
database, and the floorplan check, the placement checks and the hold-cell
check with their bad-input tests. `make place` runs
the flow through detailed placement alone. Its last run, on commit e5b12e2 in a
fresh clone with an empty HOME and only the system directories on the PATH
(so that pytest came from the distribution's package), passed all 13 steps
in 720 s.

## Building the release

    make signoff NUM_CORES=7 SIGNOFF_ARGS=--record
    signoff run signoff/naos_ppe.toml --release --out build/signoff/release

`make signoff` builds release 1.2 from synthesis to the filled GDS, runs the
sign-off command on it with `signoff/naos_ppe.toml`, then the project's own
checks, the hand-off views (`make views`) and the stop/restart test (`make
stop-restart`), one after another, and exits with the status of the
checks. The second line applies the release bars. Run Z was built by the
two lines in a fresh clone at 6900be8, from an empty build folder, in one
chain; `make signoff` exited with status 0, and its `--record` run left
`runs/signoff.csv` and `make spare-list` left `runs/spare_cells.tsv` as
run W had written them. Times for run Z, 7 threads, on a machine of 15
cores that ran run Y's hold stage, sign-off, checks and views beside it up
to its global route, and a landing check during its global and detailed
route:

| Part | Time |
|---|---|
| flow, synthesis to GDS | 1 h 17 min (4,648 s): synthesis 33 s, floorplan to detailed placement with spares and scan stitching 166 s, trees and their repair 809 s, global route 732 s, detailed route 2,142 s, repair after routing with the antenna repair 363 s, hold stage 354 s, final database and GDS 49 s |
| sign-off command (`--record`) | 14 min (814 s) |
| own checks: floorplan, scan shift, four-state, clock tree, hold cells, idle power, power breakdown, spare list | 10 min (575 s; idle power 230 s, hold cells 116 s) |
| `make views` | 219 s |
| `make stop-restart` | 108 s |
| sign-off command with `--release` | 14 min (811 s), beside the own checks, views and stop/restart |

`SIGNOFF_ARGS=--record` also writes each sign-off run's main figures to
`runs/signoff.csv`, which the command's `record` check compares later runs
against. That file is written by the command and is not edited by hand.
`scripts/compare_builds.sh` compares two builds stage by stage, as bytes and
as DEF. `make eco` and `make signoff-eco` remain
as the stage for the next functional change, made on the routed database
with patches in `eco/` and its own sign-off configuration (the release 1.1
one is kept in `runs/release_1_1/`); `make eco-selftest` shows that the
stage's own checks fail on bad inputs.
