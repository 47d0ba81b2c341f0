==========================
Rhodolite-OCC interface
==========================

This document gives what is seen at the ports and registers of Rhodolite-OCC, with the outcome wherever two requests can meet on one address or resource.
The function behind it is in *Rhodolite-OCC specification*.

Ports
=====

Streams are valid/ready: a transfer completes on a rising edge of ``core_clk`` at which valid and ready are both high.
Once valid is high, the source holds it and the data until the transfer completes.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low; synchronized on both edges
   * - ``hclk``
     - in
     -
     - fabric clock, 250 MHz
   * - ``hresetn``
     - in
     - ``hclk``
     - AHB-Lite bus reset, active low, released synchronously
   * - ``depth_valid``, ``depth_ready``
     - in, out
     - core
     - depth stream handshake; two depth transfers are at least four cycles apart
   * - ``depth_data[15:0]``
     - in
     - core
     - camera depth, 0.25 mm per LSB, 0 invalid
   * - ``depth_sof``
     - in
     - core
     - high on the first pixel of a frame
   * - ``depth_eol``
     - in
     - core
     - high on the last pixel of a row (column 1023)
   * - ``overlay_valid``, ``overlay_ready``
     - in, out
     - core
     - overlay stream handshake
   * - ``overlay_data[15:0]``
     - in
     - core
     - overlay depth in eye raster order, 0.25 mm per LSB, 0 invalid
   * - ``overlay_sof``
     - in
     - core
     - high on the overlay pixel of eye pixel (0, 0)
   * - ``alpha_valid``, ``alpha_ready``
     - out, in
     - core
     - alpha stream handshake
   * - ``alpha_data[7:0]``
     - out
     - core
     - overlay opacity, 0 to 255
   * - ``alpha_sof``, ``alpha_eol``
     - out
     - core
     - eye pixel (0, 0); column 1023
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - ``hclk``
     - AHB-Lite slave, 12-bit address, 32-bit data
   * - ``irq``
     - out
     - ``hclk``
     - level interrupt, ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - scan shift enable (also the clock gates' test enable); test mode. Both 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 
     - 16 scan chains

Each streaming port has a register at its pins.
``depth_ready``, ``overlay_ready`` and ``alpha_valid`` are low while the core is in reset, and stay low after it until the sweep and the configuration load have finished.
The alpha stream carries exactly ``FRAME_ROWS`` x 1024 pixels per frame, and consumes one overlay pixel for each.
The block takes up to three overlay pixels ahead of the dilated pixels that they pair with, and a core reset discards them.

AHB-Lite slave
--------------

The slave has zero wait states: ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always OKAY.
A transfer takes place when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high in the address phase.
Every access acts on the whole 32-bit word at ``haddr[11:2]``, whatever ``ahb_hsize`` and ``haddr[1:0]`` say.
Unmapped addresses read as zero and ignore writes.
A write takes effect at the end of its data phase, so a read that follows it, even back to back, returns the new value.
The slave accepts a transfer in the first cycle after ``hresetn`` rises.

Registers
=========

All registers are in the fabric domain.
Counters and status bits from the core are a snapshot, refreshed by a handshake every few ``hclk`` cycles, so a read returns values at most 20 ``hclk`` cycles old.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F43_0001
     - block identity and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``COMMIT``: write 1 to commit; reads 1 while a commit is held or in flight. Writing 0 has no effect. While the core is out of reset, a commit ends within 20 ``hclk`` cycles of its write, or of the end of the commit or reload that holds it
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``CORE_READY``: the core is out of reset, swept and configured; bit 1 ``COMMIT_BUSY``, as ``CONTROL.COMMIT``
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``COMMIT_DONE``, bit 1 ``FRAME_IN``, bit 2 ``FRAME_OUT``, bit 3 ``FRAMING``. ``COMMIT_DONE`` is set when a commit ends and ``CONTROL.COMMIT`` falls, also for a commit kept through a core reset, once the core has taken it
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 3:0, one for each bit of ``IRQ_STATUS``
   * - 0x040 + 16i + 4j
     - ``MATRIX_ij``
     - RW
     - 0x010000 for ``ij`` = 00, 11, 22; else 0
     - bits 23:0, ``m[i][j]``, signed with 16 fractional bits; ``i`` = 0..2, ``j`` = 0..3
   * - 0x080
     - ``THRESH_NEAR``
     - RW
     - 2000
     - bits 15:0, eye depth below which the footprint is 4x4
   * - 0x084
     - ``THRESH_FAR``
     - RW
     - 4000
     - bits 15:0, eye depth below which the footprint is 3x3
   * - 0x088
     - ``BAND_BASE``
     - RW
     - 0xFF9 (-7)
     - bits 11:0, signed, ``B0``
   * - 0x08C
     - ``BAND_SLOPE``
     - RW
     - 0x10000
     - bits 16:0, ``K`` with 16 fractional bits; a write whose 32-bit value is above 0x10000 stores 0x10000
   * - 0x090
     - ``FRAME_ROWS``
     - RW
     - 1024
     - bits 10:0; a write whose 32-bit value is below 16 stores 16, above 1024 stores 1024
   * - 0x094
     - ``GAIN``
     - RW
     - 16
     - bits 7:0
   * - 0x100
     - ``FRAMES_IN``
     - RO
     - 0
     - frames whose last depth pixel was accepted
   * - 0x104
     - ``FRAMES_OUT``
     - RO
     - 0
     - frames whose last alpha pixel was sent
   * - 0x108
     - ``PIXELS_IN``
     - RO
     - 0
     - depth pixels accepted
   * - 0x10C
     - ``INVALID_PIXELS``
     - RO
     - 0
     - depth pixels with depth 0
   * - 0x110
     - ``RANGE_DROPS``
     - RO
     - 0
     - pixels whose eye depth is 0 or less or above 65535
   * - 0x114
     - ``BAND_DROPS``
     - RO
     - 0
     - footprint rows inside the frame but outside the band window
   * - 0x118
     - ``CLIPPED``
     - RO
     - 0
     - footprint pixels outside the frame (whole clipped rows count ``S``)
   * - 0x11C
     - ``DEPTH_FRAMING``
     - RO
     - 0
     - depth pixels whose ``depth_sof`` or ``depth_eol`` disagreed with the counters
   * - 0x120
     - ``OVERLAY_FRAMING``
     - RO
     - 0
     - overlay pixels whose ``overlay_sof`` disagreed with the eye position
   * - 0x124
     - ``STALL_CYCLES``
     - RO
     - 0
     - core cycles in which ``depth_valid`` was high and ``depth_ready`` low

The counters are 32 bits and are cleared by the core reset.
``RANGE_DROPS``, ``BAND_DROPS``, ``DEPTH_FRAMING`` and ``OVERLAY_FRAMING`` stop at 0xFFFFFFFF in a saturating release and wrap modulo 2^32 in the others, and the other six always wrap.
``ID`` reads 0x4F43_0001 in every block and release.
Which releases saturate, and what software can tell apart, is given in *Rhodolite-OCC specification*, section Counters by block and release.
``IRQ_STATUS`` bits 1 to 3 are set when the snapshot shows ``FRAMES_IN``, ``FRAMES_OUT`` or either framing counter changed to a value other than zero, so a core reset that clears the counters raises no interrupt.
The first snapshot after ``hresetn`` is not compared, so an event while ``hresetn`` is low or before that snapshot sets no bit.
A framing counter held at 0xFFFFFFFF no longer changes, so it sets ``FRAMING`` once as it reaches 0xFFFFFFFF and not again until a core reset clears it, while the other framing counter can still set the bit.
The snapshot keeps running while the core alone is in reset, so ``STATUS.CORE_READY`` reads 0 and the counters read 0 within 20 ``hclk`` cycles of the core reset.
``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is high in both.

Configuration registers are ``MATRIX_ij``, ``THRESH_NEAR``, ``THRESH_FAR``, ``BAND_BASE``, ``BAND_SLOPE``, ``FRAME_ROWS`` and ``GAIN``.
They take effect only through a commit, at the next frame's arming point.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - two splats on one pixel
     - the smaller valid depth is kept; the order is free
   * - two splats on one word, in consecutive rounds
     - the second read takes the first's pending write (bypass); both lanes' minima are kept
   * - a splat read and a pending write-back to the same word
     - the read takes the pending write's data; the write-back of the newer request follows it
   * - a splat and the retire
     - never on one row: the retiring row is outside every live window and its writes are done
   * - a commit and a frame's arming point
     - a commit that reached the core before the arming point applies to that frame; one after it applies to the next frame
   * - a commit during a core reset
     - the fabric keeps it; the core loads it after the reset and the first frame uses it
   * - a core reset between register writes and their commit
     - the first frame after the reset uses the last commit, not the uncommitted writes
   * - an AHB write to a configuration register while a commit is in flight
     - the register changes; the commit in flight carries the values it copied
   * - a second commit while one is in flight
     - it is held and starts when the first ends, with the registers as they are then
   * - a write of 1 to an ``IRQ_STATUS`` bit in the cycle its event sets it
     - the bit stays set
   * - a depth, overlay or alpha transfer and ``core_rst_n`` falling
     - transfers in the two cycles before the synchronized reset is seen complete and are discarded; none completes from the edge that sees it until ready or valid rises after the sweep
   * - an AHB transfer and ``hresetn``
     - none takes place while ``hresetn`` is low; one in the first cycle after it rises is accepted
   * - a register read and a snapshot update
     - the read sees either the old or the new snapshot whole
   * - error events in consecutive cycles at an error counter of 0xFFFFFFFE or 0xFFFFFFFF
     - a saturating release: the counter reads 0xFFFFFFFF and stays there; a wrapping release: it wraps
