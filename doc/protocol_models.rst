Protocol models
===============

The retire credit link, the in-order verify of each pair and recovery with
log replay are checked exhaustively in two Murphi models before and beside
the RTL. The message model (``model/murphi/rcu_messages.m``) holds the
messages between both cores and the unit as atomic events, with the cores
behaving as the interface lets them. The pipeline model
(``model/murphi/rcu_pipeline.m``) holds the verify pipeline cycle by cycle,
with its tables and the one bypass that the specification states. Both are
checked by rumur, an explicit-state Murphi checker from Debian's package
``rumur``.

Each model is cut down to the smallest size at which requests still
collide. Every rule that a model depends on and that the interface must
state is listed under `Rules for the specification`_, and every failure the
models found is listed under `Counterexamples`_, each with the directed test
case that repeats it.

Running the models
------------------

Run both models with::

    make model

which calls ``model/murphi/run_models.sh``. The script generates the C
verifier with rumur, compiles it with ``gcc -O2 -mcx16``, runs it on four
threads with a limit of 300 s and prints one line per model. It exits with a
non-zero status on any error, deadlock, time-out, missing tool or missing
result line. Generated C, binaries and logs go to ``build/murphi``, and the
log of a failing model holds its counterexample trace. The environment
variable ``MODEL_TIME_LIMIT`` sets another limit in seconds.

You can run one model by name and set any numeric constant of a model in the
build copy with ``-D``::

    model/murphi/run_models.sh -D HOLD_RULE=0 rcu_messages

Each model has rule switches whose committed value is the specification's
rule. Setting a switch to 0 brings back the earlier rule, and the model then
fails with the counterexample described below. This is also how the script
is seen to fail:

.. code-block:: text

    rcu_messages: HOLD_RULE = 0
    rcu_messages: generating the verifier
    rcu_messages: compiling
    rcu_messages: checking on 4 threads, limit 300 s
    FAIL rcu_messages: memory after replay differs from the verified execution (948 states, 2016 rules fired in 0s, trace in build/murphi/rcu_messages.log)
    model check failed

The script then exits with status 1.

Results with the committed rules, on four threads of the 15-core machine
while other jobs ran:

============  ==========  ============  ========
model         states      rules fired   time
============  ==========  ============  ========
rcu_messages     923,145     3,911,289     9 s
rcu_pipeline   1,494,384     3,357,104    23 s
============  ==========  ============  ========

Both models leave every idle field undefined (an empty slack entry, a free
log or queue entry, an empty pipeline stage), so that states differing only
in dead data are one state.

Message model
-------------

Contents
~~~~~~~~

Both pairs lead on core A, so that they share direction AB with its
checkpoint queue, verdict slot, replay port and recovery sequencer, and
they share one memory word.

==================  ==========================================================
part                modelled as
==================  ==========================================================
leading thread      Retires records with retire credits. Its store queue
                    drains late, one store at a time, with a log credit.
L2 of core A        Drains stores to memory and writes the undo log. Holds a
                    store to a word while another pair's drained store there
                    is unverified.
trailing thread     Retires records with trailing credits. Any record can
                    differ from its twin. Pair 0's trailing thread can stop
                    for good at any point.
slack               One entry per record position, written by the leading
                    record and freed by the trailing read.
verdict             In order per pair. A differing record gives a mismatch
                    at verified + 1 and asserts the pair's clears.
credits             Retire credits to both threads and log credits to the
                    leading thread, returned in the unit's next step.
checkpoint queue    One FIFO per lane with reservations at the trailing
                    credit, one common and one guaranteed entry per pair in
                    each lane.
checkpoint banks    One per register, writing lane heads at any time.
undo log            One ring per pair, with drop and free by the verified
                    sequence.
recovery            Flush and drained, checkpoint wait, replay newest first,
                    restore and restart, one pair at a time.
==================  ==========================================================

The program of both pairs is eight records long: register writes at
sequences 0, 1, 5 and 6 (registers 0, 1, 0, 1, so each register is written
from both lanes), a store to the pair's own word at 2, stores to the common
word at 3 and 7, and a record without result at 4. Each pair starts verified
through 5 and is done when it is verified through 3 after the sequence has
wrapped once.

Size
~~~~

Two pairs, two lanes and a slack region of two rows (four entries) per pair.
Four entries are the smallest region in which a leading thread can hold two
register writes of one lane unverified, which is what makes the two pairs
contend for the common queue entry, and in which slack rows are reused
within the run. The sequence space is 8: the leading thread can run four
records ahead of the verified sequence (the region) and an undrained store
can lie up to three records behind it (the core rule, scaled to half the
space), and 8 is the smallest space in which both fit the signed compare.
The log ring has two entries per pair, so that it fills, and the queue has
three entries per lane, one common and one guaranteed per pair.

