.. ===========================================================================
.. interface.rst : ports, registers, ring packets and bus behaviour
.. ===========================================================================

=============================
Islander-EIS interface
=============================

1 Ports
=======

All ports are on ``clk`` except the ring ports, which are on ``ring_clk``.
AXI4 signals that are not listed (lock, QoS, region, user) are not
implemented. The port list follows.

=====================  =====  =========  ========  ==========================================
port                   dir    width      clock     function
=====================  =====  =========  ========  ==========================================
clk                    in     1                    core clock, 943 ps (833 ps at the grade)
rst_n                  in     1          async     core reset, active low
ring_clk               in     1                    ring clock, 10 ns
ring_rst_n             in     1          async     ring reset, active low
rd_axi_arid            out    4          clk       always 0
rd_axi_araddr          out    32         clk       byte address of one source beat
rd_axi_arlen           out    8          clk       always 0 (one beat)
rd_axi_arsize          out    3          clk       always 4 (16 bytes)
rd_axi_arburst         out    2          clk       always 1 (INCR)
rd_axi_arcache         out    4          clk       always 4'b0011
rd_axi_arprot          out    3          clk       always 0
rd_axi_arvalid         out    1          clk
rd_axi_arready         in     1          clk
rd_axi_rid             in     4          clk       not used
rd_axi_rdata           in     128        clk       twelve 10-bit samples
rd_axi_rresp           in     2          clk       non-zero sets STATUS.RD_ERROR
rd_axi_rlast           in     1          clk       not used (single beats)
rd_axi_rvalid          in     1          clk
rd_axi_rready          out    1          clk
wr_axi_awid            out    4          clk       always 0
wr_axi_awaddr          out    32         clk       byte address of the first beat
wr_axi_awlen           out    8          clk       beats minus one, 0 to 3
wr_axi_awsize          out    3          clk       always 4
wr_axi_awburst         out    2          clk       always 1 (INCR)
wr_axi_awcache         out    4          clk       always 4'b0011
wr_axi_awprot          out    3          clk       always 0
wr_axi_awvalid         out    1          clk
wr_axi_awready         in     1          clk
wr_axi_wdata           out    128        clk
wr_axi_wstrb           out    16         clk
wr_axi_wlast           out    1          clk
wr_axi_wvalid          out    1          clk
wr_axi_wready          in     1          clk
wr_axi_bid             in     4          clk       not used
wr_axi_bresp           in     2          clk       non-zero sets STATUS.WR_ERROR
wr_axi_bvalid          in     1          clk
wr_axi_bready          out    1          clk
imu_valid              in     1          clk
imu_ready              out    1          clk
imu_data               in     128        clk       IMU sample (section 4)
ring_in_valid          in     1          ring_clk
ring_in_data           in     8          ring_clk
ring_out_valid         out    1          ring_clk
ring_out_data          out    8          ring_clk
scan_en                in     1                    scan shift enable, 0 in functional mode
scan_in                in     8                    scan chain inputs
scan_out               out    8                    scan chain outputs
=====================  =====  =========  ========  ==========================================

