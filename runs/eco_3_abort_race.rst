..
   ---------------------------------------------------------------------------
   eco_3_abort_race.rst : abort at the last write response, metal change
   ---------------------------------------------------------------------------

ECO 3: abort at the last write response
=======================================

The delivered blocks of releases 2.1 and 3.0 can lose a pass after an abort
(``doc/design_review.rst`` AR-1). A 12 x 1 pass whose write response is held
until the edge at which ``ABORTING`` rises ends ABORTED, as the interface
allows, but the same pass started again without a reset ends with DONE a few
cycles after the START, with no read, write or response. Release 3.1 mends it
in metal alone at all three delivered levels (specification section 17).
This record covers the fault, the bench test and its fault case, the metal
change, and the recorded partial sign-off of each ECO level. The release
runs are in ``runs/release_3_1.rst``.

1. Cause
--------

``output_packer`` registers its completion flag as ``pass_done <= (gen_state
== GEN_DONE) & finishing & (outstanding == 0)``. At edge k the last response
brings ``outstanding`` to 0 while ``finishing`` is still 1. At edge k+1 the
abort branch clears ``finishing``, and the same edge sets ``pass_done`` from
the old value. The pass controller's abort completes at that edge too
(``aborting & prefetch_idle & packer_idle``), so ``BUSY`` and ``ABORTING``
fall and ``packer_clk_en`` closes the packer gate with the flag at 1. The next
START opens the gate, and in the cycle after it ``pass_complete = pass_done &
busy & ~aborting`` is true from the held flag. The packer clears the flag at
that same edge, which hides the cause afterwards.

The other flags that the pass controller and the registers take from gated
units were read in the RTL for the same hazard. ``sweep_done``, ``rd_error``
and ``wr_error`` are registered pulses. Each is set at an edge whose unit
gate is still enabled in the cycle after, because the pass or abort that
could close the gate needs an idle unit one cycle earlier, so each is cleared
before the gate closes. ``prefetch_idle`` and ``packer_idle`` are functions of
counts that are idle whenever a gate closes. The mend therefore changes only
``pass_done``. Two assertions in ``rtl/islander_eis.sv`` of the patched copy
(``front_flags_clear`` and ``packer_flags_clear``) check in every bench run
that these flags are clear, and the idle signals high, while their gate is
closed. With the assertions alone added to release 2.1's RTL, the abort run
stops at 286,194 ns on ``packer_flags_clear``, at the first race that leaves
the flag set. With the mend, all runs pass with both assertions in place.

2. Bench test
-------------

``2_bench.patch`` adds the race to the ``abort`` run on the new case
``race_last`` (a 12 x 1 row at 20 degrees over a 32 x 16 source, 40 read
beats from five tiles, one burst), made by ``tests/make_cases.py`` at three to
six lanes. A bench gate between the memory model and the block holds the
write response. Each race starts on a ``ring_clk`` edge at the phase of the
first race against ``clk``, writes ABORT on the next ring edge, and releases
the response so that its handshake falls a given number of clk edges after
the starting edge. The sweep takes 21 spacings one edge apart around 94 ns,
and each ending must be DONE or ABORTED. After each race the same pass runs
again without a reset, and it must read every beat, write its burst, take its
response, end with DONE and leave the expected output. The run fails unless
at least one race ended each way. The bench lines of the three ECO levels
follow.

.. code-block:: text

   islander_eis_metal2:      spacings 90 to 110, 9 DONE up to 98, 12 ABORTED from 99, ring edges 0.324 ns into a clk period
   islander_eis_l4_metal2:   spacings 90 to 110, 9 DONE up to 98, 12 ABORTED from 99, ring edges 0.468 ns into a clk period
   islander_eis_1200_metal1: spacings 103 to 123, 9 DONE up to 111, 12 ABORTED from 112, ring edges 0.573 ns into a clk period

``make abort-race-fault`` builds the patched bench on the start level's RTL.
It fails at one spacing at each level and at nothing else:

.. code-block:: text

   ERROR 290668 ns abort: abort race: spacing 100, pass after ABORTED: 40 of 40 read beats never read
   ERROR 290668 ns abort: abort race: spacing 100, pass after ABORTED: 0 addresses, 0 bursts and 0 responses, expected 1
   ERROR 290668 ns abort: abort race: spacing 100, pass after ABORTED: 1 of 1 destination words not written
   abort-race-fault: the start level's flag left behind the closed gate is caught

