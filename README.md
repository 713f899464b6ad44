# Naos-PPE

Naos-PPE is the receive protocol engine of a four-port industrial Ethernet
controller. Four MII front ends write complete frames into SRAM rings, a
115 MHz word-wide header pipeline steered by a microcoded branch unit
classifies each frame, a connection table tracks TCP sequence numbers, and
every frame leaves as payload words on one AXI4-Stream and a 64-bit
descriptor on another. Configuration and counters are on AXI4-Lite. The block
is implemented flat, as one level `naos_ppe`, on IHP SG13G2, with about
32,000 cells and ten SRAM macros.

This is release 1.1. It differs from release 1.0 in one function: a start
delimiter that a port refuses, because one finished frame waits for its echo
and a second has ended behind it, is now counted in that port's
OVERFLOW_DROPS, where release 1.0 lost the frame without a count. The count
still moves one Gray step per receive-clock edge. A runt that waits behind a
frame when the clock stops remains a known limitation (Naos-PPE plan, section
Port clear on link loss; Naos-PPE interface, sections Counters and Clocks,
resets and link loss).

Release 1.1 is not a new implementation. It is an ECO on the routed 1.0
database: `make eco` synthesizes the patched RTL as the flow does, finds the
changed registers and clock-gate enables, copies their cones into the
database, places and routes only what changed, and checks the result. The
1.0 RTL, testbench and flow scripts are unchanged, so `make` still builds the
1.0 database; the 1.1 RTL and testbench changes are patches in `eco/` that
make applies to a copy in the build folder.

Release 1.1's layout is run K: in a fresh clone, `make signoff` at commit
1a677c2 built release 1.0 from synthesis to the GDS in an empty build folder
(run I) and signed it off, and `make signoff-eco NUM_CORES=7
SIGNOFF_ARGS=--record` at commit a4cb178, in the same clone, made the ECO
on it, signed it off and ran the own checks on it (`runs/eco_release.rst`).
The same ECO on run G, release 1.0's layout, is run J, also signed off.
Release 1.0's figures stay in `runs/release_run.rst`.

![Routed layout of run K](runs/layout_eco.png)

Routed layout of run K. Standard cells are coloured by unit, fill is not
drawn, and the SRAMs are light grey. The white squares are the 85 cells that
the ECO added.

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| blue | port_rx | brown | conn_lookup |
| green | port_read | pink | desc_build |
| orange | port_monitor | indigo | reg_file |
| purple | read_ctrl | teal | axil_slave |
| cyan | field_extract | black | clock_reset |
| yellow | mac_match | red | branch_unit |
| light green | csum_check | grey | buffers and repair cells outside a unit |

The sign-off command's run on run K ended **SIGNOFF PASS**, with the
equivalence of the ECO database to the resynthesized patched RTL proved
register by register, and so did its run with the release bars
(`--release`). Every one of the project's own checks passed on it, and the
ECO stage's second comparison with the patched synthesis found nothing left
to change.

## Targets

Every row is measured on run K. "Sign-off" is the `signoff` command's run on
it with `signoff/naos_ppe_eco.toml`, "own check" one of the project's scripts
that `make signoff-eco` runs after it, and "views" the timing read-back of
`make eco-views`.

