===============================
Rhodolite-OCC specification
===============================

Rhodolite-OCC composites the view of one eye in the video see-through welding helmet.
It takes the camera depth image from the ISP, reprojects every pixel into the eye, splats it into a rolling z-buffer band, dilates the band with a 3x3 minimum and compares the result with the render pipe's overlay depth.
The output is an 8-bit alpha per eye pixel for the display scaler.
The helmet SoC places two copies of this hard macro, one per eye.

We implement the block as one flat level (``occ``, top module ``rhodolite_occ``) on ASAP7 at 1.125 GHz in the SS corner (0.63 V, 100 C).
It has about 48,000 placed cells and ten SRAM macros.
A second hard macro, ``rhodolite_occ4``, is built from the same RTL with four band banks instead of eight, for a SoC that accepts a lower worst-case rate (see `Four-bank derivative`_).
Ports and registers are tabulated in the interface document (*Rhodolite-OCC interface*).
The arithmetic is fixed bit for bit by the reference model in ``model/occ_model.py``, and the RTL matches it.
The RTL is frozen at commit 3418ef0. A later change to it needs a reason from a report, a review or a failing test, named in its commit.
Release 1.1 changes it once, to gate the SRAM clocks (see `SRAM clocks`_), because release 1.0's power report gives 30.4 mW of its 58.4 mW to the macros' clock pins.
Release 1.3 changes ``occ_status`` alone, as a metal-only change on release 1.2's layout, so that the four error counters stop at all ones (see `Status counters`_).
The RTL now carries that change itself, and the two derivatives take it as their release 1.1, each a metal-only change on its release 1.0 layout.

Normal operation
================

Software programs the configuration registers over AHB-Lite and writes ``CONTROL.COMMIT``.
The ISP then streams depth frames at up to one pixel per four core cycles, and the render pipe streams overlay depth in the eye's raster order.
For every eye pixel the block delivers one alpha value.

A frame has ``FRAME_ROWS`` rows (16 to 1024, default 1024) of 1024 pixels, on the depth side and on the eye side alike.
The core clock is four times the sensor pixel clock, so a free-running two-bit phase counter splits time into rounds of four cycles.
Every unit upstream of the banks works at one source pixel per round.

Depth samples are 16 bits with a 0.25 mm LSB.
Zero means invalid everywhere in the block, and a minimum treats zero as larger than any valid depth.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - SDC period
     - domain
   * - core
     - ``core_clk``
     - 888 ps
     - the whole data path, the core half of each crossing
   * - fabric
     - ``hclk``
     - 4.0 ns
     - AHB-Lite registers and the fabric half of each crossing

The SDC period of ``core_clk`` is 888 ps, because 1.125 GHz is 888.9 ps and the next whole picosecond would run slower than the target.
The two clocks are asynchronous.
Both clocks run during either reset.

Resets
------

Every flop in the design has a synchronous reset or none.
This suits the ASAP7 scan flop, which has no reset pin.

* ``core_rst_n`` passes a two-flop synchronizer in the core domain that retimes both edges.
  The core logic is in reset while the synchronized copy is low.
  ``depth_ready``, ``overlay_ready`` and ``alpha_valid`` are registered and fall on the core clock edge at which the synchronized reset is first seen, so they never change asynchronously to the neighbours that keep running.
* ``hresetn`` is the AHB-Lite bus reset, whose release is synchronous to ``hclk``.
  The register block uses it directly as a synchronous reset, so the slave accepts a transfer in the first cycle after ``hresetn`` rises.
  A copy passes a second core-domain synchronizer and resets the core half of each crossing.

We chose to synchronize the assertion as well as the release of ``core_rst_n``.
An asynchronous assertion would drive ``depth_ready`` and ``alpha_valid`` into the ISP and the scaler at any moment inside their setup window (review case C3).
The cost is that the core keeps running for two core cycles after ``core_rst_n`` falls.
Transfers that complete in those two cycles are accepted and then discarded by the reset, as is any data already inside the block.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``core_rst_n``
     - every core register, the pixel pipelines, the band, the line buffers (swept), the core half of both crossings, the counters
     - the AHB registers and the fabric's committed copy of the configuration
     - 8 ``core_clk`` cycles and 3 ``hclk`` cycles
   * - ``hresetn``
     - the AHB registers, the fabric's committed copy (to reset values), the fabric half of both crossings, ``irq``; its core copy clears the core half of both crossings
     - the data path and the band
     - 3 ``hclk`` cycles and 8 ``core_clk`` cycles

The minimum lengths cover two synchronizer stages, one cycle to apply the reset and the four-phase crossing handshakes, whose other half must see the reset level before it is released.

After the core reset
--------------------

When the synchronized core reset is released, every bank engine writes zeros to all 256 words of its SRAM, using all four slots of each round, and the dilation unit does the same to both line buffers.
This takes 256 core cycles.
At the same time the core asks the fabric for the committed configuration (see `Configuration`_).
``depth_ready`` and ``overlay_ready`` rise only when the sweep has finished and a configuration has been loaded.
Without the sweep a stale word such as 0x0001 would win every minimum after a reset in mid-frame (review finding R1).

After scan shift
----------------

Shift fills every flop on the chains with test data, and the fabric's flops are on the chains too.
A core reset clears none of the fabric's state, so a core reset alone after shift leaves the block as follows.

.. list-table:: After shift and ``core_rst_n`` alone
   :header-rows: 1

   * - state
     - value
   * - configuration registers
     - as shifted, also outside the ranges that the write clamps keep (``FRAME_ROWS`` above 1024, ``BAND_SLOPE`` above 1.0)
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - as shifted, and ``irq`` can be high as soon as functional mode begins
   * - committed copy, transfer register
     - as shifted
   * - fabric half of the configuration crossing
     - goes on with whatever handshake the shift left, including a commit
   * - core configuration
     - the shifted committed copy, the shifted transfer register, or the shifted registers through a commit that the shift left pending
   * - first frame
     - armed with that configuration when the sweep ends

Software can repair this only in part.
A rewrite of every register followed by a commit reaches the core, but it applies only from the second frame, because the first frame was armed before it, and a further core reset would be needed to arm the first frame with it.
The commit also relies on the fabric half of the crossing, and a shift that leaves it in the request state with the request low and no acknowledge in its synchronizer would hold it there until ``hresetn``.

After shift, both resets must therefore be low together for at least the minimum lengths in the table above (8 ``core_clk`` and 3 ``hclk`` cycles), as at power-up.
They must overlap, because a bus reset that comes after the core has loaded its configuration leaves that configuration in the core (see `Core reset between writes and commit`_).
Both resets then give the reset values of every register, ``IRQ_STATUS`` and ``IRQ_ENABLE`` at 0, ``irq`` low, and a first frame armed with the reset configuration.

SRAM clocks
-----------

