Vidalia-RCU interface
=====================

Vidalia-RCU checks the redundant threads of one core pair. Every program runs
twice, as a leading thread on one core and a trailing thread on the other, in
the chip-level redundant threading of "Detailed Design and Evaluation of
Redundant Multithreading Alternatives", sections 2 and 5. Input replication
stays in the cores, and the unit is the output comparator. Each core sends its
retired results as 128-bit records over a credit link. The unit holds the
leading records in a slack buffer, compares every trailing record with its
leading twin, and answers each trailing group with a verdict to both cores. It
keeps the last verified value of every register in a checkpoint and the prior
value of every drained leading store in an undo log. On a mismatch it rolls
memory back from the log, streams the checkpoint to both cores and restarts the
pair from the record after its last verified one.

This document gives what you see at the ports and registers of release 1.3.
The design behind them is described in "Vidalia-RCU plan".

Conventions
-----------

Both cores and the unit run on ``clk``. Cycle k is the clock period that begins
at rising edge k. A value that a register loads at edge k is on the pins in
cycle k, and a value on an input in cycle k is sampled at edge k+1.

Per-thread and per-pair vectors are packed with thread or pair t at the low
end, at bits [w*t+w-1 : w*t] for a field of w bits. Threads and pairs are
numbered 0 to 3.

Sequence numbers are 12 bits wide and wrap at 4,096. The unit orders two
sequences by their difference taken as a signed 12-bit number, so a before b
means that b - a, modulo 4,096, lies between 1 and 2,047.

A data output that comes with a valid (``X_vrd_tid``, ``X_vrd_seq`` and
``X_vrd_mismatch`` of a slot, the ``X_rst_`` fields, ``X_rpl_addr`` and
``X_rpl_data``, ``ras_class`` and ``ras_pair``) holds the value of its last
transfer while its valid is low. Before the first transfer after a
reset of its domain its value is undefined. ``ahb_hrdata`` holds the data of
the last read outside a read's data phase. An ERROR response leaves
``ahb_hrdata`` as it was.

Pairs and directions
--------------------

Pair p is thread p of core A together with thread p of core B. Bit
``lead_b[p]`` of the CTRL register selects where the pair leads:

.. list-table::
   :header-rows: 1

   * - lead_b[p]
     - leading thread
     - trailing thread
     - direction
     - verdict slot
   * - 0
     - core A, thread p
     - core B, thread p
     - AB
     - 0
   * - 1
     - core B, thread p
     - core A, thread p
     - BA
     - 1

Any mix of pairs can lead on either core. Every structure that the document
calls per direction exists once for AB and once for BA.

The unit has ``LANES`` check lanes per direction. The parameter accepts 4 to
8, and this design sets it to 4. Each direction therefore verifies up to four
records a cycle and holds 512 leading records in its slack, 128 rows of four
entries. The retire link keeps its eight record slots at every ``LANES``, so
the core ports are the same as at eight lanes.

Ports
-----

Core ports
~~~~~~~~~~