| Target | Limit | Run K | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 115 MHz, 8.695 ns | setup met: +0.365 ns worst (s_axil_phase), +0.761 ns between registers | sign-off |
| Clock uncertainty | setup 3% of each period, hold 50 ps | 0.261, 0.522 and 1.2 ns setup, 0.05 ns hold, in both modes' SDC | sign-off `sdc` |
| Hold | 0 | +0.032 ns in `func`, +0.0008 ns in `shift` (mii2_rxd[1]), fast corner | sign-off |
| MII inputs | 20 ns max, 10 ns min after rx_clk | worst slack +19.099 ns setup, +8.316 ns hold | views |
| Host streams | 3.9 ns input, 4.3 ns output delay | inputs +1.382 / +0.173 ns, outputs +3.161 / +0.122 ns (setup / hold) | views |
| AXI4-Lite | 7.0 ns each way | inputs +7.552 / +0.035 ns, outputs +0.366 / +0.170 ns (setup / hold) | views |
| Recovery and removal | met at every reset pin, both corners | recovery +2.712 ns, removal +0.136 ns, worst of three corners | sign-off |
| Skew per domain | 0.6 ns | 0.569 ns (clk_core through the root gate), 0.364 ns at most on the MII trees | own check |
| Insertion delay | 3.0 ns clk_core through the root gate, 2.7 ns elsewhere | 2.620 ns; 2.336 ns at most elsewhere | own check |
| Clock edges, typical corner | 150 ps | 118 ps | sign-off |
| Idle to full-load standard-cell power | 0.20 | 0.1850 on the final netlist with its extraction (idle 0.789 mW, full load 4.263 mW, typical corner, SRAMs left out) | own check |
| Outline | rectangle, 1.5:1, die area at most 4,340,000 um2 | 2538.24 x 1693.44 um, 1.499:1, 4,298,357 um2, unchanged from 1.0 | sign-off `goals`, `frozen` |
| Starting utilization | 52% | 51.95% (release 1.0's placement) | own check |
| Pin sides | MII west in port order, streams and AXI4-Lite east, clock and reset north | as required, and unchanged from 1.0; scan chain ends south | own check, sign-off `frozen` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing above | sign-off `routing` |
| Grid layers | Metal5, TopMetal1, TopMetal2 | Metal5 stripes over the rails and across the SRAMs, TopMetal1 straps, TopMetal2 straps as the supply pins | flow, sign-off `grid` |
| Static IR drop | 3% per rail | VDD 0.038%, VSS 0.035% | sign-off `ir` |
| Branch selection | one cycle | next program counter registered every cycle; loop slack +1.825 ns to the microcode address, +2.517 ns back to the PC | views |
| Frame overhead | N + 4 cycles | 4 | sign-off `goals` |
| Verdict latency | N + 8 cycles | 6 | sign-off `goals` |
| Stop/restart test | under 50,000 core cycles, no loss | 45,079 traffic cycles on the patched RTL and on run K's netlist, no frame lost, each stopped port's next frame complete | `make eco-stop-restart` |
| Cells | about 32,000 | 31,537 logic cells (33,531 synthesized, 44,279 placed with trees, repair, ties and taps) | sign-off `size` |
| DRC | no marker | the kit's main decks clean; extra rule sets and density not run | sign-off `drc` |
| LVS | match | clean, 503,007 instances and 44,905 nets compared | sign-off `lvs` |
| Scan | 16 chains, shift at 25 MHz | all 16 chains (8,088 flops, the four rx chains 366 each, longest 592) shift their pattern in exactly their length on the final database, at 40 ns | own check |
| Coverage | 90% of lines and branches | 99.8% lines, 99.3% branches (twelve runs) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off `mutants` |
| Equivalence to the patched RTL | every register, output and macro input proved | 8,089 register next states, 145 outputs and 3,062 SRAM inputs proved against the resynthesized patched RTL | sign-off `equiv` |
| Unchanged from 1.0 | ports, pins, pin order, outline, placement and clock tree, with reasoned exceptions | all kept; 52 removed gates and 4 new registers listed as exceptions | sign-off `frozen` |
| ECO size | at most 100 cells added, 60 removed, 0 resized or moved, 350 nets routed again | 85 added, 52 removed, 0 resized, 0 moved, 284 nets routed again | sign-off `goals` |

## Status

Closed: the specification and interface with the release 1.1 change, the
reference model and cases, the RTL of every unit at full size, the testbench
(twelve runs in release 1.1, with coverage and mutants above their bars), the
constraints of both modes, the clock-domain crossings, the flow from
synthesis to a routed, filled GDS with sixteen stitched scan chains, the
repair stage after routing, the ECO stage, the hand-off views, the
integration notes, and the release chain, built and signed off from an empty
build folder in a fresh clone. `signoff/pending` is empty. The four-state
check now drives traffic and judges every data output while its valid is
high. The landing check runs the flow through placement from a clean
checkout in 21 to 28 minutes.

Open or thin, each written down in the records:

- The flow does not repeat bit for bit. The first stage whose output differs
  between two builds is scan stitching, whose clean-up sorts stale nets by
  their Tcl handles, which hold memory addresses; from global route on the
  layouts differ (`runs/repeatability.rst`). A one-line fix
  (`runs/scan_stitch_order.patch`) made scan stitching, detailed placement,
  the trees and global route repeat in tests, but is not applied, because it
  would change the signed-off 1.0 layout.
- Hold in `shift` has +0.8 ps at one MII input at the fast corner, and
  clk_core skew through the root gate is 0.569 of 0.6 ns. The ECO did not
  spend them: against run I, shift hold moved by +0.16 ps (sign-off) and the
  skew by -1 ps (own check). Run I itself had only +0.7 ps of that shift
  hold, against +3.8 ps in run G (`runs/eco_release.rst`).
- The flow repairs with both corners in one session, which inserts hold
  cells that only that view needs, about a quarter of them on paths into
  clk_cfg. Repair in one-corner sessions removed them but failed setup at
  s_axil_phase (run H); this item is open after two attempts.
- The ECO routes again only the nets whose pins changed, but the router
  still moves some neighbours (50 in run K, two clock leaves among them). A
  scratch routing session that holds every other net was not built; a bound
  on the nets routed again and the stop on skew and shift hold stand in.
- The kit's extra DRC rule sets and a density check were not run; on run C
  the latch-up set had no verdict after 5 h 13 min.

The runs that decided something are recorded under `runs/`, with
`runs/runs.rst` as the index.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the
  release 1.1 layout change.
- `doc/interface.rst`: ports, formats, register map and the outcome of
  colliding requests.
- `doc/integration.rst`: notes for the chip integrator, with the hand-off
  views, the stop/restart test and the idle-power figure.
- `doc/design_review.rst`: the reviews of the plan and of the release 1.1
  change, and the test or run that covers each finding.
- `runs/`: the records of the runs that decided something, and
  `runs/signoff.csv`, which the sign-off command writes.

## Tools

The build needs, on the PATH: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Yosys with the
slang front end, Verilator, Icarus Verilog, KLayout, GNU make, GNU patch and
Python 3 with pytest, and `$PYTHON_EXE` pointing at a Python with the klayout
module. The IHP SG13G2 PDK with its SRAM views must be in `$PDK_ROOT`.

## Test command

    bash .ci/run

It installs what it needs, then runs `make ci`: the model's tests, the
sign-off command on the bench, coverage and mutants of release 1.0 and of the
patched release 1.1 copy, the refusal run's bad-input tests, the flow through
placement, the early sign-off run on the placed database, and the floorplan,
scan, four-state and stop/restart checks with their bad-input tests. `make
place` runs the flow through detailed placement alone.

## Building the release

    make signoff NUM_CORES=7 SIGNOFF_ARGS=--record
    make eco-views NUM_CORES=3
    make eco-stop-restart

`make signoff` builds release 1.0 from synthesis to the filled GDS, runs the
sign-off command on it with `signoff/naos_ppe.toml` and the project's own
checks, then makes the ECO (`make eco`), runs the sign-off command on the ECO
database with `signoff/naos_ppe_eco.toml` and the own checks on it. `make
signoff-eco` runs the second half alone, on a 1.0 database that is already
built. Times for runs I and K, which shared the machine with each other and
with other runs, 7 threads:

| Part | Time |
|---|---|
| release 1.0 flow, synthesis to GDS (run I) | 2 h 27 min (8,834 s; detailed route 3,794 s) |
| sign-off command on release 1.0 | 34 min (2,043 s) |
| own checks on release 1.0 | 14 min |
| ECO: synthesis of the patched copy, plan, edits and routing, final checks, GDS (run K) | 43 min (2,558 s) |
| sign-off command on the ECO database | 34 min (2,042 s) |
| own checks on the ECO database | 13 min |

`SIGNOFF_ARGS=--record` also writes each sign-off run's main figures to
`runs/signoff.csv`, which the command's `record` check compares later runs
against. That file is written by the command and is not edited by hand; it
holds run G's figures for release 1.0 and run K's for release 1.1.
`make views` and `make stop-restart` do the same for the 1.0 database.
`make eco-selftest` shows that the ECO stage's own checks fail on bad inputs.
