=============================
Rhodolite-OCC reference model
=============================

The reference model in ``model/occ_model.py`` computes, for one frame, the alpha pixels and the counter increments that the block must produce.
It takes the frame's captured configuration (the twelve matrix entries, ``THRESH_NEAR``, ``THRESH_FAR``, ``BAND_BASE``, ``BAND_SLOPE``, ``FRAME_ROWS`` and ``GAIN``), its ``FRAME_ROWS`` x 1024 depth pixels and as many overlay pixels, both in raster order.
It follows the Reprojection, Splat, Band, Dilation and Compare sections of *Rhodolite-OCC specification* in plain integer arithmetic, and where that text leaves a choice open the model is the binding statement.
The RTL matches it bit for bit.

Use
===

``run_frame(config, depth, overlay)`` returns the alpha array, the counters ``PIXELS_IN``, ``INVALID_PIXELS``, ``RANGE_DROPS``, ``BAND_DROPS`` and ``CLIPPED``, the splatted eye depth before dilation and the dilated depth.
The pieces can be called alone to compare a single unit:

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``reproject_pixel(matrix, u, v, depth)``
     - ``z``, ``x``, ``y``, the flags ``invalid``, ``range_drop`` and ``far``, and every intermediate (``r``, ``P``, ``n``, ``M``, ``a``, ``seed_index``, ``x0`` to ``x2``, ``A``, ``H``) in ``trace``
   * - ``reciprocal(a)``
     - ``x0``, ``x1``, ``x2``
   * - ``footprint_size``, ``footprint_origin``
     - ``S``; ``left`` and ``top``
   * - ``footprint_rows(config, s, eye)``
     - each footprint row with its outcome (clipped, band drop or merge), the kept columns and the clipped lane count
   * - ``band_base(s, base, slope)``
     - ``b(s)``
   * - ``dilate(eye_depth)``, ``compare(dilated, overlay, gain)``
     - dilated depth; alpha

The model has no bank count.
The band stores the same words at eight banks of 8-pixel words and at four banks of 16-pixel words, and the minimum of a merge does not depend on the order of the splats, so alpha and every counter are the same for both blocks, and the model serves the four-bank derivative unchanged.
Only the time that a splat takes depends on the bank count (see `Splat rounds`_).

Frames are independent in the model.
The band holds exactly the rows of the live window, and a row is final once the window has passed it, so a whole-frame z-buffer that accepts only in-window rows gives the same rows as the rolling band.
A full 1024-row frame takes about ten seconds.

Widths
======

The ranges bound the RTL's registers. Those marked (all ``a``) were computed over every 24-bit ``a`` from 2^23 to 2^24 - 1.

.. list-table::
   :header-rows: 1

   * - value
     - range
     - bits
   * - ``r[i]``
     - magnitude below 2^34
     - 36 signed
   * - ``P[i]``
     - magnitude below 2^51
     - 53 signed
   * - ``n``
     - 0 to 15
     - 4
   * - ``a``
     - 2^23 to 2^24 - 1
     - 24
   * - ``x0``, ``x1``
     - 8,388,479 to 16,776,207 (all ``a``)
     - 24
   * - ``t``, ``e`` (both steps)
     - 8,323,580 to 8,453,636 (all ``a``)
     - 24
   * - ``x2``
     - 2^23 to 2^24 (all ``a``)
     - 25
   * - ``H[i]``
     - -2^27 to 2^27 - 1
     - 28 signed
   * - ``x``, ``y``
     - -2^16 to 2^16 - 1
     - 17 signed
   * - ``left``, ``top``
     - -4,098 to 4,095
     - 14 signed
   * - ``b(s)``
     - -2,048 to 3,070
     - 13 signed
   * - difference, product in the compare
     - magnitude at most 65,534 and 16,711,170
     - 17 and 25 signed

``x2`` needs its 25th bit only for ``a = 2^23`` (``P[2]`` a power of two), where it is exactly 2^24.
That is also the case in which ``x`` reaches -2^16, for ``A[0] = -2^43``.
The relative error of ``x2`` against 2^47 / ``a`` stays below 2^-22, and the seeds are within 1/128.