Each SRAM wrapper takes ``core_clk`` through its own ``occ_clock_gate``, enabled by the macro's ``ce_in``, so the macro's clock pin toggles only in cycles that access it.
The macro view charges 1.345 pJ on every clock edge whether or not ``ce_in`` is high, which is about 3.0 mW a macro at 1.125 GHz, and a band bank does work on about 35% of its edges at the workload and a line buffer on under 15%.
The function is unchanged, because a cycle with ``ce_in`` low neither reads nor writes.
Read data is used only in the cycle after a read of that macro, because the macro defines its output for that cycle alone.
With the clock gated, a cycle without an access leaves the last word on ``rd_out``, so a late capture would still see plausible data; the testbench's read-data rule (``tb/occ_sram_read_rules.sv``) checks every capture instead.
The gate's test enable is ``scan_en``, as on every other gate, so shift can write random words into the macros, and the sweep after the next core reset clears them.

Data path
=========

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - rate
   * - depth input
     - ``occ_depth_in``
     - 1 pixel per round
   * - reprojection
     - ``occ_reproject``
     - 1 pixel per round
   * - splat
     - ``occ_splat``
     - 1 footprint row per cycle
   * - crossbar
     - ``occ_crossbar``
     - 1 request per cycle
   * - bank engine
     - ``occ_bank`` (x8)
     - 1 read-modify-write per bank per round
   * - retire
     - ``occ_retire``
     - up to 16 pixels per round
   * - dilation
     - ``occ_dilate``
     - 1 pixel per cycle
   * - compare
     - ``occ_compare``
     - 1 pixel per cycle

Depth input
-----------

The depth input unit holds a skid buffer behind the registered ``depth_ready``, and two depth transfers are at least four cycles apart.
Its own column counter ``u`` (0 to 1023) and row counter ``v`` (0 to ``FRAME_ROWS`` - 1) place each pixel.
The counters are authoritative, so a frame always has exactly ``FRAME_ROWS`` x 1024 pixels.
``depth_sof`` must be high on the pixel at ``u = 0, v = 0`` and low elsewhere, and ``depth_eol`` must be high exactly at ``u = 1023``.
Every pixel on which either flag disagrees with the counters increments ``DEPTH_FRAMING``, whose change sets the framing interrupt (see `Status counters`_), and the pixel is processed where the counters put it.

A pixel with depth zero is invalid.
It still advances the counters and the incremental row terms, and it is counted in ``INVALID_PIXELS``, but it splats nothing.

Reprojection
------------

All values are integers.
Matrix entries ``m[i][j]`` (``i`` = 0, 1, 2, ``j`` = 0 to 3) are signed 24-bit numbers with 16 fractional bits.
For source pixel ``(u, v)`` with depth ``d``:

#. Row terms, exact, 36-bit signed, in units of 2^-16:
   ``r[i] = m[i][0]*u + m[i][1]*v + m[i][2]``.
   The RTL keeps them incrementally, adding ``m[i][0]`` at each pixel and ``m[i][1]`` at each row.
#. Projection, exact, 53-bit signed, in units of 2^-16:
   ``P[i] = d*r[i] + m[i][3]*2^16``.
   The fourth column is scaled by 2^16 so that it can hold a real camera-to-eye offset (review finding R2).
#. Eye depth ``z = P[2] >>> 16`` (floor).
   If ``z <= 0`` or ``z > 65535`` the pixel is dropped and counted in ``RANGE_DROPS``.
   Otherwise ``2^16 <= P[2] < 2^32``.
#. Normalization: ``n`` is the number of leading zeros of ``P[2]`` as a 32-bit number (0 to 15), ``M = P[2] << n`` (bit 31 set), and ``a = M >> 8`` (24 bits, the value ``a / 2^24`` lies in [0.5, 1)).
#. Seed: ``x0 = SEED[(M >> 25) & 63]``, with ``SEED[k] = round(2^23 / (0.5 + (2k+1)/256))``, a 25-bit number with 23 fractional bits.
   The model generates the table in ``rtl/occ_recip_seed.sv``.
#. Two Newton steps, each
   ``t = (a*x) >> 24``, ``e = 2^24 - t``, ``x' = (x*e) >> 23``, all unsigned, giving ``x1`` and then ``x2`` (25 bits).
#. Coordinates: for ``i`` = 0, 1, ``A[i] = P[i] << n`` (exact).
   If any ``A[i] < -2^43`` or ``A[i] >= 2^43``, the eye position is at least 2048 pixels outside the frame and the pixel is off-frame (see `Splat`_).
   Otherwise ``H[i] = A[i] >>> 16`` (28-bit signed) and the eye coordinates with four fractional bits are
   ``x = (H[0]*x2) >>> 35`` and ``y = (H[1]*x2) >>> 35`` (17-bit signed).

The multipliers are shared across the round and pipelined; only the model's results are binding.

Every pixel has exactly one outcome, tested in this order: invalid (depth zero, counted in ``INVALID_PIXELS`` only), range drop, off-frame, footprint.
A depth-zero pixel is never counted as a range drop, even when ``m[2][3]`` alone would put its eye depth out of range.
The eye coordinates are defined only for a pixel that reaches the footprint.
All intermediate values fit the stated widths with room to spare: the seeds and ``x1`` fit 24 bits, ``x2`` reaches ``2^24`` only for ``a = 2^23``, and ``P`` fits 52 bits.
The reciprocal's relative error after two steps is below 2^-22 for every ``a``.

Splat
-----

The footprint is a square of side ``S`` eye pixels.
``S = 4`` if ``z < THRESH_NEAR``, else ``S = 3`` if ``z < THRESH_FAR``, else ``S = 2``.
Its first column and row are

* ``left = (x + 8 - 8*S) >>> 4``
* ``top = (y + 8 - 8*S) >>> 4``

so it covers columns ``left`` to ``left + S - 1`` and eye rows ``top`` to ``top + S - 1``, and every covered pixel takes the value ``z``.
An off-frame pixel (step 7 above) has no covered pixel in the frame, takes its size from its eye depth, and counts ``S*S`` in ``CLIPPED``.

For each footprint row ``e`` of source row ``s``:

* If ``e < 0`` or ``e >= FRAME_ROWS`` the row is clipped, and ``CLIPPED`` grows by ``S``.
* Else, if ``e`` is outside the band window of the pixel's own source row ``s`` (``b(s) <= e <= b(s) + 14``), the row is dropped, ``BAND_DROPS`` grows by one, and its lanes are not counted as clipped.
* Else each lane is clipped to columns 0 to 1023 on the full-width column, before the word index is formed, so an off-frame footprint never wraps into another word or row (review finding R5).
  Each clipped lane adds one to ``CLIPPED``, and each remaining lane is merged into the band: the stored depth becomes the minimum of the stored and the splat depth, zero counting as larger than any valid depth.

A footprint row is at most four pixels wide, so it touches at most two adjacent 8-pixel words, which lie in banks of opposite parity.

Walk order
~~~~~~~~~~

The walk is ordered by physical row.
Within the round of one source pixel, the request in the cycle of phase ``g`` carries the footprint row whose physical row ``q`` has ``q mod 4 = g``, if the footprint has one in the band.
A footprint spans at most four consecutive rows, so every row group is requested at most once per round at a fixed phase.
That is what lets eight banks sustain one source pixel per round for any footprint.