Each core X (``a`` for core A on the west edge, ``b`` for core B on the east
edge) has the ports below. Both cores receive the same verdicts and the same
restore beats.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 64

   * - port
     - width
     - dir
     - meaning
   * - X_ret_valid
     - 8
     - in
     - link slot valid, bit i for slot i
   * - X_ret_tid
     - 2
     - in
     - thread of the group
   * - X_ret_rec
     - 1024
     - in
     - eight record slots, slot i at [128i+127 : 128i]
   * - X_ret_par
     - 32
     - in
     - parity, four bits per record
   * - X_ret_crd
     - 16
     - out
     - retire credits returned in this cycle, 0 to 8 per thread
   * - X_ret_clear
     - 4
     - out
     - per thread, credits and unanswered records void
   * - X_vrd_valid
     - 2
     - out
     - verdict valid, slot 0 for AB and slot 1 for BA
   * - X_vrd_tid
     - 4
     - out
     - pair of slot k at [2k+1 : 2k]
   * - X_vrd_seq
     - 24
     - out
     - sequence of slot k at [12k+11 : 12k]
   * - X_vrd_mismatch
     - 2
     - out
     - mismatch of slot k
   * - X_rst_valid
     - 1
     - out
     - restore beat valid
   * - X_rst_tid
     - 2
     - out
     - pair being restored
   * - X_rst_index
     - 4
     - out
     - beat 0 to 15
   * - X_rst_data
     - 256
     - out
     - register 4i+j of beat i at [64j+63 : 64j]
   * - X_rst_last
     - 1
     - out
     - last beat (index 15)
   * - X_log_valid
     - 1
     - in
     - undo-log write from core X's L2
   * - X_log_tid
     - 2
     - in
     - thread of the store
   * - X_log_seq
     - 12
     - in
     - sequence of the store
   * - X_log_addr
     - 40
     - in
     - word address (bits 42:3 of the byte address)
   * - X_log_data
     - 64
     - in
     - prior value of the whole word
   * - X_log_drained
     - 4
     - in
     - per thread, answer to X_log_flush
   * - X_log_crd
     - 4
     - out
     - per thread, one log credit returned in this cycle
   * - X_log_clear
     - 4
     - out
     - per thread, log credits void
   * - X_log_flush
     - 4
     - out
     - per thread, flush request of a recovery
   * - X_rpl_valid
     - 1
     - out
     - replay write valid
   * - X_rpl_addr
     - 40
     - out
     - word address of the replay write
   * - X_rpl_data
     - 64
     - out
     - prior word to write back
   * - X_rpl_ready
     - 1
     - in
     - core takes the replay write

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 64

   * - port
     - width
     - dir
     - meaning
   * - clk
     - 1
     - in
     - cluster clock, 714 ps
   * - hclk
     - 1
     - in
     - fabric clock, 2.0 ns, asynchronous to clk
   * - rst_n
     - 1
     - in
     - clk domain reset, active low, asynchronous
   * - hrst_n
     - 1
     - in
     - hclk domain reset, active low, asynchronous
   * - ahb_hsel
     - 1
     - in
     - slave select
   * - ahb_haddr
     - 8
     - in
     - byte address within the unit's 256-byte window
   * - ahb_htrans
     - 2
     - in
     - transfer type
   * - ahb_hwrite
     - 1
     - in
     - write
   * - ahb_hsize
     - 3
     - in
     - transfer size, only 3'b010 (word) is legal
   * - ahb_hwdata
     - 32
     - in
     - write data
   * - ahb_hready
     - 1
     - in
     - bus HREADY
   * - ahb_hreadyout
     - 1
     - out
     - slave ready
   * - ahb_hresp
     - 1
     - out
     - 0 OKAY, 1 ERROR
   * - ahb_hrdata
     - 32
     - out
     - read data
   * - ras_valid
     - 1
     - out
     - one-cycle pulse per error event
   * - ras_class
     - 3
     - out
     - class of the event
   * - ras_pair
     - 2
     - out
     - pair of the event
   * - ras_fatal
     - 1
     - out
     - level, an uncorrectable error has occurred since reset
   * - tst_mode
     - 1
     - in
     - scan test mode, static
   * - tst_scan_en
     - 1
     - in
     - scan shift enable
   * - tst_si
     - 24
     - in
     - scan inputs
   * - tst_so
     - 24
     - out
     - scan outputs
   * - tst_mbist_en
     - 1
     - in
     - MBIST mode, changed only in a clk reset
   * - tst_mbist_start
     - 1
     - in
     - MBIST start, asynchronous
   * - tst_mbist_done
     - 1
     - out
     - level, MBIST finished
   * - tst_mbist_fail
     - 1
     - out
     - level, a macro failed

In functional use you hold ``tst_mode``, ``tst_scan_en`` and ``tst_mbist_en``
low.

Records
-------

A record is 128 bits wide, and the unit compares all 128 bits of a trailing
record with its leading twin.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - result data, or store data
   * - 103:64
     - word address of a store, or the destination register in 69:64
   * - 111:104
     - byte mask of a store
   * - 113:112
     - kind: 0 no result, 1 register write, 2 store, 3 reserved
   * - 115:114
     - reserved, sent as zero and compared
   * - 127:116
     - sequence of the record in its thread

A core never sends kind 3. Bit 4i+j of ``X_ret_par`` is the even parity of
slot i's bits [32j+31 : 32j], so the 32 data bits and the parity bit together
hold an even number of ones.

Retire link
-----------

Groups
~~~~~~

In one cycle core X sends at most one group. A group holds records of the one
thread ``X_ret_tid``, in program order, with consecutive sequences, and a
record with sequence s travels on link slot s mod 8. The unit keeps its own
next expected sequence e for each thread. The valid bits of a group must be a
run of at most ``LANES`` slots, four in this design, that starts at slot e mod
8 and continues upwards, wrapping from slot 7 to slot 0. A group with any
other valid pattern, a longer one included, is a protocol error. It is
reported as class 3, its records count as faulty, and its pair goes into
recovery. In the start phase the pair stops instead (class 5).

The unit places records by its own count, never by the sequence field, which
it only compares. Record s of pair p uses check lane s mod ``LANES`` and slack
row base_p + ((s / ``LANES``) mod size_p) of its direction, where base_p and
size_p come from the REGION register of the pair. Any four consecutive
records therefore fall on four different check lanes. For example, records 6
to 9 of a thread arrive on link slots 6, 7, 0 and 1 and use check lanes 2, 3,
0 and 1.

Credits
~~~~~~~