Decisions
=========

The following rules are fixed by the model where the specification leaves them open.

* The outcomes of a source pixel are exclusive, in this order: invalid (depth 0), range drop, off-frame, footprint.
  A depth-0 pixel counts only in ``INVALID_PIXELS``, even when the eye depth taken from ``m[2][3]`` alone lies outside 1 to 65535.
  A range drop counts only in ``RANGE_DROPS``.
  The flags of ``reproject_pixel`` follow the same order, so ``range_drop`` and ``far`` are low when ``invalid`` is high.
* ``z`` is reported for every pixel, but ``x`` and ``y`` only for a valid, in-range, on-frame pixel.
  Elsewhere the RTL's eye coordinates are free.
* An off-frame pixel takes its footprint size from its eye depth as usual and adds ``S*S`` to ``CLIPPED``.
* A footprint row outside the frame adds ``S`` to ``CLIPPED`` and is not tested against the window.
  A row outside the window adds one to ``BAND_DROPS`` and its lanes are not tested against the columns.
* The window of a footprint is that of the source row of its pixel, ``b(v)``.
* With the identity matrix, a source pixel at column ``u`` covers columns ``u - 2`` to ``u + 1`` at ``S = 4``, ``u - 1`` to ``u + 1`` at ``S = 3`` and ``u - 1`` to ``u`` at ``S = 2``, and the same for rows.
* In the compare, an invalid overlay wins over an invalid dilated depth, so both invalid give alpha 0.
* The model refuses configuration values outside the register ranges (``FRAME_ROWS`` 16 to 1024, ``BAND_SLOPE`` up to 0x10000) instead of clamping them, because the register block clamps them before a commit.

Splat rounds
============

At eight banks every source pixel takes a round of four cycles.
At four banks a footprint row lies in one bank, and a row whose columns span two 16-pixel words needs two read-modify-writes there, so the round of that pixel takes six cycles (*Rhodolite-OCC specification*, the four-bank bank schedule).
The model gives that round for each pixel, and the testbench's rate rules and throughput runs compare against it.

* A pixel takes a six-cycle round when at least one of its footprint rows is merged into the band and the row's clipped columns lie in two words.
* Rows outside the frame or outside the window reach no bank and do not count.
  A footprint cut at the left or right edge is judged on the lanes left in the frame (review finding D10), so first columns of -3 to -1 and 1021 to 1023 keep four cycles.
* An invalid, range-dropped or off-frame pixel takes four cycles.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``crosses_word(config, s, eye, banks=4)``, ``round_cycles(...)``
     - whether the pixel's round takes six cycles; 4 or 6
   * - ``frame_crossings(config, depth, banks=4)``
     - a ``FRAME_ROWS`` x 1024 array of the pixels that take six cycles
   * - ``cycles_per_kpixel(crossings, first_row=15)``
     - 4,000 plus 2,000 times the share of six-cycle pixels in rows ``first_row`` to the last, rounded as the bench rounds its figure

The figure is the cycles that the splat needs for the window's pixels, so it is what the bench's ``cycles_per_kpixel`` must read whenever the splat, not the source, sets the pace.
At eight banks the functions give four cycles for every pixel.

