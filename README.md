# Naos-PPE

Naos-PPE is the receive protocol engine of a four-port industrial Ethernet
controller. Four MII front ends write complete frames into SRAM rings, a
115 MHz word-wide header pipeline steered by a microcoded branch unit
classifies each frame, a connection table tracks TCP sequence numbers, and
every frame leaves as payload words on one AXI4-Stream and a 64-bit
descriptor on another. Configuration and counters are on AXI4-Lite. The block
is implemented flat, as one level `naos_ppe`, on IHP SG13G2, with about
32,000 cells and ten SRAM macros.

![Routed layout](runs/layout_routed.png)

Routed layout of run D (runs/third_layout.rst, flow scripts of commit
f8bc350), standard cells coloured by unit, fill not drawn, macros in grey.

The design is **not signed off**. The table gives each target of the
specification against the latest measurement, with the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Size (logic cells) | about 32,000 | 31,509 (33,499 cells in all, as the sign-off command counts them) | run D, runs/third_layout.rst |
| Frame overhead (cycles) | 4 | 4 | testbench `workload` at e8d788b |
| Verdict latency (cycles) | 8 | 6 | testbench `workload` at e8d788b |
| Placed setup slack, clk_core, slow corner | -0.43 ns or better | +0.644 ns | placement at e8d788b (landing check), runs/runs.rst |
| Routed setup slack, sign-off, every mode and corner | 0 | met: +0.404 ns (s_axil_phase), +0.709 ns between registers | run D, runs/third_layout.rst |
| Routed hold slack, sign-off | 0 | met: +0.026 ns in `func`, +0.020 ns in `shift` (-0.252 ns in run C) | run D, runs/third_layout.rst |
| Slew, capacitance and fanout limits | Liberty's and the SDC's | met: worst slew 0.429 ns against 0.595 ns at an SRAM input | run D, runs/third_layout.rst |
| Clock edges | 150 ps | 219 ps at three free-running registers, typical corner | run D, runs/third_layout.rst |
| DRC, the kit's decks | no marker | front-end, back-end and well decks clean; the extra rule sets are left out, as at a release (on run C five of six were clean and the latch-up set had no verdict after 5 h 13 min) | run D, runs/third_layout.rst |
| Utilization at the start of placement | 52% | 52.0% | floorplan at e8d788b |
| Die aspect | 1.5:1 | 1.499:1 (2537.76 x 1693.44 um die, 2517.60 x 1670.76 um core) | floorplan at e8d788b |
| Insertion delay, clk_core through the root gate | 3.0 ns | 2.594 ns | run D, own check on the extracted layout |
| Insertion delay, other trees | 2.7 ns | 2.285 ns at most (clk_cfg) | run D, own check |
| Skew per domain | 0.6 ns | 0.567 ns at most (clk_core through the root gate); MII trees 0.307 ns at most (0.728 ns in run C) | run D, own check |
| Idle to full-load standard-cell power | 0.20 | 0.2023 on the final netlist (0.230 in run C) | run D, runs/third_layout.rst |
| Stop/restart test | under 50,000 cycles, no loss | passes in about 45,000 cycles | testbench `stop_restart` at e8d788b |
| Coverage | 90% of lines and branches | 99.6% lines, 99.2% branches | sign-off run on run D, runs/verification.rst |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off run on run D |

## Status

Closed: the specification and interface, the reference model and cases, the
RTL of every unit at full size, the testbench (eleven runs, all passing, with
coverage and mutants above their bars), the constraints of both modes, the
clock-domain crossings, and the flow from synthesis to a routed, filled GDS
with sixteen stitched scan chains. The landing check runs the flow through
detailed placement from a clean checkout in about 15 minutes.

Run C, the second full pass (runs/second_full_pass.rst), was built by `make
signoff` from an empty build folder and judged by the sign-off command in
every check. Run D (runs/third_layout.rst) is the latest layout, from the
flow scripts of commit f8bc350: it starts from run C's placement, which those
scripts build unchanged, and answers run C's misses. The tree stage has
changed since (commit 96da972, below), so `make signoff` at the head of the
repository builds a layout that has not been routed yet. The sign-off command ran every check on it, with the
kit's extra DRC rule sets left out as a release of this size leaves them out,
and ended OPEN: 28 checks passed, and `clocks` fails only under its pending
row. Setup and hold are met in both modes at every corner, every slew,
capacitance and fanout limit is met, the GDS is clean in the kit's main
decks, and the project's own clock check passes in every domain. What is
open is listed in `signoff/pending`:

- Clock edges of 219 ps (150) at three free-running registers at the
  AXI4-Lite ports, a millimetre from the other registers on their leaf net.
  The tree stage now gives such a far group a buffer of its own; that is not
  yet routed.
- The idle to full-load power ratio, 0.2023 against 0.20. The tree stage now
  builds the hand-made clock chains from buf_8 rather than buf_16, which
  lowered the ratio at the tree stage from 0.1981 to 0.1959; that is not yet
  routed, and is not expected to meet the target with margin on its own.

The kit's extra DRC rule sets are left out of the configuration: on run C,
five of the six were clean, and the latch-up set, which runs flat on one core,
had no verdict after 5 h 13 min.

The repair stage on the routed layout (`make eco`) is out of the chain:
routing only its changed nets diverged in three trials, and its new version,
which routes every net again, has not been run. No testbench run is open.
The runs that decided something are recorded under `runs/`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, formats, register map and the outcome of
  colliding requests.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each finding.

## Tools

The build needs, on the PATH: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the slang
front end, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with
pytest. The IHP SG13G2 PDK with its SRAM views must be in `$PDK_ROOT`.

## Test command

    bash .ci/run

It installs what it needs, then runs `make ci`: the model's tests, the
sign-off command on the bench and its mutants, the flow through placement,
the early sign-off run on the placed database, and the floorplan and scan
checks with their bad-input tests. `make place` runs the flow through
detailed placement alone. `make signoff` rebuilds everything to GDS (about
2.7 hours with 8 threads in run C, 2.5 hours with 7 in run D from placement
on, over half of it in detailed routing), runs the whole sign-off (about 40
minutes on 10 cores for run D, with the kit's extra DRC rule sets left out), and then the project's own checks:
utilization and the floorplan at the start of placement, the scan shift
through every chain on the final database, the four-state check, clock
insertion and skew, and the idle-power ratio on the final netlist.
`make signoff SIGNOFF_ARGS=--record` also writes the run's main figures to
`runs/signoff.csv`, which the sign-off command's `record` check compares
later runs against. That file is written by the command and is not edited by
hand.
