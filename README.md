# Naos-PPE

Naos-PPE is the receive protocol engine of a four-port industrial Ethernet
controller. Four MII front ends write complete frames into SRAM rings, a
115 MHz word-wide header pipeline steered by a microcoded branch unit
classifies each frame, a connection table tracks TCP sequence numbers, and
every frame leaves as payload words on one AXI4-Stream and a 64-bit
descriptor on another. Configuration and counters are on AXI4-Lite. The block
is implemented flat, as one level `naos_ppe`, on IHP SG13G2, with about
32,000 cells and ten SRAM macros.

This is release 1.0. Its layout is run G (`runs/release_run.rst`). In a
fresh clone at commit dd422eb, `bash .ci/run` passed, and then one `make
signoff NUM_CORES=7 SIGNOFF_ARGS=--record` built every stage from synthesis
to the GDS in an empty build folder, ran the sign-off command and ran the
project's own checks. `make views NUM_CORES=3`, `make stop-restart` and the
sign-off command's release run followed on that final database, in the same
clone. Later commits change only records and documents.

![Routed layout of run G](runs/layout_routed.png)

Routed layout of run G. Standard cells are coloured by unit, fill is not
drawn, and the SRAMs are light grey.

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| blue | port_rx | brown | conn_lookup |
| green | port_read | pink | desc_build |
| orange | port_monitor | indigo | reg_file |
| purple | read_ctrl | teal | axil_slave |
| cyan | field_extract | black | clock_reset |
| yellow | mac_match | red | branch_unit |
| light green | csum_check | grey | buffers and repair cells outside a unit |

The sign-off command's run on run G ended **SIGNOFF PASS**, with 29 checks
passed and none open, and so did its run with the release bars (`--release`,
30 checks, the recorded figures included). Every one of the project's own
checks passed.

## Targets

Every row is measured on run G. "Sign-off" is the `signoff` command's run on
it, "own check" one of the project's scripts that `make signoff` runs after
it, and "views" the timing read-back of `make views` (netlist, SPEF and
standalone SDC in OpenSTA, one corner a session).

| Target | Limit | Run G | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 115 MHz, 8.695 ns | setup met: +0.343 ns worst (s_axil_phase), +0.766 ns between registers | sign-off |
| Clock uncertainty | setup 3% of each period, hold 50 ps | 0.261, 0.522 and 1.2 ns setup, 0.05 ns hold, in both modes' SDC | sign-off `sdc` |
| Hold | 0 | +0.034 ns in `func`, +0.004 ns in `shift` (mii2_rxd[1]), fast corner | sign-off |
| MII inputs | 20 ns max, 10 ns min after rx_clk | worst slack +19.098 ns setup, +8.332 ns hold | views |
| Host streams | 3.9 ns input, 4.3 ns output delay | inputs +1.394 / +0.168 ns, outputs +3.161 / +0.126 ns (setup / hold) | views |
| AXI4-Lite | 7.0 ns each way | inputs +7.554 / +0.035 ns, outputs +0.344 / +0.170 ns (setup / hold) | views |
| Recovery and removal | met at every reset pin, both corners | recovery +2.716 ns, removal +0.141 ns, worst of three corners | sign-off |
| Skew per domain | 0.6 ns | 0.577 ns (clk_core through the root gate), 0.355 ns at most on the MII trees | own check |
| Insertion delay | 3.0 ns clk_core through the root gate, 2.7 ns elsewhere | 2.605 ns; 2.329 ns at most elsewhere | own check |
| Clock edges, typical corner | 150 ps | 115 ps | sign-off |
| Idle to full-load standard-cell power | 0.20 | 0.1841 on the final netlist with its extraction (idle 0.783 mW, full load 4.253 mW, typical corner, SRAMs left out) | own check |
| Outline | rectangle, 1.5:1, die area at most 4,340,000 um2 | 2538.24 x 1693.44 um, 1.499:1, 4,298,357 um2 | sign-off `goals` |
| Starting utilization | 52% | 51.95% | own check |
| Pin sides | MII west in port order, streams and AXI4-Lite east, clock and reset north | as required; scan chain ends south | own check |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing above | sign-off `routing` |
| Grid layers | Metal5, TopMetal1, TopMetal2 | Metal5 stripes over the rails and across the SRAMs, TopMetal1 straps, TopMetal2 straps as the supply pins | flow, sign-off `grid` |
| Static IR drop | 3% per rail | VDD 0.038%, VSS 0.035% | sign-off `ir` |
| Branch selection | one cycle | next program counter registered every cycle; loop slack +1.835 ns to the microcode address, +2.575 ns back to the PC | views |
| Frame overhead | N + 4 cycles | 4 | sign-off `goals` |
| Verdict latency | N + 8 cycles | 6 | sign-off `goals` |
| Stop/restart test | under 50,000 core cycles, no loss | 45,079 traffic cycles on the RTL and the netlist, no frame lost, each stopped port's next frame complete | `make stop-restart` |
| Cells | about 32,000 | 31,509 logic cells (33,499 synthesized, 44,225 placed with trees, repair, ties and taps) | sign-off `size` |
| DRC | no marker | the kit's main decks clean; extra rule sets and density not run | sign-off `drc` |
| LVS | match | clean, 503,124 instances and 44,867 nets compared | sign-off `lvs` |
| Scan | 16 chains, shift at 25 MHz | all 16 chains (8,084 flops, longest 592) shift a 656-bit pattern in exactly their length on the final database, at 40 ns | own check |
| Coverage | 90% of lines and branches | 99.6% lines, 99.2% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off `mutants` |


