.. ===========================================================================
.. specification.rst : Islander-EIS functional and physical specification
.. ===========================================================================

=====================================
Islander-EIS block specification
=====================================

1 Design
========

Islander-EIS is the horizon-leveling image stabilizer of the action-camera SoC.
It reads one plane of a frame from memory over an AXI4 read master, rotates and
crops it by the camera roll at the exposure time of each output row, interpolates
bilinearly and writes the result over an AXI4 write master. The roll comes from
a complementary filter that runs on the IMU stream from the sensor hub. Software
programs the block over an 8-bit register ring, one plane pass at a time.

The block is one flat level in ASAP7. The core clock ``clk`` runs at 1.06 GHz
(943 ps) and the ring clock ``ring_clk`` at 100 MHz, asynchronous to the core.
The block holds about 50,000 standard cells and 22 SRAM macros.

Frames are planar 4:2:0 with 10-bit samples. Each plane (Y, then Cb and Cr at
half resolution in both axes) is one pass with its own base address, pitch and
size. Samples are packed twelve to a 128-bit beat, sample ``i`` of a beat in
bits ``10i+9`` to ``10i``, and bits 127 to 120 are zero. The 5.3K60 load over
all three planes is 1.5 Gsample/s, which is 1.42 output samples per core cycle.

The ports, registers, ring packets and bus behaviour are given in
:doc:`interface`. This document gives the function, the arithmetic, the units,
the clocks and the floorplan.

2 Normal operation
==================

2.1 Plane pass
--------------

Software writes the pass registers and then sets ``CONTROL.START``. The block
copies every programming register into its shadow copy, sweeps the tag SRAMs and
the fetch state (section 5.6), and then produces the output plane in 32x32
output tiles. Tiles are produced along a strip (a row of 32 output rows), from
the west end to the east end, and strips from north to south. Inside a tile the
rows are produced in order, and each row in groups of ``LANES`` adjacent
outputs. A group never spans two tile rows.

Every output tile is computed in full, including the samples that lie beyond
the output width or height. Only samples inside the output plane are written.
The pass ends when the write response of the last burst has been received.
``STATUS.BUSY`` then falls and ``STATUS.DONE`` is set.

2.2 Output sample
-----------------

Output sample ``(ox, oy)`` of an output plane of ``OW`` by ``OH`` samples takes
the source position ``(sx, sy)``, a pair of signed fixed-point numbers with 16
fraction bits (written Q.16 below). All arithmetic in this document is exact
integer arithmetic. ``>>>`` is an arithmetic shift right, which rounds towards
minus infinity, and ``mod`` gives a non-negative result.

The source position is::

    sx = row_x(oy) + ox * step_x(oy)
    sy = row_y(oy) + ox * step_y(oy)

where the row start and step are defined in section 2.4. The integer part and
the 8-bit weights are::

    ix = sx >>> 16        fx = (sx >>> 8) mod 256
    iy = sy >>> 16        fy = (sy >>> 8) mod 256

A sample is zero when its position lies outside the source plane of ``W`` by
``H`` samples, that is when ``ix < 0``, ``ix >= W``, ``iy < 0`` or ``iy >= H``.
This is the rule of the affine warp in the UW-MPCL approaches document (section
3.2). Otherwise the four neighbours are ``p00 = S(ix, iy)``, ``p01 = S(ix+1,
iy)``, ``p10 = S(ix, iy+1)`` and ``p11 = S(ix+1, iy+1)``, where ``S(x, y)`` is
the source sample and a neighbour with ``x >= W`` or ``y >= H`` reads as zero.
The output is::

    top    = p00 * (256 - fx) + p01 * fx
    bottom = p10 * (256 - fx) + p11 * fx
    out    = (top * (256 - fy) + bottom * fy + 32768) >> 16

The result is at most 1023, so it always fits in 10 bits.

2.3 Roll of an output row
-------------------------

Each output row ``oy`` has its own roll angle ``theta(oy)``, a 20-bit binary
angle (2^20 is a full turn). In manual mode (``ROLL_CTRL.MANUAL`` = 1) every row
takes ``theta = (ROLL_MANUAL + ROLL_OFFSET) mod 2^20``.

In estimated mode the roll is that of the source row under the centre of the
output row, at that row's exposure time. The centre row is found with the
step of the previous output row, because the roll moves by about 0.001 degree
from one row to the next. Keying the time by the output row index would apply
the rolling-shutter correction in reverse near 180 degrees. With ``m`` = 1 for
luma (``PLANE`` = 0) and ``m`` = 2 for chroma, since a chroma row spans two
sensor rows::

    srow(oy)  = clamp((CENTER_Y + (((2*oy - OH) * step_x(oy-1)) >>> 1)) >>> 16, 0, H-1)
    t(oy)     = (FRAME_T0 + ((ROW_TIME * srow(oy) * m) >>> 8)) mod 2^32
    theta(oy) = (roll_at(t(oy)) + ROLL_OFFSET) mod 2^20

For the first row of a pass, ``step_x(-1)`` is the step computed from
``theta = (roll_at(t) + ROLL_OFFSET) mod 2^20`` at the exposure time ``t`` of
the centre row, ``srow = clamp(CENTER_Y >>> 16, 0, H-1)``. ``roll_at`` is the
history query of section 3.4. Any non-zero ``PLANE`` counts as chroma. The rows
of the last strip below ``OH`` continue the same recurrence, because the last
strip is computed in full.

2.4 Row start and step
----------------------

The sine and cosine of ``theta`` come from the CORDIC of section 3.2, as signed
Q.16 numbers ``cos_q`` and ``sin_q``. ``SCALE`` is the crop scale, the source
distance between adjacent output samples, in unsigned Q.16. The steps are
saturated to a magnitude of at most 1.0, because a step above one sample breaks
the bank collision rule of section 5.2::

    step_x = clamp((SCALE * cos_q) >>> 16, -65536, 65536)
    step_y = clamp((SCALE * sin_q) >>> 16, -65536, 65536)

The output plane's centre maps to ``(CENTER_X, CENTER_Y)``, both signed Q.16::

    row_x = CENTER_X - ((OW * step_x) >>> 1) - (((2*oy - OH) * step_y) >>> 1)
    row_y = CENTER_Y - ((OW * step_y) >>> 1) + (((2*oy - OH) * step_x) >>> 1)

``CENTER_X`` and ``CENTER_Y`` lie in 0 to 2^29 - 1, so every intermediate
value fits in a signed 32-bit word.

3 Roll estimator
================

3.1 IMU samples
---------------

Each IMU beat carries a 32-bit timestamp and six signed 16-bit axes (the layout
is in :doc:`interface`). Timestamps count ticks of the sensor hub's clock and
wrap at 2^32. The estimator processes every accepted beat in order. The IMU
rate must not exceed one beat in 64 core cycles on average, and the two-entry
buffer absorbs a burst of two beats.

3.2 CORDIC
----------

Both CORDIC forms run 16 iterations with the arctangent table below, in which
``ATAN[i] = round(atan(2^-i) * 2^20 / (2*pi))``.

The table of arctangents in binary-angle units follows.

====  =======  ====  =====  ====  =====  ====  =====
i     ATAN     i     ATAN   i     ATAN   i     ATAN
====  =======  ====  =====  ====  =====  ====  =====
0     131072   4     10417  8     652    12    41
1     77376    5     5213   9     326    13    20
2     40884    6     2607   10    163    14    10
3     20753    7     1304   11    81     15    5
====  =======  ====  =====  ====  =====  ====  =====

The rotation form gives the cosine and sine of a 20-bit angle ``theta``::

    a = (theta + 2^17) mod 2^20
    q = a >> 18
    z = (a mod 2^18) - 2^17
    x = 159188          (round(2^18 * 0.60725293510314))
    y = 0
    for i in 0..15:
        if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
        else:      x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
    c = x >>> 2
    s = y >>> 2

The quadrant then gives ``(cos_q, sin_q)`` as ``(c, s)``, ``(-s, c)``,
``(-c, -s)`` or ``(s, -c)`` for ``q`` = 0, 1, 2 or 3.

The vectoring form gives the angle of a vector ``(X, Y)``::

    if X < 0: X, Y, z = -X, -Y, 2^19
    else:     z = 0
    for i in 0..15:
        if Y >= 0: X, Y, z = X + (Y >>> i), Y - (X >>> i), z + ATAN[i]
        else:      X, Y, z = X - (Y >>> i), Y + (X >>> i), z - ATAN[i]
    angle = z mod 2^20

3.3 Complementary filter
------------------------

The filter keeps the gravity vector ``G = (Gx, Gy, Gz)`` as three signed 24-bit
numbers in accelerometer units with 8 fraction bits. ``A = (ax, ay, az)`` and
``w = (gx, gy, gz)`` are the beat's accelerometer and gyro axes.

