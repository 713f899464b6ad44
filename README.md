# Naos-PPE

Naos-PPE is the receive protocol engine of a four-port industrial Ethernet
controller. Four MII front ends write complete frames into SRAM rings, a
115 MHz word-wide header pipeline steered by a microcoded branch unit
classifies each frame, a connection table tracks TCP sequence numbers, and
every frame leaves as payload words on one AXI4-Stream and a 64-bit
descriptor on another. Configuration and counters are on AXI4-Lite. The block
is implemented flat, as one level `naos_ppe`, on IHP SG13G2, with about
32,000 cells and ten SRAM macros.

This is release 1.2.3: release 1.2.2's RTL, outline, pins and constraints,
implemented again from synthesis to the filled GDS with antenna diodes at the
SRAM pins and an antenna repair from a stricter copy of the kit's antenna
deck (Naos-PPE plan, section Release 1.2.3; Naos-PPE integration, section
Release 1.2.3). Nothing changes at the ports. Release 1.2.2's function
stays, with its repairs against release 1.2.1 (plan, sections Release 1.2.1
and Release 1.2.2):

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

Release 1.2.2's flow changes stay: the global route stage takes out chains
of four or more rebuffer cells that its setup repair leaves; the hand-built
clk_slow and free-running trees join a group of fewer than eight sinks to
the nearest larger group; a stage after the hold repair repairs setup on
the routed database at the slow corner; and that stage gates s_axil_phase's
scan link with scan_en. Release 1.2.3 adds two, both against antenna faults
that check_antennas does not see, since it takes a driver's or diode's
diffusion as protecting the whole net and sees neither the SRAMs' own metal
nor where their gates and drivers join the pins:

- an sg13g2_antennanp beside each of the 3,062 SRAM inputs (the 3,044 other
  than the clock pins before global placement, the 18 clock pins after the
  trees) and beside each gate that an SRAM output drives, one diode a pin
  within 40 um of it, kept with its pin through the repairs
  (`flow/scripts/macro_diodes.tcl`);
- a stage after the setup repair that streams the routed database, runs a
  stricter copy of the kit's antenna deck on it, which counts a driver or
  diode only from the metal that joins it, and puts a diode beside each
  gate that the deck marks, for up to three rounds
  (`flow/scripts/antenna_eco.tcl`).

The sign-off command runs the same strict deck on the final GDS as one of
its own decks (`[decks] own` in `signoff/naos_ppe.toml`), so that each
marker fails its `drc` check; `scripts/strict_antenna_deck.py` writes the
deck from the kit's when `make signoff` starts.

Run AK, the release 1.2.3 build, is `make signoff NUM_CORES=7
SIGNOFF_ARGS=--record` from an empty build folder in a fresh clone, begun at
4501e94 and taken on at 1f328a3, 12b0bc4, efe3c67 and 8efc80e as the diode
placement was mended; its antenna repair stage and everything after it ran
at 8efc80e (`runs/release_1_2_3.rst`, section Run AK). It passed the
sign-off command (**SIGNOFF PASS**) with `--record` (29 checks) and again
with the release bars (`--release`, 30 checks), the strict antenna deck
included in both, and every one of the project's own checks that had
passed on it, with `make views` and `make stop-restart`; `make signoff`
exited with status 0. Its idle to
full-load ratio is 0.1955, under the specification's limit of 0.20; the
project's aim of 0.195 is missed by 0.0005. Run AJ, release 1.2.2's flow
built again at 170539e, has four gates over the antenna limit in the strict
deck (203.0 to 220.9); run AI's own GDS was not kept and was not judged by
it.

