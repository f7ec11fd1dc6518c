.. ===========================================================================
.. protocol_model.rst : Murphi models of the tile lock protocol
.. ===========================================================================

Tile lock protocol models
=========================

1 Protocol
----------

The tile prefetcher walks the rotated path ahead of the lanes. For each
group it looks up the tile of every quadrant it touches in that quadrant's
tag SRAM, locks the slots, and allocates and reads the tiles that miss. The
fill writer puts the returning beats into the banks, and the lanes read a
group once every tile it needs is filled, then release its locks. The start
command sweeps the tables before a plane pass, and the abort command stops
a pass and sinks the reads still outstanding.

Two Murphi models check this protocol before the prefetcher RTL exists.
``model/murphi/lock_protocol.m`` models the messages between the agents.
``model/murphi/prefetch_pipeline.m`` models the prefetcher pipeline cycle
by cycle with all its tables. Both are checked by rumur (version
2025.02.02) with ``make model``. The rules in section 5 follow from the
models and are part of the specification.

2 Message model
---------------

2.1 Contents
~~~~~~~~~~~~

Each rule of the model is one message or one step of one agent, and the
agents interleave freely. A message that its receiver does not expect in
its state fails an assertion. The agents and their messages are listed
below.

=============== ===================================== ==================================
Agent           Sends                                 Receives
=============== ===================================== ==================================
controller      start, sweep done, abort, idle        pass done, no read outstanding
prefetcher      tile read (slot, tile), looked-up     sweep done, release
                count
memory          read beats, in order, any delay       tile reads
fill writer     bank row writes, fill count           read beats
lanes           release of a group's slots, pass      looked-up count, fill state
                done
=============== ===================================== ==================================

Software programs a path (a sequence of groups) and starts a pass. The
model explores every path of its size, every interleaving, and any number
of passes. Each start draws whether the pass may be aborted. A pass drawn
as not abortable has no way out of a hang, so the deadlock check reports
it. Bank rows written before a start are marked as older, because a new
frame is in memory at every start.

2.2 Size
~~~~~~~~

The model is sized so that tiles collide on a slot and several groups are
in flight, as the following table gives.

============================== ======= ==========================================
Item                           Value   Note
============================== ======= ==========================================
slots                          2
tiles                          3       tiles 0 and 2 share slot 0
group shapes                   5       one tile, or two tiles in different slots
groups per pass                4
groups in flight               3       looked up and not yet read
beats per tile                 2       first and last row of the 8
reads outstanding              2
passes                         any     aborts and restarts included
============================== ======= ==========================================

2.3 Left out
~~~~~~~~~~~~

Tag lookups see a tag at once, so the tag SRAM latency, the bypass and the
quadrants are left to the pipeline model. One tile read stands for the
eight single-beat reads of a tile, which return in order. The bank port arbitration
between fills and lane reads, AXI address backpressure, read errors and a
reset of clk in mid-pass are not modelled. A reset of clk in idle is the
same as a start, as far as the tables are concerned. Two outstanding fills
lock both slots, so a stall for read room cannot occur at this size. The
pipeline model covers it.

3 Pipeline model
----------------

3.1 Contents
~~~~~~~~~~~~

One rule is one clock cycle of the prefetcher, the fill writer and the
lanes. Every table is read as registered at the start of the cycle and
written at its end. The inputs drawn each cycle are a read beat, lane
readiness and, in a pass that may be aborted, the abort command. The
tables of each quadrant are listed below.

=================== =====================================================
Table               Contents
=================== =====================================================
tag SRAM            one port, one cycle of read latency, valid and tile
bypass              two entries (index, tile, written), newest first
lock count          per index, 0 to the prefetch distance
fill state          per index, beats written since allocation
banks               per index and row, tile and age (blank, older, current)
=================== =====================================================