The failing spacing is 100 at both 1.06 GHz levels and 113 at the grade, one
edge after the first race that ends ABORTED. Forcing other starting phases
(10 at the base, 13 at the grade) moved it between 100 and 101 and between
112 and 113, and every phase found exactly one, so the phase alignment is
what keeps the sweep from stepping over the edge. The race also passes at
five and six lanes on the mended RTL (``make bench-lanes``). The abort run
takes about 6 s instead of 3 s, and the twelve runs about 28 s together.

3. Metal change
---------------

The flag's flop keeps its released next-state net, which feeds a spare
NAND2 with the ``aborting`` flop's own QN net, and a spare inverter drives
the flop's D pin. The revision tie cells move as section 17.1 of the
specification gives. The stage's figures and the timing of the rewired
database by the flow's extraction are listed below. The worst slacks are
those of the start level to 0.1 ps, because the change lies on no worst path.

========================  =======================  ==========================  ============================
figure                    ``islander_eis_metal2``  ``islander_eis_l4_metal2``  ``islander_eis_1200_metal1``
========================  =======================  ==========================  ============================
spare group, cells        g29, NAND2x1 and INVx2   g22, NAND2x1 and INVx1      g29, NAND2x1 and INVx1
group to the flag's flop  15.8 um                  14.8 um                     11.7 um
nets held                 62,551                   68,750                      63,957
nets routed               9                        9                           7
cells rewired             7                        7                           5
setup, SS (flow)          27.7 ps                  19.3 ps                     21.1 ps
hold, FF (flow)           6.2 ps                   5.6 ps                      5.8 ps
router violations         0                        0                           0
clock spacing             pass                     pass                        pass
========================  =======================  ==========================  ============================

The nets routed include the two tie nets whose cells drive nothing after the
move, which keep no wire. The ``aborting`` QN net is routed again whole, so
its load and wire grow. ``rd_axi_rready`` depends on ``aborting``, and its
clock-to-output arc in the Liberty view is the only one that moves by more
than 1 ps: the max arc by up to 9.1 ps at the base (SS), 16.7 ps at the grade
(SS) and 10.3 ps at the grade (FF), and under 1 ps at four lanes. The grade's
timing view check still finds its smallest port slack at 40.9 ps at SS
(hold of ``wr_axi_bvalid``) and 14.8 ps at FF (hold of ``scan_in[7]``).

4. Recorded figures
-------------------

Each ECO level was then run once with ``--record`` and ``--only
bench,size,placement,routing,slack,power,exceptions,constrained,frozen,goals``
on its rewired block in the working tree (commit ``15fff5c``), which wrote
its row of ``runs/signoff.csv``. Every check passed. Coverage and mutants
were run the same way, on their own.

==========================  =======================  ==========================  ============================
figure                      ``islander_eis_metal2``  ``islander_eis_l4_metal2``  ``islander_eis_1200_metal1``
==========================  =======================  ==========================  ============================
setup slack                 39.9 ps                  32.1 ps                     26.1 ps
hold slack                  1.9 ps                   2.3 ps                      3.3 ps
cells, command's synthesis  54,206                   59,623                      55,254
power at TT                 95.51 mW                 92.24 mW                    106.86 mW
strip45 rate, per kcycle    2,335                    2,930                       2,339
frozen                      14 items pass            14 items pass               14 items pass
lines, branches covered     99.17%, 98.63%           99.16%, 98.61%              99.17%, 98.63%
mutants, general draw       27 of 30                 30 of 30                    29 of 30
mutants, control draw       20 of 20                 20 of 20                    20 of 20
==========================  =======================  ==========================  ============================

The survivors are those of the start levels' draws (17, 21 and 25 at the
base, 12 at the grade), studied in ``doc/verification.rst`` sections 2 and
7. The base's cell count of 54,206 lies within the 100,000 cells of its
limits at a size ratio of 1.0.

5. Not run here
---------------

The whole sign-off, with DRC, LVS, IR, the netlist simulations and the
equivalence proofs, and the project's scripts are in the release runs. The
race was not run on the routed netlists, other than by the sign-off
command's ``gatesim`` check of the whole bench.
