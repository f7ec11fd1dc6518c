.. ===========================================================================
.. verification.rst : testbench runs, coverage, mutants and known gaps
.. ===========================================================================

===========================
Islander-EIS verification
===========================

1 Testbench
===========

The self-checking testbench (``tb/``) drives the block only at its ports. An
AXI4 memory model serves both masters, an IMU driver feeds the stream, and a
ring master sends and checks register packets. Expected memory contents, read
counts and ROLL values come from the bit-exact reference model
(``model/eis_model.py``) through ``tests/make_cases.py``, which writes the
cases in ``tests/cases/``. AXI4 protocol assertions run in every run. The
twelve runs are listed below.

==================  ==========================================================
run                 contents
==================  ==========================================================
``workload``        16-tile luma strip at 45 degrees, rate figure, idle tail
``angles``          0, 90, 180, 270 and odd angles, wrap, scale, DR-10
``shutter``         rolling shutter under a constant roll rate (DR-7)
``frame``           Y, Cb and Cr of one frame, edges, far rows and columns
``stress``          back-pressure, error responses, DR-2, locked slots
``abort``           abort and restart, two frames on one geometry (DR-3, DR-4),
                    aborts in the sweep and the first table fill (R3-5, R3-8)
``clk_reset``       reset of clk alone in mid-traffic and with a roll query open,
                    start after reset, STATUS in the post-reset sweep (R3-3, R3-7)
``ring_reset``      reset of ring_clk alone in mid-packet
``ring_handshake``  clk resets of 2, 5 and 50 cycles across ring accesses
``registers``       reset values, access types, command rules, zero-size passes
                    (R3-6)
``history``         roll history over 64 ms, queries outside it
``warm``            warm-cache rate at 0 degrees (DR-9)
==================  ==========================================================

All runs pass on the RTL in the sign-off command's Verilator build and in the
team's simulator in four states, and on the synthesized and routed netlists
in the command's gate-level runs. The whole sign-off of the frozen RTL
(``runs/signoff_3.rst``) covered 99.2% of lines and 98.5% of branches, and
caught 27 of 30 mutants in the general draw and 20 of 20 in control logic.
The fourth whole sign-off and the release run (``runs/signoff_4.rst``,
``runs/release_1_0.rst``) gave the same figures.

2 Surviving mutants
===================

Each survivor of that run was studied at the ports. None of them has an
effect that legal use can show, for the reasons below.

=====  ==============================================  ===========================================
no.    mutant                                          reason it survives
=====  ==============================================  ===========================================
17     sign bit of lane 1's y position stuck at 0 in   Differs only below -24,576 samples. Legal
       the prefetcher's far test                       registers keep every lane above about
                                                       -8,224, and at three lanes lane 1 never
                                                       carries the marker of a lane past the row.
21     constant 3'd4 of the prefetcher's modulo-3 sum  The sum reaches 4 only for x of 7,168 or
       of lane 1 changed to 3'd5                       more, beyond the 6,144-sample frame limit.
25     enable of the front clock gate stuck at 1       The gate is then always open. The prefetcher
                                                       and coordinate generator are idle, or
                                                       cleared by the next sweep and pass start,
                                                       whenever the gate would be closed, so only
                                                       power differs, which no port shows. The
                                                       front gate bench shows it from inside
                                                       (section 5.3). The idle-power check was
                                                       not run on this mutant.
=====  ==============================================  ===========================================

Mutants 28 (cache gate test enable inverted) and 90 (the ring node's
``answered``), survivors of the run before the front gate, are not among the
survivors of this run, whose draw the RTL change moved. Their reasons still
hold wherever they are drawn.

3 Not covered by the testbench
==============================

Some rules cannot be seen at the ports and are held by assertions in the RTL:
the lanes never pass the looked-up count, each bank gets one address per
group, the three root clock gates are open during reset and with
``sweep_start`` and ``pass_start``, and the front gate is open with every roll
answer. ``rd_axi_rready`` is
also held low when no read is outstanding, as the interface states. Random
SRAM contents at power-up are covered by the sign-off command's random starts
of the gate-level runs, not by the testbench.

