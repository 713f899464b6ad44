# Naos-PPE

Naos-PPE is the receive protocol engine of a four-port industrial Ethernet
controller. Four MII front ends write complete frames into SRAM rings, a
115 MHz word-wide header pipeline steered by a microcoded branch unit
classifies each frame, a connection table tracks TCP sequence numbers, and
every frame leaves as payload words on one AXI4-Stream and a 64-bit
descriptor on another. Configuration and counters are on AXI4-Lite. The block
is implemented flat, as one level `naos_ppe`, on IHP SG13G2, with about
32,000 cells and ten SRAM macros.

This is release 1.2.2: release 1.2's function with the repairs of releases
1.2.1 and 1.2.2 in the RTL, implemented again from synthesis to the filled
GDS with release 1.2's outline, pins and constraints (Naos-PPE plan,
sections Release 1.2.1 and Release 1.2.2; Naos-PPE integration, sections
Release 1.2.2 and Release 1.2.1). Against release 1.2.1:

- after a receive clock stop of 200 ns or more, every frame whose rx_dv is
  first high at the seventh rx_clkN edge after the restart or later is
  received, as in release 1.2, and a frame open across two close stops is
  still counted once;
- the L4 sum reads as bad when the UDP or TCP checksum field is not all in
  the stored bytes, and a tracked TCP frame whose data offset lies past them
  advances EXPECTED_SEQ by 0.

Release 1.2.1's repairs stay: a receive clock stop drops and counts every
frame that was receiving, rx_er on the preamble or delimiter marks the
frame, no register access waits for a stream, both checksums read as bad
when the IPv4 header runs past the stored bytes, and desc_build's
payload-offset assertion holds across a reset.

The flow changes are four: the global route stage takes out chains of four
or more rebuffer cells that its setup repair leaves and repairs again
without new buffers; the hand-built clk_slow and free-running trees join a
group of fewer than eight sinks to the nearest larger group in place of
giving it a chain and delay cells of its own; a stage after the hold repair
repairs setup on the routed database at the slow corner, with the extracted
capacitance scaled as in sign-off's slow view; and that stage gates
s_axil_phase's scan link with scan_en, so that its hold cell runs only in
shift.

Run AI, the release 1.2.2 build, is `make signoff NUM_CORES=7
SIGNOFF_ARGS=--record` from an empty build folder in a fresh clone at
a0545d3, taken on from its hold repair's database at dda1067 after its
first sign-off run found one path 0.293 ns short and an idle ratio of
0.2002 (`runs/release_1_2_2.rst`, section Run AI). It passed the sign-off command (**SIGNOFF PASS**) with `--record` (29
checks) and again with the release bars (`--release`, 30 checks, the record
check included), and every one of the project's own checks passed on it,
with `make views` and `make stop-restart`; `make signoff` exited with status
0. Its idle to full-load ratio is 0.1989, under the specification's limit of
0.20; the project's aim of 0.195 is missed by 0.0039. Run AH,
the first 1.2.2 build, passed the sign-off command and failed the idle
ratio (0.2011); its record stays in `runs/release_1_2_2.rst`.

