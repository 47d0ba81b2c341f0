=====================
Design review record
=====================

The plan was reviewed twice before design work, by reviewers who had no part in it and saw only the requirements and the plan.
The first round reported findings R1 to R11, which were fixed in the plan.
The second round reported cases C1 to C6, which we settled in the specification before the RTL was written.
Rows M1 to M3 come from the protocol models and the first sign-off runs, which changed the architecture after the plan was fixed.
Each row names the test or run that covers it.
A test named here is a run of the top-level testbench (``+test=NAME``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Stale or random band words survive a core reset and win every minimum, so alpha is 0 where the model gives 128.
     - serious
     - After the core reset every word of all ten macros is written to zero before ``depth_ready`` rises.
     - ``core_reset`` (reset in mid-frame, then a frame checked bit for bit); gate simulation from random starts in sign-off
   * - R2
     - The fourth matrix column in s7.16 cannot hold a real camera-to-eye offset.
     - serious
     - ``P[i] = d*r[i] + m[i][3]*2^16``; the integer part of ``P[2]`` is the eye depth.
     - ``helmet`` (lateral and forward offsets), ``edges`` (full-scale entries); model tests
   * - R3
     - A window that moves one eye row per source row keeps only about 107 of 1024 rows with a forward offset.
     - serious
     - ``b(s) = B0 + floor(s*K)``, ``K`` an unsigned fraction up to 1.
     - ``helmet`` (``K`` = 0.87, sloped scene, empty rows at top and bottom)
   * - R4
     - Draining the band at each frame boundary costs about 8,200 cycles a frame and breaks the throughput target.
     - serious
     - The band rolls across frames; the boundary stall is its own figure.
     - ``workload`` (``cycles_per_kpixel`` and ``boundary_stall_cycles``)
   * - R5
     - A footprint that reaches column 1024 or -1 wraps into another word and row.
     - serious
     - Lanes are clipped on the full-width column before the word index; clipped lanes are counted.
     - ``edges`` (both frame edges and far off-frame, ``CLIPPED`` compared with the model)
   * - R6
     - ``depth_ready`` stays high after the reset falls, so the ISP counts a pixel that is then discarded.
     - serious
     - Superseded by C3: the reset is synchronized on both edges and the handshake outputs fall on the edge that sees it; the two cycles before are specified.
     - ``core_reset`` (reset in each cycle of a transfer, with an assertion on handshakes during reset)
   * - R7
     - A write in the first address phase after ``hresetn`` is lost.
     - serious
     - ``hresetn`` is used directly as a synchronous reset in the register block.
     - ``bus_reset`` (AHB write and read in the first cycle after ``hresetn`` rises, and at minimum length)
   * - R8
     - A commit between source rows skips or repeats rows; one shadow is not enough.
     - moderate
     - Superseded by C1: one capture of the whole configuration per frame, at its arming point.
     - ``commits`` (random commits, commits during resets and during the handshake)
   * - R9
     - Feeding the grid over every M9 strap measures almost nothing.
     - moderate
     - Sign-off feeds each rail at the SoC's connection points on M9, at the pitch the integration notes give.
     - sign-off ``ir`` fed at the 21 connection points of each rail (runs r09, r10: 2.15%)
   * - R10
     - Sizing the outline from the final count makes utilization read two points low.
     - minor
     - The 54% is taken from the synthesized netlist with scan flops.
     - floorplan utilization over the L from the synthesized netlist with scan flops, 54.1% (run r01, ``doc/floorplan.rst``)
   * - R11
     - Four banks and two line buffers do not fit across the west arm's north end.
     - minor
     - Banks in facing pairs, groups 0 and 1 along the west edge, 2 and 3 along the south edge; line buffers in the west arm's north-east corner.
     - layout pictures of runs r02 to r10; the floorplan check in CI (macro places and orientations); the lower line buffer still reaches 20.5 um below the notch edge, since side by side they would narrow the logic strip to 19.5 um
   * - C1
     - A commit during the first source rows gives one frame two configurations and can hang the block.
     - serious
     - The whole configuration is captured once per frame at its arming point; the output side travels with the frame.
     - ``commits``; ``rows`` (new ``FRAME_ROWS`` and gain per frame)
   * - C2
     - The walk follows the eye row but the bank slot follows the physical row, so they disagree when ``FRAME_ROWS`` is not a multiple of 4.
     - serious
     - The walk is ordered by physical row.
     - ``rows`` (``FRAME_ROWS`` of 22, 30 and 17 in one run); RTL assertion on the request phase
   * - C3
     - An asynchronously asserted reset drives handshake outputs into running neighbours inside their setup window.
     - serious
     - Both edges of each reset are synchronized; ready and valid fall from the synchronized reset through timed paths.
     - ``core_reset``; sign-off timing of the handshake outputs
   * - C4
     - Leading empty rows stall the depth input for about 12 source rows after the blanking.
     - serious
     - The next frame is armed at the previous frame's last pixel, so its leading rows go out in the blanking.
     - ``rows`` (20 leading empty rows at a fixed input rate)
   * - C5
     - The last alpha row of a frame can take the next frame's gain.
     - moderate
     - The output-side fields travel with the frame's first pixel; dilation and compare switch when it reaches them.
     - ``rows`` (a new gain each frame, no blanking)
   * - C6
     - A core reset alone can load a half-written, uncommitted configuration.
     - moderate
     - The fabric keeps a committed copy, changed only by a commit; the core reloads it after its reset.
     - ``commits`` (core reset between writes and commit)
   * - M1
     - With ``b(0) >= 2`` the first source row waits for a row of its own frame to retire, which waited for the first source row to start: a deadlock.
     - serious
     - Rows above the first window may retire from the frame's arming point.
     - bank pipeline model; ``rows`` (20 and 14 leading rows), ``random`` (``BAND_BASE`` 1772)
   * - M2
     - ``hresetn`` clears the committed copy while the core samples it, so the core can load a torn configuration.
     - serious
     - The core samples a transfer register without reset, loaded as the request rises.
     - configuration model; ``bus_reset`` (``hresetn`` cutting a commit at three points)
   * - M3
     - The core copy of ``hresetn`` entered its synchronizer straight from the AHB input, whose 2.0 ns budget broke the one-period crossing bound by 1.3 ns.
     - serious
     - The core copy starts from an ``hclk`` register.
     - runs r02 to r07; sign-off ``slack`` and ``crossings`` in run r10
