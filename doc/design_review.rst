.. ===========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ===========================================================================

==========================
Islander-EIS design review
==========================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show with a failing case. A second review of the
plan followed with four further cases (R2-1 to R2-4). The third review
(R3-1 to R3-11) covered the change of the clock plan that put the prefetcher
and coordinate generator behind a front root gate, made because the routed
block's idle standard-cell power was 32.8% of full load against 15%. Two
reviewers took it, each with the requirements, the specification, the
interface and the proposed change. No requirement was eased. The signed-off
block was then read as chip integration reads a block before accepting it,
and the cases that would weaken what integration relies on are R4-1 to R4-7.
They were fixed in the flow, the sign-off configuration and the documents,
with the RTL frozen. Release 1.0 was then read once more as a hand-off taken
from the repository alone, which gave R5-1 to R5-3, fixed for release 1.1
with the RTL still frozen. Release 1.1 was read again before the four-lane
derivative was hardened, which gave R6-1 to R6-3. The derivative's plan
(specification section 13) was reviewed by one reviewer with the
requirements, the plan, its limits and the released project, and the five
faults found (DV-1 to DV-5) were each checked against the frozen RTL built at
four lanes. Release 1.2 was read once more before release 1.3, which gave
R7-1 to R7-4, and the review of the capability ECO's plan (specification
section 14 at commit ``b2aafc2``) gave CAP-1 to CAP-7. Release 1.3 was read
before the base-layer respin of release 2.0, which gave R8-1 to R8-5, and the
review of the respin's plan (specification section 14) gave RS-1 to RS-5.
Release 2.0's RTL was then read against the interface and the
specification, with short simulations against the model, which gave FR-1 to
FR-3, and the plan of metal revision 1 (specification section 15) was read
twice in turn, which gave MR-1 to MR-7. R9-1 comes from release 2.0's own
notes. The plan of the 1.2 GHz speed grade (specification section 16) was
read against release 2.1, which gave SG-1 to SG-5. A fault of the released
blocks of releases 2.1 and 3.0, found by a short simulation at the ports,
gave AR-1, and the change of release 3.1 (specification section 17) covers
it.
Each finding below gives its failing case, its severity, the fix now in
the specification or the reason for none, and the bench run, model or layout
run that covers it. Run names are the testbench's plusargs.

2 Findings
==========