Checks
~~~~~~

=================  ===========================================================
kind               check
=================  ===========================================================
ownership          No slack entry is written before its trailing twin read
                   it, and no trailing record is read without its leading
                   twin. No log entry is written into a full ring. No core
                   holds a retire or log credit while its clear is asserted.
                   Credits held, credits owed and entries in use add up to
                   the region, the ring and the credited records.
                   Reservations never exceed a lane of the queue.
data               After each replay every memory word equals the verified
                   execution's word (drain order with the abandoned stores
                   removed). Every restored register equals the program's
                   value at the verified sequence. Both cores restart at
                   verified + 1.
order              Verdicts come at verified + 1 in sequence. Replay is
                   newest first and never of a verified store. Checkpoint
                   writes of one register are in sequence order.
messages           A log write after the log clear, a verified register
                   write without a reservation, a recovery that leaves a
                   store to drain and too many credits at a core are errors.
progress           A state in which nothing can happen is a deadlock unless
                   every pair is done, or is pair 0 with its trailing thread
                   stopped, or is pair 1 waiting for a word that pair 0
                   holds.
=================  ===========================================================

Progress is checked as a deadlock because every pair has a finite program:
a pair that can no longer finish leaves the model, sooner or later, in a
state where nothing moves. rumur's own liveness check, tried on an earlier
version of the model, had not finished after 500 s and is not used.

Left out
~~~~~~~~

Pairs leading on core B (the same rules, mirrored), disabling and enabling
a pair, the start phase and its unrecoverable recovery, the restore parity
error, parity and protocol poison (a differing record stands for all of
them), replay back-pressure on ``X_rpl_ready``, MBIST and resets. Links and
credit returns take no time, so the one-cycle turnaround and records in
flight when a clear rises are covered by the pipeline model instead.
Memory values are tags of the writing pair and sequence, which repeat once
the sequence wraps.

Pipeline model
--------------

Contents
~~~~~~~~

One rule is one clock cycle. Its arguments are what the cores drive on the
pins in that cycle: a leading group of one or two records of either pair
or none, a trailing group of one or two records of either pair or none,
and whether the trailing group differs from its twin. The cores spend
credits, see the credit, verdict and clear pins one cycle late, stop a pair
in the cycle after its mismatch verdict and restart it when its clear falls.

=====  ==========================================================
edge   register (trailing group on the pins in cycle n)
=====  ==========================================================
n+1    ingest: pair, first sequence from the unit's own count
n+2    slack read address, leading write registers
n+3    slack read data, leading write into the slack
n+4    compare register
n+5    lane result, with the pair's verified sequence and halted
       flag read from the per-pair table or bypassed from the merge
n+6    verdict, per-pair table written
n+7    clear of a pair whose verdict was a mismatch
=====  ==========================================================

The tables are the slack entries, expected leading and trailing sequences,
the credit pointer, leading credits owed, verified sequence, halted flag,
clear and its age, reservations and queued writes per lane and pair, and
the credit output registers. A reference beside the pipeline judges every
trailing group in order when it reaches the pins and carries its verdict
down the pipeline.

Size
~~~~

Two pairs and two lanes, but a slack region of one row (two entries) and a
sequence space of 4. With two rows and a space of 8 the model passed 36
million states in 300 s without finishing. The pipeline's own hazards need
only two groups of one pair in consecutive cycles, a mismatch and a
restart, which one row gives, and the sequence still wraps. Row reuse and
the wider window stay covered by the message model.

The checkpoint banks write every lane head each cycle. With ``BANK_STALL``
set to 1 a bank may also be busy in any cycle, which lets queued writes
linger. That run reached more than 15 million states in 290 s without
finishing, so it is used only to find single counterexamples.

Checks
~~~~~~

- Every verdict equals the in-order reference's verdict for the same group
  (valid, pair, sequence, mismatch), including no verdict for a group the
  reference drops.
- The verdict of a group on the pins in cycle n is in cycle n+6, so the
  latency is exactly 6.
- A good verdict's sequence continues the verified sequence.
- Reservations never exceed the checkpoint queue of a lane.
- No trailing read before its leading twin was written, no slack write over
  an unread entry, no read and write of one entry at one edge, and no core
  holding more credits than its region.
- A pair restarts at the reference's verified sequence + 1.

Left out
~~~~~~~~

The log and replay, memory, checkpoint contents and bank order (all in the
message model), groups of more than two records, parity and protocol
poison, the second direction, and recoveries longer than the shortest one
(a longer clear only waits).