Every record a core sends uses a credit of its thread, and no stage between the
input pins and the verdict ever stalls. A core counts credits per thread and
sends a record only against one. ``X_ret_crd`` returns 0 to 8 credits per
thread in every cycle, and credits owed beyond 8 wait for later cycles. A
trailing thread gets at most ``LANES`` a cycle, but a leading thread can get 8,
for example while its region comes back after a clear. Note that a thread can
therefore hold more credits than a group may carry, and the group limit is a
rule for the cores (rule 2 under `Rules for the cores`_), not a result of the
credits.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - thread
     - one credit stands for
     - returned
   * - leading
     - one free slack entry of the pair (size_p x ``LANES`` entries, 64 to
       512)
     - when the entry's trailing twin has been read for comparison, and for
       the whole region after the clear falls
   * - trailing
     - one leading record of the pair that has been written into the slack
     - in sequence order, once the record is written; for a record whose
       leading twin is a register write (kind 1), only together with a
       reserved entry in the checkpoint write queue of that record's check
       lane

When no queue entry can be reserved for a register write, the trailing
credits of that pair stop at that record, and later records of the pair wait
behind it even if they need no entry. The unit never gives a trailing thread
more credits than leading records of the pair that it has written.

Each check lane's checkpoint write queue holds 13 entries per direction: one
kept for each of the four pairs and nine common. A pair therefore holds at
most 10 entries of a lane, and a direction at most 13. A trailing thread that
stalls keeps the entries that its credits reserved, and no more. While no other
pair of its direction holds entries, its trailing credits stop only at a
register write of a lane in which the pair already holds 10 entries, or at the
last leading record written.

A core may send a record in the cycle after the credit for it is on the pins,
and no earlier. A leading record on the pins in cycle n gets its trailing
credit in cycle n+4 at the earliest, and a trailing record on the pins in
cycle m frees its entry as a leading credit in cycle m+4 at the earliest. With
both cores answering a credit in the next cycle, a slack entry therefore comes
back as a new leading credit 10 cycles after the credit that used it, and a
checkpoint reservation as a new trailing credit 9 cycles after. These are the
credit loops, and the throughput figures below are measured with cores that
answer in the next cycle.

Clears
~~~~~~

Credits are only ever added, so the unit takes them back with the clears.
While ``X_ret_clear[t]`` is asserted, core X sets its retire credit count of
thread t to zero and forgets the thread's records that have no verdict yet.
The unit returns no credit to the thread while its clear is asserted and drops
every record of the thread that is on the pins in such a cycle. Credits come
back from the cycle after the clear falls at the earliest, and a leading
thread then receives its pair's whole region.

``X_ret_clear[t]`` is asserted on both cores while the clk domain is in reset,
while ``tst_mbist_en`` is high, and while pair t is disabled, in recovery or
stopped. A clear that a mismatch raises rises in the cycle after the mismatch
verdict is on the pins and stays asserted for at least 4 cycles. Records of the
pair that are already past the ingest registers when it rises are dropped,
return no credit and get no verdict.

Verdicts
--------

Each direction has one verdict slot, driven in the same way to both cores. The
trailing threads of a direction all retire on the same core, which sends one
group a cycle, so a slot carries at most one verdict per cycle and the slots of
the two directions never compete.

A trailing group on the pins in cycle n gets its verdict on the pins in cycle
n+6, exactly. Every group of a running pair gets one verdict:

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - group
     - valid
     - mismatch
     - seq
   * - every record equals its twin
     - 1
     - 0
     - sequence of the last record of the group, now the pair's verified
       sequence
   * - some record differs, is faulty or has no twin
     - 1
     - 1
     - r, the pair's verified sequence + 1, at which the pair restarts

After a mismatch verdict the pair is halted. Groups of the pair that are still
in the pipeline, and every record of the pair that reaches the pins after the
faulty group, are dropped and get no verdict.

Faulty records
~~~~~~~~~~~~~~

A leading record with a parity error, or one of a bad group, is written into
the slack with bits 115:114 inverted, so its twin mismatches when it is
compared. A trailing
record with a parity error, of a bad group, or without a trailing credit
outstanding (its leading twin is missing) is marked faulty and its comparison
fails. Whatever the trigger, the recovery starts at r = verified + 1, because
stores after r may have drained and a faulty record's own sequence cannot be
trusted.

Pair start
----------

A pair starts at sequence 0 when its enable bit goes from 0 to 1. Before any
other record, both threads of the pair retire one register-write record (kind
1) for each register 0 to 63, with record s writing register s. The unit does
not check this, but only then does the checkpoint hold the pair's whole
register state.

Until the pair's verified sequence has reached 63 the pair is in its start
phase, which STATUS bit 8+p shows. The bit is 0 while the pair is disabled, and
a pair stopped in its start phase keeps it. A mismatch in the start phase
cannot be recovered: the pair stops, and the mismatch is reported as one
class 5 event. The phase at the mismatch verdict decides, that is whether r is
at most 63 while the pair is in its start phase. A parity or protocol error is
reported as class 2 or 3 when it is found, also in the start phase, and a stop
that it causes as class 5.

Undo log
--------

