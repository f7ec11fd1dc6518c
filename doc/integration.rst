.. ===========================================================================
.. integration.rst : notes for placing Islander-EIS in the SoC
.. ===========================================================================

==============================
Islander-EIS integration notes
==============================

1 Placement in the SoC
======================

The block is a 1.5:1 rectangle, long side east to west, in the slot between the
ISP and the video encoder. Both AXI4 masters leave on the north edge towards
the memory network, the read master on the west half and the write master on
the east half. The clock, resets, IMU stream, register ring and scan ports are
on the west edge. Signals use M1 to M7. M8 and M9 are left free for the SoC
power grid, and the block's supply pins are its M7 straps.

2 Clocks
========

``clk`` is the core clock at 1.06 GHz. The SoC clock tree balances to the
block's insertion delay, which is at most 350 ps from the ``clk`` pin to every
flop and SRAM clock pin at SS. ``ring_clk`` runs at 100 MHz and has no phase
relation to ``clk``. In scan shift both clocks run at 100 MHz with ``scan_en``
high.

With no pass in flight, three root clock gates stop the prefetcher, coordinate
generator, tile cache, lanes and packer. The roll estimator, IMU ingress,
registers and the clk side of the ring crossing stay clocked, so the roll
follows the IMU between passes, and ``clk`` must keep running for that.

3 Resets
========

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each
is synchronized inside the block, so the clock of its domain must run while it
is low for at least three cycles of that clock.

An AXI master cannot withdraw a transaction that the interconnect has
accepted. Software sets ``CONTROL.ABORT`` and waits for ``STATUS.IDLE`` before
it resets ``clk`` alone. Where that is not possible, for example on a watchdog
reset, ``rst_n`` must also reset the memory network's ports to the block, so
that no read beat or write response of the old transfers reaches the block
after its reset.

A reset of ``ring_clk`` alone keeps the clk registers. An access that was under
way when the ring reset came may have taken effect without an answer, so
software reads back what it wrote.

4 Software sequence
===================

For each plane, software waits for ``STATUS.IDLE``, writes the pass registers,
and writes ``CONTROL.START``. It then polls ``STATUS`` until ``DONE`` is set.
The filter registers (``ALPHA``, ``GYRO_K``, ``RATE_K`` and
``HIST_DECIMATION``) act at once. ``FRAME_T0`` and ``ROW_TIME`` give the sensor
timing of the frame and are read at START with the other pass registers.

5 Test
======

All flops are on eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.
``scan_en`` also holds every clock gate open.