The first beat after a reset of clk, and the first beat after
``ROLL_CTRL.RESTART`` is written, starts the filter from the accelerometer
alone, ``G = A << 8``. A write of RESTART empties the history at once. The
filter reads the live ``ALPHA``, ``GYRO_K``, ``RATE_K`` and
``HIST_DECIMATION`` registers at every beat, since it runs between passes.
``GYRO_K`` and ``RATE_K`` are unsigned. Every later beat first propagates ``G`` with the gyro and
then blends it with the accelerometer. ``sat24`` clamps to the signed 24-bit
range::

    dt    = min((ts - ts_prev) mod 2^32, 65535)
    d_j   = (w_j * dt * GYRO_K) >>> 24                      for j in x, y, z
    Px    = sat24(Gx + ((Gy*d_z - Gz*d_y) >>> 20))
    Py    = sat24(Gy + ((Gz*d_x - Gx*d_z) >>> 20))
    Pz    = sat24(Gz + ((Gx*d_y - Gy*d_x) >>> 20))
    G_j   = sat24(P_j + ((((A_j << 8) - P_j) * ALPHA) >>> 16))

``GYRO_K`` is the rotation of one gyro LSB over one tick in units of 2^-44
radian, and ``ALPHA`` is the accelerometer's weight in unsigned Q0.16. The roll
of the beat is the vectoring angle of ``(X, Y) = (Gy, Gx)``, so a camera held
level, with gravity along the image's +y axis, reads zero. The roll rate of the
beat is ``rate = gz * RATE_K``, a signed 32-bit number in units of 2^-28
binary angle per tick.

3.4 History and query
---------------------

The estimator keeps the last 16 history entries of ``(ts, roll, rate)``. It
stores the first beat after the filter starts, and then each beat that follows
at least ``HIST_DECIMATION`` unstored beats since the last stored one, with
``HIST_DECIMATION`` as read when that beat starts. A value lowered to at most
the number of beats skipped so far therefore stores the next beat. The
``ROLL`` status register always shows the roll of the latest beat.

``roll_at(t)`` takes the newest entry ``k`` whose timestamp is not after ``t``,
that is with ``(t - ts_k) mod 2^32 < 2^31``. Where no entry qualifies, it takes
the oldest entry::

    dt      = clamp(signed32(t - ts_k), -2^20, 2^20 - 1)
    roll_at = (roll_k + ((rate_k * dt) >>> 28)) mod 2^20

With no entry at all, ``roll_at`` is zero.

The history must cover the sensor readout and all three plane passes, because
the last chroma rows at 180 degrees need the roll at source row 0. At 5.3K60
that is 16.7 ms of readout and up to 16.7 ms of processing, 33 ms in all. With
an IMU at 1 kHz and ``HIST_DECIMATION`` = 3, the 16 entries span 64 ms, and at
4 kHz ``HIST_DECIMATION`` = 15 gives the same span.
Software chooses the decimation so that 16 entries span at least the readout
plus the passes. A query beyond the newest entry extrapolates at that entry's
rate. A query before the oldest entry extrapolates backwards from the oldest.

4 Coordinate generator
======================

At the start of each strip the coordinate generator fills a per-row table of
``row_x``, ``row_y``, ``step_x`` and ``step_y`` for the 32 rows of the strip.
Each row needs the previous row's step, a history query, a CORDIC rotation and
four products, so the table is filled one row at a time. The table is refilled
only after both steppers have delivered the last group of the previous strip.
A strip therefore starts with a bubble of 1,150 to 1,700 cycles with estimated
roll, where the query and the 17-cycle CORDIC of each row dominate, and of about
384 cycles with manual roll. These figures count the table fill alone, from the
delivery of the previous strip's last group to the table's last row, and bind
nothing at the ports. A pass with ``OW`` or ``OH`` zero produces no groups or
AXI transfers, and the packer ends it with DONE three cycles after
``pass_start``.

Two position steppers walk the same sequence of groups over the table. The
prefetch stepper runs ahead and feeds the tile prefetcher. The lane stepper
feeds the tile cache and lanes. A group carries the strip-relative tile index,
the row within the tile, the group index within the row, a sequence number and
the ``LANES`` source positions ``(sx, sy)`` of section 2.2.

5 Tile prefetcher and tile cache
================================

5.1 Source tiles
----------------

A source tile is 12 by 8 samples, one beat for each tile row. Sample ``(x, y)``
lies in tile ``tx = x div 12``, ``ty = y div 8``. The beat of tile row ``r`` of
tile ``(tx, ty)`` is read from byte address
``SRC_BASE + (8*ty + r) * SRC_PITCH + 16*tx``. The frame is therefore limited
to 6,144 by 4,096 samples, and a larger one gives a wrong image without an
error (:doc:`interface` section 2). Rows at or beyond the plane height are
never read, and the lanes mask them to zero. Tiles that lie wholly beyond the
plane's width are never read.

5.2 Banks
---------

The cache holds sixteen 256-word banks arranged as eight row banks ``r = y mod
8`` by two column banks ``c = (x mod 12) div 6``. Each bank word holds six
samples (bits 59 to 0, sample ``x mod 6`` in bits ``10*(x mod 6)+9`` to
``10*(x mod 6)``; bits 63 to 60 are zero). A tile occupies one address, the
slot, in all 16 banks::

    slot = {ty[0], tx[0], ty[3:1], tx[3:1]}

Because each step is at most one sample, a group of up to six outputs with its
2x2 neighbourhoods covers at most seven rows and seven columns. Seven rows fall
in seven different row banks, and seven columns span at most two words, which
lie in different column banks. Every bank is therefore read at most once per
group, at one address. The same footprint touches at most 2x2 tiles, all of
different parity.

5.3 Tags
--------

Four 64-entry tag SRAMs, one for each tile-parity quadrant ``{ty[0], tx[0]}``,
hold the tag word ``{valid, plane[1:0], ty[8:0], tx[8:0]}`` at address
``{ty[3:1], tx[3:1]}``. A group looks up each tile that it needs in its own
quadrant, so one lookup per tag SRAM per cycle serves a group.

The tag SRAMs have one port and one cycle of read latency. A tag written for a
miss in one cycle is not seen by the lookup of the next group. Each quadrant
therefore keeps the slot and tag of its last two allocations and compares every
lookup with them ahead of the SRAM data. A match, or a miss onto a slot that is
locked by the same tile, is a hit on a pending fill. No tile is therefore
fetched twice while it is valid. The tag write takes the port in a cycle whose
lookup the bypass served, or else stalls one lookup.

5.4 Locks
---------

A 32x32 output tile at any angle covers at most 46 by 46 source samples, which
is 5 by 7 tiles. The slot mapping repeats every 16 tiles in each axis, so the
tiles of one output tile and of its neighbour never share a slot. A slot is
locked from the lookup of the first group that uses its tile until the lanes
have read the last such group. The lock is kept as the sequence number of the
last group that looked the slot up, and the slot is locked while the lanes have
not yet passed that group. A miss onto a locked slot stalls the prefetcher
until the lanes release it. Locks are only taken by earlier groups, and the
lanes never wait for a later group's fill, so this stall always ends.

5.5 Handing groups to the lanes
-------------------------------

The prefetcher hands the count of groups that it has looked up to the lanes. A
group enters the lanes only when it has been looked up and every fill that it
needs has been written in full. Fill state is cleared when a slot is allocated.
Without this rule the lanes, computing slots from positions, could read an older
tile that still sits in the slot.

5.6 Sweep
---------

After every reset of clk and at the start of every plane pass, the block sweeps
the 64 entries of all four tag SRAMs in parallel, writing the tag word zero. In
the same 64 cycles it clears the allocation bypass entries, the locks, the fill
state and the group counts. The start command waits for the sweep. Tags carry no
frame identity, so without the sweep a second frame on the same geometry would
hit on the first frame's tiles. A stale bypass entry or lock would also make the
first group of a restarted pass wait for a fill that never comes.

5.7 Protocol rules
------------------

The tile lock and fill protocol and the prefetcher's lookup pipeline were
model-checked before the prefetcher was written. The rules M1 to M13 that the
models settled, the sizes at which they were checked and what they leave out
are given in :doc:`protocol_model`, and they are part of this specification.
The lock may be held as a count or as the sequence number of the last group,
since the lanes read groups in order. With the bypass, a miss onto a slot that
is locked by the same tile cannot occur, and the pipeline model asserts so.

5.8 Fill and read arbitration
-----------------------------

A fill beat writes row bank ``r`` of both column banks at the tile's slot. Fills
and lane reads share the single port of each bank. A lane group that reads row
bank ``r`` has priority over a fill beat into that row bank, but a fill beat
that has waited one cycle takes the port in the next cycle, and the lane group
then waits. A fill beat therefore waits at most one cycle, and a lane group
waits at most one cycle in any two. The fill path holds one beat, and
``rd_axi_rready`` is low while it is full and cannot be written.

6 Bilinear lanes
================

Each lane takes its 2x2 neighbourhood from the 960 bank output bits and
interpolates with 8-bit weights as section 2.2 states. The bank read, its wire
and at most eight gates of select reach the lane operand registers in one
cycle. The one-hot selects are computed and registered in the cycle before the
read, so only data bits ride the select. The lanes mask samples beyond the
plane's width or height and produce zero for a position outside the plane.

7 Output packer
===============

