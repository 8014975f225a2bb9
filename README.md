# Vidalia-RCU

Vidalia-RCU is the redundant-thread checker and recovery unit of one core pair
of a fault-tolerant server processor. Each program runs twice, leading on one
core and trailing on the other. The unit compares every trailing retire record
with its leading twin, sends a verdict to both cores, keeps the last verified
registers in a checkpoint and the prior word of every drained leading store in
an undo log, and on a mismatch rolls memory back and restores both cores to the
last verified point. It is one flat ASAP7 block at 1.4 GHz (`clk`, 714 ps) with
a 500 MHz AHB-Lite slave (`hclk`), 28 SRAM macros and, at `LANES` = 4, about
90,000 cells after synthesis (90,319 in the sign-off size check of run 24).

![Placed and routed layout](doc/layout.png)

The picture is the final layout of release 1.3 (run 24), drawn by
`flow/picture.tcl` and reduced by `make doc/layout.png`.

The specification is in [doc/plan.rst](doc/plan.rst) (design, budgets,
floorplan) and [doc/interface.rst](doc/interface.rst) (ports, registers,
protocol). [doc/integration.rst](doc/integration.rst) is for the chip
integrator, [doc/design_review.rst](doc/design_review.rst) keeps the plan's
reviews, and [doc/protocol_models.rst](doc/protocol_models.rst) the protocol
models.

**Status: release 1.3, SIGNOFF PASS, every target met.**
The release run (run 25) built commit e4bf73b from a fresh clone with an
empty build folder. `make signoff` ran the flow gate on both routed
stages, the whole sign-off with the release bars
(`signoff run signoff/vidalia_rcu.toml --release -j 8`), every own check on
that run's parasitics, and the views' read-back. Run 25 rebuilt run 24's final DEF and netlist byte for byte (md5 d3ed4a86 and 8c72809a); the flow gate passed 10 of 10 items on each stage, the sign-off gave SIGNOFF PASS with 30 checks passed, 10 release faults caught and the record within 2% of `runs/signoff.csv`, every own check passed with nothing listed in `signoff/pending`, and every read-back passed.
Release 1.3 brings the starting utilization back to 0.6215 in the outline
frozen at release 1.0 by giving each RAS source a queue of 4 events and the
recovery sequencer one of 8 ("Vidalia-RCU interface", section RAS output).
The run records are "Release 1.3 layout, run 24" and "Release 1.3, run 25".

## Targets and measured results

