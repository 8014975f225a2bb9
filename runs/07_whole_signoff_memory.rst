Whole sign-off out of memory
============================

Run: ``signoff run signoff/vidalia_rcu.toml -j 2`` on the routed layout of
the flow at about 08:20 (RTL between commits 2aea382 and 6ea7f81) in a
separate checkout, while two layout runs and a mutant run shared the machine.

Lock, design, size, equivalence (6 of 6 items, about 30 minutes) and
placement passed. Structure failed on two lockup latches and twelve unread
AHB inputs that had no ``[[allow]]`` entry yet; both now have one, with their
reasons. The run then ended without a verdict: the kernel stopped the
sign-off command's own process at 31 GB, while a child process held another
22 GB.

.. code-block:: text

   Out of memory: Killed process 950 (python3) total-vm:35025336kB,
   anon-rss:30949964kB

The machine has 48 GB. The final layout holds about 182,000 cells with the
clock tree, hold and repair buffers and tie cells, twice the size at which a
whole run is known to take 36 GB. From then on the sign-off checks run by
group (function, logic, timing, layout, decks), one group at a time with the
machine otherwise idle, each with its own output folder. A whole run in one
command stays open.
