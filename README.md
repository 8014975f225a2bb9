# Vidalia-RCU

Vidalia-RCU is the redundant-thread checker and recovery unit of one core pair
of a fault-tolerant server processor. Each program runs twice, leading on one
core and trailing on the other. The unit compares every trailing retire record
with its leading twin, sends a verdict to both cores, keeps the last verified
registers in a checkpoint and the prior word of every drained leading store in
an undo log, and on a mismatch rolls memory back and restores both cores to the
last verified point. It is one flat ASAP7 block at 1.4 GHz (`clk`, 714 ps) with
a 500 MHz AHB-Lite slave (`hclk`), 44 SRAM macros and, at `LANES` = 8, about
136,000 cells after synthesis.

![Placed and routed layout](doc/layout.png)

The picture is the final layout of run 15, drawn by `flow/picture.tcl` and
reduced by `make doc/layout.png`.

The specification is in [doc/plan.rst](doc/plan.rst) (design, budgets,
floorplan) and [doc/interface.rst](doc/interface.rst) (ports, registers,
protocol). [doc/design_review.rst](doc/design_review.rst) keeps the plan's
review, and [doc/protocol_models.rst](doc/protocol_models.rst) the protocol
models.

**Status: not signed off.** The RTL was frozen at commit b8f7ee6 (die
216.000 x 324.000 um, core 211.680 x 317.520 um at 0.62 starting
utilization); one change followed for a reason from the crossings check
(commit fd7833a, the reset synchronizer's bypass kept as one gate). Run 15
routes it to a GDS with no router violation; setup and hold pass in all three
modes at SS, TT and FF in the sign-off command's timing, and DRC, LVS and
crossings pass. Open items are listed in `signoff/pending` and below. At this
size a whole run of the sign-off command does not end within a working
session on the 47 GB build machine (its timing audit alone needs some 8 h,
see below), so its checks run group by group on the same layout.

## Targets and measured results

Runs are in [runs/](runs/README.rst). Run 15 is the release candidate: RTL
fd7833a, flow 119c4dc, sign-off groups in `build/signoff/run15_*` (timing,
layout, decks, crossings, gatesim, logic, function, rtl), all run with
`--record`, whose figures are in `runs/signoff.csv`. "Own" marks a script of
the project (scripts/README.rst).

| target (specification) | measured | source | state |
|---|---|---|---|
| clk 714 ps, setup at SS, all modes | worst +3.2 ps (func and mbist), shift +4.87 ns | sign-off slack, run 15 | met |
| hold at FF, all modes | worst +6.7 ps | sign-off slack, run 15 | met |
| setup uncertainty 25 ps, hold 8 ps, 5% OCV | 25 ps and 8 ps on clk and hclk, derates 0.95 and 1.05, in func, mbist and shift as the sign-off timing of run 15 read them (timing/MODE/SS/sta.tsv); sdc 30 of 30 on run 15's final DEF with ideal clocks | sign-off timing, run 15; sign-off `--early` on build/run15/flow/6_final.def (run15_early_final, commit 0276c45); the whole run's sdc check does not end in a session (see below) | met (early run; pending row `tool:`) |
| port budgets (285, 355, 390 ps, AHB 1.0 ns), constraints and exceptions | constrained 26 of 26, exceptions 3 of 3 on run 15's final DEF with ideal clocks | sign-off `--early`, run15_early_final; the whole run's checks do not end in a session (see below) | met (early run; pending rows `tool:`) |
| clocks: every register clocked, registers on port paths near the mean arrival, clock-pin slew | no register unclocked; port registers at most 14.5 ps (SS), 12.0 ps (TT), 11.1 ps (FF) from the mean on clk (bar 35.7 ps), 1.0 ps on hclk (bar 100 ps); clock-pin slew 33.1 ps at TT (bar 60 ps) | own `make clock-tree` on run 15 with the sign-off SPEF, standing in for the sign-off clocks check (pending row `tool:`) | met (own check) |
| insertion delay at most 380 ps | 351.1 ps SS, 232.2 ps FF | own, on the sign-off parasitics of run 15 | met |
| skew at most 60 ps | 50.1 ps SS, 33.2 ps FF | own, on the sign-off parasitics of run 15 | met |
| slew, capacitance, port buffers | no violation, every port buffered | sign-off electrical, run 15 (19 of 19) | met |
| SLVT at most 28% of cells | 15.89% of 180,862 cells | own, run 15 | met |
| outline 1.5:1 at 62% | 1.5000, 0.6200 | own floorplan check, run 15 | met |
| signals to M7, pins M4 to M7, power M8 and M9 | as specified | own floorplan and pin checks, run 15 | met |
| static IR drop at most 3% per rail, with 2.0 mW per two-port macro and 3.5 mW per 256x128 | 5.22% VDD, 4.62% VSS at the slack macros, with each macro at its Liberty power plus the specified figure (418 mW of macros); on run 12's grid, 1.32% and 1.27% with the macros at the specified figures alone (94 mW), by the flow's own analysis with the sign-off cell power | sign-off ir, run 15; run record "Static drop over the macros" | **open** (see below) |
| routing, no DRC | 0 detailed-router violations; at global route 1,741 gcell edges over the adjusted capacity, all with free tracks; sign-off routing 6 of 6 (rules, opens, shorts) | flow and sign-off routing, run 15 | met |
| DRC and LVS | DRC: no judged marker in 146 of 726 windows, and none in four more draws of 146 (`--seed 2` to `--seed 5`); LVS 7 of 7 (metal traced to the cells' pins, SRAMs as black boxes) | sign-off decks, run 15 | met |
| collars: one gate on inputs, none on read data | 1 gate on all 44 macros | own, run 15 | met |
| 24 scan chains within 5% | 1,810 to 1,811 flops; shift simulation passes on the final netlist | own, run 15 | met |
| no control output unknown after reset | 27 of 27 outputs known | own four-state simulation, RTL fd7833a | met |
| MBIST of 44 macros under 50,000 cycles | 5,133 cycles | testbench on RTL and on both netlists of run 15 (sign-off gatesim, 24 of 24 runs) | met |
| 8 records verified a cycle | 8.000 | testbench, `bench_verify_rate`, run15_function | met |
| 4 checkpoint writes a cycle | 4.000 | testbench, `bench_checkpoint_rate`, run15_function | met |
| verdict within 6 cycles | 6 | testbench, `bench_verdict_latency`, run15_function | met |
| cells at most 170,000 after synthesis | 136,446 | sign-off size, run 15 | met |
| equivalence, final netlist to RTL | final to synthesized netlist (sign-off equiv, 6 of 6); final and routed netlists to RTL (`make equiv`, 75 s and 71 s); sign-off rtl 7 of 8 items, the eighth asking for its open row to go (2,955 s, run alone), with 8 of 137,042 compare points resting on 20,000 random cycles instead of a proof | sign-off equiv and rtl, run 15 | met |
| clock-domain crossings | every crossing listed and passing in func and mbist | sign-off crossings, run 15 | met |
| coverage 90% of lines and branches | 99.28% and 98.49% | sign-off coverage, run15_function | met |
| mutants 26 of 30 and 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants, run15_function | met |


### Open items

- Static drop: the sign-off power adds the specified macro power to each
  macro's Liberty power on the workload, so it takes 418 mW of macros where
  the specification takes 94 mW. With bumps 50 um apart on each rail, no M8
  and M9 grid that was tried meets 3% at that power (best 3.20% and 2.91%, with
  a via stack at every crossing over the macros, which would take the retire
  buses' M6 tracks). See the run record "Static drop over the macros".
- The sign-off rtl check passes, but 8 of its 137,042 compare points (bit 3
  of the checkpoint queues' shared free counts, `shared_free_q`) rest on
  20,000 random cycles, not on a proof.
- The sign-off command's sdc, constrained, exceptions and clocks checks do
  not end within a session on the final layout (pending rows starting with
  `tool:`). They read one port audit a mode, which traces each of the 3,373
  ports alone, before and after the exceptions, in one thread: 1,300 to 2,000
  ports an hour in run15_audit (commit 0276c45, `--only
  clocks,sdc,constrained,exceptions`, patience 6). The command's memory plan
  reserves 60 times the 379 MB database for itself and 22 times for each
  timing session, so on the 47 GB machine two sessions run at once: after
  1.3 h of timed sessions, func and shift audit together for about 3.5 h and
  mbist after them, past the eight hours that a session gives. Standing in:
  the command's early run on run 15's final DEF (ideal clocks, buses traced
  together) passes sdc 30 of 30, constrained 26 of 26 and exceptions 3 of 3,
  and the own clock-tree check judges three of the clocks check's bars
  (every register clocked, port registers near the mean arrival, clock-pin
  slew at TT); the clocks check's other items (a tree between clock ports and
  registers, arrivals as the SDC annotates them) have no stand-in.
- No whole run of the sign-off command in one call, for the same reason:
  its groups run one by one in folders of their own.
- Mutants 4, 20, 96 and 97 survive; tb/README.rst gives the reason for each.
- The DRC deck judges a sample of 146 of the die's 726 windows a run; five
  draws of run 15 (the default and `--seed 2` to `--seed 5`) found no judged
  marker. The draw favours windows with more wires, so draws overlap; how
  many distinct windows the five covered was not counted, and the windows
  that none drew were not run.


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