The leading core's L2 sends one log write for every leading store that it
drains, with the thread, the store's sequence, its word address and the word's
prior value. A core sends at most one log write per cycle. Log writes go only
to the core on which the thread leads.

Each pair has a ring of log entries in its leading direction, set by its
REGION register. The leading thread gets one log credit per free entry of the
ring, at most one a cycle on ``X_log_crd``, and a log write uses one credit. The
trailing thread gets no log credits, and its ``X_log_clear`` bit stays
asserted.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - log write
     - outcome
   * - leading thread, seq after the pair's verified sequence
     - kept in the ring
   * - leading thread, seq at or before the verified sequence
     - dropped, its credit returned
   * - thread that does not lead on core X
     - dropped, reported as class 3 by ``lead_b[p]``, also while the pair is
       disabled
   * - leading thread while its ``X_log_clear`` is asserted
     - dropped, no report

An entry is freed, and its credit returned, when the pair's verified sequence
reaches the entry's seq. ``X_log_clear[t]`` works like the retire clear for log
credits. It is asserted while the clk domain is in reset, while
``tst_mbist_en`` is high, while the pair is disabled or stopped, for the
trailing core always, and during a recovery from ``X_log_drained[t]`` until the
end of the recovery.

Recovery
--------

A mismatch verdict for pair p starts its recovery at r, the value in the
verdict. ``X_log_flush`` is asserted for every pair in recovery at once, from
the cycle after its mismatch verdict. The exclusive steps 3 to 6 run for one
pair at a time, in the order in which ``X_log_drained`` arrives, because a
pair whose stores wait behind another pair's held word can answer drained only
after that pair's replay (see `Rules for the cores`_). Pairs that are not in
recovery keep running. At the ports a recovery goes through these steps:

1. ``X_ret_clear[p]`` is asserted on both cores.
2. ``X_log_flush[p]`` is asserted to the leading core. The core discards the
   thread's undrained stores with seq at or after r, drains the rest, and
   raises ``X_log_drained[p]`` once its last log write has been sent. Until
   then the unit still accepts the pair's log writes and returns their credits,
   also for writes that it drops. The unit ignores ``X_log_drained`` of a
   thread whose flush it does not assert. At the edge at which the unit first
   samples ``X_log_drained[p]`` high it asserts ``X_log_clear[p]`` and releases
   ``X_log_flush[p]``, and the core holds drained high until it sees flush low.
3. The unit waits until its checkpoint write queue holds no verified register
   write of the pair. Nothing shows at the ports.
4. Every log entry of the pair still in its ring is replayed on the leading
   core's ``X_rpl_`` port, newest first, at most one per cycle, and freed. A
   replay write is taken at an edge at which ``X_rpl_valid`` and
   ``X_rpl_ready`` are both high. Address and data stay stable while valid is
   high and ready is low, and valid falls only after a write is taken. The
   core writes the whole 64-bit word into its L2.
5. The pair's 64 registers go to both cores in 16 beats of four, in index
   order, with ``X_rst_last`` on beat 15. Beat i holds registers 4i to 4i+3.
   Each register holds the value of the pair's newest verified register write
   to it. The unit may leave cycles without a beat, and a core must take a
   beat in every cycle.
6. The unit empties the pair's slack region and log ring, sets the pair's next
   sequence to r, and releases the clears. Credits follow from the cycle after
   each clear falls, and both cores resume the pair at r with the restored
   registers.

The delay between steps is free. Two cases stop the pair instead of restarting
it, and a stopped pair stays so until it is disabled, by a write to CTRL or a
clk reset, and enabled again:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - case
     - class
     - at the ports
   * - mismatch in the start phase
     - 5
     - no replay and no restore
   * - parity error in a checkpoint word read in step 5
     - 4
     - ``ras_fatal`` rises; whether the remaining beats are sent is free

A stopped pair has both clears asserted on both cores and ``X_log_flush``
low.

Rules for the cores
-------------------

The unit is correct only if both cores keep these rules:

1. A core sends a record only against a credit of its thread, and never while
   the thread's ``X_ret_clear`` is asserted.
2. A group holds at most ``LANES`` records, four in this design, whatever
   number of credits the thread holds. Two records of a longer group would
   share a check lane, whose macros take one write a cycle, so the unit
   treats the group as a protocol error.
3. The stores of a thread drain, and their log writes arrive, in program
   order.
4. A leading thread stops retiring before it is 2,048 records past its oldest
   undrained store. No kept log entry is then far enough from its pair's
   verified sequence for a 12-bit compare to wrap.
5. The L2 holds other threads' accesses to a word until the store that drained
   there is verified, which the core learns from the verdicts. A rollback of
   one pair then never overwrites another pair's verified store. The hold of a
   store that a recovery abandons ends with that pair's replay, at its first
   ``X_rst_valid`` beat. A pair that stops in its start phase gets no replay,
   and a disabled pair gets no further verdict or replay, so the holds of its
   stores end when its clears rise for the stop or the disable and
   ``X_rpl_valid`` is low. For a pair whose clears are already high
   when it is disabled, they end when the AHB write that disables it has
   completed and ``X_rpl_valid`` is low. Note that pairs that share a word then
   fail together: if one pair's trailing thread stops for good while it holds
   the word, the other pair waits for ever, so the cores need a watchdog on a
   trailing thread that stops.