Rules for the specification
---------------------------

The models pass with the rules below. Rules 1, 2, 7 and the first sentence
of rule 3 are already in the interface and are confirmed. Rule 4 is in the
plan and belongs in the interface as well. Rule 5 replaces the interface's
statement that waiting recoveries run in the order of their verdicts. The
others are new or made precise by the models and must be carried into the
interface.

1. ``X_log_clear`` of the leading thread rises only after ``X_log_drained``.
   Until then the unit accepts the pair's log writes and returns their
   credits, also for writes it drops as verified.
2. A leading thread stops retiring before it is 2,048 records past its
   oldest undrained store.
3. The L2 holds another thread's access to a word until the store drained
   there is verified. The hold of a store that a recovery abandons ends
   when that pair's replay is done (the first ``X_rst_valid`` beat of the
   pair).
4. Each pair has a guaranteed checkpoint queue entry in every lane, and a
   pair's unused reservations are released when its clear rises.
5. ``X_log_flush`` is asserted for a pair as soon as its mismatch verdict
   is out, for every pair at once. The exclusive recovery steps (checkpoint
   wait, replay, restore and release) run one pair at a time in the order
   in which ``X_log_drained`` arrives.
6. A checkpoint bank writes a lane head only while no older write of the
   same pair and register waits in another lane. Writes of one pair to one
   register therefore reach the bank in sequence order.
7. The core takes ``X_log_flush`` by dropping its undrained stores from r
   on and draining the rest. A store from r on that drained before the
   core saw the flush is logged and replayed like any other.
8. The pair's verified sequence and halted flag are read into the lane
   result register (edge n+5) and written with the verdict (edge n+6).
   When the group ahead of it in the merge belongs to the same pair and
   yields a verdict, the lane result register takes that verdict's new
   verified sequence and halted flag instead of the table.
9. Only a group that yields a verdict writes its pair's verified sequence
   and halted flag. A dropped group writes nothing.
10. A pair's clear rises in the cycle after its mismatch verdict is on the
    pins and stays asserted for at least 4 cycles. The halted flag stays
    set while the clear is asserted and falls with it.
11. A pair's records already past the ingest when its clear rises are
    dropped at the slack write, return no leading credit at the read and
    are dropped at the merge by the halted flag.
12. Within one cycle the reservation logic of a lane serves the pairs in a
    fixed order, and each pair's check of the common part counts the
    reservations granted to the pairs before it in that cycle.

Note that the hold rule makes pairs that share a word one failure domain.
When pair 0's trailing thread stops for good while pair 0 holds a common
word, pair 1 stops at its next store to that word, and a recovery of pair 1
then waits for ``X_log_drained`` for ever. Nothing in the unit can end this
wait. The model excuses pair 1 in that state, and the system needs a core
watchdog for a trailing thread that stops.

Counterexamples
---------------

Each row gives the setting that brings back the earlier rule, the check that
failed and the number of states explored when it failed. That number varies
a little from run to run with the order in which the four threads work. The
traces are short, and the test cases in ``tests/cases`` repeat them at full
size.

.. list-table::
   :header-rows: 1

   * - ``-D`` setting
     - failed check
     - states
     - test case
   * - ``LOG_CLEAR_AT_DRAINED=0``
     - deadlock
     - 21,494
     - recovery_verified_store_drains_late
   * - ``WINDOW_RULE=0``
     - deadlock
     - 266,398
     - late_drain_across_wrap
   * - ``HOLD_RULE=0``
     - memory after replay differs from the verified execution
     - 948
     - common_word_rollback
   * - ``GUARANTEED=0 -D QDEPTH=2``
     - deadlock
     - 21,462
     - stalled_trailing_thread_reservations
   * - ``EARLY_FLUSH=0``
     - deadlock
     - 13,343
     - recovery_order_common_word
   * - ``BANK_ORDER=0``
     - checkpoint write passes an older write of the same register
     - 28,237
     - checkpoint_bank_order
   * - ``BYPASS=0``
     - verdict out of order
     - 11,843
     - consecutive_groups_bypass
   * - ``HALT_HOLD=0``
     - verdict out of order
     - 130,555
     - straggler_group_after_mismatch
   * - ``STAGE_GATE=0``
     - core holds more trailing credits than its slack region
     - 630,844
     - stale_slack_write_after_clear
   * - ``MIN_CLEAR=2``
     - verdict for a group the reference drops
     - 35,236
     - clear_minimum_length
   * - ``RESERVE_CHAIN=0 -D BANK_STALL=1``
     - reservations fit the checkpoint queue
     - 10,459,984
     - reservation_same_cycle
   * - none
     - no verdict six cycles after the group
     - 964,615
     - dropped_group_writeback