The plan ordered the walk by the eye row modulo 4.
That disagrees with the bank slots whenever ``Q`` is not a multiple of 4, which happens after a frame whose ``FRAME_ROWS`` is not a multiple of 4 (review case C2), so we use the physical row.

Band, window and roll
---------------------

The band has 16 physical rows.
Eye row ``e`` of a frame is held in global row ``G = Q + e`` and physical row ``q = G mod 16``.
``Q`` is zero for the first frame after a core reset and grows by each frame's ``FRAME_ROWS``.

While source row ``s`` is splatted the window is eye rows ``b(s)`` to ``b(s) + 14``, with

``b(s) = BAND_BASE + ((s * BAND_SLOPE) >> 16)``

``BAND_BASE`` is signed (-2048 to 2047) and ``BAND_SLOPE`` is an unsigned fraction of 16 bits up to 1.0 (0 to 65536), because a camera ahead of the eye shrinks the eye image about its centre and the eye rows drift against the source rows (review finding R3).
``b`` never falls and grows by at most one per source row, so at most one eye row leaves the window per source row.

Retire order
~~~~~~~~~~~~

Global rows are retired strictly in order.
Retiring a row reads all 128 of its words, passes the 1024 pixels on, and writes zeros back.
A row ``G = Q + e`` of a frame may be retired when

* its frame's last source pixel has been splatted and written back, or
* ``e < b(s)`` for the input's next source row ``s`` of its frame (row 0 from the moment the frame is armed), and every splat of source rows before ``s`` has been written back.

Rows that no window reached, including rows above ``b(0)``, are read as the zeros that the sweep or an earlier retire left, and go out as empty rows.
Taking row 0 from the arming point matters: with ``b(0) >= 2`` the first row can be admitted only after rows of its own frame are retired, and a rule that waited for the first pixel would deadlock (found by the bank pipeline model).

Input admission
~~~~~~~~~~~~~~~

The depth input issues the first pixel of source row ``s`` into the reprojection only when the physical rows of the whole window are free, that is when every global row below ``Q + min(b(s), FRAME_ROWS + 1) - 1`` has been retired and cleared.
Its skid buffer can take up to two pixels at the port before that.
The cap matters only for a window that lies wholly below the frame, whose rows are all final.
The input also holds a frame's last pixel while the output-side fields of two frames are still queued for the retire.
That needs a window wholly above the frame together with alpha back-pressure.
The retire takes a frame's fields from the queue when it starts the frame, so it holds the fields of the frame it is sending and of up to two more, and the input is at most two frames ahead of it.
Apart from these two rules the band never stalls the input.

Frames
~~~~~~

The band rolls on across a frame boundary without draining (review finding R4).
When the last pixel of frame ``N`` is accepted, the configuration of frame ``N + 1`` is armed (see `Configuration`_).
The retire then finishes frame ``N`` and goes straight on with the leading rows of frame ``N + 1`` that lie above its first window, during the blanking and before any of its pixels arrive (review case C4).
The input issues the first pixel of frame ``N + 1`` into the reprojection once the reprojection and splat hold no pixel of frame ``N`` and the admission rule above allows.

Band controller
~~~~~~~~~~~~~~~

The depth input holds two copies of the frame configuration.
The armed copy is captured whole from the pending configuration, for the first frame when the core becomes ready and for every later frame when the previous frame's last pixel is accepted.
The current copy drives the reprojection and the splat.
Arming also computes the frame's row offset ``Q' = Q + FRAME_ROWS`` (0 for the first frame after a core reset) and the lead bound ``L = Q' + min(max(BAND_BASE, 0), FRAME_ROWS)``, and queues ``GAIN`` and ``FRAME_ROWS`` for the retire in a two-entry queue.

The issue side has three states: idle, active and ending.
It moves from active to ending when the frame's last pixel is issued, and from ending to idle when the reprojection and the splat are empty and the splat's last write-back is done.
In idle with a frame armed, the armed copy becomes the current one, the splat takes ``L`` as its final-row bound, and ``b`` starts at ``BAND_BASE`` with a zero fraction.
``b(s)`` is kept as a 13-bit signed integer part and a 16-bit fraction, and each row start adds ``BAND_SLOPE`` to the fraction and its carry to the integer part.

The splat holds ``final_rows``, a global row count below which every row is final.
It is 0 after the core reset, takes ``L`` at each promotion, and takes ``Q + min(max(b(s), 0), FRAME_ROWS)`` 3 + ``WRITE_CYCLES`` cycles after the first pixel of source row ``s`` reaches the splat, when every request of earlier rows has been written back.
The retire reads a row only while ``final_rows`` is ahead of its band pointer, and counts the row as retired ``CROSSBAR_CYCLES`` + 2 cycles after the read of its last word pair, when its last clear is done.
The admission comparison is recomputed through three registers whenever ``b`` changes, so it stays off the ``depth_ready`` path.

Boundary stall
~~~~~~~~~~~~~~

At a frame boundary the first row of frame ``N + 1`` waits for the rows that the admission rule needs retired.
Here ``b``, ``Q`` and ``FRAME_ROWS`` are those of frame ``N``, and ``b'``, ``Q'`` and ``FRAME_ROWS'`` those of frame ``N + 1``, so ``Q' = Q + FRAME_ROWS`` and ``b'(0)`` is frame ``N + 1``'s ``BAND_BASE``.
Rows ``e < b(FRAME_ROWS - 1)`` of frame ``N`` are retired during the frame (see `Retire order`_), and the rest wait until its last source row has been written back.
The retire sends each row in about 1,024 cycles, limited by the one pixel per cycle of the output.

The stall is about 1,024 cycles for each row that the first row of frame ``N + 1`` waits for, that is the rows of frame ``N`` from eye row ``b(FRAME_ROWS - 1)`` on that lie below global row ``Q' + min(b'(0), FRAME_ROWS' + 1) - 1`` and the rows of frame ``N + 1`` below that bound, one row more when rows of both frames wait, and about 40 cycles.
The extra row comes from the dilation, which sends the last row of frame ``N`` on its own.
With one configuration and ``BAND_SLOPE`` 1.0 that is ``BAND_BASE`` - 1 rows for a positive ``BAND_BASE`` (at most ``FRAME_ROWS``) and none otherwise (14 rows and 14,400 cycles at ``BAND_BASE`` = 15).
With a ``BAND_SLOPE`` below 1.0 the rows of frame ``N`` after its last window wait for its end as well, and a ``BAND_BASE`` that changes between frames adds rows.
For example, with ``BAND_SLOPE`` 1.0, ``BAND_BASE`` 0 followed by 15 makes the last row of frame ``N`` and 14 rows of frame ``N + 1`` wait, 16 rows with the extra one.

240 Hz holds while the stall fits the 493,196 cycles of blanking, about 480 rows (4,687,500 cycles of a 240 Hz frame at 1.125 GHz, of which 4,194,304 carry pixels).