| Release | Commit | Command, from an empty build folder | Layout | Record |
|---|---|---|---|---|
| 1.0 | 1a677c2 | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record` | run I (run G is the first release layout) | `runs/release_run.rst`, `runs/repeatability.rst` |
| 1.1 | a4cb178 | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`: the 1.0 flow, then the ECO with the patches now kept in `runs/release_1_1/`, and `make signoff-eco` for the second half alone | run K (the ECO on run I) | `runs/eco_release.rst` |
| 1.2 | 6900be8 | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record` | run Z, in one chain from an empty build folder; the same layout as run W | `runs/release_1_2.rst` |
| 1.2.1 | f0ef0bd | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`, then `signoff run signoff/naos_ppe.toml --release --out build/signoff/release` | run AG (begun at c734f2c, taken on from its routed database at f0ef0bd) | `runs/release_1_2_1.rst` |
| 1.2.2 | dda1067 | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`, then `signoff run signoff/naos_ppe.toml --release --out build/signoff/release` | run AI (begun at a0545d3, taken on from its hold repair database at dda1067) | `runs/release_1_2_2.rst` |
| 1.2.3 | 8efc80e | `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`, then `signoff run signoff/naos_ppe.toml --release --out build/signoff/release` | run AK (begun at 4501e94, taken on up to 8efc80e) | `runs/release_1_2_3.rst` |

![Routed layout of run AK with the spare cells marked](runs/layout_1_2_3.png)

Routed layout of run AK. Standard cells are coloured by unit, fill is not
drawn, and the SRAMs are light grey; the grey rows along the SRAMs' pin
edges are the antenna diodes. The white squares are the 29 clusters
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

Every row is measured on run AK, the release 1.2.3 build, but where a cell
names run AI (release 1.2.2, the same RTL, bench and constraints), whose
figure was not read again on run AK. "Sign-off" is the `signoff` command's
run on it with `signoff/naos_ppe.toml`, "own check" one of the project's
scripts that `make signoff` runs after it, and "views" the timing read-back
of `make views`. Runs AG, AH and AI are set side by side in
`runs/release_1_2_2.rst`, and runs AJ and AK in `runs/release_1_2_3.rst`.

| Target | Limit | Run AK | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 115 MHz, 8.695 ns | setup met: +0.693 ns between registers (connection SRAM A_DOUT[60] into conn_host_rdata); s_axil_phase +0.240 ns | sign-off, own check `hold-cells` |
| Clock uncertainty | setup 3% of each period, hold 50 ps | 0.261, 0.522 and 1.2 ns setup, 0.05 ns hold, in both modes' SDC | sign-off `sdc` |
| Hold | 0 (the project keeps +10 ps) | +0.0269 ns in `func` and in `shift` (s_axil_araddr[5] into axil_slave), fast corner | sign-off, views |
| MII inputs | 20 ns max, 10 ns min after rx_clk | worst slack +17.557 ns setup, +8.730 ns hold in `func` | views |
| Host streams | 3.9 ns input, 4.3 ns output delay | inputs +1.520 / +0.065 ns, outputs +3.080 / +0.123 ns (setup / hold) | views |
| AXI4-Lite | 7.0 ns each way | inputs +8.234 / +0.027 ns, outputs +0.240 / +0.169 ns (setup / hold) | views |
| Recovery and removal | met at every reset pin, both corners | recovery +3.296 ns, removal +0.081 ns, worst of three corners | sign-off |
| Skew per domain | 0.6 ns (the project aims at 0.55 ns for clk_core) | 0.369 ns clk_core over all of its sinks, gated and free-running; 0.351 ns at most on the MII trees; 0.114 ns clk_cfg | own check |
| Insertion delay | 3.0 ns clk_core through the root gate, 2.7 ns elsewhere | 2.535 ns clk_core; 2.641 ns at most elsewhere (clk_cfg) | own check |
| Clock edges, typical corner | 150 ps | 112 ps | sign-off |
| Idle to full-load standard-cell power | 0.20 (the project aims at 0.195) | **0.1955**: idle 0.676 mW, full load 3.461 mW, on the final netlist with its extraction, typical corner, SRAMs left out; the aim is missed by 0.0005 | own check |
| Hold cells into clk_cfg with over 0.6 ns of fast slack | none (the project's aim) | none; 22 hold cells go into clk_cfg | own check `hold-cells` |
| Outline | rectangle, 1.5:1, die area at most 4,340,000 um2 | 2538.24 x 1693.44 um, 1.499:1, 4,298,357 um2, as in 1.0 to 1.2.1 | sign-off `goals`, own check |
| Starting utilization | 52% | 52.13%, before the spares (the check allows 52 +/- 0.5%) | own check |
| Pin sides | MII west in port order, streams and AXI4-Lite east, clock and reset north | as required, from release 1.2's pin script on the same outline; scan chain ends south | own check |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing above | sign-off `routing` |
| Grid layers | Metal5, TopMetal1, TopMetal2 | Metal5 stripes over the rails and across the SRAMs, TopMetal1 straps, TopMetal2 straps as the supply pins | flow, sign-off `grid` |
| Static IR drop | 3% per rail | 0.032% | sign-off `ir` |
| Branch selection | one cycle | next program counter registered every cycle; loop slack +2.305 ns to the microcode address, +2.632 ns back to the PC | views |
| Frame overhead | N + 4 cycles | 4 | sign-off `goals` |
| Verdict latency | N + 8 cycles | 6 | sign-off `goals` |
| Stop/restart test | under 50,000 core cycles, no loss | 45,079 traffic cycles on the RTL and on run AK's netlist, no frame lost | `make stop-restart` |
| Cells | about 32,000 | 31,943 logic cells (34,003 synthesized, 48,687 placed with trees, repair, ties, 3,643 antenna diodes and 411 spares) | sign-off `size`, views |
| Cell area | below run K's 964,299 um2 without the spares (the project's aim) | 939,540 um2 with the spares (run AI 922,746 um2; the 3,643 diodes take about 19,800 um2) | sign-off `placement` |
| Full-load power | at least 10% below run K's 4.263 mW (the project's aim) | 3.461 mW, 18.8% below; 4.251 mW on sign-off's workload with the SRAMs (run K 5.301 mW) | own check, sign-off `power` |
| DRC | no marker | the kit's main decks clean, and the strict antenna deck (the sign-off command's own deck, with the SRAMs' layout) marks nothing; extra rule sets not run; density not checked on the block, which carries no metal fill (section Status) | sign-off `drc` |
| LVS | match | clean (run AK; run AI compared 515,886 instances and 45,949 nets) | sign-off `lvs` |
| Scan | 16 chains, shift at 25 MHz | all 16 chains (8,168 flops with 34 spares, the four rx chains 372 each, longest 597) shift their pattern in exactly their length on the final database, at 40 ns | own check |
| Coverage | 90% of lines and branches | passed on run AK; run AI's figures 99.8% lines, 99.3% branches, the same RTL and bench | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | passed on run AK; run AI's figures 27 of 30, 20 of 20, the same RTL and bench | sign-off `mutants` |
| Equivalence to the RTL | every register, output and macro input | passed on run AK, 3 of 27,486 compare points on 20,000 random cycles (desc_build's desc_slot[0..2][22]); run AI's counts 8,135 register next states, 145 outputs, 3,062 SRAM inputs | sign-off `equiv`, `rtl` |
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
- The antenna repair stage runs the strict deck on the whole GDS once a
  round, about 22 minutes each even on 7 threads, and a round that adds
  diodes routes their nets again, so it took 56 minutes on run AK. For a
  gate inside an SRAM it trusts the SRAM's own layout to name the pin
  behind it; that lookup was run on run AJ's markers alone, since run AK's
  markers were all outside the SRAMs.
- Run AK's record holds stages built at four commits (section Run AK of
  `runs/release_1_2_3.rst`); no build of release 1.2.3 has yet run in one
  chain from an empty build folder.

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
  `runs/spare_cells.tsv` (every spare cell of run AK, written by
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
detailed placement, the early sign-off run on the placed database, the
floorplan check, the placement checks and the hold-cell check with their
bad-input tests, and the strict antenna deck's bad-input test on a small
layout of its own. `make place` runs the flow through detailed placement
alone. Its last run, on commit 8efc80e in a fresh clone with an empty HOME
and only the system directories on the PATH, passed all 16 steps in about 17 minutes.

## Building the release

    make signoff NUM_CORES=7 SIGNOFF_ARGS=--record
    signoff run signoff/naos_ppe.toml --release --out build/signoff/release

`make signoff` builds release 1.2.3 from synthesis to the filled GDS, writes
the strict antenna deck, runs the sign-off command on the GDS with
`signoff/naos_ppe.toml`, then the project's own checks, the hand-off views
(`make views`) and the stop/restart test (`make stop-restart`), one after
another, and exits with the status of the checks. The second line applies
the release bars. Run AK was built by these lines in a fresh clone, taken on
at the commits that `runs/release_1_2_3.rst` gives; its `--record` run left
`runs/signoff.csv`, `make spare-list` left `runs/spare_cells.tsv` and `make
layout-spares` the layout picture. Times for run AK, 7 threads, on a
machine of 15 cores that ran other builds and checks beside it:

| Part | Time |
|---|---|
| flow, synthesis to GDS | placement stages 220 s (pass 2), trees 777 s, tree repair 145 s, global route 816 s, detailed route 2,655 s, repair after routing 519 s, hold stage 666 s, setup stage 569 s, antenna repair 3,371 s (two runs of the strict deck and one repair round), final database 71 s, GDS 18 s |
| sign-off command (`--record`) | 44 min (2,642 s), most of it the `drc` check with the strict deck |
| own checks: floorplan, scan shift, four-state, event order, clock tree, hold cells, idle power, power breakdown, spare list | 12 min (717 s; idle power 290 s, hold cells 114 s, scan shift 111 s) |
| `make views` | 250 s |
| `make stop-restart` | 158 s |
| sign-off command with `--release` | about 44 min (30 checks), beside the `--record` run |

`SIGNOFF_ARGS=--record` also writes each sign-off run's main figures to
`runs/signoff.csv`, which the command's `record` check compares later runs
against. That file is written by the command and is not edited by hand.
`scripts/compare_builds.sh` compares two builds stage by stage, as bytes and
as DEF. The ECO stages of releases 1.1 and 1.3 (`make eco`, `make
signoff-eco`, `make eco13`, `make signoff-eco13`) and their scripts in
`flow/eco` and `flow/eco13` run at commit 2cae317, on release 1.2's sources;
release 1.1's patches are kept in `runs/release_1_1/`.