The first six are message model runs, the rest pipeline model runs. The
``RESERVE_CHAIN`` run took 275 s, close to the script's limit, and was made
with the same verifier options outside the script. The dropped group was
found in an earlier revision of the pipeline model, before the rule had a
switch.

Log clear during the whole recovery (rule 1)
    Pair 0 is verified through 7 with store 7 still in the store queue.
    Record 0 mismatches, the log clear zeroes A's log credits, and store 7
    cannot drain, so ``X_log_drained`` never comes. Pair 1's recovery
    queues behind and both pairs stop. This is the second plan review's
    case 1. Fix: rule 1.

Late drain across the wrap (rule 2)
    Without the core rule, pair 0's store 7 drains after its verified
    sequence has wrapped to 3, four records (half the space) past it. Its
    log write compares as ahead of the verified sequence, so it is kept. It
    blocks the ring and holds the common word, and pair 1's recovery then
    waits for ever to drain its own verified store to that word. A mismatch
    of pair 0 in place of the wait would have replayed a verified store.
    This is the review's case 2. Fix: rule 2.

Common word without the hold (rule 3)
    Pair 1's unverified store 7 drains to the common word, then pair 0's
    verified store 7 drains over it. Pair 1 mismatches at 7 and its replay
    writes the prior word (the initial value) back, so pair 0's verified
    store is lost. This is the review's case 3. Fix: rule 3.

Stalled trailing thread and a common queue (rule 4)
    Without guaranteed entries and with two queue entries per lane, pair
    0's trailing thread stops while holding a reservation in each lane.
    Pair 1's next register-write credit cannot reserve and pair 1 stops with
    the queue empty. This is the review's case 5. Fix: rule 4.

Recoveries in arrival order around a held word (rule 5)
    Pair 0's unverified store 7 holds the common word, and pair 1's verified
    store 7 waits behind it in the L2. Pair 1 mismatches first and its
    recovery waits for ``X_log_drained``, which needs its store 7 to drain.
    Pair 0 then mismatches at 7, and its recovery, which would release the
    word, queues behind pair 1. Nothing moves. Fix: rule 5. A pair that
    waits to drain a verified store holds no word itself (its later stores
    are undrained), so the pair it waits for always answers drained at once.

Oldest lane head per bank (rule 6)
    Lane 0 holds pair 0's write of register 0, then pair 1's writes 6
    (register 1) and 0. Lane 1 holds pair 1's write 1 (register 1). Bank 1
    sees only one head that wants it, pair 1's write 1, and writes it.
    Pair 1's older write 6 of the same register follows and leaves the
    checkpoint with the older value. Any choice among lane heads has this
    failure. Fix: rule 6.

No bypass (rule 8)
    Pair 0 sends records 0 and 1 in consecutive cycles. The second group
    reads the verified sequence at edge n+6, the same edge at which the
    first writes it, and sees the old value, so its verdict does not follow
    the first. Fix: the bypass of rule 8.

Halted flag cleared by the clear (rule 10)
    Pair 0's group in cycle n mismatches. Core B sends another pair 0 group
    in cycle n+6, before it sees the verdict. The clear rises in cycle n+7
    and reset the halted flag, so that group reached the merge unhalted
    and got a verdict. Fix: the halted flag stays set while the clear is
    asserted.

Leading write after the clear (rule 11)
    A pair 0 leading group ingested just before the clear rose wrote the
    slack after the clear had emptied the region. After the restart the
    stale entry was credited to the trailing thread as well, and core B
    held more trailing credits than the region has entries. Fix: rule 11.

Clear of three cycles (rule 10)
    With the clear released three cycles after it rose, the trailing group
    of cycle n+6 read the per-pair state after the release and got a
    verdict. Four cycles are the least with which it still reads the halted
    flag set.

Reservations in one cycle (rule 12)
    Each pair holds one entry in lane 0 and the common entry is free. In one
    cycle both pairs get a register-write credit for lane 0, each sees the
    common part not full, and the lane ends with four holds for three
    entries. Fix: rule 12.

Dropped group writing back (rule 9)
    A trailing group of cycle n+6 behind a mismatch is dropped at the merge,
    but wrote back the halted flag it had read before the release. The
    restarted pair then had every group dropped and made no progress, and the
    reference's next verdict was missing. Fix: rule 9.

The test case ``ahb_address_phase_in_reset`` covers the second plan review's
case 4, which is outside both models.
