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

Routed layout of run C (runs/second_full_pass.rst, flow scripts of commit
fe6e9e1), standard cells coloured by unit, fill not drawn, macros in grey.

The design is **not signed off**. The table gives each target of the
specification against the latest measurement, with the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Size (logic cells) | about 32,000 | 31,509 (33,499 cells in all, as the sign-off command counts them) | run C, runs/runs.rst |
| Frame overhead (cycles) | 4 | 4 | testbench `workload` at e8d788b |
| Verdict latency (cycles) | 8 | 6 | testbench `workload` at e8d788b |
| Placed setup slack, clk_core, slow corner | -0.43 ns or better | +0.644 ns | placement at e8d788b (landing check), runs/runs.rst |
| Routed setup slack, sign-off, every mode and corner | 0 | met (-2.456 ns in run A) | run C, runs/second_full_pass.rst |
| Routed hold slack, sign-off | 0 | met in `func`; -0.252 ns in `shift` at 13 to 19 MII data inputs | run C, runs/second_full_pass.rst |
| Utilization at the start of placement | 52% | 52.0% | floorplan at e8d788b |
| Die aspect | 1.5:1 | 1.499:1 (2537.76 x 1693.44 um die, 2517.60 x 1670.76 um core) | floorplan at e8d788b |
| Insertion delay, clk_core through the root gate | 3.0 ns | 2.604 ns | run C, own check on the extracted layout |
| Insertion delay, other trees | 2.7 ns | 2.399 ns at most (rx_clk2) | run C, own check |
| Skew per domain | 0.6 ns | 0.728 ns at rx_clk2 and 0.623 ns at rx_clk3; the other five domains 0.578 ns at most | run C, own check |
| Idle to full-load standard-cell power | 0.20 | 0.230 on the final netlist (0.344 in run A) | run C, runs/second_full_pass.rst |
| Stop/restart test | under 50,000 cycles, no loss | passes in about 45,000 cycles | testbench `stop_restart` at e8d788b |
| Coverage | 90% of lines and branches | 99.6% lines, 99.2% branches | sign-off run on run C, runs/verification.rst |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off run on run C |

## Status

Closed: the specification and interface, the reference model and cases, the
RTL of every unit at full size, the testbench (eleven runs, all passing, with
coverage and mutants above their bars), the constraints of both modes, the
clock-domain crossings, and the flow from synthesis to a routed, filled GDS
with sixteen stitched scan chains. The landing check runs the flow through
detailed placement from a clean checkout in about 15 minutes.

Run C, the second full pass (runs/second_full_pass.rst), is the first layout
of the current RTL, power grid and tree stage. The flow's wire estimate now
follows sign-off's extraction, so setup is met at every corner in both modes
(+0.351 ns at the slow corner in `func`, from -2.456 ns in run A), and `func`
hold is met everywhere. The sign-off run on it passed every check except
those listed in `signoff/pending`:

- `shift` mode hold at the MII data inputs, -0.252 ns at 13 to 19 inputs. In
  `shift` those inputs count from the rx domain's mean register arrival, and
  the registers that take them sit 0.3 ns after that mean. The flow repairs
  hold in `func` alone, where the PHY's 10 ns hold budget covers them.
- Four ring SRAM address pins over their slew limit (0.719 ns against 0.595
  ns) and four read_ctrl drivers over 300 fF (345 fF).
- Clock edges of 157 ps (150) at cfg_request_seen and two other free-running
  registers, behind a long-wire buffer that the tree stage moved 498 um.
- DRC has no verdict yet. The front-end, back-end and well decks and five of
  the seven extra rule sets found nothing. The other two extra rule sets were
  still running after 2 h 15 min, when the run was stopped.

The project's own clock check finds every insertion delay within target but
skew over 0.6 ns on rx_clk2 (0.728 ns) and rx_clk3 (0.623 ns), and the idle
power ratio is 0.230 against 0.20, down from 0.344. The repair stage on the
routed layout (`make eco`) is out of the chain: routing only its changed nets
diverged in three trials, and its new version, which routes every net again,
has not been run. No testbench run is open. The runs that decided something
are recorded under `runs/`.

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
2.7 hours with 8 threads in run C, over half of it in the clock tree and
detailed routing stages), runs the whole sign-off (about two hours more, most
of it in the kit's extra DRC rules), and then the project's own checks:
utilization and the floorplan at the start of placement, the scan shift
through every chain on the final database, the four-state check, clock
insertion and skew, and the idle-power ratio on the final netlist.
`make signoff SIGNOFF_ARGS=--record` also writes the run's main figures to
`runs/signoff.csv`, which the sign-off command's `record` check compares
later runs against. That file is written by the command and is not edited by
hand.