6. On a mismatch verdict both cores stop the pair's threads, and they resume
   it at r only after the clears have been released.
7. A core answers ``X_log_flush`` as described in step 2 of a recovery, and it
   holds ``X_log_drained`` until flush falls.
8. A pair starts with its 64 register-write records.

Registers
---------

The registers are 32-bit words in the clk domain, reached from the AHB-Lite
slave. Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - offset
     - name
     - access
     - reset value
     - fields
   * - 0x00
     - ID
     - RO
     - 0x5243_0002
     - "RC", version 2
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0000
     - [3:0] enable, [7:4] lead_b
   * - 0x08
     - STATUS
     - RO
     - 0x0000_0000
     - [2p+1:2p] state of pair p (0 disabled, 1 running, 2 recovery,
       3 stopped), [8+p] start phase of pair p
   * - 0x10+4p
     - REGION p
     - RW
     - see below
     - [6:0] slack base row, [9:8] slack size code k (16 << k rows),
       [24:16] log base entry, [29:28] log size code k (64 << k entries)
   * - 0x20+4p
     - VERIFIED p
     - RO
     - 0x0000_0FFF
     - [11:0] verified sequence of pair p, 0xFFF while the pair is disabled
       and while ``tst_mbist_en`` is high
   * - 0x30
     - ERR_INFO
     - RO
     - 0x0000_0000
     - [0] valid, [3:1] class, [5:4] pair, [17:6] seq of the first event
       since cleared
   * - 0x34
     - ERR_CLEAR
     - WO
     - none
     - write 1 to bit 0 to clear ERR_INFO
   * - 0x38
     - ERR_COUNT
     - RW
     - 0x0000_0000
     - [15:0] recovered events, [31:16] uncorrectable events, each
       saturating; a write of any value clears both halves
   * - 0x40
     - MBIST_STATUS
     - RO
     - 0x0000_0000
     - [0] done, [1] fail, [2] running
   * - 0x44
     - MBIST_FAIL0
     - RO
     - 0x0000_0000
     - fail bit of macros 0 to 31, bit i for macro i
   * - 0x48
     - MBIST_FAIL1
     - RO
     - 0x0000_0000
     - [11:0] fail bit of macros 32 to 43, bit i for macro 32+i

The REGION reset values give every pair 32 slack rows and 128 log entries:

.. list-table::
   :header-rows: 1

   * - pair
     - slack rows
     - log entries
     - REGION reset value
   * - 0
     - 0 to 31
     - 0 to 127
     - 0x1000_0100
   * - 1
     - 32 to 63
     - 128 to 255
     - 0x1080_0120
   * - 2
     - 64 to 95
     - 256 to 383
     - 0x1100_0140
   * - 3
     - 96 to 127
     - 384 to 511
     - 0x1180_0160

You must keep the regions of pairs that lead in the same direction apart,
with each base aligned to its size. The unit does not check this, and it takes
rows modulo 128 and log entries modulo 512.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A write of 1 to enable bit p of a disabled pair starts the pair. A write of 0
to the bit of an enabled pair disables it at once: its clears are asserted,
records of it in the pipeline are dropped without a verdict, and a recovery of
it is abandoned. A write that leaves an enable bit as it was has no effect on
that pair.

A write to CTRL takes effect at a clk edge inside the register crossing. Let d
be the first cycle in which CTRL holds the new value. The cycles around a
disable of a running pair are fixed as follows. Let c be the first cycle in
which the pair's retire clears are high on both cores after the write, counting
only clears that the disable raises. c is cycle d+2. Groups on the retire pins
in cycle c-2 or later arrive for a disabled pair and are dropped with no
verdict, credit or event. Groups on the pins up to cycle c-3 are in the
pipeline: each verdict due before cycle c is given, each verdict due in cycle c
or later is dropped, and a parity, sequence or protocol error of their leading
records is reported on ``ras_`` and in ERR_INFO and ERR_COUNT. An error in
their trailing records is reported with its verdict, and not when the verdict
is dropped. A core can therefore take the verdicts it sees before the clears as
final, and needs no verdict after them. The clears of a pair in recovery or
stopped are already high, so its disable only abandons the recovery or ends the
stop.

The unit starts no replay and no restore of a pair whose recovery a disable
abandons. A replay write on the pins in cycle d+1 stays there until it is
taken, and no later one is offered, so ``X_rpl_addr`` and ``X_rpl_data`` then
keep the last word transferred. A restore that has
started sends all 16 beats with the pair's checkpoint, in consecutive cycles
from beat 0 in cycle d+4 at the latest, so its last beat is on the pins in
cycle d+19 at the latest. A parity error in one of these beats raises no event.
Enable the pair again only once ``X_rpl_valid`` is low and at least 20 clk
cycles have passed since the disabling write completed. The outcome of an
earlier enable is free.