The abort and reset points of the R3 cases are placed by fixed clk edge
counts from a port event, because the pass is deterministic for a given clock
ratio. That a roll query was open at the abort of 79 edges, the ring abort and
the reset of ``query_cut`` was seen once in a waveform, not by the testbench,
so a change of the pipeline's timing can move these points without a test
failing. The bench then still checks the pass that follows bit-exact.

The four-state reset run that starts the gated units at all ones holds the
design's assertions off until ``rst`` first reads 1. The two-state units read
the synchronizer's unknown output as 0 for two edges, and their assertions
would otherwise judge the deposited start.

4 Four-lane derivative
======================

The derivative ``islander_eis_l4`` runs the same testbench with the define
``ISLANDER_EIS_L4``, which its design description gives. The define selects
the wrapper top, ``LANES`` = 4 and the case folder ``tests/cases/l4``, and
the four-state reset bench reaches the units under ``u_core``. No check is
removed or changed. The generator writes the four-lane cases with
``make cases DESIGN=islander_eis_l4``, and ``make cases-check`` compares the
committed cases of either level with those that it generates. Generated at
both lane counts, the cases strip45, frame_y, geo_a, geo_b and hist_before
differ in their source, reads and info files, and held_writes cannot be
generated at four lanes, so it has a geometry of its own there (a 0 degree
strip at scale 0.75, whose tile (22, 0) is first needed by the fourth output
tile). The other 44 cases differ only in their header line.

The cases added for the derivative's survivors lie in a folder ``more`` of
each level's case folder (``tests/cases/more`` and ``tests/cases/l4/more``),
so that the base's own cases stay as they are. The generator writes them with
the rest, ``make cases-check`` compares them too, and the five differ between
the levels only in their header line.

All twelve runs pass at four lanes on the RTL (``make bench``, ``bench-open``
and ``bench-four-state`` with ``DESIGN=islander_eis_l4``). The workload run
measures 2,930 samples per kcycle on the 45 degree strip and the warm run
3,916. The base's twelve runs print the same figures and verdicts as before
the define was added, and as before the added checks below. The sign-off
command's coverage at four lanes reached 99.16% of lines and 98.49% of
branches (``signoff run signoff/islander_eis_l4.toml --only
coverage,mutants``).

Its mutants check first caught 27 of 30 in the general draw and 18 of 20 in
control logic. The five survivors were given the tests in the table below,
and the check then caught 30 of 30 and 20 of 20. Every added check runs at
both levels and passes at both. The added passes lengthen the angles run by
8 to 10 us of simulated time and the stress run by about 17 us.

=====  ==============================  ===================================================
no.    mutant                          caught by
=====  ==============================  ===================================================
5      the prefetcher's                angles, ``more/slot_return``: at 90 degrees two
       ``recent_match`` compare stuck  strips share tile column 1. The second strip needs
       at 0 (``tile_prefetcher.sv``    (1, 16) again while (1, 0), which took its slot,
       line 302)                       is its quadrant's newest allocation and (1, 16)
                                       the one before it, so it must be read again.
14     bit 5 of ``number[379]`` of     stress, ``more/lock_held``: writes are held until
       the lock table inverted         the prefetcher waits on the slot of (4, 8), which
       (``lock_table.sv`` line 46)     (4, 24) needs 678 groups after its last reader at
                                       four lanes. The writes then go on slowly, and the
                                       slot must stay locked until the lanes have read
                                       that group.
18     a case item of ``add_mod3`` in  frame, ``more/mid_columns`` and
       ``lane_position.sv`` (line 29)  ``more/end_columns``: columns 2,055 to 2,111 and
       stuck at 0                      6,093 to 6,143, where the lanes' division by 12
                                       uses the upper digits of x.
91     ``write`` of                    registers: every index is read with the complement
       ``config_registers.sv``         of its value in the data bytes, which must change
       (line 166) stuck at 1           nothing.