Two 256-word output buffers hold one 32x32 output tile each, four samples to a
word (sample ``j`` in bits ``10j+9`` to ``10j``), at word ``8*row + col div 4``.
The lanes fill one buffer while the packer drains the other. Each output tile
row inside the output plane is written as one INCR burst of 16-byte beats,
starting at the beat that holds the row's first sample,
``DST_BASE + oy*DST_PITCH + 16*(ox0 div 12)``. Output tile edges fall at sample
offsets 0, 4 and 8 of a beat, which are byte aligned. Three output tiles span
exactly eight beats, so every burst stays inside a 128-byte block when
``DST_BASE`` and ``DST_PITCH`` are multiples of 128, and software must program
them so, because an AXI4 burst may not cross a 4 KB boundary. A byte is strobed when it
holds a bit of a written sample, and byte 15 is strobed with sample 11. Strobed
bits that belong to no written sample are zero.

8 Plan of the clocks
====================

``clk`` enters at mid-height on the west edge. One root buffer drives to the
centre of the die, where three root clock gates sit. The front gate stops the
prefetcher and the coordinate generator. The cache gate stops the banks, tag
SRAMs, bank control and lanes. The packer gate stops the packer and its
buffers. All three are open while a pass or an abort is in flight, during the
sweep, and during reset, so that every gated flop sees the synchronous reset.
The front gate also stays open while the coordinate generator has a roll query
requested or awaited, because the answer of a query that was accepted before
an abort can come after the abort has completed. The roll estimator, IMU
ingress, the clk side of the ring crossing, the registers and the pass
controller hang on the ungated root,
since the roll filter follows the IMU between passes. Synthesis adds fine clock
gates under every branch. Every clock gate is the kit's ICG behind a wrapper,
with its test enable tied to ``scan_en``.

The units behind a closed gate keep their state. The sweep at the start of
every pass clears the prefetcher's tags, locks, bypass entries, fill state and
group counts, and ``pass_start`` and ABORTING clear the coordinate generator's
pass state, so no state from an earlier pass is used. The front gate was added
because the first routed block, with the prefetcher and coordinate generator on
the ungated root, drew 32.8% of its full-load standard-cell power when idle.

The budgets are an insertion delay of at most 350 ps from the ``clk`` pin to
every flop and SRAM clock pin at SS, and a skew of at most 80 ps with the macro
pins included. The tree is planned for 300 ps at SS with 5% OCV, as below.

The insertion budget of the tree follows.

==========================================  =====
segment                                     ps
==========================================  =====
pin to die centre, trunk on M6 and M7       70
root clock gate                             30
branch to the cluster                       110
cluster buffer                              35
fine clock gate, ICGx2 or larger            45
leaf wire                                   10
total                                       300
==========================================  =====

``ring_clk`` reaches only the 65 flops of the ring node and its reset
synchronizer, and the lockup latch of scan chain 2, so its own tree is about
100 ps deep at SS. The tree
step delays it at the pin by a chain of buffers of the tree's flavour until
the mean arrival at its registers is within half a stage of the mean arrival
at the clk registers, at SS on the placed design. Both clock pins then take
one insertion figure at SS and at FF, so the SoC can balance them alike, and
shift mode, which times the two clocks as related, needs no hold padding on
the register crossing for a difference of trees.

9 Reset
=======

Both resets are active low and asynchronous at the pins. Each passes through a
two-flop synchronizer in its own domain (``reset_sync``), and the logic uses
synchronous resets, because the kit has no scan flop with an asynchronous
reset. The synchronizer's output ``rst`` rises after the second edge of the
domain's clock after the pin falls (E2) and falls after the second edge after
the pin rises. The registers take the reset at every edge at which ``rst`` is
high, the first of them E3, so an output driven from registers keeps its
value until E3. Up to E2 the domain works normally.

From release 2.1 the four readies and valids of the clk domain that are
driven from registers are ANDed with the inverse of ``rst`` at the top, at
the port alone:
``rd_axi_rready`` and ``rd_axi_arvalid`` of ``source_reader``, and
``wr_axi_awvalid`` and ``wr_axi_wvalid`` of ``output_packer``.
``imu_ready`` and ``wr_axi_bready`` are gated by ``rst`` inside their units in
every release. The units keep the ungated signals, so no handshake inside the
block changes. Every ready and valid of the clk domain is therefore low from
E2 until ``rst`` falls. ``ring_out_valid`` is not gated, and falls at E3 of
``ring_clk`` as in every release. What each reset does on its own, and what
the ports show from edge to edge, are stated in :doc:`interface` section 6.

10 Sizing
=========

``LANES`` sets the size. It lies between 3 and 6 and was planned at 4, which
gives a peak rate of four output samples a cycle. A row of 32 outputs takes
``ceil(32 / LANES)`` groups, and each output buffer takes at most four
samples a cycle (section 11.7), so the peak rate is the lesser of
``32 / ceil(32 / LANES)`` and four samples a cycle. It is 2.91 at three lanes
and four at four lanes and above. The first synthesis, counted by unit with
the hierarchy kept, sets ``LANES`` to come nearest 50,000 cells.

The first synthesis of the whole RTL counted 59,175 cells at four lanes and
54,220 at three, both before scan (``make synth``, SS libraries, registers
kept). Three lanes come nearest 50,000, so ``LANES`` is 3. The count by unit
at three lanes follows.

======================  ======  =======
unit                    cells   planned
======================  ======  =======
coordinate_generator    13,784  6,500
tile_prefetcher         12,548  6,500
bilinear_lane (x3)      10,603  19,500
roll_estimator          6,792   4,000
tile_cache              4,387   1,000
output_packer           2,562   2,500
config_registers        2,426   3,000
imu_ingress             670     500
register_ring           304     (above)
pass_controller         31      (above)
top level               113
total                   54,220  43,500
======================  ======  =======

The plan's split underestimated the units outside the lanes. The per-row
table (3,200 bits), the 16-entry roll history, and the prefetcher's lock table
of 256 slots with 12 bits each are all needed, and every register of the kit
costs a flop and an inverter, since the kit's flop has only an inverted
output.

The released levels have three and four lanes. At five or six lanes a group
carries more samples than the packer drains in a cycle, and the tile cache
holds the issue of groups by a copy of the output stager's occupancy
(section 11.7). In release 2.0 nothing held the issue, so the stager
overflowed its 16 slots and the pass never ended (FR-1). The copy is added
by release 2.1's RTL patch (section 15.4) and is generated only where
``LANES`` exceeds four, so the three- and four-lane logic is unchanged.
Five and six lanes are not laid out, and their cell counts come from a
synthesis of the patched RTL at each lane count, with the settings above:
66,072 cells with 15,884 registers at five lanes and 72,326 with 16,495 at
six, before scan. The copy adds eight registers at each.

11 Unit interfaces
==================

The units talk over the signals of the top level, ``rtl/islander_eis.sv``. The
rules that both sides of each interface keep are given below.

11.1 Pass sequencing
--------------------

``pass_controller`` owns BUSY, SWEEP and ABORTING. After reset it raises
``sweep_start`` for one cycle. The prefetcher then sweeps for 64 cycles and
raises ``sweep_done`` for one cycle. An accepted START gives ``start_accept``
(the registers take their shadow copies) and ``sweep_start`` in the same cycle.
SWEEP falls with ``sweep_done``. ``pass_start`` follows ``sweep_done`` by one
cycle, only while BUSY is set and ABORTING is clear, and every unit clears its
pass counters on it. ``pass_done`` from the packer ends the pass. While
ABORTING is set the units stop issuing work. The abort completes in the first
cycle in which ``prefetch_idle`` and ``packer_idle`` are both high. The root
clock gates are enabled while the clk domain is in reset, and while BUSY, SWEEP
or ABORTING is set. BUSY, SWEEP, ``start_accept`` and ``sweep_start`` are
registers that rise on the same clock edge, so the gates are open in the cycle
in which the prefetcher samples ``sweep_start``. The front gate's enable also
takes ``roll_query_open`` from the coordinate generator, which is high while a
query is requested or awaited and is cleared by reset. ABORTING is high for at
least one edge of the gated clocks, so every gated unit sees the abort.

11.2 Roll estimator ports
-------------------------

The estimator takes one IMU beat at a time from the ingress buffer, and raises
``beat_ready`` for one cycle when it has finished a beat, which takes 51
cycles. It reads the live filter registers when it starts a beat, so a write
during a beat applies to the next one. A RESTART that arrives during a beat
lets that beat finish, drops its history entry, and starts the filter on the
next beat. The query port takes one query at a time. A waiting query is served
before a waiting beat, from the history entries present when it was accepted,
in 6 cycles plus one for each entry searched, and ``answer_valid`` is high for
one cycle with ``answer_roll``. A query still outstanding at an abort or a new
pass is awaited and its answer dropped. When abort and ``pass_start`` meet in
one cycle, abort wins.

11.3 Group streams
------------------