A write to CTRL changes ``lead_b[p]`` only if pair p's enable bit is 0 both
before and after the write. To move a pair to the other core, you write CTRL
with the pair's enable bit 0 and the new ``lead_b[p]``, then write it again
with the enable bit set. The pair then starts at sequence 0 in its new
direction.

A write to REGION p takes effect only while pair p's enable bit is 0, and is
otherwise ignored with an OKAY response.

STATUS shows every pair as disabled while ``tst_mbist_en`` is high.

Errors
~~~~~~

ERR_INFO holds the first event reported on ``ras_`` since it was last cleared
or since reset, and ignores later ones until it is cleared. Its seq field is r
for classes 1, 4 and 5, the sequence that the unit expected for the first
record of the group that held the faulty record for classes 2 and 3 on the
retire link, the log write's seq for class 3 on a log port, and 0 for class 6.
A group is checked and reported as a whole, whichever of its records is
faulty, and the pair restarts at r in every case, so the seq field names the
group and not the record within it. An event in the same cycle as a write to
ERR_CLEAR is captured after the clear. ERR_COUNT counts every event, shown on
``ras_`` or dropped (see `RAS output`_), in the half given by its class, and
stops at 0xFFFF.

A write of any value to ERR_COUNT clears both halves and gets OKAY. ERR_CLEAR
does not touch ERR_COUNT, whatever value is written to it, and the ERR_COUNT
write does not touch ERR_INFO. The clear acts in one clk cycle inside the
register crossing. Events in that cycle are counted after the clear, so a
single event leaves its half at 1 and the other half at 0. This holds also for
a half that had saturated at 0xFFFF, and a saturated half counts again from 0
after a clear. The clear's cycle is not visible at the pins, so for an event
reported on ``ras_`` while the write crosses, and for an event dropped in that
time, whether it is counted before or after the clear is free.

AHB-Lite slave
--------------

The slave follows AMBA AHB-Lite with 32-bit data. It samples an address phase
whenever ``ahb_hready`` is high, and takes a transfer when ``ahb_hsel`` is high
and ``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait
OKAY. A burst is a series of single transfers.

The address-phase register has no reset, so ``ahb_hreadyout`` and
``ahb_hresp`` are unknown after power-up until ``ahb_hready`` is first high at
an ``hclk`` edge. The bus must hold HREADY high for at least one ``hclk`` edge
while ``hrst_n`` is asserted, which every AHB-Lite interconnect does when no
transfer is in progress.

``ahb_hreadyout`` is low only in the data phase of a transfer that the slave
has taken, until that transfer completes, and is high in every other cycle.
Every access crosses to the clk domain and back, so the number of wait states
is not fixed. A testbench must accept any number, and should fail a transfer
that waits more than 16 hclk cycles while neither domain is in reset. A read
returns its data in the cycle in which ``ahb_hreadyout`` rises.

These transfers get the two-cycle ERROR response and change nothing:

- an offset that is not in the register map;
- ``ahb_hsize`` other than 3'b010;
- a word address that is not aligned (``ahb_haddr[1:0]`` not zero);
- a write to a read-only register.

A read of ERR_CLEAR returns zero with OKAY. A write to ERR_COUNT gets OKAY.

RAS output
----------

``ras_valid`` pulses for one cycle for each error event shown, with its class
and pair on ``ras_class`` and ``ras_pair``. The port shows at most one event a
cycle. Events come from eight sources: the retire ingest of each core, the
verdict of each direction, the undo log of each direction, the recovery
sequencer and the MBIST controllers. Each source keeps up to 4 of its events
waiting, and the recovery sequencer up to 8. The port takes one a cycle from
the waiting sources in turn, so events that fall in the same cycle are shown
in later cycles, in an order that is free. An event waits from the cycle after
its source raises it until the cycle in which the port picks it, which is the
cycle before it is shown. An event that finds its source's queue full (4
events waiting, or 8 from the recovery sequencer), none of them picked in that
cycle, is dropped. It is counted in ERR_COUNT, but it is not shown on ``ras_``
and ERR_INFO does not capture it. Two sources that each raise an event in
every cycle, as a stuck bit on both retire links gives, lose none in their
first 7 cycles. The recovery sequencer raises at most five events in a row
and the MBIST controllers one a run, too few to fill their queues, so every
uncorrectable event is shown. ``ras_fatal`` rises with the first
uncorrectable event and stays high until the clk domain is reset.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - class
     - event
     - counted as
   * - 1
     - mismatch, recovered
     - recovered
   * - 2
     - parity error on a retire record, recovered
     - recovered
   * - 3
     - protocol error: missing twin, bad group, log write from a trailing
       thread
     - recovered
   * - 4
     - checkpoint parity error in a restore
     - uncorrectable
   * - 5
     - mismatch in the start phase, the pair stops
     - uncorrectable
   * - 6
     - MBIST failure, with pair 0
     - uncorrectable

