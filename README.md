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

Routed layout of the first full pass (run A in runs/first_full_pass.rst, RTL
of commit 5b1c491), standard cells coloured by unit, fill not drawn, macros in
grey.

The design is **not signed off**. The table gives each target of the
specification against the latest measurement, with the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Size (logic cells) | about 32,000 | 31,467 (32,052 at the first synthesis) | synthesis at e8d788b, runs/synthesis_size.rst |
| Frame overhead (cycles) | 4 | 4 | testbench `workload` at e8d788b |
| Verdict latency (cycles) | 8 | 6 | testbench `workload` at e8d788b |
| Placed setup slack, clk_core, slow corner | -0.43 ns or better | +0.644 ns | placement at e8d788b (landing check), runs/runs.rst |
| Routed setup slack, sign-off, slow corner | 0 | -2.456 ns (63 endpoints) | first routed run, runs/first_full_pass.rst |
| Routed hold slack, sign-off | 0 | -0.171 ns (SRAM data pins) | first routed run, runs/first_full_pass.rst |
| Utilization at the start of placement | 52% | 52.0% | floorplan at e8d788b |
| Die aspect | 1.5:1 | 1.499:1 (2537.76 x 1693.44 um die, 2517.60 x 1670.76 um core) | floorplan at e8d788b |
| Insertion delay, clk_core through the root gate | 3.0 ns | 3.272 ns (2.778 ns with the current tree stage, routed trial) | runs/clock_trees.rst |
| Insertion delay, other trees | 2.7 ns | 2.826 ns at rx_clk2 (2.521 ns at most with the current tree stage) | runs/clock_trees.rst |
| Skew per domain | 0.6 ns | 0.574 ns at most (0.584 ns with the current tree stage) | runs/clock_trees.rst |
| Idle to full-load standard-cell power | 0.20 | 0.344 on the final netlist (0.180 placed, without trees) | runs/first_full_pass.rst |
| Stop/restart test | under 50,000 cycles, no loss | passes in about 45,000 cycles | testbench `stop_restart` at e8d788b |
| Coverage | 90% of lines and branches | 99.6% lines, 99.2% branches | sign-off command at e8d788b, runs/verification.rst |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off command at e8d788b |

## Status

Closed: the specification and interface, the reference model and cases, the
RTL of every unit at full size, the testbench (eleven runs, all passing, with
coverage and mutants above their bars), the constraints of both modes, the
clock-domain crossings, and the flow from synthesis to a routed, filled GDS
with sixteen stitched scan chains. The landing check runs the flow through
detailed placement from a clean checkout in about 15 minutes.

The first full sign-off run, on the first routed layout, passed lock, design,
size, bench, equiv, coverage, placement, grid, antenna, parasitics, corners,
power, gatesim, macros, ir, exceptions, constrained, sdc and mutants, and the
main DRC decks found nothing. Its misses are listed in `signoff/pending`, with
their figures, and their causes in runs/first_full_pass.rst. Three of them
(unlisted crossings, the reserved-bit outputs and the shift-mode output hold)
are fixed and passed again on the same layout. The others need a new layout:

- Extracted wires carry up to twice the capacitance that the flow estimates,
  so setup misses by up to 2.46 ns and some nets exceed 300 fF. The repair
  stage on the extracted wires (`make eco`) fixes them in its own timing, but
  its detailed route diverged and it is not in the chain yet.
- SRAM data pins miss hold by up to 0.17 ns, and tied SRAM pins have 2.2 ns
  edges.
- The Metal5 core stripes shorted VDD to VSS. They are now left out of the
  grid.
- The `rtl` check paired the wrong registers after synthesis renumbered the
  descriptor FIFO. The RTL now stores only the used bits, and the check passes
  on its synthesized netlist, but that RTL has not been laid out.
- The gated clock tree is over its insertion target in the routed layout. The
  current tree stage meets every insertion and skew target in a routed trial,
  which has not been through sign-off.
- Idle power on the final netlist is 0.344 against 0.20, mostly in clock
  buffers that no gate stops.

The DRC extra rules, the goals and the record have no verdict, because the
run was stopped while the extra rules were still running. No testbench run is
open. The runs that decided something are recorded under `runs/`.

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
2.5 hours with 8 threads, most of it in detailed routing), runs the whole
sign-off, and then the project's own checks: utilization and the floorplan
at the start of placement, the scan shift through every chain on the final
database, the four-state check, clock insertion and skew, and the idle-power
ratio on the final netlist.