Bank mapping
------------

Row group ``g = q mod 4``, word ``w = x div 8``, parity ``p = w mod 2`` and lane ``x mod 8``.
Bank ``2g + p`` holds the word at address ``64*(q div 4) + (w div 2)``.
Lane ``i`` occupies bits ``16i + 15`` to ``16i`` of the 128-bit word.

The sizing parameter ``BANKS`` is 8 (fakeram_256x128) in this block.
The four-bank derivative sets it to 4, with 16-pixel words and its own schedule (see `Four-bank derivative`_).

Bank engine
-----------

Each bank's single port has four slots per round, at fixed phases relative to its row group ``g``.

.. list-table::
   :header-rows: 1

   * - phase
     - port use
   * - ``g``
     - splat read of request ``n``
   * - ``g + 1``
     - write-back of request ``n - 1``, five cycles after its request
   * - ``g + 2``
     - retire read
   * - ``g + 3``
     - retire clear (zeros to the word just read)

The crossbar delays every request by exactly one round, so a request that leaves the splat in phase ``g`` reaches its banks in phase ``g``.
The read of request ``n`` happens one cycle before request ``n - 1`` is written back.
When both address the same word, the merge takes the pending write's data in place of the SRAM's (the bypass).
Neighbouring source pixels usually land in the same word, so the bypass is the common case.
Only request ``n - 1`` can be pending at a read, so one bypass entry is enough.

The merge sits one cycle behind the 218 ps SRAM access: per lane, the minimum of the old depth and the splat depth where the lane is in the footprint, the old depth elsewhere.
This cycle sets the clock, so the merge register stands beside the macro's read pins.
The merge samples the SRAM read data only in the cycle after the read, the one cycle for which the macro defines it (see `SRAM clocks`_).

Two splats on one pixel give the minimum, whatever their order.
A retire read never meets a splat or a pending write, because the retiring row lies outside every live window and all its writes are done.

Bank pipeline
~~~~~~~~~~~~~

The crossbar registers every request four times on its way to a bank: at the root, twice along the arm and once beside the bank.
Both arms have the same four stages, so a request that leaves the splat in cycle ``t`` and phase ``g`` reaches its banks in cycle ``t + 4``, again in phase ``g``.
The bank stage picks, for its parity, the word of the footprint row and its half of the mask, and a bank whose half of the mask is empty sees no request.
Retire requests take the same four stages.

.. list-table:: A splat request that leaves the splat in cycle ``t``
   :header-rows: 1

   * - cycle
     - phase
     - action
   * - ``t``
     - ``g``
     - request from the splat
   * - ``t + 1`` to ``t + 3``
     - ``g + 1`` to ``g + 3``
     - root stage and the two arm stages
   * - ``t + 4``
     - ``g``
     - bank stage, SRAM read; the address is compared with the pending write's
   * - ``t + 5``
     - ``g + 1``
     - merge into the pending register, from the SRAM data or, on a match, from the pending word; the previous request is written back in the same cycle
   * - ``t + 9``
     - ``g + 1``
     - write-back of the pending word (``WRITE_CYCLES`` = 9)

The merged word waits in the pending register from ``t + 6`` to ``t + 9``.
The next request of the same bank is read in cycle ``t + 8`` and merged in ``t + 9``, while this word is being written, so a match in ``t + 8`` makes its merge take the pending word.
The match is registered in the read cycle, one copy per lane, so only a select reaches the cycle behind the SRAM access.

.. list-table:: A retire request in cycle ``T`` (phase ``g + 2``)
   :header-rows: 1

   * - cycle
     - phase
     - action
   * - ``T + 4``
     - ``g + 2``
     - bank stage, SRAM read of both banks of the group
   * - ``T + 5``
     - ``g + 3``
     - clear (zeros to the same address); each bank captures its read data
   * - ``T + 7``
     - ``g + 1``
     - ``retire_data`` and ``retire_data_valid`` from the return register at the root

The return latency ``RETIRE_RETURN_CYCLES`` is therefore 7.
The four row groups return in different phases, so one 256-bit register at the root collects them, with the even bank in the low half.

After the core reset every bank writes zeros to address ``n`` in the ``n``-th cycle after the release (``n`` = 0 to 255), and ``sweep_done`` is high from cycle 256 on.

Retire
------

The retire unit owns the band pointer (the next global row to retire).
For each row it issues one read of each of the 64 addresses of the row in both banks of its group, at phase ``g + 2``, and the bank engines clear the words at phase ``g + 3``.
Each read returns 16 pixels, which enter an output FIFO.
The retire unit sends the pixels on at one per cycle, with a start-of-frame mark on eye row 0, column 0, an end-of-line mark at column 1023, and a last-row mark on eye row ``FRAME_ROWS - 1``.
The retire of a row stops reading when the FIFO lacks room for 16 pixels, so back-pressure on alpha reaches the band and, through the admission rule, the depth input.

Dilation
--------

The two 256x64 line buffers hold the previous two eye rows, four pixels per word, with their roles rotating each row.
The dilated depth of eye pixel ``(e, c)`` is the minimum over the 3x3 neighbourhood ``(e + i, c + j)``, ``i, j`` in {-1, 0, 1}, of the valid depths.
Pixels outside the frame are invalid, and the result is zero when no pixel of the neighbourhood is valid.
A row leaves the dilation once the next row has arrived, or at the frame's last row.

Compare
-------

The compare unit pairs each dilated pixel with one overlay pixel, in raster order, and computes

``alpha = clamp(128 + (((dilated - overlay) * GAIN) >>> 8), 0, 255)``

with a 17-bit signed difference and a 25-bit signed product.
Alpha is the overlay's opacity: an overlay in front of the scene (a larger scene depth) gives more than 128.

* An invalid overlay depth (zero) gives alpha 0, since there is nothing to show.
* An invalid dilated depth with a valid overlay gives alpha 255, since no scene depth hides the overlay.
* When both are invalid the overlay rule wins and alpha is 0.

``overlay_sof`` must be high on the overlay pixel that pairs with eye pixel (0, 0) and low elsewhere; a mismatch increments ``OVERLAY_FRAMING``, whose change sets the framing interrupt, and the pixels are paired as they come.
``alpha_sof`` marks eye pixel (0, 0) and ``alpha_eol`` column 1023.
Back-pressure on alpha or a missing overlay stalls the dilation, then the retire, and finally the depth input at its next row.

Configuration
=============

Software writes the configuration registers and then sets ``CONTROL.COMMIT``.
The commit copies every configuration register into the fabric's committed copy at once.
A transfer register, loaded from the committed copy in the cycle that raises the request, is then carried into the core's pending configuration by a four-phase handshake.
While the core is out of reset, a commit ends within 20 ``hclk`` cycles of its write, or of the end of the commit or reload that holds it.
The committed copy changes only on a commit or on ``hresetn``.
The transfer register has no reset, because ``hresetn`` clears the committed copy and would otherwise change the data under a sample in flight (found by the configuration model).

Frame configuration
-------------------