A log write from a trailing thread is dropped and reported, and starts no
recovery. A recovery can be preceded by more than one event, because a parity
or protocol error is reported when it is found and the mismatch that it causes
may be reported again as class 1. Count recoveries by mismatch verdicts that
are not start-phase stops, not by ``ras_`` events.

Test ports and MBIST
--------------------

``tst_mode`` is held high for the whole of a scan test. It enables every clock
gate and takes each domain's reset straight from its pin (``rst_n``,
``hrst_n``), past the reset synchronizer.
``tst_scan_en`` selects shift. The 24 chains run from ``tst_si[k]`` to
``tst_so[k]``. The RTL ties ``tst_so`` low, and the chains exist only in the
scan-inserted netlist.

MBIST tests all 28 macros with March C- on a solid and a checkerboard
background.

``tst_mbist_en`` may change only while the clk domain is in reset, that is
while ``rst_n`` is low and at least two clk cycles after it fell (see
`Resets`_), and at least 8 clk cycles before ``rst_n`` rises. Its edges are
not timed, and every mode holds it constant, so those 8 cycles give its net
time to settle across the block. No
record, verdict or recovery is therefore in flight when it rises, because the
reset has dropped them all. You run MBIST as follows:

1. Hold ``rst_n`` low, raise ``tst_mbist_en``, and release ``rst_n``. Keep
   ``tst_mbist_en`` high. Every pair is then in effect disabled, every clear
   is asserted, and the unit ignores records and log writes. The AHB slave
   keeps working.
2. Raise ``tst_mbist_start`` once the clk domain is out of reset. It is
   synchronized inside, and its rising edge starts MBIST while
   ``tst_mbist_en`` is high. A start that is already high when
   ``tst_mbist_en`` rises is not a start, and the outcome of one that rises
   during the reset is free. The start clears done and fail.
3. Wait for ``tst_mbist_done`` (mbist_cycles under Throughput and figures).
   ``tst_mbist_fail`` is then valid. Both stay as they are
   until the next start or clk reset, and MBIST_STATUS, MBIST_FAIL0 and MBIST_FAIL1 give
   the same result and the failing macros. A failure is also reported as one
   class 6 event. Read the registers before step 4, whose reset clears them.
4. Hold ``rst_n`` low, lower ``tst_mbist_en``, and release ``rst_n``. The
   reset also clears CTRL, and MBIST leaves the macros and the checkpoint
   parity undefined, so you enable the pairs again and each starts at
   sequence 0.

The outcome of a second rising edge of ``tst_mbist_start`` while MBIST runs is
free. A clk reset before done stops MBIST (see `Resets`_).

The macro numbers are those of the eight-lane layout, so a number does not
move with ``LANES``. At four lanes the numbers of slack lanes 4 to 7 have no
macro. Their bits in MBIST_FAIL0 (8 to 15 and 24 to 31) always read as zero
and never raise ``tst_mbist_fail``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - macros
     - content
     - instance
   * - 0 to 7
     - slack AB, lane l bits 63:0 in macro 2l, bits 127:64 in macro 2l+1
     - ``u_slack_ab.g_lane[l].u_sram_lo``, ``u_sram_hi``
   * - 8 to 15
     - none at ``LANES`` = 4, read as zero
     -
   * - 16 to 23
     - slack BA, in the same order
     - ``u_slack_ba.g_lane[l].u_sram_lo``, ``u_sram_hi``
   * - 24 to 31
     - none at ``LANES`` = 4, read as zero
     -
   * - 32 to 35
     - checkpoint AB, banks 0 to 3
     - ``u_checkpoint.g_bank[k].u_sram``, k = 0 to 3
   * - 36 to 39
     - checkpoint BA, banks 0 to 3
     - ``u_checkpoint.g_bank[k].u_sram``, k = 4 to 7
   * - 40, 41
     - undo log AB, even and odd entries
     - ``u_undo_log_ab.g_macro[m].u_sram``, m = 0, 1
   * - 42, 43
     - undo log BA, even and odd entries
     - ``u_undo_log_ba.g_macro[m].u_sram``, m = 0, 1

Resets
------