The top module has one parameter, ``LANES`` (3 to 6), and a second one,
``RING_NODE_ID``, the node address on the register ring (default 8'h5A).

The four-lane derivative ``islander_eis_l4`` has no parameter and exactly the
ports above. It holds the block with ``LANES`` = 4 and the default
``RING_NODE_ID``. Everything in this document applies to it unchanged, except
that ``CAPABILITY`` reads 4. Software tells the two levels apart by
``CAPABILITY``. In releases 1.0 to 1.2 both levels read the same ``ID`` and
zero at index 23, so they could not be told apart by their registers. The
output image of a pass is the same at both levels. The derivative writes up
to four output samples a cycle in groups four outputs wide, so its pass takes
fewer cycles, and the set of tiles that it reads along the rotated path can
differ by a few tiles from the base's, since the groups cover the path in
other steps.

The speed grade ``islander_eis_1200`` of release 3.0 also has no parameter
and exactly the ports above. It holds the block with ``LANES`` = 3 and the
default ``RING_NODE_ID``, and runs ``clk`` at 833 ps (1.2 GHz). Everything in
this document applies to it unchanged, except ``ID`` (section 2) and the read
issue rule (section 5.1). ``CAPABILITY`` reads 3 as at the base, so software
tells the grade from the base by ``ID``.

2 Registers
===========

The registers are 32 bits wide and live in the clk domain. The ring reaches
them one register per packet (section 3). Every programming register is copied
into a shadow copy when ``CONTROL.START`` is accepted, so a write during a pass
changes the register but not the pass. Bits that the table does not name read
as zero and ignore writes. Indices 24 to 31 read as zero, and writes to them
are accepted and ignored, as are writes to the read-only registers. The
register map below is that of release 3.1 at the 1.06 GHz levels, and the
column "release" gives the release in which each register appeared. The grade
has the same map with ``ID`` 0x45495331.

=====  ================  ====  =======  ==========  ===================================================
index  name              type  release  reset       fields
=====  ================  ====  =======  ==========  ===================================================
0      ID                RO    1.0      0x45495322  bits 31:8 the block code 0x454953, bits 7:4 the
                                                    base-layer revision, bits 3:0 the metal revision
1      CONTROL           WO    1.0      0           bit 0 START, bit 1 ABORT (write 1 to act),
                                                    reads as zero
2      STATUS            RO,   1.0      0x02        bit 0 BUSY, bit 1 SWEEP, bit 2 ABORTING, bit 3 DONE,
                         W1C                        bit 4 RD_ERROR, bit 5 WR_ERROR, bit 6 IDLE,
                                                    bit 7 ABORTED
3      SRC_BASE          RW    1.0      0           byte address; bits 3:0 read as zero
4      SRC_PITCH         RW    1.0      0           bytes from row to row, any multiple of 16; bits
                                                    3:0 read as zero
5      SRC_SIZE          RW    1.0      0           bits 12:0 width W, at most 6,144; bits 28:16
                                                    height H, at most 4,096
6      DST_BASE          RW    1.0      0           byte address, a multiple of 128; bits 3:0 read as zero
7      DST_PITCH         RW    1.0      0           bytes row to row, a multiple of 128; bits 3:0 read as zero
8      DST_SIZE          RW    1.0      0           bits 12:0 width OW, bits 28:16 height OH, each
                                                    0 to 8,191 (the whole field)
9      PLANE             RW    1.0      0           bits 1:0, 0 for Y, 1 for Cb, 2 for Cr
10     SCALE             RW    1.0      0x10000     bits 16:0, unsigned Q.16
11     CENTER_X          RW    1.0      0           bits 31:0, signed Q.16. A pass takes 0 to
                                                    2^29 - 1
12     CENTER_Y          RW    1.0      0           bits 31:0, signed Q.16. A pass takes 0 to
                                                    2^29 - 1
13     ROLL_CTRL         RW    1.0      0           bit 0 MANUAL; bit 1 RESTART (write 1, reads 0)
14     ROLL_MANUAL       RW    1.0      0           bits 19:0, binary angle
15     ROLL_OFFSET       RW    1.0      0           bits 19:0, binary angle
16     ALPHA             RW    1.0      0x0400      bits 15:0, unsigned Q0.16
17     GYRO_K            RW    1.0      0           bits 15:0, 2^-44 radian per LSB per tick
18     RATE_K            RW    1.0      0           bits 15:0, 2^-28 binary angle per LSB per tick
19     HIST_DECIMATION   RW    1.0      0           bits 3:0
20     FRAME_T0          RW    1.0      0           bits 31:0, timestamp of source row 0
21     ROW_TIME          RW    1.0      0           bits 23:0, ticks per luma row in Q.8
22     ROLL              RO    1.0      0           bits 19:0, roll of the latest IMU beat
23     CAPABILITY        RO    1.3      3 or 4      bits 3:0 the lane count, 3 at islander_eis and
                                                    islander_eis_1200, 4 at islander_eis_l4; other
                                                    bits zero
=====  ================  ====  =======  ==========  ===================================================

The source plane is at most 6,144 samples wide and 4,096 high, because the
read address and the tag hold nine bits of each tile index
(:doc:`specification` section 5.1). The output plane may take the whole
13-bit field of ``DST_SIZE`` in each axis, and a width or height of zero
gives a pass with no transfers. Source and destination addresses are formed
modulo 2^32.

A larger source plane is accepted without an error and gives a wrong image.
Columns at 6,144 and above read the column 6,144 lower, and rows at 4,096
and above the row 4,096 lower, through both the read address and the tag.
The tile row that holds the plane's last row is also found modulo 4,096, so
at a height of 4,100 tile row 0 fetches only its first four rows. The pass
still ends with ``DONE``, and no AXI protocol error is made.

``ID`` reads 0x45495322 at both 1.06 GHz levels of release 3.1 and 0x45495331
at its grade. Its metal revision is stepped by a change of the metal
layers alone, and its base-layer revision by a new layout
(:doc:`specification` sections 14 to 17). Releases before 2.0
used bits 7:0 as one revision number. Each value of ``ID``, with the release
in which it appeared, is given below.

=======  ==========  =========================================================
release  ID          meaning
=======  ==========  =========================================================
1.0      0x45495301  revision 1 in bits 7:0, also read by releases 1.1 and 1.2
1.3      0x45495302  revision 2 in bits 7:0, with ``CAPABILITY`` at index 23
2.0      0x45495320  base-layer revision 2, metal revision 0
2.1      0x45495321  base-layer revision 2, metal revision 1
3.0      0x45495330  base-layer revision 3, metal revision 0
3.1      0x45495322  base-layer revision 2, metal revision 2, at both 1.06 GHz
                     levels
3.1      0x45495331  base-layer revision 3, metal revision 1, at the grade
=======  ==========  =========================================================

Base-layer revisions count the layouts of the block's family, not those of
one level. Revision 3 is the grade's, and a later respin of any level, the
1.06 GHz levels included, takes revision 4, so that no two layouts read the
same ``ID`` (SG-5).

Software checks the block code in bits 31:8 and then reads bits 7:4. A value
of 0 there means the old one-byte numbering, and bits 7:0 then give revision
1 (releases 1.0 to 1.2, index 23 reading zero) or revision 2 (release 1.3).
Any other value is the base-layer revision, with the metal revision in bits
3:0. The old numbering stopped at 2, so it never sets bits 7:4 and the two
numberings cannot be confused.

STATUS bits behave as follows. ``BUSY`` is set from an accepted START until the
last write response of the pass, or until an abort completes. ``SWEEP`` is set
while the tag sweep runs. ``ABORTING`` is set from an accepted ABORT until the
abort completes. ``DONE`` is set when a pass completes and ``ABORTED`` when an
abort completes. ``RD_ERROR`` and ``WR_ERROR`` are set by a response other than
OKAY. These four sticky bits clear when 1 is written to them, and all four
clear when START is accepted. An event that sets a sticky bit wins over a
clearing write or START in the same cycle, and error responses taken during an
abort also set RD_ERROR and WR_ERROR. ``IDLE`` is 1 when none of BUSY, SWEEP
and ABORTING is set. STATUS is 0x02 during the sweep that follows a reset and
0x40 after it. At the nominal clocks the ring node refuses accesses until after
that sweep, so the first read that is accepted returns 0x40.

``DONE`` is set and ``BUSY`` falls at the second clk edge after the edge that
takes the pass's last write response. ``RD_ERROR`` and ``WR_ERROR`` are set at
the edge after the handshake that carries the error response. ``ABORTED`` is
set, and ``BUSY`` and ``ABORTING`` fall, at the edge after the last
outstanding read beat or write response is taken, or at the edge after
``ABORTING`` is set where no address is presented and nothing is outstanding.
The bits that an accepted START or ABORT sets or clears have changed before
the node sends the write's answer.

The pass registers (3 to 15, 20 and 21) are shadowed. The filter registers
(``ALPHA``, ``GYRO_K``, ``RATE_K`` and ``HIST_DECIMATION``) are live.

Requests that meet on one resource are resolved as follows.

* A START while BUSY, SWEEP or ABORTING is set is ignored.
* An ABORT while BUSY is clear is ignored. A write with both START and ABORT
  set acts as ABORT alone.
* A START is accepted only once the sweep that follows a reset has ended. A
  START that arrives during that sweep, or in the first cycle after a reset, is
  ignored.
* An ABORT in the cycle in which the pass completes is ignored, and the pass
  ends with DONE. A completion while ABORTING is set is ignored, and the pass
  ends with ABORTED. Either ending leaves nothing behind, so the next START
  runs a whole pass, with its reads and bursts, and sets DONE only after its
  last write response. An abort during the sweep of a pass completes once the
  units are idle, and SWEEP stays set until the sweep ends.
* ``ROLL_CTRL.RESTART`` takes effect on the next IMU beat, which starts the
  filter afresh. It clears the history.
* A write to a RO register, or to the ID, is accepted and changes nothing.
* Two ring accesses never overlap, because the ring carries one packet at a
  time (section 3).

3 Register ring
===============

3.1 Packets
-----------

The ring is a daisy chain of nodes on ``ring_clk``. A packet is six bytes sent
on consecutive cycles with ``ring_in_valid`` high, followed by at least one
cycle with ``ring_in_valid`` low. The ring master sends one packet at a time and
waits for it to come back before it sends the next. The packet format follows.

====  ============================================================
byte  content
====  ============================================================
0     node address
1     bit 7 WRITE, bit 6 RESPONSE, bit 5 REFUSED, bits 4:0 index
2-5   data, least significant byte first
====  ============================================================

A request has RESPONSE clear. REFUSED is ignored in a request. For a read
the data bytes are ignored. A refused answer carries the request's data bytes
unchanged, and a write answer carries the value as written, before any field
of the register masks it.

3.2 Node behaviour
------------------

The node stores a whole packet and then forwards it. A packet whose address is
not ``RING_NODE_ID``, or whose RESPONSE bit is set, leaves unchanged. A request
addressed to the node becomes a response. RESPONSE is set, REFUSED tells whether
the access was refused, and the data bytes carry the register value for a read
and the written value for a write. The response leaves as six bytes with
``ring_out_valid`` high, then ``ring_out_valid`` falls for at least one cycle.
Outside a reset and at the nominal clocks, the answer's first byte is on
``ring_out_data`` in the sixth ``ring_clk`` cycle after the cycle of the
request's last byte, and its sixth byte in the eleventh. A packet that the node
refuses at once or passes on starts to leave in the second cycle.

The node starts to take a packet only on a byte whose ``ring_in_valid`` follows
a cycle with ``ring_in_valid`` low. The node samples ``ring_in_valid`` during its
own reset, so a packet may start in the first cycle after the reset when
``ring_in_valid`` was low in the last cycle of the reset. A packet that ends before its sixth byte is
dropped, bytes after the sixth are ignored until ``ring_in_valid`` falls, and
bytes that arrive while the node holds or sends a packet are ignored.

3.3 Crossing into clk
---------------------

A request passes to the clk domain by a four-phase handshake, with its index
and data held until the answer returns. The clk side acts on a request only
when it has seen the request low since its own reset ended. An access is
refused when the clk domain is, or has just been, in reset. A refused access
has no effect on any register.

4 IMU stream
============

The IMU stream is a valid and ready interface of one 128-bit beat per sample.
A beat is transferred in a cycle with both ``imu_valid`` and ``imu_ready``
high. The beat layout follows.

=======  ====================================
bits     field
=======  ====================================
15:0     accelerometer x, signed
31:16    accelerometer y, signed
47:32    accelerometer z, signed
63:48    gyro x, signed
79:64    gyro y, signed
95:80    gyro z, signed
127:96   timestamp, ticks
=======  ====================================

``imu_ready`` is high when the two-entry buffer has room and the clk domain is
out of reset.

``ROLL`` shows a beat's roll at most 147 clk edges after the edge that takes
the beat, and every query accepted after that change sees the beat's history
entry where one is stored. The longest wait is behind one earlier beat and two
history queries that each search all 16 entries (:doc:`specification` section
11.2). The bound holds at any IMU rate, because ``imu_ready`` is low while the
buffer is full.

5 AXI4 masters
==============

5.1 Reads
---------

Each read is one beat of 16 bytes (``arlen`` 0, ``arsize`` 4), with ``arid``
0, so the interconnect returns the beats in order. At most 64 reads are
outstanding. Reads are issued tile by tile, tile rows in order, along the
path of the output groups. ``rd_axi_rready`` is low in reset (section 6), while
no read is outstanding, and while the fill path is full and cannot be written,
which is at most the cycle after a beat is taken (:doc:`specification` section
5.8). A read beat with a response other than OKAY is written to the cache like
any other and sets ``STATUS.RD_ERROR``.

The levels of release 2.1 present a new address in cycle k+1 only while the
count of outstanding reads after the AR and R handshakes of cycle k is below
64. The grade of release 3.0 presents one only while the count before the
handshakes of cycle k is at most 62 (:doc:`specification` section 16.2). A
read beat therefore frees its slot for an address presented two cycles later
at the earliest, where release 2.1 allows one. The limit of 64 outstanding
reads is the same at every level.

5.2 Writes
----------

Each output tile row inside the output plane is one burst of one to four beats
(section 7 of :doc:`specification`). The address of a burst is issued before
or with its first data beat, and data beats follow in burst order with no
other burst's beats between them. Bursts are issued in tile order, and rows in
order inside a tile. At most 16 bursts are outstanding without a write
response. Bytes outside the strobes carry undefined data. ``wr_axi_bready`` is high except in reset (section 6).

5.3 Abort
---------

An AXI master cannot drop a transaction that the interconnect has accepted.
On an accepted ABORT the block stops issuing read and write addresses. Every
write burst whose address has been accepted or presented is completed, and
the beats that had not yet been presented carry ``wstrb`` zero. A beat already
presented on the W channel keeps its strobes, since AXI4 forbids changing it. Every outstanding read beat and
write response is taken and discarded. The block then clears ``BUSY`` and
``ABORTING``, sets ``ABORTED``, and reports ``IDLE``.

6 Resets
========

Both reset pins are active low and asynchronous. Each passes a two-flop
synchronizer in its own clock domain, so a domain enters reset at the second
edge of its own clock after its pin falls and leaves it at the second edge
after the pin rises. In this section E1, E2 and E3 are the first three edges
of the domain's clock after its pin falls, and R2 is the second edge after the
pin rises. Up to E2 the domain works normally, and a transfer sampled at E2
or earlier completes. Its registers take the reset at the edges from E3 to R2.

6.1 Reset of clk
----------------

The clk domain and its ports through a reset are given below.

==============  ===========================================================
interval        clk domain and ports
==============  ===========================================================
up to E2        normal operation, and every channel may transfer
E2 to E3        in reset, every ready and valid low, ring accesses refused
E3 to R2        registers at their reset values, ports as from E2
after R2        out of reset, ``imu_ready`` and ``wr_axi_bready`` high, and
                the tag sweep starts
==============  ===========================================================

Every ready and valid of the clk domain is low from E2 in release 2.1. In
release 2.0, ``rd_axi_rready``, ``rd_axi_arvalid``, ``wr_axi_awvalid`` and
``wr_axi_wvalid`` fell one edge later, at E3, so a transfer on one of those
channels could change hands at E3 while the domain was in reset. A memory
network whose ports are reset by the same pin is in reset from E1, one clk
edge before the block, so the block lags it by one period of ``clk`` (943 ps
at the nominal clock and 833 ps at the grade). The grade of release 3.0
enters reset as release 2.1 does, in each domain.

A reset of clk stops the pass, empties every buffer, restarts the roll
estimator from its next beat, returns the registers to their reset values and
then sweeps the tags (``STATUS.SWEEP`` for 64 cycles).

A reset of clk alone cannot recall AXI transactions that the interconnect has
accepted. The beats of reads accepted before E2 return to a block whose count
of outstanding reads has been cleared, so ``rd_axi_rready`` stays low and the
read channel stalls until the next pass's reads take the stale beats for
their own. Software therefore aborts and waits for ``IDLE`` before it resets
clk alone. Where that is not possible, ``rst_n`` must also reset the memory
network's ports to the block. Release 2.1 does not change this rule.

The clk domain's reset is passed to the ring node, which refuses every access
while the clk domain is in reset and for at least three ``ring_clk`` periods
after the ring node has seen the reset end. It can still refuse a request whose
last byte it takes at the seventh ``ring_clk`` edge after R2 of clk, or at the
fifth where ``rst_n`` was low for at least 40 ns. A request whose last byte
comes later is not refused for the reset. The clk side ignores requests until
the ring node has acknowledged the reset, and after that until it has seen the
request low. A request that the node raised before it saw the reset is
therefore refused and has no effect. A request that the node is waiting on when
it sees a clk reset is answered REFUSED, even where the access ran just before
that reset, since the reset has undone it.

6.2 Reset of ring_clk
---------------------

The ring node is in reset from E2 to R2 of ``ring_clk``. ``ring_out_valid``
and ``ring_out_data`` are decoded from the node's state register, which takes
the reset at E3, and are not gated by the reset. From E2 to E3 they
therefore show the state that the node took at E2. If the node is sending a
packet, ``ring_out_valid`` stays high for that cycle with the packet's next
byte on ``ring_out_data``, and it falls at E3. The packet leaves cut short,
and a node of this design drops it (section 3.2). This is the behaviour of
every release, and release 2.1 does not change it.

A packet that the node holds is dropped. The clk registers keep their values.
An access whose request had reached the clk side may have taken effect without
a response, so software reads back what it wrote after a ring reset. After its
reset the node ignores ``ring_in_valid`` until it has seen it low, so the tail
of a packet that was cut by the reset is never taken as a new packet.
