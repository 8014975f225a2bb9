Collar depth
============

Run: ``COLLAR_INPUT=build/flow/1_synth/vidalia_rcu.v`` with
``scripts/collar_depth.tcl`` on a synthesis of the RTL before commit 76cf60a.

The check found two gates on the inputs of all 44 macros. Synthesis had
split each 2:1 collar into an AND2 shared across the word and a per-bit OR2,
AO21 or OAI21, which puts two gates on both the MBIST and the functional side
of ``wdata_in``, ``waddr_in``, ``raddr_in`` and ``ren_in``.

The collar is now (commit 76cf60a) a row of instantiated AO22 cells (``rcu_collar``), one per
macro pin, with the select and its inverse. A synthesis of one slack wrapper
kept all 144 AO22 cells as written. The wrapper and MBIST simulations pass
unchanged, and MBIST still takes 5,133 cycles.

Still open: some functional inputs pass a gate of their own before the collar
(the checkpoint's read enable, the undo log's address select), which the
check counts as a second gate.