The pipeline has two lookup stages. Stage L reads the tag SRAM, or copies
the newest bypass entry for the index. Stage C compares one cycle later,
then locks and allocates. The looked-up count, the lanes' count, the
outstanding read queue and the sweep counter are shared by all quadrants.
The stalls are those of the plan (a miss onto a locked slot, a tag write
that takes the port from a lookup, the wait for read room and the start
command's wait for the sweep) and the wait at the prefetch distance, which
the lock count width sets.

3.2 Sizes
~~~~~~~~~

The model runs at two sizes, set by its constants. The first size has
one quadrant with enough indices for a tag write to stall a lookup. The
second has two quadrants, so that a group touches two tag SRAMs.

============================== ============ =============
Item                           One quadrant Two quadrants
============================== ============ =============
quadrants                      1            2
tag indices per quadrant       3            2
tiles per quadrant             4            3
groups per pass                4            3
prefetch distance              3            2
beats per tile                 2            2
reads outstanding              2            2
sweep cycles                   3            2
============================== ============ =============

Tile t uses index t mod (indices per quadrant), so the first and last
tiles of a quadrant collide. Two quadrants at the first size ran past five
minutes (more than 61 million states), so the second size is cut down.

3.3 Left out
~~~~~~~~~~~~

The 64-entry sweep is shortened to one cycle per modelled index. The
bank port arbitration is replaced by free lane readiness, and AXI address
backpressure by free beat timing. A tag write still pending when the
lanes finish a pass was never reached. The last fill always takes more
cycles than the last tag write. An abort during the sweep is not
modelled. At the two-quadrant size the bypass always covers both indices,
so the forced tag write does not stall a lookup there.

4 Properties
------------

Both models check the properties in the following table. Deadlock is
checked by rumur in stuttering mode. Inside a pass every rule advances a
counter, so a state with no other successor than itself is a hang.

====================================================== =========== ==========
Check                                                  Class       Models
====================================================== =========== ==========
slot reallocated while locked                          ownership   both
a locked slot holds a tile                             ownership   both
fill into a slot owned by another tile                 ownership   both
fill into an unlocked slot                             ownership   both
lock counts match the groups in flight                 ownership   message
one outstanding read per slot                          ownership   message
an outstanding read belongs to its slot owner          ownership   message
lanes read a row never filled                          data        both
lanes read samples of an older frame                   data        both
lanes read another tile from the slot                  data        both
filled rows hold the slot owner                        data        message
compare saw a stale tag                                data        pipeline
second fill of a tile                                  data        pipeline
lanes stay behind the looked-up count                  order       both
fill beat out of order                                 order       both
read beat while idle                                   order       message
pass ended with reads outstanding                      order       both
release of an unlocked slot                            order       both
bypass entry dropped before its tag write              order       pipeline
stall on a slot locked by the same tile                stall       pipeline
hang (no successor state but itself)                   deadlock    both
====================================================== =========== ==========

5 Rules for the RTL
-------------------

The plan leaves the following points open. The models fix them as below,
and the prefetcher RTL must follow them.

====== ======================================================================
Rule   Statement
====== ======================================================================
M1     A slot is locked from the cycle in which the first group that uses
       it passes stage C until the lanes have read the last looked-up group
       that uses it. The model keeps a count per slot, which each such group
       raises and the lanes lower in the cycle in which they read the group
       from the banks. The sequence number of the specification (section
       5.4) gives the same lock, because the lanes read groups in order.
M2     A group passes stage C only while fewer groups than the prefetch
       distance are looked up and not yet read. The lock state must cover
       the prefetch distance.
M3     A group passes stage C in all quadrants at once or in none. It waits
       when any quadrant misses onto a locked slot, when its misses do not
       fit in the outstanding read limit, or at the prefetch distance.
       While it waits it takes no lock and allocates nothing, and stage L
       holds without reading the tag SRAMs.
M4     A lookup hits when the tag view holds the tile, whether or not its
       fill is complete. A lock count carries no tile, so a miss onto a
       locked slot always waits.
M5     A miss onto an unlocked slot writes the tag into the bypass, clears
       the slot's fill state, issues the tile read and locks the slot, all
       in the cycle in which the group passes stage C.
M6     In stage L, a quadrant whose index matches a valid bypass entry
       copies the newest such entry and does not read its SRAM. In stage C
       the newest bypass entry for the index, as registered at the start
       of the cycle, overrides the stage data.
M7     Each quadrant's tag port does one thing a cycle. An unwritten older
       bypass entry is written first, and a lookup that needs the SRAM in
       that cycle waits one cycle. The read of stage L comes next. An
       unwritten newer entry is written in a cycle that needs neither. No
       entry leaves the bypass before its tag write.
M8     Stage C and the lanes use lock counts, fill state, the outstanding
       read count and both group counts as registered at the start of the
       cycle. A release, a completed fill or a retired read is seen one
       cycle later.
M9     The lanes read group g only when g is below the looked-up count and
       the fill state of every slot that the group uses shows all 8 beats.
M10    Reads return in issue order (interface, section 5.1). The fill
       writer keeps the slots of outstanding reads in issue order and
       writes tile row k into row bank k. A beat with no read outstanding,
       or whose row differs from the slot's fill count, is an error and has
       an assertion.
M11    While a pass runs, a fill beat always lands in a locked slot that
       its tile owns, because the slot stays locked until its group is
       read. A beat that arrives during abort is discarded and writes
       neither bank nor fill state. No other beat can meet an unlocked
       slot.
M12    Abort takes effect at the end of the cycle in which it is accepted,
       and a read issued in that cycle is sunk too. From then on there are
       no lookups, tag writes or lane reads. Idle is reported once no read
       is outstanding. The tables are left as they are.
M13    At every start, and after every reset of clk, the bypass entries,
       locks, fill state, looked-up count and lanes' count are cleared
       before the first lookup, and the sweep clears the 64 tag entries of
       every quadrant. The model clears the tables in the cycle in which the
       start is accepted. Any cycle of the sweep is equivalent, provided
       that no bypass entry is written to a tag SRAM during the sweep,
       because such a write would put a stale tag back into a swept entry.
====== ======================================================================

6 Results
---------

``make model`` builds each run under ``build/model/`` and fails on any
error. The runs below used 4 threads. The whole target took 74 s, most of
it in compiling the generated C (about 20 s for the largest verifier).

================================== ============ =============== ========
Run                                States       Rules fired     Time (s)
================================== ============ =============== ========
lock_protocol                      3,116,541    5,522,458       6
prefetch_pipeline                  638,048      2,220,504       5
prefetch_pipeline_two_quadrants    4,419,224    12,765,616      23
================================== ============ =============== ========

Every event that the models are meant to exercise was confirmed reachable
by asserting its absence in a copy of the model. These events include a
lookup served by the bypass, a forced tag write that stalls a lookup, a
miss onto a locked slot, waits for read room and for the prefetch distance,
a lock count at its maximum, and an abort with reads outstanding.

7 Faults and counterexamples
----------------------------

``make model-faults`` rebuilds each model with one fault and fails unless
rumur reports the named error. Fault runs use one thread, so the
breadth-first search returns the same shortest trace every time. The
variants and their first errors are given below.

============================================== ======================================= ========================================= =====
Variant                                        Fault                                   First error                               Steps
============================================== ======================================= ========================================= =====
lock_protocol_keeps_locks                      start leaves locks and fill state       a locked slot holds a tile                18
lock_protocol_lanes_ahead                      lanes ignore the looked-up count        release of an unlocked slot               12
prefetch_pipeline_no_bypass                    no bypass compare                       stall on a slot locked by the same tile   12
prefetch_pipeline_tags_only_sweep              start clears only the tag SRAMs         deadlock                                  22
prefetch_pipeline_tags_only_sweep_no_abort     same, no pass aborted                   lanes read samples of an older frame      28
============================================== ======================================= ========================================= =====

The traces show the following failures.

* lock_protocol_keeps_locks. Group 0 locks slot 0 and reads tile 0, the
  pass is aborted and its beats are sunk. After the restart, slot 0 is
  still locked but holds no tile, so a later miss onto slot 0 would wait
  for a release that never comes. The pipeline variant below reaches that
  hang. Run on four threads with more errors allowed, the same variant
  also stops after a normal pass, where slot fill counts still show
  complete fills of tiles that the sweep has removed.
* lock_protocol_lanes_ahead. The lanes read group 0, then enter group 1
  before its lookup and release a lock that it never took. Run on four
  threads with more errors allowed, the same variant also gives the DR-2
  failure. Group 1 needs tile 2, finds slot 0 filled with tile 0 and
  unlocked, and reads it.
* prefetch_pipeline_no_bypass. Group 0 misses tile 0 and allocates slot 0
  in stage C. Group 1 read the SRAM in the same cycle, still sees no tag,
  and waits on the lock that group 0 took for the same tile. This is
  DR-1.
* prefetch_pipeline_tags_only_sweep. Groups 0 and 1 lock slot 0 for
  tile 0 and the pass is aborted with the read outstanding. The restarted
  pass needs tile 3, which maps onto slot 0. The sweep cleared the SRAM,
  but the bypass entry and both locks of tile 0 survive. The miss waits
  forever.
* prefetch_pipeline_tags_only_sweep_no_abort. A pass reads tile 0 and
  finishes. The next pass on the same geometry finds tile 0 in the
  bypass and its fill state complete. It therefore hits without a read,
  and the lanes read the previous frame's samples.

8 Bench tests
-------------

Each counterexample becomes a directed case of the testbench, as listed
below. All use the luma plane and a memory model whose read data differs
between frames. The output is checked bit-exact against the reference
model.

=================================== ================================================ ================================================
Test                                Stimulus                                         Expected outcome
=================================== ================================================ ================================================
abort_restart_same_pass             Start a pass at roll 0. Hold every read beat.    The first tile's 8 rows are read again. The
                                    Abort in the cycle after the first tile's 8      pass completes, and its output matches the
                                    reads are accepted, then release the beats and   second frame.
                                    wait for idle. Load a new frame and start the
                                    same pass without a reset.
abort_restart_colliding_tile        As abort_restart_same_pass, but the restarted    No wait beyond the sweep at the first group.
                                    pass starts 192 samples (16 tiles) to the        The pass completes, and its output matches.
                                    right, so its first tile maps onto the slot
                                    of the aborted tile.
two_passes_same_geometry            Two passes over a 24x16 plane (one tile per      The second pass issues 32 reads (8 rows of 4
                                    quadrant) with different frames and no reset     tiles). Its output matches the second frame.
                                    between them.
lanes_wait_for_lookup               Roll 0, scale 1.0, plane at least 17 tiles       The lanes' group count never exceeds the
                                    wide, memory latency 256 cycles with 16 reads    looked-up count (assertion). The output
                                    outstanding. The prefetcher waits for read       matches.
                                    room at the first group that needs tile 16,
                                    while tile 0 sits filled and unlocked in the
                                    same slot.
same_absent_tile_two_groups         Start on a swept cache at roll 0. The first two  The tile's 8 rows are read once each. The
                                    groups both need tile (0, 0) alone.              looked-up count rises in two consecutive
                                                                                     cycles.
=================================== ================================================ ================================================

The directed cases stand in the testbench under the names below, each in the
run that its plusargs give.

=================================== ============================ ==================
Counterexample test                 Bench case                   Run
=================================== ============================ ==================
abort_restart_same_pass             restart, restart_b           ``+test=abort``
abort_restart_colliding_tile        restart_far                  ``+test=abort``
two_passes_same_geometry            dr3_a, dr3_b                 ``+test=abort``
lanes_wait_for_lookup               dr2_000                      ``+test=stress``
same_absent_tile_two_groups         first_tile                   ``+test=angles``
=================================== ============================ ==================
