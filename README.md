# Vidalia-RCU

Vidalia-RCU is the redundant-thread checker and recovery unit of one core pair
of a fault-tolerant server processor. Each program runs twice, leading on one
core and trailing on the other. The unit compares every trailing retire record
with its leading twin, sends a verdict to both cores, keeps the last verified
registers in a checkpoint and the prior word of every drained leading store in
an undo log, and on a mismatch rolls memory back and restores both cores to the
last verified point. It is one flat ASAP7 block at 1.4 GHz (`clk`, 714 ps) with
a 500 MHz AHB-Lite slave (`hclk`), 28 SRAM macros and, at `LANES` = 4, about
90,000 cells after synthesis (89,973 in the sign-off size check of run 20).

![Placed and routed layout](doc/layout.png)

The picture is the final layout of release 1.1 (run 19; run 20 rebuilt it byte for byte), drawn by
`flow/picture.tcl` and reduced by `make doc/layout.png`. Release 1.1 is
release 1.0.1's layout with 54 cells added by a functional ECO (section
"Release 1.1").

The specification is in [doc/plan.rst](doc/plan.rst) (design, budgets,
floorplan, the release 1.1 ECO) and [doc/interface.rst](doc/interface.rst)
(ports, registers, protocol). [doc/design_review.rst](doc/design_review.rst)
keeps the plan's reviews, and [doc/protocol_models.rst](doc/protocol_models.rst)
the protocol models.

**Status: signed off, release 1.1.** The release run (run 20) rebuilt
release 1.0.1's database from a fresh clone of commit 66d2b73 with an empty
build folder, found its final DEF and netlist equal to release 1.0.1's (md5
f65c4076 and 0b106e90), applied the ECO and built the views, and `make
signoff` ended on 2026-12-23 with SIGNOFF PASS under the release bars
(`signoff run signoff/vidalia_rcu_eco.toml --release -j 8`, 31 checks
passed, 9 release faults caught, record within 2% of `runs/signoff.csv`),
every own check passing on the ECO's layout and the read-back of its views
passing all five reads. The run record is "Release 1.1, run 20".
`signoff/pending` is empty. Release 1.0.1 stays signed off by run 18.

## Targets and measured results

All figures are from run 20 (commit 66d2b73, the release run's folder
`build/eco/signoff/whole`, its own checks and its read-back
`build/eco/readback`); run 19 gave the same figures group by group. "Own" marks a script of the project
(scripts/README.rst). Runs are in [runs/](runs/README.rst).