Both group streams are valid and ready streams in the clk domain. A group
carries ``LANES`` source positions, lane ``i`` in bits ``32i+31`` to ``32i`` of
``sx`` and of ``sy``, and ``last`` marks the final group of the pass. Group
``n`` of the pass (counting from zero at ``pass_start``) has the output
position ``ox = 32*t + LANES*g + i`` and ``oy = 32*s + r`` of tile ``t`` of
strip ``s``, row ``r``, group ``g``, with ``ceil(32 / LANES)`` groups a row,
row-major inside a tile and tiles in order along the strip. A lane whose
``LANES*g + i`` is 32 or more belongs to no output. It carries ``sx = sy =
0x80000000``, which lies outside every plane.

11.4 Needed tiles
-----------------

The prefetcher and the tile cache compute the same set of needed tiles for a
group. A lane is inside when ``0 <= ix < W`` and ``0 <= iy < H``. Over the inside lanes, ``x_lo`` is the least
``ix``, ``x_hi`` is ``min(greatest ix + 1, W - 1)``, and ``y_lo`` and ``y_hi``
likewise. The needed tiles are every tile from ``x_lo div 12`` to ``x_hi div
12`` and from ``y_lo div 8`` to ``y_hi div 8``, at most two by two. A group
with no inside lane needs no tile.

11.5 Prefetcher and tile cache
------------------------------

The prefetcher drives the tag SRAM ports (quadrant ``q`` in ``tag_addr[6q+5:6q]``
and ``tag_wdata[21q+20:21q]``), which the tile cache only connects to its four
macros. ``lookup_count`` is the number of groups that the prefetcher has looked
up in full since ``pass_start``, and ``lane_count`` the number of groups whose
bank reads the tile cache has issued. Both are 16-bit counts that wrap. The
prefetcher stays at most 1,024 groups ahead of the lanes, which bounds the lock
sequence numbers. ``fill_done[slot]`` is set when every row of the slot's tile
inside the plane has been written to the banks, and cleared when the slot is
allocated. A fill beat (``fill_slot``, ``fill_row``, twelve samples in
``fill_data``) is taken in a cycle with ``fill_valid`` and ``fill_ready`` high.
``fill_ready`` does not depend on ``fill_valid``, and a beat is written to the
banks in the cycle after it is taken. A fill beat into a row bank that no
issuing group reads is written in the same cycle as the group's reads.

The sweep clears ``lookup_count`` and ``pass_start`` clears ``lane_count``. No
group moves between the two, so both counts start the pass at zero. The tile
cache issues a group on ``fill_done`` and ``lookup_count`` sampled in one cycle,
and at the earliest one cycle after that check. The prefetcher must therefore
clear ``fill_done[slot]`` no later than the cycle in which ``lookup_count``
counts the group that allocated the slot. While ``abort`` is high the tile cache
takes and drops every offered group and issues no bank read, and groups that
were already issued finish through the lanes. A group with no lane in the plane
still waits for its lookup and its buffer credit, enables no bank and gives
zeros. Bank enables are exactly the banks of the neighbours that the group
reads. The source width and height must be stable from one cycle before the
first group of a pass, which the shadow registers ensure.

11.6 Lanes
----------

For each lane the tile cache registers ``lane_start`` and 104 bits of
``lane_select`` in the cycle before the bank read, so that both are valid in
the cycle in which ``bank_rdata`` (bank ``2*rb + cb`` in bits ``60*(2*rb+cb)+59``
to ``60*(2*rb+cb)``) carries the group's data. ``lane_select`` holds ``fx`` in
bits 7 to 0 and ``fy`` in bits 15 to 8, then for each neighbour ``n`` (0 for
``p00``, 1 for ``p01``, 2 for ``p10``, 3 for ``p11``) 22 bits from bit
``16+22n``: a one-hot bank select in the low 16 bits and a one-hot sample
position in the word in the high 6 bits. A neighbour whose selects are all
zero reads as zero, which gives the masking of section 2.2. All lanes run in
step, and the packer takes the output of lane 0's valid. ``lane_start`` comes
two cycles after a group issues, and ``out_valid`` four cycles after
``lane_start``.

11.7 Packer
-----------

The packer takes one group of ``LANES`` samples in a cycle with ``in_valid``
high, in the group order of section 11.3. Tile ``n`` of the pass goes to output
buffer ``n mod 2``. The tile cache holds two buffer credits, spends one before
the first group of each tile and gets one back on each ``buffer_release``
pulse, which the packer gives when it has read a buffer out. ``pass_done`` is a
pulse after the write response of the pass's last burst. ``buffer_release``
comes one cycle after the last word of the tile's last row inside the plane is
read. ``idle`` is high when no burst is open or awaiting its response.

One write port per buffer takes at most four samples a cycle. The packer's
output stager gathers the lanes' samples into 4-sample words, in 8 slots at
three lanes and in 16 slots at five or six, and drains one word in every
cycle in which it holds at least four samples. At four lanes each group is
one word and there is no stager. At five or six lanes a group carries more
than four samples, so from release 2.1 the tile cache keeps a copy of the
stager's occupancy advanced to the issue stage (FR-1, MR-1). The copy gains
each group's sample count at issue, ``LANES`` or, in the last group of a
row, the row's tail of ``32 - LANES * (ceil(32 / LANES) - 1)`` samples. It
loses four in every cycle in which it holds at least four. A group issues
only while the copy after this cycle's drain, plus the group, fits in 16
slots. The copy is cleared when the stager is, and an assertion compares it
with the stager's count six cycles later. It is generated only where
``LANES`` exceeds four.

12 Floorplan and power
======================

12.1 Outline
------------

The core holds standard cells, taps and macros at the starting utilization of
52%, and is 1.5 times as wide as it is high. The first placement of the whole
RTL (``runs/place_1_real_rtl.rst``) sized it from its synthesized netlist with
scan, as below.

==========================  =============
item                        um2
==========================  =============
standard cells              8,724
taps                        218
macros (18 of 16.72 x 42,   12,887
4 of 5.51 x 11.2)
sum                         21,829
core at 52%                 41,980
==========================  =============

This gives a core of 250.9 by 167.4 um and, with a margin of 2.16 um, a die
of 255.3 by 171.7 um. The outline is fixed when the RTL is frozen.

12.2 Macros and regions
-----------------------

The sixteen banks stand in two rows of eight against the east edge, column
bank 0 in the north row and column bank 1 in the south row, so a fill beat of
row bank ``r`` lands in one column of the die. The fakeram's pins lie on its
west edge, with read data in the lower 18 um. Banks stand in back-to-back pairs
with a 12 um channel between pairs, so every pin edge faces a channel. The
north row is placed R0 and MY, and the south row MX and R180, so all read-data
pins face the select band between the rows, which is 33.4 um high. The south
row is flush with the core edge, because rows under it would be too short for
taps. The tag SRAMs line the north edge above the west end of the bank rows,
next to the prefetcher, and the output buffers stand in the north-east corner
under the write port. The channels carry partial placement keep-outs, so that
hold repair later finds room beside the pin edges. The IMU ingress, roll
estimator, coordinate generator and ring node sit in the west beside their
pins.

12.3 Select path budget
-----------------------

The bank read, its wire and the lane select reach the operand registers in one
cycle. The budget at SS with 5% OCV follows.

==============================================  =====
item                                            ps
==============================================  =====
period                                          943
setup uncertainty                               28
bank clock to read data, 218 derated by 10%     240
clock skew, bank to operand register            30
operand register setup                          35
select, at most eight gates                     260
wire from the farthest bank, about 110 um       100
margin                                          250
==============================================  =====

The lanes' select is five gates deep (an AO332 and OR gates), with 245 ps of
slack in the lane's own synthesis at 370 ps of input delay.

12.4 Pins and layers
--------------------

Both AXI4 ports are on the north edge, the read master on the west half and
the write master on the east half. The clock, resets, IMU stream, ring and scan
ports are on the west edge, ``clk`` at mid-height. Signals are routed on M2 to
M7, and M1 carries the cells' own pins. M8 and M9 stay free for the SoC grid.

12.5 Power grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M7
straps 0.544 um wide (the widest that M7 allows) at 5.4 um for each net,
which run the height of the core and carry the block's supply pins. Every
macro is reached by M5 straps at a 2.16 um pitch over its M4 supply pins. Vias
between M6 and M7 use a cut pitch of 78 nm to keep the V6 spacing rule. Static
IR drop must stay within 3% on each rail, with 3 mW for each 256x64 macro and
0.8 mW for each tag SRAM.

The block is fed only where the SoC grid crosses its M7 pins. The SoC grid is
assumed to carry horizontal M8 straps 1.6 um wide, 20 um apart within each
net, with the VSS straps midway between the VDD straps, and a V7 array at
every crossing of an M8 strap with an M7 strap of the same net. Sign-off feeds
each net at the centre of every such crossing (``signoff/islander_eis.soc_grid.toml``,
written by ``make soc-feed-points`` from the routed DEF). A strap that only
clips the end of an M7 strap feeds nothing.

