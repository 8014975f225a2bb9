Testbench, coverage and mutants
===============================

Runs: ``signoff run signoff/vidalia_rcu.toml --only lock,design,bench``
(build/signoff/bench0, on commit df6fa4b; build/signoff/mut1 with mutants, on
commit b8f7ee6) and ``--only coverage`` (build/signoff/tb2_coverage, on the
RTL just before b8f7ee6, every run with ``+known_miss_ok``).

The first sign-off bench run found two design faults, which the RTL then
fixed at their cause:

.. code-block:: text

   fail run/test=limits: BENCH FAIL cycle 2616: pair 3: 116 log writes kept in a ring of 128
   fail run/test=resets: BENCH FAIL cycle 443: core A: retire credit for thread 3 while its clear is asserted
   figures: bench_verify_rate=7.837 ... bench_checkpoint_rate=4

The log ring freed its entries in runs and let verified entries stay when the
verified sequence stopped inside a run; each ring now also frees single
entries from its head. The credit registers had no reset. The workload's
verify rate of 7.837 came from checkpoint reservations that were counted a
cycle late and shared between pairs one owner at a time; the lane queues were
reworked and grown to 13 entries. The protocol models' rules, the clear
timing and the region registers followed (commits 6f10749 and b8f7ee6).

======================  ===========  ===========
figure                  first run    mut1
======================  ===========  ===========
bench runs passing      12 of 14     15 of 15
bench_verify_rate       7.837        8.000
bench_checkpoint_rate   4.000        4.000
verdict latency         6            6
mbist_cycles            5,133        5,133
======================  ===========  ===========

Coverage reached 99.1% of lines (1,513 of 1,526) and 98.1% of branches (458
of 467), and the same on the frozen RTL with the final bench, where every run
passes without leave (build/signoff/rel_coverage: 99.283% of lines and 98.287% of branches). Not reached: a group longer than ``LANES`` (impossible at 8 lanes),
the reset synchronizer's test bypass, an MBIST failure in an undo-log macro,
a full RAS event queue, drained answers of two pairs in one cycle and a
recovery abandoned during replay or restore.

The mutant check caught 21 of 30 mutants over all modules (the bar is 26) and
14 of 20 in control logic (the bar is 14). The survivors are in
build/signoff/mut1/mutants/mutants.csv; among them a lane-written bit of the
slack, the drop of core B's records while pair 2 is cleared, the inverse
MBIST background of one undo-log macro, a constant in the verdict's halted
flag, the RAS queue pointers and a clock gate's test enable (seen only with
``tst_mode`` high, now held at 0 in the functional comparison).

Better tests followed (build/signoff/tb3_mutants, same RTL): pairs leading on
core B with a region filled by register writes while the trailing thread
waits, a recovery in direction BA beside a running pair, trailing-thread log
writes of two pairs on each log port, wrapped bank tickets with an idle
lane, and a stuck-at-0 cell that only the inverse MBIST background exposes.

.. code-block:: text

   mutants pass: all 93.333 % (at least 85), 28 of 30 caught (1 set aside)
                 control 80 % (at least 70), 16 of 20 caught (1 proved equivalent)

Still surviving after those tests: the drop of core B's thread-2 records in
the first cycle of a clear raised by a disable, a head-select write address
bit of slack BA, and four control mutants (95, 96, 97, 109).

Two more scenarios followed (build/signoff/mutants of the branch tb-mutants,
same RTL). The limits run disables and enables pair 3, which leads on core
B, while its log ring holds entries of sequence numbers 3,000 to 3,900. A
ring head that keeps its place through the ring reset then frees the new
entries early, and mutant 95 fails at rest:

.. code-block:: text

   fail run/test=limits: BENCH FAIL cycle 7687: pair 3 at rest: leading thread holds 921 log credits, ring has 128

The protocol run stalls trailing threads in direction BA, with one pair of
each couple writing registers from lanes 0 to 5 only, and brings the pairs
to rest before they recover. That catches mutant 109 (a start lane of slack
BA stuck), whose stalled pair held 66 credits instead of 80.

======================  ===========  ===========
figure                  tb3_mutants  tb-mutants
======================  ===========  ===========
mutants caught, all     28 of 30     28 of 30
mutants caught, control 16 of 20     18 of 20
bench_verify_rate       8.000        8.000
bench_checkpoint_rate   4.000        4.000
verdict latency         6            6
mbist_cycles            5,133        5,133
======================  ===========  ===========

The bench run (build/signoff/bench of the branch) passed all 12 runs in
about 16 s of run time together. Still surviving: mutants 4, 20, 96 and
97, with the reasons in the testbench README, section Surviving mutants.
Mutant 96 changes a reset value that is always overwritten before it is
read, but the equivalence proof did not finish in time.

Not run: the bench on the synthesized and final netlists (gatesim).
