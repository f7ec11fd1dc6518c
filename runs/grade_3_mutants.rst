..
   ---------------------------------------------------------------------------
   grade_3_mutants.rst : tests for the grade's surviving mutants
   ---------------------------------------------------------------------------

Grade 3: surviving mutants
==========================

The grade's whole sign-off (``runs/grade_2_signoff.rst``) caught 29 of 30
mutants in the general draw and 19 of 20 in control logic. Its draws differ
from the base's, because the wrapper renames every instance, and they left
two mutants that the base's draws do not hold. Each was reproduced on a copy
of the patched RTL and studied, and the grade's bench patch gained stimulus
for both in the stress run, under ``ISLANDER_EIS_1200``. The sign-off
command's ``bench`` and ``mutants`` checks then ran again on the changed
bench (``--only bench,mutants``, its own ``--out``, 3 minutes).

1. Mutant 95, the locate stage
------------------------------

Mutant 95 holds ``advance && in_valid`` of ``group_tiles.sv`` line 156 at 1
for ``locate_y_lower``, so the locate stage takes the next group's reference
tile row while it holds its own group. The error shows only when the stage
is stalled holding a group just above a multiple of 128 source rows while the
group offered behind it lies below that row: the held group's tiles are then
placed 16 tile rows off, and the prefetcher reads tiles that the pass does
not need. The three-lane runs never stalled the stage at such a row.

``strip45`` with the writes held, as ``more/window_row128`` is run (AW and W
stalls of 50 and 75 cycles, read latency 16), stops the prefetcher's window
there. The stress run now adds that pass at the grade, and with the mutant
it fails on the read checker's own error:

.. code-block:: text

   ERROR 117850 ns read master: read of 00010090, which the pass does not need
   locate-hold-fault: a locate stage that reloads while held is caught

``make locate-hold-fault DESIGN=islander_eis_1200`` puts the mutant into a
copy of the RTL and requires that failure, and runs in CI.

2. Mutant 12, a lock table entry
--------------------------------

Mutant 12 inverts the output of bit 5 of entry 34's sequence number in
quadrant 0's lock table. In the mutated netlist the inverted bit also feeds
the register's hold path, so after each write the stored bit toggles every
cycle and the read port sees the written value on every other cycle. The
prefetcher compares a slot's sequence with the lanes' count to decide whether
the lock has passed, so the error moves that decision by 32 groups on
alternate cycles.

The stress run now repeats ``more/lock_held`` with a read latency of 15
cycles, which moves each lock read to the other parity of cycles after its
write. That pass writes the right bytes on the grade's RTL, and the mutant
still survives it:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 43 s
   PASS  mutants      2 of 2 items passed, 178 s
         note: survivor 12 (all): lock_table.sv:46: u_core.u_tile_prefetcher.g_lock[0].u_lock_table.number[379] inverted

At three lanes the prefetcher's window stops the reads before a locked slot
comes round (``doc/verification.rst`` section 6.4), so every lock that the
runs meet has passed by more than 32 groups, and a sequence read 32 high or
low leaves the decision unchanged or delays a fill at most. No run bounds
the cycles of a pass tightly enough to see such a delay. This reasoning was
not proven by a simulation of the mutated netlist beside the runs' traces,
and mutant 12 stays a survivor without a test that catches it.

3. Results
----------

The draws before and after the change are compared below.

==========================  ===============  ===============
figure                      whole sign-off   bench changed
==========================  ===============  ===============
mutants, general draw       29 of 30         29 of 30
mutants, control logic      19 of 20         20 of 20
bench runs                  12 pass          12 pass
strip45 per kcycle          2,339            2,339
==========================  ===============  ===============

The recorded bench figures are unchanged, since the new passes follow the
workload's in the stress run.