The four tag SRAMs stand at the north end of the M7 straps and draw about
2.1 mW each on 5.5 by 11.2 um, so the worst drop lies under them, and it grows
with the distance from the north end of the M7 straps (169.3 um above the
south edge) to the last crossing of a net. The phase of the SoC grid is
therefore not assumed. Sign-off takes the worst phase for VDD, the more
sensitive rail, with the last VDD crossing a whole pitch below that end
(first VDD strap at 8.51 um). The drop at each pitch, worst phase, is given
below (``runs/power_1_soc_grid.rst``).

==============  ================  ================
same-net pitch  VDD, VDD worst    VSS, VSS worst
==============  ================  ================
20 um           2.22%             not run
26 um           2.70%             not run
30 um           2.99%             2.56%
==============  ================  ================

The widest same-net pitch that keeps both rails within 3% at any phase is
30 um. The drop of the SoC grid itself adds to these figures.

12.6 Timing views
-----------------

The hand-off timing views are written at SS and at FF, each corner in a
session of its own, from the functional constraints without their driving
cell and with the exceptions of ``constraints/views.sdc``. A view cannot hold
a delay bound that ignores clock latency, so ``rst_n`` and ``ring_rst_n``,
which the block bounds to their synchronizers, and ``scan_in[2]``, whose chain
starts in the ring_clk segment, are cut from the views. The setup and hold
values of a view include the block's derates, and its delays include none, so
the top derates the block instance by 0.95 and 1.05 on cell delays as it does
its own cells.

Every port's setup and hold requirement and clock-to-output delay in a view
must agree with the block's own timing on the same database and constraints.
A view that is optimistic (a smaller requirement or later delay than the
block) may differ only by the view's rounding to 0.005 ps, the block report's
rounding (five readings of 0.00005 ps), single-precision arithmetic (eight
steps at the largest time on the path, at least 0.001 ps) and the error of
linear interpolation in the load axis of the arc's table. Setup and hold
arcs, and the clock slew axis of delay arcs, are read at an exact index,
since the views' constraints leave the ports undriven. A pessimistic
difference costs the top exactly that much slack on paths through the port
and hides no violation. It is allowed up to a tenth of the block's smallest
port slack at the corner, so that a top that meets the port budgets keeps nine
tenths of the margin that the block leaves at its tightest port.

12.7 Scan order and hold margins
--------------------------------

The scan flops are stitched into eight chains by location after global
placement, and the chains are ordered again once the clock tree stands. The
clk flops are taken in the order of a walk through the tree, the latest
subtree of each tree cell first, and the flops of one leaf net nearest first.
The list is cut into eight chains balanced within one flop. The ring_clk
segment and its lockup latch stay at the head of chain 2, and a
synchronizer's first stage stays directly ahead of its second stage. Two
consecutive flops then share a leaf net, so the part of the clock path that
they do not share, on which the 5% derates act without reconvergence credit,
is a few ps of leaf wire. Where they do not share one, they share the nearest
tree cell that the walk allows, and the capture clock is mostly the earlier.
Each ``scan_out`` is driven by a buffer of its own.

Hold repair aims at margins that follow from measured differences between
each stage's estimate of hold slack and the routed figure
(``runs/hold_3_margins.rst``). The table below gives them.

==============  ========  ===================================================
stage           margin    reason
==============  ========  ===================================================
ECO             5.4 ps    largest optimism of the flow's extraction against
                          sign-off's timing, over pins within 30 ps of the bar
clock tree      10.3 ps   ECO margin plus 4.9 ps, the 99th percentile of the
                          placement estimate's optimism near the margin
global route    below 0   repairs misses only, the ECO settles the rest on
                          extracted wires
==============  ========  ===================================================

Repair keeps 10 ps more at the functional inputs, whose earliest arrival it
takes that much before the mean clock edge (``constraints/repair.sdc``), so
that the pessimism of the timing views, up to 1.34 ps on setup arcs, stays
within the tenth of the smallest port slack that section 12.6 allows. The
ECO runs whenever the routed design lies within its margin. Hold repair
pads only the pins under the margin of its stage, and may use the kit's
HB1xp67 to HB4xp67 delay cells, which no other repair uses. The sign-off bar
itself is unchanged: hold slack of at least 0 with the 8 ps hold uncertainty
and 5% derates, at SS and FF, in both modes.

13 Four-lane derivative
=======================

13.1 Configuration
------------------

``islander_eis_l4`` is the block at the planned four lanes, for a peak rate
of four output samples a cycle. Its top (``rtl/islander_eis_l4.sv``) holds one
instance of ``islander_eis`` named ``u_core`` with ``LANES`` set to 4, and has
the same ports. Clocks, modes, port budgets, units, memories, registers and
software sequence are those of the base, and every section above applies
with ``LANES`` = 4 except where this section says otherwise. Every instance
name of its netlist carries the prefix ``u_core.``. The base block is not
changed by the derivative and keeps its own release.

13.2 Sizing
-----------

The first synthesis of the frozen RTL at four lanes counted 59,548 cells
(15,098 registers), against 53,924 for the same RTL at three lanes, both
before scan (``make synth`` and ``make synth DESIGN=islander_eis_l4``, SS
libraries, registers kept). The count by unit follows.

======================  ===========  ===========
unit                    three lanes  four lanes
======================  ===========  ===========
coordinate_generator    13,744       14,874
tile_prefetcher         12,623       12,797
bilinear_lane (each)    3,487-3,612  3,538-3,608
bilinear_lane (all)     10,644       14,344
roll_estimator          6,695        6,763
tile_cache              4,416        5,311
output_packer           2,542        2,231
config_registers        2,139        2,126
imu_ingress             672          671
register_ring           304          302
pass_controller         32           31
top level               113          98
total                   53,924       59,548
======================  ===========  ===========

The fourth lane adds 3,700 cells. The coordinate generator's lane positions
and the tile cache's select registers add 2,000 more, because every group
now has four positions and each bank output feeds four lanes. The packer
shrinks, since four lanes write its 4-sample words directly and its stager
is left out.

13.3 Outline
------------

The outline follows the base's rule of section 12.1, from the netlist of the
first synthesis at four lanes as the floorplan stage reads it: 9,474 um2 of
standard cells, 224 um2 of taps (two passes, taps every 25 um along each row
and one at each end) and 12,887 um2 of macros. At 52% this is a core of
43,433 um2, 1.5 times as wide as high, which rounds to 630 rows of 0.27 um and
4,727 sites of 0.054 um. The core is therefore 255.258 by 170.10 um and, with
the margin of 2.16 um, the die 259.578 by 174.42 um (45,276 um2). The rows
and sites are fixed in the derivative's settings, so that a later netlist
does not move the outline.

13.4 Floorplan
--------------

The macros stand as in section 12.2, in the same arrangement by edge, with
the bank rows against the east edge and the select band between them. The
derivative's band is 36.05 um high, its channels between bank pairs 12 um
wide, and its lanes are placed by the timing-driven placer with the tile
cache's select registers, in the east half of the band. These settings were
chosen from trials at global route on the derivative's own placement
(``runs/l4_1_floorplan.rst``). A taller or lower band and wider or narrower
channels gave more overflow, and a region that held the lanes in the band
separated them from the select registers and missed setup.

13.5 Select path budget at four lanes
-------------------------------------

The bank outputs drive 16 loads at four lanes, against 12 at three. The
budget of section 12.3 was measured again on the routed derivative, on its
worst bank to operand path at SS with 5% OCV (``make select-paths``, lane 3,
``runs/l4_1_floorplan.rst``). The measured budget follows.

==============================================  =====
item                                            ps
==============================================  =====
period                                          943.0
setup uncertainty                               28.0
bank clock to read data                         239.8
clock skew, bank later than operand register    25.9
operand register setup                          21.5
select, four gates, and its wires               483.8
margin                                          143.9
==============================================  =====

The select is four to six gates deep on the four lanes' worst paths. The
bank's clock pin is reached 48 ps after the operand register's at SS (26 ps
after the reconvergence credit), because the SRAM clock pins hang on buffers
below the cache gate's branch, and the path pays that skew. The margin at
three lanes, measured the same way on release 1.1, is 150.5 ps.

13.6 Peak rate and output buffer turnaround
-------------------------------------------

At four lanes a row of 32 outputs takes eight groups, so the lanes write
four samples a cycle, one 4-sample word of the output buffer. A 32x32 output
tile fills its 256-word buffer in 256 cycles, and the packer drains the other
buffer in 256 single-port reads, at most one a cycle. The lanes can start a
tile in a buffer only after the packer has read its last word and returned
the buffer, and the lanes' pipeline then takes its latency to the first
write. This turnaround costs about ten cycles every two tiles, so the peak
rate over whole tiles is about 2% under four samples a cycle. The warm run
of the bench measures it over six tiles, and the derivative must reach at
least 3,880 samples per 1,000 cycles (four less 3%).

13.7 Flow settings
------------------

