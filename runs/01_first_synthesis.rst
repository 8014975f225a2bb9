First synthesis at full size
============================

Run: ``make synth`` on the RTL of commit 2741d36, 8 threads.

The first synthesis of the whole design, with ``LANES`` = 8 and every
register of the RTL kept, gave 128,646 cells, of which 38,404 are registers,
in 36,532 um2 including 16,479 um2 of macros. The synthesis estimate missed
714 ps by 97 ps, on the order matrix of the checkpoint write queue.

.. code-block:: text

   Note: [FLOW-040] 128646 cells, 38404 of them registers, area 36531.7; the
   clock of 714 ps is missed by 97 ps, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from
   u_checkpoint.g_queue[0].u_queue.oldest[1] to
   u_checkpoint.g_queue[0].u_queue.order[4][5][1]

A trial of the same RTL without register keeping gave 113,296 cells at
``LANES`` = 8, 98,875 at 6 and 75,044 at 4.

Decision
--------

``LANES`` stays at 8. Below 8 lanes a direction cannot verify 8 records per
cycle, which the specification requires (``bench_verify_rate`` at least 8.0),
so the setting nearest 85,000 cells (4 or 5 lanes) is not allowed by the
throughput target. The planned size is corrected instead: the design holds
about 120,000 cells and 39,000 registers, against the plan's estimate of
85,000 and 26,000.

Where the size goes:

==========================  ==========  =====================================
unit                        registers   cause
==========================  ==========  =====================================
checkpoint write queues     14,466      80 entries of about 90 bits a direction
                                        (the plan had 48 of 72)
compare, both directions    9,628       trailing record held at n+2, n+3 and
                                        n+4, and checkpoint data at n+5
slack, both directions      5,660       write registers, register-write bits
ingest, both cores          2,370       port registers
==========================  ==========  =====================================

The QN-only scan flops of the kit add about 14,000 inverters.

Not checked: the sign-off command's memory at this size. The machine's notes
give 36 GB at 90,000 cells and a fit at 113,000 with four jobs.