95     ``advance && in_valid`` of      stress, ``more/window_row128``: writes are held
       ``group_tiles.sv`` (line 156)   until the prefetcher stops at its window and then
       stuck at 1                      go on slowly, so that every group waits in the
                                       prefetcher's first stage while a 270 degree strip
                                       crosses source row 128.
=====  ==============================  ===================================================

5 Release 2.0
=============

5.1 Registers
-------------

Release 2.0 carries ``CAPABILITY`` and the new ``ID`` in the RTL
(specification section 14). The bench's register runs expect ``ID``
0x45495320 before and after writes of all ones and in the ring's answer,
``CAPABILITY`` with the level's lane count at reset and after writes, and
zero at indices 24 to 31. They run on the RTL in both simulators and on the
synthesized and routed netlists in the sign-off command's gate-level runs,
and the equivalence check proves the routed netlist against the RTL. The
metal revision comes from the tie cells of ``revision_cells``, so every one
of these runs reads the revision that the layout holds.

The release 1.3 ECO levels and their bench patch have left the repository.
Release 1.3's bench stands in its commit (``b2aafc2``).

5.2 Mutants and coverage
------------------------

The RTL change left both draws as they were in release 1.3, except for line
numbers in ``config_registers.sv``. The base's survivors are mutants 17, 21
and 25 of section 2, for the reasons given there, and the four-lane level
catches every mutant of its draw. The figures of the recorded runs are given
in section 5.5.

5.3 Front clock gate
--------------------

Mutant 25 holds the front clock gate's enable at 1. No port shows it, the
testbench may not reach inside the design, and mutants run without the RTL's
assertions, so its row stays studied at the ports. A project bench that
looks inside the design, ``tb/front_gate_tb.sv`` (``make front-gate``, either
level by ``DESIGN``), counts the rising edges of the gate's output
(``u_front_gate``) over four windows and requires the gate to pass every
edge during reset and during a frame, and none while no frame is in flight
after reset, register writes included, and after the frame has ended.

The table below gives the counts on the RTL. The fault case
``tests/cases/front_gate_stuck_open.sed`` ties the gate's enable to 1 in a
copy of the RTL, and ``make front-gate-fault`` passes only when the bench
then fails on both idle windows.

==================================  ===================  ===================
window                              ``islander_eis``     ``islander_eis_l4``
==================================  ===================  ===================
reset                               59 of 59             59 of 59
idle after reset                    0 of 6,017           0 of 6,017
frame                               2,543 of 2,543       2,180 of 2,180
idle after the frame                0 of 2,207           0 of 2,207
idle after reset, enable stuck      6,017 of 6,017       6,017 of 6,017
==================================  ===================  ===================

The bench was not run in four states or on a netlist, and idle power was not
measured on the mutant.

5.4 Conditions of the added cases
---------------------------------

The cases ``more/slot_return``, ``more/window_row128`` and ``more/lock_held``
were written for the four-lane survivors of section 4. Each rests on the
pipeline's timing of prefetch events, so each run now asserts at the AXI read
port that its case reached the condition that it was written for, and fails
with the message "not reached" otherwise. A monitor records the first read of
each tile, which gives the order of allocations.

* ``more/slot_return``: a tile is read again right after the tile that took
  its slot, the two being its quadrant's last two allocations ((1, 16) after
  (1, 0)).
* ``more/window_row128``: the reads stop while writes are held, the strip is
  longer than the window reaches, and source row 128 is crossed only after
  the writes resume.
* ``more/lock_held``: the reads stop while writes are held, the pass is one
  strip that the window covers, so that only a lock can stop the reads, and
  the next tile read takes an earlier tile's slot ((5, 24) on the slot of
  (5, 8)). The case was made for four lanes. At three lanes the window stops
  the prefetcher at group 1,728 of 2,112, before the slots come round, so the
  lock wait is not reached there, the run prints that it is judged at four
  lanes, and only the stop of the reads is asserted at the base.