| target (specification) | measured | source | state |
|---|---|---|---|
| clk 714 ps, setup at SS, all modes | worst +16.7 ps (`b_ret_rec[83]` to `u_ingest_b.parity_error_q[0]`); hclk-to-clk bound +78.4 ps | sign-off slack 54 of 54 | met |
| hold at FF, all modes | worst +7.1 ps | sign-off slack | met |
| uncertainties, 5% OCV, port budgets, constraints, exceptions | sdc 30 of 30, constrained 26 of 26, exceptions 3 of 3 (17 exceptions over 5,226 endpoints), clocks 24 of 24 | sign-off | met |
| insertion delay at most 380 ps, skew at most 60 ps | 297.4 ps and 47.1 ps at SS, 195.7 ps and 31.9 ps at FF | own `make eco-checks` on the run's parasitics | met |
| slew, capacitance, port buffers | 0 pins over | sign-off electrical 19 of 19 | met |
| SLVT at most 28% of cells | 7.94% of 118,306 cells | own | met |
| outline 1.5:1 at 62%, frozen die of at most 47,787 um2 | 0.6201, aspect 1.5012, die 47,787 um2 | own floorplan check; sign-off goals 10 of 10 | met |
| pins on M4 to M7 in the agreed order, signals up to M7, pin channels | 3,393 pins in order; 0 nets above M7; channels 0.601 to 0.632 | own pins and floorplan checks | met |
| static IR drop at most 3% per rail | 2.35% VDD, 2.37% VSS with every macro at or above its specified power | sign-off ir | met |
| routing, DRC, LVS | router 0 violations; routing 6 of 6, drc 3 of 3, lvs 7 of 7 | sign-off | met |
| collars: one gate on inputs, none on read data | 28 of 28 macros | own | met |
| 24 scan chains within 5%, shift simulation | 1,111 to 1,112 flops (chain 13 now 1,112); all 24 chains shift on the ECO netlist | own | met |
| no control output unknown after reset | 27 of 27 outputs | own four-state simulation of the patched RTL | met |
| MBIST of 28 macros under 50,000 cycles | 5,133 cycles | bench, gatesim 24 of 24 | met |
| 4 records verified a cycle | 4.000 | `bench_verify_rate` | met |
| 4 checkpoint writes a cycle | 4.000 | `bench_checkpoint_rate` | met |
| verdict within 6 cycles | 6 | `bench_verdict_latency` | met |
| about 85,000 cells after synthesis, the planned four-lane size, barred at 1.5 times that (127,500). The requirements estimate about 51,000 at four lanes, which the design exceeds by about 76% because the checkpoint write queues and the ingest port registers do not shrink with the lanes | 89,973 (size check: 89,751 without buffers and ties) | sign-off size | met |
| ECO changes no start cell, at most 75 cells added and 10 removed, at most 1,000 nets rerouted | 0 moved, 0 resized, 54 added, 0 removed, 113 nets rerouted; ports, pins, pin order, outline, placement and clock tree kept (the new register excepted) | sign-off frozen 7 of 7 and goals | met |
| equivalence, ECO netlist to the resynthesized patched RTL | equiv 6 of 6, rtl 7 of 7; own `make eco-equiv` PASS in 24 s | sign-off and own | met |
| clock-domain crossings | 10 of 10 | sign-off crossings | met |
| coverage 90% of lines and branches | 99.48% and 98.94% | sign-off coverage | met |
| mutants 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants | met |
| each own check and the release 1.1 bench fail on a bad input | 9 of 9 release faults caught | sign-off faults | met |
| written SDCs give the sign-off's worst setup and hold, every mode, SS and FF, within 2% (14.3 ps) | within 9.3 ps (hclk-to-clk setup at SS: +69.1 against +78.4 ps; func setup +12.4 against +16.7 ps) | own `make eco-readback`, timing (`runs/20_readback_summary.txt`) | met |
| timing models agree with the netlist per port group within 2% of the period | within 9.4 ps (RAS clock-to-output at SS); every group row | own `make eco-readback`, liberty | met |
| abstract pins, chain file, GDS read back | 3,393 pins in order; 24 chain lengths equal the simulation's; top cell, die and 28 SRAM instances | own `make eco-readback` | met |

The sign-off size check compares the synthesized count with the
specification's `cells` setting of 170,000, twice the planned 85,000, and
allows 1.5 times that setting ("Vidalia-RCU plan", section Area).

### Open items

- The routed stage misses setup at SS on its own extracted parasitics, which
  the timing ECO then repairs, so CI fails in `make route-gate` until the
  routing stage meets it. Release 1.0.1's routed stage reads -7.0 ps in MBIST
  mode, and a build of this tree -4.5 ps in functional and -16.6 ps in MBIST
  mode. The final stage passes every item of the gate in both.
- Mutant survivors 31, 94 and 95 are argued equivalent at the ports in
  tb/README.rst; the release 1.1 bench leaves the same three.
- The testbench cannot see the clk cycle in which the count clear acts, which
  lies inside the register crossing. Only the assertion `a_count_clear` in
  `rcu_ras` checks that an event of that cycle counts 1, and mutants run
  without assertions, so a mutant of that term would survive if drawn (none
  was). The model accepts either order for events from the write's data phase
  to its response, a little wider than the crossing, and infers a repeated
  clear after an hclk reset from the count rather than observing it.