.. list-table:: Figures at four banks
   :header-rows: 1

   * - case
     - six-cycle share
     - ``cycles_per_kpixel``
   * - ``workload``, both frames
     - 0.185 (188 to 190 of each row's 1,024)
     - 4,369
   * - ``rows``, frame 5
     - 264 of the first 2,048 pixels, none after row 2
     - 4,000
   * - full-size frames 0 and 1
     - 0.134 and 0.133
     - 4,271 and 4,268
   * - ``rounds_cross``, ``rounds_aligned``, ``rounds_orders``
     - 1, 0, 0.5
     - 6,000, 4,000, 5,000

The plan expects the sustained workload at 4,375 cycles per 1,000 pixels, from three crossing first columns in 16.
The model gives 4,369.
The workload's footprints are 4x4 and start at ``u - 1 + 4096/d`` for depth ``d`` near 2,000 to 4,500, so the first columns of a row run through 0 to 1023 with a few repeats and skips, and 192 of them have a first column of 13 to 15 modulo 16.
The three that start at 1021 to 1023 are cut by the right edge to word 63 alone and take four cycles, which leaves 189, and the repeats and skips move a row by one either way (a first column of -1 in frame 0's row 15 is cut the same way).
That is 4 + 2 x 189/1024 = 4.369 cycles a pixel.

A full-size frame at four banks takes 4 x 1,048,576 cycles and two more for each six-cycle round, 4,475,944 for frame 0, against the 4,692,192 cycles of a 240 Hz frame at 888 ps (251.6 Hz before the boundary stall).

Test cases
==========

``model/gen_cases.py`` writes the cases that the top-level testbench reads into ``tests/cases/<case>/``.
Every file holds one hexadecimal value per line, for ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``frames.hex``
     - the frame count (6 digits), then for each frame the 18 fields: ``m00`` to ``m23`` (6 digits, two's complement), ``THRESH_NEAR`` and ``THRESH_FAR`` (4), ``BAND_BASE`` (3, two's complement), ``BAND_SLOPE`` (5), ``FRAME_ROWS`` (3) and ``GAIN`` (2)
   * - ``depth.hex``, ``overlay.hex``
     - every frame's pixels in raster order, frame after frame (4 digits)
   * - ``alpha.hex``
     - the expected alpha, in the same order (2 digits)
   * - ``counters.hex``
     - the expected totals over the case (8 digits): ``FRAMES_IN``, ``FRAMES_OUT``, ``PIXELS_IN``, ``INVALID_PIXELS``, ``RANGE_DROPS``, ``BAND_DROPS``, ``CLIPPED``, ``DEPTH_FRAMING``, ``OVERLAY_FRAMING``
   * - ``frame_counters.hex``
     - the same nine counts for each frame, which add up to ``counters.hex``, so that a run that streams only part of a case can be checked
   * - ``crossings.hex``
     - one line a source row, frame after frame: a 1024-bit mask (256 digits) whose bit ``u`` marks a pixel that takes a six-cycle round at four banks

The framing counters are zero because every case is well formed.
The overlay is drawn near the dilated depth, with some zeros, so that alpha covers both clamps and the slope between them.

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - what it exercises
   * - ``workload``
     - 48 and 32 rows
     - identity matrix with a small offset, every footprint 4x4, ``BAND_BASE`` -7 and ``BAND_SLOPE`` 1.0, a smooth scene without zeros
   * - ``helmet``
     - 1 x 32 rows
     - a helmet matrix with 32 mm lateral and 60 mm forward offsets and a small rotation, ``BAND_SLOPE`` 0.87, a sloped wall with a nearer object and holes, empty rows at the top and bottom, some band drops
   * - ``edges``
     - 2 x 16 rows
     - footprints off both sides, the top and the bottom, off-frame on both sides, full-scale matrix entries, depth 0, negative, zero and over-range eye depths
   * - ``rows``
     - 18, 19, 17, 16, 24 and 16 rows
     - frame heights that are not multiples of 4, a new ``GAIN`` in each frame, ``BAND_BASE`` -7, -14 and 0 in frames 1 to 3, and ``BAND_BASE`` 20 with 20 empty leading rows in frame 4
   * - ``random``
     - 3 x 16 rows
     - random fields (one frame anywhere in the register ranges, two near the identity) and random depths with zeros, from a fixed seed
   * - ``sweep``
     - four frames, one for each configuration
     - frames that are zero but for 32 probe pixels at the start of row 0, under four configurations whose probe counts differ in every field that acts on row 0; ``probe.hex`` gives what the probe adds to ``RANGE_DROPS``, ``BAND_DROPS`` and ``CLIPPED`` under each configuration and under the reset values
   * - ``reset``
     - 2 x 16 rows
     - ``BAND_BASE`` 2 with the eye rows shifted down by 4, so that a frame's alpha is out before its last source rows, for replay after a reset

``python3 model/gen_cases.py --check`` compares the files with the model, and ``model/test_model.py`` does the same for every case, together with the properties of the arithmetic above.

``model/gen_round_cases.py`` writes the cases of the round-length testbench in the same form.
A pixel at column ``u`` and depth ``d`` lands at ``x = u + 127 - 2^22/d`` under their matrix (``m02`` = 127, ``m03`` = -2^22, the rest of the identity), so the generator places each footprint's first column by its depth alone, anywhere from the left edge to ``u + 61``, and every row of a frame repeats the same first columns.
``THRESH_NEAR`` of 0xFFFF keeps every footprint 4x4.

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - first columns
   * - ``rounds_cross``
     - 2 x 24 rows, the same configuration
     - 13 to 15 modulo 16 (1005 to 1007 at the right edge), so every footprint crosses; the second frame takes other depths for the same columns
   * - ``rounds_aligned``
     - 1 x 20 rows
     - 0 to 12 modulo 16, so none crosses
   * - ``rounds_orders``
     - 1 x 20 rows
     - a 16-pixel pattern in which rounds of four and six cycles follow each other in all four orders, each with the first word of a footprint equal to the last word of the one before it (the bypass), and each also without
   * - ``rounds_edges``
     - 5 x 16 rows
     - first columns -3 to -1 and 1021 to 1023 (cut), 13 to 15 and 1005 to 1007 (crossing next to the edges), 1024 (off the frame) and ordinary ones, with the footprints inside the window, across its bottom edge, across its top edge and wholly below it; in the fifth frame, among invalid pixels, size 2 at first columns -1 and 15, size 3 at -2, -1, 14 and 15, and size 2 at 1007, 1022 and 1023
   * - ``rounds_bypass``
     - 1 x 20 rows
     - invalid pixels but for three pairs of neighbours in one word, on lanes 4 to 7 and then, nearer, on lanes 2 to 5
   * - ``rounds_single``
     - 2 x 16 rows
     - one crossing footprint in each frame (first columns 493 and 335) and nothing else
   * - ``rounds_groups``
     - 1 x 20 rows
     - far footprints of size 2 that cross where they can, each followed by a near 4x4 footprint in one word (``THRESH_NEAR`` 20,000, ``THRESH_FAR`` 30,000), from column 96 on
   * - ``rounds_stale``
     - 36 and 16 rows
     - lanes 1 to 4 and then 9 to 12 of word 20 in the same physical rows, 16 rows apart and across the frame boundary, with nothing between
   * - ``rounds_boundary``
     - 20 and 16 rows
     - a last row of crossing footprints, then a frame with another matrix row term, ``BAND_BASE`` -6, ``THRESH_NEAR`` 1,000 (size 3) and ``GAIN`` 30 that starts with four such rows
   * - ``rounds_reuse``
     - 2 x 16 rows
     - words 0, 31 and 32, and 63 of eye rows 6 to 9 in the first frame, and nothing on those rows in the second
   * - ``rounds_recover``
     - 1 x 20 rows
     - first columns as in ``rounds_aligned`` but for one crossing pixel in 65, at each source column modulo 16 once a row

The cases from ``rounds_bypass`` to ``rounds_reuse`` repeat counterexamples of the four-bank bank pipeline model (*Rhodolite-OCC model checking*, *Bench cases from the counterexamples*).
For those whose fault changes the band's contents the generator computes the eye depth that the fault would leave, from the model's, and refuses the case if alpha would not change: lanes 6 and 7 of each ``rounds_bypass`` pair lost, either word of a ``rounds_single`` footprint lost, the old lanes merged back in ``rounds_stale``, the first frame's rows left in the second in ``rounds_reuse``, and the last six pixels of the first frame of ``rounds_boundary`` splatted with the second frame's configuration.

``--plant FOLDER`` writes copies of the first four cases whose ``crossings.hex`` a faulty splat would give: one round a row from row 2 on told wrongly, or for ``rounds_edges`` the crossings judged on unclipped columns with the rows outside the window walked.

What the model leaves out
=========================

The model has no time beyond the length of each pixel's splat round.
It says nothing about phases, the walk order, the FIFO before the splat, stalls, back-pressure, the frame-boundary stall, resets, the sweep, configuration capture and crossings, framing errors or ``STALL_CYCLES``.
The testbench checks those against the specification.
