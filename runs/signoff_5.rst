..
   ---------------------------------------------------------------------------
   signoff_5.rst : whole sign-off that recorded the figures of release 1.1
   ---------------------------------------------------------------------------

Sign-off 5: figures recorded after the hold recovery
====================================================

The hold recovery (``hold_2_scan_order.rst``, ``hold_3_margins.rst``) moved the
recorded figures, so the whole sign-off ran with ``--record`` on the layout of
commit ``38b82ee``: ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` in the working tree, whose stages were already built
(48 minutes, 29 of them in the sign-off command).

1. Verdict
----------

The command passed every check, the rebuilt views included, and wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  ir           2 of 2 items passed, 1298 s
   PASS  drc          3 of 3 items passed, 1465 s
   SIGNOFF PASS islander_eis: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project script passed but one. The view check failed on one setup arc
at each corner:

.. code-block:: text

   Pessimistic budget: 1.303 ps, a tenth of the block's smallest port slack of 13.03 ps (hold fall of scan_in[7])
   MISS  slow: setup fall of wr_axi_awready to clk: view 145.02, block 143.68, pessimistic by 1.34 ps over the budget of 1.303
   Pessimistic budget: 0.548 ps, a tenth of the block's smallest port slack of 5.48 ps (hold fall of scan_in[6])
   MISS  fast: setup fall of wr_axi_awready to clk: view 58.85, block 58.04, pessimistic by 0.81 ps over the budget of 0.548

2. Cause and fix
----------------

The lower hold margins left some input ports with as little as 5.5 ps of hold
slack at FF, against 7.8 ps in release 1.0, and the budget of specification
12.6 shrank with them. The views' pessimism on ``wr_axi_awready`` did not
change in kind. Layout repair now keeps 10 ps more hold slack at the
functional inputs than at internal pins (``constraints/repair.sdc``, read by
the repair stages only). On the next layout the smallest port slack was
18.6 ps at SS and 11.1 ps at FF, and the view check passed at both corners
(worst pessimism 0.91 ps against 1.86 ps, and 0.51 ps against 1.11 ps).

The figures recorded here belong to the layout before that change. The
release run compares its own with them within the command's 2%
(``release_1_1.rst``).

3. Figures
----------

The main figures of this run are below.

=================================  ============
figure                             value
=================================  ============
setup slack, SS                    36.3 ps
hold slack, FF                     3.0 ps
cell area                          10,289.4 um2
placed cells                       58,679
hold buffers                       1,226 (0.90%)
clk skew (command)                 40.5 ps
IR drop VDD / VSS                  2.22% / 0.70%
power at TT, workload              95.3 mW
=================================  ============
