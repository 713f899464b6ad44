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

Placed layout at commit 7914360, cells coloured by unit, macros in grey.

The design is **not signed off**. The table gives each target of the
specification against the latest measurement, with the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Size (logic cells) | about 32,000 | 32,052 | synthesis at 260c023, runs/synthesis_size.rst |
| Frame overhead (cycles) | 4 | 4 | testbench `workload` at fce4367 |
| Verdict latency (cycles) | 8 | 6 | testbench `workload` at fce4367 |
| Placed setup slack, clk_core, slow corner | -0.43 ns or better | +0.207 ns | placement at 7914360 (CI clone) |
| Utilization at the start of placement | 52% | 52.0% | floorplan at 7914360 |
| Die aspect | 1.5:1 | 1.500:1 (2539.68 x 1693.44 um die, 2519.52 x 1670.76 um core) | floorplan at 7914360 |
| Idle to full-load standard-cell power | 0.20 | 0.151 (placed, no clock tree, estimate) | runs/idle_power.rst at 7914360 |
| Stop/restart test | under 50,000 cycles, no loss | passes in about 45,000 cycles | testbench `stop_restart` at fce4367 |

Open items are listed in `tb/pending` and `signoff/pending`, and the runs
that decided something are recorded under `runs/`.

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