A frame's configuration is captured whole, once, from the core's pending configuration, at the frame's arming point:

* the first frame after the core reset is armed when the sweep has finished and the first transfer from the fabric has arrived;
* every later frame is armed when the previous frame's last pixel is accepted.

The input side (matrix, thresholds, ``BAND_BASE``, ``BAND_SLOPE``, ``FRAME_ROWS``) and the output side (``GAIN``, ``FRAME_ROWS``) both come from that capture, so one frame never mixes two commits (review case C1).
The output side travels down the output pipeline with the frame's first pixel, and the dilation and compare units switch to it when that pixel reaches them (review case C5).
A commit that reaches the core after a frame is armed applies to the next frame.

Core reset between writes and commit
------------------------------------

After a core reset the core asks the fabric for its committed copy, which a core reset does not touch.
The request is the inverse of the core's configuration-loaded flag, so a ``hresetn`` that arrives while the core waits is followed by a transfer of the reset values.
A reload transfer does not set ``CONTROL.COMMIT`` or ``COMMIT_DONE``, and a commit written during one is held until it ends.
``hresetn`` alone leaves the core's configuration as it is.
The first frame after the reset therefore uses the last commit, even when software has since written some registers without committing them (review case C6).

Writes during a commit
----------------------

``CONTROL.COMMIT`` reads as 1 while a commit is in flight.
A write to a configuration register during that time changes only the register; the commit in flight carries the values it copied.
A second commit written while one is in flight is held and starts when the first ends, copying the registers as they are then.

Status counters
===============

``occ_status`` keeps the ten event counters of the register map in the core domain, 32 bits each.
The events come from across the core, so each is registered once as it enters the unit, and the counter adds the registered increment in the next cycle.
The core reset clears the counters, and the snapshot carries them to the fabric (see `Crossings`_).

The four error counters (``RANGE_DROPS``, ``BAND_DROPS``, ``DEPTH_FRAMING`` and ``OVERLAY_FRAMING``) stop at 0xFFFFFFFF, and the other six (``FRAMES_IN``, ``FRAMES_OUT``, ``PIXELS_IN``, ``INVALID_PIXELS``, ``CLIPPED`` and ``STALL_CYCLES``) wrap modulo 2^32.
The helmet's firmware reads the counters seldom, and a wrapped error count would read as a small one.
Releases 1.0 to 1.2 of the eight-bank block and release 1.0 of both derivatives wrap all ten (see `Counters by block and release`_).
Wherever this document says that an error counter grows, it grows up to 0xFFFFFFFF and then holds until the next core reset.

The hold is a look-ahead test ahead of the increment register.
An error event is dropped, and a 0 is registered in its place, when the count after this cycle's increment is all ones, that is when bits 31 to 1 of the count are all ones and either bit 0 of the count or the registered increment is 1.
The error events are single bits, so this is the one case in which a further event would carry out of bit 31.
The adders are unchanged.
We test the count and the increment register rather than the adder's input because the test then stays off the 32-bit carry chains.
An all-ones test in front of each adder misses setup at SS by 150 to 220 ps on release 1.2's layout, and a metal-only change cannot resize anything to recover it.

The registered increment is part of the test, so an event that is still in the increment register is counted before the next one is judged.
Two events in a row from 0xFFFFFFFE give 0xFFFFFFFF: the first is registered, and the second is dropped because the count after the first is all ones.
The second event is the one that arrives in the cycle in which the count reaches 0xFFFFFFFF, and every later event is dropped because bit 0 of the count is then 1.

In functional use the count never holds all ones while its increment register holds an event, because that event would have been dropped.
Bits 4 to 1 of an error counter's increment register are always 0 in functional use, because the event is a single bit.
Only scan shift can leave either state, and the look-ahead tests bit 0 alone.
From all ones with an event registered the count wraps once to 0, and with bits 4 to 1 loaded the increment is added as loaded (0xFFFFFFFE plus 2 gives 0), after which the count counts again and holds at the next 0xFFFFFFFF.
The core reset clears both registers, and it is one of the two resets that must follow scan shift (see `After scan shift`_).

The framing interrupt comes from a change of a framing counter in the snapshot.
A framing counter that reaches 0xFFFFFFFF sets it once, and while the counter is held there it no longer changes, so further framing errors of that stream set no framing interrupt until a core reset clears the counter.
The other stream's framing counter still sets it.

Counters by block and release
-----------------------------

Each released layout keeps the function of the RTL that it was built from, and a layout built from the current RTL saturates.
Release 1.3 took the saturation as a metal-only change on release 1.2, and the four-bank block and the speed grade were released before the RTL carried it, so each of them takes it as release 1.1 on its release 1.0 layout.

.. list-table:: Counter behaviour of each block and release
   :header-rows: 1
   :widths: 16 16 20 14 34

   * - block
     - release
     - counters that saturate
     - counters that wrap
     - how software tells it apart
   * - ``rhodolite_occ``
     - 1.0, 1.1, 1.2
     - none
     - all ten
     - by the counter probe from 1.3, not at all from ``rhodolite_occ_1200`` 1.0
   * - ``rhodolite_occ``
     - 1.3
     - the four error counters
     - the other six
     - by the counter probe from 1.2, not at all from ``rhodolite_occ_1200`` 1.1
   * - ``rhodolite_occ4``
     - 1.0
     - none
     - all ten
     - by the counter probe from 1.1, by its rate from the eight-bank blocks
   * - ``rhodolite_occ4``
     - 1.1 (commit b8ca4d7), a metal-only change on 1.0
     - the four error counters
     - the other six
     - by the counter probe from 1.0, by its rate from the eight-bank blocks
   * - ``rhodolite_occ_1200``
     - 1.0
     - none
     - all ten
     - by the counter probe from 1.1, not at all from ``rhodolite_occ`` 1.2
   * - ``rhodolite_occ_1200``
     - 1.1, a metal-only change on 1.0, not released yet: its change did not close in metal (run r30)
     - the four error counters
     - the other six
     - by the counter probe from 1.0, not at all from ``rhodolite_occ`` 1.3

``ID`` reads 0x4F43_0001 in every block and release, because the locked testbench reads it.
No register holds the bank count, the core clock or the release, and the register map and its reset values are the same in all three blocks.
Software can therefore tell very little apart:

* The counter probe is the only way to tell a saturating release from a wrapping one.
  An error counter is driven past 0xFFFFFFFF and then reads 0xFFFFFFFF or a small count.
  Software cannot write a counter, and only the core reset clears one, so the probe needs 2^32 error events on one counter after a core reset, at least 3.8 s of streaming at 1.125 GHz with an event in every cycle.
  Firmware cannot make that in normal operation.
* The four-bank block differs from the eight-bank blocks only in its rate.
  It takes six cycles for each pixel whose footprint crosses a 16-pixel word (see `Throughput`_), so on such a scene, with the ISP offering a pixel every four cycles, ``STALL_CYCLES`` grows by about two cycles per crossing pixel more than on an eight-bank block.
  The figure depends on the scene and on the ISP's pacing, so it identifies the block only in a controlled test.