The findings and their cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - 45 degrees, LANES 4. Group g misses tile T and locks its slot. The
       single-port tag SRAM cannot show the new tag to group g+1 one cycle
       later, so g+1 waits about 140 cycles or fetches T twice. The modelled
       rate falls to 460 to 1,160 samples per kcycle.
     - serious
     - Each quadrant compares lookups with its last two allocations ahead of
       the SRAM data (specification 5.3).
     - Murphi pipeline model; ``test=workload`` checks at least 1,420 samples
       per kcycle and exactly 8 read beats per distinct tile.
   * - DR-2
     - The prefetcher waits for read room at group g, and the lanes compute
       g's slot, find the older tile filled and unlocked, and read it.
     - serious
     - The lanes take a group only when it has been looked up and all its
       fills are written. Fill state clears at allocation (specification 5.5).
     - ``test=stress`` at 16 outstanding reads and 256 cycles latency,
       bit-exact. Assertion in the tile cache that the lanes never pass the
       looked-up count.
   * - DR-3
     - Tags survive a reset and a frame change, so a second frame on the same
       geometry hits on the first frame's tiles. Valid bits are random after
       power-up.
     - serious
     - A 64-entry sweep of all four tag SRAMs after every clk reset and at
       every pass start. START waits for the sweep (specification 5.6).
     - ``test=abort`` (two frames on one geometry), ``test=clk_reset``
       (mid-strip reset, start after reset).
   * - DR-4
     - rst_n pulses with a write burst half sent and 64 reads outstanding. The
       interconnect keeps them, and stale beats complete the next frame's
       transfers.
     - serious
     - Abort command that completes open bursts with wstrb zero and sinks all
       outstanding beats and responses. The integration notes require rst_n
       to reset the network ports where software cannot abort first.
     - ``test=abort``, ``test=clk_reset``. AXI protocol assertions in every
       run.
   * - DR-5
     - A reset with no frame in flight. Closed root clock gates keep the
       gated flops from seeing the synchronous reset.
     - serious
     - The root gates are open during reset, the sweep and any pass or abort
       (specification 8, 11.1).
     - Assertion in the pass controller. Four-state reset simulation (to
       come with the first full pass).
   * - DR-6
     - A short clk reset in the middle of a ring handshake replays or loses a
       register access.
     - serious
     - Four-phase handshake. The clk side acts only on a request first seen
       low after its reset. The node refuses accesses while the clk domain is
       in reset (interface 3.3, 6.1).
     - ``test=ring_handshake``.
   * - DR-7
     - Near 180 degrees, keying exposure time by the output row index applies
       the rolling-shutter correction in reverse.
     - moderate
     - Exposure time from the source row under the output row's centre, found
       with the previous row's step, chroma rows doubled (specification 2.3).
     - ``test=shutter``, and the model's own tests.
   * - DR-8
     - The farthest sinks are about 330 um of wire from the clk pin, which
       costs about 359 ps derated against 350 ps.
     - moderate
     - A 300 ps segment budget with SLVT clock cells, a trunk on M6 and M7 with
       a non-default rule and fine gates of ICGx2 or larger (specification 8).
     - Clock report after the tree and after routing (to come with the first
       full pass).
   * - DR-9
     - The cell split left out the IMU ingress, the cache control and the
       per-row table, so the sizing rule could choose LANES 3, whose groups
       straddle the packer's 4-sample words on a RAM with no write mask.
     - moderate
     - Split corrected. The packer stages lane outputs and writes only whole
       words for any LANES (specification 10).
     - First synthesis counted by unit. ``test=warm`` measures LANES samples a
       cycle on a warm 0 degree tile.
   * - DR-10
     - LANES 6, 0 degrees, scale 1.0, a CORDIC cosine of 1 + 2^-20. One
       column bank is then needed at two addresses in one group.
     - minor
     - Steps saturated to a magnitude of at most 1.0 (specification 2.4).
     - ``test=angles`` directed case with start fraction 1 - 2^-16. Assertion
       in the tile cache that each bank gets one address per group.
   * - R2-1
     - A pass is aborted just after its first reads and started again. The
       sweep clears the tags but not the bypass entries, locks or fill
       state, so the first lookup waits forever. Two passes over a 24x16 plane
       output the first frame's samples.
     - serious
     - The sweep clears the bypass entries, locks, fill state and group counts
       together with the tags (specification 5.6).
     - Murphi models (abort and restart, repeated passes). ``test=abort``.
   * - R2-2
     - At 180 degrees the last chroma rows need the roll at source row 0, about
       33 ms earlier. A short history loses the entry, so chroma is rotated
       differently from luma.
     - serious
     - A 16-entry history with programmable decimation, spanning 64 ms at a
       1 kHz IMU. Queries outside the history extrapolate from the nearest
       entry (specification 3.4).
     - ``test=history`` with timestamps spanning 64 ms.
   * - R2-3
     - A clk reset of 4 ns ends before the ring node sees it. A start command
       is executed and then answered as refused.
     - serious
     - The clk side ignores requests until the node has acknowledged the
       reset, and then until it has seen the request low (interface 6.1).
     - ``test=ring_handshake``.
   * - R2-4
     - A ring reset in the middle of a packet. The idle node takes the next
       data byte as the start of a new packet.
     - serious
     - A packet is six bytes with valid high throughout, and a low cycle
       between packets. After reset the node waits for valid low
       (interface 3.2, 6.2).
     - ``test=ring_reset`` with data bytes equal to a command.
   * - R3-1
     - START from idle. If ``sweep_start`` were high one cycle before BUSY and
       SWEEP, the front gate would still be shut in that cycle, the
       prefetcher would miss the pulse, and SWEEP would never fall.
     - serious
     - None needed in the RTL, since ``sweep_start``, ``start_accept``, BUSY
       and SWEEP are registers set on one edge. The specification now says so
       (11.1), and an assertion holds all three gates open with
       ``sweep_start``.
     - Every bench run starts its passes from idle. Assertion
       ``gates_open_for_sweep``.
   * - R3-2
     - A query is answered after an abort has completed. If
       ``roll_query_open`` fell in the answer cycle, the edge that takes
       the answer would be shut out, and the next pass would wait for it
       forever.
     - moderate
     - ``roll_query_open`` comes from the coordinate generator's request and
       pending flops, which the edge that takes the answer clears
       (specification 8, 11.1).
     - ``test=abort`` cases aborted during the table fill. Assertion
       ``answer_through_front_gate``.
   * - R3-3
     - A query flag without reset powers up at 1, holds the front gate open
       when idle and makes the first pass wait for an answer that never
       comes.
     - moderate
     - Both flags behind ``roll_query_open`` are cleared by reset
       (specification 11.1).
     - Four-state reset run checks the three root gate enables at 0 for 100
       cycles after the post-reset sweep. ``test=clk_reset`` with a query
       outstanding.
   * - R3-4
     - The four-state fault case (root gates without their reset term) cannot
       fail if SWEEP is high during reset.
     - moderate
     - None needed. SWEEP rises only after reset, and STATUS reads 0x02 during
       the post-reset sweep, so the interface's reset value of 0x42 was wrong
       and is now 0x02 (interface 2).
     - ``make reset-four-state-fault`` is seen to fail on the deposited AXI
       valids.
   * - R3-5
     - START, then ABORT during the sweep. A ``pass_start`` after the aborted
       sweep would start the gated units with BUSY clear and freeze them.
     - moderate
     - ``pass_start`` is raised only while BUSY is set and ABORTING is clear,
       and SWEEP falls with ``sweep_done`` (specification 11.1).
     - ``test=abort`` cases aborted 6, 8 and 40 cycles after START, inside
       the sweep. Assertion ``gates_open_for_pass``.
   * - R3-6
     - A pass with ``OW`` or ``OH`` zero produces no groups and would never
       end, holding every gate open.
     - moderate
     - The packer ends such a pass with DONE (specification 4).
     - ``test=registers`` zero-size passes, with manual and estimated roll.
   * - R3-7
     - STATUS is given as 0x42 after reset, with IDLE and SWEEP both set,
       against the rule that IDLE is set only when BUSY, SWEEP and ABORTING
       are clear.
     - minor
     - Reset value corrected to 0x02 (interface 2).
     - ``test=clk_reset`` reads STATUS during and after the post-reset sweep,
       with clk slowed to 3 ns so that the sweep outlasts the ring's refusal.
   * - R3-8
     - ABORT during a strip's table fill with the prefetcher and packer idle.
       The abort completes at once, and the coordinate generator could freeze
       part-way through a row and resume it during the next sweep.
     - minor
     - ABORTING is high for at least one edge of the front clock, and it
       clears the coordinate generator's fill sequencer, table and steppers
       (specification 11.1).
     - ``test=abort`` cases aborted at several points of the first table
       fill, each followed at once by a new START, bit-exact.
   * - R3-9
     - Recoding the registers to load only on reset or a write would stop the
       STATUS bits and RESTART from following their events.
     - minor
     - Not applicable. The registers were not recoded. The ring request fields
       are copied into clk flops first, so the write enables no longer lie on
       the crossing's max-delay path and synthesis gates them. STATUS keeps its
       own logic.
     - ``test=registers`` and ``test=ring_handshake``.
   * - R3-10
     - The die centre lies over a bank, so the root gates cannot sit exactly
       there.
     - minor
     - The clock tree script places the three gates on the nearest row clear
       of every macro and its halo, and reports their locations.
     - Clock report after the tree and after routing.
   * - R3-11
     - The ring node runs on ring_clk, so only the clk side of its crossing is
       on the ungated root.
     - minor
     - Wording corrected (specification 8).
     - None needed.
   * - R4-1
     - IR drop was judged with the supplies fed over the whole length of every
       M7 strap. The SoC grid reaches the block only through V7 arrays where
       its M8 straps cross the M7 straps, and at a 20 um grid in the worst
       phase the tag SRAMs at the north end of the straps dropped 3.41% on
       VDD.
     - serious
     - The assumed SoC grid is stated (specification 12.5, integration notes
       4.1) and its crossings are sign-off's feed points, generated from the
       routed DEF. The M7 straps now stand 5.4 um apart for each net.
       Both rails stay within 3% up to a 30 um grid at any phase.
     - ``runs/power_1_soc_grid.rst``, ``runs/signoff_4.rst``;
       ``make soc-feed-points-check``.
   * - R4-2
     - The ring_clk tree was about 170 ps shorter than clk's, so shift mode
       padded the ring-to-clk crossing with 282 hold buffers, and the two
       clock pins could not be balanced to one figure.
     - moderate
     - The tree step delays ring_clk at its pin by buffers of the tree's
       flavour to clk's mean insertion (specification 8). The clock report
       gives ring_clk's insertion and skew.
     - ``runs/route_5_ring_clk.rst``; clock report.
   * - R4-3
     - The README's picture showed only the clock tree over macro outlines,
       so unit regions and the select band could not be judged.
     - minor
     - ``make pictures`` draws the routed layout with cells coloured by unit
       and a legend, and the clock tree picture goes with the clock report.
     - ``make pictures``, ``make pictures-fault``.
   * - R4-4
     - ``make signoff`` did not build the hand-off views, so nothing tied
       them to the signed-off database.
     - moderate
     - ``make signoff`` ends with the views and a list of their sizes and
       checksums, from the same routed database.
     - ``runs/release_1_0.rst``.
   * - R4-5
     - The clock report was a table under ``build/``, quoted only by its
       summary.
     - moderate
     - The release run writes ``runs/clock_report.rst`` by
       ``make clock-document``: root and fine gates, insertion per branch
       and per SRAM clock pin, skew per clock, slew, at SS and FF in both
       modes.
     - ``make clock-document``, ``make clock-document-fault``.
   * - R4-6
     - The hold risk named by the requirements, short macro-to-flop paths
       across the gated and ungated branches, was shown once in a run
       record and not reported.
     - serious
     - The clock report has a section on hold across branches: for each
       SRAM group and each pair of branches, the worst hold slack with its
       launch and capture branch, skew and hold buffers, at SS and FF in
       both modes.
     - ``make hold-branches``, ``make hold-branches-fault``.
   * - R4-7
     - The timing views were not compared with the block. Their writer
       turned the max delay bounds of ``rst_n`` and ``ring_rst_n`` into
       setup arcs that credit the clock latency, optimistic by 208 ps at SS.
     - moderate
     - The views leave out those pins and ``scan_in[2]``
       (``constraints/views.sdc``). ``make abstract-check`` compares every
       port's setup and hold requirement and clock-to-output delay with the
       block at both corners, within the tolerance of specification 12.6.
     - ``make abstract-check``, ``make abstract-check-fault``.
   * - R5-1
     - The README, the release record and the runs table said that release
       1.0 and the RTL freeze were tagged ``v1.0`` and ``rtl-freeze``, and a
       clean checkout of main held neither tag.
     - serious
     - ``doc/releases.rst`` lists each release with the commit that its run
       built, the commit that adds its record, the record, the date and the
       changes. The documents name commits, and nothing relies on a tag.
     - ``doc/releases.rst``; ``runs/release_1_1.rst``.
   * - R5-2
     - Integration reads the abstract and the timing views at design time,
       but they existed only under ``build/``, an hour's rebuild away.
     - moderate
     - The abstract LEF, both timing views, the constraints and
       ``views.txt`` (sizes and checksums of every view, the GDS, netlist
       and extraction included) are committed under ``views/`` by
       ``make views-commit``. ``make signoff`` writes the views before the
       command runs, and ``[[rebuilt]]`` entries compare each committed view
       with the one just built. The GDS is written without time stamps, so
       its checksum repeats.
     - Sign-off check ``rebuilt`` in ``runs/release_1_1.rst``.
   * - R5-3
     - The hold tables across branches gave the same figure in func and
       shift for every path, which reads as one mode timed twice.
     - minor
     - The hold section quotes the kit's scan flop Liberty lines: D and SI
       each carry a hold check without a scan-enable condition, which case
       analysis cannot switch off, so both modes time both pins. The shift
       tables add the worst hold over the paths that end at scan inputs
       alone, by branch pair.
     - ``make hold-branches``, ``make hold-branches-fault`` (three cases).
   * - R6-1
     - The base's recorded figures (``runs/signoff.csv``) came from the
       layout of ``signoff_5``, which had no input hold margin. The release
       1.1 run's setup slack moved 18.6 ps of the 18.9 ps that the record
       check allows, so the next run would fail the record on noise, or pass
       a real loss of 18 ps unremarked.
     - moderate
     - The record was renewed with ``--record`` on the release 1.1 clean
       checkout's layout, whose views are those of the release (SIGNOFF PASS,
       29 checks). Setup is now recorded at 17.7 ps and hold at 3.1 ps.
     - Check ``record`` of the base in ``runs/release_1_2.rst``.
   * - R6-2
     - The GDS stage passed with the merge's "Macro not found in LEF"
       warnings when its layer-property file had been written for another
       build path, so a GDS without cells' layout went on to sign-off.
     - moderate
     - The property file is rewritten whenever its text would change, and
       the GDS stage fails on every warning of the merge except the DEF units
       line and the fakerams left empty on purpose.
     - ``make gds-fault`` (a stale property file, 695,852 unexpected
       warnings, stage stopped).
   * - R6-3
     - Setup slack fell from 27.7 ps (1.0) to 17.7 ps (1.1) with no path
       named.
     - minor
     - ``runs/setup_1_0_1_1.rst`` gives the five worst setup paths of each
       release at SS from the sign-off timing tables. The whole loss is on
       ``rd_axi_rvalid`` to the source reader's ``arvalid``, whose two hold
       buffers grew from 70.4 to 80.6 ps under the input hold margin of
       release 1.1. The scan order and placement are not the cause.
     - ``make setup-paths``, ``make setup-paths-fault``.
   * - DV-1
     - A peak goal of 3,960 samples per kcycle cannot be met at four lanes.
       The output buffer turnaround (credit return after the last read, then
       the lanes' latency to the first write) costs about ten cycles every
       two tiles, and the warm run prints 3,916.
     - serious
     - The goal is 3,880, four samples a cycle less 3%, the bench's own
       bound. Specification section 13.6 states the turnaround and its cost.
     - Bench run ``+test=warm`` at the derivative's level (3,916 per
       kcycle), goal ``bench_warm_samples_per_kcycle`` in its sign-off.
   * - DV-2
     - With the three-lane case data, five of twelve runs fail at four lanes
       on the set of tile reads and on the held-writes count. The held-writes
       geometry cannot be generated at four lanes, and the generator rewrites
       each case folder, so a lane argument on the base's paths would
       overwrite the locked data.
     - serious
     - Every case is generated at both lane counts and compared. Five cases
       depend on the lane count (strip45, frame_y, geo_a, geo_b,
       hist_before), and the four-lane data of every case stand in
       ``tests/cases/l4``. The held-writes case has a four-lane geometry of
       its own, a 0 degree strip at scale 0.75 whose tile (22, 0) is first
       needed by the fourth output tile, past the point where the lanes stop.
     - ``make bench DESIGN=islander_eis_l4`` (twelve runs pass),
       ``make cases-check``, ``make cases-check-fault`` at both levels.
   * - DV-3
     - The four-state reset bench forces and reads signals inside the design,
       which gain a level under a wrapper top, and the scripts that run the
       benches did not read the level.
     - serious
     - The bench tops choose the top, the lane count, the case folder and the
       path into the design by the define ``ISLANDER_EIS_L4``, which the
       derivative's design description gives. Every own script takes the
       level from ``make DESIGN=...``.
     - ``make reset-four-state``, ``make scan-shift`` and their fault cases
       at both levels; the base bench prints the same figures and verdicts
       as at release 1.1 (``runs/release_1_2.rst``).
   * - DV-4
     - The size check allows 1.5 times the ``cells`` setting, and the outline
       goal in the project's own configuration could be loosened at any
       time.
     - serious
     - The derivative's locked limits set ``size_ratio = 1.0`` and the
       outline goal of 45,300 um2. The rows and sites of specification 13.3
       are fixed in the derivative's settings.
     - Checks ``size`` and ``goals`` of the derivative's sign-off;
       ``make check-floorplan DESIGN=islander_eis_l4``.
   * - DV-5
     - The release bars allow nothing open, so a derivative with a listed
       miss cannot end its release run in SIGNOFF PASS.
     - moderate
     - A release run with a listed miss is recorded as it ends, and the
       README says on which item the derivative is not signed off.
     - ``runs/release_1_2.rst``.
   * - R7-1
     - A driver on an SoC with the derivative reads the same ``ID`` as on the
       base and zero at index 23, so software cannot tell the lane count or
       the revision of the block that it drives.
     - serious
     - ``CAPABILITY`` at index 23 (the lane count) and ``ID`` 0x45495302
       (revision 2), made by the capability ECO at both levels
       (specification section 14 at commit ``b2aafc2``, interface section 2).
     - The patched bench's ``test=registers``, ``test=clk_reset`` and
       ``test=ring_handshake`` read ``ID`` and ``CAPABILITY`` with each
       level's lane count, on the RTL and in the command's gate simulation
       of both netlists. The command's ``equiv`` proves the changed layout
       against the patched synthesis and ``rtl`` against the patched RTL
       (``runs/eco_1_capability.rst``).
   * - R7-2
     - Five mutants survive at four lanes with no better test (5, 14, 18,
       91 and 95). Mutant 91 lets any ring access write a register, and 5
       sits on the DR-1 bypass, which the four-lane cases no longer reach.
     - serious
     - Five new cases in ``more/`` folders of each level's case data, run
       within the existing angles, frame and stress runs, and a check in
       the registers run that a read ignores its data bytes. The base's
       runs keep their figures and verdicts.
     - ``signoff run signoff/islander_eis_l4.toml --only coverage,mutants``
       on the frozen RTL: 30 of 30 and 20 of 20 caught
       (``doc/verification.rst`` section 4).
   * - R7-3
     - The derivative's static IR is judged at the base's phase of the SoC
       grid, which on the taller die is not its worst (VDD 0.79% there,
       1.81% at the VDD straps' worst phase), and the VSS worst phase was not
       run.
     - moderate
     - The four-lane ECO level is judged with each rail at its own worst
       phase of the 20 um grid, in its own feed-point file.
     - The ``ir`` check of ``islander_eis_l4_capability``, both rails, in its
       recorded run (``runs/ir_2_l4_phase.rst``, ``runs/eco_1_capability.rst``).
   * - R7-4
     - The flow keeps one settings file per level, where the requirements
       describe setup, floorplan, clock and ECO files per block.
     - minor
     - Closed in release 2.0 as R8-3. Moving the settings changed the
       scripts that build the released databases, whose stamps hash them, so
       it waited for the respin (CAP-5).
     - See R8-3.
   * - CAP-1
     - The ECO removes the gates that fed only the changed ``ack_rdata``
       bits, and any hold buffers on their data pins. The frozen placement
       check counts a removed start cell, an exception for fillers matches
       nothing and fails, and repair could remove a start buffer or move an
       upsized cell.
     - serious
     - Start cells are locked and dont_touch, so repair only adds cells. The
       removed cells are listed by name in ``[frozen] except`` with their
       reason, and the goals bound the cells added, removed and moved.
     - Check ``frozen`` and ``goals`` of both ECO levels: 0 moved, 32 and 45
       removed as listed, 78 and 84 added.
   * - CAP-2
     - The frozen start was given as a database, which the sign-off command
       cannot read, so the check could not run.
     - moderate
     - The start is the rebuilt release 1.2 DEF of each level.
     - Check ``frozen`` of both ECO levels.
   * - CAP-3
     - The record file has rows only for the released levels, so a first
       ``--release`` run of an ECO level fails its record check, and
       ``--record`` cannot be combined with ``--release``.
     - moderate
     - A whole ``--record`` run of each ECO level before its release run,
       committed.
     - ``runs/signoff.csv`` rows of both ECO levels
       (``runs/eco_1_capability.rst``).
   * - CAP-4
     - Hold slack at FF is 3.1 and 3.2 ps at sign-off, and the flow's
       extraction reads up to 5.4 ps optimistic, so repairing only where the
       change cost slack can leave a new path negative. An incremental route
       can move clock trunks, which the frozen check does not compare.
     - moderate
     - Hold is repaired on the changed endpoints to 5.4 ps, and the clock
       report of each ECO level is compared with release 1.2's sink by sink
       within 1 ps.
     - ``make clock-compare`` and ``clock-compare-fault`` at both ECO levels;
       checks ``slack`` and ``clocks``.
   * - CAP-5
     - The plan put the ECO in the level's ECO settings, which the frozen
       hold ECO stage hashes, so every edit of the ECO would rebuild and
       change the released database. Moving the settings into new files in
       this release would do the same.
     - moderate
     - The ECO is a stage of its own (``eco/capability/layout.tcl``, a
       settings file per level, its own stamp) after the hold ECO stage. The
       split of the flow's settings files waits (R7-4).
     - ``signoff run signoff/islander_eis.toml --only rebuilt`` and the same
       for ``islander_eis_l4`` in the release run (``runs/release_1_3.rst``).
   * - CAP-6
     - CI was to give the ECO levels only the patched bench, while the
       requirements ask for the early sign-off of every level.
     - moderate
     - CI runs the patch, the patched bench at both ECO levels and the early
       sign-off of each ECO level on its patched synthesis.
     - ``make ci`` (``.ci/run``); the README states its time.
   * - CAP-7
     - The bench has twelve runs at most and both design descriptions hold
       twelve, so a new four-lane run fails the design check.
     - minor
     - The tests for the four-lane survivors are new cases and checks within
       the existing twelve runs (R7-2).
     - Check ``design`` at every level.
   * - R8-1
     - Release 1.3 holds no spare cell and no revision that metal alone can
       change, so any fix after tape-out needs new base layers, and a metal
       fix could not be told apart by software.
     - serious
     - Spare cell groups and four revision tie-cell pairs at both levels,
       and a metal-only ECO stage in the flow library (specification
       section 14).
     - ``make spare-cells`` and ``revision-cells`` at both levels in the
       release runs (``runs/release_2_0.rst``); the trial of metal revision
       1 on the base, judged with ``[frozen]`` from the routed DEF
       (``runs/metal_1_trial.rst``).
   * - R8-2
     - The capability change lives only as a patch and a layout stage. At a
       new base layer it belongs in the RTL.
     - moderate
     - ``CAPABILITY`` and the ``ID`` fields in ``rtl/``. The patch and the
       ECO levels have left main, and release 1.3 builds from its commit
       (``doc/releases.rst``).
     - ``test=registers``, ``test=clk_reset`` and ``test=ring_handshake`` on
       the RTL and the routed netlist, and ``equiv`` and ``rtl`` of the
       routed netlist, at both levels in the release runs.
   * - R8-3
     - The flow keeps one settings file per level (R7-4).
     - moderate
     - Each level has ``setup.tcl``, ``floorplan.tcl``, ``clock.tcl`` and
       ``eco.tcl`` under ``flow/LEVEL``, settings by stage. The stage scripts
       in ``flow/`` are the library.
     - Both levels built by make from those files in the release runs.
   * - R8-4
     - Mutant 25 (the front clock gate's enable stuck at 1) stands with a
       reason that no test checks. No port shows the gate.
     - moderate
     - The row stays, studied at the ports. The front gate bench, which may
       look inside the design, checks that the gate passes no edge with no
       frame in flight and every edge during a frame (``doc/verification.rst``
       section 5.3).
     - ``make front-gate`` and ``front-gate-fault`` at both levels, in CI
       and in the release runs.
   * - R8-5
     - ``more/slot_return``, ``more/lock_held`` and ``more/window_row128``
       rest on the pipeline's timing of prefetch events, and the held-writes
       loop does not assert that it reaches its condition, so a change of
       timing could make them pass without testing anything.
     - moderate
     - Each run asserts at the AXI ports that its case reached its condition,
       and the loop that the reads stopped (``doc/verification.rst`` section
       5.4). ``lock_held``'s lock wait is a four-lane condition.
     - ``test=angles`` and ``test=stress`` at both levels; ``make
       bench-reach-fault``, in which each assertion fails once on another
       case's data; the mutants check at four lanes.
   * - RS-1
     - At revision 0 every bit's net sits on the low tie cell, and the scan
       stage destroys every tie cell without a load, so the four high cells
       would vanish and a metal change would have no cell to move a bit to.
     - serious
     - The scan stage passes over the revision cells by name and stops unless
       it keeps eight (``flow/scan_swap.tcl``).
     - ``make revision-cells`` and ``revision-cells-fault`` at both levels in
       the release runs.
   * - RS-2
     - A check within the twelve runs that the front gate's clock stops when
       idle can neither be written nor catch mutant 25: the bench may not
       reach inside, mutants run without assertions, and no port shows the
       gate.
     - serious
     - Mutant 25 keeps its row. A project bench that may look inside checks
       the gate, with the enable stuck open as a fault case (R8-4).
     - ``make front-gate`` and ``front-gate-fault``.
   * - RS-3
     - A trial configuration in ``signoff/`` would be a level that ``make
       signoff`` must build and sign off, and its release run would fail.
     - moderate
     - The trial's configuration and patch stand in ``eco/metal_trial/``,
       ``make signoff`` does not build it, and its record lists the checks
       run and those left out.
     - ``make metal-trial`` (``runs/metal_1_trial.rst``).
   * - RS-4
     - Held wires can be made only in a session from the DEF, the frozen
       start must be a DEF, and dont_touch on the spare and revision cells
       stops every connect and disconnect of their pins.
     - moderate
     - The metal-only stage starts from the routed DEF in a session of its
       own and clears dont_touch only on the cells that it rewires. The
       trial's frozen start is that DEF.
     - The trial's ``frozen`` check (``runs/metal_1_trial.rst``).
   * - RS-5
     - The pin check was to compare with release 1.3's committed abstract,
       which release 2.0's views replace, so it would compare the new
       abstract with itself.
     - moderate
     - Release 1.3's two abstracts are kept as ``views/release_1_3/*.lef``,
       which the floorplan also reads to place the pins.
     - ``make pin-compare`` and ``pin-compare-fault`` (one pin moved) at both
       levels in the release runs.
   * - FR-1
     - ``LANES`` 5 or 6, roll 90 degrees, source 96x64, output 97x65, scale
       1.0. The tile cache issues a group of ``LANES`` samples every cycle,
       the output stager drains four into 16 slots and nothing holds the
       issue, so the stager overflows, the packer's word count stops short
       of 256, the credits fall to 0 and the pass never ends.
     - serious
     - The issue hold of MR-1 in release 2.1's RTL patch, generated only above
       four lanes. The peak is stated as the lesser of
       ``32 / ceil(32 / LANES)`` and four (specification section 10).
     - ``make bench-lanes``: registers, workload, abort and warm at five and
       six lanes with both assertions on (verification section 6.2).
   * - FR-2
     - The interface said the readies and valids are low while ``rst_n`` is
       low. One cycle after ``rst_n`` fell, ``wr_axi_bready`` and
       ``imu_ready`` were still 1, because the synchronizer asserts the
       domain's reset two edges later.
     - moderate
     - Restated with the edge (MR-3).
     - The reset-entry check of the clk_reset run.
   * - FR-3
     - The register table offered 13-bit sizes with no limit. Beyond 6,144 x
       4,096 the output is silently wrong, through address and tag.
     - moderate
     - The register table gives the limits and the outcome beyond them
       (interface section 2).
     - ``more/beyond_width`` in the frame run at both levels (verification
       section 6.3).
   * - MR-1
     - A group reaches the stager's count seven edges after its issue. A
       hold judged on the stager's own count overflows at six lanes, and one
       that counts groups in flight falls to about 1.56 samples a cycle.
     - serious
     - The tile cache keeps a copy of the stager's occupancy advanced to the
       issue stage, cleared as the stager is, and an assertion compares it
       with the stager's count six cycles later (specification section
       11.7).
     - ``make bench-lanes`` (3,911 and 3,916 warm, 3,029 and 3,084 on the
       45 degree strip at five and six lanes) and ``make stager-copy-fault``.
   * - MR-2
     - With reads outstanding, ``rst`` rises at E2 but ``rd_axi_rready``,
       ``rd_axi_arvalid``, ``wr_axi_awvalid`` and ``wr_axi_wvalid`` fall only
       at E3, so a read beat, an address or a write beat can change hands
       while the domain is in reset.
     - serious
     - The four handshakes gated by ``rst`` at the ports, in metal on spare
       cells at both levels (specification section 15).
     - The reset-entry check on the patched RTL and in the gate-level runs of
       both ECO levels, ``make reset-entry-fault`` on release 2.0's RTL,
       equivalence of each rewired netlist with the patched RTL.
   * - MR-3
     - No synchronized reset can keep the ports low while ``rst_n`` is low:
       up to E2 the domain works, in release 2.1 too.
     - serious
     - The interface (section 6), the specification (section 9) and the
       integration notes (section 3) state the entry at E2 per domain, what
       the ports show from then, and that a network reset by the same pin is
       in reset one edge earlier.
     - The reset-entry check, written from the restated text.
   * - MR-4
     - After a reset of clk alone, reads accepted before E2 still return to
       a cleared count of outstanding reads, so the gating does not end the
       read channel's stall.
     - serious
     - No fix. The documents keep the rule that software aborts and waits
       for ``IDLE``, or that ``rst_n`` also resets the network's ports.
     - The clk_reset run resets the memory model after the window, as the
       rule requires.
   * - MR-5
     - ``ring_out_valid`` has no ready, and gating it changes only which
       byte ends a packet that the ring reset cuts either way.
     - minor
     - Left as released. The interface says what it shows at the ring
       reset's entry.
     - The ring_reset run's checks of release 2.0.
   * - MR-6
     - The AXI pins are on M5 and a changed net is routed again whole, so a
       change capped at M4 cannot serve.
     - minor
     - The new wires use M1 to M5. The nets routed again lose their old
       wires on M6 and M7, so ``layers`` keeps V0 and every layer from V7 up.
     - The ``frozen`` check of both ECO levels.
   * - MR-7
     - Held clock wires become special wires without their non-default rule,
       so a new wire keeps only the LEF's spacing from a clock trunk.
     - minor
     - The stage puts blockages bloated by the rule around the held clock
       shapes while it routes, and measures the least spacing of every new
       wire to every clock wire, stopping on a shortfall.
     - ``make metal-clock-spacing`` at both ECO levels and
       ``metal-clock-spacing-fault`` (nets beside the trunk routed without
       the keep-outs).
   * - R9-1
     - No case drove the held-writes loop to its 40,000-cycle limit, and
       ``more/lock_held`` reaches its lock wait only at four lanes.
     - minor
     - A fault case that slows the reads past the limit. At three lanes the
       window stops the reads before the slot comes round, which the
       verification notes explain with what the run asserts there.
     - ``make held-writes-fault`` (verification section 6.4).
   * - SG-1
     - A parameter line added to ``rtl/`` for the grade shifts the hunks of
       release 2.1's patch, which applies only exactly, and renumbers the
       nets that its rewiring lists name, so both ECO levels of release 2.1
       could no longer be rebuilt.
     - serious
     - ``rtl/`` and ``tb/`` stay frozen. The grade is a wrapper in its own
       patch, applied after release 2.1's patches to a copy in its build
       folder (specification section 16.1).
     - The ``rebuilt`` check at both ECO levels (PASS, 14 of 14 items each,
       in the working tree at the grade's first landing), the release run
       from a clean checkout (``runs/release_3_0.rst``), and ``make
       patch-fault DESIGN=islander_eis_1200``.
   * - SG-2
     - The locked bench tests the base at its defaults, not the grade, and
       expects ``ID`` 0x45495320, so it would pass without touching the
       wrapper and fail on the grade's ``ID``.
     - serious
     - The grade's bench patch selects the wrapper top, the 0.833 ns clock
       and ``ID`` 0x45495330 by the define ``ISLANDER_EIS_1200``
       (verification section 7).
     - The grade's bench (twelve runs), ``make reset-entry-fault
       DESIGN=islander_eis_1200``, which fails on a W transfer at the third
       edge. Ungating ``rd_axi_rready`` or ``rd_axi_arvalid`` alone is not
       caught (verification section 7.2).
   * - SG-3
     - At 833 ps ``rd_axi_rvalid`` reaches the read issue decision 56 ps
       short of its budget, and ``rd_axi_arready`` at the same decision
       needs about 80 ps of hold buffers. The view check allows a tenth of
       the smallest port slack for the views' pessimism, so a port left near
       zero slack fails it too (specification section 12.6).
     - serious
     - The decision reads the registered count alone, one read short of the
       limit, so neither handshake reaches ``arvalid`` through the count.
       Every port keeps 15 ps at SS and 10 ps at FF beyond its budget
       (specification sections 16.2 and 16.4).
     - ``runs/grade_1_placement.rst`` section 3 (38.9 ps at SS at
       ``rd_axi_rvalid``, 13.3 ps at FF at ``scan_in[7]``, no hold buffer
       on ``rd_axi_arready``), and ``make read-issue-fault``, in which
       release 2.1's decision fails the read issue check.
   * - SG-4
     - The base's 30 um SoC grid pitch, scaled by the grade's macro power
       of 3.4 against 3.0 mW, drops 3.39% on VDD, above the 3% limit.
     - minor
     - The grade is judged on the 20 um grid, and the widest pitch is
       derived again at about 25 um (specification section 16.4).
     - The 20 um grid in the sign-off configuration
       (``signoff/islander_eis_1200.soc_grid.toml``, VDD 2.46%, VSS 1.94%,
       ``runs/grade_2_signoff.rst``) and the 25 um run,
       ``make ir-wide-grid DESIGN=islander_eis_1200`` (VDD 2.92%, VSS
       2.40%).
   * - SG-5
     - A later respin of a 1.06 GHz level that counts its own layouts would
       read base-layer revision 3 again, so software could not tell it from
       the grade.
     - minor
     - Base-layer revisions count the layouts of the block's family, so the
       next respin of any level takes 4.
     - The interface's ID table (interface section 2).
   * - AR-1
     - A 12 x 1 pass with its write response held, an ABORT, and the
       response released so that its handshake falls on the edge at which
       ``ABORTING`` rises. The pass ends ABORTED, and the same pass started
       again without a reset ends with DONE within a few cycles, with no
       read, write or write response. The packer's ``pass_done`` is set
       from the old ``finishing`` at the edge that clears it, and the
       abort's completion closes the packer gate with the flag set.
     - serious
     - The flag's next state is ANDed with the complement of ``aborting``,
       in metal alone on spare gates, at all three levels (metal revision 2
       at 1.06 GHz, metal revision 1 at the grade). Two assertions hold
       every completion, error and idle flag of the front and packer units
       clear while their gate is closed.
     - The ``abort`` run's race over 21 spacings on ``race_last``, with the
       same pass run again after each, and ``make abort-race-fault``, in
       which the start level's RTL fails it at one spacing at each level.
