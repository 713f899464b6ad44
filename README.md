# Naos-PPE

Naos-PPE is the receive protocol engine of a four-port industrial Ethernet
controller. Four MII front ends write complete frames into SRAM rings, a
115 MHz word-wide header pipeline steered by a microcoded branch unit
classifies each frame, a connection table tracks TCP sequence numbers, and
every frame leaves as payload words on one AXI4-Stream and a 64-bit
descriptor on another. Configuration and counters are on AXI4-Lite. The block
is implemented flat, as one level `naos_ppe`, on IHP SG13G2, with about
32,000 cells and ten SRAM macros.

![Placed layout](runs/layout_placed.png)

Placed layout at commit e8d788b, cells coloured by unit, macros in grey.

The design is **not signed off**. The table gives each target of the
specification against the latest measurement, with the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Size (logic cells) | about 32,000 | 31,467 (32,052 at the first synthesis) | synthesis at e8d788b, runs/synthesis_size.rst |
| Frame overhead (cycles) | 4 | 4 | testbench `workload` at e8d788b |
| Verdict latency (cycles) | 8 | 6 | testbench `workload` at e8d788b |
| Placed setup slack, clk_core, slow corner | -0.43 ns or better | +0.644 ns | placement at e8d788b (landing check), runs/runs.rst |
| Utilization at the start of placement | 52% | 52.0% | floorplan at e8d788b |
| Die aspect | 1.5:1 | 1.499:1 (2537.76 x 1693.44 um die, 2517.60 x 1670.76 um core) | floorplan at e8d788b |
| Idle to full-load standard-cell power | 0.20 | 0.180 (placed, no clock tree, estimate) | runs/idle_power.rst at e8d788b |
| Stop/restart test | under 50,000 cycles, no loss | passes in about 45,000 cycles | testbench `stop_restart` at e8d788b |
| Coverage | 90% of lines and branches | 99.6% lines, 99.2% branches | sign-off command at e8d788b, runs/verification.rst |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off command at e8d788b |

## Status

Closed: the specification and interface, the reference model and cases, the
RTL of every unit at full size, the testbench (eleven runs, all passing, with
coverage and mutants above their bars), the constraints of both modes, and the
flow through detailed placement on the designed floorplan with sixteen scan
chains, which the landing check runs from a clean checkout in about 15
minutes.

Open: no routed database exists yet, and the sign-off command has not run in
full. The stages after placement (clock trees, repair, global and detailed
routing, fill, GDS and `make signoff`) are written, and the tree stage met
its insertion and skew targets in a trial on an earlier placement
(runs/clock_tree_trial.rst), but they have not yet run on the current RTL,
which added a third trunk gate. The
idle-power figure is an estimate without clock trees, at 0.180 against 0.20,
and must be measured again on the final netlist. Insertion delay and skew,
recovery and removal, hold, IR drop, DRC and LVS are not measured yet.
`tb/pending` is empty. The runs that decided something are recorded under
`runs/`.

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
detailed placement alone, and `make signoff` rebuilds everything to GDS and
runs the whole sign-off.