``rst_n`` and ``hrst_n`` each pass a two-stage synchronizer of their own
clock. The domain is in reset from the synchronizer's output falling until it
rises, which lags the pin by two edges of the clock. Hold a reset low for at
least four cycles of its clock, with the clock running. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - clk domain reset alone (rst_n)
     - hclk domain reset alone (hrst_n)
   * - pairs
     - all disabled, all state cleared, recoveries abandoned
     - run on unchanged
   * - registers
     - back to their reset values, ``ras_fatal`` low
     - unchanged
   * - core ports
     - all clears asserted, flush low, no credits, no verdicts, no replay and
       no restore; records and log writes are dropped
     - unchanged
   * - AHB slave
     - a transfer is taken and waits with ``ahb_hreadyout`` low until the clk
       domain is out of reset, then it is performed on the reset values
     - the slave and its side of the crossing are reset, the clk side returns
       to idle by itself; a write in its data phase may be performed twice
       (for ERR_COUNT, a second clear)
   * - MBIST
     - controllers reset, done and fail low
     - unchanged

The address phase is sampled also while the hclk domain is in reset, because
its register has no reset. A transfer addressed during an hclk reset waits
with ``ahb_hreadyout`` low and is performed after the reset ends. A transfer
whose data phase is under way when the hclk reset begins is also performed
after the reset ends, and it may then take effect twice if it had already
reached the registers. Reads change nothing and every write sets fields to a
value, so this repeat is seen only as an ERR_CLEAR that also clears an event
captured in between. A repeated write to ERR_COUNT clears the
count a second time, so events counted between the two clears are lost. After
such a reset ERR_COUNT reads either the events since the first clear or the
events since the second, and both outcomes are allowed.

After a clk reset the pairs stay disabled until you enable them, and after an
hclk reset a read returns the configuration in force. An access in the first
cycle after either reset ends is taken and performed like any other.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - leading write and trailing read of one slack entry
     - never meet: a trailing credit follows the write, and a leading
       credit follows the read
   * - two groups for one verdict slot
     - never meet, one trailing group per cycle reaches a direction
   * - two records of one group on one check lane
     - never meet in a group of at most ``LANES`` records; a longer group
       is a protocol error
   * - verified register writes of one pair to one register
     - applied in sequence order, so the newest verified value stays
   * - restore of pair p and queued checkpoint writes
     - the restore waits until no verified write of p is queued; writes of
       other pairs go on
   * - log write of pair p during its own replay
     - cannot be valid, ``X_log_clear[p]`` is asserted from drained on, and
       it is dropped without a report
   * - log write of another pair during a replay
     - both proceed, and the replay may pause for any number of cycles
   * - log write in the cycle in which its seq becomes verified
     - kept and freed at once, or dropped, which is free; its credit comes
       back in both cases
   * - log writes of a pair in recovery before drained
     - accepted, credits returned, also for dropped writes
   * - two mismatch verdicts (two recoveries) at once
     - both recoveries run, one after the other; which runs first is free
   * - mismatch verdict while another pair recovers
     - waits in order of arrival, its clears asserted at once
   * - AHB write to CTRL while a pair runs
     - enable bits take effect at once, ``lead_b`` of an enabled pair is
       kept (see Configuration changes)
   * - AHB write to REGION p while pair p is enabled
     - ignored, OKAY response
   * - write to ERR_CLEAR with an event in the same cycle
     - the event is captured after the clear
   * - write to ERR_COUNT with an event in the clear's clk cycle
     - the event is counted after the clear, its half reads 1, also when
       that half was saturated
   * - write to ERR_COUNT and an event on ``ras_`` while the write crosses
     - counted before or after the clear, which is free
   * - write to ERR_CLEAR with any value, and ERR_COUNT
     - ERR_COUNT is kept
   * - hclk reset in the data phase of a write to ERR_COUNT
     - the clear may be performed twice, and events counted in between are
       lost
   * - lead change
     - only while the pair's enable bit stays 0, and the pair then starts
       at sequence 0
   * - disable of a pair during its recovery
     - recovery abandoned and clears kept asserted, with at most one more
       replay write, the one already offered, and every beat of a started
       restore (see Configuration changes)
   * - record arriving for a disabled, recovering or stopped pair
     - dropped, with no credit, verdict or event
   * - several RAS events in one cycle
     - each shown once, in an order that is free, unless its source already
       has a full queue (see `RAS output`_); each is counted once
   * - ``tst_mbist_en`` changing outside a clk reset
     - not allowed (see `Test ports and MBIST`_)
   * - clk reset alone, hclk reset alone
     - see Resets

Throughput and figures
----------------------

The testbench prints these figures, measured with cores that answer every
credit in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - figure
     - measured
     - required
   * - verify_rate
     - records verified per cycle, the smaller of the two directions, each
       over 2,000 cycles while both cores saturate it, each record writing a
       register at random with probability 6/16, and the destinations
       stepping through 0 to 63 in the order of the writes
     - at least 4.0, one record a check lane and cycle
   * - checkpoint_rate
     - checkpoint writes per cycle per direction over 2,000 cycles in which
       every record writes a register, destinations stepping through 0 to 63
       in order
     - at least 4.0
   * - checkpoint_random_rate
     - the same with uniformly random destinations
     - recorded only
   * - verdict_latency
     - largest pins-to-pins latency seen
     - 6
   * - mbist_cycles
     - cycles from the start to done
     - under 50,000
