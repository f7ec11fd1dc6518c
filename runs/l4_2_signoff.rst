..
   ---------------------------------------------------------------------------
   l4_2_signoff.rst : first whole sign-off of the four-lane derivative
   ---------------------------------------------------------------------------

L4 2: first whole sign-off of the four-lane derivative
======================================================

The derivative's first layout (``l4_1_floorplan.rst``) was signed off whole
with its figures recorded, from the working tree of commit ``a9284ae``, whose
changes after that commit were documents only:
``make signoff DESIGN=islander_eis_l4 THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record``. The sign-off command took 27 minutes and gave
SIGNOFF PASS with 29 checks passed, and every project script after it
passed, each fault case included.

1. Sign-off command
-------------------

The command's verdict and figures read:

.. code-block:: text

   PASS  size         2 of 2 items passed, 29 s
   PASS  slack        36 of 36 items passed, 455 s
   PASS  clocks       16 of 16 items passed, 1078 s
   PASS  ir           2 of 2 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 1509 s
   PASS  mutants      2 of 2 items passed, 1589 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_strip45_samples_per_kcycle=2930 bench_cycles=5592 ... bench_warm_samples_per_kcycle=3916
     synth_cells=59526 die_area_um2=45276 core_area_um2=43419 cell_area_um2=11098 wire_length_um=5.8598e+05
     power_mw=92.216 period_ns=0.943 setup_slack_ns=0.023832 hold_slack_ns=0.003245
   SIGNOFF PASS islander_eis_l4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The three goals are the sustained rate (2,930 samples per kcycle against at
least 1,420), the peak rate (3,916 against at least 3,880) and the die
(45,276 um2 against at most 45,300). The size check holds the 59,526 cells of
the command's own synthesis to the locked ceiling of 118,000 with a ratio of
1.0.

2. Project scripts
------------------

The scripts' lines on the same routed block read:

.. code-block:: text

   11_eco   slow: clk insertion up to 316.8 ps at u_core.u_tile_cache.u_bank_r0_c0.u_macro/clk
   11_eco   slow: clk skew 60.2 ps, from u_core.u_roll_estimator.u_roll_history.rate[12][16]$_DFFE_PP_/CLK (256.6) to u_core.u_tile_cache.u_bank_r0_c0.u_macro/clk (316.8)
   11_eco clock report: pass
   floorplan: 94 passed, 0 failed
   check-slvt: PASS, SLVT share 8.6 % within 32 %
   check-hold-buffers: PASS, hold buffers 0.89 % of cell area, under 10 %
   idle-power: PASS, idle standard-cell power 10.1 % of full load, at most 15 %
   reset-four-state unknown_start: RESET PASS, exit 0
   reset-four-state dr5_start: RESET PASS, exit 0
   scan-shift: PASS, 15098 flops in 8 chains shift the pattern to scan_out
   soc-feed-points: PASS, signoff/islander_eis_l4.soc_grid.toml matches build/islander_eis_l4/flow/11_eco.def
   hold branches: pass, 25 pairs, 3 SRAM groups and 14 scan hop pairs in build/islander_eis_l4/handoff/hold_branches.rst
   check-abstract slow: PASS, 2000 arcs compared, 0 optimistic beyond tolerance, 0 pessimistic beyond 3.949 ps, 0 not matched
   check-abstract fast: PASS, 2000 arcs compared, 0 optimistic beyond tolerance, 0 pessimistic beyond 0.977 ps, 0 not matched
   cases-check: PASS, 50 cases in tests/cases/l4 as generated

The clock report of this block is ``runs/islander_eis_l4/clock_report.rst``
and its pictures are in the same folder. The routed block by unit
(``make pictures DESIGN=islander_eis_l4``) follows.

.. image:: islander_eis_l4/layout.png
   :width: 480

3. Figures
----------

The main figures are listed below against the limits.

=================================  ===================  ======================
figure                             limit                measured
=================================  ===================  ======================
setup, worst mode and corner       at least 0           23.8 ps (func, SS)
hold, worst mode and corner        at least 0           3.2 ps (func and shift, FF)
clk insertion, SS                  at most 350 ps       316.8 ps
clk skew with SRAM pins, SS        at most 80 ps        60.2 ps
ring_clk insertion, SS             at most 350 ps       296.5 ps
hold buffers                       under 10% of area    0.89% (1,302)
SLVT share                         at most 32%          8.6%
idle standard-cell power           at most 15%          10.1% (2.10 of 20.74 mW)
static IR drop, VDD / VSS          at most 3%           0.79% / 1.20%
router and DRC violations          0                    0 / 0
scan chains                        eight, balanced      1,887 to 1,888 flops
=================================  ===================  ======================

The IR figures take the SoC grid of ``doc/integration.rst`` section 4.1 at the
base's phase, whose first VDD strap lies 8.51 um above the south edge. On the
derivative's taller die that phase leaves the last VDD crossing 3.8 um below
the north end of the M7 straps. A further run of the command's ``ir`` check
alone, with the VDD straps moved 3.05 um north so that the last one only clips
the ends of the M7 straps and feeds nothing, read 1.81% on VDD and 0.89% on
VSS (``signoff run ... --only ir`` with a scratch grid file, not committed).

Not checked here: the hand-off views were written from this layout and
committed before the run, and the run's ``rebuilt`` check compared them. The
worst phase of the grid for VSS was not run.
