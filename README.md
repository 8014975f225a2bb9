# Vidalia-RCU

Vidalia-RCU is the redundant-thread checker and recovery unit of one core pair
of a fault-tolerant server processor. Each program runs twice, leading on one
core and trailing on the other. The unit compares every trailing retire record
with its leading twin, sends a verdict to both cores, keeps the last verified
registers in a checkpoint and the prior word of every drained leading store in
an undo log, and on a mismatch rolls memory back and restores both cores to the
last verified point. It is one flat ASAP7 block at 1.4 GHz (`clk`, 714 ps) with
a 500 MHz AHB-Lite slave (`hclk`), 28 SRAM macros and, at `LANES` = 4, about
90,000 cells after synthesis (89,959 in the sign-off size check of run16_whole).

![Placed and routed layout](doc/layout.png)

The picture is the final layout of run 16, drawn by `flow/picture.tcl` and
reduced by `make doc/layout.png`.

The specification is in [doc/plan.rst](doc/plan.rst) (design, budgets,
floorplan) and [doc/interface.rst](doc/interface.rst) (ports, registers,
protocol). [doc/design_review.rst](doc/design_review.rst) keeps the plan's
review, and [doc/protocol_models.rst](doc/protocol_models.rst) the protocol
models.

**Status: signed off.** One whole run of the sign-off command on run 16's
final layout ended in SIGNOFF PASS (`signoff run signoff/vidalia_rcu.toml -j 8
-D flow=build/run16/flow --record --out build/signoff/run16_whole`, 98
minutes; RTL 12c65af, flow 2bf1109, bench 3b799b5; figures in
`runs/signoff.csv`; run record "Four lanes and a whole sign-off, run 16").
`signoff/pending` is empty. The RTL was frozen again at commit 12c65af at
`LANES` = 4: die 178.416 x 267.840 um (47,787 um2), core 174.096 x 261.360
um at 0.62 starting utilization.

## Targets and measured results

Runs are in [runs/](runs/README.rst). "Own" marks a script of the project
(scripts/README.rst); own checks ran on build/run16/flow at commit c53372c's
tree. Sign-off figures are from run16_whole.

| target (specification) | measured | source | state |
|---|---|---|---|
| clk 714 ps, setup at SS, all modes | worst +15.9 ps | sign-off slack 54 of 54, run16_whole | met |
| hold at FF, all modes | worst +7.1 ps | sign-off slack, run16_whole | met |
| uncertainties, 5% OCV, port budgets, constraints, exceptions | sdc 30 of 30, constrained 26 of 26, exceptions 3 of 3, clocks 24 of 24 | sign-off, run16_whole | met |
| insertion delay at most 380 ps, skew at most 60 ps | 297.4 ps and 47.1 ps at SS, 195.7 ps and 31.9 ps at FF; port registers at most 13.8 ps (SS) and 10.7 ps (FF) from the mean | own `make clock-tree` on run 16 with run16_whole's SPEF (TT cut off by the check's 10-minute time-out in this session) | met |
| slew, capacitance, port buffers | 0 pins over | sign-off electrical 19 of 19, run16_whole | met |
| SLVT at most 28% of cells | 7.94% of 118,252 cells | own, run 16 | met |
| outline 1.5:1 at 62%, pins, layers, channels | 0.6201; pin channels 0.579 to 0.592 | own floorplan and pin checks, run 16 | met |
| static IR drop at most 3% per rail | 2.35% VDD, 2.37% VSS with every macro at or above its specified power; 1.57% and 2.37% at the specified macro power by the flow's own analysis | sign-off ir, run16_whole; flow ir, run 16 | met |
| routing, DRC, LVS | router 0 violations; routing 6 of 6, drc 3 of 3, lvs 7 of 7 | sign-off, run16_whole | met |
| collars: one gate on inputs, none on read data | 28 of 28 macros | own, run 16 | met |
| 24 scan chains within 5%, shift simulation | 1,111 to 1,112 flops; all 24 chains shift on 6_final.v | own, run 16 | met |
| no control output unknown after reset | 27 of 27 outputs | own four-state simulation | met |
| MBIST of 28 macros under 50,000 cycles | 5,133 cycles | bench and gatesim 24 of 24, run16_whole | met |
| 4 records verified a cycle | 4.000 | `bench_verify_rate`, run16_whole | met |
| 4 checkpoint writes a cycle | 4.000 | `bench_checkpoint_rate`, run16_whole | met |
| verdict within 6 cycles | 6 | `bench_verdict_latency`, run16_whole | met |
| cells after synthesis | 89,959 | sign-off size, run16_whole | met |
| equivalence, final netlist to RTL | equiv 6 of 6, rtl 7 of 7; own `make equiv` PASS in 20 s | sign-off and own, run16_whole and run 16 | met |
| clock-domain crossings | 10 of 10 | sign-off crossings, run16_whole | met |
| coverage 90% of lines and branches | 99.29% and 98.72% | sign-off coverage, run16_whole | met |
| mutants 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants, run16_whole | met |

### Open items

- The own clock-tree check ran at SS and FF on run16_whole's parasitics; its TT
  pass was stopped by a time-out and not rerun.
- `make views` was not run on run 16's layout; the view rules are in
  flow/flow.mk.
- The sign-off size check reads 170,000 planned cells from design.json; the
  planned size at four lanes in "Vidalia-RCU plan", section Area, is not yet
  carried into design.json.
- Mutant survivors 31, 94 and 95 are argued equivalent at the ports in
  tb/README.rst.
- scripts/README.rst still gives run 15's figures.

## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow at full size through detailed routing (`CI_STAGE`, default
`route`), the early constraint check on the placed design, the floorplan and
scan check, the scan shift simulation through all 24 chains of the routed
netlist and the equivalence proof of the routed netlist against the RTL.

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