* The speed grade cannot be told from the eight-bank block at all.
  It has the same function cycle for cycle, and its core clock is whatever the SoC supplies.

Which block and release a SoC carries is known from the SoC's own identity, and firmware that relies on the counters stopping must take it from there.

Crossings
=========

.. list-table::
   :header-rows: 1

   * - crossing
     - module
     - scheme
   * - committed configuration, fabric to core
     - ``occ_cdc_config``
     - four-phase request and acknowledge through ``occ_sync``; the data is held stable while the request is high
   * - configuration request after a core reset, core to fabric
     - ``occ_cdc_config``
     - level through ``occ_sync``
   * - counters and status, core to fabric
     - ``occ_cdc_status``
     - four-phase snapshot handshake; the core holds the snapshot while the request is high
   * - core events (frame in, frame out, framing error), core to fabric
     - ``occ_cdc_status``
     - carried in the snapshot as event counts, compared by the fabric
   * - ``core_rst_n`` and the core copy of ``hresetn``
     - ``occ_reset_sync``
     - two flops, both edges

Every crossing path is bounded by ``set_max_delay`` of one core period with ``-ignore_clock_latency`` and ``set_false_path -hold``.

Scan and test
=============

The block has full scan with 16 chains and clock gating throughout.
Every clock gate is an ``occ_clock_gate`` whose test enable is ``scan_en``.
Chains never cross a clock domain, are balanced within each domain, and never end on a synchronizer's first stage.
The synchronizer flops stay off the chains.
In the ``shift`` mode both clocks run at 100 MHz from the tester, ``scan_en`` and ``test_mode`` are 1 by case analysis, and only the chains are timed.
The block needs no logic on ``test_mode``, because every reset is synchronous and no clock is muxed, so the port is kept only for the SoC's test controller and is unread inside.

Shift loads every gated data register through its gate's test enable but leaves the valid registers beside it to their own logic, so the RTL's invariants do not hold in shift or afterwards until both resets.
The RTL's assertions are therefore off from the rise of ``scan_en`` until the synchronized core reset that must follow shift has acted, by a simulation-only flag in ``rhodolite_occ`` that ``scan_en`` sets and the core reset clears.
The flag and the assertions are not synthesized.

Hierarchy
=========

The block is one flat level, so flat timing across a hierarchy does not apply.
The static IR-drop limit of 3% is the block's share; the integration notes give the connection points on the M9 straps at which sign-off feeds each rail.

Four-bank derivative
====================

