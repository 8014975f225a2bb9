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

The specification is in [doc/plan.rst](doc/plan.rst) (design, budgets,
floorplan) and [doc/interface.rst](doc/interface.rst) (ports, registers,
protocol). [doc/design_review.rst](doc/design_review.rst) keeps the plan's
review, and [doc/protocol_models.rst](doc/protocol_models.rst) the protocol
models.

**Status: not signed off.** RTL_FREEZE_LINE

## Targets and measured results

RESULTS_TABLE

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