The stage scripts in ``flow/`` form a library that serves both levels. Each
level keeps its settings by stage of the flow in a folder of its own
(``flow/islander_eis`` and ``flow/islander_eis_l4``), which holds four files:
``setup.tcl`` (design, pins, scan, placement, repair and routing),
``floorplan.tcl`` (outline, macros and power grid), ``clock.tcl`` (clock tree)
and ``eco.tcl`` (hold ECO, spare cells and revision cells). The library's
set-up reads the four in turn. The derivative builds in
``build/islander_eis_l4``. It uses the base's release 1.1 methods from its
first layout, so the scan chains are ordered after the tree, and the hold
margins are those of section 12.7. From release 2.0 the flow of both levels
has the stage ``6_spares`` between chain stitching (``6_scan_stitch``) and
timing-driven placement (``7_place``), which section 14.3 describes.

14 Base-layer revision 2 (release 2.0)
======================================

Release 2.0 lays out both levels again from the RTL as a new base-layer
revision. In release 1.3 the register ``CAPABILITY`` and ``ID`` 0x45495302
were added by an ECO on the routed databases of release 1.2. That ECO, its
patches and its levels are kept in release 1.3's commit (:doc:`releases`) and
are no longer part of the flow. Release 2.0 puts the same register in the
RTL, divides ``ID`` into fields for the base-layer and metal revisions, and
adds the cells that let a later fix be made in the metal layers alone.

14.1 Function
-------------

The read-only register ``CAPABILITY`` at index 23 gives the lane count in
bits 3:0 and reads zero in its other bits. ``config_registers`` takes the
count from its parameter ``LANES``, so it reads 3 at ``islander_eis`` and 4
at ``islander_eis_l4``. ``ID`` holds the three fields below.

=====  ====================  ===========
bits   field                 release 2.0
=====  ====================  ===========
31:8   block code            0x454953
7:4    base-layer revision   2
3:0    metal revision        0
=====  ====================  ===========

Release 2.0 therefore reads ``ID`` 0x45495320 at both levels. The block code,
the base-layer revision and ``CAPABILITY`` are constants in the register read
multiplexer, and the metal revision comes from the tie cells of section 14.2.
A write to either register is accepted and changes nothing. The rest of the
function is that of release 1.3. The values that ``ID`` read in earlier
releases, and how software tells the two numberings apart, are given in
:doc:`interface` section 2.

14.2 Revision cells
-------------------

Each of the four metal revision bits comes from its own pair of tie cells in
``revision_cells``, a high cell ``u_bitN_high`` (TIEHIx1_ASAP7_75t_R, pin
``H``) and a low cell ``u_bitN_low`` (TIELOx1_ASAP7_75t_R, pin ``L``), both
RVT, for bit N from 0 to 3. ``revision_cells`` is a wrapper around the kit's
cells, as ``clock_gate`` is around the ICG (section 8), so the testbench, the
gate-level simulation and the equivalence check all read the same revision.
At metal revision 0 each bit's net is on its low cell, and the high cell
drives nothing. The cells of bit 0 stand at the paths below, and those of
bits 1 to 3 likewise.

=================  ===========================================================
level              instance paths of bit 0
=================  ===========================================================
islander_eis       ``u_config_registers.u_revision_cells.u_bit0_high`` and
                   ``u_bit0_low``
islander_eis_l4    ``u_core.u_config_registers.u_revision_cells.u_bit0_high``
                   and ``u_bit0_low``
=================  ===========================================================

Synthesis and layout keep all eight cells, although four of them drive
nothing. The scan stage removes every tie cell that has no load, so it passes
over the revision cells by name (``revision_cells`` in each level's
``eco.tcl``) and stops unless it has kept exactly eight. The eight cells are
placed side by side beside the register block, fixed and dont_touch.

A metal-only change steps the revision by moving a bit's net from one cell
of its pair to the other. Both cells already stand in the base layers, so the
move is made on the lower metals only. Metal revision 1, for example, moves
bit 0's net from ``u_bit0_low`` to ``u_bit0_high``.

14.3 Spare cells
----------------

The stage ``6_spares`` adds groups of spare cells after global placement and
chain stitching, before the timing-driven placement. The groups stand on a
grid spread evenly over the core, at most ``spare_pitch`` apart, the select
band included. A grid point that falls on a macro or its halo moves to the
nearest free rows, and further groups then fill in at the row sites farthest
from any group. Their settings are in each level's ``eco.tcl``, as below.

====================  ===================  ===================================
setting               value                meaning
====================  ===================  ===================================
``spare_pitch``       40 um                pitch of the grid of groups
``spare_reach``       30 um                largest distance from a logic cell
                                           to the nearest group centre
``spare_area_share``  0.02 (2%)            largest share of the standard-cell
                                           area taken by spares
``spare_masters``     ten masters          the cells of a group, below
``spare_tie_cell``    TIELOx1_ASAP7_75t_R  one in each group, tying every
                                           input of the group
``spare_prefix``      ``spare_``           name prefix of every spare cell
====================  ===================  ===================================