* ``pass_after_held_writes`` records whether the reads stopped before its
  limit of 40,000 cycles, and fails otherwise.

``make bench-reach-fault`` gives each case another case's data (through the
bench's ``+cases`` argument and ``tests/cases/reach_other_data.sed``) and
passes only when each assertion then fails with its own message. It sees all
three fail at both levels. At the base ``more/lock_held`` takes the data of
``rot090``, whose every tile is read while writes are held, so only the stop
of the reads fails there. The loop's limit is seen to fail in release 2.1's
bench (section 6.5).


5.5 Recorded figures
--------------------

The whole recorded sign-offs of release 2.0 (``runs/signoff_6.rst``) gave
the figures below on the RTL of commit ``2e92856``. Every run of the bench
also passed on the synthesized and routed netlists at both levels (24 of 24
gate-level runs).

==============================  ===================  ===================
figure                          ``islander_eis``     ``islander_eis_l4``
==============================  ===================  ===================
lines covered                   99.17%               99.16%
branches covered                98.52%               98.49%
mutants, general draw           27 of 30             30 of 30
mutants, control logic          20 of 20             20 of 20
==============================  ===================  ===================

6 Release 2.1
=============

Release 2.1 changes the bench by ``eco/metal_1/2_bench.patch``, which make
applies with the RTL patch to a copy (specification section 15.3). The
frozen bench of release 2.0 is not edited. The patched bench keeps twelve
runs, and the checks below were added inside them. Its register runs expect
``ID`` 0x45495321 at both levels.

6.1 Reset entry
---------------

The clk_reset run waits until 32 reads are outstanding and a 3-beat write
burst is partly sent, then drives ``rst_n`` low for 100 edges of ``clk``, changing it a
quarter period after an edge. The memory and IMU models stay
out of reset and go on offering read beats, write readiness, write responses
and an IMU beat. At every edge from E3, the first edge at which a transfer
belongs to the domain in reset, through the second edge after ``rst_n``
rises, the run checks the AR, R, AW, W, B and IMU channels and fails with
"reset entry: CHANNEL transfer at the clk edge N" on any handshake. It also
fails with "not reached" if the ports were idle at the reset or the models
offered no beat during it. After the window the memory model alone is reset
for one edge, as ``rst_n`` would reset the network's ports, and the run goes
on with an access in the first cycle after the reset.

The ring_reset run now resets ``ring_clk`` once 8 reads are outstanding and
fails unless the clk ports took transfers while ``ring_rst_n`` was low, as
the interface states for a ring reset alone. It saw 18 edges with a
transfer. ``ring_out_valid`` keeps the checks of release 2.0.

The fault cases run the patched bench on other inputs and pass only when it
fails with the expected message.

==========================  =================================================  ====================================
target                      input                                              result
==========================  =================================================  ====================================
``reset-entry-fault``       release 2.0's RTL                                  base: AW and W transfers at edge 3;
                                                                               four lanes: R, AW and W at edge 3
``ring-reset-fault``        ring resets sent before the pass reaches the AXI   "the clk ports took no transfer"
                            ports (``tests/cases/ring_reset_before_traffic``)
==========================  =================================================  ====================================

On the patched RTL the clk_reset run checked 100 edges with no transfer at
both levels.

6.2 Five and six lanes
----------------------

The patched bench builds the base top with ``LANES`` 5 or 6 (define
``BENCH_LANES``) on cases generated at that lane count
(``tests/cases/l5``, ``tests/cases/l6``, ``make cases-check-l5`` and
``-l6``). ``make bench-lanes`` runs registers, workload, abort and warm at
each, in about 5 s a lane count, with both assertions on: the stager's
``no_overflow`` and ``stager_copy_ahead``, which compares the tile cache's
copy with the stager's count six cycles later outside the six cycles after a
pass start. On release 2.0's RTL every run failed on ``no_overflow``. The
rates measured on the patched RTL are below, in samples per 1,000 cycles.