| Release | Commit | Command, from an empty build folder | Layout | Record |
|---|---|---|---|---|
| 1.0 | 1a677c2 | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record` | run I (run G is the first release layout) | `runs/release_run.rst`, `runs/repeatability.rst` |
| 1.1 | a4cb178 | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`: the 1.0 flow, then the ECO with the patches now kept in `runs/release_1_1/`, and `make signoff-eco` for the second half alone | run K (the ECO on run I) | `runs/eco_release.rst` |
| 1.2 | 6900be8 | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record` | run Z, in one chain from an empty build folder; the same layout as run W | `runs/release_1_2.rst` |
| 1.2.1 | f0ef0bd | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`, then `signoff run signoff/naos_ppe.toml --release --out build/signoff/release` | run AG (begun at c734f2c, taken on from its routed database at f0ef0bd) | `runs/release_1_2_1.rst` |
| 1.2.2 | dda1067 | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`, then `signoff run signoff/naos_ppe.toml --release --out build/signoff/release` | run AI (begun at a0545d3, taken on from its hold repair database at dda1067) | `runs/release_1_2_2.rst` |

![Routed layout of run AI with the spare cells marked](runs/layout_1_2_2.png)

Routed layout of run AI. Standard cells are coloured by unit, fill is not
drawn, and the SRAMs are light grey. The white squares are the 29 clusters
of spare cells: 411 spares and their ties.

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

Every row is measured on run AI. "Sign-off" is the `signoff` command's run
on it with `signoff/naos_ppe.toml`, "own check" one of the project's scripts
that `make signoff` runs after it, and "views" the timing read-back of `make
views`. Release 1.2's figures, on run W, are in `runs/release_1_2.rst`, and
runs W, AE and AG are set side by side in `runs/release_1_2_1.rst`; runs AG, AH and AI in
`runs/release_1_2_2.rst`.

| Target | Limit | Run AI | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 115 MHz, 8.695 ns | setup met: +0.437 ns between registers; s_axil_phase +0.333 ns, no delay cell in its data path | sign-off, own check `hold-cells` |
| Clock uncertainty | setup 3% of each period, hold 50 ps | 0.261, 0.522 and 1.2 ns setup, 0.05 ns hold, in both modes' SDC | sign-off `sdc` |
| Hold | 0 (the project keeps +10 ps) | +0.0229 ns in `func` and in `shift` (s_axil_wdata[10] into axil_slave); MII inputs in `shift` +0.034 ns; fast corner | sign-off, views |
| MII inputs | 20 ns max, 10 ns min after rx_clk | worst slack +17.478 ns setup, +8.526 ns hold in `func` | views |
| Host streams | 3.9 ns input, 4.3 ns output delay | inputs +1.171 / +0.167 ns, outputs +3.054 / +0.091 ns (setup / hold) | views |
| AXI4-Lite | 7.0 ns each way | inputs +8.152 / +0.023 ns, outputs +0.333 / +0.184 ns (setup / hold) | views |
| Recovery and removal | met at every reset pin, both corners | recovery +3.559 ns, removal +0.164 ns, worst of three corners | sign-off |
| Skew per domain | 0.6 ns (the project aims at 0.55 ns for clk_core) | 0.490 ns clk_core over all of its sinks, gated and free-running, with s_axil_phase's register clocked 0.2 ns ahead of the other free-running registers; 0.339 ns at most on the MII trees; 0.081 ns clk_cfg | own check |
| Insertion delay | 3.0 ns clk_core through the root gate, 2.7 ns elsewhere | 2.604 ns; 2.584 ns at most elsewhere (clk_cfg) | own check |
| Clock edges, typical corner | 150 ps | 136 ps (a spare flop's clock pin) | sign-off |
| Idle to full-load standard-cell power | 0.20 (the project aims at 0.195) | **0.1989**: idle 0.687 mW, full load 3.453 mW, on the final netlist with its extraction, typical corner, SRAMs left out; the aim is missed by 0.0039 | own check |
| Hold cells into clk_cfg with over 0.6 ns of fast slack | none (the project's aim) | none; 23 of the 843 hold cells go into clk_cfg | own check `hold-cells` |
| Outline | rectangle, 1.5:1, die area at most 4,340,000 um2 | 2538.24 x 1693.44 um, 1.499:1, 4,298,357 um2, as in 1.0 to 1.2.1 | sign-off `goals`, own check |
| Starting utilization | 52% | 52.13%, before the spares (the check allows 52 +/- 0.5%) | own check |
| Pin sides | MII west in port order, streams and AXI4-Lite east, clock and reset north | as required, from release 1.2's pin script on the same outline; scan chain ends south | own check |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing above | sign-off `routing` |
| Grid layers | Metal5, TopMetal1, TopMetal2 | Metal5 stripes over the rails and across the SRAMs, TopMetal1 straps, TopMetal2 straps as the supply pins | flow, sign-off `grid` |
| Static IR drop | 3% per rail | 0.037% | sign-off `ir` |
| Branch selection | one cycle | next program counter registered every cycle; loop slack +2.139 ns to the microcode address, +2.317 ns back to the PC | views |
| Frame overhead | N + 4 cycles | 4 | sign-off `goals` |
| Verdict latency | N + 8 cycles | 6 | sign-off `goals` |
| Stop/restart test | under 50,000 core cycles, no loss | 45,079 traffic cycles on the RTL and on run AI's netlist, no frame lost | `make stop-restart` |
| Cells | about 32,000 | 31,943 logic cells (34,003 synthesized, 45,331 placed with trees, repair, ties, taps and 411 spares) | sign-off `size`, views |
| Cell area | below run K's 964,299 um2 without the spares (the project's aim) | 922,746 um2 with the spares | sign-off `placement` |
| Full-load power | at least 10% below run K's 4.263 mW (the project's aim) | 3.453 mW, 19.0% below; 4.227 mW on sign-off's workload with the SRAMs (run K 5.301 mW) | own check, sign-off `power` |
| DRC | no marker | the kit's main decks clean; extra rule sets not run; density not checked on the block, which carries no metal fill (section Status) | sign-off `drc` |
| LVS | match | clean, 515,886 instances and 45,949 nets compared | sign-off `lvs` |
| Scan | 16 chains, shift at 25 MHz | all 16 chains (8,168 flops with 34 spares, the four rx chains 372 each, longest 597) shift their pattern in exactly their length on the final database, at 40 ns | own check |
| Coverage | 90% of lines and branches | 99.8% lines, 99.3% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off `mutants` |
| Equivalence to the RTL | every register, output and macro input | 8,135 register next states, 145 outputs and 3,062 SRAM inputs proved against the synthesized netlist; 8,094 of 8,097 register next states proved against the RTL, the other 3 equal in 64 random runs of 20,000 cycles | sign-off `equiv`, `rtl` |
| Spare cells | about 1% of the logic cells | 377 gates and 34 scan flops in 29 clusters, listed in `runs/spare_cells.tsv` | own check, `make spare-list` |
| Repeatability | the same content from two builds at one thread count | runs AE and AF (the 1.2.1 flow before the idle and outline changes) the same at every stage as DEF and in every report, and the same final netlist, SPEF and GDS; the tree repair's mirroring now runs in a session of its own. Run AH's tree, tree repair and global route stages, built twice at two commits whose change did not reach them, gave the same slack figures in every report (not compared as bytes) | `scripts/compare_builds.sh`, stage logs |

## Status

Closed: the specification and interface with the release 1.2.2 function,
the reference model and cases, the RTL of every unit at full size, the
testbench (twelve runs, with coverage and mutants above their bars), the
constraints of both modes, the clock-domain crossings, the flow from
synthesis to a routed, filled GDS with sixteen stitched scan chains and 411
spare cells, the hand-off views, the integration notes, and the release
chain, built and signed off from an empty build folder. `signoff/pending`
is empty.

Open or thin, each written down in the records:

- Release 1.3 (DEFAULT_VERDICT in CTRL bits 19:16, ID 0x4E505002), planned
  as a metal-only ECO on release 1.2's spare cells, is not made. Its patches
  in `eco/`, its sign-off configuration `signoff/naos_ppe_eco.toml` and the
  stage's scripts in `flow/eco13` and `flow/eco` run with the make targets of
  commit 2cae317 (`make eco13`, `make signoff-eco13`), on release 1.2's
  sources and database; the build and CI no longer run them. Its last build,
  run AD, stopped at the router's checker (`runs/release_1_3.rst`).
- The ID register reads 0x4E505001 as in releases 1.2 and 1.2.1, so
  software cannot tell release 1.2.2 from them.
- A frame whose rx_dv rises in the first five rx_clkN cycles after a
  receive clock restart, and often one that rises in the sixth, is ignored
  and not counted; after a stop shorter than 200 ns that is declared a loss,
  one that rises in the seventh or eighth can be too (Naos-PPE interface,
  section Clocks, resets and link loss; `runs/restart_window.rst`).
- The reference model's rules for a UDP or TCP checksum field and a TCP data
  offset past the stored bytes are exercised by no generated case; the
  late_flags and registers runs check the RTL against expectations of their
  own (`runs/l4_field_past_b.rst`).
- Hold cells on a few scan links from registers that run while the block is
  idle (s_axil_phase and the receive clock synchronizers) draw a few uW
  while idle; the scan order follows placement and was not changed for them
  (`runs/release_1_2_2.rst`).
- Density is not checked on the block: it carries filler cells and no metal
  fill (TopMetal1 and TopMetal2 hold about 6% against a 25% minimum), and
  metal fill is added at chip level, where the density windows span the
  block's edges (`doc/integration.rst`, section Density and metal fill).
  The kit's extra DRC rule sets were not run; on run C the latch-up set had
  no verdict after 5 h 13 min.
- The global router's database differs as bytes between two builds of one
  commit, while its DEF and every later stage are the same.

The runs that decided something are recorded under `runs/`, with
`runs/runs.rst` as the index.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, the
  release 1.1 layout change, the release 1.2 implementation (power
  breakdown, recovery plan, trees, hold repair, spares) and the repairs and
  flow changes of releases 1.2.1 and 1.2.2.
- `doc/interface.rst`: ports, formats, register map and the outcome of
  colliding requests.
- `doc/integration.rst`: notes for the chip integrator, with the hand-off
  views, power figures, the spare list, density and metal fill, the
  stop/restart test and the idle-power figure.
- `doc/design_review.rst`: the reviews of the plan, of the release 1.1
  change and of the release 1.2 plan, and the test or run that covers each
  finding.
- `runs/`: the records of the runs that decided something,
  `runs/spare_cells.tsv` (every spare cell of run AI, written by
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
four-state check and its bad-input test, the event-ordered check of receive
clock stops and its bad-input test, the stop/restart check's bad-input
test, the sign-off command's function checks (lock, design, bench,
coverage, mutants), the refusal run's bad-input tests, the flow through
detailed placement, the early sign-off run on the placed database, and the
floorplan check, the placement checks and the hold-cell check with their
bad-input tests. `make place` runs the flow through detailed placement
alone. Its last run, on commit 1949138 in a fresh clone with an empty HOME
and only the system directories on the PATH, passed all 15 steps in about 14 minutes.

## Building the release

    make signoff NUM_CORES=7 SIGNOFF_ARGS=--record
    signoff run signoff/naos_ppe.toml --release --out build/signoff/release

`make signoff` builds release 1.2.2 from synthesis to the filled GDS, runs
the sign-off command on it with `signoff/naos_ppe.toml`, then the project's
own checks, the hand-off views (`make views`) and the stop/restart test
(`make stop-restart`), one after another, and exits with the status of the
checks. The second line applies the release bars. Run AI was built by these
lines in a fresh clone, with the setup repair after routing and everything
after it run at dda1067 (`runs/release_1_2_2.rst`); its `--record` run left
`runs/signoff.csv`, `make spare-list` left `runs/spare_cells.tsv` and `make
layout-spares` the layout picture. Times for run AI, 7 threads, on a
machine of 15 cores that ran other builds and checks beside it:

| Part | Time |
|---|---|
| flow, synthesis to GDS | 1 h 12 min (4,339 s): synthesis 33 s, floorplan to detailed placement with spares and scan stitching 170 s, trees, their repair and mirroring 611 s, global route 665 s, detailed route 1,772 s, repair after routing with the antenna repair 278 s, hold stage 375 s, setup stage after routing 391 s, final database and GDS 44 s |
| sign-off command (`--record`) | 14 min (811 s) |
| own checks: floorplan, scan shift, four-state, event order, clock tree, hold cells, idle power, power breakdown, spare list | 10 min (614 s; idle power 266 s, power breakdown 100 s) |
| `make views` | 229 s |
| `make stop-restart` | 128 s |
| sign-off command with `--release` | 14 min (849 s, 30 checks), beside the own checks, views and stop/restart |

`SIGNOFF_ARGS=--record` also writes each sign-off run's main figures to
`runs/signoff.csv`, which the command's `record` check compares later runs
against. That file is written by the command and is not edited by hand.
`scripts/compare_builds.sh` compares two builds stage by stage, as bytes and
as DEF. The ECO stages of releases 1.1 and 1.3 (`make eco`, `make
signoff-eco`, `make eco13`, `make signoff-eco13`) and their scripts in
`flow/eco` and `flow/eco13` run at commit 2cae317, on release 1.2's sources;
release 1.1's patches are kept in `runs/release_1_1/`.