- The bench saturates the recovered half only; the uncorrectable half's clear
  is checked through one class 5 event, which exists only below eight lanes.
  The bench keeps at most three unreported events per core in its flood of
  log writes, which rests on the RAS queue depth of four in the RTL; the
  specification does not state that depth.
- The proof of the ECO's netlist against release 1.0.1's RTL, kept as a check
  that the proof can fail, ends without a proof (the checker's exit 2), not
  with a counterexample.
- The timing models agree with the netlist per port group, not at every
  port: at single ports the slow model's clock-to-output lay up to 14.8 ps
  under the netlist's in release 1.0.1 (`b_rst_data[80]`, run 18), just over
  2% of the period. The integration notes say so.
- The written SDCs choose one reference pin a clock for both corners, while
  the sign-off chooses one a corner on its own extraction. The read-back's
  largest gap to the sign-off is 9.3 ps on the hclk-to-clk bound and 4.3 ps
  on func setup at SS (run 20), against 3.6 ps in release 1.0.1.
- `flow/view_model_derate.py` and `flow/pins/order.tcl` of the frozen flow
  had their opening comments moved beside their steps after release 1.0.1;
  no code or output changed, and the frozen build's checksums are unchanged.

## Release 1.1

Release 1.1 is commit 66d2b73, signed off by run 20. It adds a clear
of ERR_COUNT as a functional ECO on release 1.0.1's routed layout
("Vidalia-RCU plan", section "Release 1.1 ECO"). For the integrator:

- ID reads 0x5243_0002. A write of any value to ERR_COUNT (0x38) clears both
  halves and gets OKAY, where release 1.0.1 answered ERROR. ERR_CLEAR is
  unchanged ("Vidalia-RCU interface", section Errors).
- Scan chain 13 ends on the new register `u_regs.count_clear$_SDFF_PP0_` and
  holds 1,112 flops, non-inverting, where it held 1,111, inverting. Scan
  patterns made for release 1.0.1 do not fit: make them again from the new
  chain file.
- Ports, pin shapes and orders, outline, macro placement, clocks, modes,
  MBIST and the timing budgets are release 1.0.1's; the sign-off's frozen
  check found no change to them, and no start cell moved, was resized or
  removed.

From a clean checkout, `make signoff` rebuilds release 1.0.1's database, checks that its final DEF
and netlist keep their checksums (f65c4076 and 0b106e90), applies the ECO,
builds the views of release 1.1 into `build/eco/views/`, signs them off with
`signoff/vidalia_rcu_eco.toml` under the release bars, and runs the own
checks and the read-back on the ECO's layout. Every view changed except the
pin orders and the collar records:

| view | file | release 1.1 |
|---|---|---|
| layout, SRAM macros as named empty cells | `vidalia_rcu.gds` | changed (54 cells, 113 nets) |
| abstract | `vidalia_rcu.lef` | changed (obstructions over the new cells) |
| timing models at SS and FF, derate on every arc | `vidalia_rcu_slow.lib`, `vidalia_rcu_fast.lib` | changed |
| scan-inserted netlist | `vidalia_rcu.v` | changed |
| parasitics at SS and FF | `vidalia_rcu_slow.spef`, `vidalia_rcu_fast.spef` | changed |
| constraints of each mode, standing alone | `vidalia_rcu_func.sdc`, `vidalia_rcu_shift.sdc`, `vidalia_rcu_mbist.sdc` | changed (hclk budgets count from `u_ahb.ahb_hrdata[19]$_DFFE_PP_/CLK`, the hclk register nearest the mean latency on the new parasitics) |
| pin orders | `pins/west.txt`, `pins/east.txt`, `pins/south.txt` | same |
| scan chain definitions | `vidalia_rcu.scan_chains` | changed (chain 13) |
| collar definitions | `vidalia_rcu.collars` | same records (the header names the ECO database) |

"Vidalia-RCU integration notes" describes each view and the file formats.

## Release 1.0.1

Release 1.0.1 is commit a302ce7, signed off by run 18 ("Release 1.0.1, run
18"); release 1.0 was commit f680249, signed off by run 17. The frozen
design's RTL, constraints, flow and synthesis script are unchanged since, so
`make gds views` still builds release 1.0.1's layout and views into
`build/flow/` and `build/views/`, and `make signoff-1.0.1` signs it off with
`signoff/vidalia_rcu.toml` under the release bars, with the own checks and the
read-back, as run 18 did.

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
flow through the final stage's timing took 6 minutes on 4 threads, the proof
23 s and the scan shift 2 s.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final` | one stage of the flow each; every stage saves its database under `build/flow/` and restarts from the one before |
| `make route-timing`, `final-timing` | slack of the routed and the final stage on their own extracted parasitics, both modes at SS and FF |
| `make gds`, `ir`, `final-picture` | GDS merged with the cell layouts, static IR drop, layout pictures |
| `make route-gate`, `final-gate`, `gate-cases` | the flow gate on the routed or the final stage, and on its test cases |
| `make views` | hand-off views in `build/views/` (section "Release 1.0.1"), each checked as it is written |
| `make readback` | the views read back in fresh tool sessions against the sign-off run, the netlist, the pin orders and the shift simulation |
| `make congestion-picture` | gcells over capacity at global route, over the die and macros |
| `make bench`, `mutants`, `coverage` | the testbench, mutants and coverage through the sign-off command |
| `make checks` | the project's own checks (scripts/README.rst) |
| `make equiv` | equivalence of the final netlist (or `EQUIV_STAGE`) with the RTL |
| `make eco-src`, `eco-synth` | the release 1.1 patch applied to a copy in `build/eco/src`, and that copy synthesized with the frozen script |
| `make eco`, `eco-views` | the ECO on the frozen final layout, with its GDS, slack, pictures and views in `build/eco/` |
| `make eco-equiv`, `eco-checks`, `eco-readback` | the ECO's netlist against the patched RTL, the own checks and the read-back on the ECO |
| `make eco-bench`, `eco-mutants`, `eco-coverage` | the patched copy's testbench, mutants and coverage |
| `make model` | the Murphi protocol models, outside CI |
| `make signoff` | release 1.1 from a clean checkout: release 1.0.1's database with its checksums, the ECO, its views, the whole sign-off of the ECO configuration with the release bars, the own checks and the read-back |
| `make signoff-1.0.1` | release 1.0.1: every stage and the views, the whole sign-off with the release bars, the own checks and the read-back |

`build/` is a local link to a folder outside the checkout, so CI and release
runs start empty. Runs are recorded in [runs/](runs/README.rst).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/vidalia_rcu.toml`
  (release 1.0.1) and `signoff/vidalia_rcu_eco.toml` (release 1.1), both with
  the specification's locked limits `signoff/vidalia_rcu.limits.toml`;
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
- OpenROAD (pictures, own checks), KLayout (GDS merge), Verilator (lint) and
  Debian's `rumur` (protocol models), and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0.1, one module per file; `rtl/macros/` the behavioral models of the three SRAM macros |
| `eco/` | release 1.1: the patch to the RTL, reference model and testbench, the ECO stage and its make rules |
| `tb/`, `model/` | self-checking testbench and its transaction-level reference model; `model/murphi/` the protocol models |
| `tests/cases/` | directed scenarios from the protocol models and the plan's second review; `faults/` the release faults of the own checks and of the release 1.1 bench |
| `constraints/` | SDC of the func, shift and mbist modes |
| `flow/` | the layout flow, one Tcl file per stage, and the pin-order files |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence driver |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/`, `runs/` | specification and run records |