=========  ========  ========  ========  ========
run        3 lanes   4 lanes   5 lanes   6 lanes
=========  ========  ========  ========  ========
warm       2,902     3,916     3,911     3,916
workload   2,335     2,930     3,029     3,084
=========  ========  ========  ========  ========

``make stager-copy-fault`` compares the copy one cycle early and passes only
when the five-lane workload run then stops on ``stager_copy_ahead``. The
other eight runs were run once at five and six lanes outside CI. They pass
except stress, which fails at both on the reach assertion of
``more/window_row128``, a case written for the prefetch timing at four
lanes. No case has been written for that condition at five or six lanes.
Nothing at five or six lanes was run in four states or on a netlist.

6.3 Frame limits
----------------

``more/beyond_width`` (frame run, both levels) reads a source 6,216 samples
wide and 16 high into a 48 by 16 output across column 6,144. The generator
models the aliasing that the interface states: source columns at 6,144 and
above take the data of the column 6,144 lower, and their reads go to the
wrapped addresses. The pass ends, the AXI checkers find no error, and the
read list, bursts and output match the model at both levels.

6.4 Held-writes loop
--------------------

``make held-writes-fault`` slows the read beats to one in 300 cycles while
the writes of ``more/window_row128`` are held, and passes only when the stress
run fails with "reads went on for 40000 cycles of held writes". It does at
both levels.

At three lanes an output row takes 11 groups, so the one-strip pass of
``more/lock_held`` has 2,112 groups. With writes held the lanes stop at the
first group of the third output tile (group 704), and the prefetcher's window
reaches 1,024 groups further, to group 1,728. The slot of (5, 8) comes round
only after that, so the window stops the reads before any locked slot is
met, and no case at three lanes reaches the lock wait with this geometry.
At the base the run asserts that the reads stop within the loop's limit,
that fewer tiles are read while writes are held than the pass fetches, and
that the pass is then right in full.

6.5 Recorded figures
--------------------

The whole recorded sign-offs of the ECO levels (``runs/eco_2_metal_1.rst``)
gave the figures below on the patched RTL and bench. Every run of the bench
also passed on the synthesized and the rewired routed netlists at both
levels (24 of 24 gate-level runs), the clk_reset run's reset-entry check
included.

==============================  =========================  =========================
figure                          ``islander_eis_metal1``    ``islander_eis_l4_metal1``
==============================  =========================  =========================
lines covered                   99.17%                     99.16%
branches covered                98.52%                     98.49%
mutants, general draw           27 of 30                   30 of 30
mutants, control logic          20 of 20                   20 of 20
==============================  =========================  =========================

The base's survivors are mutants 17, 21 and 25 of section 2, as in release
2.0.


7 Release 3.0: the 1.2 GHz grade
================================

The grade ``islander_eis_1200`` runs the bench of release 2.1 with the
grade's own patch, ``grade_1200/2_bench.patch``, applied after release 2.1's
to the same copy (specification section 16.1). The design description gives
the define ``ISLANDER_EIS_1200``, which selects the wrapper top
``islander_eis_1200``, a ``clk`` period of 0.833 ns and ``ID`` 0x45495330 in
the register runs and in the ring's answer. The benches that look inside the
design (front gate, four-state reset) reach the units under ``dut.u_core``.
The grade has three lanes, so it takes the base's cases in ``tests/cases``.
No check is removed or changed, and the checks below are added.

7.1 Read issue check
--------------------

The read checker keeps O(k), the reads outstanding before the handshakes of
cycle k, in every run. A new address in cycle k+1 (``rd_axi_arvalid`` high,
and not held from an address that waited in cycle k) was decided in cycle k
and must have O(k) of at most 62 (specification section 16.2). Otherwise the
run fails with "read issue: read of ADDRESS presented on a decision with N
reads outstanding, at most 62". The workload run must also meet the limit.
It fails with "read issue: not reached" unless 64 reads were outstanding at
some point and at least one new address was decided at 62.