The figures are from run 24 (RTL of commit df2772e, the layout and timing
sign-off `build/signoff/run24_layout`, the function checks
`build/signoff/run24_bench` on the final bench of commit 36e5380, and the own
checks on the sign-off's parasitics), the faults and the read-back from the
release run, run 25, which rebuilt the same layout. "Own" marks a script of
the project (scripts/README.rst). Runs are in [runs/](runs/README.rst).

| target (specification) | measured | source | state |
|---|---|---|---|
| clk 714 ps, setup at SS, all modes | worst +14.3 ps (`b_ret_rec[577]` to `u_ingest_b.parity_error_q[4]`) | sign-off slack 54 of 54 | met |
| hold at FF, all modes | worst +7.1 ps | sign-off slack | met |
| uncertainties, 5% OCV, port budgets, constraints, exceptions | sdc 30 of 30, constrained 26 of 26, exceptions 3 of 3 (17 exceptions over 5,254 endpoints), clocks 24 of 24 | sign-off | met |
| no negative slack or router DRC violation in the routed stages | routed stage: +13.9 ps setup at SS, +3.2 ps hold at FF; timing ECO stage: +5.1 and +7.2 ps; 0 router violations in both | own flow gate, 10 of 10 items on each stage (flow extraction) | met |
| insertion delay at most 380 ps, skew at most 60 ps | 306.6 ps and 49.9 ps at SS, 205.9 ps and 36.7 ps at FF | own clock-tree check on the run's parasitics | met |
| slew, capacitance, port buffers | 0 pins over | sign-off electrical 19 of 19 | met |
| SLVT at most 28% of cells | 9.44% of 119,584 cells | own | met |
| outline 1.5:1 at 62% starting utilization, die of at most 47,787 um2 | aspect 1.5012, die 47,787 um2; starting utilization 0.6215 in the outline frozen at release 1.0 | own floorplan check; sign-off goals | met |
| pins on M4 to M7 in the agreed order, signals up to M7, pin channels | 3,393 pins in order; 0 nets above M7; channels 0.560 to 0.597 | own pins and floorplan checks | met |
| static IR drop at most 3% per rail | 2.36% VDD, 2.37% VSS with every macro at or above its specified power | sign-off ir | met |
| routing, DRC, LVS | router 0 violations; routing 6 of 6, drc 3 of 3, lvs 7 of 7 | sign-off | met |
| collars: one gate on inputs, none on read data | 28 of 28 macros | own | met |
| 24 scan chains within 5%, shift simulation | 1,114 to 1,115 flops; all 24 chains shift on the final netlist | own | met |
| no control output unknown after reset | 27 of 27 outputs | own four-state simulation | met |
| MBIST of 28 macros under 50,000 cycles | 5,133 cycles | bench, gatesim 24 of 24 | met |
| 4 records verified a cycle | 4.000 | `bench_verify_rate` | met |
| 4 checkpoint writes a cycle | 4.000 | `bench_checkpoint_rate` | met |
| verdict within 6 cycles | 6 | `bench_verdict_latency` | met |
| about 85,000 cells after synthesis, the planned four-lane size, barred at 1.5 times that (127,500). The requirements estimate about 51,000 at four lanes, which the design exceeds by about 77% because the checkpoint write queues and the ingest port registers do not shrink with the lanes | 90,319 (size check: 90,148 without buffers and ties) | sign-off size | met |
| equivalence, final netlist to the RTL | equiv 6 of 6, rtl 7 of 7 (26,670 of 26,672 register next states proved, the other two over 64 random runs of 20,000 cycles) | sign-off | met |
| clock-domain crossings | 10 of 10 | sign-off crossings | met |
| coverage 90% of lines and branches | 99.87% and 99.58% | sign-off coverage on the final bench | met |
| mutants 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants on the final bench | met |
| each own check and the new bench runs fail on a bad input | 10 of 10 release faults caught in run 25, 2 of them in the bench runs for the RAS burst and the abandoned replay | sign-off faults | met |
| written SDCs give the sign-off's worst setup and hold, every mode, SS and FF, within 2% (14.3 ps) | within 13.4 ps (hclk-to-clk bound at SS: +85.7 against +99.1 ps; func setup +13.8 against +14.3 ps) | own `make readback`, timing (`runs/25_readback_summary.txt`) | met |
| timing models agree with the netlist per port group within 2% of the period | within 11.2 ps (RAS clock-to-output at SS); every group row | own `make readback`, liberty | met |
| abstract pins, chain file, GDS read back | 3,393 pins in order; 24 chain lengths equal the simulation's; top cell, die and 28 SRAM instances | own `make readback` | met |

### Open items

- A disable of a pair after its drained has been sampled abandons the
  recovery with the pair's log entries not all replayed, and nothing at the
  core ports tells the L2 when its holds end ("Vidalia-RCU design review",
  G1 and G2). The interface states the outcome; the design does not defer
  the disable.
- The 8 clk cycles that `tst_mbist_en` must be stable before `rst_n` rises
  rest on one timing report of run 24 (1,227.0 ps at SS from the pin to the
  farthest macro pin, with the case analysis removed); no check repeats it.
- Mutant survivors 29, 95 and 96 are argued equivalent at the ports in
  tb/README.rst.
- The testbench cannot see the clk cycle in which the ERR_COUNT clear acts,
  which lies inside the register crossing. Only the assertion `a_count_clear`
  in `rcu_ras` checks the events of that cycle, and mutants run without
  assertions. The bench saturates the recovered half only.
- Which events a burst drops from `ras_` cannot be told at the pins, because
  `ras_` carries no sequence. The bench checks the count, that each link
  shows at least its first 7 events and at most 4 once its last event has
  been raised, and that no event is shown twice. It takes the cycle of the
  last raise from the first event shown, because the interface gives no
  latency from the retire pins to `ras_`.
- Some seq bits of the RAS sources are never seen in ERR_INFO by any bench
  run (all of core B's retire ingest, bits of core A's ingest, both verdicts
  and the recovery sequencer); tb/README.rst lists them.
- The timing models agree with the netlist per port group, not at every
  port: at `b_rst_data[124]` the slow model's clock-to-output lies 14.5 ps
  under the netlist's (run 25), just over 2% of the period. The integration
  notes say so.
- The written SDCs choose one reference pin a clock for both corners, while
  the sign-off chooses one a corner on its own extraction; the read-back's
  largest gap to the sign-off is 13.4 ps, on the hclk-to-clk bound (run 25).
- No local `.ci/run` of the release commit was made; its parts ran one by
  one (run record "Release 1.3, run 25").

## Earlier releases

Release 1.2 is commit e6f7cf7, signed off by run 23 except for its starting
utilization of 0.6280, which release 1.3 mends. Release 1.1 is commit
66d2b73, signed off by run 20. It added the ERR_COUNT clear as a functional
ECO on release 1.0.1's routed layout. Its patch, ECO stage, make rules and
sign-off configuration stay in `eco/` and `signoff/vidalia_rcu_eco.toml`,
outside the build and CI: they run at commit 80309f7, where `make signoff`
rebuilds release 1.0.1's database and applies the ECO. Release 1.2 and later
carry that function in `rtl/` and are laid out anew.

Release 1.0.1 is commit a302ce7, signed off by run 18; release 1.0 was commit
f680249, signed off by run 17.

## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the flow gate on its test cases, the sign-off command's lock, design,
bench, mutant and coverage checks, and the flow at full size through the
timing ECO (`6_final`), with the slack of both routed stages on their own
extracted parasitics. On that build it runs the early constraint check on
the placed design, the floorplan and scan check, the scan shift simulation
through all 24 chains of the final netlist and the equivalence proof of the
final netlist against the RTL (`CI_STAGE`). Last, the flow gate judges the
routed stage and the timing ECO stage. Negative setup or hold slack at SS or
FF in either mode, or a router DRC violation, fails CI unless
`signoff/pending` lists it ("Project checks", section Flow gate). The
flow through the final stage's timing took about 6 minutes on 8 threads.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final` | one stage of the flow each; every stage saves its database under `build/flow/` and restarts from the one before |
| `make route-timing`, `final-timing` | slack of the routed and the final stage on their own extracted parasitics, both modes at SS and FF |
| `make gds`, `ir`, `final-picture` | GDS merged with the cell layouts, static IR drop, layout pictures |
| `make route-gate`, `final-gate`, `gate-cases` | the flow gate on the routed or the final stage, and on its test cases |
| `make views` | hand-off views in `build/views/` ("Vidalia-RCU integration notes"), each checked as it is written |
| `make readback` | the views read back in fresh tool sessions against the sign-off run, the netlist, the pin orders and the shift simulation |
| `make congestion-picture` | gcells over capacity at global route, over the die and macros |
| `make bench`, `mutants`, `coverage` | the testbench, mutants and coverage through the sign-off command |
| `make checks` | the project's own checks (scripts/README.rst) |
| `make equiv` | equivalence of the final netlist (or `EQUIV_STAGE`) with the RTL |
| `make model` | the Murphi protocol models, outside CI |
| `make signoff` | the release from a clean checkout: every stage and the views, the flow gate on both routed stages, the whole sign-off with the release bars, the own checks and the read-back |

`build/` is a local link to a folder outside the checkout, so CI and release
runs start empty. Runs are recorded in [runs/](runs/README.rst).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/vidalia_rcu.toml`
  with the specification's locked limits `signoff/vidalia_rcu.limits.toml`
  (`signoff/vidalia_rcu_eco.toml` is release 1.1's, used at commit 80309f7);
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
- OpenROAD (pictures, own checks), KLayout (GDS merge), Verilator (lint) and
  Debian's `rumur` (protocol models), and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.3, one module per file; `rtl/macros/` the behavioral models of the three SRAM macros |
| `eco/` | release 1.1's ECO (patch, ECO stage, make rules), outside the build and CI; it runs at commit 80309f7 |
| `tb/`, `model/` | self-checking testbench and its transaction-level reference model; `model/murphi/` the protocol models |
| `tests/cases/` | directed scenarios from the protocol models and the plan's second review; `faults/` the release faults of the own checks and of the bench; `flow_gate/` the flow gate's bad inputs |
| `constraints/` | SDC of the func, shift and mbist modes |
| `flow/` | the layout flow, one Tcl file per stage, and the pin-order files |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence driver |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/`, `runs/` | specification and run records |
