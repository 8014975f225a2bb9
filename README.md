# Vidalia-RCU

Vidalia-RCU is the redundant-thread checker and recovery unit of one core pair
of a fault-tolerant server processor. Each program runs twice, leading on one
core and trailing on the other. The unit compares every trailing retire record
with its leading twin, sends a verdict to both cores, keeps the last verified
registers in a checkpoint and the prior word of every drained leading store in
an undo log, and on a mismatch rolls memory back and restores both cores to the
last verified point. It is one flat ASAP7 block at 1.4 GHz (`clk`, 714 ps) with
a 500 MHz AHB-Lite slave (`hclk`), 28 SRAM macros and, at `LANES` = 4, about
90,000 cells after synthesis (89,959 in the sign-off size check of run 18).

![Placed and routed layout](doc/layout.png)

The picture is the final layout of run 17, drawn by `flow/picture.tcl` and
reduced by `make doc/layout.png`; run 18, the release run of release 1.0.1,
rebuilt the same layout (section "Release 1.0.1").

The specification is in [doc/plan.rst](doc/plan.rst) (design, budgets,
floorplan) and [doc/interface.rst](doc/interface.rst) (ports, registers,
protocol). [doc/design_review.rst](doc/design_review.rst) keeps the plan's
review, and [doc/protocol_models.rst](doc/protocol_models.rst) the protocol
models.

**Status: signed off, release 1.0.1.** The release run (run 18) built every
stage, the GDS and the hand-off views from a fresh clone of commit a302ce7
with an empty build folder, and `make signoff` ended on 2026-12-23 with
SIGNOFF PASS under the release bars (`signoff run signoff/vidalia_rcu.toml
--release -j 8`, 30 checks passed, 8 release faults caught, record within 2%
of `runs/signoff.csv`), every own check passing and the read-back of the views
passing all five reads. The run record is "Release 1.0.1, run 18".
`signoff/pending` is empty. The die and core are the frozen outline of the
RTL freeze at commit 12c65af: die 178.416 x 267.840 um (47,787 um2), core
174.096 x 261.360 um at 0.6201 starting utilization.

## Targets and measured results

All figures are from run 18 (commit a302ce7, the release run's folder
`build/signoff/whole`, its own checks and its read-back `build/readback`);
run 17 (release 1.0) gave the same sign-off and own-check figures. "Own" marks a script of the
project (scripts/README.rst). Runs are in [runs/](runs/README.rst).

| target (specification) | measured | source | state |
|---|---|---|---|
| clk 714 ps, setup at SS, all modes | worst +15.9 ps (`b_ret_rec[83]` to `u_ingest_b.parity_error_q[0]`); hclk-to-clk bound +94.4 ps | sign-off slack 54 of 54 | met |
| hold at FF, all modes | worst +7.1 ps | sign-off slack | met |
| uncertainties, 5% OCV, port budgets, constraints, exceptions | sdc 30 of 30, constrained 26 of 26, exceptions 3 of 3, clocks 24 of 24 (clock-pin slew at TT 50.3 ps, port registers within 13.9 ps of the mean) | sign-off | met |
| insertion delay at most 380 ps, skew at most 60 ps | 297.4 ps and 47.1 ps at SS, 195.7 ps and 31.9 ps at FF | own `make clock-tree` on the run's parasitics | met |
| slew, capacitance, port buffers | 0 pins over | sign-off electrical 19 of 19 | met |
| SLVT at most 28% of cells | 7.94% of 118,252 cells | own | met |
| outline 1.5:1 at 62%, frozen die of at most 47,787 um2 | 0.6201, aspect 1.5012, die 47,787 um2 | own floorplan check; sign-off goals 5 of 5 | met |
| pins on M4 to M7 in the agreed order, signals up to M7, pin channels | 3,393 pins in order; 0 nets above M7; channels 0.579 to 0.592 | own pins and floorplan checks | met |
| static IR drop at most 3% per rail | 2.35% VDD, 2.37% VSS with every macro at or above its specified power | sign-off ir | met |
| routing, DRC, LVS | router 0 violations; routing 6 of 6, drc 3 of 3, lvs 7 of 7 | sign-off | met |
| collars: one gate on inputs, none on read data | 28 of 28 macros | own | met |
| 24 scan chains within 5%, shift simulation | 1,111 to 1,112 flops; all 24 chains shift on the final netlist | own | met |
| no control output unknown after reset | 27 of 27 outputs | own four-state simulation | met |
| MBIST of 28 macros under 50,000 cycles | 5,133 cycles | bench, gatesim 24 of 24 | met |
| 4 records verified a cycle | 4.000 | `bench_verify_rate` | met |
| 4 checkpoint writes a cycle | 4.000 | `bench_checkpoint_rate` | met |
| verdict within 6 cycles | 6 | `bench_verdict_latency` | met |
| about 85,000 cells after synthesis | 89,959 (size check: 89,805 without buffers and ties) | sign-off size | met |
| equivalence, final netlist to RTL | equiv 6 of 6, rtl 7 of 7; own `make equiv` PASS in 25 s | sign-off and own | met |
| clock-domain crossings | 10 of 10 | sign-off crossings | met |
| coverage 90% of lines and branches | 99.29% and 98.72% | sign-off coverage | met |
| mutants 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants | met |
| each own check fails on a bad input | 8 of 8 release faults caught | sign-off faults | met |
| written SDCs give the sign-off's worst setup and hold, every mode, SS and FF, within 2% (14.3 ps) | within 3.6 ps (func and mbist setup at SS: +12.4 against +15.9 ps) | own `make readback`, timing | met |
| timing models agree with the netlist per port group within 2% of the period | within 9.3 ps (RAS clock-to-output at SS); 36 of 36 rows | own `make readback`, liberty | met |
| abstract pins, chain file, GDS read back | 3,393 pins in order; 24 chain lengths equal the simulation's; top cell, die and 28 SRAM instances | own `make readback` | met |