Every run prints its counts. The counts of the twelve runs on the grade's
RTL are given below, with the most reads outstanding in the run (peak) and
the cycles that began with 64 reads outstanding.

==================  =============  ==============  ===========  ============
run                 new addresses  decided at 62   peak         cycles at 64
==================  =============  ==============  ===========  ============
``workload``        2,024          317             64           636
``angles``          2,600          55              64           427
``shutter``         1,872          100             64           382
``frame``           1,376          68              64           279
``stress``          10,768         0               48           0
``abort``           4,104          283             64           1,552
``clk_reset``       1,336          130             64           444
``ring_reset``      496            349             64           413
``ring_handshake``  0              0               0            0
``registers``       640            0               48           0
``history``         2,544          36              64           226
``warm``            48             0               16           0
==================  =============  ==============  ===========  ============

7.2 Reset entry
---------------

The reset-entry check of section 6.1 runs unchanged in the clk_reset run at
0.833 ns. On the grade's RTL it checked 100 edges in reset with no transfer,
while the models offered on 100 AR, 79 R, 100 AW, 100 W, 99 B and 100 IMU
edges. The ring_reset run saw 20 clk edges with a transfer while
``ring_rst_n`` was low.

The check is weaker at the grade than the fault case shows. The run's reset
meets a write burst half sent, so an ungated ``wr_axi_wvalid`` or
``wr_axi_awvalid`` takes a transfer at the third edge. The same reset meets
no AR or R transfer at that edge, so a grade whose ``rd_axi_rready`` or
``rd_axi_arvalid`` alone lost its gate with ``rst`` passes the clk_reset run.
A probe that ungated each of these two ports alone was not caught by the
clk_reset run.

7.3 Fault cases
---------------

The fault cases run the grade's bench on other inputs and pass only when it
fails with the expected message and no other.

==========================  ================================================  ==========================================
target                      input                                             result
==========================  ================================================  ==========================================
``read-issue-fault``        release 2.1's decision in a copy of               workload fails on the read issue check,
                            ``source_reader.sv``                              first with 64 reads outstanding at the
                                                                              decision
``read-issue-reach-fault``  a memory latency of 40 cycles in the workload     peak of 48 outstanding, no address
                            run                                               decided at 62, "read issue: not reached"
``reset-entry-fault``       the grade's RTL with ``wr_axi_wvalid`` taken      "reset entry: W transfer at the clk edge
                            from the packer without its ``rst`` gate          3 after rst_n fell"
``locate-hold-fault``       ``locate_y_lower`` loaded in every cycle in a     stress fails in its held-writes
                            copy of ``group_tiles.sv`` (mutant 95)            ``strip45`` pass on a read that the pass
                                                                              does not need
==========================  ================================================  ==========================================

Release 2.1's decision (``outstanding_next < 64``) presented addresses on
decisions with 63 and 64 reads outstanding. With it the workload run decided
32 addresses at 62 and spent 870 cycles at 64 outstanding, against 636 with
the grade's decision.

7.4 Runs and figures
--------------------

All twelve runs pass on the grade's RTL in two states, in the sign-off
command's Verilator build and in the simulator's own build (``make bench
DESIGN=islander_eis_1200``). The workload run measures 2,339 samples per
kcycle on the 45 degree strip, against the limit of 1,420, and the warm run
2,902. The sign-off command also runs them on the synthesized and routed
netlists as it draws them, and measures coverage and mutants as at the other
levels. The whole sign-off of the grade's first layout
(``runs/grade_2_signoff.rst``) gave the figures below.

==============================  ======================
figure                          ``islander_eis_1200``
==============================  ======================
gate-level runs                 24 of 24
lines covered                   99.17%
branches covered                98.52%
mutants, general draw           29 of 30
mutants, control logic          19 of 20
==============================  ======================