The groups are added until no row site lies farther from a group than half
the diagonal of a grid cell (24.5 um at the base's grid of 35.8 by 33.4 um),
within the reach of 30 um, and the stage stops if any site lies beyond the
reach. Groups may take the two end rows of a partial keep-out in a channel,
whose keep-out then stops at the group. All spare and revision cells keep
their places from this stage to the routed block.

Every group holds the RVT cells below. Each cell's use in a metal fix is
given beside it.

=====================================  =====================================
cells                                  use in a metal fix
=====================================  =====================================
NAND2x1, NOR2x1, INVx1, INVx2,         to rebuild or invert logic
AOI21x1, OAI21x1, XOR2x1
BUFx2                                  to split a load or drive a long wire
HB1xp67                                to add hold delay where a hold miss
                                       is found after tape-out
DFFHQNx1                               to add a register
=====================================  =====================================

Every input of a group is tied low by the group's TIELOx1, and every output
is left open. The gates, the buffer and the delay cell are dont_touch and
fixed in place. The flop is fixed in place but not dont_touch, because a
dont_touch flop stops the clock tree builder. Its clock pin and D are tied,
and it is on no scan chain and on no clock net.

The spares must reach every logic cell within 30 um of a group centre and
take at most 2% of the standard-cell area. ``make spare-cells`` measures both
and lists the place of each group. The figures of both levels are given in
the release run's record (``runs/release_2_0.rst``).

A fix that needs a register uses a spare flop. Its clock pin is disconnected
from its tie and joined to the leaf clock net of a nearby register of the same
clock domain (the output of the clock gate that clocks the registers around
it), so the new register is gated with them. Its D is joined to the new
logic, and its setup and hold are then timed with the clock tree as built.
The flop has no scan and no reset, so a fix must need neither, or must take
a reset through its D logic. The cost is test coverage, since a spare flop is
on no scan chain and scan test does not cover it.

14.4 Metal-only changes
-----------------------

A metal-only change is made by the stage ``flow/metal_eco.tcl`` of the flow
library. The stage starts from a level's routed DEF in a session of its own
and clears dont_touch only on the cells that it rewires. It only rewires,
and every cell and fill cell keeps its place, so the base layers do not
change. The changed nets are routed with the wires of every other net held
as special wires. The stage then writes a database, the GDS and the views.

The trial of the stage is metal revision 1 on the base, which reads ``ID``
0x45495321. Its record is ``runs/metal_1_trial.rst``. It was built only by
``make metal-trial``, which left main with release 2.1 and stays in commit
``a2bd530``, and it is not a level of the design. Release 2.1 is made
by the same stage at both levels (section 15).

15 Metal revision 1 (release 2.1)
=================================

Release 2.1 is metal revision 1 of both levels, made on the base layers of
release 2.0 by the metal-only stage of section 14.4. It gates four AXI port
outputs of the clk domain with the domain's reset, so that every ready and
valid of the domain is low from its entry into reset (findings MR-2 and
MR-3), and it steps the metal revision.

15.1 Function
-------------

``rd_axi_rready``, ``rd_axi_arvalid``, ``wr_axi_awvalid`` and
``wr_axi_wvalid`` are driven from registers, which take the reset only at
E3, one edge after the clk domain has entered reset at E2 (section 9). A
transfer on the read address, read data, write address or write data channel
could therefore change hands at E3 while the domain was in reset. Release 2.1
ANDs each of the four with the inverse of ``rst`` at the port. The source
reader and the packer keep the ungated signals, so their counts and their
handshakes inside the block are those of release 2.0. The function changes as
below.

=============================  ======================  ======================
item                           release 2.0             release 2.1
=============================  ======================  ======================
``ID``                         0x45495320              0x45495321
metal revision, bits 3:0       0                       1
the four ports, in reset       low from E3             low from E2
``CAPABILITY``                 3 or 4                  unchanged
=============================  ======================  ======================

Bit 0 of the metal revision moves from its low to its high tie cell, so
``ID`` reads 0x45495321 at both levels. ``ring_out_valid`` is not gated, and
the stall of the read channel after a reset of clk alone is not fixed, so
software still aborts and waits for ``IDLE`` first, or ``rst_n`` also resets
the network's ports (:doc:`interface` section 6).

15.2 Change in metal
--------------------

Each of the four ports is driven from its released output buffer. At
``rd_axi_arvalid``, ``wr_axi_awvalid`` and ``wr_axi_wvalid`` a spare
inverter takes the ungated signal and a spare NOR2 takes the inverter's
output and ``rst``, and the NOR2 drives the output buffer in place of the
ungated net, whose other loads stay on it. ``rd_axi_rready`` leaves the
least slack, and an inverter in front of its gate would miss the output
budget at four lanes. Its driver is an OA21 of two late terms and the early
flag of outstanding reads, whose complement is at hand, so the gate is built
again beside it from the same inputs. A NOR2 of the flag's complement and
``rst`` gives the flag ANDed with ``~rst``, an OAI21 of the two late terms
and that product gives the gated signal's complement, and an INVx2 restores
it. The INVx2 drives the output buffer at the base. At four lanes it drives
the port itself, and the released buffer keeps its input with its output
open, because the buffer's delay would miss the budget. Bit 0 of the metal
revision moves from ``u_bit0_low`` to ``u_bit0_high`` as section 14.2 gives.
The cells of the change are listed below, all from the spare groups of
section 14.3 (``eco/metal_1/LEVEL.tcl`` names each one).

==========================  ================================================
cells                       use
==========================  ================================================
three spare inverters       invert the ungated ``rd_axi_arvalid``,
                            ``wr_axi_awvalid`` and ``wr_axi_wvalid``
four spare NOR2x1           three take an inverted signal and ``rst`` and
                            drive a port's output buffer, and one takes the
                            outstanding flag's complement and ``rst``
one spare OAI21x1           the complement of the gated ``rd_axi_rready``
one spare INVx2             drives ``rd_axi_rready``'s buffer (base) or port
                            (four lanes)
one spare BUFx2             four lanes only: repeats ``rst`` for the write
                            ports' gates, whose wire from the reset flop
                            would otherwise exceed the slew limit
``u_bit0_high``             drives bit 0 of the metal revision
==========================  ================================================

Nothing else in the layout moves. No cell is added, removed, resized or
moved, and the fill and every base layer are those of release 2.0. The new
wires use M1 to M5 and V1 to V4. Every net whose pins change is routed again
whole, so the few of them that crossed M6 or M7 lose those wires, while
every other net keeps its wires exactly. Every new wire keeps the
non-default spacing of the clock trunks. The four output paths meet their
port budgets at SS and FF, with the figures of ``runs/eco_2_metal_1.rst``.

15.3 ECO levels
---------------

Release 2.1 is built as the ECO levels ``islander_eis_metal1`` and
``islander_eis_l4_metal1``, each from the routed database of its release 2.0
level. The top module and the GDS cell keep the level's name
(``islander_eis`` and ``islander_eis_l4``), so the SoC places the same cell.
The frozen RTL, testbench, case data and design descriptions of release 2.0
are not edited.

The RTL and bench change is held in ``eco/metal_1/`` as two patches, which
make applies in name order to a copy of ``rtl/`` and ``tb/`` in the ECO
level's build folder. ``1_rtl.patch`` changes the RTL alone, with the four
gates at the top (``rtl/islander_eis.sv``) and bit 0 in ``revision_cells``,
and ``2_bench.patch`` changes the testbench alone. A hunk that does not
apply exactly, without fuzz or offset, stops the build. The patched copy is
synthesized as the reference of the equivalence check, which proves the
changed layout against it.

Each ECO level is judged against its release 2.0 routed block. Its ports,
pins, pin order, outline, placement, clock tree and base layers must be
those of release 2.0, and only the nets of the change may be routed anew.

15.4 Lane range in the patch
----------------------------

``1_rtl.patch`` also carries the fix of the lane range (FR-1, MR-1), the
copy of the stager's occupancy in the tile cache (section 11.7). It is
generated only where ``LANES`` exceeds four, so it adds no logic at three or
four lanes, and it is in neither ECO level's netlist or layout. It reaches a
layout only with a level of five or six lanes.

16 1.2 GHz speed grade (release 3.0)
====================================

Release 3.0 adds the speed grade ``islander_eis_1200``, the base block at
three lanes with ``clk`` at 833 ps (1.2 GHz), in the base's outline and pins.
It is a new base-layer revision, laid out again from the RTL, with release
2.1's function and one change to the read issue decision. The levels of
release 2.1 are not changed by the grade.

16.1 Level and sources
----------------------

The grade's top ``islander_eis_1200`` has the base's ports and holds one
instance of ``islander_eis`` named ``u_core`` with ``LANES`` set to 3 and the
default ``RING_NODE_ID``. Every instance name of its netlist carries the
prefix ``u_core.``, as at the four-lane derivative (section 13.1). The top
module and the GDS cell are both named ``islander_eis_1200``.

The grade is built from a patched copy of ``rtl/`` and ``tb/`` in its build
folder, which ``make patch DESIGN=islander_eis_1200`` writes to
``build/islander_eis_1200/src``. Release 2.1's two patches in
``eco/metal_1/`` are applied first, then ``grade_1200/1_rtl.patch`` and
``grade_1200/2_bench.patch``, each without fuzz or offset as section 15.3
gives. ``rtl/`` and ``tb/`` stay as released, because release 2.1's patch
applies only to them exactly and the rewiring lists of its metal-only change
name the nets of release 2.0's netlist (SG-1). The design description is
``designs/islander_eis_1200.json``, whose bench takes the define
``ISLANDER_EIS_1200``.

The grade's RTL patch changes the four files below.

==========================  ===================================================
file                        change
==========================  ===================================================
``islander_eis_1200.sv``    new wrapper, the base's ports, ``u_core`` at three
                            lanes
``config_registers.sv``     base-layer revision 3
``revision_cells.sv``       bit 0 of the metal revision back on
                            ``u_bit0_low``, which gives metal revision 0
``source_reader.sv``        read issue decision on the registered count
                            (section 16.2)
==========================  ===================================================

16.2 Read issue decision
------------------------

The source reader presents a new read address only while a read slot is
free. Release 2.1 decides on ``outstanding_next < 64``, the count with this
cycle's AR and R handshakes, so ``rd_axi_rvalid`` and ``rd_axi_arready``
reach the ``arvalid`` register through the count's adder. At 833 ps the path
from ``rd_axi_rvalid`` would miss its budget by 56 ps (SG-3). The grade
decides on the registered count alone, ``outstanding < 63``, one read short
of the limit. An address taken in the cycle of the decision is the one read
that this margin leaves, so at most 64 reads are outstanding, as before.

The cost is one cycle at the limit. A read beat taken in cycle n frees its
slot for a new address presented in cycle n+2 at the earliest, where release
2.1 allowed n+1. The rule is stated exactly with O(k), the reads outstanding
over the cycles before cycle k (AR handshakes less R handshakes in cycles 0
to k-1). A new address in cycle k+1 is one with ``rd_axi_arvalid`` high in
cycle k+1 and either low in cycle k or taken by an AR handshake in cycle k.
An address that waits for ``rd_axi_arready`` is held as AXI4 requires and is
not a new decision. The condition for a new address in each release is given
below, with AR(k) and R(k) the handshakes of cycle k.

===========  ==================================  ====================
release      new address in cycle k+1 only if    reads outstanding
===========  ==================================  ====================
2.1          O(k) + AR(k) - R(k) <= 63           at most 64
3.0          O(k) <= 62                          at most 64
===========  ==================================  ====================

No register is added on a handshake's path. ``rd_axi_rready``,
``rd_axi_arvalid``, ``wr_axi_awvalid`` and ``wr_axi_wvalid`` keep release
2.1's AND with ``~rst`` at the top, so every ready and valid of the clk domain
still falls at the edge that asserts ``rst`` (E2, section 9). The rest of the
function is that of release 2.1, the rule on a reset of clk alone included.

16.3 ID
-------

The grade reads ``ID`` 0x45495330, with the fields below.

=====  ====================  ===========
bits   field                 release 3.0
=====  ====================  ===========
31:8   block code            0x454953
7:4    base-layer revision   3
3:0    metal revision        0
=====  ====================  ===========

``CAPABILITY`` reads 3, as at the base. Base-layer revisions count the
layouts of the block's family rather than those of one level, so revision 3
belongs to the grade and a later respin of any level takes 4 (SG-5,
:doc:`interface` section 2).

16.4 Budgets
------------

The grade keeps the base's clocks, modes, constraints and checks with the
core period at 833 ps. A budget that the base sets as a share of the period
keeps its share, and a budget that does not depend on the period keeps its
value in ps. The budgets are derived below. The grade's constraints are in
``constraints/islander_eis_1200/`` and its locked limits in
``signoff/islander_eis_1200.limits.toml``.

===================================  ============  ========================  ============
item                                 base, 943 ps  rule                      grade
===================================  ============  ========================  ============
``clk`` period                       943 ps        1.2 GHz                   833 ps
AXI4 input and output delay          425 ps        45% of the period         375 ps
IMU input and output delay           470 ps        50% of the period         415 ps
scan ports in functional mode        377 ps        40% of the period         333 ps
ring ports                           4 ns          ``ring_clk`` unchanged    4 ns
setup and hold uncertainty           28 and 8 ps   kept in ps                28 and 8 ps
on-chip variation                    5%, fakerams  kept                      5%, fakerams
                                     10%                                     10%
reset pins and clock crossings       943 ps        one core period           833 ps
insertion and skew                   350, 80 ps    kept                      350, 80 ps
select path margin                   150.5 ps      less 110 ps of period     about 40 ps
smallest port slack, SS              13.4 ps       ten times 1.34 ps         13.4 ps, plan
                                                                             15 ps
smallest port slack, FF              8.1 ps        ten times 0.81 ps         8.1 ps, plan
                                                                             10 ps
power of each 256x64 macro           3.0 mW        x 1200/1060               3.4 mW
power of each tag SRAM               0.8 mW        x 1200/1060               0.91 mW
===================================  ============  ========================  ============

Each port budget is the base's scaled by 833/943 and rounded to the ps, so
the scan ports take 377 x 833/943 = 333 ps.

The select path is budgeted by the method of sections 12.3 and 13.5. The
bank read, the skew, the register setup, the select and its wires do not
scale with the clock, so the 150.5 ps of margin measured at three lanes at
943 ps lose the 110 ps by which the period shrinks, which leaves about 40 ps
at 833 ps.

Section 12.6 allows a view's pessimism up to a tenth of the block's smallest
port slack at the corner. Release 1.0's views were up to 1.34 ps pessimistic
at SS and 0.81 ps at FF, so every port must keep at least 13.4 ps at SS and
8.1 ps at FF beyond its budget. The plan takes 15 and 10 ps.

The macros draw 13% more at 1.2 GHz, and the worst drop lies under the tag
SRAMs (section 12.5). The base's VDD drops at the worst phase, scaled by
3.4/3.0, estimate the grade's drop at each SoC grid pitch, as below.

==============  =============  ==============
same-net pitch  base, VDD      grade, scaled
==============  =============  ==============
20 um           2.22%          2.52%
26 um           2.70%          3.06%
30 um           2.99%          3.39%
==============  =============  ==============

By this estimate the widest pitch within 3% is about 25 um, against 30 um at
the base (SG-4). The grade is judged on the 20 um grid of its sign-off
configuration, and one IR run on a 25 um grid with each rail at its own
worst phase (``make ir-wide-grid DESIGN=islander_eis_1200``) gives the
figure at that pitch.

16.5 Layout
-----------

The grade keeps the base's floorplan, power grid and layout settings. Its
pins and outline are those of release 1.3's abstract of ``islander_eis``
(``views/release_1_3/islander_eis.lef``), 255.15 by 171.45 um, which the
floorplan reads to place the pins and ``make pin-compare`` compares with the
grade's abstract. Its settings in ``flow/islander_eis_1200/`` are the base's
with the wrapper's prefix ``u_core.`` in ``hierarchy_prefix`` and in the
revision cell names. They equal the derivative's settings in
``flow/islander_eis_l4/`` except for the outline (619 rows of 4,645 sites)
and the pin reference. The first layout met every setup and hold bar of
sign-off with these settings, so no closure step beyond the RTL change of
section 16.2 was taken (``runs/grade_1_placement.rst``).

16.6 Measured figures
---------------------

The figures below come from the grade's first layout at commit ``da23a85``
(``runs/grade_1_placement.rst``), read with ``make select-paths`` and ``make
clock-report``, from the whole sign-off of the same layout
(``runs/grade_2_signoff.rst``) and from the IR run on the 25 um grid. The
whole sign-off passed with 29 checks, and the other five (``frozen``,
``antenna``, ``levels``, ``faults`` and ``record``) did not apply.

==================================  =================  ====================================
figure                              limit              measured
==================================  =================  ====================================
cells, sign-off command's count     at most 110,000    55,418
setup slack, SS                     at least 0         26.1 ps
hold slack, SS and FF               at least 0         24.4 ps at SS, 3.3 ps at FF (shift
                                                       mode), 3.6 ps at FF (functional)
select path margin, worst lane      about 40 ps        76.0 ps (lane 2)
smallest port slack, SS             15 ps (plan)       38.9 ps, setup at ``rd_axi_rvalid``
smallest port slack, FF             10 ps (plan)       13.3 ps, hold at ``scan_in[7]``
``clk`` insertion and skew, SS      350 and 80 ps      308.5 and 60.3 ps
``clk`` insertion and skew, FF      none               203.9 and 43.9 ps
SLVT share of cells                 at most 32%        14.0%
hold buffers                        under 10% of area  0.88%
static IR drop, 20 um grid          at most 3%         VDD 2.46%, VSS 1.94%
static IR drop, 25 um grid          at most 3%         VDD 2.92%, VSS 2.40%
==================================  =================  ====================================

The lanes' select paths have 97.4, 107.0 and 76.0 ps of margin at SS, and
the bank clock pins arrive 17.2 ps after the operand registers on average.
On the 25 um grid both rails stay within 3%, as the scaled estimate of
section 16.4 gave, with the worst VDD point under the tag SRAM of quadrant 2.

17 Abort at the last write response (release 3.1)
==================================================

Release 3.1 is metal revision 2 of both 1.06 GHz levels, made on metal
revision 1, and metal revision 1 of the grade, made on release 3.0. Each is
a change of the metal layers alone by the stage of section 14.4, with the
same function at all three levels.

17.1 Function
-------------

The packer's completion flag ``pass_done`` is a register behind the packer's
root clock gate, set from ``finishing`` and a count of zero outstanding write
responses. When an ABORT is accepted at the edge that takes the pass's last
write response, the abort clears ``finishing`` one edge later, but that edge
still sets the flag from the old ``finishing``. The abort completes at the
same edge, ``BUSY`` and ``ABORTING`` fall, and the gate closes with the flag
set. The next START opens the gate, and the pass controller takes the held
flag as that pass's completion at the edge after the START, so the pass ends
with DONE before its sweep, without a read or a write. Release 3.1 clears the
flag's next state while ``aborting`` is set. A completion that meets the
abort then ends it with ABORTED, as section 2 of :doc:`interface` allows, and
nothing is left behind the gate.

The pass controller and the registers take no other flag from a gated unit
that could be held in this way. ``sweep_done``, ``rd_error`` and ``wr_error``
are pulses that are cleared at the next edge, while their unit's gate is still
open, and the idle signals are functions of counts that read idle whenever
the gate is closed. Two assertions in the top check that ``sweep_done``,
``rd_error`` and the prefetcher's idle signal are clear or idle while the
front gate is closed, and ``pass_done``, ``wr_error`` and the packer's idle
signal while the packer gate is closed.

=============================  ======================  ======================
item                           1.06 GHz levels         grade
=============================  ======================  ======================
``ID`` before                  0x45495321              0x45495330
``ID`` in release 3.1          0x45495322              0x45495331
metal revision                 1 to 2                  0 to 1
``CAPABILITY``                 unchanged               unchanged
=============================  ======================  ======================

17.2 Change in metal
--------------------

The flag's flop takes its released next-state net ANDed with the complement
of ``aborting``, which is the QN net of the ``aborting`` flop beside it. A
spare NAND2 takes the two nets and a spare inverter drives the flop's D pin.
The released net keeps its driver and its other loads. The cells of the
change are listed below (``eco/metal_2/LEVEL.tcl`` and
``grade_1200/metal_1/islander_eis_1200.tcl`` name each one).

=====================  ===================  ========================================
level                  cells                revision cells
=====================  ===================  ========================================
``islander_eis``       ``spare_g29``        bit 0 back to ``u_bit0_low``, bit 1 to
                       NAND2x1 and INVx2    ``u_bit1_high``
``islander_eis_l4``    ``spare_g22``        bit 0 back to ``u_bit0_low``, bit 1 to
                       NAND2x1 and INVx1    ``u_bit1_high``
grade                  ``spare_g29``        bit 0 to ``u_bit0_high``
                       NAND2x1 and INVx1
=====================  ===================  ========================================

No cell is added, removed, resized or moved. The new wires use M1 to M5, and
every other net keeps its wires exactly.

17.3 ECO levels
---------------

Release 3.1 is built as the ECO levels ``islander_eis_metal2``,
``islander_eis_l4_metal2`` and ``islander_eis_1200_metal1``. The first two
start from the routed DEF of their metal revision 1 level, and the grade's
from the routed DEF of release 3.0. The top module and GDS cell keep the
level's name. The change is held as two patches in ``eco/metal_2/`` and in
``grade_1200/metal_1/``, applied after every patch of the level's earlier
revisions to a copy of ``rtl/`` and ``tb/``. ``1_rtl.patch`` holds the flag's
change, the two assertions and the revision cells, and ``2_bench.patch`` the
expected ``ID`` and the abort race of the ``abort`` run, on the case
``race_last`` (a 12 x 1 output row at 20 degrees over a 32 x 16 source). The
race is swept over 21 spacings between the ABORT and the release of the
write response, one clk edge apart, each ABORT starting at the same phase of
``ring_clk`` against ``clk``. After each race the same pass runs again
without a reset and must read its tiles, write its burst and end with DONE.
``make abort-race-fault`` runs the patched bench on the start level's RTL,
where the race fails at one spacing.