The sign-off size check compares the synthesized count with the
specification's `cells` setting of 170,000, twice the planned 85,000, and
allows 1.5 times that setting ("Vidalia-RCU plan", section Area).

### Open items

- Mutant survivors 31, 94 and 95 are argued equivalent at the ports in
  tb/README.rst.
- The timing models agree with the netlist per port group, not at every
  port: at single ports the slow model's clock-to-output lies up to 14.8 ps
  under the netlist's (`b_rst_data[80]`, run 18), just over 2% of the period.
  The integration notes say so.
- The written SDCs choose one reference pin a clock for both corners, while
  the sign-off chooses one a corner on its own extraction; the remaining gap
  is 3.6 ps (run 18).

## Release 1.0.1

Release 1.0.1 is commit a302ce7, signed off by run 18. Later commits change
only documents, the read-back's summary when a read ends before its sessions
(commit 57695c7) and add `scripts/same_layout.py`. The release changes no RTL
and no layout: run 18 rebuilt the final DEF and netlist byte for byte equal to
release 1.0's (md5 f65c4076 and 0b106e90), and its GDS has the same cells,
instances and shapes as release 1.0's (`scripts/same_layout.py`). For the
integrator:

- The timing models carry the block's derate on every arc: late (1.05) on
  maximum arcs and early (0.95) on minimum arcs, the macros' 10% on paths
  through them. Release 1.0's clock-to-output and clock tree arcs had no
  derate, and its slow model promised 29 to 33 ps more clock-to-output margin
  than the netlist. Do not derate the block's cell again at the top, and
  apply your own clock uncertainty: no arc holds any ("Vidalia-RCU
  integration notes", section "Timing models and OCV").
- The written SDCs choose the reference pins of the port budgets on the
  final layout's parasitics. With the view SPEF, func setup at SS is now
  +12.4 ps against the sign-off's +15.9 ps (release 1.0: +5.2 ps).
- `make readback`, which `make signoff` runs after the sign-off, reads every
  view back in fresh tool sessions and fails on a view that disagrees with
  the sign-off, the netlist or the pin orders.

Changed views are the two timing models and the three constraint files; the
others are byte for byte release 1.0's. From a clean checkout, `make signoff`
rebuilds everything below, signs it off and reads the views back, and
`make views` builds the hand-off views alone into `build/views/`:

| view | file | release 1.0.1 |
|---|---|---|
| layout, SRAM macros as named empty cells | `vidalia_rcu.gds` | same geometry |
| abstract | `vidalia_rcu.lef` | same |
| timing models at SS and FF, one corner a session, derate on every arc | `vidalia_rcu_slow.lib`, `vidalia_rcu_fast.lib` | changed |
| scan-inserted netlist | `vidalia_rcu.v` | same |
| parasitics at SS and FF | `vidalia_rcu_slow.spef`, `vidalia_rcu_fast.spef` | same |
| constraints of each mode, standing alone | `vidalia_rcu_func.sdc`, `vidalia_rcu_shift.sdc`, `vidalia_rcu_mbist.sdc` | changed (reference pins, driving cells without a library name) |
| pin orders | `pins/west.txt`, `pins/east.txt`, `pins/south.txt` | same |
| scan chain definitions | `vidalia_rcu.scan_chains` | same |
| collar definitions | `vidalia_rcu.collars` | same |

"Vidalia-RCU integration notes" describes each view and the file formats.
Release 1.0 was commit f680249, signed off by run 17.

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
| `make views` | hand-off views in `build/views/` (section "Release 1.0.1"), each checked as it is written |
| `make readback` | the views read back in fresh tool sessions against the sign-off run, the netlist, the pin orders and the shift simulation |
| `make congestion-picture` | gcells over capacity at global route, over the die and macros |
| `make bench`, `mutants`, `coverage` | the testbench, mutants and coverage through the sign-off command |
| `make checks` | the project's own checks (scripts/README.rst) |
| `make equiv` | equivalence of the final netlist (or `EQUIV_STAGE`) with the RTL |
| `make model` | the Murphi protocol models, outside CI |
| `make signoff` | every stage and the views from a clean checkout, then the whole sign-off with the release bars, the own checks and the read-back |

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