The grade's draw differs from the base's. Its survivors were mutant 12 of
the general draw, bit 5 of ``number[379]`` of the lock table inverted
(``lock_table.sv`` line 46), and mutant 95 of control logic, ``advance &&
in_valid`` of ``group_tiles.sv`` (line 156) stuck at 1. The stress run gained
two passes at the grade (``runs/grade_3_mutants.rst``). ``strip45`` with the
writes held stops the prefetcher's window while the locate stage holds a
group just above source row 128, and catches mutant 95 by a read that the
pass does not need (``make locate-hold-fault``). ``more/lock_held`` run again
with a read latency of 15 cycles passes, but does not catch mutant 12. At
three lanes every lock that the runs meet has passed by more than the 32
groups that the inverted bit is worth, so the mutant can at most delay a
fill, and no run bounds a pass's cycles that tightly. Mutant 12 stays a
survivor. With the two passes the draws catch 29 of 30 and 20 of 20
(``--only bench,mutants``).

``make ci DESIGN=islander_eis_1200 CI_CHECKS=design,bench`` runs the grade
in CI. It runs the sign-off command's design and bench checks on the patched
copy, the flow through placement with its checks, the floorplan check and its
fault case, the equivalence proof of the placed netlist, the early sign-off
on the placed DEF, and the four fault cases of section 7.3.

8 Release 3.1: abort at the last write response
===============================================

The ECO levels of release 3.1 run their start level's bench with one more
patch each, ``eco/metal_2/2_bench.patch`` at 1.06 GHz and
``grade_1200/metal_1/2_bench.patch`` at the grade (specification section
17.3). It expects ``ID`` 0x45495322 or 0x45495331 and adds the abort race to
the ``abort`` run. No check is removed or changed.

8.1 Abort race
--------------

The race runs on ``race_last``, a 12 x 1 output row at 20 degrees with manual
roll over a 32 x 16 source, with reads and write responses answered at once.
A gate of the bench between the memory model and the block holds the write
response. Each race starts on a ``ring_clk`` edge that lies at the same
phase of ``clk`` as the first race's, within 7 ps, so that the ABORT's
crossing into clk takes the same number of edges every time. The ABORT
packet leaves on the next ring edge, and the response is released a quarter
period after edge ``spacing - 1``, counted from the starting edge. The sweep
takes 21 spacings one edge apart, centred on 94 ns. Each race must end with
STATUS 0x48 or 0xC0, with the handshake on the intended edge, every read
beat taken, one burst and one response, and the output word written. The
same pass then runs again without a reset and must do the same and end with
0x48. The run fails unless at least one race ended each way. Every message
of the race starts with "abort race: spacing N".

The race sees 9 endings with DONE and 12 with ABORTED at every level, and
the first ABORTED spacing is 99 at 1.06 GHz and 112 at the grade. On the
start levels' RTL the spacing after it fails, because the next pass ends at
once (``make abort-race-fault``, ``runs/eco_3_abort_race.rst``). The phase
alignment depends on the two clock periods, which give a repeating phase at
0.943 and 0.833 ns. At a period whose phases never repeat within 2,000 ring
edges the run fails with "abort race: no ring edge".

8.2 Gated flags
---------------

Two assertions of the patched RTL check in every run that ``sweep_done``
and ``rd_error`` are low and the prefetcher idle while the front gate is
closed, and that ``pass_done`` and ``wr_error`` are low and the packer idle
while the packer gate is closed. On the start levels' RTL with the
assertions alone added, the abort run stops on ``packer_flags_clear`` at the
race that leaves the flag set. The mutants do not reach them, because the sign-off
command's mutants run the bench with the assertions left out.

8.3 Mutants and coverage
------------------------

The draws of the three ECO levels are those of their start levels, with the
same survivors (sections 2 and 7): 27 of 30 and 20 of 20 at
``islander_eis_metal2``, 30 of 30 and 20 of 20 at ``islander_eis_l4_metal2``
and 29 of 30 and 20 of 20 at ``islander_eis_1200_metal1``. The bench covers
99.17% of lines and 98.63% of branches at three lanes and 99.16% and 98.61%
at four.