The derivative holds the band in four ``fakeram7_256x256`` macros in place of eight ``fakeram_256x128``.
That is the same 262,144 bits with half the macros and half the macro clock pins, at the cost of a worst-case rate of one source pixel per six cycles.
It is a second hard macro for a SoC that accepts that rate, and it drops into the same slot as this block.
Its views name the cell ``rhodolite_occ4``, and its sign-off configuration is ``occ4``.
The RTL top stays ``rhodolite_occ``.
Everything that this section does not mention (ports, registers, the reprojection arithmetic, the splat's footprint and window rules, the band and retire order, dilation, compare, clocks, resets and modes) is as described above.

The 256x256 macro has the 256x128's pins with words twice as wide, the same 218 ps access and no write mask.

Bank count
----------

.. list-table::
   :header-rows: 1

   * - define
     - set by
     - effect
   * - ``OCC_BANKS=4``
     - the derivative's design description
     - ``BANKS`` = 4, with the mapping, schedule, FIFO and retire of this section; absent, the RTL builds the eight-bank block
   * - ``OCC_TB_BANKS``
     - each design description's testbench defines (8 or 4)
     - the bank count that the testbench's rate rules use; at 8 every check and figure is the eight-bank block's

The testbench instantiates ``rhodolite_occ`` and may not override a parameter, so the bank count comes from a define.
Without the define the RTL must keep the eight-bank block's function, release 1.3's since the RTL took the counter change, which an equivalence proof checks.

Bank mapping
------------

Bank ``g`` holds the physical rows ``q`` with ``q mod 4 = g``.
Word ``w = x div 16``, lane ``x mod 16``, and the address is ``64*(q div 4) + w``.
Lane ``i`` occupies bits ``16i + 15`` to ``16i`` of the 256-bit word.

A footprint row is at most four pixels wide, so it touches at most two adjacent words, both in bank ``g``.
Whether it crosses a word boundary is decided on its clipped columns (review case D10): with ``c0 = max(left, 0)`` and ``c1 = min(left + S - 1, 1023)`` the row crosses when ``c0 div 16`` differs from ``c1 div 16``.
Inside the frame that is ``left mod 16`` of ``17 - S`` or more (13 to 15 for ``S = 4``).
A footprint cut at either frame edge always lies in one word, and the second word of a crossing row is the next word of the same row, never word 64.

Rounds
------

The depth input and the reprojection keep the four-cycle round of the free-running phase counter.
The splat, crossbar, banks and retire run on a round counter in the splat, and an eye-pixel FIFO sits between the two.

At each round start the splat takes the FIFO's head.
The round is six cycles long when that pixel sends at least one footprint row to a bank and its clipped columns lie in two words, and four cycles otherwise.
An empty FIFO gives an empty round of four cycles, so the round counter never stops and the retire keeps its slots.
All rows of a footprint have the same columns, so in a six-cycle round every request has two words (A and then B) and in a four-cycle round one.
The round counter starts at the end of the core reset in phase 0 of the phase counter, so rounds begin only in phases 0 and 2.

The walk is ordered by physical row as at eight banks: the request for row group ``g`` leaves the splat in cycle ``T + g`` of the round that starts in cycle ``T``, and carries the row as one request for bank ``g``.
The crossbar also carries the round start and the round length to every bank, with or without a request, because a bank's write-back, retire read and retire clear slots depend on the length.
Bank ``g``'s round therefore starts in cycle ``T + g + 4``, and its slots tile its own time line whatever the lengths.

.. list-table:: Bank slots, counted from the start of the bank's round
   :header-rows: 1

   * - slot
     - four-cycle round
     - six-cycle round
   * - 0
     - SRAM read of word A of request ``n``, bypass compare
     - SRAM read of word A of request ``n``, bypass compare
   * - 1
     - write-back of the last word of request ``n - 1``, merge of A
     - write-back of the last word of request ``n - 1``, merge of A
   * - 2
     - retire read
     - write-back of A
   * - 3
     - retire clear
     - SRAM read of word B
   * - 4
     -
     - merge of B, retire read
   * - 5
     -
     - retire clear

.. list-table:: A splat request that leaves the splat in cycle ``t = T + g``
   :header-rows: 1

   * - cycle
     - four-cycle round
     - six-cycle round
   * - ``t + 1`` to ``t + 3``
     - crossbar stages
     - crossbar stages
   * - ``t + 4``
     - SRAM read of A, address compared with the pending word's
     - SRAM read of A, address compared with the pending word's
   * - ``t + 5``
     - merge of A into the pending register, write-back of the previous word
     - merge of A into the pending register, write-back of the previous word
   * - ``t + 6``
     - retire read
     - write-back of A
   * - ``t + 7``
     - retire clear
     - SRAM read of B
   * - ``t + 8``
     -
     - merge of B into the pending register, retire read
   * - ``t + 9``
     - write-back of A (slot 1 of the next round)
     - retire clear
   * - ``t + 11``
     -
     - write-back of B (slot 1 of the next round)

Read to write-back is five cycles for A of a four-cycle round, two for A of a six-cycle round and four for B, so it stays within the five cycles of the eight-bank engine.
A pixel's requests leave the splat in the round after the one in which it is taken from the FIFO, as at eight banks, so up to two six-cycle rounds lie between the take and the last write-back.
``final_rows`` is therefore updated 14 cycles after the first pixel of source row ``s`` is taken from the FIFO, and the splat counts as busy for 20 cycles after its last take.
Both are timed from the take, never from the depth input, because the wait in the FIFO varies.

Pending word and bypass
~~~~~~~~~~~~~~~~~~~~~~~

Each engine keeps one 256-bit pending word with its address and a valid bit.
The merge of A or B loads it and sets the bit, and the write-back of that word clears the bit.
When word A is read, only the last word of the bank's previous request can be pending: word A of the previous request in a four-cycle round, or word B in a six-cycle round.
When word B is read nothing is pending, because A was written back in slot 2, so B's merge always takes the SRAM data and B needs no compare.

The bypass compare is made in slot 0: the valid bit and equal addresses select the pending word in place of the SRAM data for A's merge.
As at eight banks the compare is registered in the read cycle into one select copy per lane, so that only a select reaches the merge behind the 218 ps access.
The valid bit is needed at four banks because whether a word is pending at slot 0 depends on the previous round, not on a fixed delay.
Without it a bank that idles keeps the address and data of its last write-back, and a later request to that address, after the row has been retired and cleared, would merge the old lanes back in (found by the model).

The merge is 16 lanes of the eight-bank merge, each the same minimum.

Retire
~~~~~~

The retiring row lies in one bank, so the retire reads one 16-pixel word a round, in slot 2 of a four-cycle round or slot 4 of a six-cycle round of that bank, and the bank clears it in the next slot.
A row is 64 reads and counts as retired after the clear of its word 63.
The retire's read-data select is four ways of 256 bits.
The retire issues each read with the round start, in the slot of its bank's request, and the bank holds it to its retire slot, so the retire never needs the round length.
The read data therefore returns 9 cycles after the read in a four-cycle round and 11 in a six-cycle round (7 at eight banks), and the retired count follows 9 cycles after the read of word 63.
At 16 pixels a round the retire still outruns the output at one pixel per cycle, so a row still leaves in about 1,024 cycles and the boundary stall of `Boundary stall`_ holds.
In a six-cycle round slot 2 holds the write-back of A, which is why the retire moves to slot 4.

Eye-pixel FIFO
~~~~~~~~~~~~~~

The FIFO has six entries.
It is written when a pixel leaves the reprojection (phase 0), read by the splat at a round start, and a pixel can be read in the cycle in which it is written.
The depth input issues a pixel into the reprojection (its decision in phase 3) only when the FIFO entries and the pixels in the reprojection, counted at the start of that cycle, are fewer than six.
The reprojection holds at most five pixels, so no pixel ever reaches a full FIFO, and with four-cycle rounds the input is never held back by the FIFO.
Without the same-cycle read, seven entries would be needed, and a round counter that could start in phase 3 would make the phase-3 decision count the pixel that the splat takes in that cycle and hold the input at the full rate.
When the FIFO refuses, the skid buffer fills and ``depth_ready`` falls as it does for any other hold.

The first pixel of a frame waits until the reprojection, the FIFO and the splat hold no pixel of the previous frame, so the splat never applies a frame's configuration to another frame's pixels.

Throughput
----------

Every source pixel takes one round of the splat, and every other unit keeps up with it: the reprojection takes a pixel per four cycles, a bank serves one request per round, and the retire reads 16 pixels a round.
Inside a frame the cost is therefore ``4 + 2s`` cycles a pixel, where ``s`` is the share of pixels whose footprint sends a row to a bank and crosses a word boundary.

* Worst case, every footprint crossing: 6 cycles a pixel, 6,000 cycles per 1,000 pixels, which is the limit of the bench figure ``cycles_per_kpixel`` for the derivative.
* The bench's sustained workload (every footprint 4x4, columns falling evenly): a 4-pixel row crosses for 3 of the 16 values of ``left mod 16``, so ``s = 3/16`` and the cost is 4 + 2 x 3/16 = 4.375 cycles a pixel, 4,375 cycles per 1,000 pixels against the limit of 6,000.
  Footprints cut at a frame edge do not cross, so the measured figure can lie slightly below.
* No crossing: 4 cycles a pixel, 4,000 cycles per 1,000 pixels, as at eight banks.

A frame of 1,048,576 pixels then takes ``1,048,576 (4 + 2s) + 14,400`` cycles, the last term being the boundary stall at ``BAND_BASE`` = 15 with ``BAND_SLOPE`` 1.0, which the derivative keeps (see `Boundary stall`_ for other configurations).
At 1.125 GHz a 240 Hz frame lasts 4,687,500 cycles, so with that stall 240 Hz holds while ``4 + 2s`` stays at or below (4,687,500 - 14,400) / 1,048,576 = 4.4566 cycles a pixel, that is for ``s`` up to 0.228.

.. list-table:: Frame rate against the share of crossing footprints, at 1.125 GHz
   :header-rows: 1

   * - ``s``
     - cycles a pixel
     - cycles a frame
     - frame rate
   * - 0
     - 4
     - 4,208,704
     - 267.3 Hz
   * - 3/16 (bench workload)
     - 4.375
     - 4,601,920
     - 244.5 Hz
   * - 0.228
     - 4.456
     - 4,686,855
     - 240.0 Hz
   * - 0.5
     - 5
     - 5,257,280
     - 214.0 Hz
   * - 1 (worst case)
     - 6
     - 6,305,856
     - 178.4 Hz

With that stall the frame rate is 1.125 GHz / (4,208,704 + 2,097,152 ``s``) cycles.
Counted in cycles of the 888 ps constraint period instead, a 240 Hz frame has 4,692,192 cycles, the bound becomes 4.461 cycles a pixel (``s`` up to 0.2305) and the worst case 178.6 Hz.
The eight-bank block holds one pixel per four cycles for any footprint.

Power and IR drop
-----------------

The requirements give no IR-drop figure for the 256x256 macro.
We take 3.0 mW for each, twice the 1.5 mW of the 256x128, because each access moves twice the bits a word at the same rows and access time.
With 0.9 mW for each 256x64, the macros add 4 x 3.0 + 2 x 0.9 = 13.8 mW, the same as the eight-bank block's 8 x 1.5 + 2 x 0.9.
The SRAM clocks are gated by ``ce_in`` as in `SRAM clocks`_.
A 256x256 bank works on about 52% of the core edges at the workload (51 to 53% in the rules run), against about 35% for a 256x128 bank, because each bank serves twice the rows of the band and a crossing footprint reads two words.

Found by the models
-------------------

The bank pipeline of the derivative and its FIFO were model-checked before the four-bank bank RTL was written (*Rhodolite-OCC model checking*).
The models confirmed the six-cycle round above, in which only one word is ever pending, and found that the first plan's order (B read before A is written back in slot 5) needs a second 256-bit pending word.
They settled these points, which this section states:

* the pending word needs a valid bit in the bypass compare, and word B needs no compare;
* the round length reaches every bank each round, and the round counter advances by six after a six-cycle round, or the next request reaches a bank in its slot 4;
* the retire reads in slot 4 of a six-cycle round, because slot 2 holds the write-back of A;
* crossing is decided on the clipped columns, or a footprint cut at the left edge takes a six-cycle round with one word;
* the first pixel of a frame waits for an empty FIFO;
* the depth input counts the pixels in the reprojection against the FIFO, the FIFO passes a pixel through in the cycle it is written, it has six entries, and the round counter keeps step with the phase counter, or the input is held at the full rate or a pixel reaches a full FIFO.

1.2 GHz speed grade
===================

The speed grade is the eight-bank block with ``core_clk`` at 1.2 GHz, four times the 300 MHz pixel clock of a SoC's sensor.
It is a third hard macro from the same RTL, with the same function, eight ``fakeram_256x128`` banks, ports, registers, modes, fabric clock, scan and slot (outline, notch, pin positions and layers, supply straps and connection points).
Its views name the cell ``rhodolite_occ_1200``, its sign-off configuration is ``occ_1200``, and ``BLOCK=occ_1200`` builds it.
Everything that this section does not mention is as described above for the eight-bank block.

Clock and constraints
---------------------

1.2 GHz is 833.3 ps, so the constraints give ``core_clk`` a period of 833 ps, with 27 ps of setup and 8 ps of hold uncertainty and 5% OCV as before; setup is held at SS and hold at FF and SS.
``constraints/occ_1200.sdc`` sets the period ahead of each mode's constraints, which also bound the crossings and the core reset to one core period of 833 ps.
The fabric clock stays at 250 MHz.

The external port budgets stay in picoseconds, because the wires and neighbours outside the block do not speed up, so each core port has 55 ps less inside the block than at 1.125 GHz:

.. list-table:: Core port budgets at 833 ps
   :header-rows: 1

   * - ports
     - outside the block
     - inside the block, before the 27 ps uncertainty
   * - depth and alpha
     - 310 ps
     - 523 ps (578 ps at 888 ps)
   * - overlay
     - 445 ps
     - 388 ps (443 ps at 888 ps)
   * - AHB, ``irq``, ``hresetn``
     - 2.0 ns of ``hclk``
     - unchanged

Pipeline and latency
--------------------

The speed grade has the eight-bank block's pipeline cycle for cycle: the depth input, the reprojection's shared multipliers and Newton steps, the splat, the bank pipeline with its five cycles from request to write-back, the retire, dilation and compare keep their schedules, so no latency, stall or throughput figure of this specification changes in cycles.
The design define ``OCC_CORE_MHZ=1200``, which the speed grade's design description gives to synthesis and to the bench's compile of the RTL alike, selects no RTL change, so the speed grade has the eight-bank block's registers and schedule.
Its netlist differs from the eight-bank block's only in the gates, because synthesis works to the speed grade's own period of 833 ps (36,038 cells against 35,046 at 888 ps, run r32).
The layout closes at 833 ps with no RTL change: release 1.0 at +16.0 ps of setup at SS (run r29), and the main line, synthesized at 833 ps, at +15.2 ps of setup at SS and +12.6 ps of hold at FF (run r32).
The sign-off bench reads 4,000 cycles per 1,000 pixels, a boundary stall of 40 cycles and a largest stall of 14,380 cycles in its own runs, as at 1.125 GHz (run r32).
Should a later closure need a deeper pipeline, it is built under the define and this section gives its new latencies before the RTL.

Throughput and frame time
-------------------------

The block still takes one source pixel every four cycles, at most 4,000 cycles per 1,000 pixels, that is 300 Mpixel/s at 1.2 GHz.
A frame of 1024 x 1024 pixels with the boundary stall at ``BAND_BASE`` = 15 and ``BAND_SLOPE`` 1.0 takes 4,194,304 + 14,400 = 4,208,704 cycles, 3.507 ms at 1.2 GHz (285.1 Hz), against the 5,000,000 cycles of a 240 Hz frame.

SRAM clock offset
-----------------

The SRAM clock pins are scheduled ahead of the registers, as at 1.125 GHz, so that the SRAM inputs keep their setup and the read path keeps the access and the one-cycle merge into the pending word.
The offset's window at SS is a setting of each block, derived from the block's own layout in *Rhodolite-OCC floorplan*, section Window of each block.
Its bottom end is set by the SRAM input hold at FF, and its top end by the setup of the SRAM clock gates' enables, which the shorter period cuts by 55 ps.
The speed grade keeps its SRAM pins 54 to 85 ps ahead of the registers' mean at SS, and the tree builder is asked for 70 ps; the clock-tree stage and every post-route timing session fail when a pin leaves the window.
In the closed layout the pins stand 55.1 to 66.7 ps ahead at SS and 35.4 to 45.5 ps at FF, the gates' enables keep at least 40.0 ps of setup at SS, the SRAM inputs at least 37.2 ps of setup at SS and 21.5 ps of hold at FF, and the read paths at least 66.0 ps at SS (run r29).

Reset of the handshake outputs
------------------------------

The plan foresaw ``depth_ready`` about 4 ps short of its budget at 833 ps, because its gate takes the synchronized core reset from the synchronizer's last stage, the latest clock sink in the block, and proposed a copy of that stage by the pins for the three handshake gates.
In the closed layout the depth outputs keep +68.3 ps of setup at SS, the overlay outputs +49.0 ps and the alpha outputs +160.8 ps, and every port group at least +21.0 ps of hold at FF (run r29), so the block keeps one reset stage, and the outputs behave after a reset exactly as at 1.125 GHz; no second copy exists whose disagreement would need specifying.

Power and IR drop
-----------------

Dynamic power grows with the clock: (35.3 - 1.4) x 1.2 / 1.125 + 1.4 = 37.6 mW at the workload at TT before any added leakage, against the goal of 44.0 mW; sign-off reads 37.1 mW on the closed layout (run r29).
The IR-drop analysis takes the SRAMs at the faster clock: 1.6 mW for each ``fakeram_256x128`` and 0.96 mW for each ``fakeram_256x64``, 14.7 mW in all.
The Vt mix on the final netlist is the product's: SLVT at most 35% of cells and RVT at least 30%.

Floorplan
=========

The outline, macro arrangement, pins, power grid and clock tree are derived in *Rhodolite-OCC floorplan*.