## Status

Closed: the specification and interface, the reference model and cases, the
RTL of every unit at full size, the testbench (eleven runs, with coverage and
mutants above their bars), the constraints of both modes, the clock-domain
crossings, the flow from synthesis to a routed, filled GDS with sixteen
stitched scan chains, the repair stage after routing, the hand-off views,
the integration notes, and the release run, built and signed off by one
command from an empty build folder in a fresh clone. `signoff/pending` is
empty. The landing check runs the
flow through placement from a clean checkout in about 15 minutes.

Open or thin, each written down in the records:

- The flow does not repeat bit for bit. Run G, from an empty folder at 7
  threads, matched run F's cells and placement through the repair after the
  trees, but from global route on the figures moved by a few picoseconds
  (setup +0.343 against +0.334 ns, shift hold +0.004 against +0.006 ns).
- Hold in `shift` has +4 ps at one MII input at the fast corner.
- The flow repairs with both corners in one session, which inserts hold
  cells that only that view needs: 264 of 1,113 at global route sit on paths
  into clk_cfg. Repair in one-corner sessions removed them (a trial up to
  global route, then the full run H), but run H failed sign-off: a delay cell
  that its fast-corner hold session put on the s_axil_phase output cost
  0.71 ns at the slow corner, which that session does not see, and the
  output missed setup by 0.277 ns (runs/clock_trees.rst). The release keeps
  the two-corner repair; this item is open after two attempts.
- `make eco`, the repair stage for later changes, converged once on run F's
  routed database (runs/repair_stage.rst) but is not a stage of `make
  signoff`, and its result was not judged by the sign-off command.
- The kit's extra DRC rule sets and a density check were not run; on run C
  the latch-up set had no verdict after 5 h 13 min.

The runs that decided something are recorded under `runs/`, with
`runs/runs.rst` as the index.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, formats, register map and the outcome of
  colliding requests.
- `doc/integration.rst`: notes for the chip integrator, with the hand-off
  views, the stop/restart test and the idle-power figure.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each finding.
- `runs/`: the records of the runs that decided something, and
  `runs/signoff.csv`, which the sign-off command writes.

## Tools

The build needs, on the PATH: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Yosys with the
slang front end, Verilator, Icarus Verilog, KLayout, GNU make and Python 3
with pytest, and `$PYTHON_EXE` pointing at a Python with the klayout module.
The IHP SG13G2 PDK with its SRAM views must be in `$PDK_ROOT`.

## Test command

    bash .ci/run

It installs what it needs, then runs `make ci`: the model's tests, the
sign-off command on the bench and its mutants, the flow through placement,
the early sign-off run on the placed database, and the floorplan, scan,
four-state and stop/restart checks with their bad-input tests. `make place`
runs the flow through detailed placement alone.

## Building the release

    make signoff NUM_CORES=7 SIGNOFF_ARGS=--record
    make views NUM_CORES=3
    make stop-restart

`make signoff` builds every stage from synthesis to the filled GDS (3 h 4 min
with 7 threads for run G, which shared the machine with another run, and
2 h 29 min for run F alone; over half of it is detailed routing), runs the
whole sign-off command (32 min for run G, with the kit's extra DRC rule sets
left out), and then the project's own checks (about 20 minutes):
utilization and the floorplan at the start of placement, the scan shift
through every chain on the final database, the four-state check, clock
insertion and skew per domain, and the idle-power ratio on the final netlist.
`SIGNOFF_ARGS=--record` also writes the run's main figures to
`runs/signoff.csv`, which the command's `record` check compares later runs
against. That file is written by the command and is not edited by hand. Give
`NUM_CORES=7` to rebuild run G: the placement repeats exactly at a fixed
thread count, but the layout from global route on varied by a few
picoseconds of slack between two runs (`runs/release_run.rst`).

`make views` writes the hand-off views into `build/views` and reads each one
back with the tool that would use it, and `make stop-restart` runs the
stop/restart test on the RTL and on the final netlist. The integration notes
describe both.
