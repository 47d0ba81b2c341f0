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

What the model leaves out
=========================

The model has no time.
It says nothing about cycles, phases, the walk order, stalls, back-pressure, the frame-boundary stall, resets, the sweep, configuration capture and crossings, framing errors or ``STALL_CYCLES``.
The testbench checks those against the specification.
