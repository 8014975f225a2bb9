# Vidalia-RCU

Vidalia-RCU is the redundant-thread checker and recovery unit of one core pair
of a fault-tolerant server processor. Each program runs twice, leading on one
core and trailing on the other. The unit compares every trailing retire record
with its leading twin, sends a verdict to both cores, keeps the last verified
registers in a checkpoint and the prior word of every drained leading store in
an undo log, and on a mismatch rolls memory back and restores both cores to the
last verified point. It is one flat ASAP7 block at 1.4 GHz (`clk`, 714 ps) with
a 500 MHz AHB-Lite slave (`hclk`), 44 SRAM macros and, at `LANES` = 8, about
137,000 cells after synthesis.

![Placed and routed layout](doc/layout.png)

The picture is the final layout of run 08, drawn by `flow/picture.tcl` and
reduced by `make doc/layout.png`.

The specification is in [doc/plan.rst](doc/plan.rst) (design, budgets,
floorplan) and [doc/interface.rst](doc/interface.rst) (ports, registers,
protocol). [doc/design_review.rst](doc/design_review.rst) keeps the plan's
review, and [doc/protocol_models.rst](doc/protocol_models.rst) the protocol
models.

**Status: not signed off.** The RTL is frozen at commit b8f7ee6 (die
216.000 x 324.000 um, core 211.680 x 317.520 um at 0.6206 starting
utilization). The layout is routed to a GDS with no router violation, and
setup and hold pass in all three modes at SS, TT and FF in the sign-off
command's timing. Open items are listed in `signoff/pending` and below. At
this size a whole run of the sign-off command does not fit the 48 GB build
machine (run 07), so its checks run group by group.

## Targets and measured results

Runs are in [runs/](runs/README.rst): run 08 is the release candidate (RTL
b8f7ee6, flow cb8ee9c), run 09 the same RTL with the flow of 078f4e4.
"Own" marks a script of the project (scripts/README.rst).

| target (specification) | measured | source | state |
|---|---|---|---|
| clk 714 ps, setup at SS, all modes | worst +6.9 ps (func, mbist), shift +9.38 ns | sign-off timing, run 08 | met |
| hold at FF, all modes | worst +6.9 ps | sign-off timing, run 08 | met |
| setup uncertainty 25 ps, hold 8 ps | 25 ps and 8 ps on both clocks in every mode | SDC as read by the sign-off timing, run 08 | met |
| port budgets (285, 355, 390 ps, AHB 1.0 ns), constraints and exceptions | sdc 30 of 30, constrained 26 of 26, exceptions 3 of 3 | sign-off early run on run 08's placed design (build/signoff/rel_early) | met |
| insertion delay at most 380 ps | 280.2 ps SS, 163.6 ps FF | own, run 08 | met |
| skew at most 60 ps | 109.9 ps SS, 63.6 ps FF | own, run 08 | **open** |
| slew, capacitance, port buffers | 53 slews over on `tst_mode`, 2,135 ports unbuffered | sign-off electrical, run 08 | **open**, fixed in run 09's flow, not re-signed |
| SLVT at most 28% of cells | 10.78% | own, run 08 | met |
| outline 1.5:1 at 62% | 1.5000, 0.6206 | own floorplan check, run 08 | met |
| signals to M7, pins M4 to M7, power M8 and M9 | as specified | own floorplan and pin checks, run 08 | met |
| static IR drop at most 3% per rail | 8.01% VDD, 5.23% VSS at the slack AB macros (the flow's own analysis read 2.71% and 1.75%) | sign-off ir, run 09 | **open** |
| routing, no DRC | 0 router violations, no global-route overflow; sign-off routing 6 of 6 (rules, opens, shorts) | flow, runs 08 and 09; sign-off routing, run 09 | met |
| DRC and LVS | LVS 7 of 7 (metal traced to the cells' pins, SRAMs as black boxes); DRC had not finished at this commit | sign-off decks, run 09 | LVS met; DRC open |
| collars: one gate on inputs, none on read data | 1 gate on all 44 macros | own, run 08 | met |
| 24 scan chains within 5% | 1,810 to 1,811 flops; shift simulation passes | own, run 08 | met |
| MBIST of 44 macros under 50,000 cycles | 5,133 cycles on RTL | testbench (sign-off bench) | met on RTL; netlist not run |
| 8 records verified a cycle | 8.000 | testbench, `bench_verify_rate` | met |
| 4 checkpoint writes a cycle | 4.000 | testbench, `bench_checkpoint_rate` | met |
| verdict within 6 cycles | 6 | testbench, `bench_max_verdict_latency` | met |
| cells at most 170,000 after synthesis | 136,838 | sign-off size | met |
| equivalence, final netlist to RTL | proved | `make equiv` and sign-off equiv | met |
| coverage 90% of lines and branches | 99.3% and 98.3% | sign-off coverage, RTL b8f7ee6 (runs/10) | met |
| mutants 26 of 30 and 14 of 20 | 28 of 30, 16 of 20 | sign-off mutants, RTL b8f7ee6, bench of this commit | met |
| bench on netlists (gatesim) | not run | | **open** |


## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow at full size through detailed routing (`CI_STAGE`, default `route`), the
early constraint check on the placed design, the floorplan and scan check and
the equivalence proof of the last netlist against the RTL.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final` | one stage of the flow each; every stage saves its database under `build/flow/` and restarts from the one before |
| `make gds`, `ir`, `final-timing`, `final-picture` | GDS merged with the cell layouts, static IR drop, slack on the extracted final layout, layout pictures |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty per corner, scan-inserted netlist, SPEF, SDC per mode, chain definitions, pin orders |
| `make bench`, `mutants`, `coverage` | the testbench, mutants and coverage through the sign-off command |
| `make checks` | the project's own checks (scripts/README.rst) |
| `make equiv` | equivalence of the final netlist (or `EQUIV_STAGE`) with the RTL |
| `make model` | the Murphi protocol models, outside CI |
| `make signoff` | every stage from a clean checkout, then the sign-off command and the own checks |

`build/` is a local link to a folder outside the checkout, so CI and release
runs start empty. Runs are recorded in [runs/](runs/README.rst).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/vidalia_rcu.toml`
  with the specification's locked limits `signoff/vidalia_rcu.limits.toml`;
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
- OpenROAD (pictures, own checks), KLayout (GDS merge), Verilator (lint) and
  Debian's `rumur` (protocol models), and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` the behavioral models of the three SRAM macros |
| `tb/`, `model/` | self-checking testbench and its transaction-level reference model; `model/murphi/` the protocol models |
| `tests/cases/` | directed scenarios from the protocol models and the plan's second review |
| `constraints/` | SDC of the func, shift and mbist modes |
| `flow/` | the layout flow, one Tcl file per stage, and the pin-order files |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence driver |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/`, `runs/` | specification and run records |
